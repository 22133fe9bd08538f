Release run, grade 8, commit 289cc3a
====================================

``make release`` (``CORES=11``) was run in a fresh clone of 289cc3a,
started from an empty ``build/`` with an empty HOME, while a fresh-clone
``make ci`` shared the machine. The run took 54 minutes of wall time. The
design is that of 0b57c8f. It adds to release 1.3 (a6264a2) the far
decisions of review row 160, one a cycle at the cached tail with the
entries of the tail node's records kept beside it, the fast level of the
far path charge of review row 161, the output queue's RAMs of claimed-line
tags and newest items read ahead into registers, and one more row of
tiles for the coalescer band (from Y21). The committed placer seed is 1.

The run does not pass, so 289cc3a is not a release. One target misses
without being listed: in ``teardown_one_three_slot_line`` the ASIC holds
6 frame credits 5 us after the link goes quiet, where the grant rule
allows 2, because credits granted at the fast level of the far path
charge stay with it (review row 164). ``make release`` counts a case as a
listed miss only while its first failure is a figure bound, and this one
fails the drain check first:

.. code-block:: text

   teardown_one_three_slot_line: fails a check other than its figures: log
   line 437: 76760000 drain ASIC holds 6 frame credits 5 us after the link
   went quiet, expected 2 of 8

The committed seed 1 and seeds 2 and 3 meet every clock, hold too, with
``core_clk`` at 77.98, 77.22 and 75.52 MHz. Seed 4, committed before this
run, misses at 74.64 MHz on a path of the store engine's new decision,
most of it routing:

.. code-block:: text

   clk-to-q  0.40  0.40 Source core.store.d_rec_TRELLIS_FF_Q_11.Q
   setup     0.00 13.40 Source core.store.tail_row_TRELLIS_FF_Q_13.CE
   2.38 ns logic, 11.02 ns routing

The same commit with seed 4 committed (0b57c8f, a first run stopped after
its place and route) gave the same four figures, so the committed seed
moved back to 1. The coalescer out of context falls to 75.91 MHz on seed 1
(84.39 at a6264a2), on a path from the deferral buffer's write pointer
through its LUT RAM into the table of open refills, 11.16 of 13.18 ns in
routing, which no change of this run touches. The store engine alone
reaches 102.93 MHz (113.02).

``rate_far_in_order`` rises from 8.19 to 30.37 M records/s and stays a
listed miss, now held by the charge (review row 163). Random seeds 3 and
4 take 2,155.5 and 2,218.8 ns (2,190.5 and 2,223.6 at a6264a2). Every
other rate and latency figure equals that of release 1.3 or is better.
The short cases are not a stage of the release. Grade 7 was not run.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3 (a6264a2)
     - This run (289cc3a)
   * - ``rate_far_in_order``
     - 8.19 M records/s
     - 30.37 M records/s
   * - ``random_seed_3``, ``random_seed_4``
     - 2,190.5 and 2,223.6 ns
     - 2,155.5 and 2,218.8 ns
   * - ``core_clk``, seeds 1 to 4
     - 74.96, 75.87, 75.45 and 75.27 MHz
     - 77.98, 77.22, 75.52 and 74.64 MHz
   * - coalescer out of context, seed 1
     - 84.39 MHz
     - 75.91 MHz
   * - LUT sites, EBR
     - 50,124 and 177
     - 50,747 and 177
   * - bitstream of the committed seed
     - 1,487,589 bytes (seed 4)
     - 1,498,037 bytes (seed 1)

.. figure:: release_289cc3a_placement.png

   Placement of seed 1 by unit, from ``make floorplan-png SEED=1``.

Table
-----

The table of the same logs, judged against the lists after 289cc3a
(``python3 flow/release.py table``):

.. code-block:: text

   release of 289cc3a, grade 8, started 2026-12-25 03:18 UTC
     yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
     nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
     ecppack: Project Trellis ecppack Version 1.4-12-ge821bcb
     verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
     iverilog: Icarus Verilog version 13.0 (stable) (v13_0)
     rumur: Rumur version v2025.02.02-1
     riscv64-unknown-elf-gcc: riscv64-unknown-elf-gcc (14.2.0+19) 14.2.0
     wall time 54 min
   
     target                           figure                                                   bound                                                       result
     latency_worst                    1,867.1 ns                                               <= 2000 ns                                                  met
     random_seed_1                    6.91 M/s, 4,071.8 us, 1,641.7 ns                         <= 2000 ns, >= 1000 us                                      met
     random_seed_2                    6.94 M/s, 3,662.3 us, 1,869.3 ns                         <= 2000 ns, >= 1000 us                                      met
     random_seed_3                    7.94 M/s, 4,823.6 us, 2,155.5 ns                         <= 2000 ns, >= 1000 us                                      missed, listed
     random_seed_4                    8.4 M/s, 6,930.6 us, 2,218.8 ns                          <= 2000 ns, >= 1000 us                                      missed, listed
     rate_far_beside_queue            10.05 M/s, 933.7 ns                                      >= 50 M/s, <= 2000 ns                                       missed, listed
     rate_far_in_order                30.37 M/s, 997 ns                                        >= 50 M/s, <= 2000 ns                                       missed, listed
     rate_four_queues_alternate       51.48 M/s, 1,226.5 ns                                    >= 50 M/s, <= 2000 ns                                       met
     rate_last_late                   51.22 M/s, 1,237.4 ns                                    >= 50 M/s, <= 2000 ns                                       met
     rate_last_late_two_queues        51.28 M/s, 1,193 ns                                      >= 50 M/s, <= 2000 ns                                       met
     rate_one_queue                   51.84 M/s, 1,707.9 ns                                    >= 50 M/s, <= 2000 ns                                       met
     rate_reversed                    51.3 M/s, 1,299.4 ns                                     >= 50 M/s, <= 2000 ns                                       met
     rate_reversed_three              51.28 M/s, 1,310.6 ns                                    >= 50 M/s, <= 2000 ns                                       met
     rate_spread                      32.99 M/s, 1,899.1 ns                                    >= 50 M/s, <= 2000 ns                                       missed, listed
     rate_spread_16                   49.3 M/s, 1,801.4 ns                                     >= 50 M/s, <= 2000 ns                                       missed, listed
     rate_spread_random               43.94 M/s, 1,764.4 ns                                    >= 50 M/s, <= 2000 ns                                       missed, listed
     rate_two_queues_alternate        51.2 M/s, 1,200.9 ns                                     >= 50 M/s, <= 2000 ns                                       met
     recovery_asic_reset              77.43 us, 1,701.9 ns                                     <= 1000 us, <= 2000 ns                                      met
     teardown_one_three_slot_line     34.3 M/s, 300 lines, 8.65 M/s in teardown, 1,240.5 ns    >= 50 M/s, >= 300 lines, >= 50 M/s in teardown, <= 2000 ns  FAILED
     teardown_stored_lines_at_rate    300 lines, 1,972.2 ns                                    >= 300 lines, <= 2000 ns                                    met
     teardown_three_slot_lines        45.52 M/s, 301 lines, 45.39 M/s in teardown, 1,681.9 ns  >= 50 M/s, >= 301 lines, >= 50 M/s in teardown, <= 2000 ns  missed, listed
     timeout_512_queues               540.67 us late, 1,586.1 ns                               <= 2000 ns                                                  met
     pnr_s8_seed1_core_clk            77.98 MHz                                                >= 75 MHz                                                   met
     pnr_s8_seed1_rx_clk              150.67 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed1_tx_clk              195.66 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed1_ctrl_clk            73.84 MHz                                                >= 50 MHz                                                   met
     pnr_s8_seed1_hb_stat_clk         177.68 MHz                                               >= 50 MHz                                                   met
     pnr_s8_seed1_hold                0 violations                                             0                                                           met
     pnr_s8_seed1_crossings           33 rows, least margin 1.34 ns                            rows of the table                                           met
     pnr_s8_seed2_core_clk            77.22 MHz                                                >= 75 MHz                                                   met
     pnr_s8_seed2_rx_clk              151.72 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed2_tx_clk              174.37 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed2_ctrl_clk            73.96 MHz                                                >= 50 MHz                                                   met
     pnr_s8_seed2_hb_stat_clk         170.82 MHz                                               >= 50 MHz                                                   met
     pnr_s8_seed2_hold                0 violations                                             0                                                           met
     pnr_s8_seed2_crossings           33 rows, least margin 0.96 ns                            rows of the table                                           met
     pnr_s8_seed3_core_clk            75.52 MHz                                                >= 75 MHz                                                   met
     pnr_s8_seed3_rx_clk              146.37 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed3_tx_clk              177.09 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed3_ctrl_clk            79.69 MHz                                                >= 50 MHz                                                   met
     pnr_s8_seed3_hb_stat_clk         166.22 MHz                                               >= 50 MHz                                                   met
     pnr_s8_seed3_hold                0 violations                                             0                                                           met
     pnr_s8_seed3_crossings           33 rows, least margin 1.15 ns                            rows of the table                                           met
     pnr_s8_seed4_core_clk            74.64 MHz                                                >= 75 MHz                                                   missed, listed
     pnr_s8_seed4_rx_clk              143.70 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed4_tx_clk              181.26 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed4_ctrl_clk            70.37 MHz                                                >= 50 MHz                                                   met
     pnr_s8_seed4_hb_stat_clk         172.89 MHz                                               >= 50 MHz                                                   met
     pnr_s8_seed4_hold                0 violations                                             0                                                           met
     pnr_s8_seed4_crossings           33 rows, least margin 1.12 ns                            rows of the table                                           met
     pnr_s8_rule                      committed met, 2 of 3 others                             committed and 1 other                                       met
     bit_s8                           1,498,037 bytes                                          packs                                                       met
     coverage                         95.6% of 5,672 lines                                     >= 90%                                                      met
     netlist_ram_check                passes                                                   passes                                                      met
     netlist_register_reset_values    passes                                                   passes                                                      met
     netlist_one_queue_in_order       passes                                                   passes                                                      met
     four_state_one_queue_in_order    passes                                                   no unknown output                                           met
     four_state_credit_restart        passes                                                   no unknown output                                           met
     four_state_teardown_partial      passes                                                   no unknown output                                           met
     model_coalescer-store_and_far    117 s, 10,993,944 states                                 passes, < 300 s                                             met
     model_coalescer-timeout_race     60 s, 6,140,911 states                                   passes, < 300 s                                             met
     model_coalescer-teardown         57 s, 5,617,923 states                                   passes, < 300 s                                             met
     model_coalescer-far_tail         121 s, 8,305,172 states                                  passes, < 300 s                                             met
     model_coalescer-far_park         3 s, 274,335 states                                      passes, < 300 s                                             met
     model_link                       109 s, 2,603,996 states                                  passes, < 300 s                                             met
     ooc_s8_coalescer_core_core_clk   75.91 MHz                                                >= 100 MHz (75)                                             missed, listed
     ooc_s8_store_engine_clk          102.93 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_write_scheduler_core_clk  147.36 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_intr_unit_core_clk        161.89 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_ctrl_block_core_clk       107.50 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_ctrl_block_ctrl_clk       142.01 MHz                                               >= 67 MHz (50)                                              met
     ooc_s8_rx_link_core_clk          113.12 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_rx_link_ctrl_clk          240.62 MHz                                               >= 67 MHz (50)                                              met
     ooc_s8_rx_link_rx_clk_p          157.63 MHz                                               >= 167 MHz (125)                                            missed, listed
     ooc_s8_tx_link_core_clk          140.11 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_tx_link_hb_stat_clk       209.12 MHz                                               >= 67 MHz (50)                                              met
     ooc_s8_tx_link_tx_eclk_pll       208.81 MHz                                               >= 167 MHz (125)                                            met
     ooc_s8_control_cpu_clk           94.80 MHz                                                >= 67 MHz (50)                                              met
     resources_luts                   50,747 LUT sites                                         <= 42,000                                                   missed, listed
     resources_ebr                    177 EBR                                                  <= 147                                                      missed, listed
     pins                             61 of 61 ports, 0 violations                             every port placed                                           met
   
   Stages
     make -C tb full JOBS=4                     exit 2       2035 s
     make pnr-seeds                             exit 0       1780 s
     make bit                                   exit 0       30 s
     make -C tb coverage JOBS=4                 exit 0       1465 s
     make -C tb netlist                         exit 0       1310 s
     make -C tb icarus CASE=one_queue_in_order  exit 0       50 s
     make -C tb icarus CASE=credit_restart      exit 0       130 s
     make -C tb icarus CASE=teardown_partial    exit 0       90 s
     make model                                 exit 0       1120 s
     make ooc                                   exit 2       1735 s
     make resources                             exit 0       315 s
     make pins                                  exit 0       5 s
     make fw                                    exit 0       5 s
   
   Not met and not listed
     teardown_one_three_slot_line: fails a check other than its figures: log line 437: 76760000 drain ASIC holds 6 frame credits 5 us after the link went quiet, expected 2 of 8
   
   Listed misses to review
     tb/known_misses.txt lists coal_cex_deferral_full_back_to_back, far_nodes_ahead_of_advances, far_three_after_quiet, far_three_after_traffic, far_three_two_queues, far_walk_own_line, far_walk_two_queues, hole_behind_four_queues, hole_behind_three_queues, rate_far_beside_queue_short, rate_far_in_order_short, store_out_two_places, which the release does not run
   
   release: 81 targets, 67 met, 13 missed and listed, 1 not met or not run
   release: FAIL
