Full-size place and route, grade 8, commit b1c1dc9
==================================================

Commit b1c1dc9 holds the interrupt vectors that decide each operation
over two stages (0a100b7), the store RAM region of ccb25e5 and the core
reset copy of the receive link in the receive strip. The netlist has
32,222 LUT4 cells after synthesis and 28,937 flip-flops, with 172 DP16KD,
and the coalescer fills 27,182 of the 48,576 LUTs of its band (56%).
Seeds 1 to 4 ran with ``make pnr THREADS=1`` and timing-driven rip-up,
seeds 1 and 2 side by side and then seeds 3 and 4.

Results
-------

Every seed meets every clock, the first netlist on which all four do:

.. list-table:: Runs of b1c1dc9, grade 8, Fmax in MHz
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
     - routed at iteration 47
     - 77.65
     - 151.03
     - 181.39
     - 68.38
     - 155.18
     - 15 min
   * - 2
     - routed at iteration 92
     - 76.21
     - 153.99
     - 170.62
     - 70.42
     - 153.33
     - 17 min
   * - 3
     - routed at iteration 71
     - 81.00
     - 143.55
     - 172.56
     - 72.51
     - 169.49
     - 14 min
   * - 4
     - routed at iteration 66
     - 75.93
     - 150.13
     - 196.58
     - 59.32
     - 174.89
     - 15 min

No run listed a hold violation, and the longest clock crossings were
5.50, 6.20, 5.43 and 5.96 ns against the 8 ns bound. ``make bit`` packs
the configuration of seed 1 into a bitstream of 1,420,061 bytes.

On seeds 1, 2 and 4 the worst ``core_clk`` path is still the S5
forwarding of the pipeline, now with 0.16 to 0.45 ns of slack:

.. code-block:: text

   path 1: slack 0.16 ns, arrival 13.17 ns (traced 13.17)              (seed 4)
     from core.pipe.s5_loop_moved_TRELLIS_FF_Q at X46/Y47
     to   core.pipe.s5_kept_ctx_TRELLIS_FF_Q_25.M at X51/Y45
     9 logic levels, 11.15 ns routing, 2.02 ns cells, longest net 2.66 ns over 14 tiles

On seed 3 it is the scheduler, from the table write enable into the head
item register (slack 0.99 ns, a net of 5.97 ns over 31 tiles). The
interrupt vectors, which limited seed 1 of 234225d and seed 4 of a4c9d38,
no longer appear among the worst units.

.. list-table:: Before and after, grade 8, rip-up
   :header-rows: 1

   * - Netlist and floorplan
     - Seeds that meet every clock
     - Worst and best ``core_clk``
   * - a4c9d38, store RAMs in the coalescer region
     - 1
     - 65.63 and 76.05
   * - a4c9d38, store RAM region
     - 2 and 4
     - 74.46 and 78.64
   * - b1c1dc9
     - 1, 2, 3 and 4
     - 75.93 and 81.00

The picture ``pnr_s8_b1c1dc9_placement.png`` shows seed 1.

.. image:: pnr_s8_b1c1dc9_placement.png

What failed or went unchecked
-----------------------------

The four seeds were run one by one with ``make pnr``, not with ``make
pnr-seeds``, which was started after main had moved and would have placed
the next netlist. The margin is small: the pipeline path leaves 0.16 ns
on seed 4, and ``core_clk`` on seed 4 is 0.93 MHz above its constraint.
Grade 7 was not run on this netlist.
