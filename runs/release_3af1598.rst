Release run, grade 8, commit 3af1598
====================================

Release 1.1 was checked with ``make release`` (``CORES=15``) in a fresh
clone of 3af1598, started from an empty ``build/`` with an empty HOME. Its
design is that of release 1.0 (d904978) with six mends: the framer's
judgement of frames dropped under a tracking probe (review row 147), the
CPU's share of the register bus inside QSPI transactions (row 148), the
receive credit pins on the board reset alone (row 149), the start of a
transmit resend in its log entry (row 150), the record bounds of the
command FIFO (row 151) and one edge clock for both transmit banks (row
153). The run took 35 minutes of wall time and passed: 78 targets, 64 met
and 14 missed and listed, none missed without a listing or not run.

The committed seed 4 and seeds 1 and 2 meet every clock, hold too, and
every crossing meets the bound of its row of the crossing table. Seed 3
misses ``core_clk`` at 74.18 MHz on the flush verdict of the credit unit,
the path that missed seed 1 of release 1.0. The I/O check passes every
seed with all 19 transmit and 17 receive DDR registers that carry data on
the ECLKSYNCB of their own divider. A ``make pnr-seeds`` of 4d09e2e (same
netlist) first failed every seed on one crossing: synthesis kept one
register for the top bit of the binary and Gray general frame counts of
the receive FIFO under the binary name, which the crossing table did not
name. The table row now names both, and the report of the same routes
passed. The place-and-route figures of the release equal those of that
run.

The full-length runs added since release 1.0 are
``rate_two_queues_alternate`` (met at 51.12 M records/s, 48.59 on the
design of 068b513), and ``rate_reversed_three`` and ``rate_spread_16``,
both listed misses. The receive link now meets its ``rx_clk`` aim out of
context (170.15 MHz), and the coalescer reaches 94.73 MHz against its
100 MHz aim. The short cases of ``make -C tb`` are not a stage of the
release. They run in ``make ci``. Grade 7 was not run on this design.

Table
-----

The table as ``make release`` printed it (``build/release/table.txt``):

.. code-block:: text

   release of 3af1598, grade 8, started 2026-12-24 00:23 UTC
     yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
     nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
     ecppack: Project Trellis ecppack Version 1.4-12-ge821bcb
     verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
     iverilog: Icarus Verilog version 13.0 (stable) (v13_0)
     rumur: Rumur version v2025.02.02-1
     riscv64-unknown-elf-gcc: riscv64-unknown-elf-gcc (14.2.0+19) 14.2.0
     wall time 35 min

     target                           figure                                                   bound                                                       result
     latency_worst                    1,867.1 ns                                               <= 2000 ns                                                  met
     random_seed_1                    6.36 M/s, 4,372.9 us, 3,477.4 ns                         <= 2000 ns, >= 1000 us                                      missed, listed
     random_seed_2                    6.36 M/s, 3,954.5 us, 4,108.6 ns                         <= 2000 ns, >= 1000 us                                      missed, listed
     random_seed_3                    6.79 M/s, 5,639.1 us, 4,031.4 ns                         <= 2000 ns, >= 1000 us                                      missed, listed
     random_seed_4                    7.1 M/s, 8,113.2 us, 4,071.4 ns                          <= 2000 ns, >= 1000 us                                      missed, listed
     rate_last_late                   51.22 M/s, 1,204.5 ns                                    >= 50 M/s, <= 2000 ns                                       met
     rate_last_late_two_queues        51.22 M/s, 1,185 ns                                      >= 50 M/s, <= 2000 ns                                       met
     rate_one_queue                   51.84 M/s, 1,707.9 ns                                    >= 50 M/s, <= 2000 ns                                       met
     rate_reversed                    51.25 M/s, 1,300.8 ns                                    >= 50 M/s, <= 2000 ns                                       met
     rate_reversed_three              47.67 M/s, 3,328.7 ns                                    >= 50 M/s, <= 2000 ns                                       missed, listed
     rate_spread                      32.99 M/s, 1,899.1 ns                                    >= 50 M/s, <= 2000 ns                                       missed, listed
     rate_spread_16                   49.3 M/s, 1,801.4 ns                                     >= 50 M/s, <= 2000 ns                                       missed, listed
     rate_spread_random               43.94 M/s, 1,764.4 ns                                    >= 50 M/s, <= 2000 ns                                       missed, listed
     rate_two_queues_alternate        51.12 M/s, 1,232.9 ns                                    >= 50 M/s, <= 2000 ns                                       met
     recovery_asic_reset              77.43 us, 1,701.9 ns                                     <= 1000 us, <= 2000 ns                                      met
     teardown_one_three_slot_line     34.28 M/s, 300 lines, 8.65 M/s in teardown, 1,220 ns     >= 50 M/s, >= 300 lines, >= 50 M/s in teardown, <= 2000 ns  missed, listed
     teardown_stored_lines_at_rate    300 lines, 1,953.2 ns                                    >= 300 lines, <= 2000 ns                                    met
     teardown_three_slot_lines        45.64 M/s, 301 lines, 45.59 M/s in teardown, 1,681.9 ns  >= 50 M/s, >= 301 lines, >= 50 M/s in teardown, <= 2000 ns  missed, listed
     timeout_512_queues               540.67 us late, 1,586.1 ns                               <= 2000 ns                                                  met
     pnr_s8_seed1_core_clk            75.57 MHz                                                >= 75 MHz                                                   met
     pnr_s8_seed1_rx_clk              132.87 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed1_tx_clk              191.46 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed1_ctrl_clk            73.59 MHz                                                >= 50 MHz                                                   met
     pnr_s8_seed1_hb_stat_clk         151.91 MHz                                               >= 50 MHz                                                   met
     pnr_s8_seed1_hold                0 violations                                             0                                                           met
     pnr_s8_seed1_crossings           33 rows, least margin 0.95 ns                            rows of the table                                           met
     pnr_s8_seed2_core_clk            78.46 MHz                                                >= 75 MHz                                                   met
     pnr_s8_seed2_rx_clk              143.33 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed2_tx_clk              175.72 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed2_ctrl_clk            70.86 MHz                                                >= 50 MHz                                                   met
     pnr_s8_seed2_hb_stat_clk         147.49 MHz                                               >= 50 MHz                                                   met
     pnr_s8_seed2_hold                0 violations                                             0                                                           met
     pnr_s8_seed2_crossings           33 rows, least margin 1.18 ns                            rows of the table                                           met
     pnr_s8_seed3_core_clk            74.18 MHz                                                >= 75 MHz                                                   missed, listed
     pnr_s8_seed3_rx_clk              128.19 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed3_tx_clk              191.17 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed3_ctrl_clk            72.64 MHz                                                >= 50 MHz                                                   met
     pnr_s8_seed3_hb_stat_clk         161.92 MHz                                               >= 50 MHz                                                   met
     pnr_s8_seed3_hold                0 violations                                             0                                                           met
     pnr_s8_seed3_crossings           33 rows, least margin 1.18 ns                            rows of the table                                           met
     pnr_s8_seed4_core_clk            77.35 MHz                                                >= 75 MHz                                                   met
     pnr_s8_seed4_rx_clk              157.95 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed4_tx_clk              193.12 MHz                                               >= 125 MHz                                                  met
     pnr_s8_seed4_ctrl_clk            72.46 MHz                                                >= 50 MHz                                                   met
     pnr_s8_seed4_hb_stat_clk         158.00 MHz                                               >= 50 MHz                                                   met
     pnr_s8_seed4_hold                0 violations                                             0                                                           met
     pnr_s8_seed4_crossings           33 rows, least margin 0.98 ns                            rows of the table                                           met
     pnr_s8_rule                      committed met, 2 of 3 others                             committed and 1 other                                       met
     bit_s8                           1,472,878 bytes                                          packs                                                       met
     coverage                         95.5% of 5,388 lines                                     >= 90%                                                      met
     netlist_ram_check                passes                                                   passes                                                      met
     netlist_register_reset_values    passes                                                   passes                                                      met
     netlist_one_queue_in_order       passes                                                   passes                                                      met
     four_state_one_queue_in_order    passes                                                   no unknown output                                           met
     four_state_credit_restart        passes                                                   no unknown output                                           met
     four_state_teardown_partial      passes                                                   no unknown output                                           met
     model_coalescer-store_and_far    74 s, 9,179,986 states                                   passes, < 300 s                                             met
     model_coalescer-timeout_race     47 s, 5,873,288 states                                   passes, < 300 s                                             met
     model_coalescer-teardown         41 s, 5,441,650 states                                   passes, < 300 s                                             met
     model_coalescer-far_tail         44 s, 4,846,314 states                                   passes, < 300 s                                             met
     model_coalescer-far_park         2 s, 248,637 states                                      passes, < 300 s                                             met
     model_link                       84 s, 2,603,996 states                                   passes, < 300 s                                             met
     ooc_s8_coalescer_core_core_clk   94.73 MHz                                                >= 100 MHz (75)                                             missed, listed
     ooc_s8_store_engine_clk          105.97 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_write_scheduler_core_clk  147.36 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_intr_unit_core_clk        161.89 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_ctrl_block_core_clk       107.50 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_ctrl_block_ctrl_clk       142.01 MHz                                               >= 67 MHz (50)                                              met
     ooc_s8_rx_link_core_clk          115.23 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_rx_link_ctrl_clk          275.86 MHz                                               >= 67 MHz (50)                                              met
     ooc_s8_rx_link_rx_clk_p          170.15 MHz                                               >= 167 MHz (125)                                            met, still listed
     ooc_s8_tx_link_core_clk          140.11 MHz                                               >= 100 MHz (75)                                             met
     ooc_s8_tx_link_hb_stat_clk       209.12 MHz                                               >= 67 MHz (50)                                              met
     ooc_s8_tx_link_tx_eclk_pll       208.81 MHz                                               >= 167 MHz (125)                                            met
     ooc_s8_control_cpu_clk           94.80 MHz                                                >= 67 MHz (50)                                              met
     resources_luts                   49,547 LUT sites                                         <= 42,000                                                   missed, listed
     resources_ebr                    176 EBR                                                  <= 147                                                      missed, listed
     pins                             61 of 61 ports, 0 violations                             every port placed                                           met

   Stages
     make -C tb full JOBS=4                     exit 0       1890 s
     make pnr-seeds                             exit 0       1405 s
     make bit                                   exit 0       20 s
     make -C tb coverage JOBS=4                 exit 0       1070 s
     make -C tb netlist                         exit 0       920 s
     make -C tb icarus CASE=one_queue_in_order  exit 0       35 s
     make -C tb icarus CASE=credit_restart      exit 0       60 s
     make -C tb icarus CASE=teardown_partial    exit 0       35 s
     make model                                 exit 0       730 s
     make ooc                                   exit 2       1370 s
     make resources                             exit 0       230 s
     make pins                                  exit 0       5 s
     make fw                                    exit 0       5 s

   Listed misses to review
     ooc_s8_rx_link_rx_clk_p meets and is still listed in flow/release_misses.txt
     tb/known_misses.txt lists coal_cex_deferral_full_back_to_back, drain_full_store, far_record_ahead, far_walk_own_line, far_walk_refill, far_walk_two_queues, hole_behind_four_queues, hole_behind_three_queues, random_replay_timer_seed_2, random_short_seed_5, store_out_two_places, which the release does not run

   release: 78 targets, 64 met, 14 missed and listed, 0 not met or not run
   release: PASS

Placement
---------

.. figure:: release_3af1598_placement.png

   Committed seed 4 by unit (``flow/placement_png.py --units``, generated
   from the cells table of the release run). The Specification, Floorplan,
   shows the same picture.
