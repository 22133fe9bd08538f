Full-size place and route, grades 8 and 7, commit a04a231
=========================================================

Commit a04a231 is dd7c8ff (the receive stream registers, the band from
Y23 to Y93 and the interrupt vector changes of 37a5a3f) with the
scheduler item registers of 9b40030 and the WF and TD operation of the
store engine built in every cycle. The netlist has 30,875 LUT4 cells after
synthesis, 42,667 after packing, 28,270 flip-flops and 172 DP16KD. Every
run used ``make pnr HEATMAP=1 THREADS=1``. The first grade 7 run used
9b40030, which differs from a04a231 only in the store engine operation.

Cause and fix
-------------

Seed 4 at 449ff55 ended at the clock enables of the 652-bit WF and TD
operation of the store engine, which were loaded only in the cycle that
sent the operation, so the enable waited for ``fsm_ready`` and then took
one net of 8.44 ns to the flip-flops. The operation is now built in every
cycle from the registers of the state that sends it, and ``fsm_eop``
marks the cycle that sends it. The coalescer unit testbench passes, and
it fails when the TD operation is built for every state but
``S_BG_DONE``. No run below ends in the store engine.

Results
-------

.. list-table:: Runs of a04a231 (grade 7 seed 1 of 9b40030), Fmax in MHz
   :header-rows: 1

   * - Grade, seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 8, 1
     - routed at iteration 75
     - 72.13 fail
     - 150.47
     - 192.05
     - 66.14
     - 160.23
   * - 8, 2
     - routed at iteration 60
     - 70.11 fail
     - 133.99
     - 169.38
     - 70.24
     - 172.12
   * - 8, 3
     - routed at iteration 111
     - 68.90 fail
     - 124.04 fail
     - 188.93
     - 74.79
     - 169.58
   * - 8, 4
     - routed at iteration 39
     - 69.07 fail
     - 134.32
     - 189.68
     - 73.90
     - 168.46
   * - 7, 1
     - routed at iteration 52
     - 64.20 fail
     - 114.96 fail
     - 145.18
     - 64.56
     - 134.93
   * - 7, 2
     - routed at iteration 115
     - 59.06 fail
     - 104.99 fail
     - 177.30
     - 64.00
     - 149.50

No run listed a hold violation, and the longest clock crossings were
6.20, 5.07, 5.67 and 5.44 ns at grade 8 and 6.73 and 6.72 ns at grade 7,
against the 8 ns bound. Both grade 7 runs routed, where both diverged at
68372fd.

.. list-table:: Limiting paths
   :header-rows: 1

   * - Run
     - Clock
     - Path
     - Unit
   * - 8/1, 7/2
     - ``core_clk``
     - ``core.pipe.s4`` through the record generation, the line advance
       and the queue count into ``evt3_push`` (2.38 ns of logic and 11.49
       ns of routing at grade 8)
     - coalescer pipeline
   * - 8/2, 8/4
     - ``core_clk``
     - ``tx.sender.send_seq`` through the 512-entry line table of the
       replay buffer (LUT RAM), the sender's start decision and the
       frame count to the credit logic of the transmit link (2.56 ns of
       logic and 11.71 ns of routing, X94 to X124 and back to X81)
     - transmit sender
   * - 8/3, 7/1
     - ``core_clk``
     - read pointer of the coalescer output FIFO through its LUT RAM into
       the output queue's fill count and ``take`` (12.60 ns of routing at
       grade 7, 4.02 ns on the read pointer alone)
     - output queue
   * - 8/3
     - ``rx_clk``
     - inside the framer's CRC (``crc_total``), 8.06 ns
     - receive framer
   * - 7/1, 7/2
     - ``rx_clk``
     - the training engine's probe state into its status write data
     - receive training

The transmit sender path is new on these seeds. Its first step is the
LUT RAM read of the line table at ``send_seq``, and the table is written
at the sequence number of each frame as it is opened, which may be the
one being read, so a registered lookup needs a bypass that was not built
here.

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
   * - a04a231
     - none
     - 68.90 and 72.13

The picture ``pnr_s8_a04a231_placement.png`` shows seed 1 at grade 8.

.. image:: pnr_s8_a04a231_placement.png

What failed or went unchecked
-----------------------------

No seed meets ``core_clk`` at either grade, and ``rx_clk`` misses on
grade 8 seed 3 and on both grade 7 runs. The coalescer pipeline path of
seed 1 is the one that cf6af67 changes after this commit. The transmit
sender, the output queue, the receive framer and the training engine
were not changed here. Only two grade 7 seeds were run.
