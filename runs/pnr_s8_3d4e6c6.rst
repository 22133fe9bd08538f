Full-size place and route, grades 8 and 7, commit 3d4e6c6
=========================================================

Commit 3d4e6c6 adds to 43916fd the store engine's store-out FIFO
(533851e). The netlist has 34,316 LUT4 cells after synthesis and 29,285
flip-flops, with 173 DP16KD. The coalescer holds 29,354 LUTs, 60.4% of
its band from X21 to X112, so ``flow/floorplan.py`` stopped every run
before placement:

.. code-block:: text

   RuntimeError: floorplan: region over its fill limit: coalescer TRELLIS_COMB at 60%, limit 60%

The band now takes four columns of the transmit strip (X21 to X116,
50,688 LUTs, 58%), and the strip keeps X117 to X124 at 23% of its LUTs
(Specification, Floorplan). The runs below use that floorplan, grade 8
with rip-up and grade 7 without it, six side by side.

Results
-------

.. list-table:: Runs of 3d4e6c6 with the wider band, Fmax in MHz
   :header-rows: 1

   * - Grade and seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 8, seed 1
     - still rerouting at iteration 274 when this record was written
     - none yet
     - none yet
     - none yet
     - none yet
     - none yet
   * - 8, seed 2
     - routed at iteration 95
     - 74.99 fail
     - 152.32
     - 169.55
     - 66.25
     - 156.37
   * - 8, seed 3
     - routed at iteration 91
     - 77.53
     - 155.04
     - 174.28
     - 72.52
     - 160.82
   * - 8, seed 4
     - routed at iteration 100
     - 74.52 fail
     - 152.00
     - 192.86
     - 70.77
     - 145.56
   * - 7, seed 1, no rip-up
     - routed at iteration 89
     - 66.96 fail
     - 121.45 fail
     - 163.69
     - 63.54
     - 143.06
   * - 7, seed 2, no rip-up
     - routed at iteration 57
     - 64.59 fail
     - 125.55
     - 166.28
     - 60.78
     - 143.60

No run listed a hold violation, and the longest crossing was 7.43 ns. On
seeds 2 and 4 two endpoints fail, both in the credit unit, on a path from
the receive FIFO count that the coalescer reads at the left edge to the
credit counts beside the credit pins at the top right:

.. code-block:: text

   path 1: slack -0.00 ns, arrival 13.34 ns (traced 13.61)              (seed 2)
     from rx.published_to_core.count_TRELLIS_FF_Q_3 at X23/Y64
     to   rx.credit.flush_two_next_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.DI at X92/Y23
     13 logic levels, 10.25 ns routing, 3.36 ns cells, longest net 5.56 ns over 109 tiles

That net (``frame_done`` of the coalescer) crosses the die once per path,
so a register beside the credit unit, or the credit unit's logic placed
nearer the receive strip, would remove it.

What failed or went unchecked
-----------------------------

Only seed 3 meets every clock among the seeds that ended, so the rule
of the committed seed and one other is not met on this netlist, and
``make pnr`` on the committed seed had not ended. Both grade 7 seeds
miss ``core_clk``, and seed 1 also ``rx_clk``. On grade 7 seed 2 ``flow/paths.py`` fails: its fitted
carry delay of 0.262 ns puts the traced arrival 2.17 ns above the exact
one, so the path list of that run is not trusted. ``make bit`` was not
run on this netlist.
