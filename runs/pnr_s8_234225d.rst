Full-size place and route, grade 8, commit 234225d
==================================================

Commit 234225d is 2f8b2bc with the later changes of the coalescer
pipeline on main (the direct-form kind flags and generation check at
S4). The netlist has 31,949 LUT4 cells after synthesis and 28,636
flip-flops, with 172 DP16KD, and the coalescer fills 26,945 of the
48,576 LUTs of its band (55%). Seeds 1 to 4 ran side by side with ``make
pnr THREADS=1``, without heat maps, and nothing was changed by this
record.

Results
-------

.. list-table:: Runs of 234225d, grade 8, Fmax in MHz
   :header-rows: 1

   * - Seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 1
     - routed at iteration 75
     - 69.09 fail
     - 142.76
     - 175.93
     - 73.21
     - 179.28
   * - 2
     - routed at iteration 83
     - 67.11 fail
     - 149.63
     - 181.79
     - 69.92
     - 186.74
   * - 3
     - routed at iteration 84
     - 63.68 fail
     - 135.06
     - 200.56
     - 73.25
     - 162.42
   * - 4
     - routed at iteration 63
     - 65.67 fail
     - 160.98
     - 147.62
     - 72.46
     - 166.69

Every seed routes and meets every clock but ``core_clk``. No run listed
a hold violation, and the longest clock crossings were 6.70, 6.22, 7.14
and 5.41 ns against the 8 ns bound. The limiting ``core_clk`` paths are
these:

.. list-table::
   :header-rows: 1

   * - Seed
     - Path
     - Unit
   * - 1
     - ``intr.epoch`` into the vector RAM write word
     - interrupt vectors
   * - 2
     - the pacing request of the store engine (``pace_want``) into the
       S1 register of the pipeline
     - store engine pacing and pipeline issue
   * - 3
     - the reader's chain tag (``t1_chain``) through the assembler into
       ``eop_push_bits``
     - store engine assembler
   * - 4
     - the line event queue of the pipeline into the write of the output
       FIFO (the item merge)
     - output queue

The output FIFO write, which limited three seeds of 2f8b2bc, now limits
one. The assembler path of seed 3 ends at the operation register that
the assembler loads when a job's last read arrives, which is the
assembler side of the register whose slow-path load was removed at
a04a231.

.. list-table:: Before and after, grade 8, band to Y93
   :header-rows: 1

   * - Netlist
     - Seeds that meet every clock
     - Worst and best ``core_clk``
   * - 2f8b2bc
     - none
     - 63.69 and 72.61
   * - 234225d
     - none
     - 63.68 and 69.09

The picture ``pnr_s8_234225d_placement.png`` shows seed 1.

.. image:: pnr_s8_234225d_placement.png

What failed or went unchecked
-----------------------------

``core_clk`` misses 75 MHz on every seed, so ``make pnr``, ``make
pnr-seeds`` and ``make bit`` fail at this commit. The critical paths were
read only from the report summary, not net by net. Grade 7 was not run
on this netlist. No seed of any netlist since ccff080 with the stream
registers has met ``core_clk``, and the limit moves between the
interrupt vectors, the store engine, the pipeline and the output queue
from seed to seed.
