Full-size place and route, grade 8, commit 3018b7f
==================================================

Commit 3018b7f brings the store engine of ab0acd1 onto the RTL of
6a9adb3. The engine keeps the element before each far tail in
``far_tail_ram`` (one more EBR), so that a record that completes its tail
line no longer walks its list from the head (review rows 87 and 112), and
``hole_behind_four_queues`` passes at 1,600.1 ns. The runs below were made
on ce06057, whose RTL, floorplan and LPF equal those of 3018b7f, with
``make pnr-seeds`` (the four seeds side by side on one thread each).

An earlier version of the engine (485fae8) put 29,352 LUTs into the
coalescer band once it was merged with the output queue of 6a9adb3, over
the fill limit of 29,145 of the band to X112, so the floorplan stopped
every seed before placement. The engine since marks the stored element
unknown after an insert in the middle of a list instead of comparing it
with the tail, which brings the band to 29,076 LUTs, and the band now ends
at X113 (69cbc9c), where the same 60% limit allows 29,462.

Results
-------

.. list-table:: Runs of 3018b7f, grade 8, Fmax in MHz
   :header-rows: 1

   * - Seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 1
     - routed at iteration 48
     - 77.42
     - 145.20
     - 179.60
     - 77.11
     - 169.00
   * - 2
     - routed at iteration 55
     - 76.38
     - 138.12
     - 190.55
     - 74.63
     - 163.56
   * - 3
     - routed at iteration 58
     - 74.41 (misses)
     - 156.30
     - 189.39
     - 71.91
     - 170.04
   * - 4
     - routed at iteration 70
     - 80.06
     - 141.78
     - 163.08
     - 75.87
     - 178.79

The committed seed and seeds 2 and 4 meet every clock with no hold
violation listed, and ``make pnr-seeds`` passes. The longest clock
crossing is 6.20 ns against the 8 ns bound. ``make bit`` packs seed 1
into 1,465,224 bytes. Seed 3 misses ``core_clk`` by 0.11 ns on a single
endpoint of the S5 forwarding of the coalescer pipeline, whose route takes
11.60 of its 13.44 ns:

.. code-block:: text

   seed 1: path 1: slack 0.42 ns, arrival 12.92 ns (traced 12.92)
     from core.pipe.loop_window[6].kept_line_TRELLIS_FF_Q_14 at X66/Y50
     to   core.pipe.a_take_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI at X56/Y49
   seed 3: path 1: slack -0.11 ns, arrival 13.44 ns (traced 13.44)
     from core.pipe.s5_loop_head_TRELLIS_FF_Q_7 at X67/Y47
     to   core.pipe.loop_window[3].kept_line_TRELLIS_FF_Q_2.M at X26/Y47
     8 logic levels, 11.60 ns routing, 1.84 ns cells

.. code-block:: text

   floorplan: coalescer TRELLIS_COMB 29076 of 49104 (59%), TRELLIS_FF 18668 of 49104 (38%)
   floorplan: store_ram DP16KD 17 of 18 (94%)
     LUTs 46665 of 83640, FFs 29065 of 83640, EBRs 174 of 208

.. list-table:: Before and after, grade 8, rip-up, worst ``core_clk`` in MHz
   :header-rows: 1

   * - Netlist and floorplan
     - Seeds that meet every clock
     - ``core_clk`` of seeds 1 to 4
   * - 9dbe9a8, band to X112
     - 1, 2, 3 and 4
     - 75.83, 76.18, 75.13 and 79.32
   * - 6a9adb3, band to X112
     - 1, 2, 3 and 4
     - 78.15, 76.34, 75.99 and 75.70
   * - 6a9adb3 with the engine of 485fae8, band to X113 (trial, not kept)
     - 1, 2, 3 and 4
     - 75.08, 79.88, 80.96 and 83.26
   * - 3018b7f, band to X113
     - 1, 2 and 4
     - 77.42, 76.38, 74.41 and 80.06

The picture ``pnr_s8_3018b7f_placement.png`` shows seed 1.

.. image:: pnr_s8_3018b7f_placement.png

What failed or went unchecked
-----------------------------

Seed 3 misses ``core_clk`` by 0.11 ns in the S5 forwarding, which no
change of this round touched. Two other changes were built and not kept
because their netlists put more LUTs into the coalescer band than it may
hold: the room look-up of the credit unit a cycle ahead (6aef5b3, 29,600
LUTs, 61%) and a register after the newest-slot EBR of the output queue
(2632a31 merged with main, 29,767 LUTs). Out of context the coalescer
misses its 100 MHz aim at 3018b7f (review row 114). Grade 7 was not run on
this netlist.
