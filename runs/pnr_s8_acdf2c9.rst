Full-size place and route, grade 8, commit acdf2c9
==================================================

This run tested whether the core reset alone kept the full device from
routing. At acdf2c9 the core reset leaves its synchronizer through one
kept flip-flop per unit, and the payload registers of the write scheduler,
queue configuration, event merge, event arbiter and counter banks no
longer take it. The coalescer RTL is that of main at ccf7d5d. The run used
``make pnr`` with nextpnr-ecp5 ``--speed 8 --seed 1 --placer static
--router router2 --threads 1 --router2-heatmap``.

The split gives five reset nets instead of one, but the copy of the
coalescer still drives 11,403 LSR pins (7,514 in the pipeline and 3,728 in
the store engine), against 13,747 for the single ``core_rst`` at
ccf7d5d. The other four copies drive 856, 339, 312 and 58 pins.

.. image:: pnr_s8_acdf2c9_placement.png

The picture shows the placement in red and the tiles with overused wires
at router2 iteration 46 in blue.

Routing did not converge. Router2 came down to 460 overused wires at
iteration 34 and then rose again, so the run was stopped at iteration 47
after about 16 minutes of routing.

.. code-block:: text

   Info:     iter=30 wires=773370 overused=465 overuse=467 archfail=NA
   Info:     iter=46 wires=780253 overused=883 overuse=883 archfail=NA

.. list-table:: Post-placement estimates
   :header-rows: 1

   * - Clock
     - Estimate
     - Target
   * - ``core_clk``
     - 52.16 MHz
     - 75 MHz
   * - ``rx_clk``
     - 80.01 MHz
     - 125 MHz
   * - ``tx_clk``
     - 212.27 MHz
     - 125 MHz
   * - ``ctrl_clk``
     - 207.34 MHz
     - 50 MHz
   * - ``hb_stat_clk``
     - 210.30 MHz
     - 50 MHz

.. list-table:: Resources
   :header-rows: 1

   * - Resource
     - Used
     - Requirements' estimate
   * - LUT4 cells (``TRELLIS_COMB``)
     - 34,623 of 83,640
     - 42,000 LUTs
   * - flip-flops
     - 24,237
     -
   * - DP16KD
     - 157 of 208
     - 147

Cause
-----

``flow/report.py congestion`` on the heatmap of iteration 46 puts 80% of
the overuse within X50 to X83 and Y38 to Y54, with the peak at X58/Y45,
the coalescer region. The nets with the most overused wires were:

.. code-block:: text

      18  core.store.eop_push_LUT4_D_B_LUT4_B_2_Z
      17  core.pipe.s2_line_sel_TRELLIS_FF_DI_Q[1]
      16  core_rst_core
      15  core.pipe.issue_bits_LUT4_Z_100_C[0]
      15  core.eop_ready
      14  core.pipe.defer_pop_TRELLIS_FF_CE_DI_TRELLIS_FF_DI_Q[2]

The reset copy of the coalescer is still among the three worst nets, next
to the line selects and the store engine operation handshake. A copy per
unit does not help when one unit holds most of the reset pins, and those
pins sit in the densest region.

What followed
-------------

The same netlist was placed and routed with the coalescer copy on a
global network through a DCCA (``pnr_s8_11d0fce.rst``), which routed.
