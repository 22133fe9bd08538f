Seeds 2 to 4 at grade 8 and seed 1 at grade 7, commits 11d0fce and ca25924
===========================================================================

These runs tested whether the route of 11d0fce on seed 1
(``pnr_s8_11d0fce.rst``) holds on other placements, and whether the same
design routes at grade 7. Seeds 2, 3 and 4 placed the netlist of 11d0fce
at grade 8. The grade 7 run placed the netlist of ca25924, which is 11d0fce
with the frame credit rule of main merged in and the job queue reset kept
in the write scheduler. Every run used nextpnr-ecp5 ``--placer static
--router router2 --threads 1``, and the grade 7 run also
``--router2-heatmap``.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Routed
     - Fewest overused wires
     - Last iteration
     - ``core_clk``
     - ``rx_clk``
   * - grade 8, seed 1
     - yes, iteration 75
     - 0
     - 75
     - 53.12 MHz
     - 68.64 MHz
   * - grade 8, seed 2
     - no, stopped
     - 57 at iteration 80
     - 148, 1,226 overused
     - 51.13 MHz estimate
     - 73.98 MHz estimate
   * - grade 8, seed 3
     - yes, iteration 242
     - 0
     - 242
     - 50.53 MHz
     - 66.49 MHz
   * - grade 8, seed 4
     - no, stopped
     - 30 at iteration 96
     - 188, 371 overused
     - 49.62 MHz estimate
     - 74.40 MHz estimate
   * - grade 7, seed 1 (ca25924)
     - no, stopped
     - 2 at iteration 117
     - 348, 996 overused
     - 46.70 MHz estimate
     - 64.57 MHz estimate

The targets are 75 MHz for ``core_clk`` and 125 MHz for ``rx_clk``.
``tx_clk``, ``ctrl_clk`` and ``hb_stat_clk`` pass on every run, with at
least 170, 153 and 164 MHz (placement estimates where routing did not
end). Seed 3 listed no hold violation, and its
longest crossing was 4.78 ns (``core_clk`` to ``rx_clk``). Its bitstream
was not packed.

Two of the four grade 8 placements route, so routing now converges but
with little margin. Each run that did not route came down to a few dozen
overused wires or fewer and then diverged, the pattern of a few wires that
router2 cannot share out, not of a region that is full.

Cause
-----

The grade 7 heatmaps name the wires that remain. At iteration 117 the
four overused wires sat at X78/Y38 to X79/Y42, on
``core.pipe.line_read_data``, ``core.pipe.line_write_data`` and the
frame accept of the transmit link. From iteration 140 on the overuse moved
into X72 to X100 and Y41 to Y55, on the transmit link's unit paths and the
coalescer output:

.. code-block:: text

   report: congestion at router2 iteration 200
     21 nets on overused wires, the most congested:
          3  tx.read_units[593]
          2  tx.sender.issue_word_TRELLIS_FF_DI_1_Q_LUT4_D_1_Z[1]
          2  tx.sender.direct_units[131]
          2  tx.read_seq[0]
     overused wires by type: V06 5, NONE 3, H02 3, H01 1

The residual congestion is therefore the wide line path between the line
RAM columns in the middle of the die and the transmit link on the right
(coalescer output FIFO, the two scheduler items and ``frm_bits``, the
frame build and the replay buffer), each stage 560 to 612 bits wide. The
critical ``core_clk`` path of seed 3 runs in the same place, from
``tx.head`` through ``tx.accept``, ``sched.frame_line``,
``tx.replay.open_line`` and the sender issue logic to
``tx.credit_crossing``, 19.8 ns over 15 logic levels, of which 16.4 ns is
routing. On seed 1 the critical path is the coalescer S3 loop.

What failed or went unchecked
-----------------------------

Seeds 2 and 4 and the grade 7 run did not route and were stopped, so
``make pnr-seeds`` does not pass. No heatmap was written for seeds 2 to 4,
so their residual wires are not named. Timing fails on every seed.
