Line coalescer
--------------

The line coalescer (``coalescer_core``) turns accepted records into
completion entries and gathers them, four to a line, into the open line of
each of the 2,048 queues. It checks each record against its queue's
configuration, builds the entry with its phase bit, merges it into the open
line with a pipelined read-modify-write, keeps early records in the reorder
store, and hands full and partial line images to the write scheduler on the
output stream. It also holds the queue configuration registers and
``STORE_STATUS``. Everything runs in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Block
     - Storage
     - Job
   * - record check and entry build
     - queue control RAM, 2,048 x 24 (3 EBR)
     - enable and ring size check, entry layout, phase bit
   * - queue configuration
     - address RAM, 2,048 x 130 (15 EBR)
     - ``Q_*`` registers, read port of the write scheduler
   * - queue contexts
     - 2,048 x 144 (16 EBR)
     - open line, fill state, written index, reorder window
   * - line RAM
     - 2,048 x 576 in 16 columns of 36 bits (64 EBR)
     - open line of every queue with SECDED
   * - reorder store
     - data 1,024 x 144 (8 EBR), links 1,024 x 44 (3 EBR), free list
       1,024 x 10 (1 EBR), far heads 2,048 x 12 (2 EBR), far tails
       2,048 x 22 (3 EBR)
     - early records, far line nodes and runs of written lines
   * - store engine
     - staging registers
     - gathers, lines leaving from the store, far list, teardown

Ports
~~~~~

The streams follow the Unit streams section. The entry stream of that
section is internal to ``coalescer_core``, since record check and entry
build sit in the same module.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rec_*``
     - in
     - record stream from the receive link
   * - ``cfg_accept_enable``
     - in
     - ``CONTROL[2]``, records are taken only while it is high
   * - ``out_*``
     - out
     - output stream to the write scheduler
   * - ``flush_*``
     - in
     - flush requests from the timeout unit
   * - ``store_used[10:0]``
     - out
     - reorder store entries allocated, records and marks
   * - ``out_lines_held[5:0]``
     - out
     - lines that leave without another record (see Line counts),
       saturating at 63
   * - ``lines_three[11:0]``
     - out
     - lines with exactly three slots filled (see Line counts), saturating
       at 4,095
   * - ``filled_slots[11:0]``
     - out
     - slots filled in the open lines that are not full (see Line
       counts), 4,095 while the store is in use
   * - ``later_split[12:0]``
     - out
     - S, the slots filled after the first of each open line that is not
       full, as 17 floor(S / 3) in [12:2] and S mod 3 in [1:0], all ones
       while the store is in use or S is 256 or more
   * - ``frame_done``, ``frame_done_general``
     - out
     - last record of a frame placed, and the frame was general
   * - ``qcfg_*``
     - in, out
     - read port of the write scheduler, data three cycles after
       ``qcfg_rd_queue``
   * - ``qcnt_valid[3:0]``, ``qcnt_queue``
     - out
     - bit 0 record accepted, bit 3 record rejected (bits 1 and 2 are
       driven low here)
   * - ``evt_*``
     - out
     - events, at most one per cycle, never held back
   * - ``creg_*``
     - in, out
     - register bus, ``STORE_STATUS`` and the queue configuration registers

Record check and entry build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record check reads the queue control RAM at the record's queue in
stage S1 and decides in stage S3. Let k be the ``Q_CONTROL`` ring
size field. A record is rejected when the queue is
not enabled (code ``0x03``), or when k is outside 6 to 15 or ``index`` has a
bit set above bit k (code ``0x04``). A rejected record still goes down the
pipeline, so that it is counted, logged and ends its frame in order.

The entry is built from the record as given in the Interface section:
phase ``~index[k]``, queue, position ``index[k-1:0]``, status and fields. In
this section a line number is ``index[15:2]`` of the line's first slot, so
it carries the lap bit at bit k-2 and runs modulo 2^(k-1). All line
arithmetic below is taken modulo 2^(k-1).

Queue configuration
~~~~~~~~~~~~~~~~~~~

The ``Q_*`` registers of the Interface section live in two RAMs. The
control RAM holds enable, ring size, interrupt enable, vector, the two
pending bits of teardown and flush, and a live tag. It is read by the
pipeline on one port and by the register bus on the other. The address RAM holds ring base,
writeback address, interrupt enable, vector, moderation and timeout. Its
second port is the read port of the write scheduler. The RAM is built as
five groups of three blocks, and each group has its own register of
``qcfg_rd_queue`` beside it and a register on its output, so that
``qcfg_*`` follow ``qcfg_rd_queue`` by exactly three cycles. The fifth
group holds only moderation and timeout bits, which the scheduler does not
read, so synthesis removes its read port and register. Interrupt enable
and vector are written to both RAMs.

A queue is live while its live tag equals the tag of the current reset
epoch, and it is enabled when it is live and its ``Q_CONTROL[0]`` is set.
The epoch is an 8-bit count that is not reset. It steps once on the first
``core_clk`` edge of every ``core_rst``, however many cycles the reset
lasts, so a reset retires every queue at once and the RAMs need no
clearing. The tag is the epoch XOR ``0x5A``, and the epoch skips the value
whose tag is zero, because the control RAM is zero after configuration.
The tag is written when the enable bit goes from 0 to 1, and zero when a
teardown finishes.

The epoch repeats after 255 resets, so a stale tag must be gone before
then. A sweep in the idle cycles of the register port reads one control
word every four cycles and writes it back with tag zero when its tag is
neither zero nor the live tag. A register access or a queue completion
waits at most the three cycles of the sweep step that is under way. The
sweep position is not reset, so every word is visited once in 8,192 idle
core cycles (109 us) however often the core resets. A stale tag can only
come back if 255 core resets fall within one sweep, with fewer than 32
idle cycles (430 ns) between resets on average. The queue configuration
testbench (``tb/unit/ctrl``) makes 257 resets and a reset of 254 cycles,
and the queue started before them stays retired.

The pipeline reads the control RAM in S1 of each operation. A register
write to the same word in that cycle is forwarded to that operation,
because the two RAM ports give an undefined value on such a collision.

.. list-table::
   :header-rows: 1

   * - Register write
     - Action
   * - ``Q_CONTROL`` enable 0 to 1
     - RAMs written with the live tag, an init operation is queued
   * - ``Q_CONTROL`` enable 1 to 0
     - enable cleared, context and stored records kept
   * - ``Q_CONTROL[8]`` or ``[9]`` written as 1
     - pending bit set, a teardown (live queue) or flush (enabled queue)
       operation is queued, the bit reads 1 until the operation finishes.
       A write that also enables the queue only starts it.
   * - ring size, ring base or writeback address while enabled
     - ignored, event ``0x0E`` with the register offset in the detail
   * - ``Q_STATUS`` read
     - a status operation reads the context in S4. A queue that is not
       live, also one whose teardown has finished, reads 0 without one.

A register access is acknowledged within 6 cycles, including one in the
first cycle after reset. A write that issues an operation is acknowledged
when the operation is queued, and a second such write waits until the first
has been issued. A ``Q_STATUS`` read is acknowledged when its status
operation leaves S4, which takes at most 9 cycles because status reads are
issued even while other register operations wait for a refill.
``STORE_STATUS`` gives
``store_used`` and the highest value since it was last read.

The interrupt unit keeps its own copy of ``Q_TIMEOUT`` from the register
writes, so the copy in the address RAM only answers reads.
``Q_MODERATION`` is reserved and reads as zero.

Queue context
~~~~~~~~~~~~~

Every queue has one 144-bit context word. Lines ahead of the open line are
counted by their distance j from it. Lines 1 to 7 form the window, whose
state is kept in the context. Lines 8 and beyond are far lines, kept in the
far list of the store.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``up``
     - context initialised and the queue not torn down
   * - 1
     - ``teardown``
     - teardown under way, records are rejected with ``0x03``
   * - 2
     - ``refill``
     - a refill of the window from the far list is outstanding
   * - 3
     - ``far``
     - the far list may hold nodes
   * - 4
     - ``poisoned``
     - the open line has had an uncorrectable error
   * - 6:5
     - ``wslot``
     - written index is ``4 * open + wslot``
   * - 10:7
     - ``fill``
     - slots of the open line filled or reserved by the store
   * - 14:11
     - ``pend``
     - slots of the open line whose records are still in the store
   * - 28:15
     - ``open``
     - line number of the open line
   * - 29 + 15(j-1) +: 15
     - window line j (1 to 7)
     - [3:0] ``mask`` of stored slots, [4] ``written``, [14:5] ``head`` of
       the record chain
   * - 134
     - ``gen``
     - generation, toggled by an init over a live context
   * - 143:135
     - ``gap``
     - far gap, see Line advance

A window line is in one of four states. It is empty (mask 0), stored
(mask neither 0 nor ``1111``), leaving (mask ``1111``, its image on the way
from the store) or written (``written`` set, mask 0). The written index
always lies in the open line, because every line behind it has been
handed over or holds a reserved place in the output queue.

Line RAM and SECDED
~~~~~~~~~~~~~~~~~~~

The line RAM holds the open line of every queue, addressed by queue. Line
bits ``64w+63:64w`` form SECDED word w (0 to 7). Each word is a (72,64)
Hsiao code: its 8 check bits are the parities of the data bits whose
column contains them. Data bit i uses the i-th weight-3 column of the 8
check bits in ascending numeric order for i from 0 to 55, and the
(i-56)-th weight-5 column for i from 56 to 63. A zero syndrome is clean.
A syndrome equal to a column is a single error in that data bit and is
corrected, and a syndrome of weight 1 is a single error in a check bit.
Any other syndrome is a double error. Word w is stored in RAM bits
``72w+71:72w``, data in the low 64 bits and check bits on top, so that it
fills eight blocks (2,048 x 9) of its own.

Because all 56 weight-3 columns are used, a syndrome is a single error
exactly when its weight is 1 or 3, or it equals one of the eight weight-5
columns. The decoder decides both flags that way from the syndrome, and
not from the OR of the 64 column matches.

The reorder store uses the same code, two words per 128-bit entry.

Pipeline
~~~~~~~~

Every operation takes one issue slot and passes seven stages, one per
cycle, in order and without stalls after issue.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0 issue
     - choose one operation and register it
   * - S1 address
     - read control RAM, context RAM and line RAM at the registered queue
   * - S2 read
     - RAM output registers, syndrome shares of the line RAM blocks, queue
       compares with the operations ahead
   * - S3 decode
     - SECDED syndrome and correction of the line, record check, context base chosen
       from RAM or forwarding, precompute of the record's distance, line
       forwarding select
   * - S4 context
     - classification, context update, store allocation and link write,
       commands to the store engine, events and counts, summary of the
       line's word errors; the context loop
   * - S5 merge
     - slot merge, output image; the line loop; the gather or refill
       command of an advance
   * - S6 write
     - context write, SECDED encode and line RAM write, store data write,
       output item queued

Every valid operation writes its context and its line in S6, also
when nothing changed, so every operation is a forwarding source. Engine
commands are assembled in S5, registered, and written to the command FIFO
a cycle later. An operation reads the RAMs in S1, so it misses the writes of the
operations ahead of it that are still in the pipeline. These come from
forwarding.

.. list-table::
   :header-rows: 1

   * - State
     - Written
     - Forwarded to an operation Y from
     - Select made in
   * - context
     - end of S6
     - the operation one ahead (S4 loop), and those two to five ahead
       (their S4 results, registered)
     - S3, from queue compares made in S2
   * - line
     - end of S6
     - the operation one ahead (S5 loop), and those two to five ahead
       (their S5 results, registered)
     - S3 for the older four, S4 for the loop

The newest matching operation wins. In S4 the context of Y is the S4
result of the operation one ahead when both have the same queue, and
otherwise the base that S3 chose. In S5 the line of Y is the S5 result of
the operation one ahead when both have the same queue (that result is
already the empty line of the new open line when the operation advanced),
and otherwise the base chosen in S4. An init, or a WF that jumps, starts
from the empty line instead. Both selects are registered one stage early,
so the line loop is a select followed by the per-slot merge.

The context loop has no select at all. The S4 result is registered twice:
once for forwarding and the context write, and once for the operation
behind, in a copy that is cleared through its reset input when that
operation has another queue. The base context of S4 is cleared in the same
way when the operation has the queue of the one ahead, so the incoming
context is the OR of the two registers. Both clears come from a registered
queue compare, so they do not lengthen the loop. What the operation behind
needs of the S4 decision (whether its queue advanced or deferred a record
right ahead of it, and whether it is stale after that advance) is also
registered beside the context stage.

The completion of the open line does not select the context result in S4.
Both registers of the result hold it twice, once as the operation leaves
it without an advance and once with the fields that an advance sets (open
line, ``fill``, ``pend``, ``wslot``, ``poisoned``, ``refill`` and the
window), and a registered copy of the completion picks one after the
register. In the loop copy that pick shares a LUT with the OR of the base
context. The completion thus drives a few registers and the image fields
instead of every context bit.

No single register may drive the whole context. Each window line and the
head fields of the loop copy have their own registers of the completion
and of the queue compare that clears them, and the forwarding copy has its
own registers of the completion. Each copy is a register of its own name
with the ``keep`` attribute, because synthesis merges the bits of a vector
register that share an input, and merges a register without ``keep`` into
one with it. Before the copies, one register of the completion drove 278
loads at a4c9d38 (Design review, row 103). The slot of the record in S4 is
likewise a one-hot register of its own beside the context stage, apart
from the index in the operation bundle, which also feeds S5 and the engine
command.

A queue that is not live has no trusted context, so S3 clears ``up`` of the
base context when the control word read in S1 does not carry the live tag.
The loop copy is not checked again. It already carries the check of the
operation ahead, and the live tag of a queue only changes with an init or
a teardown done, which set ``up`` themselves.

A record or GM changes at most the one window line that it hits. S4
therefore works out each window line from its own hit, duplicate and full
checks, and no OR over the seven lines lies between the classification and
the window of the result. The completion of the open line is one flat term
for each operation kind that can complete it (record, GM and WF merge), and
the written and leaving flags that the skip count of the operation behind
needs are taken from each line's own hit: a GM makes its line written, and
a record that fills a line's last slot makes it leaving.

The base line select of S4 and the selects of the S5 merge (line loop,
empty line, slot write, advance, image from the operation) are registered
once for every 32-bit column of the line, 16 copies each, and the lap bit
of the empty line once for the top column of every slot. Each copy drives
32 bits instead of 512. The copies carry the ``keep`` attribute on their
``always`` block, because synthesis would otherwise merge registers with
the same input. The lap bit of the line after an advance is taken in S5
from the registered new open line.

The context is written from its S5 register and not from the S4 result, so
that the context loop ends at registers beside the pipeline rather than at
the write ports of the context RAM. This costs one more forwarding source
(the operation five ahead).


The line RAM has no output register of its own. Its output is registered
in S2 together with the share of each block in the syndrome of its word,
which is the parity of the block's nine bits in every check-bit row and is
worked out beside the block. S3 adds the eight shares of a word and
corrects it before it crosses to the merge logic, and the word flags are
ready in S4 as before. The block output is slow (4.3 ns at speed 8 and 5.1
ns at speed 7), so only two LUT levels follow it in S2.

The RAM address comes from the S1 register rather than from the issue
choice, because the 83 blocks that it drives are spread over the die. The
distance from the RAM read to each write is the same as with an address
taken straight from the issue choice, so the windows keep their sizes and
only move one stage later. The queue compares behind both selects are made
in S2 and registered. This is exact because no stage stalls after issue,
so an operation that is k ahead in S2 is still k ahead in S3.

A record's distance d is computed in S3 against the context that the
operation one ahead sees, since that is known a cycle early. S2 registers
one select for each place that the open line of that context can come from
(the S4 loop, the base context of the operation one ahead, the line of a
WF that jumps, the operations two to five ahead and the RAM), so the
subtraction in S3 starts from registers. If the operation one ahead
advances the queue by n lines, S4 uses ``j - n`` in place of the line
distance j. That step is made in S3, while the operation one ahead is in
S4, by comparing the low four bits of j with ``w + n`` for every window line
w. The hits on the open line and the window lines reach S4 one-hot, both
with and without the advance, and a register that is set when the
operation ahead has the same queue and completes its line picks one set.

The skip count n of every operation is registered as it enters S4. S3 takes
it from the base context. When the operation one ahead has the same queue,
S4 takes it from its own result instead, and works out the count after its
advance and the count without one in parallel. Both counts are registered,
and a registered copy of the completion picks one in the next cycle, so the
completion does not reach the count. No carry chain is left in either
loop. The seven window lines are checked in parallel and the hit picks the
result, so the S4 loop holds the adder of the new open line and otherwise
only selects.

S3 also registers the kind flags that S4 needs (a record in range, the
same and not stale, a GM of a line that is not a far line, a WF that
merges, a WF that jumps, a flush), each with the valid bit, and the
generation check of an engine operation. The check compares the
operation's generation with that of the S4 result of the operation one
ahead when both have the same queue, and with that of the base context
otherwise, so it needs no compare in S4. The written index of a partial
image is one flat term beside the completion, and a GM of a queue in
teardown sends its partial image whether or not it completes the line,
since a completion then replaces it with the full image. The completion
therefore enters each context field once, in the last select.

Operations and issue
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Priority
     - Operation
     - Source
   * - 1
     - register status read, init, flush, teardown
     - register bus
   * - 2
     - gather merge (GM), window fill (WF), teardown line (TL), teardown
       done (TD)
     - store engine, in the order it made them
   * - 3
     - deferred record
     - deferral buffer, at most one every other cycle
   * - 4
     - flush request
     - ``flush_*``
   * - 5
     - record
     - ``rec_*``

The fields that only engine operations use (line data above the record,
mask, poisoned flag, aux and generation) are loaded from the engine's
stream whatever is issued, so the issue select drives only the kind,
queue, index, record and flag fields. Every use of those fields is
qualified by the operation kind. Each source is first found ready on its
own terms, and the priority then masks the lower ones, so no take waits
for the one above it. The select is an AND-OR of the takes for every
bit. The 128-bit record field of each source (engine, deferral buffer and
record stream) is registered as it stands, and S1 chooses one with
registered copies of the takes, one copy for each 32 bits. The takes
therefore drive about 40 bits of the select instead of 170 (Design
review, row 104). The record fields are selected whenever no other source
is ready, without the record's own terms, so that ``rec_ready`` and the
select share no logic.

A record is issued only when none of the following holds. The conditions
are registered, so each refers to the cycle before the issue, and each
bound leaves room for every operation from that cycle's S0 to the write
into the queue, plus the one issued next.

* ``cfg_accept_enable`` is low, or the unit is in reset.
* The deferral buffer held 3 records or more, counting one on its way in,
  or 48 frame ends of either kind were held (see Credits and frame ends).
* A flush request or a register operation other than a status read was
  waiting.
* The output queue (64 items) held 16 items or more, or 8 places or more
  were in use (see Output order). Engine operations are held only at 56
  items or more.
* The command FIFO of the store engine (16, and one staged command) held 6
  commands or more, counting the command of S5 and the one in the push
  register. Engine operations are held only at 12 or more.
* The record belongs to the queue of the newest command other than a far
  insert, and the command FIFO and its staged command held, besides the
  far inserts pushed after that command, 2 commands or more while the
  command before the newest belongs to that queue too, or 3 or more while
  the one two before it does. A record of another queue
  is held only in its first cycle at the head of the stream, until its
  compare is registered.
* The rejection event queue (8) held 2 events or more, or the line error
  event queue (8) held one.

Each bound follows from the operations that a count does not yet show
when an operation issues. Every operation sends at most one command, one
output item (or reserved place) and one event of each kind. A GM that
fills a reserved place sends no item, but may write its moved index
into a queued item, while its image goes to the image store (see
Output order). The command and the output item
are registered at the end of S5 and written a cycle later, the rejection
event at the end of S4 and the line error event at the end of S5.

.. list-table::
   :header-rows: 1

   * - Queue
     - Size
     - Not yet counted at an issue
     - Bound
     - Worst fill
   * - command FIFO, engine operations
     - 17
     - 6
     - 12
     - 11 + 6 = 17
   * - command FIFO, records and register operations
     - 17
     - 6
     - 6
     - 5 + 6 = 11
   * - output queue, engine operations
     - 64
     - 8
     - 56
     - 55 + 8 = 63
   * - output queue, records and register operations
     - 64
     - 8
     - 16
     - 15 + 8 = 23
   * - rejection events
     - 8
     - 7
     - 2
     - 1 + 7 = 8
   * - line error events
     - 8
     - 8
     - 1
     - 0 + 8 = 8

The operations not yet counted are the one issued in the cycle before,
those in S1 to the stage that registers the write, the write register
itself and the issuing operation. The command count of the issue bounds
adds the command assembled in S5 and the one in the push register to the
FIFO and its staged command, so for the command FIFO that is one, four (S1
to S4) and one, so 6. Records must never bring the FIFO to the engine
bound on their own, because the engine stops taking commands while its
operation FIFO is full, and the engine operations that would empty it are
then held, so nothing moves. Records are therefore held from 6 commands,
which lets them fill the FIFO to 11 at most, one below the engine bound.
Both bounds are the highest that the FIFO of 17 places allows.

The second command rule keeps a queue from running ahead of its own
engine work. A queue whose gathers or store-outs wait in the FIFO has its
open line waiting for them, and its next records land further and further
from that line. Without the rule, the first groups of the reversed
pattern of the cycle table reach 8 lines ahead of the open line. Five
records become far inserts, the advance sends a refill, and 196 records of
the queue are deferred behind it, so the pattern takes 1.49 cycles a
record instead of 1.19. The rule holds only the records of the queue
whose commands wait, because records of other queues do not land any
further from their own open lines. Commands of different queues do not
hold records until 6, so queues whose lines complete in the same frame
do not stop each other (see Cycle table). The rule compares the queue
of each command pushed with those of the two commands pushed before it,
registered a cycle after the push. The queue of the newest command is
compared with the record at the head of the stream and with the head of
the deferral buffer, and both compares are registered with the rule. A
compare counts only while its head stays, so a record that has just
reached the head of the stream waits a cycle while the rule holds. The
head of the deferral buffer is taken only a cycle after it changes anyway.
Far inserts are left out of the comparison, because no open line
waits for them. With them in it, a far record of a walking queue between
the gathers of another queue lets that queue's records run on, and its
lines wait up to 115 cycles for their images in the far walk case of the
unit testbench, against a limit of 100. The far inserts pushed after the
newest other command are counted and taken off the FIFO count before the
compare, since the commands that the rule compares are then that many
places further ahead and may already have been taken. Counted with the
far inserts, a queue whose far records follow its last store-outs is held
whenever the engine has two far records queued, which it has in every
cycle when it decides one far record a cycle, and far records in ring
order fall from 1.25 to 1.85 cycles a record in the unit testbench.

Records are not held for a refill. While ``refill`` is set, S4 defers a
record of the queue that the refill may change (see Line advance) and
lets the others of the queue go on. A record is also deferred when its
queue has a record in the deferral buffer that had not been re-issued when
the record itself issued, which S3 finds by comparing its queue with
theirs, and when it is right behind one of its own queue that S4 has just
deferred. S3 sees a re-issue three cycles after the take, when a record
issued after it can first be in S3, since a record issued before it is
ahead of it in the pipeline. No record therefore passes a
refill that may change it, the deferred records of a queue keep their
order, and records of other queues go on meanwhile. With the buffer at 3
records, records are held, because the 4 operations in S1 to S4, the one
at issue and the one that S4 defers in the cycle of the check may all be
deferred.

Flush requests and register operations other than status reads are issued
only when no refill is outstanding or starting, no record is deferred or
re-issued, and S1 to S4 are empty. Records are held while such an
operation waits, so that it gets its empty pipeline. A teardown can then
never meet in S4 a refill that an operation ahead of it starts, and it
never starts while a refill is moving nodes into the window.

A deferred record is re-issued only when the refills of its queue that
were open when S4 deferred it have finished, no GM or WF is in S1 to S5
and no engine operation is issued meanwhile. A table of 4 queues holds the
refills outstanding, and each slot of the buffer keeps a mask of the table
entries that it waits for, taken at its push and again at its rewind.
When more refills are open than the table holds, every deferred record
waits until none is. A refill that starts after the deferral does not
hold the record, because every advance of a queue whose far list head is
just beyond the window starts one. The record meets such a refill in S4
like a new record, and is deferred again only where that refill may
change it. The check is
registered and is made for the record that heads the buffer in the next
cycle, so the buffer re-issues one record every other cycle without a gap
for the check. A re-issued record keeps its slot until it has passed S4
without a deferral (its commit). A re-issued record that S4 defers again
is not pushed again. It winds the read side of the buffer back to the
oldest slot not committed (the rewind), and every re-issued record behind
it in S1 to S4 changes nothing in S4 and is re-issued again. Those
records carry an epoch bit that toggles with every rewind, and S4 compares
it in the cycle after the rewind and from a register after that, so the
commit follows the order of the buffer. A re-issued record that a
newer refill may change is likewise deferred again and rewinds. While an in-order record
waits for its open line (see Credits and frame ends), no deferred record
is re-issued until a GM, WF or TD of that queue has left S4. A record that
is re-issued and still finds its open line waiting is deferred again.

The issue logic reads none of these conditions from the S4 decision
directly. Whether a GM or WF is in S1 to S5 is a register, set from the
issue and S1 to S4 of the cycle before. The wait of an in-order record is
registered beside S4, and that register holds re-issue by itself in the
next cycle, while the hold and its queue are set from it. A GM, WF or TD of
the queue in S4 in that cycle ends the hold at once, so the hold lasts
exactly as long as if it had been set from S4.

``rec_ready`` is high exactly when a record would be issued. The output
queue, command FIFO and event queue bounds apply to the flush stream and to
deferred records as well, and the queue rule of the command FIFO applies to
deferred records. The bounds on the deferral buffer and on held
frame ends hold only the record stream, because deferred records that they
held would never leave the buffer (Design review, row 128). The deferral
buffer holds 8 records. It is built in LUT RAM with its head in a
register, so the issue select and the head check read no RAM. The head
register loads from the RAM in the cycle after a take and after a rewind,
and straight from the pushed record when the slot to load is the one being
written. A slot is free again only after its commit, so the record limit
counts the re-issued records still in flight.

The outstanding refills are counted, and the table of refilling queues is
written, a cycle after S4 from registered copies of the start and the end
of a refill and of the queue, because the count and the table would
otherwise sit at the end of the context loop. The holds see the registered
start as well as the count and the table, so nothing issues in the cycle
between, and a queue leaves the table one cycle after its WF has left S4.
The masks of the buffer slots drop the entry in the same cycle. A deferred record is likewise registered once before
it enters the buffer. The holds, the record limit of the buffer and the
frame end release treat that register as part of the buffer.

Classification
~~~~~~~~~~~~~~

Let ``open`` be the open line after any advance of the operation one
ahead, d = (index - 4 * open) modulo 2^(k+1), j = d / 4 and s = d mod 4.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - queue disabled, or ring size or index out of range
     - rejected, ``0x03`` or ``0x04`` from S3
   * - ``teardown`` set, or ``up`` clear
     - rejected, ``0x03``
   * - ``refill`` set and the record one that the refill may change, or
       a record of the queue deferred and not re-issued ahead of it
     - deferred, unchanged, into the deferral buffer
   * - d at least 2^k, or the line lies behind the open line left by an
       advance of the operation one ahead
     - stale, rejected, ``0x01``
   * - j = 0, ``fill[s]`` set
     - duplicate, rejected, ``0x02``
   * - j = 0, ``fill[s]`` clear
     - merged into slot s, ``fill[s]`` set
   * - j from 1 to 7, line written or ``mask[s]`` set
     - duplicate, ``0x02``
   * - j from 1 to 7, mask with s added not ``1111``
     - stored: an entry is allocated, its link row points to the old head,
       head and mask updated. An in-order record may instead be deferred
       (see Credits and frame ends).
   * - j from 1 to 7, mask with s added is ``1111``
     - leaving: mask set to ``1111``, a store-out command carries the record
       and the head; the record takes no entry
   * - j at least 8
     - far: an entry is allocated and written, ``far`` set, a far insert
       command goes to the engine, which decides acceptance. An in-order
       record may instead be deferred.

A second copy of a record whose line the open line has passed is therefore
stale (``0x01``), not a duplicate. A copy of a record in the open line or
ahead of it is a duplicate (``0x02``), even when its line is complete or
has been written. A store allocation that finds the free list empty cannot
happen while the credits are honoured. If it does, the record is rejected
with ``0x01`` and detail 1.

Line advance
~~~~~~~~~~~~

The open line is complete when ``fill`` is ``1111`` and ``pend`` is 0. The
operation that completes it (a record or a GM) sends its image as a full
line and advances the queue in S4, in the same cycle:

1. Count the written and leaving lines at the start of the window, w
   from 0 to 7, and set n = 1 + w. The new open line is ``open + n``.
2. Shift the window by n lines. Lines that come in from beyond the window
   are empty.
3. If n is 7 or less, the new open line takes its state from old window
   line n: ``fill`` and ``pend`` both become its mask. A stored mask sends
   a gather command with its head. If n is 8, ``fill`` and ``pend``
   become 0.
4. Set ``wslot`` to 0, clear ``poisoned``, and give the next operation of
   the queue the empty line of the new open line.
5. Lower ``gap`` by n, holding it at 0. If ``far`` is set and ``gap`` is
   now 7 or less, set ``refill`` and send a refill command in place of the
   gather (the refill carries the gather).

A leaving line that an advance passes is already complete, and its image
comes with the GM of its store-out, which fills the place that the line's
last record reserved (see Output order). The open line thus never waits
for a store-out, and the records that follow keep landing near it. During
a teardown an advance moves by one line only, so the open line can then be
a leaving line, and its store-out acts as its gather.

The far gap (``gap``) is a lower bound, trusted while ``far`` is set, on
the distance from the open line to the first line of the head element of
the far list. A far record sets it to its own distance if ``far`` was
clear and lowers it to that distance otherwise, with 511 standing for any
larger distance. An advance lowers it by n, and a WF sets it to the
distance of the element at which the refill stopped, or to 8 when the
refill cut a run at the end of the window. A far record that the engine
rejects leaves the gap too low, which costs at most one refill. Every far
line lies at least ``gap`` lines ahead of the open line, so a refill is
needed only when the gap falls to 7 or less, and a far list that starts
well ahead of the open line costs no refill until the open line nears it.

While ``refill`` is set, ``gap`` is at most 7, and the refill changes only
the lines from ``gap`` on. It installs nodes and runs there, and it moves
the open line (a jump, or the records of a node) only when ``gap`` is 0.
S4 therefore defers only these records of the queue: far and stale
records, records of window lines ``gap`` or more, records of the open line
when ``gap`` is 0, and a record that would complete the open line, because
the WF is worked out against that line. Every other record is merged or
stored as usual. The window lines below ``gap`` are exact in the context,
and the WF adds its window lines to them with an OR, since it leaves
those below ``gap`` empty. A record that fills the last empty slot while
the gather rides with the refill claims the line, and the WF fills its
place, as the GM of a gather does.

Records of the queue are never held for an advance without a refill. An
advance without a refill takes the one S4 cycle. The skip count arrives
registered (see Pipeline), the new open line, the lowered gap and the
shifted window are worked out from the incoming context in parallel with
the operation, and the operation only selects them, so the S4 loop holds
the adder of the open line and the subtraction of the gap side by side,
and a few selects. A refill takes at most 69 cycles after the commands
ahead of it, as derived under Store engine, and the records that it may
change are deferred meanwhile.

The empty line of open line L has in every slot bit 127 equal to bit k-2
of L (the lap bit) and every other bit zero.

Reorder store
~~~~~~~~~~~~~

The store has 1,024 entries. An entry holds one record, a far line node
(which also holds the node's first record) or a run mark. Each entry has a
144-bit data word (the record with SECDED) and a link row without ECC.

.. list-table::
   :header-rows: 1

   * - Link row
     - Bits
   * - record
     - [43:42] ``00``, [41:40] slot, [9:0] next record of the same line
   * - far line node
     - [43:42] ``01``, [41:40] slot of the node's own record, [39:26]
       line, [25:22] mask, [21:12] chain of its other records, [11:0] next
       node (bit 11 set means none)
   * - run mark
     - [43:42] ``10``, [39:26] first line, [25:12] last line, [11:0] next
       node

A chain is walked for exactly as many records as its mask has bits (less
one for a node), so record chains need no end marker.

Free entries come from a counter of never-used entries first and then from
a FIFO of returned entries, so no clearing is needed after reset.
The pipeline keeps two free entries at hand, refilled from the free list
at one per cycle, and S4 takes at most one of them per cycle, so an
allocation never reaches into the free list in the S4 cycle. S4 takes the
entry that a pick register points to. A take clears that entry's valid
bit and turns the pick to the other entry, and a new entry is written to
the picked place when it is empty and to the other place otherwise, so the
pick always points to a valid entry if there is one. The S4 decision thus
drives only the valid bits and the pick, and never the entry registers.
The engine
returns at most one entry per cycle. ``store_used`` counts the entries
taken from the free list and not yet returned, less the ones held at
hand.

Each queue's far list is a chain of far line nodes and run marks in
ascending distance from the open line, with its head in the far head table
and its last element in the far tail table. The tail table also holds the
element before the tail, so that the record that completes the tail line
can join the run before it without walking the list.

.. list-table::
   :header-rows: 1

   * - Far tail table
     - Bits
   * - tail entry
     - [9:0]
   * - element before the tail
     - [19:10] entry, [20] set when the tail is the head
   * - known
     - [21] set when [20:10] hold the element before the tail

The whole word is trusted only while the head is not NONE, so a teardown,
purge or refill that empties the list need not write it. Every change of
the list that moves its tail or the element before the tail writes the
word in the same step:

.. list-table::
   :header-rows: 1

   * - Change
     - Tail
     - Element before the tail
   * - new node behind the tail, or the first node of an empty list
     - the new node
     - the old tail, or none
   * - new node inserted anywhere before the tail
     - unchanged
     - not known
   * - tail line completed and joined to the run before it
     - that run
     - not known
   * - line completed by a walk, joined into a run that ends the list
     - that run
     - not known
   * - line completed by a walk, joined into a run right before the tail
     - unchanged
     - that run (the entry that holds it after the join)
   * - refill that takes every element ahead of the tail
     - unchanged
     - none

A tail line completed without a join turns the tail node into a run in
place, so neither entry changes. The element before the tail is needed only
while the tail is a node, so it is left unknown whenever a run becomes the
tail. Runs are joined whenever a line between two of them
is written, so two runs are never adjacent. A record only leaves an entry
behind while it waits, and a run mark takes over the entry of the node that
completed it, so every record raises ``store_used`` by at most one.

Store engine
~~~~~~~~~~~~

The engine takes commands from the command FIFO in order, except that a
far insert that walks its list lets the commands of other queues pass it
(see Far walk below). It takes a command no earlier than the third cycle
after the S4 cycle that sent it, so every store and link write of earlier
operations is complete. It reads store entries through
the store's output register and SECDED decoder. Along a record chain the
reads are two cycles apart, because the link row of each read passes a
register beside the link RAM before it addresses the next one. An entry
whose address is already known (the record that completes a far line) is
read in the next cycle. The far list is walked one node every four cycles
(link read, RAM output, row register, compare). The distances of the row
from the open line and from the record's line, and whether the row holds
the record's line and slot, are registered beside the row, and the line
fields of the staged command are decoded in every idle cycle of the
engine, so every compare starts from registers. The command register and
those fields are enabled by the idle state alone, because the decision to
take a command is too slow to enable 370 flip-flops. Only the low 65 bits
of the command and the decoded fields also load when a decision at the
cached tail takes the next command (see below). A far insert is popped
from the staging register in the cycle that takes it, so the decision at
the cached tail can take the next one. Every other command is popped a
cycle later, because its take is decided too late for the register's
enable, and the engine takes no command in that cycle. Gathers and
store-outs go straight to the
reader, which overlaps the reads of one command with the assembly of the
one before. The assembler takes the description of a job into registers
as the job's first read leaves the return pipe, so the line image is built
from registers. The image is built in the line part of the operation
register, which holds it between the reads of a job. Each slot of that
register takes the read's record, the slot's contents at the start of the
job or a slow-path operation, through selects that are decided a cycle
ahead with one copy per slot. The check result of a job's last read is
added to the operation as it is pushed, a cycle after the image, because
the syndrome classification and the image select together are too deep
for one cycle. The other commands wait until the reader is idle. The
operations it makes go to the pipeline entry in the order of their
commands within each queue, and in command order across queues except
where a command passes a far walk.

The engine keeps the tail of one queue's far list in registers: the tail
entry with its row, the store entry of each record of the tail node where
all of them are known, and, where it is known, the element before the tail
with its row. A far record of that queue that lands at the tail node or
beyond it is decided from these registers in the cycle after the engine
takes it, with at most one link write:

* A record for the tail node's line whose slot is empty is chained to the
  node. Only the record row is written, and the node row stays in the
  registers.
* A record beyond the tail gets a new node, which becomes the cached tail
  with its entries known, and the old tail row is written with its next
  pointer.
* A record that completes the tail node's line hands the line to the
  reader. If the entries of the node's records are known, the reader
  reads the four entries by slot, one a cycle, with no link row and no
  link write. Otherwise the node row is written, if the cached row is
  newer than the link RAM, and the reader follows the node and its
  chained records and then reads the record, as for a far insert that
  walked to the node. If the element before the node is a run that ends
  on the line before, the run is extended in the registers and the
  reader returns the node's entry. Otherwise the node becomes a run.

The entries are known for a node made by a record beyond the tail and for
a node that the slow path loads while it holds its own record alone. A
node loaded from the link RAM with chained records keeps the reader on
the link rows.

In the cycle of a decision at the cached tail the engine also takes the
staged command if it is a far insert of the same queue, no command waits
in the hold, the teardown job does not want a step and the decision leaves
no job that follows link rows, and a completion only while no job waits
for the reader. That take enables the staging register, so it is made
from registers alone. The compares of that command are forwarded from the
decision. Every such decision leaves the tail at the decided
record's line, as the node with the record's slot added, a new node with
that slot alone, or a run that ends on the line, so the distance of the
tail, the line match, the taken slot and the fill of the next record are
computed against the decided record's line and the node's mask after the
decision. Far records of one queue at the cached tail are thus decided
one a cycle while the command FIFO holds them.

A second set of the same registers holds the tail of one more queue. A
far record of that queue swaps the two sets in one cycle and is then
decided as above, so the far records of two queues in turn take one cycle
more each. A far record of a third queue moves the cached tail into the
parked set, whose old tail is first written back if it is newer than the
link RAM, and takes the slow path. A far record that its cached tail
cannot decide drops that tail and takes the slow path too. The parked
set keeps the entries of its node as well.

The slow path reads the far head and tail tables in the second cycle after
the engine takes the command. Every table write of the command before has
landed by then, so the read needs no bypass. The tail row is read in the
same cycle, and a record beyond the tail or for an empty slot of the tail
node is decided from it. A record that completes the tail node loads the
node into the cached set, and with it the element before the tail, which is
read from the link RAM next unless the tail is the head. The record is then
decided at the cached tail as above. A far record at or beyond the tail of
its list therefore never walks the list, however many queues take turns.
The slow path loads the cached set again when its result is a new tail
node, a record added to the tail node or a completed tail line. A record
whose line lies before the tail, or that completes the tail node while the
element before it is not known, walks the list from the head. A refill,
teardown, purge and every step of the teardown job drop both tails before
they start. A cached or parked tail row that is newer than the link RAM is
written back once it is dropped and the reader is idle, and every state
that reads a far list waits for that write. The link write of a fast
decision goes in the first cycle in which the reader issues no chain read.
The next decision waits while a write is held back by a chain read, and
may follow a write that lands in its own cycle. A job that follows link
rows does not start while a write waits, so the job of a completed line
reads the node row just written, and no decision is taken with such a
completion, so no later write can reach that row first. A job that reads
the cached entries uses no link row and starts beside a waiting write.

.. list-table::
   :header-rows: 1

   * - Command
     - Work
     - Result
     - Engine cycles
   * - gather
     - read the 1 to 3 records of the new open line, return their entries
     - GM for the open line
     - 2 x records + 4
   * - store-out
     - read the 3 stored records, add the carried one, return the entries
     - GM with all four slots
     - 10
   * - far insert
     - read the tail: a record beyond it gets a new node at the end, and a
       tail node that the record leaves short of four records gains it.
       Otherwise walk to the record's line, giving way to other queues
       after every two node reads (see Far walk): a run or a set slot
       rejects it, a node gains the record, a gap gets a new node; a node
       that reaches four records sends its line, becomes a run and joins
       its neighbours
     - accept or reject count and event, GM for a completed far line
     - 1 at the cached tail when taken with the decision before it, else
       2, and 3 when that completes a line whose entries are not known, 1
       more from the parked tail; 7 at the tail otherwise, 10 when that
       completes the line, and 2 more when a tail of another queue is
       written back first;
       otherwise 4 per node passed + 12, or + 26 for a completed line,
       and up to 12 more for each turn given to other queues
   * - refill
     - pop nodes within the new window, jump a run that starts at the open
       line, read the open line's records if it came from the far list
     - WF with the far gap
     - 62 at most
   * - teardown
     - queue the command for the teardown job, which sends one stored
       window line or far line per paced step as a partial image, returns
       every entry, and then sends TD
     - TL per line, then TD
     - 1, then at most 20 per step
   * - purge
     - return every entry of the queue's old state without images
     - none
     - 10 per line + 4 per node

The engine cycles of a gather, a store-out and a refill run from the cycle
in which the engine takes the command to the cycle in which its operation
is at the head of the operation FIFO. A far insert is counted until the
engine takes its next command. A gather of r records keeps the reader busy
for 2r - 1 cycles, and the next gather or store-out starts reading right
after, so a store-out occupies the reader for 5 cycles although its GM
takes 10 to appear.

A far record at the cached tail is decided in cycle 1, and the engine
takes its next command in cycle 1 if that is the next far record of the
queue and already staged, else in cycle 2. When the record completes a
line whose entries are known, the reader starts in cycle 2 and reads the
four entries in cycles 2 to 5, so the GM is at the head of the operation
FIFO after 10 cycles. Otherwise the node row is written in cycle 2 (only
if the cached row is newer than the link RAM, else the reader starts a
cycle earlier), the reader starts in cycle 3 with the node and reads the
two chained records and the record in cycles 5, 7 and 8, so the GM is at
the head of the operation FIFO after 13 cycles, and the engine takes its
next command in cycle 3.

A far line that one queue fills in ring order at the cached tail thus
takes 4 decisions, and 4 reads that leave the link port free for the
decisions' writes. The pipeline issues the line's 4 records and its GM in
5 cycles, so at most one decision a line finds no staged command and
takes its next command from the idle state, and the line takes 5 engine
cycles, 1.25 a record, the rate of the issue. The unit testbench measures
1.255 cycles a record on that pattern (768 records in 964 cycles) and
holds it to 1.26, which leaves the start of the list. On the slow path
the tail row is compared in cycle 5, and the engine takes its next command
in cycle 7. A record that completes the tail line has the element before
the tail in cycle 8 and is decided at the cached tail in cycle 9. The
reader starts in cycle 10, the GM is at the head of the operation FIFO
after 20 cycles, and the engine takes its next command in cycle 10. Every
slow path waits for the reader to be idle, so a far record that follows a
completed line of another queue starts its tail read only after the line's
last read, about 9 cycles after the reader starts. A far insert on the
slow path that passes p nodes compares the record with the next node in
cycle 4p + 9. If the record completes that node's line, the engine hands
the node, its two chained records and the record to the reader (reads 1,
3, 5 and 6 cycles after the compare), waits until the GM has been pushed
(10 cycles after the compare), and then reads the next node and joins the
runs, so it takes its next command 17 cycles after the compare.

With far records of four queues in turn, each filling its lines in ring
order behind a hole, every record misses both cached tails. The first
three records of a line take 7 cycles each on the slow path. The record
that completes the line takes 10, and the record after it waits until the
reader is idle, at most 9 cycles after the reader starts (reads in cycles
0, 2, 4 and 5, three return stages and one cycle for the idle flag). Only a
completed line leaves a cached tail newer than the link RAM, so at most one
record a line writes back a parked tail first, 2 cycles. A line thus takes
at most 3 x 7 + 10 + 9 + 2 = 42 cycles, 10.5 a record, and the unit
testbench holds that case to 11 cycles a record, which leaves 2 cycles a
line for the bursts of the record bound.

The refill bound follows from the far list rules. At most one run is
jumped at the open line. After it the window holds at most 8 nodes, and
one more node is read to see that the window ends, so at most 10 nodes
take 40 cycles. Reading up to 3 open-line records takes 10 cycles, and the
command, the far head read and the result take 12, so a refill takes at
most 62 engine cycles and the WF leaves S4 at most 69 cycles after the
refill command. The unit testbench measures 28 cycles for the case of one
late record ahead of a run of 242 written lines.

These are the bounds that the grant rule may charge for the engine:

.. list-table::
   :header-rows: 1

   * - Work
     - Worst engine cycles
   * - far record decided at the cached tail
     - 1 when taken with the decision before it, else 2, or 3 when it
       completes a line whose entries are not known, with the GM at the
       head of the operation FIFO after 10, or 13 when the reader follows
       link rows, and 1 more from the parked tail
   * - far record decided at the tail node or beyond it otherwise
     - 9, or 12 when it completes the line, with the GM at the head of
       the operation FIFO after 22
   * - far record that passes p nodes of its far list
     - 4p + 12, and up to 12 for each turn it gives, with no bound on the
       turns (Design review, row 137)
   * - far record that completes its line after p nodes
     - 4p + 26, the GM at the head of the operation FIFO after 4p + 20,
       and up to 12 for each turn it gives
   * - command of another queue behind a walk
     - 30, except behind a second queue's walk, which gives way to nothing
       (Design review, row 138)
   * - line completed in the open line from r stored records (gather)
     - 2r + 4, the reader busy for 2r - 1
   * - window line completed by a record (store-out)
     - 10, the reader busy for 5
   * - refill
     - 62, and 69 until its WF has left S4

The engine asserts ``far_slow`` in every cycle in which it works on
anything other than a far record decided at the cached or parked tail:
the slow path, a walk, a refill, a teardown job step, a purge, and a
gather or store-out handed to the reader. The coalescer times it for the
grant rule, which charges a lower level of engine time while only the
first two rows of the table above run (Specification, Far path charge).

A GM for line g arrives in S4 in one of three cases. If g is the open line,
its slots are merged, ``pend`` loses them, and the line may complete. If g
is in the window, the line is leaving: its image goes out as a full line,
it becomes written, and the written index stays. If g is a far line, its
image goes out and the context is unchanged. The engine marks the GM of a
far line that it completed, and S4 sends such a GM as a far image wherever
the open line has moved meanwhile, since the queue can advance to that line
or bring it into the window before the GM arrives. The refill that follows
finds the line as a run. A store-out GM whose leaving line an advance has
passed finds its line behind the open line, and S4 sends its image in the
same way and leaves the context unchanged.

A WF op installs the nodes it popped into the window, merges any records
of the open line that it carries, sets ``gap`` and clears ``refill``. If it jumped a run, it sets the new open line, merges the
records it carries into an empty line, sets ``wslot`` to 0, and sends an
output item of kind 1, because the written index moved without an image.

Far walk
^^^^^^^^

A far record whose line lies before the tail of its list, or that
completes the tail node while the element before the tail is not known,
walks the list from the head at 4 cycles a node. A walk that ends in a new
node before the tail leaves the element before the tail not known (see
Reorder store), so the record that later completes the tail node walks the
list again. A list can hold up to 1,024 nodes, so a walk can take more
than 4,000 cycles (53 us). The walk therefore gives way to the commands of
other queues, and the later commands of its own queue wait behind it in
the hold, a FIFO of 16 commands beside the command FIFO. The hold keeps
the low 65 bits of a command, which is all that a far insert, a refill or
a gather uses.

The walking command is the head of the hold. When the walk starts, after
the tail read of the slow path, the engine pushes the command into the
hold if the hold is empty, and the hold then belongs to that queue (Q)
until it drains. A command taken from the hold stays at its head until it
is done, and the head is popped in the next idle cycle of the engine. The
staged command is sorted as follows:

.. list-table::
   :header-rows: 1

   * - Staged command
     - Hold empty
     - Hold of queue Q
   * - of another queue
     - taken
     - taken
   * - far insert, refill or gather of queue Q
     - taken
     - joins the hold, or with the hold full waits in the staging register
       until it has room
   * - store-out, teardown or purge of queue Q
     - taken
     - waits in the staging register until the hold has drained

The hold has its turn (``sel_hold``) in the cycle after one in which no
staged command could be taken or joined, so a command from the hold and a
staged command are never decoded in the same cycle. The idle decode reads
the low 65 bits of the command through one select driven by that register.

A walk gives way in the state that reads the next node, once it has passed
two nodes since it started or went on, whenever a staged command can be
taken or can join the hold. It keeps the last node that it passed
(``walk_prev``) and goes to the idle state without popping the hold. When
the hold has its turn again, the command passes the cached-tail check and
the head read of the slow path and then goes straight to that node, which
it reads again before the next one, so every turn moves the walk on by at
least one node. No command of queue Q runs while the walk is parked, so
its list does not change. Commands of other queues change only their own
lists and the cached tails, and the walk dropped the tails of queue Q
before it started. A far insert taken from the hold that walks gives way
in the same way.

The waits that the far walk adds are given below in engine cycles. Each
can grow by the reads of jobs already given to the reader, since every
node read waits for the reader to be idle, and by a cycle or two for the
write-back of a dropped tail.

.. list-table::
   :header-rows: 1

   * - Waiting command
     - Worst wait
   * - command of another queue, behind a walk that goes on
     - 12 from the turn of the hold (the cached-tail check, the head read
       and two nodes), or 10 + 17 = 27 when the second node completes its
       line
   * - command of another queue, behind a walk that has just started
     - 15 from the take of the walking command (the slow path and two
       nodes), or 13 + 17 = 30 when the second node completes its line
   * - the walking far insert
     - 4 cycles a node and 12 a turn, with no bound on the number of
       turns, because the hold has its turn only in a cycle after one in
       which no staged command could be taken
   * - far insert, refill or gather of queue Q in the hold
     - the whole walk and the held commands ahead of it
   * - store-out, teardown or purge of queue Q, or any command that finds
       the hold full, and every command behind it in the command FIFO
     - the whole walk, and for a store-out, teardown or purge every held
       command too
   * - command of any queue behind a far insert of another queue that
       walks while a walk is parked
     - the whole second walk, which gives way to nothing, because the hold
       already belongs to Q

Only the first two rows are bounded. The walking record, the commands of
its queue and a second walk stay unbounded (Design review, rows 137 and
138).

Records of queue Q are not held by the hold itself. A refill of Q waits in
the hold, so the records of Q behind it that the refill may change are
deferred in S4 (see Operations and issue) and stay at the head of the
deferral buffer until the walk has ended and the refill has left S4. The
buffer re-issues in its order, so every record deferred behind them waits
as long, and frame ends are held meanwhile (see Credits and frame ends). Records of other
queues are deferred when their open line waits for a gather or store-out
and the store holds 896 entries or more, which a far list long enough for
a long walk brings about (Design review, row 136). The commands in the
hold are not counted in ``cmd_count``, so the record bound of the command
FIFO is unchanged. The far records in the hold are still counted in W, so
the grant rule keeps the far path charge while the walk lasts
(Specification, Far path charge).

The far path of the coalescer model must follow these stalls and
bypasses:

* A command of another queue passes a parked walk and every command in the
  hold. Within a queue the commands keep their order.
* A far insert, refill or gather of the walking queue joins the hold, or
  stalls the command FIFO while the hold is full. A store-out, teardown or
  purge of that queue stalls the command FIFO until the hold has drained.
* A walk gives way only between two nodes, after two nodes since it
  started or went on, and goes on from the last node that it passed.
* A far insert of another queue that walks while the hold is not empty
  runs to its end.

Written index
~~~~~~~~~~~~~

The written index moves only in S4 and only with an item of the open line:

.. list-table::
   :header-rows: 1

   * - Item
     - Written index after it
   * - full image of the open line
     - start of the new open line, after passing written and leaving lines
   * - partial image of the open line
     - ``4 * open + s`` with s the first slot merged before the operation
       that is still empty, if that is higher
   * - image from the store (window or far line)
     - unchanged
   * - kind 1 after a WF that jumped a run
     - start of the new open line
   * - kind 1 at the end of a teardown
     - unchanged

Every item carries the written index after it in ``out_written``. A line
that leaves from the store is handed over ahead of lines behind it in the
ring, so the order of line images within a queue is not ring order, and
only the written index orders the writebacks. For the
case of line 1 leaving from the store before line 0, the items are line 1
with written index 0 and then line 0 with written index 8.

Output order
~~~~~~~~~~~~

Output items leave in the order of their operations in S5, with one
exception that keeps this order too. A record that completes a window
line (leaving) sends no item of its own, so it reserves a place in the
output queue instead, with its queue, its ring size and the written index
of that moment. The store-out GM of the line, which the engine marks,
fills that place when it passes S5, although it reaches S5 much later.
Lines that later records complete therefore leave behind the line, as
they would if it had completed in the open line.

A record that fills the last empty slot of the open line while other
slots wait for their gather also reserves a place. It is merged at once,
and the line is then claimed (``fill`` is ``1111`` and ``pend`` is
neither 0 nor ``1111``). The GM or WF that brings the gathered slots
completes the line and fills the place, and an init over a claimed line
fills it with a void image. A claimed line costs no further GM and no
engine work, and its place waits only for the gather. A queue has at most
one claimed line, since only its open line can be claimed.

The image of a filled place is written into an image store of 16 entries
beside the queue, so that a fill never needs the write port of the queue.
Every place takes a tag, the number of its reservation modulo 16, and its
image is written at that tag. The fill of a store-out takes the oldest tag
of the store-out places not yet filled, because the engine returns
store-out GMs in the order of their commands. The fill of a claimed line
takes the tag that its reservation wrote into a RAM of 2,048 tags indexed
by queue (one EBR). That RAM is read with the queue of S4, two cycles
before the fill arrives, into a register of its own, so that no EBR
output lies in front of the fill tag. A reservation of the same queue in
either of those two cycles is taken from the write port instead, the
later one first, because the read has already passed it. A
claimed line can be filled before older places are, since its gather went
to the engine ahead of their store-outs. A place at the head of the queue
waits for its image.
It leaves with the written index of its reservation, because every item
behind it in the queue was made later. If the GM completes the open line
(the queue has advanced onto the leaving line meanwhile), it moves the
written index, and the new index is written into the newest item of its
queue in the output queue (a line, an index or a place). That item is the
GM's own place or one behind it, so it is always still queued, and the GM
never pushes an item of its own. If the GM finds its generation gone (a
purge came between), it fills its place with a void image, and the place
is dropped at the head. A void place that has taken a moved index leaves
as an item of kind 1 with that index instead.

Whether the image of a tag is in, and whether it is void, is held for
the head and for the waiting place in registers of their own. Each is set
a cycle ahead from the tag that the head or the waiting place will hold,
so that the decision to move, serve or drop a place reads no tag mux. A
flag is only ever set there, never cleared, because the place that
leaves is never the next head or the next waiting place. The unit
testbench compares both registers with the flags of their tags in every
cycle in which one is used.

A RAM of 2,048 slot numbers beside the queue (one EBR), written with
every item and place, gives the slot of the newest item of each queue.
It is read with the queue of S5, a cycle before the fill, into a
register, and a place of the same queue in that cycle is taken from the
write port instead. The moved index is therefore written a cycle after
the fill, through the write port of the written indices, which a place
written late uses in the other cycles. A fill and a place never come in the same cycle, because
each operation in S5 sends at most one of them. A place at the head waits
while a moved index is written, since the index may be its own, and an
item at the head in the cycle after its push takes its written index from
the late register.

The write of an item or a place into the queue is decided from the
registered push, fill and reserve alone. No queue compare lies in front
of the write enables of the 545-bit LUT RAM, where the compare with the
last item had limited three routed seeds of 2f8b2bc and seed 4 of
234225d.

Writing the index into the newest item of its queue gives the write
scheduler exactly what an item of kind 1 at the tail would give, because
every line of the queue that the index covers is in that item or ahead
of it, and the items of other queues behind it do not carry the queue's
index. The written index of the item only grows, since the index that it
takes was moved later. The item of kind 1 is avoided because the write
scheduler spends a job of three core cycles on every item, with or
without a frame (Specification, Output budget). With each line's last
record three places late, almost every line of the queue leaves by a
store-out whose GM completes the open line, and an item of kind 1 for
each of them brought ``rate_last_late`` from 50.92 to 38.54 M records/s
when the places were built. The table gives ``rate_last_late`` (``make
-C tb full``) at the last design commit before the index was written into
the last item of the queue (bd78aeb) and with it (1a6aa36).

.. list-table::
   :header-rows: 1

   * - Figure
     - Item of kind 1
     - Index in the last item
   * - input rate
     - 38.67 M records/s
     - 51.02 M records/s
   * - line items, index items and writebacks taken by the scheduler
     - 2,027, 1,844 and 1,017
     - 2,031, 2 and 1,059
   * - core cycles in which an item waited for the scheduler
     - 11,501
     - 1,700

The last item of the queue was often of another queue once two queues
complete their lines late in turn (``rate_last_late_two_queues``, queues
2 and 3 taking frames in turn), so 2,275 of the 4,096 lines still sent an
item of kind 1, and the input fell to 45.55 M records/s at a4c9d38. With
the index in the newest item of its queue no item of kind 1 is left, and
the scheduler then spent the gaps that the places leave on writebacks
until the output link was full (Specification, Writeback and interrupt
share). The table gives that run at a4c9d38, with the output queue of
57530ca and the scheduler of a4c9d38, and at 39ef59f, which also holds the
writeback rule of the scheduler.

.. list-table::
   :header-rows: 1

   * - Figure
     - a4c9d38
     - Output queue alone
     - 39ef59f
   * - input rate
     - 45.55 M records/s
     - 48.21 M records/s
     - 51.15 M records/s
   * - index items and writebacks taken by the scheduler, for 4,096 lines
     - 2,275 and 2,069
     - 0 and 3,306
     - 0 and 2,064
   * - core cycles in which an item waited for the scheduler
     - 19,626
     - 671
     - 344

The item counts and busy cycles of both tables come from a monitor bound
into a copy of the testbench for these runs, which is not part of the
repository.

Records are held from 16 items in the queue, so at most 15 + 8 items of
records, reservations included, are in it. Records are also held while 8
places or more are in use (from the reservation until the place leaves),
with the same 8 operations not yet counted, so at most 7 + 8 = 15 tags are
in use. Places leave in the order of their reservations, so the tags in
use are the last 15 given at most, and a tag is never given again while
its place is queued. The image store thus never holds more than 15
images. The top-level testbench fails any case in which it holds 16
(``TB_IMAGE_COUNT``).

A place waiting at the head blocks the queue until its GM has passed S5.
The GM must then never wait for room in the queue behind it. The
operations that the engine makes ahead of that GM come from the commands
ahead of its store-out or gather, at most 17 (the FIFO and its staged
command, since an engine operation can send a gather), from at most 4
operations already made, from one paced teardown line, and from the 6
operations that can issue behind the GM before it reaches S6. With the 23
items of records that is at most 51 items, below the bound of 56 at which
engine operations are held, so the GM always issues.

The store-out time is the time from the leaving record in S4 to the fill
of its place:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - S5, the command register and the FIFO write
     - 3
   * - commands ahead of the store-out, at most 9
     - their engine cycles
   * - store-out, to the head of the operation FIFO
     - 10
   * - behind at most 3 operations made earlier, issue, S1 to S6
     - 10

With gathers and store-outs ahead, each keeps the engine for at most 6
cycles (5 reader cycles and the dispatch), so the place is filled at most
3 + 54 + 10 + 10 = 77 cycles (1,027 ns) after the leaving record was in
S4. Far inserts, refills, purges and a step of the teardown job ahead add
their engine cycles from the engine table. The place of a claimed line is
filled by a GM whose gather reached the engine before the claim, so it is
filled no later than a store-out sent at the claim would fill it.

Lines behind a place do not wait for its fill. A place that reaches the
head of the queue before its image moves to a wait register beside the
queue (one cycle), and an item behind it may then leave in its second
cycle at the head, for as long as the image is not in. Once the image is
in, nothing passes, and the place leaves as soon as no moved index is
being written. Its slot stays in use until it leaves, and the count of
the queue runs from that slot, so the items that passed it still count
against the bounds above and no slot between is written again.

An item of the place's own queue may pass it too. Its written index may
cover the place's line, because an advance passes leaving lines, so the
item leaves with the written index of the place's reservation instead,
which covers only lines that have left. The place takes the item's own
index as the item passes, and leaves with it after its image. The wait
register keeps the index of the reservation beside the index that the
place will carry. A place that had taken a moved index before it reached
the wait register has lost the index of its reservation, so it holds the
items of its own queue, which is rare because a moved index goes into the
newest item of the queue. If the place's GM moves the written index while
the newest item of the queue has already passed, the index is written
into a slot that has left, and the wait register takes it in the cycle
after, from the slot that the RAM of newest items gave. The place
leaves only after that cycle.

Only one place waits. A place that reaches the head while the register is
full stops the queue until the waiting place has left, and the output
then idles as it did before the register (review row 116). Far lines
completed in the store are not ordered.

The case ``store_out_order`` completes a window line of one queue by a
store-out while 32 other queues complete their open lines right behind its
last record. The table gives its line latencies on the sources of f4b5300,
before the places, and of dad8c16 with them. The testbench of f4b5300 had
no control CPU, so the two runs differ in more than the places.

.. list-table::
   :header-rows: 1

   * - Line
     - Before
     - With places
   * - the store-out line
     - 1,634.0 ns
     - 718.7 ns
   * - worst line of the other queues
     - 1,682.0 ns
     - 2,090.8 ns, a listed miss

Flush, teardown and init
~~~~~~~~~~~~~~~~~~~~~~~~

A flush (timeout, register or stream) sends the open line as a partial
image when at least one slot is merged and not every slot is filled, and
nothing otherwise. A line whose slots are all filled waits only for its
gather or store-out, and its full image fills a place that is
older than the flush, so a partial image behind it would overwrite the
line. A GM of a queue in teardown skips its partial image for the same
reason. Slots whose records are still pending in the store are
sent empty. The line stays open. A register flush clears ``Q_CONTROL[9]``
when it leaves S4, and a timeout flush reports nothing to the queue
configuration, so it cannot clear the bit of a register flush that waits. Because it is issued behind every record already taken,
it is ordered after them.

A teardown (``Q_CONTROL[8]``, or a flush request of kind 2) sets
``teardown`` and sends the open line as a flush does. It then sends a
teardown command with the window state. GMs already on their way for the
queue still arrive: one for the open line is merged and sent as a partial
image if the line does not complete, and one for a window line is sent as a
full line. The engine sends each stored line as a partial image (TL) and
then TD. TD sends a kind 1 item with the written index, clears ``up``,
the live tag, the enable bit and ``Q_CONTROL[8]``.

A register flush and a teardown issue only while the flush pacing of the
engine allows (Specification, Flush pacing), and records are held for them
only from then on. The engine registers the pipeline's request
(``pace_want``) and take (``pace_take``) and opens the turn
(``pace_open``) from registers alone, two cycles after a request, because
the requests come from the far side of the coalescer. The count of 150
cycles starts in the cycle after a take or a job step, so paced lines
still start at least 150 cycles apart, which is the spacing that the
budget of Flush pacing relies on (52 cycles needed). The registered
request delays the first issue by one cycle and changes no bound. The turn
stays open in the cycle after a take, in which the pipeline cannot issue,
since a paced operation issues only into an empty S1 to S4. The engine does not run a teardown in its command
order. It queues the command and returns to its commands at once. Its
teardown job takes one step whenever the pacing allows a line, the reader
is idle and no register flush or teardown waits in the pipeline, and the
engine takes no command while the job waits for such a moment. A step
sends the next stored window line, or walks the far list to the next node,
returning the entry of the run before it, and sends that node as a TL. The
step starts the pacing, so the stored lines of a teardown leave at most
one per 150 cycles while gathers, store-outs, far inserts and refills of
other queues go on in between. The step after the last line needs no
pacing. It writes the far head empty and sends TD. The engine holds five
teardowns, one running and four queued. A sixth waits in the command FIFO
until the running one has finished, and holds the commands behind it
meanwhile.

Nothing else touches the queue's state in the engine during the job. Its
records are rejected once ``teardown`` is set, an advance during the
teardown sends neither a gather nor a refill, and every GM of the queue
comes from a command ahead of the teardown. A purge still runs in the
command order, because the records of the new queue may reach the far
list right behind it.

An init resets the context (open line 0, written index 0, window empty,
far list empty, ``up`` set) and writes the empty line of lap 0. If the
queue's old context was live, a purge command first returns the old
state's entries.

Events and counters
~~~~~~~~~~~~~~~~~~~

Events come from S4 (rejections), S5 (line RAM errors), the engine (store
errors and far records) and the register block (``0x0E``). Each source has
its own queue of 8, and one event per cycle leaves, taking the sources in
turn. The turn is picked from a registered copy of each queue's not-empty
flag. Each event entry also carries the ``qcnt`` bits, so ``qcnt_valid``
and ``evt_valid`` can be high in the same cycle.

.. list-table::
   :header-rows: 1

   * - Code
     - ``evt_index``
     - ``evt_detail``
   * - ``0x01`` to ``0x04``
     - record index
     - 0, or 1 for an empty free list
   * - ``0x0A``, ``0x0B``
     - start index of the line
     - [2:0] lowest failing word, [15:8] its syndrome
   * - ``0x0C``, ``0x0D``
     - index field of the stored record as decoded
     - [9:0] store entry, [16] word, [31:24] syndrome
   * - ``0x0E``
     - 0
     - register offset

``qcnt_valid[0]`` is pulsed for every record placed, and ``[3]`` for every
record rejected. A far record is counted by the engine when it is decided.

Credits and frame ends
~~~~~~~~~~~~~~~~~~~~~~

Every record reaches S4 in order, and a record that needs an entry takes
it there. ``frame_done`` (with ``frame_done_general`` from the frame's
``in_order`` bit) is pulsed three cycles after a record with
``rec_frame_last`` was in S4, unless the record was deferred. The line
counts hold the change of the record a cycle earlier. The frame end is
counted a cycle after S4 and released in the next cycle, so that neither
step sits at the end of the context loop. While the deferral buffer holds records or
re-issued ones are in flight, frame ends are counted and released one per
cycle afterwards, so that no frame is reported before all its records have
taken their entries.

An in-order record needs an entry when it falls into the next line while
its open line waits for a gather or store-out, because every lower index
is already placed. Early credits do not cover such a record. It may take
the entry only while ``store_used`` is below 896, which leaves 128
entries for the at most 31 early credits of four entries each and for the
few records that pass S4 before the flag follows. Otherwise, if ``pend``
of its open line is not 0, it is deferred and frame ends are held as for
a refill. The gather or store-out that ``pend`` shows is already on its
way, so the wait always ends. An in-order record that needs an entry with
``pend`` at 0 can only follow a lost lower record, and it takes the entry.

Line counts
~~~~~~~~~~~

The receive link grants frame credits only while the output work that can
get ahead of a new record stays within the latency budget. It reads two
levels from the coalescer. ``out_lines_held`` counts the lines that will
leave without any further record, and ``lines_three`` counts the lines with
exactly three slots filled over every queue. Both are upper bounds. The
effect of a record is included no later than the cycle in which
``frame_done`` pulses for its frame, and a line that moves from one count
to the other is counted in at least one of them in every cycle.

Both counts and ``store_used`` leave the core through two registers (the
sum, then the output), and ``frame_done`` and ``frame_done_general``
through one, because they cross the die to the receive link. At the ports
a record's effect therefore shows up to one cycle after the pulse for its
frame. The receive link is built for exactly this order (Specification,
Count path).

``out_lines_held`` is the sum of these terms:

* output items held for the write scheduler, the one being taken included,
  the item being written into the output queue (S6) and the item in S5,
  whatever their kind, and the images in the image store and the one being
  written into it, but not the reserved places, whose lines are still
  counted as full window lines until their GM reaches S4;
* full lines of the contexts that wait for their image, which are open
  lines with ``fill`` at ``1111`` and window lines with mask ``1111``, and
  the leaving lines that an advance has passed, until their GM has passed
  S5;
* far lines that the engine has completed, until their GM has passed S5;
* far records that have left S5 and that the engine has not yet decided.

``lines_three`` is the sum of the open lines whose ``fill`` has three bits
set, the window lines whose mask has three bits set, the far line nodes
with three records and the far records not yet decided.
Since ``fill`` includes the slots reserved by the store, an open line that
waits for a gather is counted by its reserved slots too.

``filled_slots`` adds the bits of ``fill`` over the open lines that are not
full, and S the same less one for each such line that holds a record.
The open-line terms are kept like the context terms of ``lines_three`` and
take the same two registers, and the second of them also splits S for
``later_split``. Both counts are sent only once ``store_used``, the
command FIFO, the far records not yet decided and ``eop_valid`` have all
been zero for 255 cycles, and read all ones before that, so that no record
of a window or far line, and none on its way back from the engine, is left
out. ``filled_slots`` of 4,096 or more is sent as 4,095, and S of 256 or
more as all ones.

The context terms are kept without logic behind the context loop. S4
registers the counts of the context that an operation reads, S5 computes
the counts of the context that it writes, and the difference is added at
the end of S5. This is why ``frame_done`` follows a frame's last record by
one more cycle (see Credits and frame ends). The engine keeps its far terms
and takes away what an operation hands to the pipeline (a completed far
line, or the three-record nodes of a WF or TL) only when the pipeline
reports that operation past S5, one cycle after the context terms have
taken it over.

.. list-table::
   :header-rows: 1

   * - Event
     - ``lines_three``
     - ``out_lines_held``
   * - a record fills a third slot of an open or window line
     - +1
     -
   * - a record completes the open line, no slot pending
     - -1
     - +1 (image)
   * - a record fills the fourth slot of an open line with slots pending,
       or of a window line (store-out)
     - -1
     - +1 (full line)
   * - a GM for that line reaches S4
     -
     - image replaces the full line
   * - a far record leaves S5
     - +1
     - +1
   * - the engine decides the far record
     - -1, and +1 if its node reaches three records
     - -1
   * - the engine completes a far line with the record
     - -1 for the node
     - +1 (completed far line)
   * - its GM passes S5
     -
     - the image replaces the completed far line
   * - an advance opens a window line
     - unchanged
     - unchanged
   * - an advance passes a leaving line
     - unchanged
     - unchanged, the full line stays until its GM passes S5
   * - a WF installs far nodes in the window
     - context terms +n, far terms -n a cycle later
     -
   * - a flush sends a partial open line
     - unchanged, the line stays open
     - +1 (image)
   * - a TL of a far node passes S5
     - -1 if the node had three records
     - +1 (image)
   * - a TD reaches S4
     - -1 for every three-slot line left in the context
     - -1 for every full line left
   * - an init over a live context, and its purge
     - the old context's lines, and the far nodes as the purge returns
       them
     - the old context's full lines
   * - the scheduler takes an item
     -
     - -1
   * - ``core_rst``
     - 0
     - 0

A rejected or deferred record changes neither count. During a teardown an
advance keeps the mask of the line that it opens, although no gather is
sent, so that the line stays counted until the TD or its TL image. An init
over a context that was not live removes nothing, because that context was
never counted.

The three-slot lines of a queue in teardown therefore stay in
``lines_three`` although no record can complete them. A far node leaves
as its TL passes S5, and the open and window lines leave with the TD, so
the teardown job takes them out at one stored line per 150 cycles
(Specification, Three-slot lines in teardown).

Reset
~~~~~

``core_rst`` steps the reset epoch, which retires every queue, and clears
the pipeline, the engine, the FIFOs and the free-list counter. RAM contents
are kept and are not trusted, so a queue is used only after an init. While in reset no stream accepts a transfer and
``creg_ack`` stays low. A register access in the first cycle after reset is
served normally.

In the pipeline only the stage valid bits, the write enables and pushes,
the queue compares, the counters and the issue holds are reset. The
operation bundles, lines, contexts, commands, output items and event
words are datapath registers without a reset, and they keep whatever they
held. Every use of them is qualified by the valid bit of their stage, so
they cannot reach a control output before a valid operation has loaded
them. This leaves ``core_rst`` on 138 flip-flops of the pipeline, against
8,372 before. The store engine still has it on 3,749 flip-flops.

Cycle table
~~~~~~~~~~~

The table gives issue slots per record in steady state, for one record
offered in every cycle. A GM takes one slot. At 75 MHz, 1.5 cycles per
record is 50 M records/s. The measured column comes from the unit
testbench (``tb/unit/core/run.sh`` at 8db1bf8), which offers 4,096
records per pattern on a ring of 1,024 entries (16,352 records on 2,044 queues with
rings of 64 for the spread pattern, 2,048 on each of the two queues in turn)
and counts the cycles from the first to the last record taken. The row of
two queues in turn was measured at 32817b4, the last two rows at
d9206fd, where the other rows measure the same, and the row of far
records at 7f9ccab, where the other rows measure as on b193746. Stage S1
adds one cycle of latency to every operation and leaves these figures
unchanged.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Order
     - Slots per line
     - Derived
     - Measured
   * - one queue in order
     - 0, 1, 2, 3, 4, ...
     - 4
     - 1.00
     - 1.000
   * - one queue, each line's last record three places late
     - 0, 1, 2, 4, 5, 6, 3, 8, 9, 10, 7, ...
     - 4 + 1 GM
     - 1.25
     - 1.248
   * - one queue, one swap per line
     - 0, 1, 2, 4, 3, 5, 6, 8, 7, ...
     - 4 + 1 GM
     - 1.25
     - 1.249
   * - one queue, reversed groups of four lines
     - 12-15, 8-11, 4-7, 0-3, 28-31, 24-27, ...
     - 4 + 3/4 GM
     - 1.19
     - 1.189
   * - many queues, each in order
     - queue 0 index 0, queue 1 index 0, ..., queue 0 index 1, ...
     - 4
     - 1.00
     - 1.000
   * - two queues in turn record by record, each line's last record
       three places late
     - a 0, b 0, a 1, b 1, a 2, b 2, a 4, b 4, a 5, ...
     - 4 + 1 GM
     - 1.25
     - 1.248
   * - four queues in turn record by record, each line's last record
       three places late
     - a 0, b 0, c 0, d 0, a 1, b 1, ...
     - 4 + 1 GM
     - 1.25
     - 1.248
   * - two store-outs of one queue, then a queue in order
     - a 0-2, a 4-6, a 8-10, a 7, a 11, a 3, b 0-15, a 12-14, ...
     - 4 + 2/7 GM
     - 1.07
     - 1.107
   * - one queue behind a hole, far lines 8 on filled in order
     - 0-2, 4-31, then 32, 33, 34, ... (3 held back)
     - 4 + 1 GM
     - 1.25
     - 1.255

In the late and swapped patterns the gather or store-out of a line runs
while the queue's next records go on, so the line completes with the GM.
In the reversed pattern three lines of each group leave from the store, and
line 0 of the group completes in the open line and skips them. The reader
spends 5 cycles on a GM of three chained records (its reads are two cycles
apart), which does not exceed the 5 slots of a line, so the engine keeps
up. No record waits for an advance in
any of these patterns, because none of them has far lines, and the unit
testbench fails a pattern that sends a far insert or defers a record.
The far row is the exception. Its records land at the cached far tail,
which the store engine decides one a cycle, and each far line leaves by a
GM (see Store engine).

With two queues in turn record by record, the lines of both queues
complete in the same frames, and their store-outs reach the command FIFO
together. Records go on past them because they belong to two queues (see
Operations and issue), and the unit testbench holds the pattern to 1.30
cycles a record.

With four queues in turn, most lines get their last record while their
gather is still out. Such a line is claimed (Output order) and completes
with the GM of its gather, so every line takes one GM, and the unit
testbench holds the pattern to 1.26 cycles a record. In the last pattern the records of queue a wait while its two store-outs are
queued, and the records of queue b go on, each a cycle after it reaches
the head of the stream. The unit testbench holds that
pattern to 1.12 cycles a record, and with the queue rule holding every
record it takes 1.143 (d9206fd).

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The unit is synthesized alone and placed and routed out of context with
``flow/ooc.sh`` (``yosys synth_ecp5 -nowidelut``, then ``nextpnr-ecp5 --85k
--package CABGA554 --out-of-context --placer heap``) at speed grades 8 and
7. The resources below are those of the design at bda21cf.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Result
   * - LUT4 (yosys)
     - 19,500
     - 18,035
   * - CCU2C (yosys)
     - none given
     - 298
   * - logic cells (nextpnr ``TRELLIS_COMB``)
     - none given
     - 20,961
   * - LUT RAM (TRELLIS_DPR16X4)
     - none given
     - 352
   * - flip-flops
     - none given
     - 19,098
   * - EBR (DP16KD)
     - 92
     - 113

The EBR count is over the budget because the budget holds no queue
configuration RAM (3 + 15 EBR). The link table needs 3 EBR for its 44-bit
rows, the far heads and the free list take 3 more, and the far tail table
takes 3, since it holds the element before each tail beside the tail. The S1 register, the registered queue compares and the word error
flags add 738 flip-flops to the six-stage pipeline, and the syndrome
shares of the line RAM blocks 448 more than one syndrome per word. The line counts add
310 LUT4, 49 CCU2C, 3 LUT RAM and 86 flip-flops when the unit is
synthesized with and without them.

.. list-table::
   :header-rows: 1

   * - Design
     - Speed 8, seed 1
     - Speed 8, seed 2
     - Speed 7, seed 1
     - Speed 7, seed 2
   * - six stages
     - 58.6 MHz
     - 68.7 MHz
     - 53.9 MHz
     - 59.6 MHz
   * - seven stages, without the in-order hold
     - 76.8 MHz
     - 82.9 MHz
     - 75.7 MHz
     - 72.6 MHz
   * - seven stages, with the in-order hold
     - 60.5 MHz
     - 65.8 MHz
     - 51.6 MHz
     - 56.6 MHz
   * - per-queue refill hold and line counts (9b9bc9f)
     - 67.7 MHz
     - 72.1 MHz
     - 63.1 MHz
     - not run
   * - skip count and distances registered (8d59eea)
     - 85.2 MHz
     - 77.3 MHz
     - not run
     - not run
   * - context loop without a select (b3019dd)
     - 87.2 MHz
     - 86.3 MHz
     - 72.4 MHz
     - 72.3 MHz
   * - far path busy from far records and lines (5e8fe15)
     - 84.8 MHz
     - 86.3 MHz
     - 71.6 MHz
     - not run
   * - syndrome beside the line RAM, registered issue holds (72f8e44)
     - 82.6 MHz
     - 89.0 MHz
     - 77.9 MHz
     - not run
   * - flat window update and completion, syndrome shares, with the store
       engine changes (a2b92b7)
     - 92.0 MHz
     - 86.6 MHz
     - 79.7 MHz
     - not run
   * - flat deferral, order wait and refill start (bda21cf)
     - 95.3 MHz
     - 96.4 MHz
     - 74.5 MHz
     - not run
   * - output queue and store-out places (5420d9e, the design of bd78aeb)
     - 77.8 MHz
     - not run
     - 68.7 MHz (bd78aeb)
     - not run
   * - deferral buffer in LUT RAM (d7f8ebc)
     - 80.2 MHz
     - not run
     - not run
     - not run
   * - kind flags and generation check from S3, issue takes side by side
       (cf6af67)
     - 92.1 MHz
     - 86.4 MHz
     - 80.8 MHz
     - not run
   * - the same merged with the store engine's job description enable and
       the other changes of main (6322b53)
     - 84.0 MHz
     - 90.2 MHz
     - 68.1 MHz
     - not run
   * - context result with and without the advance, record fields picked
       apart from ``rec_ready`` (8e430e5)
     - 97.6 MHz
     - 87.3 MHz
     - 91.3 MHz
     - not run
   * - the same with the store engine and output queue of a4c9d38
     - 96.7 MHz
     - 92.3 MHz
     - not run
     - not run
   * - copies of the completion and the queue compare for each window
       line, skip counts registered with and without the advance, slot
       beside S4, record field chosen in S1 (8db1bf8)
     - 99.2 MHz
     - 99.7 MHz
     - 79.1 MHz
     - 80.9 MHz
   * - the same merged with the store engine, output queue and slot counts
       of main (e005730)
     - 103.4 MHz
     - 103.6 MHz
     - not run
     - not run
   * - element before the far tail, completion state of its own and six
       state bits in the store engine (77fd3bd)
     - 99.8 MHz
     - 91.5 MHz
     - not run
     - not run
   * - the same with five state bits (1dacd0a)
     - 101.4 MHz
     - 101.7 MHz
     - not run
     - not run
   * - tail line completed on the cached path (485fae8)
     - 103.7 MHz
     - 87.6 MHz
     - not run
     - not run
   * - an insert in the middle of a far list leaving the element before
       the tail not known, merged with the output queue of main (4779b0a)
     - 91.6 MHz
     - 94.4 MHz
     - not run
     - not run
   * - the design of release 1.1 (3af1598, run from ce734eb)
     - 94.73 MHz
     - 90.67 MHz
     - not run
     - not run
   * - far gap, refill deferral of the lines that a refill may change and
       the rewinding deferral buffer (aaa414b)
     - 83.31 MHz
     - 79.81 MHz
     - not run
     - not run
   * - the same with the refill hold taken per window line and off the
       completion of the open line (774cf94)
     - 79.61 MHz
     - not run
     - not run
     - not run
   * - the same with the far path charge, the issue rule of one queue and
       a deferred record that waits only for the refills open at its
       deferral (c6cb998)
     - 86.20 MHz
     - not run
     - not run
     - not run
   * - the same with claimed open lines and an advance that passes leaving
       lines (d9206fd)
     - 80.60 MHz
     - not run
     - not run
     - not run
   * - the same with the image flags of the output queue's head and
       waiting place in registers (866dadd)
     - 84.39 MHz
     - 77.42 MHz
     - not run
     - not run
   * - the same with the RAMs of claimed-line tags and newest items of
       the output queue read a cycle earlier into registers (3224267)
     - 84.45 MHz
     - 85.08 MHz
     - not run
     - not run
   * - the same with the store engine's description and teardown queues
       written in every cycle with room (7808f70, reverted)
     - 73.84 MHz
     - 73.41 MHz
     - not run
     - not run
   * - the design of 866dadd with far records decided one a cycle at the
       cached tail (154bcd6)
     - 70.63 MHz
     - not run
     - not run
     - not run
   * - both of these with the fast level of the far path charge (0b57c8f,
       ``make release`` at 289cc3a)
     - 75.91 MHz
     - not run
     - not run
     - not run

The six-stage figures come from the design before the issue register was
added. An earlier run of that design reached 69.4 MHz at speed 8 and 60.1
MHz at speed 7 on seed 1, which shows how far placement alone moves them.
The last nine rows hold the line counts and the per-queue refill hold,
which the rows above them do not, and they were placed with a target of
100 MHz where the rows above used 75 MHz. Each figure of the last nine
rows comes from ``flow/ooc.sh coalescer_core`` at the commit given, with
the runs side by side on one thread each (``THREADS=1``, which gives the
same result on every run of the same netlist). The speed 7 figures of
the b3019dd row come from c51a5bf, which merges the rest of the design
into b3019dd and leaves the core sources unchanged.

The three rows of the element before the far tail were run the same way.
Their slowest paths on the seeds below 100 MHz are in S4 and S5 and have
no cell of the store engine: on seed 2 at 485fae8 from the S4 register
through the command kind and the teardown flag to the kept context of the
operation behind (11.41 ns, 9.40 ns of it routing, with nets across 37,
28 and 58 columns). The netlists differ only in the store engine, so the
spread is placement, and seed 1 at 485fae8 reaches 103.7 MHz.
At 4779b0a, which holds the output queue of 6a9adb3 (97.4 and 87.6 MHz
without this store engine), the slowest path on seed 1 runs from the loop
mask of S5 to the kept context (10.91 ns), and on seed 2 from the newest
slot RAM of the output queue to its reserved flags. Neither has a cell of
the store engine, and the unit stays below its aim of 100 MHz on both
seeds.

The far gap takes the context bits 143 to 135, which synthesis removed
while they held zero, so the context RAM has its sixteenth EBR again.
At aaa414b on both seeds and at 774cf94 on seed 1 the slowest path runs
from the RAM of the newest items of the output queue into the written
index of the store-out wait register (12.0 ns on seed 1 at aaa414b, 6.3
ns of it routing, with the EBR 24 columns from its logic). That path is
unchanged, and the design of 13e606d with the gap left out of the context
RAM, which leaves 115 EBR, reaches 91.19 MHz on seed 1, so most of the
loss comes from where the EBR columns are placed. At 13e606d (78.70 MHz
on seed 1) the slowest path ran from the loop copy of the context through
the far gap and the refill hold into the completion of the open line
(12.71 ns). The completion now takes the refill flag alone, which is
exact because a record that would complete the open line is always one
that a refill may change, and each window line takes the hold of its own
line. The unit stays below the 94.73 MHz of release 1.1 on every seed
run.

In the full device with the coalescer of d9206fd, the slowest path of
seed 4 at grade 8 ran from the tag of the output queue's head through
the image flag of that tag, the move of a place to the wait register and
the pop decision into the pass decision (13.46 ns, 11.25 ns of it
routing). The flags of the head and of the waiting place are now
registers set a cycle ahead (Output order), and at 866dadd the slowest
path out of context runs in the pipeline instead, from the moved mask of
S5 through the advanced context into the three-slot flag of the kept
context (11.85 ns, 8.93 ns of it routing, with the S5 register 47
columns from its first LUT). Seeds 2 and 3 reach 77.42 and 79.22 MHz
at 866dadd (90.24 and 83.87 at c6cb998), both limited from the same-queue
flag of the older operation into the skip registers of the operation
behind, so the unit is below the design before d9206fd on all three
seeds.

The output queue now reads its RAMs of claimed-line tags and of newest
items a cycle earlier into registers (Output order). At 3224267 seeds 1
to 3 reach 84.45, 85.08 and 82.25 MHz, against 84.39, 77.42 and 79.22
MHz for the same runs of b193746, whose RTL is that of 866dadd. None of
the three slowest paths has a cell of the output queue any more, and all
three are mostly routing:

.. list-table::
   :header-rows: 1

   * - Seed
     - Slowest path at 3224267
     - Delay
     - Routing
   * - 1
     - far head table of the store engine, an EBR without output register
       (4.10 ns from the clock, 30 rows from its logic), through the slow
       path decisions into the link RAM address register
     - 11.84 ns
     - 6.12 ns
   * - 2
     - queue configuration register through the record size of S3 and
       the line distance into the hit flags of S4
     - 11.75 ns
     - 9.06 ns
   * - 3
     - start of the store engine's reader through the command take to
       the push of the teardown queue, whose LUT RAM is placed 44 to 47
       columns from the take, and back into the command kind
     - 12.16 ns
     - 10.14 ns

A trial on top of 3224267 (7808f70) took the store engine paths of seeds
1 and 3 apart. The description and teardown queues wrote their free slot
in every cycle with room, so that the push moved only the pointer, the
take read the teardown kind from the staged command, and the tail row
address was set without the empty flag of the far head. The unit
testbench printed the same figures as before, but seeds 1 and 2 fell to
73.84 and 73.41 MHz on a path of the pipeline that the trial does not
touch, and seed 3 was still routing at the 30-minute limit of
``flow/ooc.sh``. The path of seeds 1 and 2 runs from the S5 loop register or
the S4 base context through the window advance, the order wait and the
command kind of S4 into the kept context (13.54 and 13.62 ns, 11.35 and
11.43 ns of it routing). The trial was reverted. The
unit stays below 94.73, 90.67 and 89.26 MHz, the figures of the design of
release 1.1 on seeds 1 to 3, on every seed run.

In the full device at grade 8 (``make pnr SEED=1`` at 3224267) seed 1
reaches 74.18 MHz against 75, with a single failing endpoint. The path
from the claimed-tag RAM through the fill tag into the move decision,
which limited seed 1 at 74.96 MHz on the design of a6264a2, is gone, and
the worst path of the output queue keeps 0.63 ns of slack. The failing
path runs in the pipeline from the generation match of S4 into the
written index of S5 (13.48 ns, 11.46 ns of it routing, slack -0.15 ns). The
committed seed 4 meets every clock at 3224267 (``make pnr SEED=4``), with
``core_clk`` at 75.65 MHz against 75.27 on the design of a6264a2, the
crossing and I/O checks passing and no hold violation.
With far records decided one a cycle at the cached tail (154bcd6) the
unit misses 75 MHz on seed 1 at speed 8 (70.63 MHz). The slowest path
runs from the output queue's RAM of claimed-line tags, read without an
output register (4.26 ns), through the fill tag select into the move
decision of the output queue (14.16 ns, 8.28 ns of it routing), with
that EBR placed at row 70 and its logic at rows 24 to 26. It has no cell
of the store engine, and a run of bfbfe5f, whose engine differs in the
slot decode of the cached entries and in the take with a fast decision,
had the same path at 76.27 MHz (13.11 ns). Synthesis gives 23,187 LUT4, 432 CCU2C, 1,008 LUT RAM, 19,357
flip-flops and 117 EBR, and nextpnr 30,441 logic cells. The store engine
alone reached 93.27 MHz on seed 1 at bfbfe5f, where yosys had mapped the
slot index of the cached entries to a multiplier (``MULT18X18D``) on the
slowest path, and 92.11 MHz at b46e7b2 with the slot decoded, from the
reader registers through the take with a fast decision into the enable of
the staging register (10.86 ns). At 154bcd6 that take is made from
registers alone. Neither the engine alone at 154bcd6 nor other seeds of
the unit were run.

The design of 0b57c8f joins both changes with the fast level of the far
path charge. On seed 1 (``make release`` at 289cc3a) the unit reaches
75.91 MHz, on a path from the write pointer of the deferral buffer
through its LUT RAM into the table of open refills (13.18 ns, 11.16 ns of
it routing, spread over the unit), which none of the three changes
touches. The store engine alone reaches 102.93 MHz. Synthesis gives
23,165 LUT4, 19,379 flip-flops and 117 EBR. The unit stays below the
94.73, 90.67 and 89.26 MHz of the design of 3af1598 and the aim of 100
MHz, and the full device meets ``core_clk`` on seeds 1 to 3 at 77.98,
77.22 and 75.52 MHz.

With the RAM address taken from the issue choice, the slowest path at both
grades ran from the stage valid bits and the space checks through the
queue select to the read address of the control RAM. Once the issued
operation was registered in S1, the slowest path moved to the forwarding
compares in S3, and after those were moved to S2 it became the error
summary of the eight decoded words, which is now made in S4.

The in-order hold added the store level and the pending slots of the open
line to the deferral decision of S4, and on all four runs the slowest path
then ran from the loop select through ``j - n``, the window line and the
classification to the write enable of the deferral buffer, whose slots
are placed away from the context stage (16.5 ns at speed 8 on seed 1, 3.9
ns of it on the last net). Later changes kept the end of the context loop
away from wide or distant registers. The deferral push, the queue table of
the deferral buffer, the refill count and table, and the frame end count
are all registered a cycle after S4, and the context is written from its S5
register. The window lines are checked in parallel with one-hot hits, and
the line selects are copied to every column. Along the way the unit reached
76.8 MHz at speed 8 on seed 1, before the per-queue refill hold was added,
and 71.3 MHz with it before its deferral copy was registered.

At 9b9bc9f the slowest paths still ran through the skip count. At speed 8
on seed 1 the path went from the loop select through the incoming window
and the priority encode of its written flags to the gather mask of an
advance, which synthesis cleared through the reset input of its register
(14.8 ns, 3.2 ns of it logic). At speed 7 on seed 1 it went from the queue
compare through the context base, the distance subtraction and the one-hot
distance to the hits shifted by that skip count (15.9 ns, 3.8 ns logic).
On seed 2 at speed 8 it ran in the store engine, from the command through
two subtractions and a compare to the far tail write (13.9 ns).

At 8d59eea the skip count is a register, the open line source is chosen in
S2, the hits are compares of registered values, the gather mask is plain
data and the store engine compares registered distances. The slowest path
moved to the deferral decision of S4 on seed 1 (11.7 ns, 2.0 ns of it on
the first net from a loop select placed away from the context logic), and
to the turn of the event merge on seed 2 (12.9 ns).

At b3019dd the context loop starts from the OR of two registers, the flags
that the operation behind takes from the S4 decision are registered beside
the context stage, the event merge uses a one-hot turn, and the chain walk
of the store engine reaches the read addresses through one AND-OR. The
slowest paths are these:

.. list-table::
   :header-rows: 1

   * - Run
     - Slowest path
     - Delay
   * - speed 8, seed 1
     - store engine, from the read pointer of the job description FIFO
       through the slot selects of the line assembler to the staged image
     - 11.5 ns (2.3 ns logic)
   * - speed 8, seed 2
     - store engine chain walk, from the link RAM output through the
       address select to the read address of the store data RAM
     - 11.6 ns (4.8 ns logic, 4.3 ns of it the RAM output)
   * - speed 7, seed 1
     - S4, from the operation kind through the window line check and the
       deferral decision to the in-order hold, whose register sits beside
       the issue logic 2.7 ns away
     - 13.8 ns (2.5 ns logic)
   * - speed 7, seed 2
     - S4, from the live flag of the queue, whose register sits beside the
       control RAM 3.0 ns away, through the deferral decision to the window
       of the context result
     - 13.8 ns (2.8 ns logic)

The paths are mostly routing. At b3019dd the link RAM had no register
after it, so its read and the wire to the data RAM were in the chain walk.
The aim of 100 MHz is not met at either grade. At speed 8 the 75 MHz requirement
is met out of context on both seeds, with at least 86.3 MHz. At speed 7 it
is not met (72.4 and 72.3 MHz, against 63.1 MHz on seed 1 at 9b9bc9f), and
both speed 7 paths end at registers of the deferral and issue logic that
are placed far from the context stage.

In the routed full device the store engine limited ``core_clk`` on several
seeds, with the chain walk, the far list compares and the assembler as the
slowest paths. The engine is therefore also placed and routed alone
(``flow/ooc.sh store_engine``, clock net ``clk`` aimed at 100 MHz). Three
changes took it over the aim on both seeds. The link row is registered
beside the link RAM, so the chain walk starts from a register, at the cost
of reads two cycles apart along a chain. The line fields of a command are
decoded when it is taken, and the row's match with the record's line and
slot is registered beside the row, so the far list decision starts from
registers. The job description leaves its FIFO into registers as the first
read of the job passes, with the lap bit and the slots decoded, so the
assembler no longer reads the FIFO.

.. list-table::
   :header-rows: 1

   * - Design
     - Speed 8, seed 1
     - Speed 8, seed 2
   * - before (5e8fe15)
     - 89.6 MHz
     - 101.3 MHz
   * - registered link row, decoded command, assembler from registers
       (a8dae38)
     - 111.4 MHz
     - 106.2 MHz
   * - teardown job and flush pacing added, syndromes classified a cycle
       after the correction, pacing requests registered (6202ff1)
     - 124.7 MHz
     - 108.9 MHz
   * - command register and its decoded fields enabled by the idle state
     - 119.5 MHz
     - 119.9 MHz
   * - far list tail cached and parked in registers (c38e23d)
     - 114.0 MHz
     - not run
   * - the same at a4c9d38, run again
     - 116.6 MHz
     - 109.6 MHz
   * - pacing turn from registers, operation register built from selects
       decided in t2 (8ba9890)
     - 114.7 MHz
     - 103.6 MHz
   * - element before the far tail in the tail table, with a completion
       state of its own and six state bits (77fd3bd)
     - 111.3 MHz
     - 113.6 MHz
   * - the same with five state bits (1dacd0a)
     - 115.4 MHz
     - 110.4 MHz
   * - tail line completed on the cached path (485fae8)
     - 112.3 MHz
     - 108.9 MHz
   * - the same with an insert in the middle of a far list leaving the
       element before the tail not known (ab0acd1)
     - 110.5 MHz
     - 110.1 MHz

With the far list tail cached and parked (c38e23d), the slowest path on
seed 1 runs from the registered row flags of the slow path through the
decision of a far record at the cached tail, which also tests the parked
tail, into the enable of the tail table write data (8.77 ns, 6.75 ns of it
routing). Seed 2 was not run at that commit.

At 8ba9890 the engine no longer has a path from the pipeline's pacing
request into a register that the pipeline reads, and the return pipe tags
reach the operation register through two LUT levels from registers of
their own. Both had limited seeds of the full device at 234225d. The
slowest paths of the engine alone are still decisions of the slow path:
on seed 1 eight LUT levels into the far event register (8.72 ns, 6.88 ns
of it routing), and on seed 2 from the operation push flag through the
ready term of the slow path into an enable of the reader (9.65 ns, 7.82
ns of it routing). Neither seed reaches the aim of 120 MHz that was set
for this change, and both lost 2 to 6 MHz against a4c9d38 on paths that
the change did not touch. The netlist has 549 more LUT4 and 501 fewer
flip-flops (8,492 and 6,857), because the stage register is gone and the
operation register has its own image select.

The element before the far tail adds 193 LUT4, 24 flip-flops and one EBR
to the engine alone at 485fae8 (8,684 LUT4, 6,881 flip-flops and 17 EBR
in ``flow/ooc.sh``). On both seeds its slowest path now starts at the far
head table, whose RAM has no output register (4.1 ns from the clock). On
seed 1 it runs through the choice of the slow path into the link RAM
address register (8.9 ns), and on seed 2 through the next state into a
clock enable (9.2 ns). A completion state of its own with a sixth state
bit (77fd3bd) gave the engine 111.3 and 113.6 MHz, but ``flow/ooc.sh
coalescer_core`` fell to 99.8 and 91.5 MHz on paths of S4 and S5 that the
change did not touch, and the full netlist put 29,119 LUTs into the
coalescer band, 26 below its limit of 60%. With five state bits
(1dacd0a) the unit reached 101.4 and 101.7 MHz. Completing the tail line
on the cached path (485fae8) takes a cycle more a line and puts 29,048
LUTs into the band, against 29,015 at 51b4f87. Merged with the output
queue of 8a6d66a, whose band holds 28,896 LUTs, the same engine put 29,352
into it, over the limit of 29,145 of the band to X112, and the flattened netlist moves by
some 250 LUTs with a change of a few gates. An insert in the middle of a
far list therefore marks the element before the tail not known instead of
comparing the node's place with the tail, which gives 29,076 (ab0acd1).
The tail line after such an insert walks its list once, and the next node
appended behind the tail stores the element again.

Before the changes the slowest path on seed 1 ran from the read pointer of
the description FIFO through the lap bit and the slot selects to the
operation register (11.2 ns, 8.8 ns of it routing). At a8dae38 the slowest
path on both seeds was the SECDED decoder of a stored record, from the
output register of the store data RAM to the uncorrectable flag of the
return pipe (9.0 and 9.4 ns, in eight and nine LUT levels), and with the
teardown job added it reached 10.1 ns on seed 2 (99.0 MHz). The error
flags are therefore taken from the registered syndromes in the next cycle,
by a second correction stage with zero data, so the line image and the
error event keep their cycles. The
slowest paths are now the decisions of the slow path, from the registered
distances and row flags into the enables of the slow path registers and
the job description (8.0 and 9.2 ns, 5.9 and 7.5 ns of it routing).
Placed with the whole coalescer (``flow/ooc.sh coalescer_core``, seed 1),
the decision to take a command then limited the unit at 85.0 MHz, through
the enables of the 300-bit command register on the far side of the
engine. With those registers enabled by the idle state alone, the
coalescer reaches 91.0 MHz on seed 1, and the slowest paths of the engine
alone are the link RAM output into the registered row match (8.4 ns, 4.3
ns of it the RAM output) and the slow path decision into the job
description (8.3 ns). The engine uses 7,048 LUT4, 153 LUT RAM, 7,103
flip-flops and 16 EBR (yosys). Speed 7 was not run for the engine
alone.

At 5e8fe15 the slowest paths of the pipeline ran from the live flag,
registered beside the control RAM, into the context result (11.6 ns at
speed 8 on seed 2), from the S4 classification to the order hold and the
entry registers at hand beside the issue logic (11.8 ns at speed 8 on seed
1), and at speed 7 through the line decoder (11.7 ns), behind the store
engine's 14.0 ns. Commit 72f8e44, which does not hold the store engine
changes above, folds the live check into the base context, registers the issue conditions that S4 fed, stores each line word
in its own eight blocks with its syndrome registered beside them, and picks
the event source from registers. The slowest paths are then these:

.. list-table::
   :header-rows: 1

   * - Run
     - Slowest path
     - Delay
   * - speed 8, seed 1
     - store engine chain walk, from the link RAM output through the
       address select to the read address of the link RAM
     - 12.1 ns (5.0 ns logic, 4.3 ns of it the RAM output)
   * - speed 8, seed 2
     - S4, from the aux field of a WF through the classification and the
       window update to the window of the context result
     - 11.2 ns (2.2 ns logic)
   * - speed 7, seed 1
     - store engine chain walk, from the link RAM output to the read
       address of the store data RAM
     - 12.8 ns (5.7 ns logic, 5.1 ns of it the RAM output)

At speed 7 the slowest pipeline paths on seed 1 are the syndrome of a line
word from the RAM output (12.5 ns, 5.1 ns of it the RAM output) and the
context loop (12.3 ns). The 75 MHz requirement is met out of context at
both grades on the seeds run, with 77.9 MHz at speed 7, and the aim of
100 MHz at neither.

Commit a2b92b7 merges the store engine changes and works out the window
update and the completion of S4 as flat terms, and S2 registers the
syndrome share of each line RAM block. Commit bda21cf does the same for the
deferral, the order wait and the refill start. Its slowest paths are
these:

.. list-table::
   :header-rows: 1

   * - Run
     - Slowest path
     - Delay
   * - speed 8, seed 1
     - issue, from a registered hold through the issue choice to the S1
       register
     - 10.5 ns (1.7 ns logic)
   * - speed 8, seed 2
     - store engine, from the command state to the clock enable of the
       store data RAM read address
     - 10.4 ns (2.0 ns logic)
   * - speed 7, seed 1
     - store engine, the same path
     - 13.4 ns (2.3 ns logic)

On seed 2 at speed 8 every pipeline path meets 100 MHz, and the slowest
one is the issue path at 9.9 ns. At speed 7 on seed 1 the slowest pipeline
paths are the issue path (11.7 ns) and the context loop (11.6 ns), so the
pipeline alone would reach 85.7 MHz there. The aim of 100 MHz is therefore
missed by the issue path and the store engine at speed 8 (95.3 and 96.4
MHz), and the 75 MHz requirement at speed 7 by the store engine on seed 1
(74.5 MHz, against 79.7 MHz for a2b92b7 on the same seed).

The output queue with its reserved places (64 items and 16 images, both
in LUT RAM) took the unit from 352 to 942 LUT RAM cells and spread it
over more of the die. At 5420d9e the slowest path on seed 1 ran from the
generation bit of the incoming context through the completion and the
partial image of a GM in teardown to the written slot of the context
result, 12.85 ns with 10.66 ns of it routing. The deferral buffer in LUT
RAM saved 850 LUT4 and 1,099 flip-flops and moved the slowest path to
the issue select (12.47 ns from the quiet flags through the chain of
takes). At cf6af67 S4 starts from registered kind flags and the takes are
decided side by side. The store engine's job description enable then
limited both seeds, and with the engine on a clock of its own (an
analysis copy, not kept) the pipeline reached 92.7 MHz on seed 1, limited
by the window update. After the merge with the engine change (6322b53)
the slowest paths were the completion into the context result on seed 1
(11.91 ns) and at speed 7 (14.69 ns), where the completion's last LUT sat
beside the line columns 3.0 ns away from the context logic, and the issue
path through ``rec_ready`` on seed 2 (11.08 ns). The registers of the
context result therefore hold it with and without the advance, and the
record fields of the issue select no longer wait for the record's own
terms. The slowest paths of that design are these:

.. list-table::
   :header-rows: 1

   * - Run
     - Slowest path
     - Delay
   * - speed 8, seed 1
     - S4, from the registered completion of the loop copy through the
       deferral of a record to the window of the result
     - 10.25 ns (2.0 ns logic)
   * - speed 8, seed 2
     - S4, from the loop copy of the advance mask, placed 26 columns away,
       through the store allocation of a record to the window of the result
     - 11.45 ns (2.0 ns logic)
   * - speed 7, seed 1
     - S4, from the registered completion of the loop copy through the
       window line check and the deferral of a record to the registered
       deferral flag of the issue holds
     - 10.95 ns (2.3 ns logic)

At that design the unit takes 19,307 LUT4, 333 CCU2C, 982 LUT RAM, 18,492
flip-flops and 113 EBR (yosys). The aim of 100 MHz is still missed at
speed 8 by the S4 loop (97.6 and 87.3 MHz, Design review, row 81), and at
speed 7 the unit meets the 75 MHz requirement on seed 1 with 91.3 MHz.
Seed 2 was not run at speed 7.

Run again at a4c9d38, which adds the store engine and output queue changes
of main, the unit reaches 96.7 and 92.3 MHz. Beyond the one critical path
that nextpnr reports, the 25 slowest endpoints of each run were listed from
the SDF file that nextpnr writes (``--sdf``), with a longest-path script
that is not part of the repository. On seed 1 nearly every one of them
starts at the registered completion of the loop copy, which synthesis had
merged with the completion register of the forwarding copy, so that one
flip-flop drove 278 loads and its first net took 1.4 ns. The same register
starts the slowest path on every seed of the routed device at a4c9d38
(run record of a4c9d38). On seed 2 the store engine limits the unit, and
the next path is the issue select, where the takes drive 170 bits of the
select through two nets of 2.8 ns. Both paths are routing for the most
part:

.. list-table::
   :header-rows: 1

   * - Run
     - Slowest path
     - Delay
   * - speed 8, seed 1 (a4c9d38)
     - S4, from the registered completion of the loop copy through the
       window of the advance and the deferral of a record to the quiet
       flag of the issue holds
     - 10.34 ns (2.19 ns logic)
   * - speed 8, seed 2 (a4c9d38)
     - store engine, from the row match of the slow path to the clock
       enable of the store data RAM read address
     - 10.83 ns (2.19 ns logic)
   * - speed 8, seed 1 (8db1bf8)
     - S3, from the registered hit of a control word write through the
       ring size masks and the distance to the registered stale flag after
       an advance
     - 10.08 ns (2.72 ns logic)
   * - speed 8, seed 2 (8db1bf8)
     - S4, from the loop copy of the advanced mask through the
       classification of a record to the context result
     - 10.03 ns (2.19 ns logic)

At 8db1bf8 the copies of the completion and of the queue compare are
registers of their own, the skip count no longer waits for the completion,
and the issue takes drive 40 bits. The unit reaches 99.2 and 99.7 MHz,
just short of the aim on both seeds, with 20,362 LUT4, 365 CCU2C, 986
LUT RAM, 19,070 flip-flops and 113 EBR (yosys). Each placement took 10 to
11.5 minutes on one thread, the two seeds side by side. The slowest
endpoints of both seeds are now spread over the S4 loop, the control word
path of S3, the output queue and the store engine, within 0.4 ns of each
other, so the remaining gap is a matter of placement rather than of one
path. At speed 7 the unit reaches 79.1 and 80.9 MHz on seeds 1 and 2,
both limited by the S4 loop into the context result. It meets the 75 MHz
requirement, with less margin than the 91.3 MHz of 8e430e5 on seed 1.
Speed 7 was not run at a4c9d38, so how much of that loss the copies cause
and how much the store engine and output queue of a4c9d38 cause is not
known.

Merged with the store engine, output queue and slot count changes of main
(e005730), the unit meets the aim at speed 8 with 103.4 and 103.6 MHz on
seeds 1 and 2, with 21,554 LUT4, 392 CCU2C, 986 LUT RAM, 18,666
flip-flops and 114 EBR (yosys). Speed 7 was not run at that commit.

With the command rules of Operations and issue (32817b4), the unit has
22,093 LUT4, 406 CCU2C, 1,004 LUT RAM, 18,862 flip-flops and 115 EBR
(yosys), against 22,128 LUT4, 401 CCU2C and 18,838 flip-flops at 068b513.
``flow/ooc.sh coalescer_core`` at speed 8 gives these figures:

.. list-table::
   :header-rows: 1

   * - Seed
     - 068b513
     - 32817b4
   * - 1
     - 88.24 MHz
     - 94.04 MHz
   * - 2
     - 95.55 MHz
     - 84.45 MHz
   * - 3
     - 85.11 MHz
     - 91.51 MHz

The slowest path of 32817b4 runs from the output queue's RAM into its wait
register on seeds 2 and 3 and from the S5 loop mask into the context
result on seed 1. The first is also the slowest path of 068b513 on seeds 1
and 3, and neither path contains the command rules. The aim of 100 MHz is
still missed, and speed 7 was not run.

Verification
~~~~~~~~~~~~

``tb/unit/core/run.sh`` runs three self-checking testbenches built with
Verilator and then fifty-one copies of the RTL with a fault planted in
each, ``JOBS`` at a time. Set ``BUILD`` to
place its output elsewhere than ``build/core/unit``.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Result
   * - ``tb_secded``
     - 200 random words, every single flip corrected with the syndrome of
       its rule column, 11 double flips each detected, and the correction
       driven with all 256 syndromes against the code rule
     - pass
   * - ``tb_core_fifo``
     - the FIFO with its head in a register, 20,000 cycles of random pushes
       and pops against a reference queue, with the FIFO full and with a
       push and a pop in one cycle
     - pass
   * - ``tb_coalescer``, rate patterns
     - the eight patterns of the cycle table, every entry landed with its
       phase, no writeback ahead of its entries, no far insert and no
       deferred record, two queues in turn record by record at 1.30
       cycles a record at most, and two store-outs of one queue ahead of
       a queue in order at 1.18
     - pass, figures in the cycle table
   * - ``tb_coalescer``, ring wrap
     - entry 0 of the next lap taken early on a ring of 256
     - pass
   * - ``tb_coalescer``, store filling
     - entries 4 to 1,000 before 0 to 3 on a ring of 4,096, so lines leave
       from the store, a far run forms, the written index stays 0 and then
       jumps, and records behind the refill are deferred
     - pass, longest refill 29 cycles
   * - ``tb_coalescer``, far tail
     - three slots of far lines 8 to 307 on a ring of 4,096, then the
       fourth slots, which join the lines into one run, and lines 308 to
       310 behind it
     - pass, 1.02 cycles per far record (2.00 with a decision every two
       cycles, 8.00 before the tail was cached), written index 1,244 and
       the store empty at the end
   * - ``tb_coalescer``, far lines in order behind a hole
     - entries 0 to 2 and 4 to 31, then 32 to 799 in order on a ring of
       4,096, so that lines 8 to 199 fill at the cached tail and join into
       one run, then entry 3 and 800 to 807
     - pass, 1.255 cycles per far record against a limit of 1.26 (3.36
       with a decision every two cycles, 13.58 before the tail was
       cached), 192 far lines out before the hole fills, written index 808
       and the store empty at the end
   * - ``tb_coalescer``, far lines beside gathers
     - three slots of far lines 8 to 107 of one ring of 1,024, each record
       beside one of another queue whose every line's last record comes
       three places late, so that its gathers read chains while far
       records are decided at the cached tail, then the fourth slots and
       lines 0 to 7
     - pass, written index 432 and 404 and the store empty at the end
   * - ``tb_coalescer``, far records of two queues in turn
     - three slots of far lines 8 to 87 on two rings of 1,024, one record
       of each queue in turn, so that the cached and the parked tail
       swap at every record, then the fourth slots and lines 0 to 7
     - pass, 2.99 cycles per far record against a limit of 4 (7.94 with
       one cached tail), written index 352 on both queues and the store
       empty at the end
   * - ``tb_coalescer``, far records of three queues
     - the same lines on three rings, for each line three records of two
       queues in turn and then three of the third, whose first record
       misses both tails and drops a parked tail newer than the link RAM
     - pass, 4.64 cycles per far record against a limit of 10, written
       index 352 on all three queues and the store empty at the end
   * - ``tb_coalescer``, far records of four queues in turn
     - entries 0 to 2 and 4 to 31 of four rings of 1,024, then 32 to 243
       with one record of each queue in turn, so that every record misses
       both cached tails and lines 8 to 60 of each queue complete at the
       tail of its list, then entry 3 of each queue
     - pass, 10.00 cycles per far record against a limit of 11 (13.59
       with the walk), engine cycles printed by step, 212 far lines out
       before the holes fill, written index 244 on every queue and the
       store empty at the end
   * - ``tb_coalescer``, node before the far tail
     - far nodes of lines 8 and 20 on a ring of 1,024, line 0 completed
       so that the refill leaves node 20 as head and tail, then a node of
       line 19 inserted before the tail, line 20 completed at the tail, a
       node of line 21 behind it, and line 19 completed by a walk, which
       joins it into the run of line 20 before the tail
     - pass, written index 88 and the store empty at the end
   * - ``tb_coalescer``, stored far tail
     - at every tail read of the slow path, the tail entry and, where it
       is marked known, the element before it, against a walk of the far
       list in the link RAM
     - pass, 1,796 reads checked
   * - ``tb_coalescer``, in-order hold
     - 0 and 5, then 1 to 10 in order, with 900 store entries in use
     - pass, 1 record held, none took an entry
   * - ``tb_coalescer``, rejections
     - duplicates in the open line, the window and a far line, stale,
       out of range, disabled queue
     - pass
   * - ``tb_coalescer``, flush and teardown
     - register and stream flush of a partial line, teardown of the open
       line, a window line and two far lines, final writeback, enable
       cleared, later record rejected
     - pass
   * - ``tb_coalescer``, SECDED
     - forced single and double errors in the line RAM and in stored
       records
     - pass
   * - ``tb_coalescer``, line counts
     - every cycle of every case, both counts against the lines placed
       by the records of each reported frame, a flushed three-slot line,
       the output stalled at random while 99 lines fill from the window and
       the far list, a teardown of three-slot open, window and far lines,
       a teardown that meets the gather of the open line, and every count
       at rest after each case and 0 after the last teardown
     - pass
   * - ``tb_coalescer``, slot counts
     - ``filled_slots`` and S from ``later_split``, whenever they are sent, at
       least the slots placed in the lines that are not full (less those
       of a three-slot line whose fourth record is on its way), and equal
       to them at rest
     - pass, sent in 14,851 cycles and at 4 rests; fails without the
       quiet gate and with the later-slot term of an open line taken as
       its filled slots
   * - ``tb_coalescer``, refill of one queue
     - line 0 of a queue with far lines 8 to 15 completes, and the refill
       pops 8 nodes while two other queues complete a line each and three
       records of the refilling queue arrive behind it. The other queues
       are offered 8 cycles after the record that starts the refill, once
       the refill is counted.
     - pass, both lines of the other queues left during the refill of 53
       cycles, 3 records deferred
   * - ``tb_coalescer``, far walk
     - 300 far nodes of one record (lines 8 to 606) on a ring of 8,192, a
       record for line 605 that walks the list, and 64 lines of another
       queue with each last record three places late, so that every line
       needs a gather, with four more far records of the walking queue
       among them (the tail node, beyond the tail, a node in the middle
       and a gap), then a teardown of the walking queue
     - pass at 41d3cfd (the design of 9137196), 63 of the 64 lines left
       during the walk, at most 76 cycles from a line's last record to its
       image against a limit of 100 (41 without the walk), 67 turns, 303
       far lines at the teardown and the store empty. Fails with the turns
       taken out (1,246 cycles) and with the walk popped from the hold at
       a turn
   * - ``tb_coalescer``, teardown behind a refill
     - a far record of line 8, then records 0 to 3, and a teardown request
       on the flush stream as soon as record 3 is taken, so that the
       advance that starts the refill is still in the pipeline
     - pass, line 8 leaves as a partial image and the store is empty
   * - ``tb_coalescer``, far record nearer than the head
     - on a ring of 1,024, a far record of line 20, then one of line 9,
       then lines 0 to 20 in order, so that only the far gap of line 9
       sends the refill that brings line 9 in
     - pass, written index 84 and the store empty
   * - ``tb_coalescer``, re-issued records behind refills
     - one-record far nodes of lines 8 to 15, then line 0, which starts a
       refill, records 4 to 7, 37 and 8 to 10, which it defers, and the
       rest of lines 1 to 15. Record 7 completes line 1 as it is re-issued
       and starts the next refill, which record 37 meets while record 8 is
       re-issued behind it.
     - pass, 1 rewind, written index 64, no record rejected
   * - ``tb_coalescer``, operation right behind an advance
     - on 40 queues, line 4 leaves from the store, line 3 fills to leaving
       and the last record of line 2 follows after 0 to 39 idle cycles, so
       that its advance passes lines 3 and 4 and the store-out GM of line 3
       comes right behind it
     - pass, one such operation (d9206fd), written index 20 on every queue
   * - ``tb_coalescer``, store-out index behind another queue
     - on 16 queues, line 3 leaves by a store-out, the record that
       completes line 2 follows, and a line of another queue completes
       right behind it, so that the advance passes line 3 while its place
       waits and the last output item belongs to the other queue
     - pass, written index 16 on each queue and 12 on each other queue
   * - ``tb_coalescer``, early forms
     - in every cycle with an advance, the registered skip count against
       the written and leaving flags of the incoming window, and for every record in
       range and every GM in S3, the open line, the hits with and without
       the advance, the stale flag and the passed flag against the direct
       subtraction
     - pass, 7,971 advances checked
   * - ``tb_coalescer``, kind flags
     - in every cycle, the kind flags and the generation check that S3
       registers for S4 against their direct forms
     - pass
   * - ``tb_coalescer``, queue enabled again
     - on 40 queues, line 4 leaves by a store-out and the queue is disabled
       and enabled again 0 to 39 cycles after the record that completes
       it, so that the store-out GM of the old life may reach S4 after the
       init, then the new life fills lines 0 to 4
     - pass, 4 GMs of an old generation reach S4, each right behind its
       init, and every new life ends at written index 20
   * - ``tb_coalescer``, output order
     - in every case, each full line that a record completed in the open
       line, by a store-out or claimed while its gather is out leaves after the
       lines that records completed before it passed S4, except that a
       line completed in the open line may pass one waiting place, and no
       partial image follows the full image of its line
     - pass, 8,971 lines checked (RTL of a23f1d3)
   * - ``tb_coalescer``, lines passing a waiting place
     - 16 open lines complete behind a store-out, behind a store-out two
       lines ahead of the open line with a line of its own queue among
       them, and behind a line claimed behind eight gathers, and the
       written index after each
     - pass, 8, 8 and 7 lines passed the place (RTL of a23f1d3)
   * - ``tb_coalescer``, written index at rest
     - at the end of every case, for every queue of the case, the entry at
       the queue's written index has not been handed over, so the
       writebacks have reached every line that left in ring order
     - pass (c71b2b7); fails with a moved index written into the last
       item of any queue (four queues in turn and the claims swept)
   * - ``tb_coalescer``, image flags of the output queue
     - in every cycle in which the head is a place or a place waits, the
       registered image and void flags against the flags of its tag
     - pass, 38,137 cycles checked (866dadd)
   * - ``tb_coalescer``, flush pacing
     - in every case, register flushes, teardowns and teardown lines reach
       S5 at least 130 cycles apart, and each teardown waits for
       ``Q_CONTROL[8]`` to clear before its checks
     - pass, 139 cycles apart at the closest
   * - ``tb_coalescer``, pacing at the engine
     - in every case, paced starts in the engine at least 150 cycles
       apart, and no take of the pacing turn in two cycles in a row
     - pass, 150 cycles apart at the closest
   * - ``tb_coalescer``, command FIFO
     - in every case, the count of the store engine's command FIFO never
       above its 16 places, every command of a record or register
       operation pushed with at most 10 commands in the FIFO and its
       staging register, and the highest count of both
     - pass, filled to 11
   * - planted faults
     - line loop forwarding removed, written index moved by a store
       image, single-bit correction removed, far tail never used, in-order
       hold removed, records held at 8 commands (``record_bound_8``),
       records held without the queue rule (``no_queue_repeat_hold``),
       records of every queue held by the queue rule
       (``repeat_hold_every_queue``),
       records not held by the command FIFO (``records_past_fifo``),
       undecided far records left
       out of ``out_lines_held``, the mask of a line opened during a
       teardown dropped, records of a refilling queue not deferred,
       records held for every refill again, a teardown issued behind
       operations still in S1 to S4, the skip count of the operation
       behind an advance taken from the window before it, no output place
       reserved for a store-out, flush pacing of 40 cycles, a moved
       index written into the last item of any queue, the cached far tail
       never used, a run joined at the cached tail one line short, a link
       write of a fast far decision dropped when a chain read of the reader
       displaces it, the fill and the line match of the record taken with
       a decision at the cached tail compared with the tail before that
       decision (``forward_stale_fill``, ``forward_stale_line``), the
       completing record's slot of a line read from the cached entries
       taken from the cache (``direct_read_stale_entry``), the parked tail
       never used, a parked tail newer than the link
       RAM overwritten by the cached one, the element before the tail
       never known (``no_stored_prev_node``), that element left unchanged
       by a refill that takes every element ahead of the tail, set to the
       node before an inserted one while marked known, and set to the
       returned entry after a join, the pacing turn opened a cycle
       early (``early_pace_turn``), the generation check of S4 forced
       true, the generation check taken from the base context also behind
       an operation of the same queue, a far walk that never gives way
       (``walk_without_turns``), a walk popped from the hold when it
       gives way (``walk_dropped_at_turn``), the far gap left above a
       nearer far record (``gap_not_lowered``), records of window lines
       from the far gap on classified during a refill
       (``refill_misses_window``), re-issued records behind one deferred
       again let through (``reissue_without_rewind``), the claim, tag and
       pass faults of the claimed open line (review row 157), the image
       flag of the head set without a fill of its tag
       (``image_flag_without_fill``), the tag RAM of claimed lines
       written by every place (``claim_tag_every_place``), and the
       claimed-tag and newest-slot registers without the write of the
       cycles since their read (``no_claim_tag_bypass``,
       ``no_claim_tag_early_bypass``, ``no_newest_slot_bypass``)
     - 50 of 51 caught in the fresh-clone ``make ci`` at abfe60b (the
       design of 0b57c8f); ``skip_without_advance`` is not caught
       and is listed in ``tb/unit/core/plant_misses.txt``, which
       ``tb/unit/core/run.sh`` reads so that only an unlisted miss fails

The fault ``lost_hole_index`` (a moved index whose newest item
has already passed the waiting place, not given to that place) is not
planted, because it cannot change an output of this design. A moved
index comes only from a GM or WF that completes the open line. The
advance passes leaving lines, so the open line never has a store-out, and
that GM fills the place of its queue's claimed line. Until that fill the
claimed line is the open line and full, so every later item of its queue
is a store-out place, and a place never passes a waiting place. The
newest item of the queue is therefore in the span of the waiting place
only when it is that place, and then the late write into the waiting
slot gives the place the same index and merged flag a cycle earlier,
with no item passing in between because the image is in. All 1,536 such
merges of the testbench at 866dadd had the newest item at the waiting
slot. ``claim_tag_every_place`` is planted in its place and is caught by
the time-out of the testbench, since a claimed place whose tag was
overwritten is never filled. An item of the waiting place's own queue
that passes a place holding a moved index (the held flag of the wait
register forced off) is not caught by any case.

The far rows give the figures of 7f9ccab (``tb/unit/core/run.sh``).
The two cases after them give the figures of ab0acd1, and the figures in parentheses are those of
earlier designs, with records held from 2 commands. With the element
before the tail never known, the case of four queues takes 12.61 cycles a
record. The planted fault of the far tail is caught by the case of three
queues, whose third queue misses both tails, the cached tail never used by
the limit of the far lines in order, and the parked tail never used by the
limit of two queues in turn. A stale fill is caught by wrong entries in the
far lines in order and by the count of far lines out before the hole fills. A stale line match sends every record after a new node to
the slow path, which decides it correctly, so only the limit of the far
lines in order catches it. A stale entry lands the line's third record
in the completing record's slot, which the entry check catches. A
dropped link write is caught only by the case of far lines beside
gathers, as a far list without an end and wrong entries, because the
reader of a far line completed at the cached tail no longer reads link
rows. The element before the tail never known is
caught by the limit of four queues in turn, and the three stale elements
by the check of the stored far tail in the case of the node before the
far tail. Records held at 8 commands fill the FIFO to 13 in the far run
case without stopping it, and only the check that records alone stay
below the engine bound catches them. Records held without the queue rule
are caught by the far inserts and deferred records of the reversed
pattern and by the far walk case, and records not held by the command FIFO
by the overflow check. The generation
check taken from the base context is caught only by the case of a queue
enabled again, and the testbench without that case passes with it. The
check forced true is also caught by the direct-form check of the kind
flags, because a record carries whatever generation bit the engine stream
held when it issued.

The testbench offers a record in every cycle and takes every output item
at once, except in the line count case with the output stalled. It does
not reset in mid-traffic, collide a register write with a record, check the
scheduler read port, or run random traffic, and it uses 2,044 of the 2,048
queues for the spread pattern. It checks the order of a queue's deferred
records only through the entries that land, which the order does not
change, so a fault in that order would not be seen. The output order check
leaves out lines that wait for a gather and far lines, whose order is not
kept (see Output order). No case makes a void place take a moved index,
so the item of kind 1 that such a place leaves as is not exercised, and
since the testbench takes every item at once, only the full-length rate
runs show whether moved indices go into the newest item of their queue.
