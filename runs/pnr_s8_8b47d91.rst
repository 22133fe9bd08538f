Full-size place and route, grade 8, commit 8b47d91
==================================================

This run tested whether the scheduler's frame loading was one of the
causes that kept seed 2 at 27b0763 from routing (``pnr_s8_27b0763.rst``),
where ``sched.frame_line`` and ``sched.finish_line`` logic held 215
overused wires at iteration 19. At 8b47d91 the frame register loads from
selects registered a cycle ahead, one kept copy per 36-bit unit, so no
select net reaches more than 36 bits and the finish decode is out of the
data path. A k-induction proof (``rtl/sched/write_scheduler.sby``) shows
that every copy equals the finish signal that it replaces, so the
scheduler behaves exactly as before. The run used ``make pnr``
with nextpnr-ecp5 ``--speed 8 --seed 2 --placer static --router router2
--threads 1 --router2-heatmap``. Seed 1 was started too and stopped
during placement to free a core for the testbench.

The run did not route. Router2 came down to 183 overused wires at
iteration 65 and then diverged, and it was stopped at iteration 111 with
757.

.. list-table:: Seed 2 before and after
   :header-rows: 1

   * - Figure
     - 27b0763
     - 8b47d91
   * - LUT4 after synthesis
     - 28,053
     - 27,950
   * - flip-flops after synthesis
     - 25,134
     - 25,186
   * - overused wires at iteration 19
     - 2,072 on 2,398 nets
     - 511 on 709 nets
   * - overused wires on scheduler nets at iteration 19
     - 215 on 127 nets
     - 49 on 37 nets
   * - fewest overused wires
     - 2,072 at iteration 19
     - 183 at iteration 65
   * - ``core_clk`` estimate after placement
     - 46.69 MHz
     - 56.32 MHz
   * - ``rx_clk`` estimate after placement
     - 76.85 MHz
     - 73.24 MHz

The two netlists place differently, and seeds 1 and 2 at 27b0763 already
differed by a factor of three, so the whole gain cannot be credited to the
scheduler. The share of the scheduler's nets in the overuse fell by a
factor of four, which is the part that the change explains.

.. image:: pnr_s8_8b47d91_placement.png

The picture shows the placement in red and the 140 tiles with overused
wires at iteration 65 in blue. All but a few sit at the right edge,
X90 to X112 and Y38 to Y52, in the transmit link:

.. code-block:: text

   report: congestion at router2 iteration 65
     294 nets on overused wires, the most congested:
          5  frm_bits[289]
          5  frm_bits[100]
          4  tx.start_units_TRELLIS_FF_DI_2_Q[3]
          4  tx.replay.close_unit_LUT4_Z_12_D_LUT4_Z_D_LUT4_Z_1_C_LUT4_B_1_Z_LUT4_Z_B[2]
          4  tx.accept
          4  core.pipe.line_write_data[66]
     overused wires by type: H02 43, V06 37, V02 36, NONE 34
     overuse 367 on 140 tiles, peak 8 at X108/Y42

What remains
------------

The wires that remain are the 612 ``frm_bits`` lines into the transmit
link and its sender, replay and start-unit logic at the right edge. The
transmit link captures the whole frame on ``tx.accept``, so the frame
crosses two 600-bit registers there (``frm_bits`` and the frame build).
Thinning that path needs a change in the transmit link. The full device
does not route at this commit either.
