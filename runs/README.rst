Run records
===========
Each record keeps the tool figures and a short note of one run that decided
something, failed runs included, with the fix that followed. The picture of
a placement is drawn from nextpnr's ``--placed-svg`` output by
``flow/placement_png.py`` (generated file, committed with its generator),
with the congested tiles of a router2 heatmap in blue where the record
says so. The congested nets and regions are listed by ``flow/report.py
congestion``. The picture by unit in the Specification's Floorplan section
(``doc/spec/floorplan_s8.png``, also a generated file) is drawn by the same
script from the cells table of a routed run, with the one command ``make
floorplan-png SEED=1`` after ``make pnr SEED=1``.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Target
     - Outcome
   * - ``pnr_s8_66eea80.rst``
     - 66eea80
     - LFE5U-85F-8BG554, seed 1, static placer, router1
     - routed in about 18 minutes, core_clk and rx_clk miss timing
   * - ``pnr_s8_da12ed3.rst``
     - da12ed3
     - LFE5U-85F-8BG554, seed 1, static placer, router1 and router2
     - placed, routing did not converge
   * - ``pnr_s8_acdf2c9.rst``
     - acdf2c9
     - LFE5U-85F-8BG554, seed 1, static placer, router2
     - placed, routing diverged from 460 overused wires, the coalescer
       reset copy among the worst nets
   * - ``pnr_s8_11d0fce.rst``
     - 11d0fce
     - LFE5U-85F-8BG554, seed 1, static placer, router2
     - routed in about 17 minutes with the coalescer reset on a global
       network, core_clk and rx_clk miss timing
   * - ``pnr_s8_11d0fce_seeds.rst``
     - 11d0fce, ca25924
     - LFE5U-85F-8BG554 seeds 2 to 4, LFE5U-85F-7BG554 seed 1, static
       placer, router2
     - seed 3 routed, seeds 2 and 4 and grade 7 diverged after coming down
       to 57, 30 and 2 overused wires
   * - ``pnr_s8_11d0fce_heap.rst``
     - 11d0fce
     - LFE5U-85F-8BG554 seeds 2 and 4, heap placer, router2
     - seed 2 routed, seed 4 diverged in the transmit sender's issue logic,
       the static placer stays
   * - ``ooc_links.rst``
     - 0cb302a, ed567f0, 7be183e
     - ``rx_link`` and ``tx_link`` out of context, grades 8 and 7, seeds 1
       and 2, heap placer
     - ``rx_clk`` from 72 to 82 MHz up to 152 to 174 MHz, meets 125 MHz at
       both grades and its 167 MHz aim at grade 8 with seed 2 only
   * - ``pnr_s8_27b0763.rst``
     - 27b0763
     - LFE5U-85F-8BG554 seeds 1 and 2, static placer, router2
     - the seven-stage coalescer does not route, seeds diverge from 654
       and 2,072 overused wires
   * - ``pnr_s8_8b47d91.rst``
     - 8b47d91
     - LFE5U-85F-8BG554 seed 2, static placer, router2
     - scheduler frame selects registered per unit, down to 183 overused
       wires but diverged, the rest in the transmit link
   * - ``pnr_s8_6074e50.rst``
     - 6074e50
     - LFE5U-85F-8BG554 seeds 1 and 2, static placer, router2
     - seed 2 routed in about 30 minutes, rx_clk meets 125 MHz, core_clk
       misses on the credit rule path, seed 1 diverged from 179
   * - ``pnr_s8_e5a760d.rst``
     - e5a760d
     - LFE5U-85F-8BG554 seeds 1 to 4, static placer, router2
     - seed 4 routed in about 16 minutes, core_clk 52.04 MHz on the credit
       rule path, seeds 1 to 3 diverged
   * - ``pnr_s8_9901127.rst``
     - 9901127, f91aac2
     - LFE5U-85F-8BG554 seeds 1 to 4, static placer, router2
     - transmit link moves frames in 144-bit words, seeds 1, 3 and 4 route
       at both commits, seed 2 diverges in the coalescer, core_clk misses
       on every seed
   * - ``pnr_s8_804f9ac.rst``
     - 804f9ac
     - LFE5U-85F-8BG554 seeds 1 and 4, static placer, router2
     - registered credit counts, seed 1 routed with core_clk at 69.22 MHz
       on a store engine path, seed 4 diverged
   * - ``pnr_s8_10551c6.rst``
     - 10551c6
     - LFE5U-85F-8BG554 seeds 1 to 4, static placer, router2
     - seeds 1, 2 and 3 routed, core_clk 60.37 to 66.21 MHz on store
       engine paths, rx_clk misses on seed 3, seed 4 diverged
   * - ``pnr_s8_5d82608.rst``
     - 4c4dede, 5d82608
     - LFE5U-85F-8BG554 seeds 1 to 4 (4c4dede), seeds 1 to 7 (5d82608),
       static placer, router2
     - with the coalescer timing changes core_clk reaches 67.98 MHz
       (4c4dede seed 1), seeds 1 and 4 route at 4c4dede and only seed 6
       at 5d82608
   * - ``pnr_s8_5e8fe15.rst``
     - 5e8fe15
     - LFE5U-85F-8BG554 seeds 1 and 2 without and seeds 1 to 3 with the
       floorplan regions, static placer, router2
     - with the regions the committed seed routes (core_clk 69.43 MHz),
       without them seeds 1 and 2 diverge as at 5d82608, and seeds 2 and 3
       with regions stalled in placement
   * - ``pnr_s8_1044857.rst``
     - 1044857
     - LFE5U-85F-8BG554 seeds 1 to 3 with the first floorplan regions,
       static placer, router2
     - seeds 1 and 3 route, core_clk 50.64 MHz in the interrupt vectors,
       rx_clk 112.07 and 99.52 MHz with the interrupt unit in the receive
       strip, which is then kept for the receive logic alone; seed 2
       stalled in placement
   * - ``pnr_s8_92821ce.rst``
     - 8dd93d9, 92821ce
     - LFE5U-85F-8BG554 seeds 1, 3 and 4 with four sets of regions and
       seed 1 without, static placer, router2
     - regions that move many cells leave the static placer's legaliser
       unfinished, so only units that the placer puts near their region
       are constrained
   * - ``pnr_s8_68372fd.rst``
     - 68372fd
     - LFE5U-85F-8BG554 seeds 1 to 4, LFE5U-85F-7BG554 seeds 1 and 2, static
       placer, router2, coalescer RAMs in their own region
     - the annealer no longer stalls, the committed seed routes (core_clk
       55.84, rx_clk 141.98 MHz), seeds 2 to 4 and both grade 7 runs
       diverge at the defer FIFO of the coalescer, and route when that
       FIFO is built in LUT RAM
   * - ``pnr_s8_e1bcf02.rst``
     - e1bcf02
     - LFE5U-85F-8BG554 seeds 1 to 4, static placer, router2, coalescer
       band from Y11
     - the coalescer outgrew its band at bd78aeb and the band was
       extended; seed 4 routes (core_clk 69.03 MHz in the store engine),
       seeds 1 to 3 diverge
   * - ``pnr_s8_0aab306.rst``
     - 0aab306
     - LFE5U-85F-8BG554 seeds 1 to 4 with the coalescer band from Y11 and
       from Y23 to Y93, defer FIFO in LUT RAM, static placer, router2
     - with the band from Y11 seed 4 routes (core_clk 73.53 MHz, rx_clk
       110.01) and seeds 1 to 3 diverge next to EBR row 22; with the band
       moved to Y23 to Y93 and the coalescer RAMs to rows 46, 70 and 82
       all four seeds route, core_clk 60.93 to 66.09 MHz
   * - ``pnr_s8_ccff080.rst``
     - ccff080
     - LFE5U-85F-8BG554 seeds 1 to 4 with the receive stream registers and
       the band to Y93, static placer, router2
     - all four seeds route and seed 2 meets every clock (core_clk 75.79
       MHz, bitstream packed by hand); the others stop at the scheduler's
       item register enables and the coalescer pipeline
   * - ``pnr_s8_449ff55.rst``
     - 449ff55
     - LFE5U-85F-8BG554 seeds 1 to 4 with the scheduler item registers of
       9b40030, static placer, router2
     - all four seeds route, core_clk 68.56 to 74.47 MHz on paths of the
       coalescer pipeline, the output queue, the interrupt vectors and the
       store engine's assembler; rx_clk 122.16 MHz on seed 4
   * - ``pnr_s8_a04a231.rst``
     - a04a231, 9b40030
     - LFE5U-85F-8BG554 seeds 1 to 4, LFE5U-85F-7BG554 seeds 1 and 2,
       static placer, router2
     - every run routes, grade 7 included; core_clk 68.90 to 72.13 MHz at
       grade 8 and 59.06 and 64.20 at grade 7 on the coalescer pipeline,
       the transmit sender and the output queue; rx_clk misses on grade 8
       seed 3 and at grade 7
   * - ``pnr_s8_2f8b2bc.rst``
     - 2f8b2bc
     - LFE5U-85F-8BG554 seeds 1 to 4, LFE5U-85F-7BG554 seeds 1 and 2,
       static placer, router2
     - every run routes and meets rx_clk; core_clk 63.69 to 72.61 MHz at
       grade 8 and 58.82 and 60.38 at grade 7, mostly at the write of the
       coalescer output FIFO; ctrl_clk 48.56 MHz on grade 7 seed 1
   * - ``pnr_s8_234225d.rst``
     - 234225d
     - LFE5U-85F-8BG554 seeds 1 to 4, static placer, router2
     - every seed routes and meets every clock but core_clk, 63.68 to
       69.09 MHz on the interrupt vectors, the store engine pacing and
       assembler and the output queue
   * - ``pnr_s8_a4c9d38.rst``
     - a4c9d38
     - LFE5U-85F-8BG554 seeds 1 to 4, static placer, router2 without and
       with timing-driven rip-up
     - every seed fails in the S5 forwarding of the coalescer pipeline,
       and with rip-up the committed seed meets every clock (core_clk
       76.05 MHz) while seeds 2 and 3 miss by 0.06 and 0.08 ns and seed 4
       falls from 67.13 to 65.63 MHz
   * - ``pnr_s8_a4c9d38_store.rst``
     - a4c9d38, floorplan of ccb25e5
     - LFE5U-85F-8BG554 seeds 1 to 4, static placer, router2 with rip-up,
       store engine RAMs in their own region
     - the store engine keeps to X24 to X64, seeds 2 and 4 meet every
       clock, seed 3 meets every clock but its reset crossing into
       ``rx_clk`` takes 8.06 ns, and the committed seed misses core_clk by
       0.10 ns
   * - ``pnr_s8_0e77cde_merge.rst``
     - 6896eeb with 8ba9890, 0a100b7, 39ef59f and 0e77cde
     - LFE5U-85F-8BG554 seeds 1 and 2, static placer, router2 without
       rip-up
     - core_clk falls to 60.57 and 59.74 MHz on the grant rule of 0e77cde,
       from the slot count register ``later_slots`` into the credit counts
       over 14 to 24 logic levels
   * - ``pnr_s8_b1c1dc9.rst``
     - b1c1dc9
     - LFE5U-85F-8BG554 seeds 1 to 4, static placer, router2 with rip-up,
       store RAM region
     - every seed meets every clock, core_clk 77.65, 76.21, 81.00 and
       75.93 MHz, bitstream packed from seed 1
   * - ``pnr_s8_895a5b1.rst``
     - 895a5b1
     - LFE5U-85F-8BG554 seeds 1 to 4, LFE5U-85F-7BG554 seeds 1 and 2,
       static placer, router2 with rip-up
     - every grade 8 seed meets every clock (core_clk 78.14 to 80.33
       MHz), grade 7 misses core_clk at 74.47 and 73.73 MHz in the
       pipeline, the transmit sender and the store engine
   * - ``pnr_s8_43916fd.rst``
     - 43916fd, f0fea51
     - LFE5U-85F-8BG554 seeds 1 to 4 with rip-up, LFE5U-85F-7BG554 seeds
       1 and 2 without it (43916fd) and with it (f0fea51), static placer,
       router2
     - every grade 8 seed meets every clock on both netlists, and at
       43916fd ``make pnr-seeds`` passes and ``make bit`` packs seed 1
       (core_clk 75.13 to 79.32 MHz) while grade 7 misses core_clk at
       67.99 and 69.29 MHz
   * - ``pnr_s8_3d4e6c6.rst``
     - 3d4e6c6
     - LFE5U-85F-8BG554 seeds 1 to 4 with rip-up, LFE5U-85F-7BG554 seeds 1
       and 2 without it, coalescer band to X116
     - the old band is over its fill limit; with the wider band seed 3
       meets every clock, seeds 2 and 4 miss core_clk at 74.99 and 74.52
       MHz on the credit unit, seed 1 was still routing
   * - ``pnr_s8_9dbe9a8.rst``
     - 9dbe9a8
     - LFE5U-85F-8BG554 seeds 1 to 4, static placer, router2 with rip-up
     - without the store-out FIFO all four seeds meet every clock (core_clk
       75.13 to 79.32 MHz), make bit packs seed 1
   * - ``pnr_s8_6a9adb3.rst``
     - 6a9adb3
     - LFE5U-85F-8BG554 seeds 1 to 4, static placer, router2 with rip-up
     - with the head flags of the output queue, the credit steps and the
       forwarded counter queues registered, every seed meets every clock
       (core_clk 78.15, 76.34, 75.99 and 75.70 MHz) and seed 1 keeps
       0.54 ns
   * - ``pnr_s7_6a9adb3.rst``
     - 9dbe9a8, 6a9adb3
     - LFE5U-85F-7BG554 seeds 1 and 2, static placer, router2 with rip-up,
       and out-of-context runs of the changed units at both grades
     - core_clk misses at 73.34 and 72.85 MHz (70.72 and 72.51 at
       9dbe9a8) in the pipeline, the queue configuration, the counter
       banks, the credit unit's room look-up and the event arbiter; the
       coalescer misses its out-of-context aim on the new merged flag path
   * - ``pnr_s8_3018b7f.rst``
     - 3018b7f (run on ce06057)
     - LFE5U-85F-8BG554 seeds 1 to 4 with ``make pnr-seeds``, band to X113
     - with the element before each far tail stored, seeds 1, 2 and 4 meet
       every clock (core_clk 77.42, 76.38 and 80.06 MHz), seed 3 misses
       core_clk at 74.41 MHz in the S5 forwarding, ``make pnr-seeds``
       passes and ``make bit`` packs seed 1
   * - ``pnr_s7_3018b7f.rst``
     - 3018b7f (run on 6c801e6)
     - LFE5U-85F-7BG554 seeds 1 to 4, static placer, router2 with rip-up
     - seed 2 meets every clock (core_clk 75.67 MHz), the first grade 7
       run to do so; seeds 1, 3 and 4 miss core_clk at 73.81, 73.80 and
       74.72 MHz in the pipeline, the store engine and the credit unit
   * - ``pnr_s8_1805c7d.rst``
     - 1805c7d
     - LFE5U-85F-8BG554 seeds 1 to 4 with ``make pnr-seeds``, band to X115
     - with the bounded far walk, seeds 2, 3 and 4 meet every clock
       (core_clk 75.11, 75.42 and 80.59 MHz) and seed 1 misses at 73.92
       MHz on the flush verdict of the credit unit, so the committed seed
       becomes 4
   * - ``release_d904978.rst``
     - d904978 (design of 1805c7d)
     - ``make release`` in a fresh clone, LFE5U-85F-8BG554 seeds 1 to 4
     - release 1.0: passes with 62 targets met and 13 missed and listed;
       the committed seed 4 and seeds 2 and 3 meet every clock
   * - ``bus_share_7523d1d.rst``
     - 068b513, 7523d1d
     - ``ctrl_block_tb``, ``cpu_share_slow_qspi`` and the short cases,
       ``flow/ooc.sh ctrl_block`` at grade 8
     - with the CPU granted while the QSPI port is quiet, the link is back
       67 us after an ASIC reset under 1 MHz QSPI reads; two hole cases
       become listed misses, because their first lines are now timed
   * - ``pnr_s8_9995d9c.rst``
     - 9995d9c
     - LFE5U-85F-8BG554 seeds 1 to 4, static placer, router2 with rip-up
     - one ECLKSYNCB drives the transmit CLKDIVF and the edge clock of
       banks 2 and 3, and the I/O check that fails the bank 2 lanes of
       068b513 passes every seed; seeds 1, 2 and 3 meet every clock
       (core_clk 77.40, 76.38 and 75.66 MHz), the committed seed 4 misses
       core_clk at 74.14 MHz in the output queue
   * - ``coalescer_command_rules_32817b4.rst``
     - 32817b4 against 068b513
     - coalescer unit testbench, full-length rates, ``flow/ooc.sh
       coalescer_core`` at grade 8, seeds 1 to 3
     - two queues in turn record by record reach 51.15 M records/s (48.59
       before), the other rates unchanged, out of context 94.04, 84.45 and
       91.51 MHz on seeds 1 to 3 (88.24, 95.55 and 85.11 before)
   * - ``release_3af1598.rst``
     - 3af1598
     - ``make release`` in a fresh clone, LFE5U-85F-8BG554 seeds 1 to 4
     - release 1.1: passes with 64 targets met and 14 missed and listed;
       the committed seed 4 and seeds 1 and 2 meet every clock, seed 3
       misses core_clk at 74.18 MHz in the credit unit
   * - ``coalescer_queue_hold_1db5d0e.rst``
     - 14a7666 and 1db5d0e against ce734eb
     - full-length rates, ``rate_four_queues_alternate_short``, coalescer
       unit testbench, ``flow/ooc.sh coalescer_core`` at grade 8, seeds 1
       to 3
     - four queues in turn record by record reach 49.98 M records/s (48.87
       before), still a miss, and the other rates are unchanged; out of
       context 93.07, 95.10 and 92.06 MHz on seeds 1 to 3 at 1db5d0e
       (94.73, 90.67 and 89.26 before, 83.46, 80.93 and 75.12 at 14a7666)
   * - ``release_ce53f54.rst``
     - ce53f54
     - ``make release`` in a fresh clone, LFE5U-85F-8BG554 seeds 1 to 4
     - release 1.2: the logs pass with 66 targets met and 13 missed and
       listed, once the lists after ce53f54 drop seed 3 (now met) and
       list the receive link's rx_clk_p aim out of context (165.40 MHz);
       all four seeds meet every clock (core_clk 76.18 to 80.93 MHz)
   * - ``release_a6264a2.rst``
     - a6264a2
     - ``make release`` in a fresh clone, LFE5U-85F-8BG554 seeds 1 to 4
     - release 1.3: the logs pass with 67 targets met and 14 missed and
       listed, once the lists after a6264a2 list seed 1 (core_clk 74.96
       MHz) and the new out-of-context figures; seeds 2 to 4 meet every
       clock (core_clk 75.27 to 75.87 MHz), and ``rate_reversed_three``
       and ``rate_four_queues_alternate`` pass at 51.28 and 51.48 M
       records/s
   * - ``far_charge_df2c340.rst``
     - df2c340
     - ``make -C tb verilator`` far cases, full-length far and random runs,
       ``flow/ooc.sh rx_link`` seed 1 at grade 8
     - the fast level of the far path charge: ``rate_far_in_order`` 8.19
       to 23.45 M records/s, no far case slower; a first form beside far
       nodes of three records failed ``drain_full_store`` and
       ``store_full_in_order``
   * - ``release_289cc3a.rst``
     - 289cc3a
     - ``make release`` in a fresh clone, LFE5U-85F-8BG554 seeds 1 to 4
     - not a release: every target meets or is listed but the drain check
       of ``teardown_one_three_slot_line`` (6 frame credits on a quiet
       link against 2, review row 164); seeds 1 to 3 meet every clock
       (core_clk 75.52 to 77.98 MHz), seed 4 misses at 74.64, and
       ``rate_far_in_order`` runs at 30.37 M records/s (8.19 at a6264a2)
