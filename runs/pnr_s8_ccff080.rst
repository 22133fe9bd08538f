Full-size place and route, grade 8, commit ccff080
==================================================

Commit ccff080 is 0aab306 with the deferral buffer of the coalescer in LUT
RAM and its head in a register (d7f8ebc). The runs below add the receive
stream registers of 0b5691e and the band from Y23 to Y93 of 449ff55,
which were not yet committed when the runs started. The netlist has
30,802 LUT4 cells after synthesis and 28,205 flip-flops, with 172
DP16KD. Every run used ``make pnr HEATMAP=1 THREADS=1``, four seeds side
by side.

Cause and fix
-------------

With the band from Y23 to Y93 (run record of 0aab306) seeds 1 and 2 were
limited by the record handshake between the receive FIFO and the
coalescer. The record valid came from the output of the FIFO RAM, 4.26 ns
after the clock, and the coalescer's ready went back to the RAM's read
enable, so one path ran from the RAM at X10/Y70 to the coalescer intake at
X52/Y37 and back to X15/Y82:

.. code-block:: text

   Info: Max frequency for clock '$glbnet$core_clk': 66.09 MHz (FAIL at 75.00 MHz)
     from rx.frame_store.store.0.3   to rx.frame_store.store.0.0
   Info: 5.42 ns logic, 9.71 ns routing

The reader now moves each record from the RAM output into one of two
stream registers whenever one is free, and the coalescer takes its
records and gives its ready only there. The handshake path is gone on all
four seeds below. Every record takes one core cycle more.

Results
-------

.. list-table:: Runs of ccff080 with the stream registers and the band to Y93, grade 8, Fmax in MHz
   :header-rows: 1

   * - Seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 1
     - routed at iteration 44
     - 64.02 fail
     - 139.84
     - 181.92
     - 71.25
     - 155.01
   * - 2
     - routed at iteration 76
     - 75.79
     - 147.25
     - 182.05
     - 71.53
     - 176.87
   * - 3
     - routed at iteration 59
     - 58.89 fail
     - 150.08
     - 196.39
     - 76.48
     - 160.62
   * - 4
     - routed at iteration 149
     - 61.84 fail
     - 133.82
     - 185.43
     - 69.49
     - 156.40

Seed 2 meets every clock, the first routed run that does. No run listed a
hold violation, and the longest clock crossings were 5.65, 5.69, 7.24 and
6.01 ns against the 8 ns bound. ecppack packs the configuration of seed 2
into a bitstream of 1,414,109 bytes, run by hand on a copy of the routed
configuration. Router2 took 244 s on seed 2.

The ``core_clk`` paths of seeds 1, 2 and 4 run from the read pointer of
the coalescer output FIFO through its LUT RAM and the scheduler's head
kind into the clock enable of the scheduler's item registers (560 bits),
which are loaded when the output FIFO offers an item. On seed 2 the last
net is 3.69 ns (X90/Y63 to X105/Y86) of 13.19 ns:

.. code-block:: text

   Info: Max frequency for clock '$glbnet$core_clk': 64.02 MHz (FAIL at 75.00 MHz)   (seed 1)
     from core.output_fifo.read_ptr_TRELLIS_FF_Q_3   to sched.item_head_TRELLIS_FF_Q_524

The path of seed 3 stays in the coalescer pipeline, from ``s4`` through
the line advance, the context select, ``rec_full`` and the order wait
into ``evt3_bits``: 14 LUT levels, 2.56 ns of logic and 14.43 ns of
routing, with single nets of 3.01 and 3.36 ns between tiles two to nine
columns apart. Those nets start at the wide stage registers of the
pipeline and their fanout makes them slow. That path belongs to the
coalescer pipeline and was not changed here.

.. list-table:: Before and after, grade 8, band to Y93
   :header-rows: 1

   * - Netlist
     - Routed seeds of 1 to 4
     - Seeds that meet every clock
     - Best ``core_clk``
   * - 0aab306 with the defer FIFO in LUT RAM
     - 1, 2, 3, 4
     - none
     - 66.09 (seed 1)
   * - ccff080 with the stream registers
     - 1, 2, 3, 4
     - 2
     - 75.79 (seed 2)

The picture ``pnr_s8_ccff080_placement.png`` shows seed 2.

.. image:: pnr_s8_ccff080_placement.png

What failed or went unchecked
-----------------------------

Only seed 2 meets timing, and the committed seed is 1, so ``make pnr``
and ``make pnr-seeds`` fail on this netlist. The bitstream of seed 2 was
packed by calling ecppack, not by ``make bit``, because the sources had
changed by then and ``make bit`` synthesized and placed them again
(seed 2 with three threads on the next netlist, 74.47 MHz). The item
register enable of the scheduler is the next change. Grade 7 was not
run.
