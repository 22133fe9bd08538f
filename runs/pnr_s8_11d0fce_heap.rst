Heap placer on seeds 2 and 4 at grade 8, commit 11d0fce
========================================================

These runs tested whether the density of the static placer was what made
seeds 2 and 4 diverge at 11d0fce (``pnr_s8_11d0fce_seeds.rst``). The
netlist of 11d0fce was placed with nextpnr-ecp5 ``--placer heap --router
router2 --threads 1 --router2-heatmap`` on the same two seeds. The heap
placer spreads the design over the whole die, where the static placer
packs it into about two thirds of it.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Routed
     - Fewest overused wires
     - ``core_clk``
     - ``rx_clk``
     - ``tx_clk``
   * - static, seed 2
     - no
     - 57 at iteration 80
     - 51.13 MHz estimate
     - 73.98 MHz estimate
     - 230.47 MHz estimate
   * - heap, seed 2
     - yes, iteration 66
     - 0
     - 51.07 MHz
     - 66.91 MHz
     - 126.42 MHz
   * - static, seed 4
     - no
     - 30 at iteration 96
     - 49.62 MHz estimate
     - 74.40 MHz estimate
     - 215.38 MHz estimate
   * - heap, seed 4
     - no, stopped at iteration 105
     - 147 at iteration 47
     - 49.25 MHz estimate
     - 81.22 MHz estimate
     - 166.28 MHz estimate

The routed heap run on seed 2 took 5.3 minutes of HeAP, 8.9 minutes of
simulated annealing and 5.6 minutes of router2. It listed no hold
violation, its longest crossing was 4.38 ns (``core_clk`` to
``rx_clk``), and ``tx_clk`` passed by 1.42 MHz only. Its ``core_clk``
critical path is the transmit path of static seed 3: ``tx.head`` through
``tx.accept``, ``sched.frame_line``, ``tx.replay.open_line`` and the sender
issue logic to ``tx.sender.rewind``, 19.6 ns with 16.3 ns of routing.

.. image:: pnr_s8_11d0fce_heap_seed4.png

The picture shows the heap placement of seed 4 with the tiles that had
overused wires at iteration 47 in blue. All of them sit in the transmit
link, X81 to X94 and Y15 to Y26:

.. code-block:: text

   report: congestion at router2 iteration 47
     198 nets on overused wires, the most congested:
         13  tx.sender.issue_word_TRELLIS_FF_DI_Q_LUT4_B_1_Z[1]
         10  tx.replay.read_seq_LUT4_Z_2_B_LUT4_D_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D_Z[3]
          8  tx.sender.issue_word_TRELLIS_FF_DI_Q_LUT4_B_Z[1]
          5  tx_next_seq[7]
          5  tx.sender.issue_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q[2]
          5  frm_bits[205]

Conclusion
----------

The placer changes which seeds route, not how many: one of the two
seeds that failed with the static placer routes with the heap placer, and
the other fails with both. The static placer stays in ``make pnr``. On
every placement that fails, the wires that router2 cannot share out
belong to the transmit sender's issue logic and the frame path into it
(``tx.sender.issue_word``, ``tx.replay.read_seq``, ``tx_next_seq``,
``tx.accept``, ``frm_bits``), which is also the ``core_clk`` critical
path on the seeds where the coalescer is not. That logic, not the
placer, is what the next change must thin out.

What went unchecked
-------------------

Seeds 1 and 3 were not run with the heap placer, and no heap run was made
at grade 7. The bitstream of heap seed 2 was not packed.
