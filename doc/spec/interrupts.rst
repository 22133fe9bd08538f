Timeout flush and interrupt vectors
-----------------------------------

The interrupt unit (``intr_unit``) sends the open line of a queue that has
waited too long, and turns index writebacks into interrupt messages on 256
vectors with moderation. Its timeout part watches the open line of every
queue, scans the deadlines and sends flush requests of kind 0 to the line
coalescer. Its vector part counts the writebacks that the write scheduler
hands to the transmit link and raises the messages that the scheduler
sends. Everything runs in ``core_clk``. Both parts share a microsecond
tick (75 core cycles) and a 17-bit microsecond count, called *now* below.

.. list-table::
   :header-rows: 1

   * - Block
     - Storage
     - Job
   * - timeout values
     - 2,048 x 16 (2 EBR)
     - copy of ``Q_TIMEOUT``, read when a queue is armed
   * - armed flags
     - 2,048 x 1 (1 EBR)
     - whether the open line of each queue waits for a timeout
   * - deadlines
     - 1,024 x 2 x 18 (2 EBR)
     - armed flag and deadline of each queue, two queues per word
   * - vectors
     - 256 x 70 (2 EBR)
     - moderation settings and count state of each vector
   * - messages
     - 256 x 19 (1 EBR)
     - vectors whose message waits for the write scheduler

Timeout flush
~~~~~~~~~~~~~

A queue is *armed* while its open line holds an entry that no line image
has carried yet. The coalescer reports every change of that state on the
line event stream (``line_event_valid``, ``line_event_queue``,
``line_event_waiting``), one event per operation, in the order in which
the operations leave S4. The event comes from the S5 registers and leaves
the coalescer three cycles after S4.

.. list-table::
   :header-rows: 1

   * - Operation in S4
     - ``line_event_waiting``
   * - a record or a gathered line merged into the open line, which stays
       open
     - 1
   * - an image of the open line (partial, or full with an advance)
     - 0
   * - any flush (timeout, register or teardown) and any init
     - 0
   * - every other operation
     - no event

A waiting event for a queue that is not armed arms it, with the deadline
*now* + ``Q_TIMEOUT`` + 1. A waiting event for an armed queue keeps the
deadline, so the timeout runs from the oldest entry that no image carried.
An event with ``line_event_waiting`` low disarms the queue. A waiting event
does not arm a queue whose ``Q_TIMEOUT`` is 0. The unit keeps its own copy
of ``Q_TIMEOUT``, written when the register bus writes the register, and a
new value takes effect at the next arming. The armed flags are read and
written at one event per cycle, with the three writes still on their way
forwarded, and every change is also written to the deadline RAM.

A scan reads the deadline RAM on its second port, one word of two queues
per cycle, so it passes every queue once in 1,024 cycles (13.65 us). A
queue is due when it is armed and *now* minus its deadline, taken modulo
2^17, is below 2^16. A queue that the event side writes in the cycle of the
read or in the two cycles after it is skipped in that pass, because such
a write is an arming with a deadline ahead or a disarming, and the read
may show the old word.

The scan hands a due word to the flush issuer and stops until the issuer
has taken it. The issuer sends the due queues of the word one after the
other:

1. It raises ``flush_want`` to the credit unit of the receive link once
   51 core cycles have passed since its last flush was taken by the
   coalescer, and waits for ``flush_grant`` (see Credits and latency,
   Timeout flush charge).
2. Once the grant has come and 75 core cycles (1 us) have passed since
   the last flush was taken, it offers the flush request (``flush_valid``,
   kind 0) until the coalescer takes it. The coalescer holds records from
   then until the pipeline is empty, and issues the flush behind every
   record taken before.

The flush sends the open line as a partial image if it holds at least one
merged slot and is not complete (see Line coalescer, Flush, teardown and
init). Its image moves the written index, so a writeback follows in the
usual way. Its line event disarms the queue, and the next record that
merges into the open line arms it again. A timeout flush reports no
completion to the queue configuration, so it never clears
``Q_CONTROL[9]``.

Timeout error
~~~~~~~~~~~~~

Let an entry merge into an open line that has no waiting entry at time a,
in microsecond m of *now*. Its line leaves by the timeout no sooner than T
(``Q_TIMEOUT``) after a, and the latest time is the sum below.

.. list-table::
   :header-rows: 1

   * - Step
     - Longest time
   * - merge in S4 to the write of the deadline RAM (9 cycles)
     - 0.12 us
   * - deadline m + T + 1 against a + T, for a arriving at the start of
       microsecond m
     - 1 us
   * - scan period
     - 13.65 us
   * - issuer spacing since the last flush
     - 1 us
   * - flush grant and an empty pipeline, with the output not saturated
       (a refill of 66 cycles at most)
     - 1 us
   * - total after T
     - 16.8 us

A queue can therefore wait from T to T + 16.8 us. Each due queue ahead of
it in the same pass adds the spacing of 1 us and the pipeline wait of its
own flush, which is a few cycles on a quiet core and up to 0.5 us under
traffic, so when k queues fall due together the last one
waits up to T + 16.8 + 1.5 k us. The grant wait is longer only while the
output is saturated, because the grant needs room in the budget of the
record path (see Credits and latency). A deadline that stays undetected for
more than 65.5 ms, for example while the transmit link is stopped, looks
2^17 us early and is found one period of the count later, so you should
not rely on a timeout while the output is stopped.

The same timeout applies after a ring wrap, because a line event carries
no index. After a core reset, queues armed before it may be flushed once
before they are started again. The coalescer sends nothing for a queue
that is not live, and its line event disarms the queue.

Many queues timing out at once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issuer sends at most one flush per microsecond, so all 2,048 queues
falling due at once are flushed within 2,048 x 1.5 us = 3.1 ms, and
within about 2.1 ms on a quiet core.
Each flush costs at most a 17-unit line, a 4-unit writeback and a 4-unit
interrupt message, 25 M units/s at the issuer's limit. With lines at
212.5 M units/s for 50 M records/s, the output still carries all of it
(237.5 of 250 M units/s), and 12.5 M units/s remain for the writebacks
of other queues.

In the coalescer a flush waits for an empty S1 to S4 while records are
held, which takes about 5 issue cycles, 7% of the 75 cycles between two
flushes. Because a flush line is charged in the grant rule from its grant
until its image is counted, a record that completes a line elsewhere still
reaches the pins within 2 us (see Credits and latency, Timeout flush
charge). The top-level case of many queues timing out under in-order
traffic measures both.

Interrupt vectors
~~~~~~~~~~~~~~~~~

A queue with ``Q_CONTROL[16]`` set reports to vector ``Q_CONTROL[31:24]``.
The write scheduler counts a writeback toward the vector when it hands the
writeback frame of such a queue to the transmit link, and passes the
vector and the queue to the vector unit. It reports every interrupt
message frame that it hands over on the same stream
(``wb_count_message``), so the vector unit sees writebacks and messages in
the order in which they go onto the link. The final writeback of a
teardown counts like any other. The unit keeps, for each vector, the settings of
its registers and a count state: the writebacks counted and not yet
signalled, the deadline of the first of them, the queue of the last one,
and whether its message waits.

With the count limit C and the time limit T of ``VEC_MODERATION``, an
enabled vector raises a message when its count reaches C (C of 1 or more),
when T microseconds have passed since its first counted writeback (T of 1
or more), or on every writeback when both are 0. Raising a message clears
the count and places the vector and the queue of the last counted
writeback in the message queue. The message waits from then until the
vector unit sees its frame handed over on the stream. Writebacks seen
while it waits are covered by it and are not counted, so a vector has at
most one message waiting. A disabled vector counts its writebacks and
raises nothing, and once it is enabled again the first check that meets a
limit raises the message.

Because the wait ends at the message's own place in the stream, a message
covers exactly the writebacks between the previous message of its vector
and itself on the link, which is the rule of the Interface, section
Interrupt vectors. The scheduler hands the count of a writeback over a
cycle after the job finishes, and it picks the next job in the cycle in
which one finishes, so the count of a writeback in the job just before a
message reaches the vector unit a cycle after the scheduler has taken the
message. Ending the wait when the message is taken, as an
earlier design did, counted such a writeback toward the next message, and
a message could then follow fewer than C new writebacks.

The write scheduler takes the message at the head of the message queue
into a register of its own whenever that register is empty, so
``intr_ready`` is a register, and sends it from there as an interrupt
message frame. Taking it early changes nothing that is counted, because
its wait ends only when its frame is handed over. It sends messages ahead
of pending writebacks,
and both kinds share the spare output by the rule of Writeback and
interrupt share. A message is raised only after a writeback that it
covers has been handed to the transmit link, which keeps frames in order
and replays them in order, so no message reaches the host bridge before
the writeback of the entries that raised it.

The vector RAM is read, changed and written by one pipeline that takes one
operation per cycle, in this order of priority: a register access, the
next entry of the stream (a counted writeback, or a message handed over,
which ends the wait), and a check of the next vector for its time limit.
The stream entries wait in a four-entry queue and are taken in order.
Checks take every cycle that nothing else needs, and each check moves on
to the next vector. The scheduler offers a writeback of a queue with
interrupts enabled, or a message, only while the vector unit can take its
entry (``wb_count_ready``), so no entry is lost. It registers
``wb_count_ready`` and uses it one cycle late. Jobs finish at least three
cycles apart, so at most one entry is on its way when it picks a writeback
or a message, and the count FIFO (four entries, ready below three) has
room for that entry and the new one.

Vector pipeline
~~~~~~~~~~~~~~~

An operation takes five cycles from its pick to the write of its word, so
that no path of the unit runs from the RAM output through the decision
back to the RAM in one cycle.

.. list-table::
   :header-rows: 1

   * - Cycle after the pick
     - Step
   * - 1
     - the RAM is addressed from the register of the picked vector
   * - 2
     - the RAM word is registered, and the vector is compared with the
       three writes ahead of it
   * - 3
     - the word is taken from the RAM or from a write register, and the
       register write, the saturated count step, the first deadline, the
       count limit compare and the time compare are prepared, once for the
       stored word and once for the reset values, with the epoch compare
       selecting between them only at the register
   * - 4
     - the operation is applied and the message raised, which builds the
       new word
   * - 5
     - the word is written with the current epoch tag, and a raised
       message enters the message queue

The word of an operation is decided in cycle 4, a cycle after the next
operation has already taken its own word in cycle 3. The pick therefore
never takes the vector that it picked in the cycle before. A register
access or a stream entry on that vector waits one cycle, and the next
candidate takes the cycle. A check on it is skipped and the checks move
on, because the operation just ahead judged every limit of that vector,
including the time limit, one cycle earlier. An operation two, three or
four cycles behind one on the same vector takes that word from the write
register or from the two registers behind it, and every later operation
finds it in the RAM. A register access reads the word of cycle 3, before
its own write, and its acknowledge leaves the vector part in cycle 4.

The checks, with the skipped ones, still take every cycle that the
register accesses and the stream leave. The scheduler starts a job at most
every third cycle, so checks get at least two cycles in three and pass all
256 vectors within 384 cycles (5.12 us). A vector with time limit T
therefore raises its message from T to T + 6.3 us after its first counted
writeback reaches the unit. The sum is 1 us of deadline rounding, 5.12 us
of checks and 12 cycles (0.16 us) for the waits of the entry, the pipeline
and the message queue.

Compared with the single-stage decision of 2231c46, a message is raised
two cycles later, a register access is acknowledged a cycle later, and a
stream entry can wait up to two cycles, one behind a register access and
one on a clash. None of this changes what a message covers or lets one
pass its writeback (review rows 74 and 92).

* An entry that waits stays at the head of its queue, so the stream is
  still taken in link order, and a message still ends its wait at its own
  place in the stream, behind every writeback handed before it.
* A message is raised only by an operation that follows the count of a
  writeback that it covers, and that count enters the stream only after
  its writeback frame has been handed to the transmit link. Raising it
  later keeps it behind that frame.
* No count is lost. Entries arrive at least three cycles apart and wait at
  most two cycles, because the next register access comes only after the
  acknowledge of the one before, so the count FIFO never holds more than
  two entries.
* No update is lost. Two operations on one vector are at least two cycles
  apart, and each reads the word that the one before it wrote, from a
  write register or from the RAM.

A word of the vector RAM carries the tag of the reset epoch in which it was
written, as the queue control RAM does, and a word with another tag reads
as the reset values. A core reset therefore clears every vector at once
and a register access needs no wait after it. The tag is 8 bits and skips
0, the content of the RAM after configuration. Every check writes its word
back with the current tag, so one pass of the checks after a reset leaves
no old tag in the RAM, and an old word could only come back after 255 core
resets each shorter than a pass. The vector part compares the tags with a
registered copy of the epoch, which is a cycle late after the epoch steps.
The epoch steps only on the first clock edge of a core reset, and no
operation reaches the compare within three cycles of the reset, so the
copy is always current when it is used.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The Interface, section Where requests meet, gives the outcome of every pair
of requests that can meet on a queue, a vector or a register. Two more
meetings stay inside the unit. A line event and the scan on the same queue
in one cycle make the scan skip that queue for the pass, as described
above. A register access, a counted writeback and a check of one vector
are taken in the order of priority above, at least two cycles apart, and
each sees the result of the one before. A check of the vector picked in the
cycle before is skipped.

Resets
~~~~~~

A core reset clears the flush issuer, the scan, the event and message
queues and every vector (by the epoch tag). It keeps the timeout values,
which match ``Q_TIMEOUT`` as the register reads after the reset, and the
armed flags and deadlines, which a queue init clears. It also restarts
*now* at 0, so a deadline kept through the reset can fall due at once or
as much as 65.5 ms later. During the reset the
unit holds ``flush_valid``, ``flush_want``, the message stream and its
register acknowledge low.

Resources
~~~~~~~~~

Synthesis and placement of ``intr_unit`` alone (``flow/ooc.sh intr_unit``,
grade 8, seed 1, at 0a100b7) give the figures below. The unit uses 8 EBR
against the 6 of the estimate, because the armed flags need a RAM of their
own to be read and written at one event per cycle while the scan reads the
deadlines, and the message queue takes one block. Its logic stays well
inside the 4,000 LUTs of the estimate. In the synthesis of the whole
design without flattening (``make resources``, 9f6bdc7, before the vector
pipeline was split) the unit took 1,035 LUT sites, 8 EBR and 887
flip-flops.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - LUT4 (synthesis without wide LUTs)
     - 802
   * - CCU2C (two LUTs each)
     - 128
   * - TRELLIS_DPR16X4
     - 5
   * - TRELLIS_FF
     - 1,046
   * - DP16KD
     - 8
   * - LUTs after placement, of 83,640
     - 1,162

The table below gives ``core_clk`` of the same runs against 75 MHz and the
aim of 100 MHz. The decision of a vector operation in one cycle limited
every run before 0a100b7 (review row 98). At 0a100b7 the limiting paths
are short. They run from the pending register access through the pick into
the clock enable of the count FIFO head, from the output of the message
queue RAM (4.10 ns after the clock at grade 8, without an output register)
into its head buffer, and from the deadline RAM data through the due test
into the flush issuer.

.. list-table:: ``core_clk`` of ``intr_unit`` out of context, MHz
   :header-rows: 1

   * - Commit
     - Grade 8, seed 1
     - Grade 8, seed 2
     - Grade 7, seed 1
     - Grade 7, seed 2
   * - 428f1f5
     - 109.63
     - not run
     - 102.35
     - not run
   * - a4c9d38 (design of 2231c46)
     - 109.63
     - 106.52
     - not run
     - not run
   * - 0a100b7
     - 161.89
     - 162.00
     - 144.43
     - 145.01

In the full device at b6736d8 (``make pnr RIPUP=``, seed 1) the worst
``core_clk`` slack inside the unit is 2.44 ns at grade 8, where every
clock is met. At grade 7 one endpoint fails by 0.84 ns. It is the write
of the ``Q_TIMEOUT`` copy (``timeout_write``) behind the register bus
address decode. The routed paths show that decode shared between the unit
and the control block, whose own paths through it fail by up to 1.40 ns.

Earlier runs of the single-stage decision reached 102.59 MHz at 37a5a3f,
with the older count FIFO, and 111.10 MHz (94.83 MHz at grade 7) at
59c6210, before messages went into the count stream. Before the vector
pipeline compared the vector a cycle early and judged the limits from the
stored fields (at 82af572), the same run reached 68.45 MHz.

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/intr/run.sh`` (``make intr-tb``, part of ``make ci``) runs
``tb_intr`` on Icarus and Verilator and then each planted fault on
Verilator. Stand-ins of the coalescer, the credit unit and the write
scheduler take flushes, grant them and take messages after random waits,
and a reference model of the armed queues and of the vector counts checks
every flush and every message as it happens. The scheduler stand-in, like
the scheduler, starts a job at most every third cycle and hands the
writeback or message of a job to the stream four cycles after it starts.
The real credit unit is run beside them on a quiet link.

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault that it catches
   * - register reset values, vector registers read back, page above
       vector 255 reads 0, every access acknowledged within 16 cycles
     -
   * - each flush taken only after its grant
     - ``no_grant``: the issuer does not wait for its grant
   * - a flush at least T and at most T + 16.8 us after the first waiting
       entry, never for a disarmed queue or one with a timeout of 0
     - ``no_forward``: the armed flag is read without the writes on their
       way, so a disarming right after an arming is lost
   * - 200 queues falling due together each flushed once, flushes at
       least 75 cycles apart
     - ``no_spacing``: the issuer spacing is removed
   * - every one of the 256 vectors raises one message for one writeback
     - ``absorb_lost``: a message names a queue that was not counted
   * - writebacks covered by a waiting message
     - ``covered_counted``: a writeback seen while the message waits is
       counted
   * - each message follows at least C writebacks (one without a count
       limit) handed since the message before it, also when the count of
       the last of them reaches the unit after the message is taken
       (vectors 11 and 13, 25 rounds)
     - none planted; the design before the fix of review row 74 fails it
   * - count limit, time limit from T to T + 6.4 us, disabled vector,
       count limit lowered while counting, ``VEC_STATUS`` fields
     -
   * - every word that an operation reads equals the last word written to
       its vector, from the RAM or a write register, and reads as current
       exactly when its tag is the epoch
     - ``stale_forward``: the oldest of the three forwarded writes is
       dropped
   * - no vector operated on in two cycles in a row, also with a
       ``VEC_STATUS`` read of vector 70 at 12 offsets around its
       writebacks (C = 3, four messages for 12 writebacks)
     - ``no_clash_wait``: the pick does not wait for the vector picked in
       the cycle before
   * - a core reset of 254 clock edges returns a written vector to its
       reset values
     - ``epoch_every_edge``: the epoch steps on every edge of a reset and
       comes round to its old value
   * - a core reset of 1 and of 8 cycles while the flush of queue 1 is
       offered and queue 0 is armed on a timeout of 65,535 us, so that its
       deadline is due as the reset ends: each queue flushed at most once
       after the reset, and a line event in the first cycle after it arms
       its queue
     - M09 of the planted-fault table: the scan reads word 0 twice after a
       reset and flushes queue 0 twice
   * - quiet link: 6 frame credits with 48 three-slot lines, a flush
       granted within 32 cycles, a second one only after the first is
       counted
     - the flush reserve of frames removed while T < N is caught by the
       credit unit testbench (``no_flush_reserve``)

Top-level cases
~~~~~~~~~~~~~~~

The top-level cases of the unit pass in the short run of ``make -C tb`` at
0a100b7, which passes 84 of its 86 cases with the two listed misses
(``hole_behind_four_queues`` and ``store_out_order``). The figures below
match those of the same run at a4c9d38 except for
``interrupt_all_vectors``, which read 1,407.5 ns there. Line coverage of the
short cases (``make -C tb coverage``, e0fcb08, before the count stream
carried messages and before the vector pipeline was split) is 93.8% for
``intr_unit``, 100% for ``timeout_unit``, 98.3% for ``vector_unit`` and
100% for ``intr_ram``. It was not measured again.

.. list-table:: Short run at 0a100b7
   :header-rows: 1

   * - Case
     - Result
     - Worst line latency
     - Fewest new writebacks before a message
   * - ``timeout_partial_line``
     - pass
     - 503.3 ns
     -
   * - ``timeout_ring_wrap``
     - pass
     - 669.1 ns
     -
   * - ``timeout_after_disable``
     - pass
     - 501.1 ns
     -
   * - ``timeout_many_queues`` (48 queues, in-order traffic at 48.88 M
       records/s)
     - pass
     - 1,291.5 ns
     -
   * - ``timeout_meets_flush``
     - pass
     - 511.8 ns
     -
   * - ``interrupt_all_vectors``
     - pass
     - 1,402.1 ns
     - 1
   * - ``interrupt_behind_writeback``
     - pass
     - 1,892.0 ns
     - 1
   * - ``interrupt_count_covered``
     - pass
     - 1,393.6 ns
     - 4
   * - ``moderation_count``
     - pass
     - 513.4 ns
     - 4
   * - ``moderation_time``
     - pass
     - 533.4 ns
     - 1
   * - ``vector_enable_late``
     - pass
     - 505.3 ns
     - 3
