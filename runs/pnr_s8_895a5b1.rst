Full-size place and route, grades 8 and 7, commit 895a5b1
=========================================================

Commit 895a5b1 adds to b1c1dc9 the store engine changes of 8ba9890 (pacing
turn from registered requests, assembler selects decided a stage early).
The netlist has 32,735 LUT4 cells after synthesis and 28,436 flip-flops,
with 172 DP16KD, and the coalescer fills 27,799 of the 48,576 LUTs of its
band (57%). Grade 8 seeds 1 to 4 and grade 7 seeds 1 and 2 ran with
``make pnr THREADS=1`` and timing-driven rip-up, five of them side by
side.

Results
-------

.. list-table:: Runs of 895a5b1, Fmax in MHz
   :header-rows: 1

   * - Grade and seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 8, seed 1
     - routed at iteration 39
     - 80.33
     - 147.84
     - 175.50
     - 71.40
     - 172.56
   * - 8, seed 2
     - routed at iteration 75
     - 78.14
     - 146.01
     - 195.62
     - 71.30
     - 186.53
   * - 8, seed 3
     - routed at iteration 49
     - 79.73
     - 133.46
     - 188.04
     - 73.72
     - 164.31
   * - 8, seed 4
     - routed at iteration 64
     - 78.91
     - 143.53
     - 154.82
     - 71.99
     - 180.02
   * - 7, seed 1
     - routed at iteration 199
     - 74.47 fail
     - 126.12
     - 167.34
     - 60.57
     - 141.02
   * - 7, seed 2
     - routed at iteration 55
     - 73.73 fail
     - 130.02
     - 143.78
     - 62.91
     - 147.41

Every grade 8 seed meets every clock, with the worst ``core_clk`` slack
of 0.54 to 0.89 ns. No run listed a hold violation, and the longest clock
crossing was 6.44 ns against the 8 ns bound. Each run took 13 to 15
minutes.

At grade 7 both seeds miss ``core_clk`` by about 1% to 2%, with 9 and 11
failing endpoints in the pipeline, the transmit sender, the store engine
and, on seed 1, the control block:

.. list-table:: Worst paths at grade 7
   :header-rows: 1

   * - Seed
     - Slack
     - Path
     - Levels and wire
   * - 1
     - -0.09 ns
     - pipeline ``s5_loop_moved`` to ``s4_defer_behind``
     - 12 levels, 10.47 ns routing
   * - 1
     - -0.09 ns
     - core reset copy ``core_rst_tx`` at X64/Y26 to the ``rewind``
       enable of the transmit sender at X98/Y15
     - 7 levels, a net of 4.51 ns over 37 tiles
   * - 1
     - -0.07 ns
     - store engine ``job_desc`` to ``fsm_row_wdata``
     - 8 levels, 11.28 ns routing
   * - 2
     - -0.23 ns
     - output FIFO ``read_ptr`` through the head kind to
       ``out_fill_void``
     - 11 levels, a net of 2.65 ns over 37 tiles
   * - 2
     - -0.16 ns
     - transmit sender ``send_seq`` to the credit crossing
     - 11 levels within 12 tiles
   * - 2
     - -0.13 ns
     - store engine ``rec_dist`` through the link RAM address to
       ``fsm_row_wdata``
     - 22 levels with carry cells, 10.16 ns routing

The reset copy of the transmit link drives 341 pins whose mean lies at
X94/Y21, but the placer keeps it near the core reset synchronizer. Unlike
the receive copy, its pins spread over the transmit sender, FIFO, frame
builder and replay buffer (X60 to X120), so no one site of the floorplan
brings it near all of them, and it was left unplaced.

.. list-table:: Before and after, rip-up
   :header-rows: 1

   * - Netlist
     - Grade 8 seeds that meet every clock
     - Grade 8 ``core_clk``, worst and best
     - Grade 7 ``core_clk``, seeds 1 and 2
   * - 2f8b2bc, router2 alone
     - none
     - 63.69 and 72.61
     - 58.82 and 60.38
   * - b1c1dc9
     - 1, 2, 3 and 4
     - 75.93 and 81.00
     - not run
   * - 895a5b1
     - 1, 2, 3 and 4
     - 78.14 and 80.33
     - 74.47 and 73.73

The picture ``pnr_s8_895a5b1_placement.png`` shows grade 7 seed 1.

.. image:: pnr_s8_895a5b1_placement.png

What failed or went unchecked
-----------------------------

Grade 7 misses ``core_clk`` on both seeds, so ``make pnr SPEED=7`` fails.
Seed 1 of grade 8 was placed and routed inside a ``make pnr-seeds`` run
that was stopped during seed 2, and its result was then reused by ``make
pnr`` through its stamp. ``make bit`` was not run on this netlist. Grade 7
seeds 3 and 4 were not run.
