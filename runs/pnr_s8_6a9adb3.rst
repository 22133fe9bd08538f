Full-size place and route, grade 8, commit 6a9adb3
==================================================

At 9dbe9a8 every grade 8 seed met every clock, but seed 1 kept only
0.15 ns of ``core_clk`` slack. Seeds 1 and 2 of 9dbe9a8 were placed and
routed again at grade 8, and seeds 1 and 2 at grade 7, all with
timing-driven rip-up, and ``flow/paths.py`` listed the worst paths of each
unit. Three of the worst paths that lie outside the coalescer pipeline and
the store engine had one cause each.

* The output queue decided its pop from the reserved flag of the head,
  which was read from the 545-bit slot RAM through ``read_ptr``. That
  pointer drives more than 500 LUT RAM cells, and its net alone took
  2.56 ns before the flag went on to ``out_kind``, the void and merged
  flags, ``take`` and the image FIFO counters (seed 1, slack 0.15 ns,
  12 levels).
* The credit unit compared the published count of the receive FIFO with
  its own copy beside the FIFO at X20/Y55, and the step crossed about 100
  tiles before it reached the frame counts at the credit pins (seed 2,
  slack 0.68 ns, one net of 5.37 ns).
* The queue counter banks compared the forwarded queue after the stage
  register, in front of a 32-bit increment into the counter RAM (slack
  0.06 ns at grade 7 seed 2, 20 levels).

Commits af4dde5, a54362e and 6a9adb3 fix them. The output queue keeps the
reserved and merged flags of every place in RAMs of their own and those of
the head in registers, which read the next word ahead and take a write
into the head's word from the write port. The void flag of the images
runs in a 1-bit FIFO with its head in a register. The credit unit
registers the accepted and general steps. A step only moves a frame from
the credits out to the frames accepted, so F and the grant rule are
unchanged, and a frame done still comes many cycles after its step. The
counter banks compare the queues a cycle ahead. The error log also
registers its pop decode, which ran from the bus bridge to the entry RAM
enable across 57 tiles (slack 1.80 ns on seed 2). The register bus keeps
its latency. The interrupt unit's decode paths left more than 2.4 ns at
both grades, and the one other decode that came close, that of the link
hooks into the receive release at the left edge (1.07 ns at grade 7
seed 1), sits in the control CPU's files and was left alone.

Seeds 1 to 4 ran side by side with ``make pnr SEED=n THREADS=1`` on the
netlist of 6a9adb3, which has 34,026 LUT4 cells (118 fewer) and 29,041
flip-flops. The coalescer holds 28,896 LUTs of its band (59%, 249 below
the fill limit). Merge 0862a2d with main has the same RTL and floorplan.

Results
-------

.. list-table:: Runs of 6a9adb3, grade 8, Fmax in MHz
   :header-rows: 1

   * - Seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 1
     - routed at iteration 71
     - 78.15
     - 138.93
     - 182.08
     - 79.08
     - 165.89
   * - 2
     - routed at iteration 67
     - 76.34
     - 133.89
     - 178.60
     - 61.75
     - 152.07
   * - 3
     - routed at iteration 50
     - 75.99
     - 147.12
     - 176.09
     - 71.11
     - 155.28
   * - 4
     - routed at iteration 55
     - 75.70
     - 130.87
     - 181.39
     - 72.34
     - 160.21

Every seed meets every clock with no hold violation listed. The longest
crossing between two clocks is 4.80 ns against the 8 ns bound, and the
longest from an asynchronous source, which the bound leaves out, is
6.03 ns. The worst
``core_clk`` slack is 0.54, 0.23, 0.17 and 0.12 ns on seeds 1 to 4:

.. code-block:: text

   path 1: slack 0.54 ns, arrival 12.62 ns (traced 12.68)              (seed 1)
     from ctrl.counters.bank[2].counters.pop_ptr_TRELLIS_FF_Q_3 at X69/Y26
     to   ctrl.counters.bank[2].counters.count.0.3.ADB7 at X15/Y22
     7 logic levels, 10.50 ns routing, 2.18 ns cells, longest net 4.34 ns over 51 tiles
   path 1: slack 0.12 ns, arrival 13.21 ns (traced 13.53)              (seed 4)
     from rx.credit.flush_two_next_TRELLIS_FF_Q_DI_TRELLIS_FF_DI at X58/Y8
     to   rx.credit.later_off_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q.DI at X109/Y27
     21 logic levels, 10.27 ns routing, 3.26 ns cells, longest net 3.02 ns over 55 tiles

The output queue's worst path now leaves 1.60 to 2.19 ns. On seeds 3 and
4 the worst path is the step of the credit unit that looks the rooms up
from the frame count, whose cells spread from X58 to X109 once the step
register freed them from the receive side.

.. list-table:: Before and after, grade 8, rip-up
   :header-rows: 1

   * - Netlist
     - Seeds that meet every clock
     - ``core_clk`` of seeds 1 to 4
     - Worst slack of seed 1
   * - 9dbe9a8
     - 1, 2, 3 and 4
     - 75.83, 76.18, 75.13 and 79.32
     - 0.15 ns, output queue
   * - 6a9adb3
     - 1, 2, 3 and 4
     - 78.15, 76.34, 75.99 and 75.70
     - 0.54 ns, queue counter bank

The picture ``pnr_s8_6a9adb3_placement.png`` shows seed 1.

.. image:: pnr_s8_6a9adb3_placement.png

Checks
------

``make -C tb`` passes 87 of 90 checks after the merge with main, and its
three listed misses keep their figures (``hole_behind_four_queues``
2,233.5 ns, ``store_out_order`` 2,122.8 ns and ``gather_behind_eight``
2,190.3 ns). ``make mutants`` catches all 10 planted faults. The full-length
``rate_one_queue``, ``rate_last_late``, ``latency_worst`` and
``rate_spread_random`` give 51.79 and 51.20 M records/s, 1,871.1 ns and
44.0 M records/s, the figures of 9dbe9a8. The coalescer unit testbench
prints the rates and counts of 9dbe9a8 and checks the head flags of the
output queue against the words that the queue wrote in every cycle with
items (it fails at once when a take ignores a place into the next
word). ``tb_rx_credit`` checks that no frame done meets an empty count of
accepted frames, and with the step never registered that check fails.

What failed or went unchecked
-----------------------------

The margin stays small on seeds 3 and 4, on the room look-up of the
credit unit. Two fixes were tried and neither landed.

* A region for ``rx.credit.*`` from X84 to X108 and Y4 to Y21 (1,550 of
  its 3,400 LUTs, 46%) on the same netlist. On seeds 1 and 2 the static
  placer's strict legaliser was still at work 14 minutes after it
  started, while a whole run without the region takes about 13 minutes,
  and both runs were stopped. The floorplan is unchanged.
* Looking the rooms up a cycle ahead, from the values that F, the far
  flag and the flush charge take on the next edge (6aef5b3, not merged).
  ``tb_rx_credit`` printed the same
  grants and counts as at 6a9adb3, but on that netlist
  ``flow/floorplan.py`` counted 29,600 LUTs in the coalescer band (61%,
  limit 60%) against 28,896, although only the credit unit had changed,
  and all four seeds stopped before placement.

The coalescer testbench sees only 4 merges into the head of the output
queue, and a copy whose merged flag ignores them still passes it, so
that branch of the flag register is checked only as far as the
top-level cases reach it. Seeds 1 and 2 of 9dbe9a8 were run again before
the change, and seeds 3 and 4 of 9dbe9a8 are taken from its own record.
