Full-size place and route, grade 8, commit 11d0fce
==================================================

This run tested whether the coalescer copy of the core reset, with its
11,403 LSR pins in fabric routing, was what kept router2 from converging
at acdf2c9. At 11d0fce that copy drives a DCCA, and nextpnr routes its
output on global network 5 (``routing clock net core_rst_core using
global 5``), which reaches the LSR inputs of every slice through the
HPBX wires. Nothing else changed. The netlist was synthesized from the RTL
of 11d0fce without its new comment, so only source line attributes differ.
The run used ``make pnr`` with nextpnr-ecp5 ``--speed 8 --seed 1 --placer
static --router router2 --threads 1 --router2-heatmap``.

The full device routed. Placement took 4.7 minutes of simulated annealing
after the static placer, and router2 ended with no overused wire at
iteration 75 after 7.3 minutes, about 17 minutes in all. ecppack packed
the bitstream (1,271,271 bytes).

.. code-block:: text

   Info:     iter=10 wires=755035 overused=1591 overuse=1591 archfail=NA
   Info:     iter=30 wires=759002 overused=53 overuse=53 archfail=NA
   Info:     iter=75 wires=759696 overused=0 overuse=0 archfail=0
   Info: Routing complete.

.. image:: pnr_s8_11d0fce_placement.png

The picture shows the placement in red and the 49 tiles that still had
overused wires at iteration 30 in blue. At that iteration the run at
acdf2c9 had 465 overused wires on 333 tiles, and this one 53 on 49 tiles,
most of them in the transmit link (``tx.build.chunk``, ``tx.read_units``,
``tx.replay``).

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Fmax
     - Target
     - Result
   * - ``core_clk``
     - 53.12 MHz
     - 75 MHz
     - fail
   * - ``rx_clk``
     - 68.64 MHz
     - 125 MHz
     - fail
   * - ``tx_clk``
     - 174.19 MHz
     - 125 MHz
     - pass
   * - ``ctrl_clk``
     - 196.12 MHz
     - 50 MHz
     - pass
   * - ``hb_stat_clk``
     - 164.66 MHz
     - 50 MHz
     - pass

.. list-table:: Resources
   :header-rows: 1

   * - Resource
     - Used
     - Requirements' estimate
   * - LUT4 cells (``TRELLIS_COMB``)
     - 34,678 of 83,640
     - 42,000 LUTs
   * - flip-flops
     - 24,237
     -
   * - DP16KD
     - 157 of 208
     - 147
   * - MULT18X18D
     - 1 of 156
     - 0
   * - DCCA
     - 6 of 56 (five clocks, one reset)
     -

nextpnr listed no hold violation. The longest routed delay between two
clocks was 5.19 ns (``core_clk`` to ``rx_clk``), inside the 8 ns bound.
nextpnr times the LSR input of a flip-flop as a register input of its
clock, also in asynchronous mode, so the release of the reset through the
global network is a ``core_clk`` path. A small test design with a reset
net from LUT logic showed its critical path ending at ``LSR`` with a setup
of 0.29 ns.

Critical paths
--------------

The ``core_clk`` path runs from ``core.pipe.s3_loop`` through
``core.pipe.adv_n``, the ``core.pipe.jw`` carry chain, the window and
``c_mask`` selects and ``core.pipe.defer_now`` to the push of
``core.pipe.defer_fifo``. It takes 18.8 ns (3.2 ns of logic and 15.6 ns of
routing, 14 logic levels). This is the S3 context loop of the coalescer
again, now ending in the deferral decision.

The ``rx_clk`` path runs from ``rx.train.lane`` through the read address of
the run table, the ``rx.train.run_table`` LUT RAM and its write data into
the ``rx.train.edge_table`` LUT RAM. It takes 14.6 ns (4.0 ns of logic and
10.6 ns of routing). The training engine is still spread away from bank 6.

What failed or went unchecked
-----------------------------

``core_clk`` and ``rx_clk`` miss their targets, so ``make pnr`` fails on
timing. Only seed 1 is recorded here. The routed delay of the global reset
net to its farthest pin was not read out, because the JSON report does not
carry net delays without ``--detailed-timing-report``. No grade 7 run was
made. The one MULT18X18D comes from the line-count product in the frame
credit figure of the top level (``out_lines_held * 17``).
