Full-size place and route, grade 8, commit 6074e50
==================================================

This run tested whether main routes again with the seven-stage coalescer
now that the scheduler's frame selects are registered per unit and the
receive training engine, the transmit window flag and the coalescer
refill hold have been reworked. Commit 6074e50 is main with all of them.
The run used ``make pnr`` with nextpnr-ecp5 ``--speed 8 --placer static
--router router2 --threads 1 --router2-heatmap`` on seeds 1 and 2 in
parallel.

Seed 2 routed at router2 iteration 131, after 6.9 minutes of simulated
annealing and 11.4 minutes of router2, about 30 minutes in all. ecppack
packed the bitstream (1,300,336 bytes). Seed 1 did not route. It came
down to 179 overused wires at iteration 57, diverged, and was stopped at
iteration 108 with 811.

.. code-block:: text

   Info:     iter=40 wires=798558 overused=58 overuse=58 archfail=NA
   Info:     iter=131 wires=799197 overused=0 overuse=0 archfail=0
   report: route build/flow/pnr_s8_seed2.log
     router2: 131 iterations, last with 0 overused wires, fewest 0 at iteration 131

.. image:: pnr_s8_6074e50_placement.png

The picture shows the placement of seed 2 in red and the 51 tiles that
still had overused wires at iteration 40 in blue.

.. list-table:: Clocks, seed 2
   :header-rows: 1

   * - Clock
     - Fmax
     - Target
     - Result
   * - ``core_clk``
     - 51.95 MHz
     - 75 MHz
     - fail
   * - ``rx_clk``
     - 136.82 MHz
     - 125 MHz
     - pass
   * - ``tx_clk``
     - 186.60 MHz
     - 125 MHz
     - pass
   * - ``ctrl_clk``
     - 177.65 MHz
     - 50 MHz
     - pass
   * - ``hb_stat_clk``
     - 164.28 MHz
     - 50 MHz
     - pass

.. list-table:: Resources, seed 2
   :header-rows: 1

   * - Resource
     - Used
     - Requirements' estimate
   * - LUT4 cells (``TRELLIS_COMB``)
     - 35,455 of 83,640
     - 42,000 LUTs
   * - flip-flops
     - 25,970
     -
   * - DP16KD
     - 157 of 208
     - 147
   * - MULT18X18D
     - 0
     - 0
   * - DCCA
     - 6 of 56 (five clocks, one reset)
     -

nextpnr listed no hold violation. The longest routed delay between two
clocks was 5.02 ns (``core_clk`` to ``rx_clk``), inside the 8 ns bound.
``rx_clk`` meets its target in a full-device route for the first time.

Critical path
-------------

The ``core_clk`` path runs from ``core.pipe.out_push`` through the pop of
the coalescer output FIFO, the ``core.image_staged`` count and its carry
chains, ``rx.credit.room_next`` and ``rx.credit.frame_grant`` to the
request stage of ``rx.announce_to_core``. It takes 19.3 ns over 29 logic
levels (5.4 ns of logic and 13.8 ns of routing), and one net of it runs
from X46 to X107 (2.70 ns). The held-line counts of the coalescer feed
the frame credit rule of the receive link in the same cycle, across the
die, so the credit rule, not the S3 loop, now limits ``core_clk`` on this
seed.

What failed or went unchecked
-----------------------------

``core_clk`` misses 75 MHz, so ``make pnr`` fails on timing. The
committed seed 1 does not route, and seeds 3 and 4 and grade 7 were not
run at this commit. The seed 1 heatmap at iteration 46 puts the remaining
overuse in X69 to X109 and Y39 to Y68, on the transmit sender
(``tx.accept``, ``tx.sender.issue_word``, ``tx.start_units``) and on
``core.image_staged``.
