Coalescer pipeline model
------------------------

The line coalescer is checked by a Murphi model, ``model/coalescer.m``,
before and while its RTL is written. The model follows the Line coalescer
section cycle by cycle. It has the six pipeline stages with both forwarding
loops, the context and line RAMs, the reorder store with its record chains,
far nodes and run marks, the store engine and its commands, the deferral
buffer and busy table, the two credit classes, a timeout flush and a
teardown. It contains only the stalls and bypasses that the section states,
plus the rules listed under Findings, which replace four rules of the
section that fail.

You run it with ``make model``, which translates it with rumur, compiles the
verifier with ``gcc -O2 -mcx16`` and runs it. The planted copies under
``model/broken`` are run with
``python3 model/broken/plant.py --run build/model/broken``, and every one of
them must fail with one of its own messages.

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
     - 2 entries
     - 1,024 entries
   * - Records per frame
     - 1
     - 1 to 4
   * - Early credits
     - 2, one free entry per general frame in flight
     - 6, four free entries per general frame in flight
   * - Command FIFO, deferral buffer
     - 8 and 8, issue held at 4 free places or fewer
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

The model starts in one of three scenarios, and rumur explores all three in
one run.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Records sent
     - Events
     - States
   * - ``STORE_AND_FAR``
     - queue 0: 6, queue 1: 2
     - none
     - 8,743,872
   * - ``TIMEOUT_RACE``
     - queue 0: 5, queue 1: 1
     - one timeout flush of either queue at any cycle
     - 5,873,288
   * - ``TEARDOWN``
     - queue 0: 6, queue 1: none
     - one teardown of queue 0 at any cycle
     - 5,267,945
   * - All
     -
     -
     - 19,885,105, 35,261,222 rules, 123 s on three threads

The run needs 4.6 GB and 3 minutes 16 seconds, including the C compile.
The same model with a store of 3 entries and ``IN_ORDER_RESERVE`` set to 1,
which exercises the in-order reserve, was also run once and found no error
in 19,979,357 states (133 s). That setting is not part of ``make model``.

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

Planted faults
~~~~~~~~~~~~~~

Every planted copy under ``model/broken`` is ``model/coalescer.m`` with one
change, made by ``plant.py``. The copies are committed with it, and
``plant.py --check`` fails when one is out of date. ``plant.py --run``
builds and checks every copy and fails unless each one stops with one of
the messages below. Which message comes first, and after how many states,
depends on the timing of the three threads, so the states column shows one
run. The first two copies are faults in the model itself, and the other
five put back a rule of the section (see Findings).

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Failures that count
     - States
   * - ``no_forward``
     - S3 ignores the context of the operation one ahead
     - image erases an entry that the host already holds, line in the loop
       belongs to another line
     - 58,328
   * - ``no_hold``
     - a record that meets a refill in S3 is classified, not deferred
     - refill installs a line outside the window, refill overwrites a
       window line in use
     - 7,357,343
   * - ``refill_at_leaving_line``
     - an advance to a leaving line sends its refill
     - refill installs a line outside the window
     - 13,951,835
   * - ``far_line_by_position``
     - a far image is classified by the position of its line
     - gather arrives for a window line that is not leaving, gather merges
       a slot that is not pending
     - 7,035,669
   * - ``in_order_stored``
     - an in-order record takes a store entry without a hold
     - store allocation found the free list empty
     - 3,262,541
   * - ``teardown_during_refill``
     - a teardown that meets a refill in S3 goes ahead
     - drained queues hold every accepted record once
     - 14,680,886
   * - ``strict_line_order``
     - every line image is checked in ring order
     - line images leave out of ring order
     - 8,992,886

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
  entries each, and holds records from 2 commands in the command FIFO. The
  model was not run again with either rule.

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
     - The oldest deferred operation is reissued only when its queue has no
       refill outstanding and no in-order hold, and no reissued operation is
       in S1 to S3.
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
