Full-size place and route, grade 8, commit a4c9d38
==================================================

Commit a4c9d38 holds the design of 2231c46. The netlist has 32,147 LUT4
cells after synthesis and 28,769 flip-flops, with 172 DP16KD, and the
coalescer fills 27,921 of the 48,576 LUTs of its band (57%). Seeds 1 to 4
ran side by side with ``make pnr THREADS=1``, first with router2 as
before and then with timing-driven rip-up (``--tmg-ripup``) on the same
placements. Seed 1 of the first set had ``HEATMAP=1``.

Cause and fix
-------------

Every seed of the first set routed and met every clock but ``core_clk``.
The paths were read net by net with ``flow/paths.py`` (Build flow,
Reports). On every seed most of the failing endpoints lie in the coalescer
pipeline, and the worst path starts at the S5 forwarding register
``s5_loop_moved`` (or ``ctx_kept`` on seed 3) and runs through the pending
check, ``rec_full`` and the deferral decision into ``order_wait_now``,
``evt3_bits``, ``s5_o_line`` or ``s5_o_written``:

.. code-block:: text

   path 1: slack -1.28 ns, arrival 14.61 ns (traced 14.61)             (seed 1)
     from core.pipe.s5_loop_moved_TRELLIS_FF_Q at X97/Y68
     to   core.pipe.s5_o_line_TRELLIS_FF_Q_2.DI at X85/Y40
     10 LUT levels, 12.42 ns routing, 2.20 ns cells, longest net 2.89 ns over 28 tiles
        2.89 ns  X97/Y68 to X86/Y51  core.pipe.pend_LUT4_Z_3_A[2]
        1.33 ns  X83/Y51 to X96/Y53  core.pipe.defer_now_LUT4_Z_A[1]
        1.43 ns  X96/Y53 to X97/Y68  core.pipe.pend_LUT4_Z_3_A_LUT4_D_Z[2]
        2.37 ns  X97/Y68 to X84/Y42  core.pipe.complete

The path has 10 to 13 LUT levels and runs back and forth between the
context side of the pipeline (X91 to X104, Y66 to Y75) and its event and
output side (X68 to X86, Y35 to Y53), so it is both too deep and too long
in wire. Several of its nets are slow over a few tiles (2.20 ns over none
on seed 4, 2.77 ns over 5 on seed 3), which is the detour of a router
that minimises congestion alone. Router2 can also rip up and reroute the
arcs that fail their slack once no wire is overused, and that option is
now part of ``make pnr``. It left the placements unchanged and took three
of the four seeds to 74.53 MHz or more, with seed 1, the committed seed,
at 76.05 MHz. Seed 4 iterated to the router's limit of 1,500 iterations
(27 minutes) with 180 to 212 arcs still failing and ended at 65.63 MHz,
below its 67.13 MHz without the option.

The other groups of failing or near paths on the first set are these:

.. list-table::
   :header-rows: 1

   * - Seeds
     - Path
     - Levels and wire
     - Cause
   * - 1 to 4
     - ``s5_loop_moved``, ``ctx_kept`` to ``order_wait_now``,
       ``evt3_bits``, ``s5_o_line``, ``s4_defer_behind``, ``skip``
     - 10 to 13 levels, 10.5 to 13.0 ns routing
     - too deep for the spread of the pipeline, coalescer pipeline
   * - 1, 3
     - ``refill_done``, ``refill_now`` through ``take_defer`` to the issue
       mux into ``s1``
     - 7 to 8 levels, nets of 4.59 and 2.82 ns
     - the late select of the issue mux drives about 130 LUTs from X23 to
       X70
   * - 1
     - store engine ``d_carried_hot`` to ``asm_pois``
     - 3 levels, one net of 11.00 ns over 63 tiles
     - one register drives 130 assembler LUTs from X35 to X44 and Y40 to
       Y90
   * - 2, 3
     - ``out_bits`` to the write enable of the output FIFO slots
     - 7 levels, nets of 4.3 to 5.4 ns over 33 to 48 tiles
     - the slot decode (``place``) fans out to LUT RAM spread over X49 to
       X92
   * - 2, 3
     - transmit sender ``send_seq`` to ``rewind`` and the credit crossing
     - 12 to 13 levels within 25 tiles
     - too deep, transmit sender
   * - 4
     - ``intr.vectors.hit_older`` to ``write_word`` (LSR) and ``raised``
     - 10 to 11 levels, one net of 3.47 ns
     - too deep, interrupt vectors

The store engine spans the band (its cells from X26 to X109), because its
data RAM was placed at the left end of the EBR rows (X26 to X37) and its
link and far tables at the right end (X105 to X114), beside the context
RAM of the pipeline.

Results
-------

.. list-table:: Runs of a4c9d38, grade 8, Fmax in MHz
   :header-rows: 1

   * - Seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
     - Wall time
   * - 1
     - routed at iteration 43
     - 68.43 fail
     - 147.12
     - 160.23
     - 70.45
     - 171.47
     - 11 min
   * - 2
     - routed at iteration 61
     - 71.44 fail
     - 146.46
     - 187.97
     - 70.94
     - 178.48
     - 11 min
   * - 3
     - routed at iteration 63
     - 68.80 fail
     - 151.47
     - 181.19
     - 72.08
     - 176.87
     - 11 min
   * - 4
     - routed at iteration 61
     - 67.13 fail
     - 150.33
     - 159.57
     - 59.46
     - 170.94
     - 10 min
   * - 1, rip-up
     - routed at iteration 83
     - 76.05
     - 126.39
     - 172.15
     - 64.01
     - 174.46
     - 12 min
   * - 2, rip-up
     - routed at iteration 65
     - 74.69 fail
     - 142.41
     - 190.48
     - 72.63
     - 178.44
     - 11 min
   * - 3, rip-up
     - routed at iteration 46
     - 74.53 fail
     - 138.62
     - 177.97
     - 75.24
     - 173.07
     - 11 min
   * - 4, rip-up
     - routed at iteration 1,500
     - 65.63 fail
     - 145.14
     - 159.59
     - 62.78
     - 164.15
     - 35 min

No run listed a hold violation, and every clock crossing stayed within
its 8 ns bound (the longest 6.16 ns). With rip-up, seed 2 fails at one
endpoint, the output FIFO write enable (slack -0.06 ns), and seed 3 at
one, ``s4_defer_behind`` from ``s5_loop_moved`` (-0.08 ns). On seed 1 the
worst ``core_clk`` path is now the transmit sender (slack 0.18 ns) and the
pipeline path above has 0.28 ns.

.. list-table:: Before and after, grade 8, a4c9d38
   :header-rows: 1

   * - Router
     - Seeds that meet every clock
     - Failing ``core_clk`` endpoints, seeds 1 to 4
     - Worst and best ``core_clk``
   * - router2
     - none
     - 34, 8, 14, 66
     - 67.13 and 71.44
   * - router2 with rip-up
     - 1
     - 0, 1, 1, 65
     - 65.63 and 76.05

The picture ``pnr_s8_a4c9d38_placement.png`` shows seed 1, which has the
same placement in both sets.

.. image:: pnr_s8_a4c9d38_placement.png

What failed or went unchecked
-----------------------------

Only the committed seed meets every clock, so ``make pnr`` passes and
``make pnr-seeds`` fails on this netlist (it needs one of seeds 2 to 4
too). ``make bit`` was not run on it. Grade 7 was not run. The congestion
maps of seed 1 were overwritten by the rip-up run before they were read,
which does not matter for a run that routed at iteration 43. The pipeline,
issue mux, output FIFO, transmit sender and interrupt vector paths need
RTL changes and were left to their units.
