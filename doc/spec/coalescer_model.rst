Coalescer pipeline model
------------------------

The line coalescer is checked by a Murphi model, ``model/coalescer.m``,
before and while its RTL is written. The model follows the Line coalescer
section cycle by cycle. It has the six pipeline stages with both forwarding
loops, the context and line RAMs, the reorder store with its record chains,
far nodes and run marks, the far head and far tail tables, the store engine
with its commands and its cached and parked tail registers, the deferral
buffer and busy table, the two credit classes, a timeout flush and a
teardown. It contains only the stalls and bypasses that the section states,
plus the rules listed under Findings, which replace the rules of the
section that fail.

You run it with ``make model``, which translates it with rumur, compiles the
verifier with ``gcc -O2 -mcx16`` and runs it once for each scenario, as
``model/coalescer.runs`` lists them, with a limit of five minutes for each
run. The planted copies under ``model/broken`` are run with
``python3 model/broken/plant.py --run build/model/broken``, and every one of
them must fail with one of its own messages (see Planted faults).

Far tail
~~~~~~~~

The far tail table holds one word for each queue: the tail entry, the
element before the tail and its known bit. Every change of a far list
writes the word in the same step, as the Reorder store section lists them.
The store engine holds one cached and one parked tail set. Each set holds
its queue, the tail entry with its row, a bit that marks the row newer than
the link RAM, and the element before the tail with its row where it is
known.

A far record of the cached queue is decided from the cached set in the
step that takes it, with no table or link read. A far record of the parked
queue swaps the two sets first. A far record that the cached set cannot
decide drops it and takes the slow path, which reads the tail table and
the tail row and loads the cached set again after a new tail node, a
record chained to the tail node and a completed tail line. A refill or
teardown drops both sets before it starts. The stalls and bypasses of the
Store engine section appear in the model as follows.

.. list-table::
   :header-rows: 1

   * - Section
     - Model
   * - A far record at or beyond the cached tail is decided from the
       registers in the cycle after the take.
     - It is decided in one step, with no read of the tail table or the
       link RAM.
   * - A far record of the parked queue swaps the sets in one cycle.
     - The sets swap at once. A dropped cached row then waits for its
       write-back in the parked place.
   * - A far record of a third queue parks the cached set, after the
       parked row is written back if it is newer.
     - Modelled, but never taken with two queues.
   * - A dropped row that is newer than the link RAM is written back once
       the reader is idle, and every state that reads a far list waits for
       it.
     - It is written back at the end of the first cycle in which the engine
       takes no step, the cached set first. A slow path, refill and
       teardown wait for it, while gathers, store-outs and decisions at a
       cached tail go ahead.
   * - The slow path reads the tables in the second cycle after the take,
       when every write of the command before has landed.
     - It reads them in the step that takes the command, after every write
       of the step before.
   * - The link write of a fast decision waits for a cycle without a read,
       and the next decision and a reader job wait for it.
     - Not modelled as cycles. The engine makes each step in one rule, so
       the write lands before the next step.

Refill and re-issue
~~~~~~~~~~~~~~~~~~~

The context of the model holds the far gap of the Line advance section,
scaled to its window of one line. An advance sends a refill when the gap
falls to 1 or less, and the refill carries the gather of the new open
line. While a refill is outstanding, S3 defers a record of a line at the
gap or beyond, a far or stale record and a record that would complete the
open line, and it classifies every other record of the queue. The WF sets
the gap to the distance of the element at which the refill stopped.

The deferral buffer keeps a re-issued operation until it has passed S3.
Each deferred operation keeps whether its queue had a refill outstanding
when S3 deferred it, and the WF of the queue clears it. The model re-issues
the oldest operation that is not in flight in any cycle in which it no
longer waits for that refill and its queue does not wait for its open
line, so it covers the RTL, which re-issues every other cycle. A refill
that starts after the deferral is met in S3 like a new record. An operation that S3
defers again keeps its place, and the re-issued operations behind it leave
the pipeline in that cycle and wait to be re-issued, as the epoch bit
makes them change nothing in the RTL. A record is deferred behind the
operations of its queue in the buffer that are not in flight. Engine
operations issue whenever they are ready, where the RTL holds them while
re-issued records are in flight.

Size
~~~~

The model is cut down to the smallest size at which the requests still
collide. Every figure below replaces the full-size one in the Line coalescer
section, and the rules of the section are scaled with it (a window line is
leaving when both of its slots are set, and a far line is one at distance 2
or more).

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Full size
   * - Queues
     - 2
     - 2,048
   * - Slots per line
     - 2
     - 4
   * - Ring
     - 8 entries (k = 3), index modulo 16, line modulo 8
     - 64 to 32,768 entries
   * - Window
     - 1 line, far lines from distance 2
     - 7 lines, far lines from distance 8
   * - Reorder store
     - 2 entries, 3 in ``FAR_TAIL`` and ``FAR_PARK``
     - 1,024 entries
   * - Tail registers of the store engine
     - one cached and one parked set
     - the same
   * - Records per frame
     - 1
     - 1 to 4
   * - Early credits
     - 2, one free entry per general frame in flight
     - 6, four free entries per general frame in flight
   * - Command FIFO, deferral buffer
     - 8 and 8, records and flushes held at 4 free places or fewer in
       either, deferred records at 4 or fewer in the command FIFO
     - 8 and 16
   * - Store engine
     - a command finishes at any cycle from the fourth after its S3
     - fixed cycle counts per command

Queue 0 opens on line 7, the last line of lap 1, so that its records cross
the ring wrap into lap 0 (indices 14, 15, 0, 1, 2, 3). Queue 1 opens on
line 4 with slot 0 (index 8) already merged, so that its next two records
(9 and 10) can reach the store. The ASIC sends the records of each queue in
any order and at any cycle. It marks a frame in order when every lower index
of the queue has been sent, and spends an early credit on each frame that is
not in order. The device grants an early credit in the first cycle in which
the store allows it.

In ``FAR_TAIL`` queue 0 opens on line 6 with slot 0 (index 12) already
merged, and the store has 3 entries. Its far lines 0 and 1 lie across the
ring wrap, and its records 0 to 3 can make a node of each, append the
second node behind the first at the cached tail, insert the first before
the second, complete a line by a walk or at the cached tail, and join the
tail line into the run before it. The refill that opens line 7 takes line
0 into the window and leaves line 1 as the tail with nothing before it.

In ``FAR_PARK`` both queues open with slot 0 merged and their window line
already written from the store (queue 0: 14 merged, 0 and 1 at the host;
queue 1: 8 merged, 10 and 11 at the host), and the store has 3 entries.
Queue 0 sends 15, 2 and 3, and queue 1 sends 9 and 12, so that the far
line of each queue can be cached, parked while the other queue's far
record takes the slow path, and swapped back, and a refill drops both
sets.

The model has five scenarios, each a start state. ``make model`` checks
each scenario in a run of its own, with ``RUN_SCENARIO`` set by the sed
script in ``model/coalescer.runs``, and stops a run that takes more than
five minutes. A run with ``RUN_SCENARIO`` at 0 explores all of them at
once and is not part of ``make model``. The figures below are from
``make model`` at 4cb1b77 with the default three verifier threads.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Records sent
     - Events
     - States
     - Time
   * - ``STORE_AND_FAR``
     - queue 0: 6, queue 1: 2
     - none
     - 10,993,944
     - 98 s
   * - ``TIMEOUT_RACE``
     - queue 0: 5, queue 1: 1
     - one timeout flush of either queue at any cycle
     - 6,140,911
     - 60 s
   * - ``TEARDOWN``
     - queue 0: 6, queue 1: none
     - one teardown of queue 0 at any cycle
     - 5,617,923
     - 40 s
   * - ``FAR_TAIL``
     - queue 0: 7, queue 1: none
     - none
     - 8,305,172
     - 72 s
   * - ``FAR_PARK``
     - queue 0: 3, queue 1: 2
     - none
     - 274,335
     - 3 s

The whole ``make model`` run, with the link model (2,603,996 states in
98 s) and a C compile of about a minute for each run, took about 14
minutes. The model of 062e4b9, before the far tail was added, with a
store of 3 entries and ``IN_ORDER_RESERVE`` set to 1 (which exercises the
in-order reserve), found no error in 19,979,357 states (133 s). That
setting is not part of ``make model``.

Checks
~~~~~~

A failing check stops the run with its message. The host side of the model
receives every output item at S5, in order, since the write scheduler and
the transmit link keep that order.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No merge overwrites a filled slot. A record is never rejected as
       stale or duplicate, since the ASIC sends each record once. A store
       allocation never finds the free list empty. No entry is returned
       twice, and a drained store is empty. Once the model is drained,
       every accepted record is at the host or waits in the open line of
       its queue.
   * - Data
     - Every slot of an image holds the record of its own ring position, and
       only accepted records reach the host. An empty slot carries the lap
       bit of its line (the previous lap's phase). No image erases an entry
       that the host already holds. The line that enters S4 belongs to the
       open line that S3 saw, so a wrong forwarding select is caught at once.
   * - Order
     - Every item carries a written index that never moves backwards, never
       passes the records sent, and never passes an entry that the host
       does not yet hold. Images of the open line leave in ring order. An
       image from the store never lies behind the written index.
   * - Far tail
     - A far list element is never read from the link RAM while a tail
       register holds a newer row of it, and no entry has two newer rows.
       While a far list is not empty, its tail table word names its last
       element and, where it is marked known, the element before it. A
       valid tail register set names the last element of its queue's list,
       holds the row of the link RAM unless it is marked newer, and holds
       the element before the tail with its row where it is known. No two
       valid sets belong to one queue, and every far node that a refill,
       teardown or completed line reads still holds its record.
   * - Deadlock
     - No state is reached in which records or operations wait and no rule
       can change anything. The state in which everything is drained starts
       the run again, so it is not reported.

The deadlock check is rumur's default stuttering check, so the run must not
be made with ``--deadlock-detection off``. Every operation of the model is
finite and the engine can always finish its next command, so a run that
never drains ends in such a state. A cycle of states that never drains
(a livelock) would not be reported. The model has no liveness property,
because rumur needed about 48 s per million states to prove one, eight
times the safety run.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* SECDED, poisoned lines and the ECC events.
* Register operations other than teardown: status reads, init with its
  purge, and the register flush (which takes the same path as the timeout
  flush). Queues start initialised and are not enabled again after a
  teardown.
* Record check errors other than a disabled queue (ring size and index
  range), events, counters and the ``qcnt`` outputs.
* The output queue with its reserved places, the event queues and the
  busy table capacity. Only the command FIFO and deferral buffer bounds
  gate issue.
* The teardown job and the flush pacing. The model runs a teardown in the
  command order, so the stored lines of queue 0 never leave after a later
  command of queue 1. The job changes only that order, because no command
  of a queue follows its teardown.
* Frame credits, the receive FIFO and frames of more than one record, so the
  counting of held frame ends is exercised only for single records.
* Record chains longer than one record. With two-slot lines a window line
  holds at most one stored record and a far node none besides its own.
* The engine cycle counts. A command may finish at any cycle from the fourth
  after its S3, which covers the full-size counts and any backlog of other
  queues.
* The free list order. The model takes the lowest free entry.
* A far record of a third queue. With two queues, the write-back of a
  newer parked row before the cached set is parked is modelled but never
  taken.
* Chaining a record to a tail node without completing its line, for the
  same reason as the longer record chains above.
* The cycles within a far insert: the link write of a fast decision and
  the wait for it, and the tail read in the second cycle after the take.
  The engine makes each step in one rule, so every write of a step lands
  before the next step, as the waits of the section make it land in the
  RTL.
* The reader's overlap with the next command. A dropped tail row is
  written back at the end of the first cycle in which the engine takes no
  step, and a far list read waits for it.

Planted faults
~~~~~~~~~~~~~~

Every planted copy under ``model/broken`` is ``model/coalescer.m`` with one
change, made by ``plant.py``. The copies are committed with it, and
``plant.py --check`` fails when one is out of date. ``plant.py --run``
builds and checks every copy and fails unless each one stops with one of
the messages below. Which message comes first, and after how many states,
depends on the timing of the threads and on the scenarios run, so the
states column shows one run. The first two copies are faults in the model
itself, and the next five put back a rule of the section (see Findings).
The next six break a rule of the far tail or put back the deferral bound on
reissue, and the last three break the far gap, the refill deferral and the
rewind of the deferral buffer. The states are from ``plant.py --run build/model/broken --threads
1 --scenario N`` at 83d2892, which checks scenario N alone: 4
(``FAR_TAIL``) for the six copies from ``no_write_back_wait`` to
``deferral_bound_on_reissue`` except ``park_drops_newer_row`` (5,
``FAR_PARK``), 3 (``TEARDOWN``) for ``teardown_during_refill``, and 1
(``STORE_AND_FAR``) for the others. The rows of ``no_hold``,
``deferral_bound_on_reissue`` and the last three come from 3898d0a,
with the same scenarios and 4 for the last three. At 4cb1b77, where a
deferred operation waits only for the refill outstanding at its deferral,
``no_hold``, ``deferral_bound_on_reissue``, ``refill_misses_window`` and
``reissue_without_rewind`` were run again on scenario 4 with three
threads and each was caught with one of its messages (38,622, 1,613,362,
104,901 and 1,435,048 states). The other copies were not run again.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Failures that count
     - States
   * - ``no_forward``
     - S3 ignores the context of the operation one ahead
     - image erases an entry that the host already holds, line in the loop
       belongs to another line, empty slot of the open line has the wrong
       phase
     - 49,489
   * - ``no_hold``
     - a record that meets a refill in S3 is classified, not deferred
     - refill installs a line outside the window, refill overwrites a
       window line in use
     - 4,695,605
   * - ``refill_at_leaving_line``
     - an advance to a leaving line sends its refill
     - refill installs a line outside the window
     - 7,971,124
   * - ``far_line_by_position``
     - a far image is classified by the position of its line
     - gather arrives for a window line that is not leaving, gather merges
       a slot that is not pending
     - 3,927,617
   * - ``in_order_stored``
     - an in-order record takes a store entry without a hold
     - store allocation found the free list empty
     - 1,069,185
   * - ``teardown_during_refill``
     - a teardown that meets a refill in S3 goes ahead
     - drained queues hold every accepted record once
     - 5,276,203
   * - ``strict_line_order``
     - every line image is checked in ring order
     - line images leave out of ring order
     - 4,932,979
   * - ``no_write_back_wait``
     - a far list is read while a dropped tail row waits for its
       write-back
     - far list read misses a newer tail row
     - 498,135
   * - ``refill_keeps_before``
     - a refill that takes every element ahead of the tail leaves the
       element before the tail in the table
     - far tail table names the tail of its list
     - 1,261,922
   * - ``join_keeps_tail``
     - a join at the cached tail leaves the tail table
     - far tail table names the tail of its list
     - 3,179,228
   * - ``park_drops_newer_row``
     - parking the cached set forgets a row newer than the link RAM
     - far node holds no record
     - 203,099
   * - ``insert_keeps_before``
     - a node inserted before the tail leaves the element before the tail
       known
     - far tail table names the tail of its list
     - 335,113
   * - ``deferral_bound_on_reissue``
     - deferred records are held by the deferral bound
     - deadlock
     - 6,112,802
   * - ``gap_not_lowered``
     - a far record leaves the far gap above its own line
     - refill overwrites a window line in use, refill installs a line
       outside the window, far node at an open line with stored records
     - 4,796,310
   * - ``refill_misses_window``
     - a record of a line at the far gap or beyond is classified during a
       refill
     - refill overwrites a window line in use, refill installs a line
       outside the window
     - 1,455,645
   * - ``reissue_without_rewind``
     - the re-issued operations behind one deferred again stay in the
       pipeline
     - re-issued operation passes out of order, re-issued operation is not
       the head of the deferral buffer
     - 5,555,246

Findings
~~~~~~~~

Each finding below fails in the section as written. The rule that the
model uses instead is flagged in ``model/coalescer.m`` with a comment, and
the planted copy named in the last line puts the section's rule back and
fails with the message given. Each finding is also a testbench case. The
model sequence gives the indices in the order in which the ASIC sends them,
with the model's ring and window. The full-size sequence is for a ring of
64 or more entries that opens at index 0, and its records go back to back
unless a gap is stated.

**coal_cex_refill_at_leaving_line.** An advance that stops at a leaving line
sends a refill based on that line. The store-out of the leaving line then
completes it and advances the queue again before the window fill arrives,
so the window fill installs its nodes against a line that is no longer
open, and a far record lands in the wrong line or at the open line.

* Model: queue 0 sends 0, 1 (general, line 0 leaves from the store), 14, 2
  (general, far line 1), 15. The window fill puts line 1 into the window of
  line 0 while line 1 is open. Message "refill installs a line outside the
  window".
* Full size: 4, 5, 6, 7 (general), 32 (general, far line 8), 0, 1, 2, 3,
  then 8 to 31 and 33 to 35. Index 32 must reach ring position 32 exactly
  once.
* Rule used: an advance that stops at a leaving line sets ``refill`` and
  enters the queue in the busy table, but sends no refill command. The
  advance that the store-out makes sends it, based on the right line.
* Planted copy: ``refill_at_leaving_line``.

**coal_cex_far_line_meets_advance.** A far line that completes in the far
list sends its image as a GM. The queue can advance to that line, or bring
it into the window, before the GM reaches S3. The section then treats the
GM as a gather of the open line (whose slots are not pending) or as a
leaving window line (whose mask is empty).

* Model: queue 0 sends 14, 0, 1 (general, line 0 leaves from the store and
  is written), 2, 3 (general, line 1 completes in the far list), 15. The
  advance skips line 0 and opens line 1 while its far image is on its way
  (message "gather merges a slot that is not pending"). If queue 0 sends
  only 2, 3, 14, 15, the advance moves one line and the GM finds line 1 in
  the window with an empty mask (message "gather arrives for a window line
  that is not leaving", which the planted copy reports first).
* Full size: 4 to 31 (general, lines 1 to 7 leave from the store), 32 to 35
  (general, line 8 completes in the far list), then 0, 1, 2, 3 directly
  after 35. The queue must go on at line 9, with line 8 written once.
* Rule used: the engine marks a GM from a far insert, and S3 sends it as a
  far image wherever the open line has moved, without touching the
  context. The refill that follows finds the line as a run and moves the
  open line past it.
* Planted copy: ``far_line_by_position``.

**coal_cex_inorder_takes_entry.** An in-order record takes a store entry
when its open line waits for a gather or store-out, because every lower
index is already placed and the record falls into the next line. Early
credits do not cover it, so a general frame whose credit was granted finds
the store empty and its record is rejected with ``0x01`` detail 1. The
section claims that in-order records take no entries beyond the early
credits, and that is false.

* Model: queue 0 sends 14, 0 (general), 15, 1, 2 (in order, into line 1
  while line 0 waits for its gather), then queue 1 sends 10 (general).
  Message "store allocation found the free list empty".
* Full size: keep the six early credits granted and unused while other
  queues fill the store to the early credit limit. Queue A then sends 0, 5
  (general), 1, 2, 3, 4, 6, 7, 8, 9, 10, and the held credits are spent on
  general frames of early records. No record may be rejected with ``0x01``
  detail 1.
* Rule used: an in-order record that needs a store entry goes to the
  deferral buffer, and its queue stays busy until a GM of its open line
  has passed S3. ``IN_ORDER_RESERVE`` entries (0 in the model) may be kept
  for such records, and early credits are then granted only from the
  entries beyond the reserve. This holds a queue for one gather in the
  swapped pattern of the cycle table, so the 1.25 cycles per record there
  hold only if the reserve covers the records of one gather latency.
* Planted copy: ``in_order_stored``.
* The RTL follows a different form of the rule: it defers such a record
  while ``store_used`` is 896 or more and its open line has records
  pending, which keeps 128 entries for the at most 31 early credits of 4
  entries each, and holds records by the command FIFO rules of Line
  coalescer, Operations and issue. The model was not run again with either
  rule.

**coal_cex_teardown_meets_refill.** A teardown waits at the entry only while
its queue is in the busy table. A teardown issued in the cycle before an
advance reaches S3 meets the refill in S3, takes the window state without
the nodes that the refill is moving, and the engine runs the teardown
after the refill has taken those nodes out of the far list. Their records
are never sent and their entries are never returned.

* Model: queue 0 sends 3 (general, far line 1), 0 (general), 14, 15, and
  the teardown is issued between 15 and the advance that 15 makes. Message
  "drained queues hold every accepted record once".
* Full size: 32 (general, far line 8), 0, 1, 2, 3, with a teardown of the
  queue issued one or two cycles after 3. Line 8 must leave as a partial
  image with index 32. The timing needs a unit testbench that drives
  ``flush_kind`` 2 directly.
* Rule used: a teardown that finds ``refill`` set in S3 goes to the deferral
  buffer and is reissued behind the refill, like a record.
* Planted copy: ``teardown_during_refill``.

**coal_cex_store_line_order.** The Interface section states that lines of
one queue leave in ring order. The Line coalescer section sends a line that
completes in the store at once, ahead of the open line, and says that only
the written index orders the writebacks. The two contradict each other.

* Model: queue 0 sends 0, 1 (general), 14, 15. Line 0 leaves before line 7.
  Message "line images leave out of ring order".
* Full size: 4, 5, 6, 7 (general), then 0, 1, 2, 3. The line 1 image
  precedes the line 0 image on the wire, and the writeback after it covers
  neither.
* Rule used: the model checks the coalescer rule. Images of the open line
  leave in ring order, and an image from the store never lies behind the
  written index. Holding store lines back for ring order would bring back
  the burst of the hole release, so the Interface statement needs to be
  narrowed to images of the open line.
* Planted copy: ``strict_line_order``.

**coal_cex_deferral_full.** The Operations and issue section applies the
space rules of the record stream to deferred records, and one of those
rules holds records while the deferral buffer holds 3 records or more.
Once the buffer holds that many, no deferred record is reissued, so the
buffer never drains and its queue stops for good.

* Model (``FAR_TAIL``): queue 0 sends 14 (general, stored in line 7), 13
  (line 6 completes, line 7 waits for its gather), 15, 0, 1, 2 and 3. The
  in-order record 0 needs a store entry and is held for the gather, and 1,
  2 and 3 are deferred behind it. The gather completes line 7, and the four
  deferred records then wait for a bound that only their own reissue can
  lower. Message "deadlock".
* Full size: a queue with far records at 32, 36, ..., 60 receives 0 to 31
  back to back, so that every advance onto lines 1 to 8 starts a
  refill and the records behind it fill the deferral buffer. Every record
  must land. At c38633d, ``coal_cex_deferral_full`` sends one record a
  frame and passes (64 records at 6.18 M records/s, worst line
  1,245.3 ns). ``coal_cex_deferral_full_back_to_back`` sends four records
  a frame, lands every record and misses the line latency at 3,549.2 ns,
  because every advance waits for its refill (Design review, row 121). It
  is listed in ``tb/known_misses.txt``. The testbench does not show how
  many records the deferral buffer held in either run.
* Rule used: deferred records are held only by the command FIFO bound.
  The RTL already holds them only by the output queue, event queue and
  command FIFO bounds (``ready_defer``), and the section now says so.
* Planted copy: ``deferral_bound_on_reissue``.

The far tail table, the tail registers and their waits as the Store engine
and Reorder store sections state them passed every check. No far tail
finding fails in the section as written.

Other observations
~~~~~~~~~~~~~~~~~~

The points below were found while the model was written. The model does not
reach them at its size, so no counterexample backs them.

* The issue bound for the command FIFO keeps 4 places for the operations in
  S1 to S4, one each. An advance sends two commands (a gather and a
  refill), and operations of the store engine issue without the bound, so
  four advancing operations in a row can overflow the FIFO. The bound must
  count two places per operation, or the refill must wait in the busy
  table instead of the FIFO.
* The section says that an operation misses the writes of the four
  operations ahead of it. That holds for the context. The line is written
  in S5, so the line of the fifth operation ahead is also missed, as the
  forwarding table already shows.
* With the hold of in-order records, the swapped pattern of the cycle table
  (0, 1, 2, 4, 3, 5, 6, 8, 7, 9, ...) holds its queue once per line for the
  rest of a gather, because record 9 is in order and falls into line 2
  while line 1 waits. The 1.25 cycles per record of that row need an
  in-order reserve of at least the records issued during one gather.

Decisions
~~~~~~~~~

The section leaves the points below open. The model takes the reading in
the right-hand column, and the RTL should do the same.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading in the model
   * - Forwarded line of an advancing operation
     - The registered S4 result of every operation is the line that it
       writes. For an advancing operation that is the empty line of the new
       open line, not its full image, also for the older sources two to
       five ahead.
   * - Distance precompute in S2
     - S3 classifies against the open line after the operation one ahead,
       so n is the change of the open line that operation made, whether by
       an advance or by a refill that jumped a run.
   * - Re-issue of deferred operations
     - The oldest deferred operation is reissued only when the refill of
       its queue that was outstanding at its deferral has landed and its
       queue has no in-order hold, and no reissued operation is in S1 to
       S3. Of the space bounds, only that of the command FIFO
       holds it (see ``coal_cex_deferral_full``).
   * - Window fill install
     - A WF installs each popped node at the window line of its own line
       number, counted from the open line in S3. It may mark a line written
       that a far image has already marked written.
   * - Run that starts inside the window
     - Its lines within the window become written lines, and if it runs
       past the window its mark stays in the far list with its first line
       moved to the first far line.
   * - ``far`` bit
     - The WF carries whether the far list is empty after the refill, and
       clears ``far`` if it is.
   * - Advance during a teardown
     - A GM that completes the open line after the teardown has passed S3
       sends it as a full image and advances the open line, but sends no
       gather or refill, since the teardown command covers every stored
       line. A TL may therefore find its line at the open line.
   * - Early credit grant
     - A credit is granted in any cycle in which the entries outside the
       in-order reserve cover every general frame in flight plus the new
       one. A frame is in flight from the grant until its frame end.
   * - Records behind a deferred record of their queue
     - S3 defers a record while a record of its queue waits in the deferral
       buffer or is reissued and not yet past S3, as the classification
       table states. Records still in S1 and S2 when the first one is
       deferred would otherwise pass it.
   * - Far tail table word of an empty list
     - left unknown, since it is trusted only while the far head is not
       NONE and no rule reads it then
   * - Tail registers after the slow path
     - The cached set is loaded after a new tail node, a record chained to
       the tail node and a completed tail line, also when a walk completed
       it. The element before the tail is known after a new tail node and
       after the load for a completing record, and not otherwise.

Rules in the RTL
~~~~~~~~~~~~~~~~

The RTL takes three of the model's rules as they are and two in another
form. The RTL has one stage more than the model, and its context stage is
S4. The model was not run again with the RTL forms.

.. list-table::
   :header-rows: 1

   * - Rule of the model
     - RTL
   * - An advance that stops at a leaving line sends no refill command
     - as in the model. The refill is counted once, at the first advance,
       and the advance that the store-out makes sends the command.
   * - The engine marks a GM from a far insert, and S3 sends it as a far
       image without touching the context
     - as in the model, with the mark in the GM's auxiliary field.
   * - The oldest deferred operation is reissued only when its queue has no
       refill outstanding
     - as in the model, with a table of 4 refilling queues. With more
       refills open, no deferred record is reissued until none is.
   * - A record or flush of a busy queue waits at the entry
     - a record of a busy queue is issued and deferred in S4 instead,
       because the entry is one stream and a record held there would stop
       every queue behind it. A queue is busy while its refill is
       outstanding or while a record of it is deferred or reissued and not
       yet past S4. Records are held only while the deferral buffer holds 3
       records or more.
   * - A teardown that finds ``refill`` set in S3 is deferred
     - a flush or teardown is issued only into an empty S1 to S4 with no
       refill outstanding or starting, and records are held while it waits,
       so a teardown never finds ``refill`` set.

The store engine (``store_engine`` at 062e4b9) differs from the section in
four points of the far tail, listed below (Design review, row 129). The
model follows the section, and it was not run with the RTL forms. In each
of them the RTL keeps a set empty or a row unwritten for longer, so a far
record takes the slow path or waits a cycle more.

.. list-table::
   :header-rows: 1

   * - Section
     - RTL
   * - The slow path loads the cached set again when its result is a
       completed tail line.
     - A walk that completes the tail line (the element before it not
       known) joins the runs and leaves both sets empty, so the next far
       record of the queue reads the tail again (7 engine cycles, not 2).
   * - A far record of the parked queue swaps the two sets in one cycle.
     - The swap waits until a dropped cached row has been written back.
   * - A dropped row is written back once the reader is idle.
     - It is also not written back in a cycle of a decision at the cached
       tail.
   * - The slow path loads the cached set when it chains a record to the
       tail node, and says nothing of the element before the tail.
     - The set is loaded with the element before the tail not known,
       although the tail table may hold it.
