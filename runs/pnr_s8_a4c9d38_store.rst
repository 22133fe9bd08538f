Full-size place and route, grade 8, a4c9d38 with the store RAM region
=====================================================================

The netlist is that of the run record of a4c9d38 (32,147 LUT4 cells, 28,769
flip-flops, 172 DP16KD). Seeds 1 to 4 ran side by side with ``make pnr
THREADS=1`` and timing-driven rip-up, with the floorplan of ccb25e5, in
which the 16 EBRs of the store engine have a region of their own.

Cause and fix
-------------

With every coalescer RAM in one region, the placer put the store entries
of the store engine at the left end of EBR rows 46, 70 and 82 (X26 to
X37) and its link RAM and far tables at the right end (X105 to X114),
beside the context RAM of the pipeline. The engine spanned the band, 10%
to 90% of its cells from X26 to X109, and the reader's registers reached
the assembler across it:

.. code-block:: text

   path 7: slack -0.38 ns, arrival 13.72 ns (traced 13.72)     (seed 1, router2 alone)
     from core.store.d_carried_hot_TRELLIS_FF_Q_1 at X74/Y62
     to   core.store.asm_pois_..._TRELLIS_FF_Q.DI at X41/Y91
     3 LUT levels, 12.78 ns routing, 0.94 ns cells, longest net 11.00 ns over 63 tiles

The store RAMs now take the columns X17 to X30 of the three rows (18
sites, Specification, Floorplan). The placer keeps the engine within X24
to X64 on every seed and places the context RAM of the pipeline next to
it (X31 to X55), so the pipeline's context logic moved from X91 to X104 to
about X47 to X62.

Results
-------

.. list-table:: Runs of a4c9d38 with the store RAM region and rip-up, grade 8, Fmax in MHz
   :header-rows: 1

   * - Seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
     - Wall time
   * - 1
     - routed at iteration 78
     - 74.46 fail
     - 150.81
     - 186.78
     - 66.77
     - 170.13
     - 14 min
   * - 2
     - routed at iteration 81
     - 75.80
     - 154.56
     - 193.27
     - 68.52
     - 176.62
     - 14 min
   * - 3
     - routed at iteration 96
     - 76.16
     - 151.38
     - 196.73
     - 66.68
     - 164.07
     - 14 min
   * - 4
     - routed at iteration 75
     - 78.64
     - 137.29
     - 190.73
     - 71.50
     - 177.75
     - 13 min

The wall times are longer than in the record of a4c9d38 because more runs
shared the machine. No run listed a hold violation. Seed 1 fails at
one endpoint in the pipeline (``s4_slot`` to ``s4_defer_behind``, 9 LUT
levels, slack -0.10 ns). On seed 3 the crossing from ``core_clk`` to
``rx_clk`` is 8.06 ns against its bound of 8 ns, so ``make pnr`` fails
there although every clock is met:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source core_rst_rx_TRELLIS_FF_Q.Q
   Info:    routing  5.72  6.11 Net core_rst_rx (67,14) -> (9,31)
   Info:      logic  0.18  6.29 Source rx.lane_reset.rst_in_LUT4_Z.F
   Info:    routing  1.48  7.77 Net rx.lane_reset.rst_in (9,31) -> (9,56)
   Info:      setup  0.29  8.06 Source rx.frame.rst_TRELLIS_FF_Q.LSR

The core reset copy of the receive link (``core_rst_rx``) drives 512
reset pins, nearly all in the receive strip (X10 to X14), but the placer
put it beside the core reset synchronizer at X67/Y14. The floorplan now
places that flip-flop in the receive strip, which turns the long net into
a ``core_clk`` path from the synchronizer. That change was not run on this
netlist with all four seeds.

.. list-table:: Worst ``core_clk`` slack in ns by unit, seeds 1, 2, 3 and 4, with rip-up
   :header-rows: 1

   * - Floorplan
     - Pipeline
     - Store engine
     - Output FIFO
     - Transmit link
   * - store RAMs in the coalescer region
     - 0.28, 0.04, -0.08, -1.90
     - 0.65, 0.28, 0.72, -0.14
     - 0.93, -0.06, 1.57, 0.86
     - 0.18, 0.21, 0.35, 0.60
   * - store RAM region
     - -0.10, 0.89, 0.20, 0.62
     - 1.42, 0.32, 0.93, 0.73
     - 0.90, 0.97, 1.71, 1.81
     - 2.08, 0.68, 1.33, 1.94

.. list-table:: Before and after, grade 8, a4c9d38, rip-up
   :header-rows: 1

   * - Floorplan
     - Seeds that meet every clock
     - Worst and best ``core_clk``
   * - store RAMs in the coalescer region
     - 1
     - 65.63 and 76.05
   * - store RAM region
     - 2 and 4, and 3 on its clocks alone
     - 74.46 and 78.64

The picture ``pnr_s8_a4c9d38_store_placement.png`` shows seed 4.

.. image:: pnr_s8_a4c9d38_store_placement.png

What failed or went unchecked
-----------------------------

The committed seed misses ``core_clk`` by 0.10 ns with this floorplan
while it met every clock without it, so on this netlist ``make pnr``
fails and ``make pnr-seeds`` fails on the committed seed although seeds 2
and 4 meet every clock. Each seed is a single sample, and the differences
between the two floorplans on one seed are of the size of the spread
between seeds. ``make bit`` and grade 7 were not run. The slack figures of
seed 4 without the region are read from a run whose router had iterated
to its limit.
