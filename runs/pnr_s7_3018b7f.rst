Full-size place and route, grade 7, commit 3018b7f
==================================================

The netlist of 3018b7f was placed and routed at grade 7 on seeds 1 to 4
with ``make pnr SPEED=7`` (router2 with timing-driven rip-up, one thread,
the seeds side by side, on 6c801e6 with the same RTL, floorplan and LPF).
Seed 2 is the first grade 7 run of the device that meets every clock.

.. list-table:: Runs of 3018b7f, grade 7, Fmax in MHz
   :header-rows: 1

   * - Seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 1
     - iteration 58
     - 73.81 (misses)
     - 134.07
     - 155.76
     - 59.18
     - 158.00
   * - 2
     - iteration 78
     - 75.67
     - 132.71
     - 165.21
     - 71.37
     - 148.32
   * - 3
     - iteration 154
     - 73.80 (misses)
     - 131.77
     - 159.59
     - 66.79
     - 158.23
   * - 4
     - iteration 71
     - 74.72 (misses)
     - 131.37
     - 165.81
     - 63.82
     - 149.39

Seed 2 lists no hold violation and its longest clock crossing is 6.70 ns
against the 8 ns bound. The committed seed misses, so grade 7 is not
closed. The worst units of the failing seeds are the coalescer pipeline,
the store engine and the credit unit:

.. code-block:: text

   seed 1: rx -0.22 ns (2 endpoints), core.pipe -0.04 ns (2), core.store 0.02 ns
     from rx.credit.flush_two_next_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_2 at X55/Y7
     to   rx.credit.later_off_TRELLIS_FF_DI_Q_LUT4_A_D_TRELLIS_FF_Q.M at X102/Y15
     15 logic levels, 10.34 ns routing, 3.33 ns cells
   seed 2: core.pipe 0.12 ns, rx 0.16 ns, core.store 0.28 ns
   seed 3: core.pipe -0.22 ns (5), core.store -0.05 ns (1)
   seed 4: core.store -0.05 ns (2), rx -0.01 ns (1)

.. list-table:: Before and after, grade 7, worst ``core_clk`` in MHz
   :header-rows: 1

   * - Netlist
     - Seeds 1 and 2
     - Seeds 3 and 4
   * - 9dbe9a8
     - 70.72 and 72.51
     - not run
   * - 6a9adb3
     - 73.34 and 72.85
     - not run
   * - 3018b7f
     - 73.81 and 75.67
     - 73.80 and 74.72

The picture ``pnr_s7_3018b7f_placement.png`` shows seed 2.

.. image:: pnr_s7_3018b7f_placement.png

What failed or went unchecked
-----------------------------

Seeds 1, 3 and 4 miss ``core_clk``. The credit unit's room look-up a
cycle ahead (6aef5b3), which aims at the seed 1 path, was not merged
because its netlist overfilled the coalescer band. ``make bit`` was not run
at grade 7.
