Full-size place and route, grade 8, commit e5a760d
==================================================

Commit e5a760d is main with the transmit sender change that sends queued
frames without idle gaps and the grant limit back at 423 units. The run
used ``make pnr`` with nextpnr-ecp5 ``--speed 8 --placer static --router
router2 --threads 2`` on seeds 1 to 4 side by side.

Seed 4 routed at router2 iteration 155, after 308 s of simulated annealing
and 386 s of router2, about 16 minutes in all. Seeds 1 to 3 did not route
and were stopped once their overuse had grown for more than 60 iterations.

.. list-table:: Routing, seeds 1 to 4
   :header-rows: 1

   * - Seed
     - Fewest overused wires
     - Last iteration run
     - Outcome
   * - 1
     - 57 at iteration 71
     - 131, 5,174 overused
     - diverged, stopped
   * - 2
     - 1,019 at iteration 24
     - 52, 5,834 overused
     - diverged, stopped
   * - 3
     - 156 at iteration 42
     - 120, 3,292 overused
     - diverged, stopped
   * - 4
     - 0 at iteration 155
     - 155
     - routed

.. image:: pnr_s8_e5a760d_placement.png

.. list-table:: Clocks, seed 4
   :header-rows: 1

   * - Clock
     - Fmax
     - Target
     - Result
   * - ``core_clk``
     - 52.04 MHz
     - 75 MHz
     - fail
   * - ``rx_clk``
     - 135.96 MHz
     - 125 MHz
     - pass
   * - ``tx_clk``
     - 193.84 MHz
     - 125 MHz
     - pass
   * - ``ctrl_clk``
     - 167.45 MHz
     - 50 MHz
     - pass
   * - ``hb_stat_clk``
     - 141.16 MHz
     - 50 MHz
     - pass

.. list-table:: Resources, seed 4
   :header-rows: 1

   * - Resource
     - Used
     - Requirements' estimate
   * - LUT4 cells (``TRELLIS_COMB``)
     - 35,400 of 83,640
     - 42,000 LUTs
   * - flip-flops
     - 26,263
     -
   * - DP16KD
     - 157 of 208
     - 147
   * - DCCA
     - 6 of 56
     -

nextpnr listed no hold violation. The longest routed delay between two
clocks was 5.75 ns (``core_clk`` to ``rx_clk``), inside the 8 ns bound.

Critical path
-------------

The ``core_clk`` path is the one of 6074e50. It starts at
``core.pipe.out_push``, runs through the pop of the coalescer output FIFO
and the carry chains of the held-line count at X38, crosses to X101 in one
2.99 ns net, and ends in ``rx.credit.frame_grant`` and the enable of the
frame count at X91. It takes 19.2 ns, 5.56 ns of logic and 13.65 ns of
routing. The placer put the credit logic next to the transmit side,
because ``out_units_queued`` comes from the write scheduler, so the held
counts cross the die inside the cycle. The fix is to register the counts
at the coalescer and again at the credit logic, with the releases of the
grant rule delayed by as many cycles.

What failed or went unchecked
-----------------------------

``core_clk`` misses 75 MHz on the routed seed, so ``make pnr`` fails. The
committed seed 1 does not route at this commit, so ``make pnr-seeds``
fails too. Grade 7 was not run.
