Full-size place and route, grades 8 and 7, commit 43916fd
=========================================================

Commit 43916fd holds the design of e005730: the transmit sender and link
timing changes, the control CPU enables, the grant rule with its slot
forms and the saturated count register, the output queue moved-index RAM
and the coalescer S4 loop copies, all on top of 895a5b1. The netlist has
34,144 LUT4 cells after synthesis and 29,060 flip-flops, with 173 DP16KD,
and the coalescer fills 29,015 of the 48,576 LUTs of its band (59.7%, 130
LUTs below the limit). Grade 8 seeds 1 to 4 ran with ``make pnr
THREADS=1`` and timing-driven rip-up, and grade 7 seeds 1 and 2 with
``RIPUP=`` beside them, six runs side by side.

Results
-------

.. list-table:: Runs of 43916fd, Fmax in MHz
   :header-rows: 1

   * - Grade and seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
     - Wall time
   * - 8, seed 1
     - routed at iteration 47
     - 75.83
     - 144.13
     - 192.12
     - 76.51
     - 154.15
     - 12 min
   * - 8, seed 2
     - routed at iteration 58
     - 76.18
     - 150.01
     - 200.92
     - 74.33
     - 153.47
     - 12 min
   * - 8, seed 3
     - routed at iteration 62
     - 75.13
     - 145.86
     - 192.83
     - 72.83
     - 169.72
     - 12 min
   * - 8, seed 4
     - routed at iteration 45
     - 79.32
     - 147.91
     - 176.34
     - 71.68
     - 158.81
     - 11 min
   * - 7, seed 1, no rip-up
     - routed at iteration 67
     - 67.99 fail
     - 124.89 fail
     - 150.56
     - 61.46
     - 134.63
     - 13 min
   * - 7, seed 2, no rip-up
     - routed at iteration 56
     - 69.29 fail
     - 124.95 fail
     - 175.65
     - 66.92
     - 126.06
     - 12 min

Every grade 8 seed meets every clock, no run listed a hold violation, and
the longest clock crossing was 6.57 ns against the 8 ns bound. ``make
pnr-seeds THREADS=1`` then reported the four runs through their stamps:

.. code-block:: text

   pnr-seeds: committed seed met, 3 of 3 others met

``make bit`` packs the configuration of seed 1 into a bitstream of
1,455,848 bytes. The margins are small. The worst ``core_clk`` slack is
0.15, 0.21, 0.02 and 0.73 ns on seeds 1 to 4, in the pipeline on seeds 1
and 3 and in the store engine on seeds 2 and 4. On seed 3 a single net of
the pipeline's window advance (``adv_line``) takes 7.03 ns into
``loop_window[1].moved_line``, so its time goes into the fanout of one
select and not into logic levels:

.. code-block:: text

   path 1: slack 0.02 ns, arrival 13.31 ns (traced 13.31)              (seed 3)
     from core.pipe.skip_pick_TRELLIS_FF_Q at X61/Y50
     to   core.pipe.loop_window[1].moved_line_TRELLIS_FF_Q_9.M at X40/Y40
     4 logic levels, 12.19 ns routing, 1.12 ns cells, longest net 7.03 ns over 3 tiles

Grade 7 was run without rip-up so that it ended before this record was
written, because at f0fea51 grade 7 seed 1 with rip-up had not reached a
legal routing after 579 iterations (about 20 minutes, one overused wire
left) and was stopped. Both grade 7 runs miss ``core_clk`` by 8% to 9%
and ``rx_clk`` by 0.1 MHz, with 61 and 42 failing ``core_clk`` endpoints
in the store engine, the pipeline, the queue configuration, the
scheduler and the credit unit. The worst paths:

.. list-table:: Worst ``core_clk`` paths at grade 7
   :header-rows: 1

   * - Seed
     - Slack
     - Path
     - Levels and wire
   * - 1
     - -1.37 ns
     - store engine read issue (``rd_issue_entry``) into the address of
       the store entries RAM at X28/Y82
     - 4 levels, a net of 5.29 ns over 40 tiles
   * - 1
     - -1.23 ns
     - receive FIFO count (``published_to_core``) at X19/Y55 through
       ``frame_done`` into the credit counts at X86/Y15
     - 14 levels, a net of 5.77 ns over 105 tiles
   * - 2
     - -1.10 ns
     - output FIFO ``read_ptr`` through the head kind to
       ``out_fill_void``
     - 12 levels, 11.46 ns routing
   * - 2
     - -1.05 ns
     - pipeline ``a_take`` into the enable of the queue configuration's
       ``pending_write``
     - 13 levels, a net of 2.42 ns over 36 tiles

Runs of f0fea51
---------------

Commit f0fea51, with the transmit sender changes but not yet the grant
rule, output queue and coalescer changes above, ran the same way before
this netlist. Grade 8 seeds 1 to 4 met every clock (``core_clk`` 77.03,
77.23, 76.38 and 82.18 MHz). On seed 2 ``flow/paths.py`` failed after a
passing route, because it took the LUT delay for each of 14 carry cells
and put its trace 0.51 ns above the exact arrival. It now fits the carry
delay on the exact arrivals and is within 0.35 ns on every report read
since. Grade 7 seed 2 with rip-up missed ``core_clk`` at 73.67 MHz, and
seed 1 was stopped as above.

.. list-table:: Before and after, rip-up at grade 8
   :header-rows: 1

   * - Netlist
     - Grade 8 seeds that meet every clock
     - Grade 8 ``core_clk``, worst and best
     - Grade 7 ``core_clk``, seeds 1 and 2
   * - a4c9d38, router2 alone
     - none
     - 67.13 and 71.44
     - not run
   * - 895a5b1
     - 1, 2, 3 and 4
     - 78.14 and 80.33
     - 74.47 and 73.73, rip-up
   * - f0fea51
     - 1, 2, 3 and 4
     - 76.38 and 82.18
     - stopped and 73.67, rip-up
   * - 43916fd
     - 1, 2, 3 and 4
     - 75.13 and 79.32
     - 67.99 and 69.29, no rip-up

The picture ``pnr_s8_43916fd_placement.png`` shows grade 8 seed 1.

.. image:: pnr_s8_43916fd_placement.png

What failed or went unchecked
-----------------------------

Grade 7 misses ``core_clk`` and ``rx_clk`` on both seeds, so ``make pnr
SPEED=7`` fails, and it was not run with rip-up on this netlist to the
end. Grade 7 seeds 3 and 4 were not run. The grade 8 margins of 0.02 to
0.73 ns leave the closure of the next netlist to chance, and the
coalescer has 130 LUTs left below its fill limit.
