Full-size place and route, grade 7, commit 6a9adb3
==================================================

Grade 7 was last run with timing-driven rip-up at 895a5b1 (74.47 and
73.73 MHz). Seeds 1 and 2 of 9dbe9a8 were run again at grade 7 with rip-up
before the changes of 6a9adb3, and seeds 1 and 2 of 6a9adb3 after them,
each with ``make pnr SPEED=7 SEED=n THREADS=1``. The changes themselves,
the registered head flags of the output queue, the registered steps of
the credit unit and the forward compare of the queue counter banks, are
described in the grade 8 record of 6a9adb3. The landed commit 79ad2b5 has
the RTL and floorplan of 6a9adb3.

Results
-------

.. list-table:: Grade 7 runs, Fmax in MHz
   :header-rows: 1

   * - Netlist and seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 9dbe9a8, seed 1
     - 1,500 iterations, legal from iteration 170
     - 70.72 fail
     - 133.35
     - 148.59
     - 61.11
     - 134.63
   * - 9dbe9a8, seed 2
     - 1,500 iterations, legal from iteration 118
     - 72.51 fail
     - 126.86
     - 176.62
     - 70.41
     - 132.03
   * - 6a9adb3, seed 1
     - routed at iteration 111
     - 73.34 fail
     - 130.68
     - 152.39
     - 58.73
     - 141.92
   * - 6a9adb3, seed 2
     - 1,500 iterations, legal from iteration 141
     - 72.85 fail
     - 132.03
     - 163.21
     - 62.98
     - 137.12

Every run misses ``core_clk`` and meets the other clocks, with no hold
violation listed. The longest crossing between two clocks is 4.34 ns. From
asynchronous sources, which the 8 ns bound leaves out, seed 1 of 6a9adb3
has 8.49 ns. ``rx_clk`` meets its clock on all four runs, where it missed
by 0.1 MHz at 43916fd without rip-up.

.. list-table:: Failing ``core_clk`` endpoints and worst slack by unit
   :header-rows: 1

   * - Unit
     - 9dbe9a8, seed 1
     - 9dbe9a8, seed 2
     - 6a9adb3, seed 1
     - 6a9adb3, seed 2
   * - ``core.pipe``
     - 0.09 ns
     - -0.37 ns, 10
     - -0.30 ns, 11
     - -0.13 ns, 8
   * - ``core.store``
     - -0.25 ns, 9
     - 0.61 ns
     - 0.17 ns
     - 0.39 ns
   * - ``core.configuration``
     - 0.67 ns
     - -0.13 ns, 11
     - 0.24 ns
     - -0.14 ns, 1
   * - ``core.output_fifo``
     - 1.65 ns
     - 1.52 ns
     - 2.25 ns
     - 2.26 ns
   * - ``rx`` (credit unit)
     - -0.81 ns, 6
     - -0.46 ns, 5
     - 0.03 ns
     - -0.34 ns, 6
   * - ``ctrl``
     - -0.00 ns, 1
     - 0.06 ns
     - -0.12 ns, 2
     - -0.39 ns, 2
   * - ``intr``
     - 0.90 ns
     - 2.48 ns
     - 2.17 ns
     - -0.16 ns, 1

The accepted step and the output queue no longer appear among the
failing paths. What is left in the units of this change has three causes:

.. code-block:: text

   path 1: slack -0.39 ns, arrival 13.73 ns (traced 13.92)              (6a9adb3, seed 2)
     from ctrl.counters.bank[1].counters.count.0.1 at X15/Y46
     to   ctrl.counters.bank[1].counters.count.0.1_DIA8_TRELLIS_FF_Q.M at X61/Y27
     10 logic levels, 7.32 ns routing, 6.59 ns cells, longest net 3.76 ns over 61 tiles
   path 3: slack -0.34 ns, arrival 13.67 ns (traced 13.48)              (6a9adb3, seed 2)
     from rx.credit.flush_two_next_TRELLIS_FF_Q_DI_TRELLIS_FF_DI at X62/Y9
     to   rx.credit.later_off_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_Z_2_C_CCU2C_COUT_B1_LUT4_Z_D_LUT4_Z_B_TR.M at X102/Y15
     17 logic levels, 10.40 ns routing, 3.08 ns cells, longest net 2.82 ns over 46 tiles
   path 3: slack -0.12 ns, arrival 13.45 ns (traced 13.45)              (6a9adb3, seed 1)
     from ctrl.events.source[1].read_ptr_TRELLIS_FF_Q at X36/Y12
     to   ctrl.events.log_entry_TRELLIS_FF_Q_58.CE at X20/Y18
     9 logic levels, 11.12 ns routing, 2.33 ns cells, longest net 4.39 ns over 11 tiles

* The counter RAM of a queue counter bank can be placed in the outer EBR
  columns beside bank 6 (X15/Y46 here), 61 tiles from the bank's logic
  at the QSPI pins, and its read then runs through the forward select and
  the 32-bit increment into the forward register. Keeping the counter
  RAMs in EBR row 22 would remove the long net.
* The credit unit looks the rooms up from the frame count and subtracts
  the slot terms in one step. Once the step register freed its cells from
  the receive side, they spread from X62 to X102.
* The event arbiter loads its 99-bit log entry under an enable decoded
  from the queue pointers of all three sources.

Out of context
--------------

``flow/ooc.sh`` ran the units of this change on seed 1 at both grades on
the netlist of 6a9adb3, and ``coalescer_core`` also on seed 2 at grade 8.

.. list-table:: Out-of-context runs of 6a9adb3, Fmax in MHz
   :header-rows: 1

   * - Unit
     - Clock (aim)
     - Grade 8
     - Grade 7
     - Grade 8 at 9dbe9a8
   * - ``coalescer_core``
     - ``core_clk`` (100)
     - 97.38 and 93.11 (seed 2), both fail
     - 87.55 fail
     - 103.35 and 103.62 (seed 2)
   * - ``rx_link``
     - ``core_clk`` (100)
     - 115.53
     - 102.13
     - 110.98
   * - ``rx_link``
     - ``rx_clk_p`` (167)
     - 169.06
     - 151.33 fail
     - not given
   * - ``ctrl_block``
     - ``core_clk`` (100)
     - 106.26
     - 88.72 fail
     - not run
   * - ``ctrl_block``
     - ``ctrl_clk`` (67)
     - 139.82
     - 126.04
     - not run

Every run meets the requirement of every clock. The coalescer now misses
its aim on every run, on a path that this change adds. The merged flag
register of the output queue compares the newest slot of the merge, read
from an EBR, with the head pointers, and the heap placer puts that EBR
about 50 rows away from the register (10.27 ns on seed 1 with one net of
2.90 ns from X26/Y70 to X24/Y17, 10.74 ns on seed 2, 11.42 ns at
grade 7). In the full device the floorplan keeps the coalescer RAMs in
the EBR rows of the band, and the output queue keeps 1.60 to 3.68 ns at
grade 8 and 2.25 ns at grade 7. Comparing the place slot a cycle ahead
would take one select off the path, but it was not tried.
The counter increment is the slowest path of ``ctrl_block`` at both
grades (9.41 and 11.27 ns) and the room look-up of the credit unit that
of ``rx_link`` (8.66 and 9.79 ns).

What failed or went unchecked
-----------------------------

Grade 7 misses ``core_clk`` on both seeds, so ``make pnr SPEED=7`` fails.
The worst paths at grade 7 are in the coalescer pipeline and the queue
configuration, which this change does not touch, then in the counter
banks, the credit unit, the event arbiter and the timeout unit. Seeds 3
and 4 were not run at grade 7. The out-of-context runs used seed 1 only,
and ``ctrl_block`` was not run at 9dbe9a8, so its figures have no
baseline. ``make ooc`` fails for ``coalescer_core`` on the aim of 100 MHz,
which it met at 9dbe9a8.
