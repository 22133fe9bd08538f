Full-size place and route, grade 8, commits 4c4dede and 5d82608
================================================================

Commit 4c4dede is 10551c6 with the coalescer timing changes (the skip
count registered a cycle early, the open line sources chosen in S2, the
context loop fed from two cleared registers, registered far list
distances in the store engine), which take the coalescer alone from 67.65
to 87.18 MHz out of context at grade 8. Commit 5d82608 adds the receive
framer's registered copy of the lane words for the CRC, the last change
to the design. Every run used ``make pnr`` with nextpnr-ecp5 ``--speed 8
--placer static --router router2``, with ``--threads 2`` and four seeds
side by side unless the table says otherwise.

Routing
-------

.. list-table:: Router2 on each seed
   :header-rows: 1

   * - Seed
     - 4c4dede
     - 5d82608
   * - 1
     - routed at iteration 116
     - 4 overused wires at iteration 93, diverged, stopped at iteration
       325 with 1,710; run again with ``--threads 3`` and the heatmap,
       the same 4 at iteration 93, stopped at iteration 218
   * - 2
     - 574 at iteration 25, diverged, stopped at iteration 52
     - 19 at iteration 152, diverged, stopped at iteration 266
   * - 3
     - 480 at iteration 28, diverged, stopped at iteration 64
     - 641 at iteration 27, diverged, stopped at iteration 68
   * - 4
     - routed at iteration 78
     - 39 at iteration 95, diverged, stopped at iteration 206
   * - 5
     - not run
     - 429 at iteration 24, diverged, stopped at iteration 55
   * - 6
     - not run
     - routed at iteration 87
   * - 7
     - not run
     - 201 at iteration 47, diverged, stopped at iteration 67

At iteration 93 of seed 1 the four overused wires carry eight nets, all
in the coalescer and store engine:

.. code-block:: text

   report: congestion at router2 iteration 93            (5d82608, seed 1)
     8 nets on overused wires, the most congested:
          1  core.store.desc_fifo.read_ptr[1]
          1  core.pipe.line_read_data[126]
          1  core.pipe.line_read_data[114]
          1  core.pipe.defer_push_LUT4_D_A_LUT4_A_Z
     overuse 8 on 4 tiles, peak 2 at X51/Y44
     80% of the overuse within X51 to X80, Y44 to Y73

Seeds 5 to 7 were run at 5d82608 to measure how many placements route,
once seeds 1 to 4 had not. The committed seed stays 1. At 10551c6 seeds
1, 2 and 3 routed (``pnr_s8_10551c6.rst``), so the routing margin moves
from seed to seed with small changes of the netlist, and the coalescer
changes of 4c4dede did not widen it.

Clocks
------

.. list-table:: Fmax in MHz of the routed runs
   :header-rows: 1

   * - Run
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 10551c6, seed 2 (best before)
     - 66.21 fail
     - 138.03
     - 168.15
     - 151.38
     - 161.29
   * - 4c4dede, seed 1
     - 67.98 fail
     - 125.98
     - 188.89
     - 146.71
     - 144.53
   * - 4c4dede, seed 4
     - 63.70 fail
     - 119.72 fail
     - 177.97
     - 175.65
     - 159.46
   * - 5d82608, seed 6
     - 65.27 fail
     - 141.30
     - 206.40
     - 160.36
     - 153.37

No routed run listed a hold violation. The longest routed delay between
two clocks was 5.59 ns at 4c4dede and 4.58 ns at 5d82608, inside the 8 ns
bound. Seed 6 of 5d82608 used 35,053 LUT4 cells, 26,621 flip-flops and
157 DP16KD, and took 207 s of simulated annealing and 164 s of router2.
ecppack packed the bitstreams of 4c4dede seed 1 (1,280,405 bytes) and
5d82608 seed 6 (1,281,764 bytes).

.. image:: pnr_s8_5d82608_placement.png

The picture shows the placement of seed 6 at 5d82608.

Critical paths
--------------

Every ``core_clk`` path is mostly routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Path
     - Delay
   * - 4c4dede, seed 1
     - line RAM column 4 output register at X24 to the SECDED decoder of
       S3 at X63 (one 4.19 ns net) and on to ``s4_uncorrectable``
     - 14.7 ns, 1.84 ns logic
   * - 4c4dede, seed 4
     - core reset copy of the transmit side through the scheduler's pick
       to the read address of the queue configuration RAM
       (``qcfg_rd_queue``, one 6.90 ns net to the EBRs)
     - 15.7 ns, 1.65 ns logic
   * - 5d82608, seed 6
     - store engine assembler (``asm_pois``) through the far list state
       (``far_bits``) to the job descriptor, with nets of 3.32, 3.03 and
       2.70 ns between X19 and X49, Y33 and Y76
     - 15.3 ns, 1.84 ns logic

The ``rx_clk`` path of 4c4dede seed 4 runs from the word register of lane
3 into the CRC tree of the frame unit, the path that 5d82608 gives its own
register copy. The remaining ``core_clk`` paths need registers next to
the RAMs that feed them: a decode stage per line RAM column placed with
its EBR, one copy of the queue configuration read address per group of
EBRs, and a registered link RAM output and split far list update in the
store engine.

What failed or went unchecked
-----------------------------

``core_clk`` misses 75 MHz on every routed seed, and ``rx_clk`` missed on
4c4dede seed 4, so ``make pnr`` fails on timing. At 5d82608 the committed
seed 1 did not route with two threads. Grade 7 was not run.
