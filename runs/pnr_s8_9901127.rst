Full-size place and route, grade 8, commits 9901127 and f91aac2
================================================================

These runs tested whether moving each frame through the transmit link in
144-bit words lets the full device route on more seeds. At e5a760d only
seed 4 of seeds 1 to 4 routed (``pnr_s8_e5a760d.rst``), and the wires
that router2 could not share out were again the sender's word selects, the
612-bit replay read and the frame accept. Commit 9901127 is e5a760d with
the new transmit link (see Specification, Transmit link, Frame build and
sender). Commit f91aac2 is 9901127 with main merged, which adds the
registered counts of the frame credit rule. Every run used ``make pnr
HEATMAP=1 THREADS=1``, that is nextpnr-ecp5 ``--speed 8 --placer static
--router router2 --threads 1 --router2-heatmap``, with at most three seeds
side by side. Seed 1 of e5a760d was run again in the same way for the
heatmaps, and it came down to 57 overused wires at iteration 71 as before.

Cause
-----

At e5a760d the sender read all 17 unit RAMs of a slot every cycle and
picked one word of four units from the 612 bits with ``issue_word``, and
the frame build wrote 576 bits into 16 RAMs on ``tx.accept``. Both ends
of the replay buffer were therefore 612-bit buses, selected by single nets,
next to the pins at the right edge. On seed 1, a quarter of the overuse
sat on transmit and scheduler nets:

.. code-block:: text

   report: congestion at router2 iteration 71            (e5a760d, seed 1)
     97 nets on overused wires, the most congested:
          4  sched.table_dirty_LUT4_B_D_LUT4_D_Z[0]
          3  tx_next_seq[7]
          3  tx.read_seq[8]
          3  core.pipe.line_read_data[502]
          2  tx.start_units_TRELLIS_FF_DI_1_Q[3]
          2  tx.sender.write_units_TRELLIS_FF_Q_145_DI_LUT4_Z_D[2]
     overuse 114 on 54 tiles, peak 4 at X69/Y50
     80% of the overuse within X52 to X92, Y40 to Y51

Fix
---

The replay buffer now holds words 0 to 3 of a slot at four addresses of
16 EBR in 2048 x 9 mode, and the check unit in one 512 x 36 EBR, so a
read returns exactly the word that the sender writes into the unit FIFO
and no multiplexer follows the RAMs. The frame build writes word 0 on
acceptance and words 1 to 3 from a shift register in the next three
cycles, folding each into the CRC-32 as it is written. A word read on the
edge that writes it is taken from the build's register of the last word.
The selects of the shift register and of the four sender lanes are
registered copies, one per unit. The EBR count stays at 17, and the
cycle at which a line reaches the pins is unchanged (89.9 to 95.4 ns in
the transmit unit test).

Results
-------

.. list-table:: Routing, grade 8, static placer, router2
   :header-rows: 1

   * - Seed
     - e5a760d
     - 9901127
     - f91aac2
   * - 1
     - 57 at iteration 71, diverged
     - routed at iteration 65
     - routed at iteration 73
   * - 2
     - 1,019 at iteration 24, diverged
     - 1,803 at iteration 18, diverged, stopped at iteration 46 with 7,936
     - 136 at iteration 43, diverged, stopped at iteration 97 with 1,957
   * - 3
     - 156 at iteration 42, diverged
     - routed at iteration 96
     - routed at iteration 65
   * - 4
     - routed at iteration 155
     - routed at iteration 75
     - routed at iteration 360

The figures of seeds 2 to 4 at e5a760d are those of
``pnr_s8_e5a760d.rst``. Seed 1 at 9901127 took 283 s of simulated
annealing and 270 s of router2. Seed 4 at f91aac2 came down to 3 overused
wires at iteration 297, all on coalescer nets at X48 to X60 and Y40 to
Y43, and took 872 s of router2 to route.

.. list-table:: Overuse on seed 1
   :header-rows: 1

   * - Figure
     - e5a760d
     - 9901127
   * - overused wires at iteration 20
     - 487
     - 161
   * - wire overuse on transmit and scheduler nets at iteration 20
     - 267 on 203 nets
     - 44 on 39 nets
   * - wire overuse on transmit and scheduler nets at iteration 40
     - 56 on 42 nets
     - 2 on 2 nets

.. list-table:: Clocks of the routed seeds, Fmax in MHz
   :header-rows: 1

   * - Run
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 9901127, seed 1
     - 55.49 fail
     - 146.50
     - 184.06
     - 176.12
     - 154.23
   * - 9901127, seed 3
     - 53.17 fail
     - 147.30
     - 185.87
     - 157.80
     - 171.59
   * - 9901127, seed 4
     - 55.31 fail
     - 135.72
     - 193.87
     - 158.53
     - 167.28
   * - f91aac2, seed 1
     - 61.06 fail
     - 126.98
     - 184.47
     - 145.54
     - 159.49
   * - f91aac2, seed 3
     - 61.33 fail
     - 144.40
     - 182.22
     - 172.32
     - 165.98
   * - f91aac2, seed 4
     - 50.66 fail
     - 84.28 fail
     - 205.93
     - 157.83
     - 161.63

.. list-table:: Resources
   :header-rows: 1

   * - Resource
     - e5a760d, seed 4
     - 9901127
     - f91aac2
   * - LUT4 cells (``TRELLIS_COMB``)
     - 35,400
     - 35,232
     - 35,157
   * - flip-flops
     - 26,263
     - 26,143
     - 26,269
   * - DP16KD
     - 157
     - 157
     - 157

ecppack packed the bitstream of f91aac2 seed 1 (1,272,568 bytes). No
routed run listed a hold violation. The longest routed delay between
two clocks was 5.52 ns (``core_clk`` to ``rx_clk``, f91aac2 seed 1),
inside the 8 ns bound.

.. image:: pnr_s8_9901127_seed2.png

The picture shows the placement of seed 2 at 9901127 in red and the 931
tiles with overused wires at iteration 18, its fewest, in blue. The
overuse no longer sits at the transmit link but in the coalescer
pipeline in the middle of the die:

.. code-block:: text

   report: congestion at router2 iteration 18            (9901127, seed 2)
     2162 nets on overused wires, the most congested:
         54  core.pipe.adv_line_LUT4_Z_2_D[1]
         29  core.pipe.behind_hit_skip_LUT4_Z_6_D_LUT4_Z_1_D[0]
         28  core.pipe.complete_LUT4_Z_D_LUT4_D_1_Z[2]
         26  core.pipe.defer_pop_TRELLIS_FF_CE_1_Q[0]
     overuse 3615 on 931 tiles, peak 20 at X61/Y38
     80% of the overuse within X48 to X74, Y33 to Y64

Of the 3,642 wire overuses on nets at that iteration, 2,443 are on
``core.pipe`` nets, 485 on ``core.store`` nets, 187 on transmit nets and
47 on scheduler nets. Seed 2 at f91aac2 came down to 136 wires at
iteration 43, again mostly in the coalescer (195 of 272 wire overuses on
coalescer nets, 34 on control nets, 19 on transmit nets).

What failed or went unchecked
-----------------------------

``core_clk`` misses 75 MHz on every routed seed, so ``make pnr`` and
``make pnr-seeds`` fail. At 9901127 the slowest path is the frame credit
rule (``core.pipe.out_push`` to ``rx.credit.frames_now``, 18.0 ns, of
which 12.5 ns is routing) on seed 1 and a store engine path on seed 4. At
f91aac2 the credit rule is registered, and the slowest path on seed 1 runs
in the coalescer from ``core.pipe.s3_valid`` to ``core.pipe.s4_hit_skip``
(16.4 ns, 13.3 ns of routing). After its long route, seed 4 at f91aac2
also misses ``rx_clk`` (84.28 MHz, from ``rx.frame.published`` into the
frame store RAM). Seed 2 diverges at both commits in the coalescer, and
the runs were stopped while the overuse grew. The seeds were run one by
one with ``make pnr SEED=n``, not with ``make pnr-seeds``. Grade 7 was not
run.
