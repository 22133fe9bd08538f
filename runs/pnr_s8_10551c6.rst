Full-size place and route, grade 8, commit 10551c6
==================================================

Commit 10551c6 is main with the transmit link moving frames in 144-bit
words (``pnr_s8_9901127.rst``), the credit counts registered at both ends
of the die crossing (``pnr_s8_804f9ac.rst``) and the far path charge of
the grant rule. The run used ``make pnr`` with nextpnr-ecp5 ``--speed 8
--placer static --router router2 --threads 2`` on seeds 1 to 4 side by
side.

Seeds 1, 2 and 3 routed, the committed seed among them, in 10 to 11
minutes each. Seed 4 came down to 13 overused wires at iteration 173,
had 1,293 at iteration 319 and was stopped. Seed 2 routes for the first
time since 6074e50.

.. list-table:: Routing and clocks, Fmax in MHz
   :header-rows: 1

   * - Seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 1
     - routed at iteration 125
     - 60.37 fail
     - 132.52
     - 190.51
     - 161.52
     - 154.70
   * - 2
     - routed at iteration 75
     - 66.21 fail
     - 138.03
     - 168.15
     - 151.38
     - 161.29
   * - 3
     - routed at iteration 64
     - 64.40 fail
     - 108.74 fail
     - 155.09
     - 172.83
     - 171.67
   * - 4
     - 13 at iteration 173, diverged
     -
     -
     -
     -
     -

No routed seed listed a hold violation. The longest routed delay between
two clocks was 6.30 ns (seed 3), inside the 8 ns bound. Seed 1 used
35,265 LUT4 cells, 26,302 flip-flops and 157 DP16KD.

.. image:: pnr_s8_10551c6_placement.png

The picture shows the placement of seed 2.

Critical paths
--------------

On all three seeds the ``core_clk`` path starts at a bit of the store
engine's registered command (``core.store.k_gen``) and runs through the
far-list compares to the far list state (``core.store.far_bits``) or to
the tail write enable (``core.store.tail_write``). The coalescer's S3 to
S4 path, which was the slowest at f91aac2, is not the worst path on these
seeds. The ``rx_clk`` path of seed 3 starts at the word register of lane
15 (``rx.lanes[15].fabric.word_out``) and ends in the CRC-16 tree of the
frame unit. Its first net (``rx.words[63]``) takes 3.53 ns of routing,
and the path takes 9.2 ns, 7.54 ns of it routing, so the lane registers
next to the pins drive the CRC tree across the receive region.

What failed or went unchecked
-----------------------------

``core_clk`` misses 75 MHz on every seed and ``rx_clk`` misses 125 MHz on
seed 3, so ``make pnr`` fails on timing. Grade 7 was not run. The
bitstream was not packed at this commit.
