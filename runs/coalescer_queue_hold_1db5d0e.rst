Queue rule of the coalescer issue, commits 14a7666 and 1db5d0e
==============================================================

Four queues whose records alternate one by one, each line's last record
three places late (``rate_four_queues_alternate``), ran at 48.87 M
records/s at ce734eb, against 50. Counts from a print bound into a copy of
the pipeline, over 5,000 core cycles of steady traffic, gave 3,249 records
and 1,203 GMs. In 388 cycles a waiting record was held by the rule that
holds records while the newest command of the store engine's FIFO and one
of the two before it belong to one queue, although the record belonged to
another queue in most of them.

Cause and fix
-------------

The rule stopped the whole record stream, where only the records of the
queue whose commands wait can run ahead of its open line. Commit 14a7666
holds only those records. Its rule compared the queue of the newest
command with the record at the head of the stream at issue, and with the
head of the deferral buffer in the registered condition. Flushes and
register operations keep only the 6-command bound. With the fix the same
window gives 3,329 records, 1,214 GMs and about 10 cycles in which the
rule holds a record.

The compare at issue put the stream registers of the receive reader in
front of ``rec_ready``, and the coalescer lost 10 to 14 MHz out of context
on three seeds, although no slowest path ran through the changed logic.
Commit 1db5d0e registers that compare as well. It counts while the head
stays, and a record that has just reached the head waits a cycle while
the rule holds.

The GMs stay at 0.37 a record against 0.25 for one a line. Of 1,217
commands in the window, 402 are gathers, 422 store-outs with reads and 393
store-outs without reads, which carry the last record of a line whose
gather has not returned (Line coalescer, Output order). Two queues in turn
have 6 such carried records in the same window, because their last records
arrive while the line before still waits and leave by store-outs. The
places of the carried lines wait for the gather and then the carried GM,
the lines held behind them raise H in the grant rule, and the ASIC waits
for frame credits. Trials on copies of 14a7666, not committed, gave:

.. list-table:: Trials on copies of 14a7666, ``rate_four_queues_alternate``
   :header-rows: 1

   * - Copy
     - Input rate
     - Mean 17 H
     - Worst line latency
   * - 14a7666
     - 49.88 M records/s
     - 85.6 units
     - 1,335.0 ns
   * - record merged without the carry
     - 51.10 M records/s
     - 18.4 units
     - 1,410.6 ns
   * - records issued ahead of engine operations
     - 49.14 M records/s
     - 114.4 units
     - 1,403.1 ns
   * - records of a queue held while any of its commands is newest
     - 34.64 M records/s
     - 28.8 units
     - 1,627.3 ns

Without the carry, lines of later records pass the line, which the bound
of Worst latency in the Specification does not allow (review row 52).
Records ahead of engine operations carry fewer lines, but the places wait
longer for their GMs.

Results
-------

.. list-table:: Before (ce734eb) and after (14a7666)
   :header-rows: 1

   * - Run
     - ce734eb
     - 14a7666
     - 1db5d0e
   * - ``rate_four_queues_alternate`` (full-length)
     - 48.87 M records/s, 1,391.2 ns, a miss
     - 49.88 M records/s, 1,335.0 ns, a miss
     - 49.98 M records/s, 1,334.9 ns, a miss
   * - ``rate_four_queues_alternate_short``
     - 50.12 M records/s against 51.6
     - 51.42 M records/s against 51.6
     - 51.22 M records/s against 51.6
   * - ``rate_two_queues_alternate``
     - 51.12 M records/s, 1,232.9 ns
     - 51.12 M records/s, 1,232.9 ns
     - 51.12 M records/s, 1,232.9 ns
   * - ``rate_last_late_two_queues``
     - 51.22 M records/s, 1,185.0 ns
     - 51.22 M records/s, 1,185.0 ns
     - 51.22 M records/s, 1,185.0 ns
   * - ``rate_last_late``
     - 51.22 M records/s, 1,204.5 ns
     - 51.22 M records/s, 1,204.5 ns
     - 51.22 M records/s, 1,204.5 ns
   * - ``rate_one_queue``
     - 51.84 M records/s, 1,707.9 ns
     - 51.84 M records/s, 1,707.9 ns
     - 51.84 M records/s, 1,707.9 ns
   * - ``rate_reversed``
     - 51.25 M records/s, 1,300.8 ns
     - 51.25 M records/s, 1,300.8 ns
     - 51.25 M records/s, 1,300.8 ns
   * - ``rate_reversed_three``
     - 47.67 M records/s, 3,328.7 ns, a miss
     - 47.67 M records/s, 3,328.7 ns, a miss
     - 47.67 M records/s, 3,328.7 ns, a miss
   * - ``latency_worst``
     - 1,867.1 ns
     - 1,867.1 ns
     - 1,867.1 ns
   * - ``tb/unit/core/run.sh``, two store-outs of one queue ahead of a
       queue in order
     - 1.215 cycles a record
     - 1.142 cycles a record (limit 1.18)
     - 1.160 cycles a record
   * - same, four queues in turn record by record
     - 1.310 cycles a record
     - 1.310 cycles a record
     - 1.310 cycles a record
   * - ``flow/ooc.sh coalescer_core``, speed 8, seeds 1, 2 and 3
     - 94.73, 90.67 and 89.26 MHz
     - 83.46, 80.93 and 75.12 MHz
     - 93.07, 95.10 and 92.06 MHz
   * - same, synthesis
     - 22,064 LUT4, 406 CCU2C, 18,862 FF
     - 22,069 LUT4, 416 CCU2C, 18,875 FF
     - 22,085 LUT4, 416 CCU2C, 18,866 FF

The full-length runs are ``tb/run_case.py --full`` on the Verilator build
of each commit, as ``make -C tb full`` runs them, and the short case is
``tb/run_case.py`` as ``make -C tb`` runs it. The unit figures of ce734eb
come from the testbench of 14a7666 on the RTL of ce734eb. The
out-of-context runs of all three commits were made with the same tools,
and seed 1 of ce734eb gives the 94.73 MHz of the release run of 3af1598:

.. code-block:: text

   ce734eb seed 1  core_clk  94.73  from store.far_head_ram.cells.0.1 to store.link_ram.a_addr_...
   ce734eb seed 2  core_clk  90.67  from store.far_head_ram.cells.0.1 to store.link_ram.a_addr_...
   ce734eb seed 3  core_clk  89.26
   14a7666 seed 1  core_clk  83.46  from store.t2_last_... to store.teardown_fifo.pop_LUT4_Z_D_TRELLIS_FF_Q_1
   14a7666 seed 2  core_clk  80.93  from output_fifo.newest_ram.cells.0.0 to output_fifo.wait_written_TRELLIS_FF_Q_13
   14a7666 seed 3  core_clk  75.12  from output_fifo.newest_ram.cells.0.0 to output_fifo.wait_written_TRELLIS_FF_Q_8
   1db5d0e seed 1  core_clk  93.07  from output_fifo.newest_ram.cells.0.0 to output_fifo.wait_written_TRELLIS_FF_Q_13
   1db5d0e seed 2  core_clk  95.10  from output_fifo.newest_ram.cells.0.0 to output_fifo.wait_written_...
   1db5d0e seed 3  core_clk  92.06  from output_fifo.newest_ram.cells.0.0 to output_fifo.wait_written_...

The three seeds average 91.55 MHz at ce734eb, 79.84 at 14a7666 and 93.41
at 1db5d0e. Seed 1 of 1db5d0e stays 1.66 MHz below ce734eb, on the slot
compare of the output queue that other seeds of earlier designs also hit.

Not run
-------

The full-device place and route was not run at 14a7666 or 1db5d0e, so the
stream registers of the receive reader, which are input ports in the
out-of-context run, were not timed against the registered compare. Speed 7
was not run. The coalescer model was not changed or run,
because it holds records by its own command bound and has no queue rule.
