Full-size place and route, grade 8, commit 27b0763
==================================================

This run tested whether the seven-stage coalescer, with its line selects
and lap bits copied per RAM column, routes with the core reset on a global
network. Commit 27b0763 is main with that coalescer merged. The run used
``make pnr`` with nextpnr-ecp5 ``--speed 8 --placer static --router
router2 --threads 1 --router2-heatmap`` on seeds 1 and 2.

Synthesis gave 28,053 LUT4 and 25,134 flip-flops, against 27,828 and
24,237 at 11d0fce. ``flow/report.py fanout`` passed. The coalescer copy of
the core reset drives 12,227 LSR pins on its global network, so the
pipeline still resets its stage registers (661 pins each in ``s1``,
``s2`` and ``s3``, and 512 each in the ``s6_line`` to ``s8_line``
registers).

Neither seed routed. Both runs were stopped while router2 diverged.

.. list-table:: Runs
   :header-rows: 1

   * - Seed
     - Fewest overused wires
     - Last iteration
     - ``core_clk`` estimate
     - ``rx_clk`` estimate
   * - 1
     - 654 at iteration 30
     - 42, 1,491 overused
     - 51.29 MHz
     - 74.90 MHz
   * - 2
     - 2,072 at iteration 19
     - 26, 2,546 overused
     - 46.69 MHz
     - 76.85 MHz

At iteration 30, seed 1 at 11d0fce had 53 overused wires, and this
netlist 654 on the same seed.

.. image:: pnr_s8_27b0763_placement.png

The picture shows the placement of seed 1 in red and the 490 tiles with
overused wires at iteration 30 in blue.

Cause
-----

``flow/report.py congestion`` names the coalescer pipeline first on seed
1, and the transmit sender and the scheduler's frame loading on seed 2:

.. code-block:: text

   report: congestion at router2 iteration 30            (seed 1)
     923 nets on overused wires, the most congested:
         15  core.pipe.img_direct_TRELLIS_FF_DI_Q[0]
         11  core.pipe.s3_base_ctx_LUT4_Z_22_D_LUT4_Z_C_TRELLIS_FF_DI_Q[1]
          8  core.pipe.s3_line_sel_TRELLIS_FF_DI_Q[3]
          8  core.pipe.adv_n_LUT4_Z_3_C_LUT4_C_B_LUT4_D_Z_LUT4_C_Z_LUT4_Z_B_LUT4_A_Z_LUT4_Z_D[0]
          8  core.out_push
     overuse 1310 on 490 tiles, peak 12 at X57/Y45
     80% of the overuse within X52 to X90, Y37 to Y53

   report: congestion at router2 iteration 19            (seed 2)
     2398 nets on overused wires, the most congested:
         36  tx.start_units_TRELLIS_FF_DI_2_Q[3]
         32  tx.sender.issue_word_TRELLIS_FF_DI_1_Q_LUT4_D_1_Z[1]
         25  sched.frame_line_LUT4_D_Z[2]
         21  tx.sender.issue_word_TRELLIS_FF_DI_Q_LUT4_D_Z[3]
         18  sched.finish_line_LUT4_Z_D_LUT4_D_2_Z_LUT4_D_Z[2]
         18  core.output_fifo.pop_LUT4_D_1_Z
     overuse 4155 on 1036 tiles, peak 21 at X96/Y43
     80% of the overuse within X56 to X97, Y37 to Y52

Against ca25924, whose netlist has 27,690 LUT4 and 24,288 flip-flops,
the coalescer changes (mostly the seven-stage pipeline, with small changes
in the store engine, the credit rule and the top level) add 846
flip-flops and 363 LUT4 in the region that was already the densest. The
``s3`` line select, base context and image selects of the pipeline are
again among the worst nets, as are the transmit sender's issue logic and
the path from the coalescer output FIFO through the scheduler's frame
register. The full device therefore no
longer routes on main. The last commit that routed is 11d0fce.

What followed
-------------

The scheduler's frame register was changed to load from selects
registered a cycle ahead, one copy per 36-bit unit (8b47d91), and the same
two seeds were run again (``pnr_s8_8b47d91.rst``).
