Command rules of the coalescer issue, commit 32817b4
====================================================

Two queues whose records alternate one by one, each line's last record
three places late, ran below 50 M records/s at 068b513. Every frame
completes a line of both queues, so their two store-outs reach the store
engine's command FIFO together, and records were held while the FIFO held
2 commands. The record stream stopped behind every such pair.

Cause and fix
-------------

The bound of 2 came from 8 issued operations that the FIFO count did not
yet show, against an engine bound of 10 in a FIFO of 17 places. Commit
32817b4 adds the command of S5 and the push register to the count of the
issue bounds, which leaves 6 operations uncounted, and holds records at 6
and engine operations at 12. Records alone then fill the FIFO to 11 at
most, and engine operations to 17.

Records held only at 6 let the reversed groups of four lines run 8 lines
ahead of their open line in the unit testbench (5 far inserts, one refill
and 196 deferred records). Records are therefore still held from 2
commands when the two newest commands other than far inserts belong to
one queue, and from 3 when the newest and the third newest do. With far
inserts in that comparison, the far walk case kept lines of the other
queue 115 cycles against its limit of 100. A command FIFO of 32 places
with records held at 18 was built first. It cost 132 LUT4 and 75 LUT RAM
blocks in synthesis and hit the same two cases, so it was dropped.

Results
-------

.. list-table:: Before (068b513) and after (32817b4)
   :header-rows: 1

   * - Run
     - 068b513
     - 32817b4
   * - ``tb/unit/core/run.sh``, two queues in turn record by record
     - 1.374 cycles a record
     - 1.248 cycles a record
   * - same, reversed groups of four lines
     - 1.189
     - 1.189
   * - ``rate_two_queues_alternate`` (full-length)
     - 48.59 M records/s, 1,161.1 ns, a miss
     - 51.15 M records/s, 1,200.7 ns
   * - ``rate_last_late_two_queues``
     - 51.22 M records/s, 1,184.8 ns
     - 51.22 M records/s, 1,184.8 ns
   * - ``rate_last_late``
     - 51.22 M records/s, 1,204.6 ns
     - 51.22 M records/s, 1,204.6 ns
   * - ``rate_one_queue``
     - 51.79 M records/s, 1,708.0 ns
     - 51.79 M records/s, 1,708.0 ns
   * - ``rate_reversed``
     - 51.25 M records/s, 1,301.0 ns
     - 51.25 M records/s, 1,301.0 ns
   * - ``flow/ooc.sh coalescer_core``, speed 8, seeds 1, 2 and 3
     - 88.24, 95.55 and 85.11 MHz, 22,128 LUT4
     - 94.04, 84.45 and 91.51 MHz, 22,093 LUT4

The unit figures of 068b513 come from the testbench of 37c77b3 run on the
RTL of 068b513. The full-length figures of 068b513 are those of the
release run of d904978 (same design), except ``rate_two_queues_alternate``,
whose case was run on both commits. The out-of-context runs of both
commits were made with the same tools:

.. code-block:: text

   068b513 seed 1  core_clk  88.24  from output_fifo.newest_ram.cells.0.0 to output_fifo.wait_written_TRELLIS_FF_Q_13
   068b513 seed 2  core_clk  95.55  from store.far_head_ram.cells.0.1 to store.link_ram.a_addr_LUT4_Z_...
   068b513 seed 3  core_clk  85.11  from output_fifo.newest_ram.cells.0.0 to output_fifo.wait_written_TRELLIS_FF_Q_9
   32817b4 seed 1  core_clk  94.04  from pipe.s5_loop_mask_TRELLIS_FF_Q_2 to pipe.s5_kept_ctx_TRELLIS_FF_Q_91
   32817b4 seed 2  core_clk  84.45  from output_fifo.newest_ram.cells.0.0 to output_fifo.wait_written_TRELLIS_FF_Q_7
   32817b4 seed 3  core_clk  91.51  from output_fifo.newest_ram.cells.0.0 to output_fifo.wait_written_TRELLIS_FF_Q_12

The three seeds average 89.63 MHz at 068b513 and 90.00 MHz at 32817b4.
The spread between seeds (about 10 MHz) is larger than the difference, and none
of the slowest paths contains the command rules, which add 24 flip-flops
and remove 35 LUT4 in synthesis.

The short cases (``make -C tb`` on the RTL of 32817b4) give 102 passed and
8 failed, and the 8 are the listed misses, as in the fresh-clone ``make
ci`` at 2a14967, which has the design of 068b513:

.. code-block:: text

   102 passed, 8 failed
   summary: 8 failures are known misses, 0 are not

Not run
-------

Speed 7, seed 4 of the out-of-context run and the full-device place and
route were not run at 32817b4. The coalescer model was not changed or
run, because it holds records by its own scaled FIFO bound and not by the
RTL bound.
