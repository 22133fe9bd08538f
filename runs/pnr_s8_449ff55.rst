Full-size place and route, grade 8, commit 449ff55
==================================================

Commit 449ff55 has the receive stream registers, the band from Y23 to
Y93 and the scheduler's own read queue registers (f970d4d). The runs
below add the scheduler item registers of 9b40030, which load by the item
count alone. The netlist has 30,793 LUT4 cells after synthesis, 42,537
after packing, 28,278 flip-flops and 172 DP16KD. Seeds 1, 3 and 4 ran side
by side with ``make pnr HEATMAP=1 THREADS=1``. Seed 2 was placed and
routed by ``make bit`` with the default three threads, because the sources
had changed since its last run.

Cause and fix
-------------

At ccff080 three of four seeds were limited by the clock enables of the
scheduler's two item registers (560 bits each), which were loaded only
when the coalescer's output FIFO offered an item, so the enable waited for
the FIFO's LUT RAM read and the offer logic in the coalescer. Both
registers now load by the item count (the head also on a pop), and a
register loaded without a push holds no item because the count stays
below it. No path of the runs below ends at the item registers.

Results
-------

.. list-table:: Runs of 449ff55 with the scheduler item registers, grade 8, Fmax in MHz
   :header-rows: 1

   * - Seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 1
     - routed at iteration 66
     - 68.56 fail
     - 153.02
     - 172.06
     - 75.61
     - 188.18
   * - 2 (three threads)
     - routed at iteration 60
     - 74.47 fail
     - 147.17
     - 161.58
     - 73.93
     - 184.95
   * - 3
     - routed at iteration 126
     - 70.92 fail
     - 158.78
     - 188.71
     - 71.67
     - 174.86
   * - 4
     - routed at iteration 55
     - 70.93 fail
     - 122.16 fail
     - 193.91
     - 70.91
     - 168.15

No run listed a hold violation, and the longest clock crossings were 5.98,
6.09, 6.47 and 5.73 ns against the 8 ns bound.

.. list-table:: Limiting ``core_clk`` paths
   :header-rows: 1

   * - Seed
     - Path
     - Logic and routing
     - Unit
   * - 1
     - ``core.pipe.s4`` through the record generation, the line advance
       and the context select into the line write data (``l_write``), a
       net of 3.69 ns from X70/Y47 to X60/Y63
     - 2.56 and 12.03 ns
     - coalescer pipeline
   * - 2
     - coalescer output FIFO read pointer through its LUT RAM into the
       fill count of the output queue (``out_fill_void``)
     - 13.43 ns in all
     - output queue
   * - 3
     - ``intr.epoch`` into the vector RAM write word, a net of 2.87 ns
       from X11/Y21 to X54/Y24
     - 3.19 and 10.91 ns
     - interrupt vectors
   * - 4
     - a register of the output queue through the assembler's last read
       logic into a clock enable in the store engine's assembler, whose
       net takes 8.44 ns from X52/Y71 to X23/Y56
     - 1.12 and 12.98 ns
     - store engine assembler

The ``rx_clk`` path of seed 4 runs from the framer's frame state through
``burst_start`` into the clock enables of the training engine's probe
registers (8.19 ns, 1.29 ns of logic, a first net of 2.40 ns across two
tiles). It is the same framer area as seed 4 with the band from Y11 at
0aab306, and every other run of this and the last two records met
``rx_clk`` with 8 to 33 MHz to spare.

.. list-table:: Before and after, grade 8, band to Y93
   :header-rows: 1

   * - Netlist
     - Seeds that meet every clock
     - Worst and best ``core_clk``
   * - ccff080 with the stream registers
     - 2
     - 58.89 and 75.79
   * - 449ff55 with the item registers
     - none
     - 68.56 and 74.47

The worst seed gained 9.7 MHz and the three item register paths are
gone, but the one seed that met lost its margin to a path of the output
queue. The picture ``pnr_s8_449ff55_placement.png`` shows seed 3.

.. image:: pnr_s8_449ff55_placement.png

What failed or went unchecked
-----------------------------

No seed meets ``core_clk``, so ``make pnr``, ``make pnr-seeds`` and
``make bit`` fail. The limiting paths now lie in the coalescer pipeline,
the output queue, the interrupt vectors and the store engine's
assembler, and none was changed here. Seed 2 ran with three threads, so
it is not the same run as seed 2 of the last record. The enable of the
training engine's probe registers was not changed, because a later
probe start moves the probe inside the training burst. Grade 7 was not
run on this netlist.
