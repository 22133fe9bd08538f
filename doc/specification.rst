Specification
=============

The ebony-cqe device is the completion-coalescing FPGA of the NIC card, an
LFE5U-85F in the CABGA554 package. It receives 16-byte completion records
from the datapath ASIC on a 16-lane source-synchronous LVDS link, builds a
16-byte entry from each record, gathers four entries into each 64-byte line
of 2,048 host rings, and sends the lines, index writebacks and interrupt
messages to the host bridge on an 18-lane LVDS link with CRC-32 and
go-back-N replay. It sustains 50 M records/s at a core clock of 75 MHz,
first on speed grade 8 and then on grade 7 with the same pins, clocks and
rates.

This guide derives the sizes, rates and margins of the design. The formats,
pins and registers that you see from outside are fixed in the Interface, and
this guide refers to its sections by name instead of repeating them. Every
figure that comes from outside the device and is not fixed by the
requirements is marked as assumed. A limit given here is the
specification's, and the testbench checks it.

Key figures
-----------

The units and the testbench use the figures below. Each one is derived in
the section named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Figure
     - Value
     - Derived in
   * - ``TRAIN_BURST``
     - 32 frames (2.048 us)
     - Receive eye budget and tracking
   * - ``TRAIN_INTERVAL``
     - 1,024 frames (65.536 us), start of one burst to start of the next
     - Receive eye budget and tracking
   * - Receive rate left after training
     - 60.55 M records/s
     - Receive eye budget and tracking
   * - ``RX_CREDIT_LIMIT`` reset value
     - ``0x00000808`` (8 frame credits, 8 early credits)
     - Credits and latency
   * - Life of a frame credit
     - from its grant until ``frame_done`` for that frame (in the FIFO, in
       flight and in the core pipeline all count)
     - Credits and latency
   * - Output bound for frame credit grants
     - a frame credit is granted only while U + 17 H + 17 P + 17 G is 440
       units or less, and 423 or less while fewer lines have three slots
       filled than records would be in flight. A timeout flush is granted
       only while the same charge with the flush is 440 units or less
     - Credits and latency, Timeout flush charge
   * - Writeback and interrupt share of the output
     - one 4-unit writeback or interrupt frame may pass waiting lines after
       every 34 line units (4 of 38 units, 10.5%), and takes a gap between
       lines only after those units or 12 cycles after the last line
     - Output budget
   * - Writeback bound with all 2,048 queues pending
     - 870 us with interrupts, 410 us without
     - Output budget
   * - ``TX_REPLAY_TIMER`` reset value
     - 750 core cycles (10 us)
     - Transmit link
   * - Centre placed from a lone transition region
     - 40 taps from its middle
     - Receive eye budget and tracking
   * - Reach of a tracking probe
     - 42 taps from the centre
     - Receive eye budget and tracking
   * - Whole-UI deskew range
     - 0 to 17 UI
     - Receive eye budget and tracking
   * - Clock-loss detection
     - no change of the receive heartbeat for 32 core cycles, declared
       within 0.5 us of the last forwarded clock edge
     - Recovery after an ASIC reset
   * - Status word period
     - 8 status clock cycles, 160 ns at 50 MHz
     - Credits and latency
   * - Worst latency of a record that completes a line
     - 1,998 ns against the limit of 2,000 ns
     - Credits and latency
   * - Coalescer cycles per record, averaged over a training interval
     - at most 1.47
     - Coalescer rate

Data path
---------

Records arrive on the receive link (``rx_link``), which trains and deskews
the lanes, checks each frame and writes whole frames into an asynchronous
FIFO. In ``core_clk`` the line coalescer (``coalescer_core``) checks each
record, builds its entry and merges it into the open line of its queue. The
write scheduler (``write_scheduler``) sends lines in the order they were
completed and fits writebacks and interrupt messages into the spare output.
The transmit link (``tx_link``) numbers each frame, adds the CRC-32, keeps
the frame for replay and serializes it. The control CPU and the QSPI target
run in ``ctrl_clk``.

The receive FIFO is read one record slot per ``core_clk`` cycle into two
stream registers, and the coalescer takes its records from them. Its
ready signal therefore reaches only those registers and not the FIFO
RAMs at the left edge of the die. The registers add one core cycle
(13.3 ns) to the path of every record, and their records stay counted in
the frame credits until the frame is done.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clocks
     - Main storage
   * - receive link
     - ``rx_eclk``, ``rx_clk``, ``core_clk``, ``ctrl_clk``
     - FIFO of 128 frames of 4 x 144 bits (4 EBR)
   * - line coalescer
     - ``core_clk``
     - queue contexts, line RAM, reorder store, queue configuration
   * - write scheduler
     - ``core_clk``
     - pending writeback list of 2,048 queues
   * - transmit link
     - ``core_clk``, ``tx_clk``, ``tx_eclk``, ``hb_clk``
     - replay buffer of 512 frames of 17 units (17 EBR)
   * - control
     - ``ctrl_clk``, ``core_clk``
     - CPU memory, counters, error log

Receive frame
-------------

The bit layout of a receive frame is given in the Interface, section
Receive link. It follows from the lane count and the record size. The 16
data lanes carry 16 bits in every unit interval (UI), so a 128-bit record
takes 8 UI and four records take 32 UI. The frame lane carries 32 header
bits in the same 32 UI. At 500 Mb/s a frame lasts 64 ns, which gives the
full link rate of 4 records per 64 ns, or 62.5 M records/s. Each IDDRX2F
delivers 4 UI per ``rx_clk`` cycle, so a frame is exactly 8 ``rx_clk``
cycles and slot s occupies words 2s and 2s+1 of its frame. Slot s is
written into the receive FIFO in word 2s + 3, the second word that holds
the assembled record, so that the write takes the frame's flags and the
FIFO space from registers. The last slot is therefore written in word 1 of
the next frame, one cycle before its frame can be published.

The 32 header bits are spent as follows: a 4-bit start pattern, a 2-bit
type, the ``in_order`` flag, a 4-bit valid mask, a 5-bit sequence number
and a 16-bit CRC (4 + 2 + 1 + 4 + 5 + 16 = 32). The start pattern sits in
UI 0 to 3, so frame alignment can look for it in the first word of a
candidate frame and confirm it with the CRC. The valid mask lets the ASIC
send a frame as soon as it holds one record, so at low load a record does
not wait for three others. The ``in_order`` flag selects the credit class
(see Credits and latency).

The sequence number must tell a new frame ahead of the next expected
number from a resent copy behind it. Ahead of it there can be at most the
frame credit limit less one, 7 frames. Behind it lie the frames that the
ASIC resends after acting on a status word that is already old. A word can
be up to two word periods (320 ns) old when the ASIC uses it, and in that
time the device accepts at most 320 / 64 = 5 frames. A 5-bit number with a
gap window of 15 and a duplicate window of 16 covers both with room to
spare. For this reason you must not set the frame credit limit above 15.

The CRC-16 covers 528 bits, header bits 31 to 16 followed by the 512
record bits. At this length the polynomial detects every error of up to
three bits and every burst of up to 16 bits. In UI 8s + k the 16 data lanes
carry record bits 127 - 16k down to 112 - 16k, which are 16 consecutive
bits in CRC order, so a disturbance of all lanes within one UI is always
caught.

The data CRC is computed from its own copy of the lane words, registered
once more inside the framer. The lane word registers sit next to their pins
at the left edge, and every word bit fans out into the CRC tree of about
six LUT levels, so without the copy a single route from a lane register to
the tree could take 3.5 ns of the 8 ns ``rx_clk`` period (full-device route
at 10551c6, seed 3, 108.74 MHz). The copy moves the last word of a frame
into the CRC in word 0 of the next frame, and the frame is judged and
published in word 2. The space for the next frame is taken on that same
edge, so it counts a frame that is published there. A frame is therefore
published three ``rx_clk`` edges after the edge that takes its last word,
one cycle (8 ns) later than without the copy. Frame alignment is not
slowed, because the framer skips one frame after every move of the boundary
in any case, and ``tb_rx_link`` measures ALIGN at 347 core cycles with and
without the copy. The unit testbench ``tb_rx_frame`` checks the three
edges, and the receive credit loop below counts the extra cycle.

.. list-table:: Out-of-context ``rx_link`` at grade 8 (``SEED=n SPEED=8 THREADS=1 sh flow/ooc.sh rx_link``), a4ca68e without and 8e026a0 with the copy
   :header-rows: 1

   * - Seed
     - ``rx_clk_p`` without
     - ``rx_clk_p`` with
     - ``core_clk`` without
     - ``core_clk`` with
   * - 1
     - 175.44 MHz
     - 177.53 MHz
     - 126.74 MHz
     - 115.63 MHz
   * - 2
     - 164.66 MHz
     - 165.51 MHz
     - 120.82 MHz
     - 121.20 MHz

Without the copy, the slowest ``rx_clk_p`` path of seed 2 ran from the
word register of lane 14 through seven LUT levels of the CRC tree into
the data CRC (6.08 ns, 4.42 ns of it routing). With the copy, the slowest
path of both seeds runs from a lane word register into the probe check of
the training engine (5.63 and 6.05 ns, six LUT levels), and no CRC path
is the slowest. ``core_clk`` has no path through the framer, so its
spread between runs is placement noise. The copy adds 82 flip-flops. With
the copy and the floorplan the full device reached 140.25 MHz on seed 1 at
5e8fe15.

Each lane delays its word by whole bits through a one-hot word select and
a one-hot bit select, both registered from the sum of its skew and the
frame offset. With a binary select the same mux took seven LUT levels and
was the slowest ``rx_clk_p`` path of seed 2 out of context at 5e8fe15
(lane 8, 6.04 ns, 165.51 MHz). The lane word is the same for every delay,
and a new skew or frame offset still takes effect a cycle later.

.. list-table:: Out-of-context ``rx_link`` at grade 8 with the one-hot selects (bca1fb2 with the lane change)
   :header-rows: 1

   * - Seed
     - ``rx_clk_p`` (aim 167)
     - ``core_clk`` (aim 100)
   * - 1
     - 169.26 MHz
     - 121.97 MHz
   * - 2
     - 171.35 MHz
     - 120.26 MHz

Record and entry
----------------

The record layout and the entry layout are in the Interface, sections
Completion record and Completion entry. The queue field has 11 bits for
2,048 queues. The index field has 16 bits, enough for the largest ring of
2^15 entries and its lap bit. Status (8 bits), fields (88 bits) and 5
reserved bits fill the rest of the 128 bits.

The lap bit makes the ring index run modulo twice the ring size, so a
record can be placed relative to the open line of its queue without
ambiguity. For a ring of 2^k entries, let ``start`` be the index, with its
lap bit, of slot 0 of the open line, and let
d = (index - start) modulo 2^(k+1). A record with d from 0 to 3 merges into
the open line. A record with d from 4 to 2^k - 1 is early and waits in the
reorder store. A record with d of 2^k or more is behind the open line, or
more than one ring ahead, and is rejected as stale.

As an example, take a ring of 256 entries (k = 8) whose open line starts at
252 in lap 0 and holds entries 252 and 253. Entry 0 of lap 1 has index 256,
so d = 4 and the record is early. Without the lap bit it would read as
index 0, behind 252, and be rejected after its frame had been accepted.

The phase bit of an entry is the inverse of the record's lap bit. Host
memory of a new ring is zero, so lap 0 is written with phase 1, lap 1 with
phase 0, and so on. An empty slot of a partial line carries the phase of
the previous lap, which is the lap bit of the line's own lap. In lap 1 of
the example ring, for instance, entries carry phase 0 and an empty slot
carries phase 1, so the driver, which expects phase 0 in that lap, stops
at it. Line n is 64 bytes at byte offset 64n from the ring base. Because
the ring base is aligned to 4 KB, a line write stays within one 4 KB page.

Transmit frames
---------------

The transmit layouts are in the Interface, section Transmit link. A unit is
36 bits, two UI on the 18 data lanes, so the link carries 250 M units/s.
One ``tx_clk`` word of 72 bits holds two units.

A line frame holds a 4-bit type, the 9-bit sequence number, the partial
and poisoned flags, 7 reserved bits, the 46-bit line address (host address
bits 51:6), the 512-bit payload and the CRC-32, in all
4 + 9 + 1 + 1 + 7 + 46 + 512 + 32 = 612 bits, which is exactly 17 units.
Writeback and interrupt frames are 144 bits, exactly 4 units. No unit is
padded.

The CRC-32 covers 580 bits of a line frame and 112 bits of a short frame,
all bits ahead of the CRC field.

The sequence number has 9 bits and at most 511 frames are unacknowledged.
With 512 outstanding, an acknowledgement with ``next`` equal to the oldest
number would mean either that all 512 arrived or that the oldest was
rejected, and the link would deadlock or double 512 frames. The replay
buffer keeps one 17-unit slot per sequence number, 512 x 17 x 36 bits in
17 EBR (see Transmit link, Frame build and sender). A short frame uses 4
units of its slot.

The window is far larger than the acknowledgement loop needs. The worst
acknowledge delay (see Transmit link) is 1.25 us, in which the link sends
at most 1.25 us x 14.7 M = 19 line frames, or 1.25 us x 62.5 M = 79 short
frames. The window therefore limits the rate only when the host bridge
stops acknowledging.

.. include:: spec/streams.rst

.. include:: spec/coalescer.rst

.. include:: spec/interrupts.rst

Coalescer rate
--------------

The coalescer must take a record in at most 1.5 core cycles on average for
each traffic pattern that the testbench runs, because 75 MHz / 1.5 is
50 M records/s. The cycle table of the line coalescer section counts issue
slots. A line also needs the store engine when it completes from stored
records, and the engine must keep up as well. The table below repeats the
issue slots and adds the engine cycles per line, taken from the engine
table of the same section (a gather of r records takes 2r + 4 cycles, a
store-out 10).

.. list-table::
   :header-rows: 1

   * - Traffic
     - Issue slots per line
     - Engine cycles per line
     - Cycles per record if the engine runs one command at a time
   * - one queue in order
     - 4
     - 0
     - 1.00
   * - one queue, each line's last record three places late
     - 5
     - 10 (gather of 3)
     - 2.50
   * - one queue, one swap per line
     - 5
     - 6 (gather of 1)
     - 1.50
   * - one queue, reversed groups of four lines
     - 4.75
     - 7.5 (3 store-outs per 4 lines)
     - 1.88
   * - 2,048 queues, each in order
     - 4
     - 0
     - 1.00
   * - two queues in turn record by record, each line's last record three
       places late
     - 5
     - 10 (store-out)
     - 2.50

The issue slots meet the target with margin. The engine cycles meet it
only if the engine overlaps a command with the latency of the one before
it, so that a gather of r records occupies it for 2r - 1 cycles. If
the engine runs one command at a time, the late pattern falls to 2.5
cycles per record (30 M records/s), the reversed pattern to 1.88, and the
swap pattern sits exactly at the limit. The line coalescer section must state the
engine's occupancy per command as well as its latency. The rate runs
``rate_last_late`` and ``rate_reversed`` decide. With two queues in turn
record by record, the lines of both queues complete in the same frames,
so one store-out always waits in the command FIFO behind the other, and
records must not be held for that wait (see Line coalescer, Operations and
issue). The run ``rate_two_queues_alternate`` decides.

The training bursts tighten the target. A burst stops the input for
2.048 us in every 65.536 us, and through a burst the coalescer can only work
off what the frame credits let into the FIFO, 32 records. At t ns per
record it therefore places (65.536 us - 2.048 us) / t + 32 records per
interval, and 50 M records/s needs 3,277. This gives t of at most 19.6 ns,
or 1.47 core cycles per record averaged over the interval. A pattern that
needs exactly 1.5 cycles reaches only 48.9 M records/s.

Output budget
-------------

The transmit link carries 250 M units/s. A line frame takes 17 units and a
writeback or interrupt frame 4. Lines always go first, and writebacks and
interrupt messages use the spare output, with a guaranteed share when
lines are waiting.

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Units for lines
     - Spare units
   * - 50 M records/s, one queue
     - 12.5 M/s
     - 212.5 M/s (85.0%)
     - 37.5 M/s
   * - 50 M records/s over 2,048 queues
     - 12.5 M/s
     - 212.5 M/s (85.0%)
     - 37.5 M/s
   * - 62.5 M records/s (link peak)
     - 15.625 M/s
     - 265.6 M/s (106%)
     - none

The peak input cannot be carried as full lines, so 62.5 M records/s is a
burst rate and the receive credits hold the ASIC to what the output
drains.

With traffic spread over 2,048 queues, each queue completes a line every
2,048 / 12.5 M = 164 us. A writeback per line would need 12.5 M frames of
4 units, 50 M units/s, more than the 37.5 M spare. Each queue therefore
keeps one pending writeback, updated in place while it waits. While lines
flow, a writeback or interrupt frame goes after every two line frames
(see the next section), 6.25 M short frames or 25 M units/s of the 37.5 M
spare, which keeps 12.5 M units/s free for the variation of the line
rate. One round of a writeback and an interrupt for every queue is 4,096
short frames, which take 4,096 / 6.25 M = 655 us, so a writeback covers
4 lines on average.

The write scheduler takes one output item, writeback or interrupt message
per job, and a job takes three core cycles, whether or not it makes a
frame. At 50 M records/s a line
completes every 6 core cycles, so the line and a writeback for one queue
in two lines take 4.5 of them. An item of kind 1 for every line would add
3 more and hold the input to 40 M records/s, which is why the coalescer
writes a moved index into the newest queued item of its queue (Line
coalescer, Output order).

Writeback and interrupt share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the ASIC works off a backlog, lines would take the whole output and
no writeback or interrupt would leave until the backlog ends. The write
scheduler therefore counts the line units sent since the last writeback or
interrupt frame. When the count has reached 34 and a writeback or interrupt
is waiting, that frame goes next even if lines are waiting, and the count
restarts. The rule passes one short frame after every two line frames, so
short frames get 4 of every 38 units (10.5%) and lines keep 34 of 38
(89.5%).

Lines then keep 223.7 M units/s, which is 13.16 M lines/s or 52.6 M
records/s, 5% above the sustained rate. A limit of 36 units, the nearest
value to an exact 10%, would let a short frame through only after three
line frames (51 units) and give 7.3%, which is why 34 is used.
``SHARE_LINE_UNITS`` is a parameter of the write scheduler with this value.

The share also holds while lines flow with gaps between them. A writeback
or message that finds no line waiting goes at once only when no line has
been picked for 12 core cycles (``QUIET_CYCLES``, a parameter of the
write scheduler). Otherwise it waits for the 34 line units like one that
finds a line waiting, and each writeback or message takes 34 units from
the count, or all of them if fewer are there. Lines that leave from the
store reach the scheduler with gaps of a few cycles, because each place
waits for its GM, and a writeback in every gap fills the output link.
With two queues whose last records come late in turn
(``rate_last_late_two_queues``), the scheduler sent 3,306 writebacks for
4,096 lines with the output queue of 57530ca and the earlier rule, which
with the lines needs 12.05 M x (17 + 0.81 x 4) = 244 M units/s of the
250 M at the rate reached (48.21 M records/s). The backlog in the link
then raised U, and the grant rule held the input back. With the rule the
same run sends 2,064 writebacks (39ef59f) and reaches 51.15 M records/s
(465ff09, ``make -C tb full``). When lines stop, a waiting writeback
leaves at most 12 cycles (160 ns) later than before.

A pending writeback carries the written index of its queue as it stood
when the last line frame of that queue passed to the transmit link, not
the index of a line image that is still waiting in the scheduler.
Otherwise the share would let a writeback overtake a line that it covers.
An item of kind 1 (written index only) takes effect in order behind the
line images of its queue that came before it.

Writeback bound
~~~~~~~~~~~~~~~

Queues with a pending writeback are served in the order in which they
became pending, and an interrupt message follows the writeback that it
reports. Under a backlog a short frame passes after at most 34 line units,
so each writeback or interrupt frame needs at most 38 units of output,
152 ns. Where a single line comes between two short frames, the second
waits until 12 cycles after that line's pick, which comes at the earliest
when the first short frame's job ends, so it follows the first after at
most 15 cycles (200 ns). A short frame therefore leaves at most 200 ns
after the one before it while others wait. Interrupt messages go ahead of pending writebacks, and each
message needs a counted writeback, apart from the at most 256 messages
already waiting. With all 2,048 queues pending and interrupts enabled, the
2,047 writebacks ahead of a queue's writeback and at most 2,047 + 256
messages can therefore leave before it, so it leaves at most
(2 x 2,047 + 256 + 1) x 200 ns = 870 us after the written index of its
queue moved. A message that it raises without moderation waits at most
for the 255 messages of other vectors, 51 us more. Without interrupts the
bound is 2,048 x 200 ns = 410 us. At the sustained rate without a backlog
a whole round takes the 655 us given above, and 328 us without
interrupts.

Scheduler cycles
~~~~~~~~~~~~~~~~

The write scheduler runs one job at a time: a line image, a written index
item, a pending writeback or an interrupt message. A job is picked in
cycle P and finishes in cycle P + 3, when the ring base and writeback
address of its queue arrive from the queue configuration read port. That
port takes three cycles, because an address register sits beside each
group of three of its 15 RAM blocks, so the pick only has to reach those
registers. The job loads the frame register as it finishes, and the next
job is picked in the same cycle. A job that finds the frame register
still full waits in its last cycle until the transmit link has taken the
frame, so the pick never depends on the link's ready. An interrupt job
needs no configuration, so the read queue is chosen from the scheduler's
own registers alone (the items, the pending writeback list and the
registered count ready of the vector unit), and it changes only in a cycle
in which a job may be picked. The message at the head of the vector unit's
queue is taken into a register of the scheduler, so the pick does not
reach back into that queue either.

The written-index table is read in cycle P + 1 from the registered job
queue. The job before writes its entry on the edge that ends cycle P, even
when it finishes in that cycle, so the read always sees it and a job that
follows another of the same queue needs no bypass. The table output is
registered once more before the job uses it.

At full line rate the output sends one line frame in every 68 ns, 5.1 core
cycles, and the writeback share passes one short frame after every two
line frames. The scheduler therefore has to run one and a half jobs in
every 5.1 cycles, or three jobs in the 11.4 cycles that the output needs
for 38 units. The frame build of the transmit link takes a line frame at
most every fourth cycle and a short frame in one cycle, which delays some
hand-overs further.

.. list-table::
   :header-rows: 1

   * - Scheduler
     - Cycles for two lines and one short frame
     - With the frame build
   * - jobs one after the other, two-cycle read port
     - 9
     - 11
   * - jobs one after the other, three-cycle read port
     - 12
     - 12
   * - next job picked as one finishes, three-cycle read port
     - 9
     - 10

Only the last row keeps up with the 11.4 cycles of the output while the
read address is registered, and it leaves 1.4 cycles of margin in every
38 units. Lines alone leave the scheduler every fourth cycle, at the pace
of the frame build, against 5.1 cycles at the output.

Credits and latency
-------------------

A record that completes a line must reach the output pins within 2 us
unless a rejected frame is being replayed. The specification measures
from the last UI of the record's slot at the receive pins to the last unit
of its line frame at the transmit pins. The worst case arises when every
record in flight completes a line, for example when three slots of many
queues are filled first and the fourth slots then follow. Each record
then costs a 17-unit line frame (68 ns) at the output. In-order traffic of
one queue completes a line only with every fourth record, so a bound that
charges every record as a line holds it far below the rate. The frame
credits therefore count the lines that the records in flight can actually
complete, and this section derives that rule.

Credit loop
~~~~~~~~~~~

A frame credit is held from its grant until the coalescer reports
``frame_done`` for that frame, so it covers the frame in flight, in the
FIFO and in the coalescer pipeline. The table gives the time that each step
of the loop is allowed and the times measured in ``rate_one_queue`` over the
1,881 credits that the ASIC model used at once (the others waited in the
ASIC for data or a training burst).

.. list-table::
   :header-rows: 1

   * - Step
     - Allowed
     - Measured
   * - grant to toggle of the credit pin (one core cycle and the output)
     - 18 ns
     - 13.3 ns, no output delay in simulation
   * - ASIC synchronizer and reaction (assumed)
     - 20 to 40 ns
     - 25 to 33 ns
   * - wait for the next frame boundary, frames being back to back
     - 0 to 64 ns
     - 3 to 67 ns
   * - frame on the link
     - 64 ns
     - 64 ns
   * - board trace, capture, deskew, frame check and FIFO publish
       (7 ``rx_clk``)
     - 56 ns
     - 61 ns
   * - FIFO pointer crossing (3 core cycles)
     - 40 ns
     - 40 to 53 ns
   * - FIFO read to ``frame_done`` of the frame's last record
     - 160 ns
     - 147 to 213 ns (1 to 3 cycles to the read, 10 to 13 to
       ``frame_done``)
   * - loop
     - 358 to 442 ns
     - 360 to 440 ns

The measured column was taken before the framer had its own CRC copy of
the lane words (see Receive frame). The copy adds exactly one ``rx_clk``
cycle to the receive step, so that step now takes 69 ns and the measured
loop 368 to 448 ns. ``rate_one_queue`` has not been run again since.

The receive path takes 13 ns more than its allocation, the crossing up to
13 ns more and the coalescer up to 53 ns more, so the longest loop exceeds
the table by 6 ns. At 50 M records/s in full frames a frame is needed every
80 ns, so the longest loop needs 448 / 80 = 5.6 frame credits. The limit
of 8 credits carries 8 frames per 448 ns, more than the link's 62.5 M
records/s, and keeps 50 M records/s for any loop up to 8 x 80 = 640 ns, or
620 ns once the training bursts take their 3.1%.

The loop above was measured while ``frame_done`` lowered F in the next
cycle and a grant could follow in that cycle. The credit unit now sees a
frame done three cycles after the coalescer places the frame, and judges
the freed room two cycles after that (see Count path), so a credit that
waits for a frame done is granted four core cycles (53 ns) later. The loop
becomes 421 to 501 ns with the CRC copy, 501 / 80 = 6.3 frame credits
carry 50 M records/s, and the limit of 8 carries more than the link's
62.5 M records/s. In ``rate_spread_random`` at 56a499f, 1,927 of 1,940
credits took 29 to 33 core cycles from the grant to the frame done at the
credit unit, 30.7 on average, and 26 waited longer for a training burst.
The credit loop statistics of the testbench give 32.11 cycles (428.1 ns)
on average at adf3301, the design of 9dbe9a8, with every step of the loop
(see Rate on random spread). Where the output
terms stop grants instead, the unit sees U four cycles and H five cycles
late, and the output sends up to 14 units in four cycles, so the rule
holds back up to one line earlier than the exact counts would. That costs
rate only where the output terms bind, as on random spread traffic. The
full-length runs show the cost, and the last column adds the two-step
verdict and the scheduler count of Grant rule:

.. list-table::
   :header-rows: 1

   * - Run
     - Counts taken at once (e5a760d)
     - Counts registered (ba2f1f5)
     - Two-step verdict, limit 440 (56a499f)
   * - ``rate_one_queue``
     - 51.22 M records/s
     - 51.22 M records/s
     - 51.12 M records/s
   * - ``rate_last_late``
     - 51.20 M records/s
     - 51.09 M records/s
     - 51.14 M records/s
   * - ``rate_reversed``
     - 51.53 M records/s
     - 51.27 M records/s
     - 51.38 M records/s
   * - ``rate_spread_random``
     - 44.79 M records/s
     - 42.56 M records/s
     - 43.26 M records/s
   * - ``latency_worst``, worst line latency
     - 1,907.9 ns
     - 1,891.9 ns
     - 1,923.9 ns

Early credits
~~~~~~~~~~~~~

A general frame (``in_order`` clear) spends a frame credit and an early
credit. An early credit is granted only while the reorder store has four
free entries for every general frame granted and not yet done, the new
one included:

  1,024 - ``store_used`` >= 4 x (general frames not done + 1)

A record raises ``store_used`` by at most one (see Line coalescer,
Reorder store), so a granted general frame always finds its entries.
Eight early credits let general traffic run at the same rate as in-order
traffic and reserve at most 32 of the 1,024 entries, well inside the 128
entries that in-order records leave free. When the store fills, early
credits stop and in-order frames go on with frame credits alone, fill the
holes and drain the store.

Grant rule
~~~~~~~~~~

The credit unit of the receive link grants a frame credit only while all of
the following hold:

* The link is UP, and two status words of the current epoch have been
  sent in full.
* The frames granted and not yet done are fewer than the frame credit
  limit (8).
* U + 17 H + 17 P + 17 G <= 440, with the terms of the table below, and
  U + 17 H + 17 P + 17 G <= 423 while P < N. The 17 units below the limit
  are kept for a timeout flush (see Timeout flush charge).
* The last toggle of the pin is at least four core cycles old.

While the far path is busy, the rule also charges the engine time of the
far records, at a slow or a fast level (see Far path charge).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Term
     - Meaning
   * - U
     - ``out_units_queued`` of the write scheduler and the transmit link,
       the units not yet sent for the first time. The scheduler counts
       every line from the cycle after the coalescer hands it over, also a
       line that passes straight through, and every frame that it offers
       to the link
   * - H
     - ``out_lines_held`` of the coalescer, the lines that will leave it
       without any further record (line images on their way to the
       scheduler, and full lines not yet imaged)
   * - F
     - frames granted and not yet done
   * - N
     - 4 (F + 1), the records in flight with the new frame, every frame
       charged as four records
   * - T
     - ``lines_three`` of the coalescer, the lines with exactly three slots
       filled (open lines, window lines and far lines)
   * - S
     - the slots filled after the first of each open line that is not
       full, which the coalescer sends as ``later_split``, 17 floor(S / 3)
       and S mod 3
   * - K
     - ``filled_slots`` of the coalescer, the slots filled in the open
       lines that are not full
   * - P
     - the least of m + floor((N - m) / 2) with m = min(N, T),
       floor((N + S) / 3) and floor((N + K) / 4), the most lines that N
       records can complete. The unit leaves out a form whose S or K is 256
       or more
   * - G
     - 1 while a timeout flush has been granted and its image is not yet
       counted in H, otherwise 0

A line completes only when a record fills its last empty slot, so a line
with k slots filled needs 4 - k records. A record completes a three-slot
line alone, and any other line needs at least two records, which gives the
form of T. It equals floor((N + m) / 2), which is what the unit computes.
If N records complete p lines with k(1) to k(p) slots filled before, the
sum of 4 - k(i) is at most N. Because 4 - k is 3 - (k - 1) for k of 1 or
more and 4 for an empty line, 3 p is at most N plus the sum of k(i) - 1
over the lines that held a record, and so at most N + S, which gives the
form of S. Likewise 4 p is at most N + K, the form of K.

S and K need to be upper bounds only, over every line that is not full.
The coalescer counts the open lines exactly, and it sends both counts only
while no record can stand in any other line. That is the case once the
reorder store has been empty, and the command FIFO, the far records not
yet decided and the operations offered by the store engine have been
zero, for 255 core cycles, several times the longest engine command (a
refill of up to 62 cycles). Before that, both counts are 4,095, and the
coalescer unit testbench checks them against its own line truth in every
cycle in which they are sent. A store
term cannot replace the gate, because a record that the engine hands back
to a line returns its entry before its operation passes S5 and its slot
shows in the contexts. The coalescer unit testbench saw such a record
missing from both counts for 14 cycles after a far line became the open
line.

The slot forms decide where few lines hold two or more records and the
store is not in use, as in the first two passes of a round robin over
many queues in ring order (see Rate on spread traffic). The unit leaves a
form out while its count is 256 or more, which only makes the rule
stricter. A lower S or K would allow more than the bound, so neither is
ever clipped.

The unit applies 440 units to the form of T where it gives N, and 423
units to every other form. Where T >= N but a slot form gives less than
N, a frame that fits 440 units at N lines also fits 423 units at P, since
17 P is then at most 17 N - 17, so the unit keeps exactly the rule above.

Early credits follow the rule of the section above, in addition to the
first and last conditions. Both counts are cleared when the link leaves UP,
as the Interface section Credits states. A resend within an epoch spends
no credit, and after a restart every frame spends a credit of the new epoch.

Count path
~~~~~~~~~~

The counts cross the die from the coalescer (mid-die) and the write
scheduler to the credit unit in the receive link on the left side. Each
long wire has a register at both ends, so that it stands alone in its
cycle:

.. list-table::
   :header-rows: 1

   * - Input
     - Registers at the source
     - Registers in the credit unit
     - Age in the credit unit
   * - H (``out_lines_held``), T (``lines_three``), S (``later_split``),
       K (``filled_slots``), ``store_used``, ``far_busy``, ``far_slow``,
       ``far_queued``
     - 2 (the sum, then the output)
     - 1
     - 3 cycles
   * - ``frame_done``, ``frame_done_general``
     - 1
     - 1
     - 2 cycles, and F falls one cycle later
   * - U (``out_units_queued``)
     - none
     - 2 (the first is placed freely)
     - 2 cycles

The unit takes F, U, H, T, S and K of one cycle as a snapshot and
evaluates the rule on it in two registered steps. The first step adds
U + 17 H, looks up the rooms of F in four tables and takes the count terms
from three of them, and the second compares. With h = floor(min(T, 255) /
2) and the limit L, floor(min(N, T) / 2) equals min(2 (F + 1), h) because N
is even. With S = 3 q + r, floor((N + S) / 3) equals q + floor((N + r) /
3), and floor((N + K) / 4) equals F + 1 + floor(K / 4). The rule therefore
holds exactly when one of these holds:

  U + 17 H + 17 h <= L - 17 - 34 (F + 1)

  U + 17 H <= L - 68 (F + 1)

  U + 17 H + 17 q <= L - 17 - 17 floor((4 (F + 1) + r) / 3)

  U + 17 H + 17 floor(K / 4) <= L - 17 - 17 (F + 1)

The second form holds alone only when h >= 2 (F + 1), that is T >= N,
which is where the rule allows the full limit. The third table is indexed
by F for each of the three values of r, and the compare step selects the
room of the r of its snapshot. The coalescer sends 17 q and r from a table
ahead of its output register, so the unit has no divider behind its input
register. A form whose S or K is 256 or more is left out. A verdict is used two
cycles after its snapshot, and only while F has not risen since. F rises
with a grant, which the four-cycle toggle age keeps out of that window
anyway, and with a frame accepted while no credit is out. A frame done in
the window only makes the verdict stricter than needed. The input
registers and the sums of the first step leave reset at their full
values, so that no grant follows from cleared counts. S and K leave reset
at 4,095 in the coalescer and in the unit, which leaves their forms out.
The early rule takes
the same two steps, with ``store_used`` three cycles old and the general
frame count falling with ``frame_done_general`` as F does.

Out of context on seed 1 (``flow/ooc.sh rx_link``), ``rx_link`` reaches
124.9 MHz on ``core_clk`` at grade 8 and 105.5 MHz at grade 7 with the
two-step verdict (64debc3). At grade 8 its slowest path is the read of
the receive FIFO, as with three steps (126.7 MHz at 77b8602). At grade 7
it runs from the registered three-slot count through the room tables and
the carry chain into the first room. The frame count F is a register that
takes the next values of its two parts, because an adder in front of the
room tables had made a 9.7 ns path (103.4 MHz at grade 8, 56a499f).
``coalescer_core`` reaches 69.7 MHz at e3f67a2 on a path of its S3
context loop, and the count registers are not on it.

The slot forms cost the credit unit some margin. On seed 1 with the same
tools, ``rx_link`` reaches 114.98 MHz on ``core_clk`` at grade 8 and 98.71
MHz at grade 7 before them (receive link as at a4c9d38), and 110.98 and
95.07 MHz with them (88c06a2), with 6,851 LUTs against 6,139 at grade 8.
Its slowest ``core_clk`` paths run from the frame count through the room
tables into the carry chains of the rooms. F is kept saturated in a
register of its own for this reason. A first build that split S behind
the input register of the unit and selected the room tables by the
remainder reached 79.68 MHz at grade 8, and in a full-device run of a
merge with it the grant rule limited ``core_clk`` to about 60 MHz (run
record of 6896eeb merged with 0e77cde). Splitting S in the coalescer gave 96.64 MHz,
selecting the remainder in the compare step 100.25 MHz, and the register
of F 110.98 MHz. The full device has not been placed and routed with the
last of these.

Late counts and exact counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Consider the rule on exact, current counts, with the records in flight
counted one by one: a record counts in N until it is placed and by its
effect on U, H, T, S and K after that, where S and K are taken as the sums
over every line that is not full. Placing a record never raises this
charge. It lowers N by one and raises S and K by at most one each, which
leaves every form of P as it was or lower, and a record that completes a
three-slot line moves one line from P to H. A line that moves from H to U
leaves the charge unchanged, and sending units lowers it. Between two
grants the exact charge therefore never rises.

Let s be the coalescer cycle whose H and T the snapshot holds. The
snapshot charges every record not yet placed at s, because a frame leaves
F only in the cycle in which H, T, S and K first show its last record. S
and K as sent are either 4,095 or the exact sums, because they are sent
only while every record of a line that is not full sits in an open line,
and the open-line terms take the registers of the context terms of T. It
charges every line held at s, in H or, if the line has moved on, in U,
because U is one cycle newer than H. It also charges every frame granted
since s as four records. Its charge is at least the exact charge at s plus
the grants since, and so at least the exact charge of every later cycle up
to the next grant. A grant therefore never passes that the rule on exact,
current counts would refuse, although the unit decides on H and T five
cycles old.

Two orderings carry this argument, and a change to the registers must keep
both. ``frame_done`` must not lower F before H and T show the frame's last
record, or that record is counted nowhere. U must not be older than H, or
a line on its way to the scheduler is counted nowhere. ``frame_done`` has
one register fewer than the counts because the frame count adds one. The
credit unit testbench holds five credits at the edge of the rule, places a
frame whose last record completes the only three-slot line as the frame
is done, and fails with a sixth credit when ``frame_done`` skips its
register in the credit unit. A second case holds five credits at the edge
of the form of K and places a frame whose four records each fill a slot,
and fails the same way.

The rule with F on current counts charges a placed record twice until its
frame is done, in H or T and as one of the four records of its frame, so
it can refuse a grant that the snapshot allows, by at most a line for each
record placed in the last six cycles. The latency bound needs every record
counted once, which the snapshot does. A far record not yet decided counts
in both H and T (see Line coalescer, Line counts), which only adds.

General records follow the same argument with ``store_used``. In-order
records take store entries only while fewer than 896 are used (see Line
coalescer, Credits and frame ends), whatever the early rule sees.

Far path charge
~~~~~~~~~~~~~~~

A record that lands 8 or more lines ahead of its queue's open line is a
far insert, and records are held while six commands wait for the engine or
are on their way to it (see Line coalescer, Operations and issue), so a
record can wait for the engine time of the far records ahead of it. The
engine decides a far record at the tail of its list from a cached copy of
the tail, and keeps a second, parked copy for one more queue (see Line
coalescer, Store engine). In ``hole_behind_queue``, where lines 8 to 60 of
queue 11 fill in ring order behind a hole, a far line then takes 4
decisions of one engine cycle, and the engine takes the next far record of
the queue in the cycle of each decision while it is staged. The pipeline
issues the line's records and its GM in 5 cycles, so the line takes 5
engine cycles. The coalescer unit testbench measures 1.255 core cycles per
record on that pattern (16.7 ns, 4.2 output units of 4 ns), against 3.36
with a decision every two cycles (``tb/unit/core/run.sh`` at 7f9ccab and
b193746). The top-level cases of far lines change as follows (``make -C
tb verilator`` at b193746, ``make -C tb ci`` at 154bcd6, whose RTL is
that of 7f9ccab).

.. list-table::
   :header-rows: 1

   * - Case
     - Decision every two cycles (b193746)
     - Decision every cycle (154bcd6)
   * - ``rate_far_in_order_short``, input rate (a listed miss)
     - 8.2 M records/s
     - 9.39 M records/s
   * - ``hole_behind_queue``, worst line latency
     - 1,677.2 ns
     - 997.1 ns
   * - ``hole_behind_two_queues``, worst line latency
     - 1,749.1 ns
     - 1,609.1 ns
   * - ``store_full_in_order``, worst line latency
     - 1,330.5 ns
     - 1,330.5 ns

With the engine alone the input rate of far records in order stays low,
because the slow level of the charge below prices each far record at 44
units (review row 159). The fast level of the charge (review row 161)
raises it.

Before the tail was cached, a far line took about 53 cycles (four far
inserts that read the tail or walked the list, the completion and the run
join), 13.25 cycles or 177 ns per record. The output sends 44 units in
that time. With 8 frames of credits out, 32 far records could stand ahead
of the record that completes a line, 5.7 us of engine time that the output
terms do not show.

The rule therefore charges engine time in output units while the far path
is busy:

  U + 17 H + 44 W + 17 P + 176 (F + 1) <= L

W is ``far_queued``, the far records that the engine has not yet decided.
The term 176 (F + 1) charges the 4 (F + 1) records in flight at 44 units
each, because the unit cannot tell which of them will go far. The far path
is busy (``far_busy``) while W or the completed far lines waiting for
their image are not zero, or while the engine has commands and far nodes
hold three records, because an advance of such a queue can need a refill.
It stays busy for 255 core cycles (3.4 us) after, between the records of a
far line, and after that while far nodes hold three records, until 8
frames have been taken (see below). Far nodes that only wait for records
also make it busy while other queues send gathers (review row 119). Both
signals take the registers of the counts (see Count path), so a far record
moves from N to W in one snapshot. With nothing else queued the rule
allows two frames, because 210 (F + 1) <= 423 only for F + 1 <= 2, which
keeps about 8 records ahead of any record, 1.4 us of engine time.

In the unit the charge is folded into the steps of the snapshot. The
first step adds 44 W to U, and the rooms of F come from a second pair of
tables with 34 + 176 and 68 + 176 units per frame.

This is the slow level of the charge. While the far path is busy only
with far records that the store engine decides at its cached or parked
tail, the rule charges a fast level instead. The engine asserts
``far_slow`` in every cycle in which it does other work: the slow path, a
walk, a refill, a teardown or purge, or a gather or store-out that it
hands to the reader. A cached tail is dropped only by such work, so its
write-back follows it. The coalescer keeps the slow level for 255 core
cycles after such a cycle, while the hold for far nodes of three records
alone keeps the far path busy (see below), and while more than one far
node holds three records. It sends the level as ``far_slow`` beside
``far_busy``, through the same registers (see Count path).

The fast figure was derived on the engine that decided a far record at
the cached tail every two cycles. A far record there took 2 engine
cycles, or 3 when it completed the line, and 1 more from the parked tail,
so a line of two queues in turn took 3 + 3 + 3 + 4 = 13 cycles. The reads
of a completed line (the node, its two chained records and the record)
delayed the link writes of the decisions behind them. The coalescer unit
testbench measured 3.36 cycles a record at the cached tail, 13.4 cycles a
line against the 9 of the table, so the reader added about 4.4 cycles a
line. A line then took about 17.4 cycles, 4.35 cycles or 14.5 output
units a record, and the fast level charges e = 15 units
(``FAST_RECORD_UNITS``) for each record in flight and each far record
waiting. The engine now decides far records one a cycle at the cached
tail (1.255 cycles a record in the unit testbench, 4.2 units) and at 2.99
cycles a record with two queues in turn (10.0 units), so e is above the
cost of both, and the grant rule rather than the engine now limits far
records in order (see the table below).

At this level the engine and the output work side by side. The engine
hands each completed line to the output and goes on with the next record,
so a record that completes a line costs the output 17 units, more than
its engine time, and any other record costs at most e. Two stages in
series finish a set of jobs within the sum over the jobs of the longer of
their two times, plus the shorter time of one job. With N records in
flight completing P lines, the fast level therefore charges

  U + 17 H + e W + e N + (17 - e) P + R <= L

The reserve R (``FAST_RESERVE_UNITS``, 32 units) holds the e of that one
job (15 units) and the reads of its line. The GM of a far line completed
at the parked tail reaches the head of the operation FIFO 14 cycles after
the engine takes the record, 4 cycles (13.3 units) later than the GM of a
store-out, which the rule without the far path already covers. The two
give 28.3 units, rounded up to 32.

In the forms of the rule this gives a third pair of tables. With P = N
the form of T charges 17 N + R, or 68 (F + 1) + R. The half form has
P = 2 (F + 1) + min(h, 2 (F + 1)), so e N + (17 - e) P is at most
(34 + 2e) (F + 1) + 17 h, that is 64 (F + 1) + 17 h. The unit keeps 17 h
here, which only adds, so that its first step is unchanged. At 68 units
a frame against 64 the form of T can hold where T is below N, so at the
fast level it also keeps the 17 units of a timeout flush free. The forms
of S and K keep the tables of the slow level, which charge more, and the
coalescer leaves them out anyway while the store holds an entry, which
every far node does.

.. list-table::
   :header-rows: 1

   * - Level
     - Charged while
     - Each far record waiting
     - Half form, per frame
     - Form of T, per frame
     - Limit of the form of T
   * - none
     - the far path is idle
     - 44 units (W is 0)
     - 34
     - 68
     - 440
   * - slow
     - any other far path work in the last 255 cycles, the three-record
       hold, or more than one far node of three records
     - 44 units
     - 34 + 176
     - 68 + 176
     - 440
   * - fast
     - only decisions at the cached and parked tails
     - 15 units
     - 64, and 32 once
     - 68, and 32 once
     - 423

With nothing else queued the fast level allows six frames
(6 x 64 + 32 = 416 <= 423), against two at the slow level.

The fast level is a calibrated charge, as the slow level is. The unit
sees the slow level about six core cycles after the engine starts other work,
and a record that misses both cached tails has taken the slow path by
then. Credits granted at the fast level stay with the ASIC when the level
turns slow, so up to six frames of records can meet a slow far path. Far
nodes of one or two records are not counted, and records in flight can
complete several of them away from the tail at once, each with a walk.
The 4.4 reader cycles a line are measured on one queue and are not
derived.

The fast level is withheld beside more than one far node of three
records, because a record that completes such a node away from the tail
walks the list or brings a refill, and the credits granted meanwhile stay
with the ASIC. A trial that allowed the fast level beside any number of
them (design of df2c340 without that condition) ran
``rate_far_beside_queue_short`` at 43.41 M records/s, but the ASIC
collected five frame credits at the fast level while the reorder store
filled and spent them on records that completed far lines of three
records. ``drain_full_store`` then took 3,631.4 ns and
``store_full_in_order`` 2,121.5 ns, against 1,613.8 and 1,330.5 ns. In
``rate_far_beside_queue`` the other queue holds 17 such nodes, so that
case keeps the slow level. Even in the trial the form of T held it below
50 M records/s, because 25 lines with three slots filled let every
record in flight complete a line, which allows five frames at the fast
level, as in ``teardown_three_slot_lines``.

Credits granted at the fast level also stay with the ASIC when the far
path goes quiet. In ``teardown_one_three_slot_line`` queue 40 fills 299
far lines with one record each at the cached tail and then one far line
with three records, and the ASIC holds 6 frame credits on the quiet link
that follows, where the rule allows 2, so the drain check of the
testbench fails (a listed miss). At most one far node then holds three
records, so at most one record of those frames can complete a far line
alone.

The table gives the far cases on the design of df2c340 against that of
b193746. The short cases come from ``make -C tb verilator``, and the
full-length runs from the settings of ``make -C tb full``, whose earlier
figures are those of the release run of a6264a2, the same design as
b193746 (``rate_far_in_order`` at af5d6fa).

.. list-table::
   :header-rows: 1

   * - Case
     - Slow level only
     - With the fast level
   * - ``rate_far_in_order_short``
     - 8.2 M records/s
     - 23.98 M records/s
   * - ``rate_far_in_order`` (full-length)
     - 8.19 M records/s
     - 23.45 M records/s
   * - ``rate_far_beside_queue_short``
     - 10.03 M records/s
     - 10.03 M records/s
   * - ``rate_far_beside_queue`` (full-length)
     - 10.05 M records/s
     - 10.05 M records/s
   * - ``hole_behind_queue``
     - 9.78 M records/s, 1,677.2 ns
     - 19.39 M records/s, 1,677.2 ns
   * - ``hole_behind_two_queues``
     - 8.0 M records/s, 1,749.1 ns
     - 19.43 M records/s, 1,749.1 ns
   * - ``drain_full_store``
     - 1,613.8 ns
     - 1,613.8 ns
   * - ``store_full_in_order``
     - 1,330.5 ns
     - 1,330.5 ns
   * - ``far_record_ahead``
     - 989.3 ns
     - 989.3 ns
   * - ``random_seed_1`` to ``random_seed_4`` (full-length)
     - 1,649.8, 1,732.2, 2,190.5 and 2,223.6 ns
     - 1,693.4, 1,732.7, 2,193.8 and 2,217.4 ns
   * - ``latency_worst`` (full-length)
     - 1,867.1 ns
     - 1,867.1 ns

On that design ``rate_far_in_order`` was limited by the store engine,
whose 3.36 cycles a record at the cached tail allowed 22.3 M records/s.
With far records decided one a cycle at the cached tail as well (design
of 0b57c8f), it reaches 30.37 M records/s (``make release``), and the
short form 31.3 (``make -C tb ci``). The grant rule now holds it. In the
short form 384 of 410 grants are made at the fast level, with 18.4 units,
4.6 held lines and 1.7 far records waiting on average, so at most five
frames fit below 423 units where six are needed at the credit loop, and a
figure of e derived on the present engine would allow more. The far cases
that stay listed misses (``hole_behind_three_queues``,
``hole_behind_four_queues``, the far walks and ``far_three_after_*``)
keep their figures, since their far work takes the slow path.

At the slow level the charge bounds the lines that records in flight can
complete at once. With U = H = W = 0 it allows 17 P + 44 N <= 440, or 423 while P < N,
where N = 4 (F + 1). One frame allows P <= 4. Two frames allow
17 P <= 423 - 352 = 71, so again P <= 4, and three frames (528 units) are
never granted. The records in flight can therefore complete at most 4
lines at once while the slow level is on, whatever the far lists hold. By the
engine table of Line coalescer, Store engine, a far line that an advance brings in takes about
9 engine cycles (a node read every 4 cycles and its three records in 5),
and a record that completes a line at a tail that is not cached takes 10
and holds the reader about 9 more, 19 cycles at most (see below). The 4
lines therefore take at most 76 cycles (1,013 ns). With about 0.4 us for
the frame on the link, its capture and the FIFO crossing (see Credit
loop) and up to 0.5 us for the images to pass the output, the record that
completes the last of them reaches the output pins within about 1.9 us,
inside the 2 us limit.

A far node that holds three records needs one more record to complete
its line, as does each three-slot window line ahead of it, and every such
completion costs the engine a line of work. Were the charge to end with
the 255 cycles of the far path, the ASIC could collect the credits of an
idle far path while the link is quiet: six frames once more than 17 lines
have three slots filled (Interface, Credits). Their 24 records can then
complete 24 lines at once, 2.9 us of engine time at 9 cycles a line
(review rows 152 and 155). The coalescer therefore keeps the far path
busy at the slow level while far nodes hold three records, from the end
of its 255 cycles until 8 frames have been taken. No frame arrives on a quiet link, so the
charge lasts as long as such a node waits, and the ASIC holds one frame
credit, or two while at most one line has three slots filled.

Once 8 frames, the frame credit limit, have been taken without far path
work, the link carries traffic, and the charge ends, so that a hole that
is never filled does not hold it on a busy link. The count starts again
each time the far path is busy for another reason. Credits that the ASIC
collects on a quiet link after the charge has ended in this way are not
bounded by the rule, and neither are records of a busy link that switch to
completing the far nodes' lines.

The bound does not cover records that the coalescer has already taken.
A record that waits for a refill in the deferral buffer, or as a store-out
behind the WF, is neither in flight nor in H, and the next frame can be
granted meanwhile. In ``drain_full_store`` queue 6 holds lines 1 to 400
at three records each until the store is full, and the ASIC then waits
with one frame credit. The far list head of queue 6 then lies just beyond
the window at nearly every advance, so each advance sends a refill of
about 450 ns, and a deferred record waits only for the refills that were
open when it was deferred (see Line coalescer, Operations and issue). Up
to 7 lines whose last records have been taken are still inside the device
when a frame is granted, and the worst line leaves 1,890.2 ns after its
record (``make -C tb verilator CASE=drain_full_store``, design of
c6cb998). The 2 us limit therefore holds on that case with 110 ns to
spare, but not by the argument above.

Traffic without far lines never sets ``far_busy``, so one queue in order,
the late last record and reversed groups keep their rates. The slow level
of 44 units a record was calibrated on the far path before the tail was
cached and is kept. It covers the records that miss the cache (7 cycles
at the tail, 10 for the record that completes the line) and the refills
of ``store_full_in_order``. The charge is still
not a bound, and it stays out of the argument under Late counts and exact
counts, since a far path that turns busy raises the charge without a
grant. A far insert that walks the list takes 4 cycles per node passed,
and a refill up to 62 engine cycles. A walk gives way to the commands of
other queues (see Line coalescer, Far walk), but W stays above zero until
the walking record is decided, so the rule allows two frames while the
walk lasts. The charge also starts only once the far path is seen busy,
so the records already granted when the first far record arrives are not
covered. In ``hole_behind_queue`` the first far
lines (8 to 14) complete behind the 8 frames granted before the far path
started. At 1.26 cycles per record those 32 records take about 40 cycles
(0.5 us) in the engine, against 108 cycles at 3.36, and the case passed
with a worst line latency of 1,653.0 ns (57be642), against 5,237.1 ns
before the cache, and passes with 997.1 ns at 154bcd6. With the parked tail,
two queues that fill their far lines in turn (``hole_behind_two_queues``)
pass at 1,893.0 ns (c38e23d). These figures are from ``make -C tb
verilator``.

With three or more queues in turn the records of each queue miss both
cached tails. The slow path then decides a record at or beyond the tail of
its list from the far tail table and the tail row, and the record that
completes the tail line from the element before the tail, which the table
also holds, so no such record walks the list. A far line of four queues in
turn takes about 40 engine cycles, 10.00 core cycles per record in the unit
testbench at 32817b4, against 54 with the walk (13.59 per record). The
charge of 44 units (13.2 cycles) a record is above that cost for any number of queues,
although it is still not a bound (see below). The table gives the cases
before and after the tail table held the element before the tail. Traffic
without far lines is not changed by it: at ab0acd1 the full-length
``rate_last_late`` and ``rate_one_queue`` run at 51.20 and 51.79 M
records/s and ``latency_worst`` at 1,871.1 ns, as at 51b4f87.

.. list-table::
   :header-rows: 1

   * - Case (``make -C tb``), worst line latency
     - Walk to complete a line (51b4f87)
     - Element before the tail stored (485fae8)
   * - ``hole_behind_queue``
     - 1,677.0 ns
     - 1,677.0 ns
   * - ``hole_behind_two_queues``
     - 1,845.0 ns
     - 1,845.0 ns
   * - ``hole_behind_three_queues``
     - 1,721.3 ns
     - 1,280.1 ns
   * - ``hole_behind_four_queues``
     - 2,233.5 ns (a miss)
     - 1,600.1 ns
   * - ``store_full_in_order``
     - 850.0 ns
     - 850.0 ns

In both runs the transmit link of the three- and four-queue cases came up
late, and the checker did not time lines within 10 us of that, which left
out the first far lines of each queue. The checker times them since
ab160da, and on the design of 73459d2 they take 3,509.1 and 2,509.4 ns,
because their records are granted before the far path is seen busy, so
the charge never covers them (Known issues of the README).

A charge derived as a bound would have to start at the grant. The engine
table of Line coalescer, Store engine gives the worst cycles. Any far
record can miss the cached tail, because the records of another queue or
a refill drop it. A record that misses and lands at the tail of its list
takes 7 engine cycles. The record that completes the line takes 10 and
keeps the next slow path waiting about 9 more for the reader, so up to
19 cycles (253 ns, 63 output units) are owed for any record that can
become far. A record that walks
the list takes 4 cycles for every node passed, and a list can hold up to
1,024 nodes, so a single record can take more than 4,000 cycles. A refill
adds up to 60 cycles for every advance whose new window can reach the head
of its queue's far list. Nothing
marks a record as far before S3 computes its distance, and a general
record can land far from its open line with no earlier record of its
queue. A bound therefore has to charge every general record in flight as
a far record from its grant. Even at the tail cost alone that is 63 + 17 =
80 units a record, so the rule would allow one general frame (320 units)
at a time, about 4 records per credit loop of 450 ns, 9 M records/s.
Every frame of ``rate_last_late`` and three quarters of those of
``rate_reversed`` are general (56a499f), so both would fall from 51 to
about 9 M records/s. No grant rule can both bound the far path and keep
those rates. The cached tail brings records that fill a far list in ring
order close to the rate of the pipeline, which is what
``hole_behind_queue`` needs. A far record that walks the list or meets a
refill is still only covered by the calibrated charge.

.. list-table::
   :header-rows: 1

   * - Case or run
     - Without the charge (fec4795)
     - With the charge (4d68795)
     - With the cached tail (57be642)
   * - ``hole_behind_queue``, worst line latency
     - 6,400.0 ns
     - 5,006.5 ns (lines 8 to 14, see above)
     - 1,653.0 ns
   * - ``store_full_in_order``, worst line latency
     - 3,287.1 ns
     - 738.6 ns
     - 811.9 ns
   * - ``rate_one_queue``
     - 51.22 M records/s
     - 51.22 M records/s
     - 51.17 M records/s
   * - ``rate_last_late``
     - 51.09 M records/s
     - 51.09 M records/s
     - 38.67 M records/s
   * - ``rate_reversed``
     - 51.27 M records/s
     - 51.27 M records/s
     - 49.56 M records/s
   * - ``latency_worst``, worst line latency
     - 1,891.9 ns
     - 1,891.9 ns
     - 1,885.7 ns

In the last column the two cases come from ``make -C tb ci`` and the runs
from ``make -C tb full``, both at 57be642. The rate
runs have no far lines, and their figures equal those of e1bcf02, where
the reserved output places of review row 76 hold ``rate_last_late`` and
``rate_reversed`` below 50 M records/s.

Timeout flush charge
~~~~~~~~~~~~~~~~~~~~

A timeout flush sends a line that no record completed, at a time that no
frame grant foresaw. With up to 2,048 queues falling due, such lines would
add up ahead of a record's line without bound. The credit unit therefore
grants timeout flushes as it grants frames, from the same snapshot, and the
interrupt unit sends a flush to the coalescer only after its grant (see
Timeout flush and interrupt vectors). A timeout flush is granted only while
all of the following hold:

* The interrupt unit asks for it (``flush_want``), and no other timeout
  flush is charged (G = 0).
* U + 17 H + 17 P' + 17 <= 440, where P' is P for N = 4 F, the records of
  the frames already granted without a new one.
* F has not risen in the two cycles since the snapshot, as for a frame
  grant.

The frame limit and the link state do not apply, and a frame grant waits
while a flush is asked for. From its grant until the cycle in which H
first shows its image, the flush is charged as G = 1, so every later grant
sees it. ``flush_done`` pulses for every flush of kind 0 as it leaves S5,
with the alignment of ``frame_done``, so that G falls in the cycle in which
H first counts the image, by the argument of Late counts and exact counts.
A flush that finds nothing to send ends its charge the same way.

Frame grants leave 17 units of the limit free while P < N, because the
ASIC can hold its credits unused on a quiet link. If frames could fill the
charge up to 440 units, a flush would then never fit, and the lines that
wait for their timeout would stay in the device for as long as the ASIC
sends nothing. With P = N every frame takes 68 units, so six frames leave
440 - 408 = 32 units and a seventh is never granted. In both cases the
charge on a quiet link is at most 423 once the output has drained, and a
flush always fits.

The latency bound of Worst latency does not change. At the grant of a
record R the charge is at most 440 units, and every timeout flush granted
after it fits within 440 units with R's line and all lines ahead of it
included, while frames granted after R only add lines behind R's line. The
units ahead of and including R's line therefore stay within the 440 units
of the Worst latency table, and its one flush line remains for a register
flush or a teardown line. The reserve costs frames only where the rule
binds with P < N. One queue in order keeps its 8 credits, and with every
record in flight able to complete a line an idle output still allows 6
frames.

The full-length runs below show the cost of the reserve. The first two
columns were made with ``make -C tb verilator CASE=full/...``, before the
reserve at 5d82608 and with it at 81f1ce8, and the last with ``make -C tb
full`` at 2ed4689, with the limit of 440 and the reserve only while T < N.

.. list-table::
   :header-rows: 1

   * - Run
     - 5d82608
     - 81f1ce8
     - 2ed4689
   * - ``rate_one_queue``
     - 51.17 M records/s
     - 51.17 M records/s
     - 51.17 M records/s
   * - ``rate_spread_random``
     - 42.38 M records/s
     - 41.47 M records/s
     - 43.91 M records/s
   * - ``latency_worst``, worst line latency
     - 1,907.9 ns
     - 1,770.7 ns
     - 1,846.8 ns

In the credit unit the flush verdict takes the same two steps as the
frame verdict, from a second pair of room tables for F instead of F + 1
frames with the limit of 440, while the frame tables use 423 - 17 G and
440 - 17 G. Both pairs include the far path charge.

Flush pacing
~~~~~~~~~~~~

A register flush, the open line of a teardown and each stored line of a
teardown send a line that no record completed and no grant charged. The
budget of Worst latency allows one such line ahead of a record's line, so
the store engine paces them together. Timeout flushes are charged by their
grants instead (see Timeout flush charge). One of them may
start in every 150 core cycles (2,000 ns). The pipeline issues a register
flush or a teardown only while the pacing allows it, and records are not
held for it before then. The teardown job of the store engine sends its
next stored line only while the pacing allows it and the pipeline has no
such operation waiting.

Two paced lines can both stand ahead of a record R's line only if the
first was not yet counted in H when R's frame was granted, and the second
started before R's line had its place in the output queue. R's line has
its place when R is in S5 (a line that R completes from the store keeps
R's place, see Line coalescer, Output order), at most 442 ns after the
grant (186 ns until R has arrived, 96 ns for the receive path and the FIFO
crossing, and 160 ns in the coalescer). A paced line is counted in H once
its operation is in S5. A register flush is in S5 five cycles after its
issue. A teardown line reaches the operation FIFO 10 cycles after it
starts, waits behind at most 3 operations, and is in S5 after 18 cycles
(240 ns). Two paced lines are therefore both ahead of one record's line
only if they start less than 442 + 240 = 682 ns (52 cycles) apart. The
pacing of 150 cycles keeps them three times as far apart, which leaves
room for a teardown line that waits for the issue slot behind register
operations or deferred records, and for a slower ASIC.

The rate of paced lines is therefore 500,000 per second. A teardown of a
queue with n stored lines takes about n x 2 us, and the store engine serves
other commands in between. Each step of the teardown job keeps the engine
for at most 20 cycles. In ``teardown_stored_lines_at_rate`` 300 stored
lines of one record leave 2,000.2 ns apart on average while 128 queues
complete a line with every record of each fourth pass, and the worst line
latency of those queues, 1,969.8 ns, falls within the teardown (``make -C
tb verilator CASE=full/teardown_stored_lines_at_rate`` at 33e7600).

Three-slot lines in teardown
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Records of a queue in teardown are rejected, so none of its lines can be
completed any more. Its three-slot lines still count in T until the
teardown reaches them. Each far node of three records leaves T when its
TL passes S5, and the open line and the window lines leave when the TD
reaches S4 (Line coalescer, Line counts). While such a far node is
counted, it also makes the far path busy whenever the engine has commands,
and keeps it busy until 8 frames have been taken after that
(see Far path charge). Both charges only make the rule stricter, so the
latency bound holds, but the other queues lose rate for lines that no
record will complete. The charge does not grow with the teardown, because
the same lines were counted while the queue was live.

The charge ends as the teardown job reaches the lines. The job sends one
stored line per step, and a step starts 150 cycles after the paced line
before it at the earliest, once the command in work has finished and no
register flush or teardown waits in the pipeline. The far nodes of a queue
with n stored lines therefore leave T within about n x 2 us of the start
of its job, and its open and window lines at the end of it. Every stored
line holds at least one store entry, so all queued teardowns together
hold at most 1,024 lines. Every charge of a queue in teardown therefore
ends within about 1,024 x 2 us = 2.05 ms of the last teardown request,
plus one turn of 2 us for each register flush and for the open line of
each other teardown in that time, and the time of far inserts that walk a
list.

The full-length teardown cases below tear queue 40 down while queue 41
sends (``make -C tb verilator CASE=full/<case>`` at 33e7600, the design
of 3018b7f). In ``teardown_three_slot_lines`` queue 40 holds 301 lines of
three slots, its open line, 7 window lines and 293 far nodes. T stays at
or above N, so the rule charges every record in flight a line, and S and
K are not sent while the store holds entries. In
``teardown_one_three_slot_line`` queue 40 holds 299 lines of one record
and one far node of three records at the end of its list. That node and
the gathers of queue 41 keep the far path busy, so the far path charge
allows two frames at a time (review row 119). The last column gives
queue 41 alone in the rate runs of the same pattern (``make -C tb full``
at ce06057).

.. list-table::
   :header-rows: 1

   * - Case
     - Before the teardown
     - During the teardown
     - Teardown
     - Alone
   * - ``teardown_three_slot_lines``, queue 41 in ring order
     - 46.44 M records/s
     - 45.64 M records/s
     - 301 lines in 602.47 us
     - 51.79 M records/s (``rate_one_queue``)
   * - ``teardown_one_three_slot_line``, last record of each line late
     - 8.80 M records/s
     - 8.64 M records/s
     - 300 lines in 605.98 us
     - 51.20 M records/s (``rate_last_late``)

A trial (b20e12f, on the design of 3018b7f) made the far path busy only
while a refill is outstanding and far nodes hold three records, since a
refill is what an advance of such a queue sends. Queue 41 of
``teardown_one_three_slot_line`` then kept 51.45 M records/s before the
teardown and 47.44 during it (``make -C tb full``), the loss during the
teardown being that of the teardown itself, whose steps hold the engine
and whose images take the output. The short cases passed with their two
listed misses, the coalescer unit testbench passed, and the other
full-length runs gave the figures of ce06057. Merged with the bounded
far walk (157ed6f, band to X115), it met every clock on three of four
grade 8 seeds, but ``random_short_seed_5`` then lost 15 of the 84 full
lines of queue 0. With less charged, its records ran far enough ahead of
an open line that waited for gathers and store-outs to be rejected as
stale (review row 141), so the trial was taken out again (1805c7d).

On the design of 173e29b, where the far path also stays busy for far
nodes of three records until 8 frames have been taken, queue 41 runs at
45.97 and 45.39 M records/s before and during the teardown of
``teardown_three_slot_lines``, and at 8.67 and 8.67 M records/s in
``teardown_one_three_slot_line`` (the settings of ``make -C tb full``).
Both cases miss 50 M records/s and are listed misses. An exact count
would take the lines out when the teardown starts. For the open and
window lines that costs one gate in S5, because the teardown operation
writes the ``teardown`` bit into the context whose lines S5 counts. The
far nodes, however, are counted in the engine over all queues. Taking
out those of one queue needs their number, either from a count per queue
beside the far head, which is one more block RAM and a read-modify-write
in every far decision including the fast path, or from a second walk of
the far list ahead of the paced one. Neither is built, and the part for
the open and window lines alone would leave both cases as they are,
since 293 of the 301 lines of the first case and the one line of the
second are far nodes (review row 54).

Worst latency
~~~~~~~~~~~~~

Let R be a record that completes a line, and consider the moment its frame
credit is granted. Ahead of R's line, and including it, there can be at
most the U units and H lines queued at the grant, the lines that the
records of the frames not yet done and of R's own frame complete, and one
paced flush line. The records in flight number at most N, so they complete
at most P lines, R's line among them. The write scheduler counts every
line in ``out_units_queued`` from the cycle after the coalescer hands it
over until the transmit link counts it, so no line between H and the link
is left out. In all at most X = U + 17 H + 17 P + 17 line units stand
ahead of and including R's line. Nothing else can get ahead of R except
the writeback share.

R arrives no sooner than 18 ns to the pin, 20 ns for the ASIC (assumed as
its shortest reaction) and 16 (s + 1) ns for its slot s after the grant. A
record behind R in its frame cannot complete a line ahead of R's line. In
slot 0 or 1, R has at least two records behind it, so P is at least one
line (68 ns) lower than charged, which more than makes up for the earlier
arrival. In slot 2 the one record behind it may leave P unchanged. The
worst case is therefore R in slot 2, which arrives 86 ns after the grant.

The writeback share counts the line units sent since the last short frame.
One 4-unit frame can therefore pass right after the line in progress, and
one more after every further 34 line units, 1 + floor((X - 17) / 34) in
all. The transmit link sends queued frames back to back. Its sender
writes idle units into the unit FIFO only while no frame may start, and a
frame that waits only for room in that FIFO follows the frame before it
without idle units. The last unit of R's line reaches the pins up to 48 ns
after it leaves the unit queue (unit FIFO crossing, gearbox and ODDRX2F).
The latency is therefore at most
4 ns x (X + 4 (1 + floor((X - 17) / 34))) + 48 ns - 86 ns, which stays
within 2 us for X of 457 units at most.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - U + 17 H + 17 P at the grant, by the grant rule
     - 440 units at most
   * - one flush line
     - 17 units
   * - X, line units ahead of and including R's line
     - 457 units
   * - short frames passing, 1 + floor(440 / 34) = 13
     - 52 units
   * - output time, 4 ns x 509 units
     - 2,036 ns
   * - delay of the last unit to the pins
     - 48 ns
   * - arrival of R after the grant
     - -86 ns
   * - worst latency
     - 1,998 ns

One more unit in X would give 2,002 ns, so 440 is the largest limit that
the rule can use. Before 56a499f the scheduler left a line that passes
straight through out of ``out_units_queued`` for up to three cycles, so
the budget charged 17 units more for it at every grant and the limit was
423.

The rule leaves room where traffic needs it. One queue in order fills at
most three slots of its open line and nothing in the store, so K is at
most 3, with 8 frames in flight P = 8 and 136 units, and U + 17 H may
reach 287 units (16 lines) before grants stop. The frame credit limit is
then what stops grants. When every record in flight can complete a line
(T of at least N, and S and K high), P = N, and an idle output allows 6
frames (17 x 24 = 408 units), as a bound of one line per record would.

The path of R from the receive pins to the output queue is 371 ns (56 + 40
+ 160 + 67 + 48 ns for capture, crossing, coalescer, scheduler and frame
build, and the unit crossing and ODDRX2F). With the assumed ASIC reaction R
arrives at most 186 ns after the grant, so its line waits in the output
queue long before the work ahead of it is done, and the bound above
governs. A slower ASIC only lets more of that work drain before R
arrives. If the output goes idle before R's line is ready, only lines of
records that arrive after that moment stand ahead of R, and those records
arrive no faster than the link rate of 16 ns each, which only lowers the
figure. At light load the latency is R's path, a frame in progress and its
own frame, 371 + 68 + 68 = 507 ns.

A refill (see Line coalescer, Line advance) holds only the records of its
own queue. If R belongs to that queue, it waits for at most 69 core cycles
(920 ns) after the commands ahead of it, which adds to R's path but stays
short of the output time above. A record of another queue waits for a
refill only when four records are deferred, which the refilling queue
alone can cause by sending four records during its refill. A line that
waits for its gather or leaves by a store-out waits for the same commands,
and keeps its place in the output order meanwhile (see Store-out wait).
The bound therefore needs every engine command to be short. The far insert is not bounded. The grant
rule charges the far path instead (see Far path charge), and the design
review records the case that the charge does not cover.

The frame credit limit no longer bounds the latency, so a larger value
written to ``RX_CREDIT_LIMIT`` only adds frames that the rule may hold
back. It must not exceed 15, because of the sequence window (see Receive
frame). The bound assumes that the host bridge keeps granting transmit
credits while it is UP (assumed).

Store-out wait
~~~~~~~~~~~~~~

A line can leave through the store engine instead of the pipeline. A
record that completes a window line sends a store-out, and a record that
fills the last empty slot of an open line while the line's stored records
wait for their gather is carried by the engine behind that gather. Either
record reserves a place in the output queue, which the engine's GM fills
(Line coalescer, Output order). The place is filled at most 77 core cycles
(1,027 ns) after its record was in S4 when only gathers and store-outs are
ahead of its command, and later with far inserts, refills, purges or a
teardown step ahead.

The output does not wait with the place. A place that reaches the head of
the output queue before its image moves to a wait register beside the
queue, and the items behind it leave in their order. Once the image is in,
nothing passes the place, and it leaves next, since it is older than every
item in the queue. While one place waits, the output therefore sends
whenever a line is ready, and the budget of Worst latency holds for every
line behind it. With only gathers and store-outs ahead of its command, the
place's own line leaves no later than the bound of Worst latency or the
time in the table below, whichever is later.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - receive pins to S4 (capture, crossing, coalescer)
     - 256 ns
   * - S4 to the fill of the place
     - 1,027 ns
   * - the frame in progress at the fill, and one short frame
     - 84 ns
   * - the line's own frame
     - 68 ns
   * - scheduler and frame build, unit crossing and ODDRX2F
     - 115 ns
   * - latency of the place's line
     - 1,550 ns

An item of the place's own queue passes it as well. Its written index
never covers the place's line, because an advance stops at a leaving line
and a carried line is not yet complete, and the place takes that index as
the item passes, so that the written index never moves back. The grant
rule charges nothing for the wait.

Only one place waits beside the queue. A second place that reaches the
head while the first waits for its image stops the queue until the first
has left, and the lines behind both then wait with the output idle. In
``store_out_two_places``, where two queues complete window lines one
after the other ahead of 32 open lines, the worst line takes 2,121.2 ns
(a listed miss, Design review, row 116). A wait register for every place
would need the fields and the index updates of each waiting place, and
with one the coalescer band holds 29,377 of its 29,462 LUTs (``make pnr
SEED=1`` at a6526b8, the RTL of a23f1d3, and 29,076 at 3018b7f). Seed 1 then meets every clock at
grade 8, with ``core_clk`` at 77.42 MHz as at 3018b7f. Out of context
(``flow/ooc.sh coalescer_core`` at a23f1d3) the coalescer reaches 98.78
and 91.26 MHz on seeds 1 and 2, against 97.38 and 93.11 at 6a9adb3. On
both seeds its slowest path runs from the RAM of newest items through the
slot compare of a moved index into the written index of the wait
register.

The table gives the cases (``make -C tb``) before the wait register and
at a23f1d3, which has it.

.. list-table::
   :header-rows: 1

   * - Case, worst line latency
     - Before
     - Wait register and carried record (a23f1d3)
   * - ``store_out_order``
     - 2,122.8 ns (ab0acd1)
     - 1,906.7 ns
   * - ``gather_behind_eight``
     - 2,190.3 ns (6d15154)
     - 1,882.3 ns
   * - ``gather_order``
     - 1,882.7 ns (6d15154)
     - 1,882.7 ns
   * - ``store_out_own_queue``
     - not run
     - 1,906.7 ns
   * - ``store_out_two_places``
     - not run
     - 2,121.2 ns

Three other ways were tried before and are not built. A charge of the
wait in the grant rule must be made whenever a window line holds three
stored records, because the records behind a place are granted before it
exists, and in ``rate_last_late`` that is the case at most grants. The
table gives ``rate_last_late`` (``make -C tb full``) on a copy of 9366e28
that adds a fixed number of lines to H while any place waits for its
image. The copy is not part of the repository.

.. list-table::
   :header-rows: 1

   * - Lines added to H while a place waits
     - ``rate_last_late``
     - ``store_out_order``, worst line
   * - 0 (as built)
     - 50.76 M records/s
     - 2,122.8 ns
   * - 3
     - 50.59 M records/s
     -
   * - 6
     - 48.48 M records/s
     - 2,122.8 ns
   * - 16 (the full wait of 257 units)
     - 33.66 M records/s
     - 2,122.8 ns

A store engine that took the oldest store-out ahead of the commands queued
before it (533851e) filled a place behind eight gathers after 22 cycles
instead of 34, but ``store_out_order`` has no command ahead of its
store-out and stayed at 2,122.8 ns, and the copies of the assembler
selects took the coalescer past its floorplan band. A head register in
the store-out FIFO saved one cycle (2,106.8 ns) and lowered
``rate_last_late`` from 50.76 to 50.51 M records/s. In each of them the
output still idled for the store-out's own time of about 20 cycles. The engine takes its commands in order,
except that a far walk lets the commands of other queues pass it (Line
coalescer, Far walk).

Rate on spread traffic
~~~~~~~~~~~~~~~~~~~~~~

The run ``rate_spread`` sends one record to each of 128 queues in turn, in
ring order within each queue. Every fourth pass then completes 128 lines
within 128 records, while the three passes before it complete none. The
line of the last record of such a pass leaves after every line of the pass
ahead of it. The output sends one line per 68 ns at best, so if the pass's
completing records arrive between times c1 and c128, the last line leaves
no sooner than c1 + 128 x 68 ns, and the limit requires c128 + 2,000 ns at
most. The pass must therefore spread over at least 128 x 68 - 2,000 =
6,704 ns, whatever the design. The 384 records of the three other passes
and the first completing record of the next take at least 385 x 16 =
6,160 ns at the link's 62.5 M records/s.

This design adds fixed delays to the fourth pass. Under a backlog the
writeback share passes a short frame after every two lines, so the 128
lines take 128 x 76 = 9,728 ns of output. The first line of the pass
starts at the host bridge 448 ns after the frame of its record starts at
the ASIC, the least that the run below measured for the path through the
receive link, the coalescer, the scheduler and the frame build. When the last frame of the pass is granted,
the rule lets at most 440 units of lines and the 13 short frames that pass
them stand ahead, 1,968 ns of output against the 2,000 ns of the limit.
That frame starts at least 38 ns after its grant (the pin register, the
ASIC synchronizer and the shortest reaction of the ASIC model), and the
first frame of the next pass 64 ns after it. From its first frame to the
first frame of the next pass, the fourth pass therefore takes at least
448 + 9,728 - 1,968 + 38 + 64 = 8,310 ns, and each other pass at least its
32 frames of 64 ns.

.. list-table::
   :header-rows: 1

   * - Bound
     - Round of 512 records
     - ``rate_spread`` at most
   * - any design, output and link alone
     - 6,704 + 6,160 = 12,864 ns
     - 39.8 M records/s
   * - with the writeback share, 7,728 ns for the fourth pass
     - 7,728 + 6,160 = 13,888 ns
     - 36.9 M records/s
   * - with the fixed delays of this design, 8,310 ns for the fourth pass
     - 8,310 + 3 x 2,048 = 14,454 ns
     - 35.4 M records/s
   * - with the training bursts at their full cost, 32 frames in every
       1,024
     - 14,454 x 1,024 / 992 = 14,920 ns
     - 34.3 M records/s

The run reads 32.98 M records/s (``make -C tb full`` at adf3301, design of
9dbe9a8). The table gives the time from the first frame of each pass to
the first frame of the next over rounds 2 to 13, which
``tb/pass_times.py`` takes from the run log. A round that holds a training
burst loses about 2 us in one pass, and the middle column leaves those
rounds out. The column of 9843e18 gives the means of the same rounds
before the writeback share waited for line units.

.. list-table::
   :header-rows: 1

   * - Pass
     - 9843e18
     - adf3301
     - adf3301, rounds without a burst
     - Least that this design needs
   * - 1, slot 0 of every queue
     - 2,171 ns
     - 2,176 ns
     - 2,176 ns
     - 2,048 ns
   * - 2, slot 1
     - 2,219 ns
     - 2,219 ns
     - 2,048 ns
     - 2,048 ns
   * - 3, slot 2
     - 2,475 ns
     - 2,475 ns
     - 2,304 ns
     - 2,048 ns
   * - 4, slot 3, every record completes a line
     - 8,624 ns
     - 8,576 ns
     - 8,512 ns
     - 8,310 ns
   * - round of 512 records
     - 15,488 ns
     - 15,445 ns (33.15 M records/s)
     - 15,040 ns (34.04 M records/s)
     - 14,454 ns (35.42 M records/s)

Without the bursts the run stays 586 ns a round above the bound of this
design. The first pass loses 128 ns, because it starts while the lines of
the fourth pass before it still fill the output, and the forms of S and K
charge one line for each of its frames on top of those lines. The third
pass loses 256 ns. Once T reaches N, every record in flight is charged a
line, so at most 6 frames are out, 24 records in a credit loop of about
35 cycles (468 ns) against the link's 29. No form can charge less there,
since the ASIC may send exactly the records that complete the three-slot
lines. The fourth pass loses 202 ns, which the run splits as follows.

.. list-table::
   :header-rows: 1

   * - Part of the fourth pass
     - Least that this design needs
     - Mean of the run (adf3301)
   * - first frame to the start of its line frame at the host bridge
     - 448 ns
     - 457 ns
   * - output of the 128 lines and the short frames between them
     - 9,728 ns
     - 9,781 ns
   * - output left at the grant of the last frame
     - 1,968 ns at most
     - 1,862 ns
   * - grant of the last frame to its start
     - 38 ns
     - 73 ns
   * - last frame to the first frame of the next pass
     - 64 ns
     - 128 ns
   * - fourth pass
     - 8,310 ns
     - 8,576 ns

The last frame is granted 106 ns later than the limit allows, because a
grant needs room for the whole frame (68 units). The next pass starts two
frames after the last one, because grants are at least four core cycles
apart and the ASIC answers after the frame boundary that follows. The
bursts then cost 405 ns a round on average, which brings the middle rounds
to 33.15 M records/s and the rate window of the run to 32.98.

Each gap has its own cause. The writeback share costs 2.9 M records/s
(39.8 to 36.9), the path of the first completing record to the output and
the frame boundaries of this design 1.5 (to 35.4), the training bursts 1.1
(to 34.3), and the charge of the rule in the first and third passes and
at the last grant 1.3 (to 32.98). The grant rule cannot charge the third
pass less, and a cycle taken off the credit loop would shorten that pass
by at most 32 / 6 x 13.3 = 71 ns. A core cycle taken off the record path
to the output shortens the fourth pass by 13.3 ns. The run cannot reach 50
M records/s, and the miss stays listed (review row 46).

Rate on random spread
~~~~~~~~~~~~~~~~~~~~~

The run ``rate_spread_random`` sends 64 records to each of 128 queues, each
queue in ring order and the queue of every record drawn at random. Many of
the 128 open lines hold three slots, and T is at least N at 99.6% of the
1,639 grants in the rate window of the run (``make -C tb full`` at
adf3301, design of 9dbe9a8). The ASIC may then send exactly the records
that complete those lines, so every grant rule must charge each record in
flight a line and keep 17 N + A within 440 units, where A = U + 17 H is
the output work already queued.

A frame stays in F from its grant until its frame done reaches the credit
unit, for a time W, and the rule sees it for the three cycles of the
verdict beyond that (see Count path). By Little's law a record rate r
keeps r (W + 40 ns) records charged on average, so over time the rule's
own sum reads

  17 r (W + 40 ns) + E[A] = C

where C is the mean charge that the rule holds, at most 440 units. The
credit loop statistics of the run (see the testbench guide, Credit loop
statistics) give each term at 44.0 M records/s.

.. list-table::
   :header-rows: 1

   * - Step of the loop
     - Mean
     - Could be shortened by
   * - grant to the toggle of the credit pin
     - 13.3 ns
     - nothing, the pin register
   * - ASIC synchronizer (assumed)
     - 11.8 ns
     - nothing in the device
   * - ASIC reaction, frame boundary and training bursts (assumed)
     - 49.8 ns
     - nothing in the device
   * - frame on the link, capture, check and publish
     - 133.0 ns
     - 8 ns without the CRC copy of the framer, which ``rx_clk`` timing
       needs (Receive frame)
   * - FIFO pointer crossing
     - 33.5 ns
     - nothing, two synchronizer flip-flops
   * - FIFO read to the frame's last record taken (5 cycles)
     - 66.7 ns
     - 1 cycle without the stream registers of review row 85
   * - issue to S4 (4 cycles)
     - 53.3 ns
     - nothing, the pipeline
   * - S4 to ``frame_done`` (3 cycles)
     - 40.0 ns
     - 1 cycle if the line counts take one register step instead of two,
       with the frame done moved alike
   * - ``frame_done`` to the credit unit (2 cycles)
     - 26.7 ns
     - nothing, the registers at both ends of the long wire
   * - W, grant to frame done in the credit unit
     - 428.1 ns (32.11 cycles, 30 to 179)
     -
   * - verdict, the frame count and two steps (3 cycles)
     - 40.0 ns
     - 1 cycle with a verdict in one step

The frame count register cannot be skipped by a look-up of the rooms for
one frame less ahead of the frame done. F would then fall a cycle before
the counts show the frame's last record, which the ordering of Late counts
and exact counts forbids. A release of each record as its own counts show
it, in place of the release of its frame, would charge a record 1.5 cycles
less on average, because the first three records of a frame reach S4 three
to one cycles before the last. It needs a record count on the done path in
place of the one-bit ``frame_done``.

.. list-table::
   :header-rows: 1

   * - Term
     - At the grants
     - Over time
   * - 17 N at the grant, 68 F over time
     - 356.1 units
     - 320.3 units
   * - U
     - 46.5 units
     - 45.5 units
   * - 17 H
     - 10.8 units
     - 13.4 units
   * - charge
     - 413.5 units
     - 379.2 units
   * - charge as the rule sees it, F three cycles late (derived)
     -
     - 409.1 units
   * - output busy, 2,048 lines and 1,569 writebacks
     -
     - 87.9%

The four terms agree with the rate. Little's law gives 4 x 4.71 / 428.1 ns
= 44.0 M records/s from the mean F of 4.71, and 17 x 44.0 M/s x 468.1 ns +
58.9 = 409.1 units. A grant needs room for a whole frame, so the grants
hold the charge 26.5 units under the limit, and between grants it falls as
frames are done and units are sent. The rule thus holds C = 409 units, 31
below the limit.

A bound can use only the limit on C, the measured W and the least E[A].
With no line waiting,
``loop_statistics`` adds 6.3 units to A at 2.23 M lines/s, so at least 35
units at the 12.5 M lines/s of 50 M records/s. With C at its limit of 440
and W as built, r is then at most (440 - 35) / (17 x 428.1 ns) =
55.6 M records/s. The loop and the fixed delays alone therefore do not
rule out 50 M records/s on this pattern, and the figures below are
estimates.

E[A] grows with the rate, because lines that records complete at random
times queue at the output. The estimate takes them as random arrivals at
one server with a fixed service of 76 ns, a line and half a short frame as
the share passes them under a backlog. A line waits rho x 76 ns / (2 (1 -
rho)) with rho = (r / 4) x 76 ns, and adds 17 units to A for that wait and
for 121 ns more, the value that gives the measured 58.9 units at 44.0 M
records/s. At 50 M records/s rho is 0.95, a line waits 722 ns, and E[A] is
179 units. Solving the sum for r gives the ceilings below. The model is
fitted at the one rate of the run and has not been checked at another. The
training bursts lie inside W and the measured rate, so no separate factor
applies.

.. list-table::
   :header-rows: 1

   * - Grant rule and loop
     - C
     - Loop charged
     - ``rate_spread_random``
   * - as built (the run reads 44.0)
     - 409 units
     - 468 ns
     - 44.0 M records/s
   * - grants as the frame done arrives, no verdict cycles
     - 409 units
     - 428 ns
     - 46.0 M records/s
   * - any rule with the loop as built, charge held at 440 units
     - 440 units
     - 428 ns
     - 47.5 M records/s

At 50 M records/s the rule as built would need 364 units for the records
in the loop, 34 for the verdict and 179 for the output queue, 577 units
against the 409 that it holds. The whole frames take 31 units of the
limit. The output wait is the largest term, and no grant rule can shorten
it. The ceiling of any grant rule with this loop, about 47.5 M records/s,
is an estimate that rests on the queueing model of A, and it lies below
the target, so the miss stays listed (review row 56).

Each cycle taken off the charged loop adds about 0.6 M records/s on the
same model. The shortenings named in the table of the loop remove 5.1
cycles together. Taken one after another, the release of each record (1.5
cycles), the line counts in one step, the verdict in one step, the receive
FIFO without stream registers and the framer without its CRC copy give
45.0, 45.7, 46.2, 46.8 and 47.1 M records/s. None of them is built.

The rule as built would need 15 cycles (200 ns) off its charged loop to
reach 50 M records/s on this model, and a rule that held 440 units with no
verdict cycles would need about 10. Apart from the release of each record,
every shortening gives up a register that timing closure put in, and
together they gain about 3 M records/s, so none is planned for this
pattern alone.

The estimate of 43.1 M records/s given here before (9843e18) took A from
the queueing model alone and the training bursts as a separate factor, and
the run of 9dbe9a8 exceeds it. The two designs differ in the output queue
and in the writeback share (review rows 105 and 106). No run has isolated
the cause of the rise.

.. list-table::
   :header-rows: 1

   * - Design
     - ``rate_spread_random``
   * - counts registered, three-step verdict (5d82608)
     - 42.38 M records/s
   * - timeout flush grant and credit pin reset (2fb13d4)
     - 44.00 M records/s
   * - slot forms of the grant rule (9843e18)
     - 43.2 M records/s
   * - output queue and writeback share of rows 105 and 106 (9dbe9a8)
     - 44.0 M records/s

Queue depths
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Queue on the record path
     - Depth
     - Most that the rules above allow
   * - receive FIFO
     - 128 frames
     - 8 frames
   * - receive stream registers
     - 2 records
     - counted in the frame credits
   * - coalescer pipeline and deferral buffer
     - S0 to S3, 16 deferred records
     - counted in the frame credits
   * - coalescer output FIFO, scheduler items, transmit frames not yet
       sent, unit FIFO
     - 16 items, 2 items, 511 frames, 64 units
     - 457 line units ahead of any record, 26 lines
   * - replay buffer
     - 512 frames
     - 511 unacknowledged
   * - pending writebacks
     - one per queue, 2,048
     - 2,048
   * - ``out_units_queued``
     - 12 bits
     - about 500 units

Status word
~~~~~~~~~~~

A status word is 32 bits sent as 8 nibbles, one per cycle of the 50 MHz
status clock, so a word takes 160 ns. It carries the next expected frame
number, the replay tag and the link state. A new epoch becomes usable for
credits once two words of it have been sent in full, 320 to 480 ns after
the link enters UP depending on where the word in progress stood. Between
two words that the ASIC accepts, the device sends at most 2.5 frames' worth
of replay requests (160 ns at 64 ns a frame), so the 2-bit replay tag
advances by at most 3 and cannot wrap back to the value the ASIC last saw.
If one word in between is lost to a bad check field, 320 ns pass and the
tag can advance by 4 and look unchanged. The device repeats a replay
request whenever a request is open and the next expected number has not
moved for 1 us (125 ``rx_clk`` cycles), so such a loss delays the replay by
at most 1 us.

Receive eye budget and tracking
-------------------------------

Each receive lane runs at 500 Mb/s, so one unit interval (UI) is 2,000 ps
and the forwarded 250 MHz DDR clock has a period of 4 ns. The board does
not length-match the lanes, so the equal-path method of Low-cost SerDes in
data acquisition, section 2.2, which relies on matched traces, does not
apply. A static capture is not possible either. The ECP5 and ECP5-5G
High-Speed I/O Interface technical note, section Receive Aligned Interface,
gives the data valid window that a GDDRX2 capture needs as 0.344 ns either
side of the half-UI point, 0.688 ns of the 2 ns UI. The remaining 1.3 ns
would have to hold the ASIC jitter and the whole board skew, and the
unmatched lanes differ by several UI. Each lane is therefore trained
separately, as in the phase-detection method of Low-cost SerDes in data
acquisition, section 2.3, with the DELAYF of the lane placed at the centre
of the eye found on data transitions and tracked over temperature.

Delay line
~~~~~~~~~~

The DELAYF tap is taken as 25 ps nominal and 18 to 33 ps over process,
voltage and temperature (assumed). No delay per tap of DELAYF or DELAYG
was found in the public copies of the ECP5 and ECP5-5G Family Data Sheet
and of the ECP5 and ECP5-5G High-Speed I/O Interface technical note that
were searched, so the range stays assumed and must still be checked
against the data sheet before release. The simulation model of DELAYF
uses 25 ps unless a testbench gives another tap with the plusarg
``delayf_tap_ps``, and the training is run at other tap figures as
described under Training at other tap figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 25 ps taps
     - 18 to 33 ps taps
   * - span of the 128 taps
     - 3.2 ns, 1.6 UI
     - 2.3 to 4.2 ns, 1.15 to 2.1 UI
   * - half a UI
     - 40 taps
     - 56 to 30 taps
   * - eye of 1,500 ps at the sampling point (see Budget)
     - 60 taps
     - 83 to 45 taps

The line always covers at least one transition region of a lane, but it
does not always hold a whole eye with both of its edges. The training
engine therefore places the centre in one of two ways. When the sweep
finds a closed eye of at least 16 taps, the centre is its middle tap. When
it finds only one transition region, with the eye open towards an end of
the line, the centre is placed 40 taps (half a UI at the nominal tap) from
the middle of that region. Because the real tap may be 18 to 33 ps, those
40 taps are 720 to 1,320 ps against the 1,000 ps of half a UI, which the
budget charges to that case.

Budget
~~~~~~

.. list-table::
   :header-rows: 1

   * - Term
     - Closed eye found, ps
     - One transition region found, ps
   * - unit interval at 500 Mb/s
     - 2,000
     - 2,000
   * - ASIC data jitter, peak to peak (assumed)
     - -150
     - -150
   * - forwarded clock jitter at the pins, peak to peak (assumed)
     - -100
     - -100
   * - intersymbol interference and crosstalk on the board (assumed)
     - -100
     - -100
   * - IDDRX2F sampling aperture and edge clock jitter in bank 6 (assumed)
     - -150
     - -150
   * - eye at the sampling point
     - 1,500
     - 1,500
   * - half eye
     - 750
     - 750
   * - centre quantization, half a tap of 33 ps
     - -17
     - -17
   * - edge resolution, two taps of 33 ps
     - -66
     - -66
   * - tap non-uniformity (assumed 10%) over the 750 ps or 1,000 ps counted
       in taps
     - -75
     - -100
   * - 40 taps of 18 to 33 ps against half a UI
     - 0
     - -320
   * - drift between two probes of one lane
     - -1
     - -1
   * - margin on each side of the centre
     - 591
     - 246

The budget follows the structure of Low-cost SerDes in data acquisition,
section 2.3, where eye jitter, PLL jitter and the phase detection error are
subtracted from the window in the same way. The edge resolution allows for
the short look at each tap. The sweep compares 64 UI at a tap and a probe
16 UI, so a sampling point just inside the jitter tail can pass, and two
taps are allowed for it.

The receive link unit testbench (``tb/unit/rx``) trains 17 lanes with
board skews of up to 14.6 UI. With board jitter of 100 ps either way it
reports eyes of 60 to 73 taps and places every sampling point within
20 ps of its eye centre. A second run with 600 ps either way, an 800 ps
eye, reports 33 to 36 taps and 38 ps (cf0d691). After deskew every lane
samples the same bit, which the testbench checks from the delay to each
eye centre.

Training at other tap figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make units`` trains the receive link unit testbench at taps of 15, 18,
25 and 33 ps, on its own board and on the boards that the top-level skew
seeds 1 to 3 draw, with 100 ps of board jitter either way. Each run stops
once the link is UP and compares every lane's centre with the centre of
its eye, which the testbench knows from the board delays. It fails when a
lane does not train, when a centre lies outside its eye, or when a centre
lies further from the eye centre than the budget allows. The allowance is
half a tap of quantization and two taps of edge resolution, and for a lane
centred from one transition region also the difference between 40 taps
and half a UI. The table gives the 68 lanes of the four boards at each tap
(cf0d691, ``make unit-rx``). The top-level case ``receive_taps_18``
trains the whole device at 18 ps on the board of skew seed 2 and carries
traffic.

.. list-table::
   :header-rows: 1

   * - Tap
     - Lanes trained
     - Closed eye, one region
     - Worst centre against the eye centre
     - Least margin in the simulated eye of 1,800 ps
     - One-region margin of the budget at this tap
   * - 15 ps
     - 68 of 68
     - 1, 67
     - 415 ps
     - 485 ps
     - 211 ps
   * - 18 ps
     - 68 of 68
     - 17, 51
     - 295 ps
     - 605 ps
     - 324 ps
   * - 25 ps
     - 68 of 68
     - 47, 21
     - 22 ps
     - 878 ps
     - 586 ps
   * - 33 ps
     - 68 of 68
     - 68, 0
     - 25 ps
     - 875 ps
     - 246 ps

The last column is the one-region column of the budget with the tap
figure in place of 33 ps and the distance of 40 taps from 1,000 ps in place of 320 ps.
Every lane trains at every tap, and every lane centred from one region
lies within one tap of 40 taps from the middle of that region. The 128
taps hold a whole eye with both of its edges whenever they span two UI
less one transition region, 3,500 ps with the budget's 1,500 ps eye, so
no lane is centred from one region at taps of 27.6 ps or more. The charge of 320 ps for 40
taps of 33 ps therefore never applies. The largest error of the
one-region case within 18 to 33 ps is 280 ps, at 18 ps. The budget table
keeps the 320 ps.

At 15 ps the training still holds 211 ps of margin, but the tracking
fails on a lane with a closed eye. Its edges lie half of the 1,500 ps eye,
50 taps, from the centre, beyond the probe reach of 42 taps, so they are
never probed. A run of the whole unit testbench with 250 ps of jitter
either way (the budget's 1,500 ps eye) at 15 ps taps, with the drift
applied to lanes 5 and 8, which have closed eyes there, left both centres
unchanged after 62 bursts and failed. With its usual drift of lane 2 the
same run passes at all four taps, and lane 2 moves by one tap within 18
bursts each time. Lane 2 has a closed eye at 18, 25 and 33 ps. At 15 ps
it is centred from one region, whose recorded edge lies 40 taps from the
centre and is probed. These runs were made by hand at cf0d691
(``+delayf_tap_ps=15 +jitter=250 +drift_lane=5``) and are not part of
``make units``.

Initial training
~~~~~~~~~~~~~~~~

In state TRAIN the ASIC sends PRBS-7 on all 17 lanes. The training engine
loads tap 0 into the DELAYF of each lane and then steps all lanes through the taps
together. At each tap it sends the new tap to the lanes (1 ``rx_clk``
cycle), pulses MOVE (2 cycles), sees every lane arrive (2 cycles, because
the arrival flags are registered twice on their way across the lanes),
waits 4 cycles for the data to settle, reseeds the lane's PRBS predictor
and compares 16 words (64 UI) with the prediction, about 28 ``rx_clk``
cycles per tap. A sweep of 128 taps therefore takes about 28.7 us. The
centre of each lane is then chosen in 5 cycles, one lane after another,
and moving each lane to its centre takes at most 254 cycles (2 us), after
which all lanes must pass a further 16-word comparison. A lane without an
eye of 16 taps, or a failed comparison, restarts the sweep.

Deskew then finds each lane's whole-UI offset by comparing its stream with
a local PRBS-7 reference, and a fabric shift register delays the earlier
lanes to match the latest one. This is the m-sequence alignment of
Adjustment for the delay alignment among channels of the Chinese VLBI data
acquisition system, section 3, where a detection stream is compared with a
reference stream of the same sequence and the offset is known exactly while
it is shorter than the sequence period. The reference runs 32 bits behind
the frame lane, and each lane generator is slipped until it matches it.
PRBS-7 has a period of 127 UI, and the shift register covers 0 to 17 UI
(34 ns), more than the board skew of at most 8 UI (16 ns) assumed for the
board. A lane that needs more than 17 UI, or lanes that disagree after the
shift, restart the sweep. Deskew and the final check take about 2 us.

The receive link unit testbench measures state TRAIN at 2,735 core cycles
(36.5 us) from power-up, with the sweep, the moves to the centres and the
deskew included.

A restarted sweep loads tap 0 again, as the first one does. The unit
testbench holds one data lane high through the first sweep after a
retrain, so that the sweep restarts, and checks at the DELAYF controls
that every sweep step starts from the taps loaded at the start of its
sweep.

Frame alignment and lock
~~~~~~~~~~~~~~~~~~~~~~~~

In state ALIGN the ASIC sends idle frames. The framer takes a candidate
frame boundary, checks the start pattern and the CRC of the frame there,
and moves the boundary by one bit after each failure, so it tries all 32
bit positions of a frame. Four consecutive good frames lock it, and the
link enters UP. The unit testbench measures ALIGN at 0.9 to 4.7 us, the
longest from power-up.

Tracking
~~~~~~~~

In state UP the ASIC starts a burst of ``TRAIN_BURST`` training frames
every ``TRAIN_INTERVAL`` frames. The engine recognizes a burst from its
first training frame and probes one edge of one lane, taking the early
edges of lanes 0 to 16 in turn and then their late edges. It moves the
lane's delay to the recorded edge tap and checks 4 words there, then moves
one tap outside the edge and checks 4 words again. When the outer tap
passes, the edge has moved outwards, and when the edge tap fails it has
moved inwards. The probe moves the edge and the centre by one tap in that
direction, or leaves them, and returns the lane to its centre. A centre
therefore moves by at most one tap per burst.

The probe reads training frames only. On a data lane it checks the words
whose bits change within one bit either side, so a sampling point one bit
off never passes, and on the frame lane it checks the start pattern and the
type. An edge at either end of the delay line is not probed, nor one more
than 42 taps from the centre, which is half the 1,500 ps eye at 18 ps per
tap. Its turn then passes without a probe.

.. list-table::
   :header-rows: 1

   * - Step of one probe, worst case
     - ``rx_clk`` cycles
   * - recognize the burst from its first training frame
     - 2
   * - send the target, then move from the centre to the recorded edge, at
       most 42 taps at 2 cycles each
     - 1 + 84
   * - see the lane arrive, settle, then check 4 words (the frame lane
       finds them in two frames)
     - 1 + 12 + 16
   * - move one tap outside, see it arrive, settle, check 4 words
     - 4 + 1 + 12 + 16
   * - register the new edges, then move the edge and the centre
     - 2
   * - send the target and return to the centre, at most 43 taps
     - 1 + 86
   * - see the lane arrive and settle before data frames resume
     - 1 + 12
   * - total, against a burst of 32 frames (256 cycles)
     - 251 (31.4 frames)

The engine sends each target to the lanes a cycle after it decides it and
sees a lane's arrival two cycles late, because both cross all 17 lanes
through registers. It counts the settling time from the late arrival to
11 and checks a sample registered a cycle earlier, so the words checked
are those 12 cycles after the arrival, as the table counts them. The two
checks at the edge and outside it need at most 147 cycles, and a probe
that has not finished them after 150 cycles returns the lane to its centre
without a change.

The frames that arrive while a probe runs are dropped. If any of them was
not a good training frame (a burst cut short by an ASIC reset, for
example), a replay request is raised when the probe ends, because no later
frame need show the gap. The probe corrupts the lane that it samples, and
the CRC covers every lane, so the framer judges a dropped frame by the
other 16 lanes and leaves the CRC out. Every data lane that is not under
probe must carry the training pattern, and the frame lane must carry the
start pattern and type ``10`` unless it is the lane under probe. While
the frame lane is under probe, the data lanes alone decide. A data frame
then passes only if all four of its slots carry the pattern, which sets
bits 127:112 of slot 0. A valid record sends bits 116:112 as zero, so
only a data frame whose slot 0 is not valid and holds those bits would be
taken for a training frame.

Every edge is probed once in 34 bursts, 2.23 ms, and every centre is
corrected once in 17 bursts, 1.11 ms. With a board temperature slew of at
most 10 degrees C per second and a drift of the data path against the
clock path of at most 2 ps per degree C (both assumed), a centre drifts at
most 20 ps/s x 2.23 ms = 0.05 ps between probes. A probe follows one tap
(at least 18 ps) per 1.11 ms, far more than that. The receive link unit
testbench shifts lane 2 by 75 ps, with bursts every 96 frames to shorten
the run, and the probes move the lane's centre from tap 57 to tap 56.
It then runs on to 36 bursts, so that every edge within reach is probed,
and fails on any replay request in that time.

The burst length is set by the probe. Because drift is slow, the
interval is set by cost. A burst every 1,024 frames takes 32 / 1,024 = 3.1%
of the link, which leaves 62.5 x (1 - 32 / 1,024) = 60.55 M records/s, 21%
above the sustained rate. It also gives a testbench 15 bursts in 1 ms of
simulated time. Bursts add no latency in the device, because records held
in the ASIC during a burst have not yet arrived.

Receive link control
~~~~~~~~~~~~~~~~~~~~

The link states and the events that leave them are given in the
Interface, section Link states. The timeout of 16,383 core cycles (218 us)
in TRAIN or ALIGN is about 6 times the training time measured above, so
it fires only when the ASIC does not send PRBS or idle frames as it should.

Transmit link
-------------

Frame build and sender
~~~~~~~~~~~~~~~~~~~~~~

The transmit link takes a frame from the write scheduler in one cycle and
then moves it in words of four units (144 bits), the width at which the
sender writes the unit FIFO. The replay buffer is organized by word to
match. Sixteen EBR in 2048 x 9 mode hold words 0 to 3 of every slot at
the address formed by the sequence number and the word, and each EBR
returns a quarter of one unit, so a read gives the four units of a word
with no multiplexer behind the RAMs. The unit that carries the check
(unit 16 of a line, unit 3 of a short frame) has a 512 x 36 EBR of its
own, so the two write ports never meet.

.. list-table:: Line accepted on the edge that ends cycle t
   :header-rows: 1

   * - Cycle
     - Frame build
     - Sender, line started at acceptance
   * - t
     - word 0 written, words 1 to 3 loaded into a shift register
     - word 0 read
   * - t + 1 to t + 3
     - words 1 to 3 written, one per cycle
     - words 1 to 3 read, words 0 to 2 packed
   * - t + 4
     - check unit written, the next frame may be accepted
     - check unit read, word 3 packed

Every word is folded into the CRC-32 on the edge that writes it, and a
line adds its 4 tail bits when its check unit is written. A line is
accepted at most every fourth cycle, and a short frame,
whose check is written in the cycle after acceptance, every cycle. A line
that arrives while nothing waits starts in the cycle it is accepted, so the
sender reads each word on the edge that writes it, and the RAM returns old
data. The sender compares its read address with the write address of the
same edge and then takes the word from the frame build's register of the
last word written. A start one cycle later reads every word after its
write, and a pause for FIFO room is handled by the same comparison. The
check unit of a line that is read on the edge that writes it is taken from
the close in the same way.

The shift register and the word lanes are selected by registered copies of
their conditions, one for each unit, so that no net selects more than 36
bits. The unit testbench checks every copy against its condition in every
cycle. This form keeps wide multiplexers out of the transmit link, where
a 612-bit read multiplexer and frame selects had kept router2 from
converging on the full device.

Start decision
~~~~~~~~~~~~~~

The sender decides a start from registers alone, in the cycle in which the
frame is ready. ``send_seq`` can move to three places on an edge: it stays,
it steps to ``send_seq + 1`` on a start, or it jumps to ``ack`` on a link
restart, a resend or a skip past acknowledged frames. The comparisons that
the decision needs are therefore registered for the value that
``send_seq`` takes on the next edge, from each of the three places.

.. list-table::
   :header-rows: 1

   * - Register
     - Equals
   * - ``at_head``
     - ``send_seq == head``
   * - ``at_built``
     - ``send_seq == built``
   * - ``at_fresh``
     - ``send_seq == fresh_seq``, the frame needs a credit
   * - ``at_unsent``
     - ``send_seq == unsent_seq``, the frame was never sent
   * - ``have_credit``
     - ``credits != 0``
   * - ``send_gap``, ``fresh_gap``, ``ack_gap``
     - ``unsent_seq`` minus ``send_seq``, ``fresh_seq`` and ``ack``
   * - ``slot_length``
     - the line flag of the slot at ``send_seq``, when that slot is open

The skip tests compare two distances, and a status word is taken when the
distance of its ``next`` is at most ``ack_gap``, which is the range rule of
the Interface (Acknowledgement and replay). From a resend request until
the sender has rewound to ``ack``, which waits for the frame in progress,
no ``next`` is taken, so the resend starts at the number that its error
log entry gives. A word that arrives in that time acknowledges nothing,
and the word after it brings the same ``next`` or a later one. At most
one frame is in the build, at slot ``built`` while ``head`` is one ahead,
so a slot at ``built`` that is not at ``head`` is ready only if the build
holds a line. The line table is read a cycle ahead at ``send_seq + 1`` and at ``ack``,
and a slot that the build opens on that edge is taken from the build. A
frame offered by the write scheduler has 17 units or 4, and bit 4 of
``frm_units`` tells a line. The unit testbench checks every register of
the table against its comparison in every cycle.

Each status word is decoded in the cycle after the crossing, against the
fields of the word before it, which came at least eight ``hb_stat_clk``
cycles earlier. The word therefore acts one core cycle later, as if the
crossing were one cycle longer. A later ``ack`` frees the window later and
never lets a 512th frame in, and the credits are still cleared on the word
that leaves UP or opens an epoch. Frames started on the old credits in the
extra cycle are frames that the host bridge must already expect during the
crossing, because in the link model the device may send frames between the
host bridge sending a status word and the device taking it (Protocol
models).

Counted on the netlist that ``flow/ooc.sh tx_link`` synthesizes, the link
had 9 LUT levels from ``send_seq`` through the line table into the start
decision at a4c9d38, and at d7bc600 no ``core_clk`` register input of the
link is more than 6 levels deep. Placed and routed out of context (aim
100 MHz), the worst path at d7bc600 on both seeds and grades is the
replay RAM read (4.26 ns from the clock at grade 8, 5.05 ns at grade 7)
through the word lanes into the word register.

.. list-table:: ``core_clk`` Fmax of ``tx_link`` out of context, MHz
   :header-rows: 1

   * - Commit
     - Grade 8, seed 1
     - Grade 8, seed 2
     - Grade 7, seed 1
     - Grade 7, seed 2
   * - a4c9d38
     - 121.26
     - 126.49
     - 103.73
     - 109.29
   * - d7bc600
     - 136.63
     - 137.78
     - 120.55
     - 120.80
   * - 40a73f1
     - 140.11
     - 141.68
     - 117.15
     - 123.12

``tx_clk`` (``tx_eclk_pll``, aim 167 MHz) reaches 233.32, 220.90, 186.25
and 182.98 MHz at a4c9d38, 204.29, 240.33, 189.32 and 200.28 MHz at
d7bc600 and 208.81, 208.20, 187.48 and 177.94 MHz at 40a73f1, in the same
order. At 40a73f1 the worst ``core_clk`` path at grade 7 with seed 1 is
the replay RAM read into the word register (8.54 ns).

On the full device at f2b4694 (``make pnr``, grade 8, timing-driven
rip-up), seeds 2 and 3 meet every clock with ``core_clk`` at 77.23 and
76.38 MHz. The worst transmit path is then 172nd of the ``core_clk``
paths on seed 2 (slack 2.96 ns, inside the CRC of the frame build) and
57th on seed 3 (slack 1.74 ns, from ``head`` through the bypass
comparison of the sender into a word select, 3.84 ns on one net), against
slacks of 0.21 and 0.35 ns on the start decision at a4c9d38. On seed 2
``make pnr`` still fails, because ``flow/paths.py`` traces the worst
arrival 0.51 ns away from the report, just over its 0.50 ns tolerance.
Grade 7 was not placed and routed on the full device.

Acknowledgement and replay timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - host bridge receive, CRC check and acceptance of the frame (assumed)
     - 500 ns
   * - wait for the next transmit status word, up to two words at a
       ``hb_stat_clk`` of 25 MHz (slowest, assumed)
     - 640 ns
   * - capture and crossing into ``core_clk``
     - 100 ns
   * - decode in ``core_clk``
     - 13 ns
   * - worst acknowledge delay after the last unit of a frame
     - 1,253 ns

``TX_REPLAY_TIMER`` resets to 750 core cycles, 10 us, nearly eight times
the worst acknowledge delay, so the timer does not fire while frames are
merely in flight. A frame whose start marker was lost, with no frame after
it, is resent within 10 us + 1.25 us. The timer runs only while the transmit link
is UP with frames sent and not acknowledged, and restarts whenever ``next``
moves or a resend starts.

Every other loss is recovered by a replay request, because the host bridge
repeats an open request when ``next`` has not moved for 2 us (Interface,
Acknowledgement and replay). The interval must be longer than the time
from a request to the judgement of the first resent frame, or a repeat
would start a second resend of frames that are already on their way. The
table gives that time with the assumed figures of the host bridge.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - wait for the next transmit status word and send it, two words at a
       ``hb_stat_clk`` of 25 MHz (slowest, assumed)
     - 640 ns
   * - capture, crossing into ``core_clk`` and decode
     - 113 ns
   * - end of the frame in progress, one line frame
     - 68 ns
   * - rewind and first word of the resend, three ``core_clk`` cycles
     - 40 ns
   * - unit FIFO crossing, gearbox and ODDRX2F
     - 48 ns
   * - the resent line frame on the lanes
     - 68 ns
   * - host bridge receive, CRC check and acceptance (assumed)
     - 500 ns
   * - request to judgement of the first resent frame
     - 1,477 ns

The 2 us repeat leaves 0.52 us above that, and a refused or lost resend
costs at most 3.5 us of output (the repeat and one more request) in place
of the 10 us of the timer. The testbench host bridge judges a frame without delay and
sends status words at 40 MHz, so its first resent frame is judged 0.60 to
0.68 us after the request (``random_replay_timer_seed_2`` on 3018b7f and
a23f1d3). The repeat also
recovers requests that the 2-bit tag hides. Four bad short frames judged
between two status words bring the tag back to the value that the device
last saw, and the device resends only on the repeat
(``replay_tag_wrap_short``).

A host bridge that does not repeat leaves the output idle for the whole
timer after each refused or lost resend. The case
``replay_refused_no_repeat`` shows that the timer still recovers it, with
``TX_REPLAY_TIMEOUTS`` at 1.

Output timing at the host bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forwarded clock pair is driven by an ODDRX2F from the 90 degree edge
clock with a fixed 1010 pattern, so its edges fall 1 ns after the data
transitions, in the centre of the UI. The host bridge trains each lane on
PRBS-7 after every transmit reset, so board skew and the skew between banks
2 and 3 are trained out and do not enter the budget.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - unit interval
     - 2,000
   * - data to clock skew at the pins, tDIA plus tDIB of a GDDRX2 output at
       0.16 ns each (ECP5 and ECP5-5G High-Speed I/O Interface, section DDR
       Clock to Out Constraints for Transmit Interfaces)
     - -320
   * - PLL output jitter, peak to peak (assumed)
     - -100
   * - intersymbol interference and crosstalk on the board (assumed)
     - -100
   * - host bridge sampling aperture (assumed)
     - -150
   * - left for the host bridge's training error and drift
     - 1,330

The unit FIFO into ``tx_clk`` must take at least 250 / 75 = 3.3 units per
core cycle, so it is written 4 units (148 bits with the frame marks) wide.

Control interfaces
------------------

The control pins are plain PIOs at 3.3 V in banks 0 and 1. Only
``rx_stat_clk`` has an I/O register (an ODDRX1F). Every other output is
driven straight from a flip-flop in the fabric, and every input goes
straight to one, so the routed delay between pad and flip-flop enters each
budget. A term marked (routed, allowed) is the delay that a budget allows for
that routing, and ``flow/iocheck.py`` fails a routed run whose worst pin of
the group needs more (section I/O cells and routed figures). nextpnr reports the global clock networks without
delay. The flip-flops and the ODDRX1F of the receive status channel share
the ``ctrl_clk`` network, so its insertion delay cancels there, and the
transmit status budget takes no credit for the insertion delay of
``hb_clk``.

QSPI target
~~~~~~~~~~~

``ctrl_clk`` oversamples ``qspi_sck`` (at most 12.5 MHz, an 80 ns period,
assumed board-controller figure) four times per period. Clock, select and
data pass through synchronizers of the same length, so the data sampled
with a detected rising edge is the data that was at the pins at a
``ctrl_clk`` edge up to one cycle (20 ns) after that rising edge. The
board controller changes data on the falling edges, 40 ns before and after
the rising edge.

.. list-table:: QSPI write, data sampled by the device
   :header-rows: 1

   * - Term
     - ns
   * - data held after the rising edge of ``qspi_sck`` at the pins
     - 40.0
   * - edge detection, one ``ctrl_clk`` cycle
     - -20.0
   * - spread of the routed delays from the input pads to the
       synchronizers (routed, allowed)
     - -3.0
   * - board skew between ``qspi_sck`` and ``qspi_io`` (assumed)
     - -2.0
   * - setup and hold window of the first synchronizer stage (assumed)
     - -1.0
   * - margin after the edge
     - 14.0

Before the edge the sample has the same terms without the edge detection,
which leaves 34 ns.

For a read, the device changes its output one cycle after it detects the
rising edge at which the controller sampled the previous nibble. The
nibble then changes 40 to 67 ns after that edge, at or just after the
falling edge as the Interface states, and it must reach the controller
before the next rising edge.

.. list-table:: QSPI read, data sampled by the board controller
   :header-rows: 1

   * - Term
     - ns
   * - ``qspi_sck`` period, from the rising edge that sampled the previous
       nibble
     - 80.0
   * - edge detection, at most two ``ctrl_clk`` cycles
     - -40.0
   * - output register update, one ``ctrl_clk`` cycle
     - -20.0
   * - routed delay from the output registers to the ``qspi_io`` pads
       (routed, allowed)
     - -3.0
   * - clock to out of the output registers and the LVCMOS33 output
       buffer (assumed)
     - -4.0
   * - board delay (assumed)
     - -2.0
   * - board controller setup (assumed)
     - -5.0
   * - margin
     - 6.0

The nibble changes at least 40 ns after the sampling edge, which leaves
the controller's hold time far behind. The 8 dummy clocks, 640 ns, cover
a register read through the bridge to ``core_clk``, time-out included,
with 6 ``ctrl_clk`` cycles to spare (section Control CPU, Register bus).

Status channels
~~~~~~~~~~~~~~~

``rx_stat_clk`` is ``ctrl_clk`` inverted by an ODDRX1F (D0 low, D1 high).
The strobe and data change on the rising edge of ``ctrl_clk``, which is the
falling edge of ``rx_stat_clk``, and the ASIC samples on the rising edge of
``rx_stat_clk``, half a period later. The status registers are placed in
the fabric away from bank 1, so the routed delay to their pads takes a
large part of that half period.

.. list-table:: Receive status channel, sampled by the ASIC
   :header-rows: 1

   * - Term
     - ns
   * - half a ``ctrl_clk`` period, from the falling to the rising edge of
       ``rx_stat_clk``
     - 10.0
   * - routed delay from the status registers to their pads (routed,
       allowed)
     - -4.5
   * - clock to out of the status registers and their output buffers, less
       that of the ODDRX1F and the ``SLEWRATE=FAST`` clock buffer (assumed)
     - -1.5
   * - board skew (assumed)
     - -0.5
   * - ASIC setup time (assumed)
     - -2.0
   * - margin
     - 1.5

The data changes again half a period after the sampling edge, later
still by the routed delay, so an ASIC hold time of 1 ns (assumed) leaves at
least 9 ns.

The transmit status channel is the mirror image. The host bridge changes
the strobe and data on the falling edge of ``hb_stat_clk`` (at most
50 MHz), and the device captures them on the rising edge in ``hb_clk``,
which comes from the PCLK pin A12 through the primary clock network.

.. list-table:: Transmit status channel, captured by the device
   :header-rows: 1

   * - Term
     - ns
   * - half a period of ``hb_stat_clk`` at 50 MHz
     - 10.0
   * - host bridge clock to data skew at its pins (assumed)
     - -1.5
   * - board skew (assumed)
     - -0.5
   * - input buffer of the data, less that of ``hb_stat_clk`` (assumed)
     - -0.5
   * - routed delay from the status pads to the capture registers (routed,
       allowed)
     - -4.5
   * - capture register setup (assumed)
     - -0.5
   * - margin
     - 2.5

The insertion delay of ``hb_clk`` delays the capture edge. It adds to the
setup margin above, which does not count it, and it takes from the hold
margin. With at most 3 ns of insertion delay (assumed) and the host
bridge's skew, the data still changes 5.5 ns after the capture edge.

Credit pins
~~~~~~~~~~~

A credit pin changes level once per credit, and the receiver counts every
change after a two-stage synchronizer. A level is counted when it lasts
one sampling period of the receiver plus the setup and hold window of the
first stage. The receive credit pins are driven straight from flip-flops,
so they do not glitch.

.. list-table:: Credit pins
   :header-rows: 1

   * - Term
     - Receive credit pins, ns
     - ``tx_credit``, ns
   * - each level held at the pins
     - 53.3, four ``core_clk`` cycles
     - 26.7, two ``core_clk`` cycles as the Interface section Credits
       requires of the host bridge
   * - difference of the rising and falling edges through buffers, board
       and routing (assumed)
     - -1.0
     - -1.0
   * - sampling period of the receiver
     - -10.0, the ASIC at 100 MHz or more (assumed)
     - -13.3, ``core_clk``
   * - setup and hold window of the first stage (assumed)
     - -1.0
     - -1.0
   * - margin
     - 41.3
     - 11.4

I/O cells and routed figures
----------------------------

The budgets rest on the I/O cells, clocks and bank supplies that the
routed design actually uses, and on a few figures that its settings fix.
The two tables below state them. ``flow/iocheck.py`` checks them against
every routed run, and ``make pnr`` runs it after the route report and
fails on any disagreement. It reads the cells table that ``flow/arcs.py``
writes after routing (every placed cell with its site, its settings and
its connected nets), the routed arcs, the bank supplies of the
``--textcfg`` configuration, the clock constraints of the LPF and the
package pins and banks of the Trellis database (``iodb.json``).

For every pad the check compares the ball, the site and its bank, the I/O
standard and direction, and the I/O register that nextpnr packed into the
pad's IOLOGIC. It traces the edge and word clocks of that IOLOGIC through
the clock buffers to their ECLKSYNCB, CLKDIVF, PLL output or pin, and
for a register that carries data it requires the ECLKSYNCB of its edge
clock to be the one that drives its CLKDIVF (Edge and word clocks). A
fabric register is an output driven straight by a flip-flop, with no
IOLOGIC. A pad that the table does not list fails the check as well.

.. csv-table:: I/O cells of the routed design
   :file: spec/io_cells.csv
   :header-rows: 1

Bank 6 holds inputs only, and nextpnr sets no VCCIO for such a bank in the
configuration. The check therefore accepts a bank of inputs without a
VCCIO and prints the board supply that the table gives for it. Every bank with an output
must carry its planned VCCIO in the configuration.

The figures below are derived from the routed design. The unit intervals,
the VCO, the clock frequencies and the offset of the forwarded clock come
from the settings of the EHXPLLL and the clock constraints of the LPF (the
25 MHz oscillator is assumed), the start tap from the DELAYF settings of
the receive lanes, and the polarity of ``rx_stat_clk`` from the data inputs
of its ODDRX1F. A rule of "at most" is the figure that the budgets allow
for a routed delay, and the check takes the worst pin of the group.

.. csv-table:: Figures of the I/O budgets
   :file: spec/io_figures.csv
   :header-rows: 1

The check passed on all four seeds of grade 8 at 062e4b9, the design of
3018b7f (``make pnr``, where seed 3 misses ``core_clk`` as before), with
the routed pad delays below. The worst pin of each group is given per seed.

.. list-table:: Routed pad delays of grade 8 at 062e4b9, ns
   :header-rows: 1

   * - Group
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Allowed
   * - receive status registers to their pads
     - 3.98
     - 4.02
     - 4.03
     - 4.09
     - 4.5
   * - transmit status pads to their capture registers
     - 3.92
     - 3.66
     - 4.12
     - 3.84
     - 4.5
   * - QSPI output registers to the ``qspi_io`` pads
     - 2.33
     - 2.52
     - 2.29
     - 2.78
     - 3.0
   * - spread of the QSPI input pads to their synchronizers
     - 1.26
     - 1.25
     - 1.27
     - 1.12
     - 3.0

The status registers are far from their pads. On seed 1 the receive
status registers were placed at X20 to X21, Y7 to Y9, and the transmit
status capture registers at X107 to X115, Y21 to Y23, while their pads sit
at X96 to X101 and X54 to X58 of the top edge. Placing them next to their pads
would need a placement constraint or I/O registers, and neither is used,
because the budgets close with the delays as routed. Note that a seed
which routes one of these pins above its allowed delay fails ``make pnr``.

Clock plan
----------

PLL
~~~

One EHXPLLL near the LRC corner runs from the 25 MHz board oscillator
(assumed) on ball W25 (LRC_GPLL0T_IN). CLKOP is fed back, so
CLKOP = 25 MHz / CLKI_DIV x CLKFB_DIV and the VCO runs at CLKOP x
CLKOP_DIV. A CPHASE equal to the divider less one gives zero phase, and each
FPHASE step is one eighth of a VCO period.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Result
   * - ``CLKI_DIV``
     - 1
     - phase detector at 25 MHz
   * - ``FEEDBK_PATH``, ``CLKFB_DIV``
     - CLKOP, 10
     - CLKOP at 25 x 10 = 250 MHz
   * - ``CLKOP_DIV``, ``CLKOP_CPHASE``, ``CLKOP_FPHASE``
     - 3, 2, 0
     - VCO at 250 x 3 = 750 MHz, ``tx_eclk`` at 250 MHz
   * - ``CLKOS_DIV``, ``CLKOS_CPHASE``, ``CLKOS_FPHASE``
     - 3, 2, 6
     - ``tx_eclk90`` at 250 MHz, shifted 6 x 1.333 ns / 8 = 1.0 ns, which
       is 90 degrees
   * - ``CLKOS2_DIV``, ``CLKOS2_CPHASE``
     - 10, 9
     - ``core_clk`` at 75 MHz
   * - ``CLKOS3_DIV``, ``CLKOS3_CPHASE``
     - 15, 14
     - ``ctrl_clk`` at 50 MHz

The VCO at 750 MHz lies inside the 400 to 800 MHz range of the ECP5 and
ECP5-5G Family Data Sheet, section sysCLOCK PLL Timing.

Edge and word clocks
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Buffer or divider
     - Drives
   * - ``rx_eclk``, 250 MHz
     - ``rx_clk_p`` on PCLK pin H3 of bank 6
     - ECLKSYNCB of bank 6
     - ECLK of the receive IDDRX2F
   * - ``rx_clk``, 125 MHz
     - ``rx_eclk``
     - CLKDIVF, DIV 2.0
     - SCLK of the receive IDDRX2F, receive logic
   * - ``tx_eclk``, 250 MHz
     - PLL CLKOP
     - ECLKSYNCB of bank 3, on ECLK0 of banks 3 and 2
     - ECLK of the data and frame ODDRX2F, the transmit CLKDIVF
   * - ``tx_eclk90``, 250 MHz
     - PLL CLKOS
     - a second ECLKSYNCB of bank 3, on ECLK1 of bank 3
     - ECLK of the ODDRX2F of ``tx_clk_p``
   * - ``tx_clk``, 125 MHz
     - ``tx_eclk``
     - CLKDIVF, DIV 2.0
     - SCLK of the transmit ODDRX2F in banks 3 and 2, gearbox
   * - ``core_clk``, ``ctrl_clk``
     - PLL CLKOS2, CLKOS3
     - primary clock network
     - core and control logic
   * - ``hb_clk``, up to 50 MHz
     - ``hb_stat_clk`` on a PCLK pin of bank 0
     - primary clock network
     - transmit status capture

The transmit data and frame ODDRX2F of both banks and the CLKDIVF that
makes ``tx_clk`` run from one ECLKSYNCB in bank 3. Its output drives ECLK0
of bank 3 and, over the neighbour connection of the right edge clock tile,
ECLK0 of bank 2 (in the Trellis database, the ECLK0 mux of bank 2,
``E2_JECLK0``, selects ``E2_JNEIGHBORECLK0``, which is fixed to the output
of ``ECLKSYNC0_BK3``). Every data
register therefore sees its word clock in the relation that a CLKDIVF and
the ODDRX2F of its own edge clock always have, and one ``STOP`` starts
every edge of the divider and of all 19 registers together. Bank 2 has no
ECLKSYNCB of its own.

The neighbour connection joins only edge clocks of the same index, so the
shared clock must take ECLK0 in both banks. nextpnr-ecp5 gives out the
edge clocks of a bank in the name order of the registers that use them.
The ODDRX2F of ``tx_clk_p`` is named ``output_clock`` so that it comes
after ``frame_out`` and ``lane[*].data_out`` and takes ECLK1. With any
other order nextpnr-ecp5 finds no edge clock route to bank 2 and stops
before routing. An ECLKBRIDGECS would join the banks as well, but
nextpnr-ecp5 0.11.1 leaves its mode unset in the configuration, so it is
not used.

``flow/iocheck.py`` checks on every routed run that each IDDRX2F and
ODDRX2F that carries data takes its edge clock from the ECLKSYNCB that
drives the CLKDIVF of its word clock, and ``make pnr`` fails otherwise.
The ODDRX2F of ``tx_clk_p`` is exempt, because its data is the constant
1010 and no word boundary shows on its pin. The check prints the routed
delays from each shared ECLKSYNCB to the edge clock of each bank and from
the CLKDIVF to the registers. nextpnr gives these dedicated clock paths
fixed delays in its timing model, so they are the same on every seed and
do not measure the skew of the device.

To start a link, its ECLKSYNCB are stopped, the CLKDIVF is held in reset
and released while the edge clocks are stopped, and then the edge clocks
run again. All IDDRX2F or ODDRX2F of the link then see the same word
boundary. The receive link runs this sequence at each start and restart
(32 core cycles). The transmit link runs it once the PLL has locked, after
a core reset or a loss of lock, and a transmit retrain leaves the clocks
running.

The ECP5 and ECP5-5G High-Speed I/O Interface technical note, section
Receive Aligned Interface, takes a GDDRX2 edge clock of 400 MHz as its
maximum-speed example, so the 250 MHz edge clocks leave room. The limit
for speed grade 7 must be checked in the ECP5 and ECP5-5G Family Data
Sheet before the grade 7 release.

Clock crossings
~~~~~~~~~~~~~~~

The PLL outputs share one VCO, but every crossing between them is treated
as asynchronous. Each crossing is bounded on the routed delay from the last
register of the source to the first register of the synchronizer. A
Gray-coded count is bounded by one period of the source clock, so that a
capture cannot see two of its changes at once. A single bit, a handshake
and a reset release are bounded by one period of the destination clock. A
path from or to a pin, or into a port of a clock primitive, states its
own bound and the reason for it. For the QSPI and status pins that bound
is the one that the budgets of section Control interfaces allow, and it
includes the clock to out of the register where the path starts at a
clock, because the crossing check measures from that clock.
``flow/iocheck.py`` holds the routing alone to the same budgets.

The table below is read by the route report (``make pnr``), so the
document and the check cannot drift apart. It is hand-written in
``doc/spec/crossings.rst``. The report finds every timed endpoint of the
routed design that is reached from another clock or from a pin, and each
must match exactly one row. It matches when the clocks agree, every
register or pin that reaches the endpoint fits a pattern of Source (or
lies in a module named there, for registers that synthesis names after
the logic they drive), and the capturing register lies in a module of
Synchronizer (or, for a pin or a port of a clock primitive, its name fits
a pattern there). A crossing
that matches no row, a row that matches no crossing, and a crossing over
its row's bound each fail the report.

.. include:: spec/crossings.rst

Data written into a LUT RAM or a block RAM in one clock and read in
another is not timed by nextpnr, so these paths are not in the table.
Their words are handed over by the Gray-coded counts of the two FIFOs. The
receive frame store writes the last slot of a frame at least one
``rx_clk`` cycle before the frame is published, and the unit FIFO of the
transmit link reads a bank three ``tx_clk`` edges after the first
synchronizer stage takes its count, which leaves the bank path 24 ns.

.. include:: spec/pins.rst

The board fixes the LVDS banks 2, 3 and 6 at 2.5 V, which the LVDS
outputs of banks 2 and 3 need, and the oscillator on bank 3 therefore uses
LVCMOS25. Banks 0 and 1 run at 3.3 V for the board controller, the credit
pins and the status channels. Bank 7 is not used. It stays free for
receive pairs if a pair of bank 6 cannot take its IDDRX2F.

Floorplan
---------

The full device is placed with six regions, which ``flow/floorplan.py``
creates before placement. The line coalescer (``coalescer_core``, with its
pipeline, store engine, queue configuration, event queues and output FIFO)
fills a band across the lower two thirds of the die, and its RAMs take the
three lower EBR rows, with the RAMs of the store engine together at their
left end. The receive word-clock logic (the lanes, the training
engine and the framer) stays in a strip beside bank 6, and the transmit
word-clock logic (the unit FIFO and the gearbox) in a strip beside banks
2 and 3.
Every other EBR is placed in the outer RAM region, which is the top EBR
row, next to the control logic at the QSPI pins, and the columns of the
lower rows that lie beside bank 6. The rest of the logic has no region.

.. figure:: spec/floorplan_s8.png

   Placement of the committed seed 1 of grade 8 in the release run of
   289cc3a (``runs/release_289cc3a.rst``). Each tile
   has the colour of the unit with the most cells in it, paler where the
   tile holds few cells. Logic regions are outlined in black and EBR
   regions in grey. Drawn by ``make floorplan-png`` from the cells table
   of the routed run.

In the picture the store engine keeps to the left end of the band beside
its RAMs (80% of its logic cells from X24 to X61), the coalescer pipeline
spans the middle (X36 to X103) and the output queue the right end (X77 to
X114). The scheduler has no region and is placed mostly in the right half
of the band among the output queue (half of its cells right of X96). The control block, the control
CPU and the interrupt unit lie above the band, below the QSPI pins. The
credit logic of the receive link (``rx.credit``) has no region either and
sits above the band, far from the receive strip. Its flush verdict
missed ``core_clk`` on seed 3 of release 1.1, from X44/Y13 to X96/Y19
(``runs/release_3af1598.rst``), and meets it on every seed of release
1.2. With the coalescer of d9206fd it missed ``core_clk`` on seeds 1 to 3,
its logic spread from X59 to X114 above the band. A region of its own
(X80 to X110, Y2 to Y21) was tried on that design, and the legaliser of
the static placer had not finished on any of the four seeds after 40
minutes, so the credit logic still has no region.

.. list-table:: Regions of the LFE5U-85F (tile coordinates)
   :header-rows: 1

   * - Region
     - Logic tiles
     - EBR sites
     - Cells
   * - ``coalescer``
     - X21 to X117, Y21 to Y93
     - none
     - names ``core.*``
   * - ``store_ram``
     - none
     - rows 46, 70 and 82 from X17 to X30
     - DP16KD named ``core.store.*``
   * - ``coalescer_ram``
     - none
     - rows 46, 70 and 82 from X31
     - every other DP16KD named ``core.*``
   * - ``rx_word``
     - X2 to X20, Y35 to Y93
     - none
     - ``rx.lanes[*]``, ``rx.train``, ``rx.frame``, ``core_rst_rx``
   * - ``tx_word``
     - X118 to X124, Y23 to Y81
     - none
     - ``tx.fifo``, ``tx.gearbox``
   * - ``outer_ram``
     - none
     - row 22, and rows 46, 70 and 82 up to X16
     - every other DP16KD

The sizes follow from the netlist after packing. A logic tile holds four
slices, which are 8 LUTs and 8 flip-flops, and rows 10, 34 and 58
(multipliers) and 22, 46, 70 and 82 (EBRs) hold no slices. The band from
Y23 to Y93 therefore has 66 rows of logic, and with 93 columns it holds
6,138 tiles or 49,104 LUTs. It began at Y23 to Y81 (5,060 tiles), which
held the coalescer at 53% of its LUTs at ce4d5b8, but the output queue of
the store engine and the pipeline changes took the coalescer to 27,711
LUTs at bd78aeb, 68% of that band. The band was first extended upwards
to Y11, and then three of four seeds diverged with their overuse between
the top of the band and EBR row 22, where the control logic beside the
QSPI pins shares the tiles (run record of 0aab306). Extended downwards
to Y93 instead, with the coalescer RAMs in rows 46, 70 and 82, the same
netlist routed on all four seeds. The band took four columns of the
transmit strip (to X116) while the store-out FIFO of 533851e held the
coalescer at 29,354 LUTs, and it ended at X112 again once that FIFO was
taken out. A first version of the stored element before each far tail
(review row 112), merged with the head flags of the output queue (review
row 114), took the coalescer to 29,352 LUTs, 60.4% of that band, so the
band ended at X113 and the transmit strip began at X114. The bounded far
walk (review row 126) then took the coalescer to 29,711 LUTs at 1805c7d,
60.5% of that band (29,551 at 157ed6f with the trial of review row 119),
so the band ended at X115 and the transmit strip began at X116. The
registered image flags of the output queue (866dadd) then took the
coalescer to 30,429 LUTs in the band, 60.7% of it, so the band now ends at
X117 and the transmit strip begins at X118. That band had 6,402 tiles or
51,216 LUTs. The far decisions of review row 160 and the fast level of
the far path charge of row 161 then took the coalescer to 30,835 LUTs,
60.2% of it, so the band now begins at Y21, one row above EBR row 22,
and holds 6,499 tiles or 51,992 LUTs. The transmit strip 385 tiles or 3,080 LUTs. The receive strip has 55 rows of 19 columns,
1,045 tiles or 8,360 LUTs. A region must not be filled above 60% of its
LUTs or flip-flops by its own cells, and its EBRs must fit its EBR sites.
Without regions, the box in which router2 could not resolve its last
overused wires (X51 to X80, Y44 to Y73) was placed at 64% of its LUTs and
55% of its flip-flops (seed 1 at 5e8fe15), so the limit keeps the
coalescer below the density that failed.

.. list-table:: Fill of the regions at 289cc3a (printed by ``make pnr``)
   :header-rows: 1

   * - Region
     - LUTs
     - Flip-flops
     - EBRs
   * - ``coalescer``
     - 30,835 of 51,992 (59%)
     - 19,369 of 51,992 (37%)
     - none
   * - ``store_ram``
     - none
     - none
     - 17 of 18
   * - ``coalescer_ram``
     - none
     - none
     - 99 of 120
   * - ``rx_word``
     - 4,258 of 8,360 (51%)
     - 2,521 of 8,360 (30%)
     - none
   * - ``tx_word``
     - 770 of 3,080 (25%)
     - 140 of 3,080 (5%)
     - none
   * - ``outer_ram``
     - none
     - none
     - 60 of 70

Note that the coalescer is 360 LUTs below its limit of 31,195 at
289cc3a, and that the LUT count that lands in the band has moved by
several hundred LUTs with changes of a few dozen (review row 114), so a
change of the coalescer must be checked against the band before it is
merged. The store engine's RAMs fill 17 of the 18 sites at the left end
of the coalescer rows. The transmit strip, at 25% of its LUTs, is where
the band can widen again.

The band must reach across the die because the coalescer needs 112 EBRs
(the line RAM alone takes 64) and an EBR row holds 52, so its RAMs fill
three rows nearly end to end. Without regions the static placer spread
the coalescer RAMs over all four rows and put the replay buffer, the queue
counters and the scheduler RAMs into the middle rows between them (seed 1
at 5e8fe15). The receive strip keeps every ``rx_clk`` path next to its
pins, so the lanes, which sit along 40 rows of bank 6, meet the framer
and the training engine within one strip.
The core reset copy of the receive link (``core_rst_rx``) is placed in the
strip as well. It drives about 500 reset pins, nearly all in the strip,
and its path into the reset synchronizers of the receive link is a
crossing into ``rx_clk`` with the 8 ns bound of the route report. Placed
beside the core reset synchronizer at X67/Y14, that crossing took 8.06 ns
(seed 3 of a4c9d38 with the store RAM region), while the path from the
synchronizer to the copy is an ordinary ``core_clk`` path.

Only units that the placer already puts near their region are
constrained. The static placer solves the placement without the regions
and then legalises each cell outwards from its solved position, so a cell
far from its region is walked there a step at a time. Note that the fill
limit counts only the cells of a region, and that logic without a region
may still be placed inside it (at 1044857 the interrupt unit took the
lower end of the receive strip).

The coalescer RAMs have a region of their own. The annealer that refines
the placement can swap a constrained cell out of its region, and it then
looks for a new site around the nearest point of the region's bounding
box. When EBR sites widened the bounding box of the coalescer logic
beyond its tiles, that point could lie where no logic site of the region
is near, and the search did not end (the stalled seeds at 5e8fe15,
1044857 and 92821ce). The logic regions are therefore plain rectangles,
and every EBR belongs to one of the three EBR regions, which share no
site, so that no EBR is ever swapped out of its region.

The store engine has 17 EBRs: the store entries (8), the link RAM (3),
the far head table (2), the far tail table (3) and the returned-entry FIFO
(1). Rows 46, 70 and 82 have EBR sites at X17, X19, X22, X24, X26 and X28,
so the columns X17 to X30 hold 18 sites, which take all 17 with one site
spare. When the store RAMs shared the coalescer region, the
placer put the store entries at the left end of the rows (X26 to X37) and
the link and far tables at the right end (X105 to X114), next to the
context RAM of the pipeline. The engine then spanned the band (10% to 90%
of its cells from X26 to X109), and one register of its reader reached
130 assembler LUTs over 63 tiles in 11.00 ns (seed 1 at a4c9d38). With
its RAMs together the engine keeps to X24 to X64, the placer moves the
context RAM next to it, and its worst slack on seeds 1 to 4 rose from
0.65, 0.28, 0.72 and -0.14 ns to 1.42, 0.32, 0.93 and 0.73 ns (run record
of a4c9d38 with the store RAM region).

The script stops the run when a region is over its limit or when a name
prefix matches no cell.

Reset plan
----------

Each clock domain has a separate reset, asserted asynchronously and released
synchronously in its clock by ``reset_sync``. The table gives what a
reset of one domain alone does.

The core reset is released through two ``reset_sync`` stages and a third
stage in ``reset_tree``, which holds one flip-flop per unit (receive link,
coalescer, write scheduler, transmit link and control block). Every copy
is asserted asynchronously with the request and released on the same
``core_clk`` edge, three edges after the request ends, as with a single
three-stage synchronizer, so the copies add no reset latency. The copy of
the control block is the net ``core_rst`` that the testbench watches.
The copy of the coalescer drives 11,000 to 12,000 reset pins, so it reaches
them through a DCCA on a global network (``core_rst_core``) rather than
through fabric routing. Its routed delay counts against the ``core_clk``
period like any other register input. The two receive credit pin
registers take the board reset alone, through their own ``reset_sync`` in
``core_clk``, because the ASIC counts every edge of a pin as a credit and
a core reset alone must leave their levels.
Only valid bits, pointers, counters and state take the core reset.
Payload registers (addresses, write data, event fields and queue numbers
beside a valid bit) are not reset. Their readers qualify them with the
valid bit beside them, and the four-state Icarus runs check that no
unknown value reaches a control output after reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - Domain
     - Asserted by
     - Clears
     - Keeps
   * - receive (``rx_eclk``, ``rx_clk``)
     - board reset, core reset, clock loss, loss of frame lock, training
       timeout, ``CONTROL[8]``, ``CONTROL[0]`` low
     - lane delays (DELAYF reloaded with LOADN), whole-UI delays, frame
       alignment and lock, CRC and sequence check state, the private write
       pointer of the FIFO, which reloads from the published one
     - FIFO contents, published frame pointer, next expected number,
       replay tag and epoch
   * - transmit (``tx_eclk``, ``tx_clk``)
     - board reset, core reset, PLL lock lost, host bridge state leaving
       UP or a new epoch, ``CONTROL[9]``, ``CONTROL[1]`` low
     - gearbox, read side of the unit FIFO, PRBS generator, and in
       ``core_clk`` the write side of the unit FIFO and the send pointer,
       which is rewound to the oldest unacknowledged frame
     - replay buffer with every unacknowledged frame, sequence numbers,
       acknowledged number
   * - ``hb_clk``
     - board reset, core reset
     - status word shift register and its side of the word handshake
     - nothing (``core_clk`` keeps the last good word)
   * - ``core_clk``
     - board reset, PLL lock lost
     - live state of all queues (the reset epoch of the queue
       configuration steps, so no queue carries the live tag), coalescer
       pipeline and store engine,
       store free list, scheduler, pending writebacks, replay pointers,
       credit counts, ``CONTROL`` to its reset value, the receive wait
       number of ``LINK_HOLD``, the global counters, the error log with its
       lost count, the queue counters by a clear that follows the reset,
       the timeout scan and issuer, and every interrupt vector with its
       waiting message. It also resets the receive and transmit domains
       with what they keep.
     - RAM contents, which are not trusted (a queue is used only after an
       init), and all ``ctrl_clk`` state
   * - ``ctrl_clk``
     - board reset, PLL lock lost
     - CPU, QSPI target, bus arbitration, the ``ctrl_clk`` side of the
       register bridge, status word driver, the CPU registers
       (``CPU_CONTROL`` to its reset value, ``FW_STATUS``,
       ``TEARDOWN_REQUEST``, ``CPU_HALT_PC``, ``FW_HEARTBEAT``)
     - all ``core_clk`` and link state, ``CONTROL`` included. The
       receive link goes on, and no status word is sent until the link
       state has crossed into ``ctrl_clk`` again, so the ASIC never sees a
       false DOWN. The program and data memories of the CPU.
   * - CPU (``ctrl_clk``)
     - control reset, ``CPU_CONTROL[0]`` low
     - program counter, state and halt of the CPU, its bus request (an
       access already granted completes and its acknowledge is dropped)
     - registers ``x1`` to ``x31``, program and data memories, the CPU
       registers of the Interface and all other state. The link hooks are
       not active while the CPU is held.

The queue counters sit in four banks of block RAM, which a reset cannot
clear. Each bank therefore clears itself after a core reset, writing one
queue per core cycle from queue 0 up, and a queue counter read or
increment is ordered against that clear as the Interface, section Queue
counters, states. An increment of a queue that is not yet clear waits in
the bank's backlog of 16 increments, which would overflow if more than 15
waited. That cannot happen because every increment comes from a record,
accepted or rejected, and no record arrives before the receive link is UP
again. The clear takes 2,048 core cycles (27.3 us) after the reset ends,
and the steps below, counted from the state machines of the receive link,
come first in every case.

.. list-table::
   :header-rows: 1

   * - Step after the core reset ends
     - Shortest time
   * - DOWN: the clock detector starts at its loss limit, then 75 steady
       core cycles
     - 1.01 us
   * - edge clock and divider restart (32 core cycles)
     - 0.43 us
   * - tap sweep: 128 taps of at least 28 ``rx_clk`` cycles (25 sequencer
       steps and 3 cycles while the tap reaches the lanes)
     - 28.67 us
   * - centres chosen, 5 cycles for each of 17 lanes
     - 0.68 us
   * - ALIGN: lock on 4 frames
     - 0.26 us
   * - total
     - 31.05 us

The margin is therefore at least 3.7 us before the moves to the centres,
the deskew, the credits and the first frame are counted, and the training
does not get shorter with any board or ASIC. With the link hooks active the
firmware check adds about 17 us. In ``counters_after_core_reset`` (37a5a3f,
``make -C tb``, hooks active) the link is UP again 58.8 us after the core
reset was requested, so the clear is not a hazard and is left as it is. A change that shortens the
sweep below 25 us must also shorten the clear or hold records until it
has ended.

A core reset takes the receive and transmit domains with it, and their
kept state too, because the records in the FIFO and the frames in the
replay buffer belong to queue state that the core reset has cleared. All
queues are then disabled, and the board controller configures the queues
again. The ASIC must be reset with it.

No port accepts a transfer while the logic behind it is in reset:

* The receive link publishes no frame while its domain is in reset, and
  the status word shows DOWN or TRAIN. A core reset stops the status words
  as soon as it is asserted, because it clears the published count before
  the new link state can cross into ``ctrl_clk``, and the words resume
  with the first state word after the reset.
* Each stream in ``core_clk`` holds ``ready`` low and ``valid`` low during
  a core reset, and the credit pins do not toggle.
* The transmit lanes send idle units while the transmit domain is in
  reset.
* During a core reset the register bridge holds a request on its
  ``ctrl_clk`` side and issues it once the reset has ended. A QSPI read
  whose data is due before then returns zero.
* During a control reset the QSPI target ignores ``qspi_sck`` and leaves
  ``qspi_io`` undriven, and a transfer cut by the reset is dropped.
* The CPU raises no register request while it is in reset.
* Transmit status words are ignored while ``hb_clk`` is in reset.

The first cycle after a reset ends is an ordinary cycle. A register access
issued in the first core cycle after a core reset is acknowledged within 16
cycles, a record offered then is taken as soon as ``rec_ready`` allows, and
a QSPI transfer may start in the first ``ctrl_clk`` cycle after a control
reset. The CPU's own reset ends one ``ctrl_clk`` cycle after a control
reset ends, or one cycle after a write of ``CPU_CONTROL[0]`` as 1 takes
effect. The CPU fetches from address 0 in its first cycle out of reset, and
the start-up code raises its register request (a write of ``FW_STATUS``)
in its ninth cycle.

The testbench (``reset_each_domain``) resets each domain alone in
mid-traffic and makes an access in the first cycle after the reset ends.
At each boundary it drives and samples a port with that port's own clock
or its phase. The ASIC model drives the receive lanes from the forwarded
clock it sends and samples the status channel on ``rx_stat_clk``. The host
bridge model samples the transmit lanes on ``tx_clk_p`` and drives its
status channel with ``hb_stat_clk``. A unit testbench of a word-clock block
clocks it from the CLKDIVF output of its edge clock model, not from an
independent 125 MHz clock.

Recovery after an ASIC reset
----------------------------

The ASIC may reset at any time. The link must be retrained and traffic
resumed within 1 ms, with nothing lost or doubled. The receive link runs
the steps below in hardware, and the firmware checks the lane eyes before
the link leaves TRAIN (see Control CPU).

A heartbeat flip-flop in ``rx_clk`` toggles every 4 cycles (32 ns). In
``core_clk`` its synchronized value normally changes every 2 to 3 cycles.
When it has not changed for 32 core cycles (427 ns) the clock is declared
lost. The declaration comes at most 32 ns + 427 ns + 27 ns of synchronizer,
0.49 us, after the last forwarded clock edge. The receive domain is then
held in reset, ``RX_CLOCK_LOSSES`` counts, and event ``0x07`` is logged.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - clock loss declared
     - 0.5 us
   * - ASIC restart until its forwarded clock runs again (assumed)
     - 500 us
   * - clock present for 75 core cycles before it is trusted
     - 1 us
   * - ECLKSYNCB stop, CLKDIVF reset and release (32 core cycles)
     - 0.4 us
   * - state TRAIN: sweep, moves to the centres and deskew (measured)
     - 36.5 us
   * - state TRAIN: firmware eye check and release (measured)
     - 17 us
   * - state ALIGN: frame alignment and lock on 4 frames (measured)
     - 0.9 to 4.7 us
   * - state UP, two status words of the new epoch before the first credit
     - 0.5 us
   * - ASIC resumes from the next expected number (assumed)
     - 1 us
   * - total
     - 562 us

The measured rows come from the receive link unit testbench
(``tb/unit/rx``, Verilator and Icarus). It stops the forwarded clock for
2 us at eight positions of a frame (UI 0, 5, 10, 15, 16, 21, 26 and 31),
and the link is UP again 3,076 to 3,377 core cycles (41 to 45 us) after
the clock stopped, with each frame accepted once. That testbench holds
the link hooks off. The firmware row comes from the top-level run given
in Control CPU, Firmware timing. With the firmware in the loop,
``recovery_asic_reset`` measures 77.37 us from the clock stop to traffic
(``make -C tb full``, 556cad7).

The device's share is about 62 us with the firmware check, so the ASIC
may take up to about 0.94 ms to bring its clock back. Nothing is lost or doubled on the device
side, because a frame is accepted whole or not at all, the published FIFO
pointer and the next expected number survive the receive reset, and the
ASIC resends from that number. Frames it resends that had already been
accepted are discarded as duplicates. This relies on the ASIC keeping its
unacknowledged frames and its sequence state through its reset (assumed).
The credit counts start again from zero on both sides, and every frame that
the ASIC resends in the new epoch spends a new credit, as the Interface
section Credits states.

.. include:: spec/cpu.rst

Figures checked against each other
----------------------------------

Where two figures of the requirements disagree, the external one is kept
and the arithmetic is recorded here.

.. list-table::
   :header-rows: 1

   * - Figures
     - Arithmetic
     - Outcome
   * - 12.5 M lines of 76 framed bytes, 950 MB/s
     - a line frame is 17 units of 36 bits, 612 bits, 76.5 bytes, and
       76.5 x 12.5 M = 956.25 MB/s
     - The rate of 12.5 M lines/s and the 1.125 GB/s link are kept. Lines
       load the output to 85.0% (956.25 MB/s), not 84.4% (950 MB/s).
   * - output of 1.125 GB/s
     - 18 lanes x 500 Mb/s = 9 Gb/s = 1.125 GB/s
     - consistent
   * - 147 RAMs, 71%
     - 147 / 208 EBR of the LFE5U-85F = 70.7%
     - consistent
   * - 42,000 LUTs
     - sum of the unit estimates = 42,000, about half of the device's 84 K
     - consistent
   * - core at 75 MHz, 1.2 times peak input, so that the FIFO drains
     - 75 / 62.5 = 1.2 at one cycle per record, but patterns with early
       records need up to 1.5 cycles, 50 M records/s
     - the FIFO drains after a burst only while the input is below 50 M
       records/s, and the frame credits bound the backlog to 8 frames
   * - RAM sizes
     - contexts 2,048 x 144 = 16 EBR, lines 2,048 x 576 = 64 EBR, store
       1,024 x 144 = 8 EBR, replay 512 x 17 x 36 = 17 EBR, receive FIFO
       128 x 576 = 4 EBR
     - consistent with the estimates
   * - 50 M records/s sustained, and 2 us for a record that completes a
       line
     - Q queues that each receive one record in turn complete Q lines in
       Q records every fourth round. The last of those lines leaves no
       sooner than Q x 68 ns after the first completing record arrives,
       so the round must last Q x 68 - 2,000 ns, and the other 3Q + 1
       records take 16 ns each at the link's peak. The rate is at most
       4Q / (Q x 68 - 2,000 + (3Q + 1) x 16) records per ns, 39.8 M
       records/s for 128 queues (see Rate on spread traffic), and 50 M
       records/s is possible up to 55 queues (45 with the writeback
       share).
     - The latency limit is kept. A round-robin spread over more than 45
       queues runs below 50 M records/s, and random spread is the case
       that shows the rate over many queues.

Resources
---------

The table sets the resources of each unit beside its estimate in the
requirements. A LUT site is one LUT4, and a carry cell (CCU2C) takes two
and a 16x4 distributed RAM cell four. The record check, the queue contexts
and the line coalescer form one unit (``coalescer_core``), so their three
estimates are added. The figures are from ``make resources`` at 7a1e85f,
a synthesis that keeps the hierarchy and therefore optimizes less across
unit boundaries than ``make synth``.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT sites
     - Estimate
     - EBR
     - Estimate
     - Flip-flops
   * - receive link
     - 5,655
     - 4,500
     - 4
     - 4
     - 3,273
   * - record check, queue contexts, line coalescer
     - 20,669
     - 19,500
     - 114
     - 92
     - 18,782
   * - timeout flush, interrupt vectors
     - 1,035
     - 4,000
     - 8
     - 6
     - 887
   * - write scheduler
     - 982
     - 3,500
     - 4
     - 4
     - 1,871
   * - transmit link
     - 3,388
     - 3,500
     - 17
     - 17
     - 1,393
   * - register bus, QSPI port, counters, error log
     - 3,248
     - 4,500
     - 19
     - 16
     - 2,256
   * - control CPU
     - 1,437
     - 2,500
     - 8
     - 8
     - 423
   * - top level and reset tree
     - 67
     -
     - 0
     -
     - 13
   * - total
     - 36,481
     - 42,000
     - 174
     - 147
     - 28,898

The block RAMs exceed the estimate by 27, and 174 of the device's 208 are
used (83.7%). Inside the coalescer the pipeline takes 80 EBR (line and
context RAMs), the store engine 16, of which the store data takes 8, and
the queue configuration 18, which the estimate does not count. The error
log adds 3 EBR to the 16 of the queue counters. No multiplier is used.

Protocol models
---------------

.. include:: spec/link_model.rst

.. include:: spec/coalescer_model.rst
