Full-size place and route, grade 8, commit 0aab306
==================================================

Commit 0aab306 is the design of e1bcf02 with the job description of the
store engine loaded whenever no job waits for the reader, and with every
read of the queue counters registered before the counter banks. The runs
below used a copy of it with the defer FIFO of the coalescer in LUT RAM
(``FLOPS(0)``, the change of 68372fd, not committed in this form). That
netlist has 30,661 LUT4 cells after synthesis, 42,253 after packing,
28,044 flip-flops and 172 DP16KD. Every run used ``make pnr HEATMAP=1
THREADS=1``, four seeds side by side.

Cause and fix
-------------

At e1bcf02 the ``core_clk`` path of seed 4 ended at the clock enables of
``job_desc``, which were driven by the state's decision to start a job
(``fsm_ready``, ``reader_idle`` and the command checks). The description
is only read when a job starts in the reader, so it now loads from a
description chosen by the state in every cycle in which ``job_valid`` is
low or the reader takes the job. The coalescer unit testbench passes with
the change and fails when the enable is cut to ``rd_start`` alone or to
``~job_valid`` alone. The job description is not on any limiting path of
the runs below.

With the coalescer band from Y11 to Y81, seed 4 routed and seeds 1 to 3
diverged. The defer FIFO no longer led the overused nets. The overuse was
spread over many coalescer nets, and on all three seeds it lay in the
upper part of the band, next to EBR row 22:

.. code-block:: text

   report: congestion at router2 iteration 42                (seed 1)
     446 nets on overused wires, the most congested:
          6  core.store.free_push_LUT4_Z_C[2]
          5  core.store.eop_push_LUT4_B_Z
          5  core.pipe.line_ram_data[277]
     overuse 608 on 243 tiles, peak 12 at X70/Y25
     80% of the overuse within X51 to X76, Y17 to Y33
   report: congestion at router2 iteration 29                (seed 2)
     overuse 942 on 346 tiles, peak 10 at X52/Y26
     80% of the overuse within X41 to X76, Y18 to Y42
   report: congestion at router2 iteration 51                (seed 3)
     overuse 488 on 187 tiles, peak 10 at X56/Y23
     80% of the overuse within X45 to X68, Y16 to Y31

The control block, the CPU and the bus bridge have no region and sit
near their pins on the top edge (the bus bridge at X32/Y9 in the heap
run of 68372fd), so they compete with the coalescer for the rows above
Y22, while the coalescer RAMs of row 22 draw their line buses into the
same rows. The band was therefore moved down to Y23 to Y93, which has
the same 6,072 tiles, and the coalescer RAMs to rows 46, 70 and 82. Row
22 now holds the other RAMs, next to the control logic, so the queue
counter RAMs can sit near the bus bridge. With that floorplan all four
seeds routed.

Results
-------

.. list-table:: Runs of 0aab306 with the defer FIFO in LUT RAM, grade 8, Fmax in MHz
   :header-rows: 1

   * - Band, seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - Y11 to Y81, 1
     - least overuse 304 wires at iteration 42, 1,184 at 62, stopped
     - not routed
     -
     -
     -
     -
   * - Y11 to Y81, 2
     - least overuse 471 wires at iteration 29, 1,558 at 57, stopped
     - not routed
     -
     -
     -
     -
   * - Y11 to Y81, 3
     - least overuse 244 wires at iteration 51, 1,470 at 74, stopped
     - not routed
     -
     -
     -
     -
   * - Y11 to Y81, 4
     - routed at iteration 98
     - 73.53 fail
     - 110.01 fail
     - 171.47
     - 69.63
     - 154.97
   * - Y23 to Y93, 1
     - routed at iteration 80
     - 66.09 fail
     - 140.43
     - 175.75
     - 72.74
     - 156.15
   * - Y23 to Y93, 2
     - routed at iteration 88
     - 65.34 fail
     - 148.72
     - 187.69
     - 70.53
     - 160.31
   * - Y23 to Y93, 3
     - routed at iteration 90
     - 62.87 fail
     - 153.26
     - 174.92
     - 64.77
     - 153.85
   * - Y23 to Y93, 4
     - routed at iteration 129
     - 60.93 fail
     - 141.36
     - 206.36
     - 74.11
     - 157.06

No routed run listed a hold violation. The longest clock crossings were
6.66 ns (Y11 band, seed 4) and 5.49, 4.93, 5.58 and 6.19 ns (Y23 band,
seeds 1 to 4), against the 8 ns bound.

The limiting ``core_clk`` paths are these:

.. list-table::
   :header-rows: 1

   * - Run
     - Path
     - Unit
   * - Y11, seed 4
     - coalescer output FIFO read pointer, through the scheduler's table
       write, to the clock enable of ``sched.item_next`` (a last net of
       5.30 ns from X88/Y49 to X102/Y25)
     - write scheduler
   * - Y23, seeds 1 and 2
     - receive FIFO RAM output (4.26 ns clock to output), the record
       valid, the coalescer's ready and back to the RAM's read enable
       (X10/Y70 to X52/Y37 and back to X15/Y82)
     - receive reader
   * - Y23, seed 3
     - the same scheduler path as seed 4 with the Y11 band
     - write scheduler
   * - Y23, seed 4
     - coalescer pipeline, ``s4`` through the context select and the
       order wait into ``s5_ctx`` (2.02 ns of logic, 14.40 ns of routing)
     - coalescer pipeline

The ``rx_clk`` path of seed 4 with the Y11 band stays inside the framer,
with a first net of 4.66 ns between X13/Y48 and X13/Y44 that router2
took around the strip. No other run came near it.

.. list-table:: Before and after, grade 8
   :header-rows: 1

   * - Netlist and floorplan
     - Routed seeds of 1 to 4
     - Best ``core_clk``
   * - e1bcf02, band Y11 to Y81
     - 4
     - 69.03 (seed 4)
   * - 0aab306 with the defer FIFO in LUT RAM, band Y11 to Y81
     - 4
     - 73.53 (seed 4)
   * - 0aab306 with the defer FIFO in LUT RAM, band Y23 to Y93
     - 1, 2, 3, 4
     - 66.09 (seed 1)

The picture ``pnr_s8_0aab306_placement.png`` shows seed 4 with the band
from Y11.

.. image:: pnr_s8_0aab306_placement.png

What failed or went unchecked
-----------------------------

``core_clk`` misses 75 MHz on every routed run, so ``make pnr`` fails.
The congestion maps of seeds 1 to 3 name no single net, so the cause
given above is the position of the overuse, not a net. The placement of
the cells without a region was not read cell by cell. The runs used a copy
of the defer FIFO change, and the committed deferral buffer that
replaced it (d7f8ebc, with its head in a register) was run only in the
next record. Grade 7 was not run.
