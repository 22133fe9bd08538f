Full-size place and route, grades 8 and 7, commit 2f8b2bc
=========================================================

Commit 2f8b2bc is a04a231 merged with main, which brought the cached far
tail of the store engine (57be642), the registered kind flags at S4 of
the coalescer pipeline (cf6af67) and the output queue that writes a
moved written index into its last item (1a6aa36). The netlist has 31,845
LUT4 cells after synthesis, 28,436 flip-flops and 172 DP16KD, about 1,000
LUTs more than at a04a231. Every run used ``make pnr HEATMAP=1
THREADS=1``, four or two runs side by side.

Results
-------

.. list-table:: Runs of 2f8b2bc, Fmax in MHz
   :header-rows: 1

   * - Grade, seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 8, 1
     - routed at iteration 129
     - 69.64 fail
     - 133.53
     - 190.37
     - 62.78
     - 141.54
   * - 8, 2
     - routed at iteration 51
     - 67.60 fail
     - 144.91
     - 190.55
     - 73.04
     - 155.55
   * - 8, 3
     - routed at iteration 64
     - 63.69 fail
     - 142.84
     - 153.99
     - 67.31
     - 154.04
   * - 8, 4
     - routed at iteration 59
     - 72.61 fail
     - 149.21
     - 182.88
     - 74.52
     - 149.99
   * - 7, 1
     - routed at iteration 123
     - 58.82 fail
     - 131.98
     - 162.02
     - 48.56 fail
     - 137.49
   * - 7, 2
     - routed at iteration 179
     - 60.38 fail
     - 129.20
     - 170.68
     - 52.63
     - 128.58

No run listed a hold violation, and the longest clock crossings were
5.60, 6.50, 6.55 and 5.42 ns at grade 8 and 6.69 and 6.28 ns at grade
7, against the 8 ns bound. The fill of the coalescer band rose to 26,836 of 48,576 LUTs
(55%), and every run routed.

The ``evt3_push`` path of the pipeline and the transmit sender path of
the last record did not limit any run here.
Three of the four grade 8 seeds now end at the write of the coalescer
output FIFO. The item merge of 1a6aa36 decides from the line event queue
of the pipeline whether a GM writes into the last item, and that
decision (``merge`` and ``place``) drives the write enables of every LUT
RAM cell of the 528-bit FIFO:

.. code-block:: text

   Info: Max frequency for clock '$glbnet$core_clk': 63.69 MHz (FAIL at 75.00 MHz)   (seed 3)
     from core.pipe.line_event_queue_TRELLIS_FF_Q_6   to core.output_fifo.slots.0.78$DPRAM_COMB3.WRE
   Info: 1.74 ns logic, 13.96 ns routing
     last net core.output_fifo.place[0] 6.22 ns, X73/Y65 to X91/Y69

Seed 1 ends in the pipeline, from ``s4_base_ctx`` through the context
select and the line write data to the take of the store engine's free
list (``returned_fifo``), 2.73 ns of logic and 11.62 ns of routing.
At grade 7 both seeds route and ``rx_clk`` is met, but ``core_clk``
reaches only 58.82 and 60.38 MHz. Seed 2 ends at the same output FIFO
write. Seed 1 ends in the pipeline, from the control write of the queue
configuration into ``s4_hit_skip``, and it also misses ``ctrl_clk``
(48.56 MHz) inside the control CPU, from ``operand_b`` to ``halt_pc``,
where the CPU out of context gave 76.84 MHz at grade 7 (b24bf8b). The
CPU has no region, and its path was not read further.

.. list-table:: Before and after, grade 8, band to Y93
   :header-rows: 1

   * - Netlist
     - Routed seeds of 1 to 4
     - Seeds that meet every clock
     - Worst and best ``core_clk``
   * - ccff080 with the stream registers
     - 1, 2, 3, 4
     - 2
     - 58.89 and 75.79
   * - a04a231
     - 1, 2, 3, 4
     - none
     - 68.90 and 72.13
   * - 2f8b2bc
     - 1, 2, 3, 4
     - none
     - 63.69 and 72.61

The picture ``pnr_s8_2f8b2bc_placement.png`` shows seed 4 at grade 8.

.. image:: pnr_s8_2f8b2bc_placement.png

What failed or went unchecked
-----------------------------

``core_clk`` misses 75 MHz on every run of this commit at both grades,
and ``ctrl_clk`` misses on grade 7 seed 1, so ``make pnr``, ``make
pnr-seeds`` and ``make bit`` fail. The only run that
met every clock in this round of work was seed 2 of ccff080 with the
stream registers, and its netlist is older than main. The limiting paths
of this commit lie in the output queue and the coalescer pipeline and
were not changed here. The write of the output FIFO could take its place
decision from a register, or the merge could move to the item register
of the scheduler, and either change belongs to the output queue.
