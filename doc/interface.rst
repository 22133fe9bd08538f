Interface
=========

The ebony-cqe device sits between the datapath ASIC and the host bridge of
the NIC card. It receives 16-byte completion records from the ASIC on the
receive link, writes them as 16-byte entries into 64-byte lines of 2,048
host rings, and sends the lines, index writebacks and interrupt messages to
the host bridge on the transmit link. The board controller configures the
device and reads its counters and error log over a QSPI target port.

This document gives what is seen at the pins and registers. The
derivations of the rates, budgets and depths are in the Specification.

Pins
----

Every pin has its I/O standard in ``constraints/ebony_cqe.lpf``. An LVDS
pair appears in the RTL as its true (``_p``) port alone, and the complement
pin is placed with it by the I/O standard. The ball of
each pin and the check of each ball against the device database are in the
Specification, section Pin and bank plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bank
     - Standard
     - Function
   * - ``rx_clk_p/n``
     - in
     - 6
     - LVDS, 100 ohm
     - forwarded 250 MHz DDR clock from the ASIC, edge aligned with data
   * - ``rx_data_p/n[15:0]``
     - in
     - 6
     - LVDS, 100 ohm
     - receive data lanes, 500 Mb/s
   * - ``rx_frame_p/n``
     - in
     - 6
     - LVDS, 100 ohm
     - receive frame lane, 500 Mb/s
   * - ``tx_clk_p/n``
     - out
     - 3
     - LVDS
     - forwarded 250 MHz DDR clock to the host bridge, centred in the data eye
   * - ``tx_data_p/n[17:0]``
     - out
     - 3, 2
     - LVDS
     - transmit data lanes, 500 Mb/s
   * - ``tx_frame_p/n``
     - out
     - 3
     - LVDS
     - transmit frame lane, 500 Mb/s
   * - ``osc_clk``
     - in
     - 3
     - LVCMOS25
     - 25 MHz board oscillator
   * - ``board_rst_n``
     - in
     - 1
     - LVCMOS33
     - board reset, active low, asynchronous
   * - ``qspi_sck``
     - in
     - 0
     - LVCMOS33
     - QSPI clock, up to 12.5 MHz
   * - ``qspi_cs_n``
     - in
     - 0
     - LVCMOS33
     - QSPI select, active low
   * - ``qspi_io[3:0]``
     - inout
     - 0
     - LVCMOS33
     - QSPI data
   * - ``rx_credit_frame``
     - out
     - 1
     - LVCMOS33
     - receive frame credit, one toggle per credit
   * - ``rx_credit_early``
     - out
     - 1
     - LVCMOS33
     - receive early credit, one toggle per credit
   * - ``tx_credit``
     - in
     - 1
     - LVCMOS33
     - transmit frame credit from the host bridge, one toggle per credit
   * - ``rx_stat_clk``
     - out
     - 1
     - LVCMOS33
     - receive status channel clock, 50 MHz
   * - ``rx_stat_strobe``
     - out
     - 1
     - LVCMOS33
     - receive status word start
   * - ``rx_stat_data[3:0]``
     - out
     - 1
     - LVCMOS33
     - receive status word nibbles
   * - ``hb_stat_clk``
     - in
     - 0
     - LVCMOS33
     - transmit status channel clock from the host bridge, up to 50 MHz
   * - ``hb_stat_strobe``
     - in
     - 0
     - LVCMOS33
     - transmit status word start
   * - ``hb_stat_data[3:0]``
     - in
     - 0
     - LVCMOS33
     - transmit status word nibbles

Completion record
-----------------

The ASIC sends one 128-bit record per completion. Bit 127 is the most
significant bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:117
     - ``queue``
     - queue number, 0 to 2,047
   * - 116:112
     - reserved
     - sent as zero, ignored
   * - 111:96
     - ``index``
     - ring index with its lap bit, modulo twice the ring size
   * - 95:88
     - ``status``
     - completion status, copied to the entry
   * - 87:0
     - ``fields``
     - entry fields, copied to the entry

For a ring of 2^k entries (k from 6 to 15), ``index[k-1:0]`` is the ring
position and ``index[k]`` is the lap bit. Bits of ``index`` above bit k must
be zero.

The device rejects a record as stale (``0x01``) when its index is one ring
or more ahead of the first index of its queue's open line. The ASIC must
therefore send a record only while its index is less than one ring ahead
of the first index of the lowest line of its queue that holds an index not
yet sent. A consumer index inside that line frees none of its positions.
The open line can stay behind that line while complete lines wait for
their stored records (see Ordering), so a record close to one ring ahead
can still be rejected.

Completion entry
----------------

The device writes one 128-bit entry per accepted record into the host ring,
at byte offset ``16 * index[k-1:0]`` from the ring base.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127
     - ``phase``
     - inverse of the record's lap bit
   * - 126:123
     - reserved
     - zero
   * - 122:112
     - ``queue``
     - queue number
   * - 111:96
     - ``position``
     - ring position, ``index[k-1:0]``, upper bits zero
   * - 95:88
     - ``status``
     - completion status
   * - 87:0
     - ``fields``
     - entry fields

Host memory of a new ring is zero, so entries of lap 0 carry phase 1 and the
driver stops at the first entry whose phase is 0. An empty slot of a line
that leaves before it is full is written as all zeros except the phase bit,
which holds the previous lap's phase (the record lap bit of the line's own
lap). The driver therefore stops at an empty slot in every lap.

Four consecutive ring positions ``4n`` to ``4n+3`` form line ``n`` of the
ring. Slot ``s`` of a line is position ``4n+s`` and takes bits
``128*s+127:128*s`` of the 512-bit line payload.

Receive link
------------

Lanes and frames
~~~~~~~~~~~~~~~~

The receive link runs 17 LVDS lanes (16 data, one frame) at 500 Mb/s with a
forwarded 250 MHz DDR clock. Every 32 unit intervals (UI) form one frame of
64 ns. Frames follow each other without gaps once the link is up, so the
ASIC fills idle time with idle frames.

A frame carries four record slots on the data lanes and a 32-bit header on
the frame lane. Slot ``s`` occupies UI ``8s`` to ``8s+7``. In UI ``8s+k``
(``k`` from 0 to 7) data lane ``l`` carries bit ``112 - 16k + l`` of the
slot's record, so the most significant halfword goes first. The frame lane
carries header bit ``31 - u`` in UI ``u``.

.. list-table:: Receive frame header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - ``start``
     - start pattern, ``1011``
   * - 27:26
     - ``type``
     - ``00`` idle, ``01`` data, ``10`` training, ``11`` reserved
   * - 25
     - ``in_order``
     - data frame holds only in-order records
   * - 24:21
     - ``valid``
     - slot valid mask, bit ``21+s`` for slot ``s``
   * - 20:16
     - ``seq``
     - frame sequence number, modulo 32
   * - 15:0
     - ``crc``
     - CRC-16 of the frame

The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 (``0x1021``), an
initial value of ``0xFFFF``, no reflection and no final inversion. It covers
header bits 31:16 (bit 31 first) followed by the records of slots 0 to 3,
each from bit 127 down to bit 0, 528 bits in all. Slots whose valid bit is
clear are covered as sent.

A data frame has at least one valid slot. Only data frames use sequence
numbers. Idle and training frames carry the number of the next data frame
that the ASIC will send, and that field is not checked. The slots of an idle
frame are sent as zero.

A record is in order when its index is the lowest index of its queue that
the ASIC has not yet sent at the moment it is sent. The ASIC sets
``in_order`` only on frames whose valid records are all in order.

Training pattern
~~~~~~~~~~~~~~~~

After its reset, and while the receive status word shows state TRAIN, the
ASIC sends PRBS-7 (x^7 + x^6 + 1, seed ``1111111``) on all 17 lanes, the
same bit on every lane in the same UI at its pins. While the state is
ALIGN it sends idle frames. While the state is UP it sends data and idle
frames, and every ``TRAIN_INTERVAL`` frames a burst of ``TRAIN_BURST``
training frames. The data lanes of a training frame carry ``0x8A18207F``,
the first 32 bits of PRBS-7 beginning with the seed's own seven ones, bit 0
in UI 0. The Specification derives both burst figures.

Link states
~~~~~~~~~~~

The receive status word carries the state of the link. The device moves
through the states on its own, and the ASIC follows them.

.. list-table::
   :header-rows: 1

   * - State
     - The device
     - The ASIC sends
   * - DOWN
     - waits until ``CONTROL[0]`` is set and the forwarded clock has run
       for 75 core cycles (1 us), then restarts its edge clock and divider
     - anything, because the device does not read the lanes
   * - TRAIN
     - sweeps the lane delays, centres each lane and deskews the lanes by
       0 to 17 UI, then waits for a release while the link hooks are
       active (see Link hooks)
     - PRBS-7 on all 17 lanes
   * - ALIGN
     - searches the 32 bit positions of a frame and locks on 4 consecutive
       frames with a good start pattern and CRC
     - idle frames
   * - UP
     - accepts data frames and tracks the lane delays during training
       bursts
     - data, idle and training frames

The link falls back to DOWN and starts again when any of the following
happens:

* The forwarded clock stops for 32 core cycles (event ``0x07``).
* 8 consecutive frames in UP have a bad start pattern or CRC.
* TRAIN or ALIGN lasts 16,383 core cycles (218 us).
* ``CONTROL[8]`` is written as 1, ``CONTROL[0]`` is cleared, or a receive
  reject is written to ``LINK_HOLD``.

Frames that arrive during a tracking probe are dropped. If one of them was
not a good training frame, the device raises a replay request once the
probe has ended, so a burst cut short does not stall the link. The device
judges such a frame by the lanes that the probe leaves intact
(Specification, Tracking). A data frame whose slot 0 is not valid and
whose data lanes carry the training pattern can therefore pass for a
training frame while the frame lane is under probe.

Sequence numbers and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The device accepts a data frame with a good CRC whose ``seq`` equals the next
expected number, and then advances that number. It discards:

.. list-table::
   :header-rows: 1

   * - Frame
     - Outcome
   * - bad CRC, any type
     - discarded, replay request, ``RX_CRC_ERRORS`` counted
   * - good CRC, ``seq`` equal to next, receive FIFO full
     - discarded, replay request unless one for the same next number is
       already open, nothing counted
   * - good CRC, ``seq`` from next+1 to next+15
     - discarded as a gap, replay request unless one for the same next
       number is already open, ``RX_SEQ_GAPS`` counted
   * - good CRC, ``seq`` from next-16 to next-1
     - discarded as a duplicate, ``RX_DUPLICATES`` counted
   * - good CRC, type ``11``
     - discarded, logged as ``0x0F``

A replay request increments the replay tag of the receive status word. On a
new tag the ASIC resends, in order, every data frame from the next expected
number of that word. A resent frame keeps its sequence number. A bad frame
always raises a request. While a request is open and the next expected
number has not moved for 1 us (125 ``rx_clk`` cycles), the device raises it
again, because a status word lost to a bad check field can let the 2-bit tag
wrap back to the value that the ASIC last saw. The ASIC keeps at most 16
data frames unacknowledged, so the gap range of 15 and the duplicate range
of 16 classify every discarded frame.

Frame acceptance is atomic. The records of a frame enter the receive FIFO
under a private pointer, and a single ``rx_clk`` edge publishes the frame and
advances the next expected number. A frame is therefore accepted whole or
not at all, whatever edge the forwarded clock stops on, and both the
published pointer and the next expected number survive a reset of the
receive domain.

Status channel
~~~~~~~~~~~~~~

The device sends a 32-bit status word every eight cycles of ``rx_stat_clk``
(160 ns). ``rx_stat_strobe`` is high in the first cycle of a word, and
``rx_stat_data`` carries bits 31:28 in that cycle and the lower nibbles in
the cycles that follow. ``rx_stat_clk`` is ``ctrl_clk`` inverted, so the
strobe and data change on its falling edge and the ASIC samples them on
the rising edge. After a control reset the strobe stays low until the link
state has been read again, a few cycles, so that no word shows a state
that the link is not in. The transmit
status word from the host bridge has the same format and timing on the
``hb_stat_*`` pins, driven by the host bridge on the falling edge of
``hb_stat_clk``.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:23
     - ``next``
     - next expected frame sequence number (receive link: bits 27:23, upper
       bits zero)
   * - 22:21
     - ``replay_tag``
     - incremented by each replay request
   * - 20:18
     - ``state``
     - 0 DOWN, 1 TRAIN, 2 ALIGN, 3 UP, others reserved
   * - 17:16
     - ``epoch``
     - incremented each time the link enters UP
   * - 15:8
     - reserved
     - zero
   * - 7:0
     - ``check``
     - CRC-8 of bits 31:8, polynomial x^8 + x^2 + x + 1, initial value zero,
       bit 31 first

A word with a wrong check field is ignored by its receiver.

Credits
~~~~~~~

Each credit pin toggles once per credit, and the receiver counts every
change of level, rising or falling, after a two-stage synchronizer. The
sender must therefore hold each level for at least two cycles of the
receiver's sampling clock, so that each level is sampled at least once.
The device holds each level of a receive credit pin for at least four
``core_clk`` cycles (53 ns). Both receive credit pins keep their level
through a core reset and go low only with the board reset, so a core
reset alone gives the ASIC no edge. The host bridge must hold each level of
``tx_credit`` for at least two ``core_clk`` cycles (26.7 ns).

.. list-table::
   :header-rows: 1

   * - Pin
     - One toggle grants
     - Spent by
   * - ``rx_credit_frame``
     - one receive data frame
     - every new data frame
   * - ``rx_credit_early``
     - one receive general frame
     - every new data frame with ``in_order`` clear, in addition to a frame
       credit
   * - ``tx_credit``
     - one transmit frame of any type
     - every new transmit frame

A frame spends a credit the first time it is sent in an epoch, and a resend
within the same epoch spends none. At every link restart both ends clear both
counts: the credit sender on leaving UP, the credit receiver on its own reset,
on every status word with a state other than UP and on a word of a new epoch.
A new epoch seen while UP is a restart, never an error. After a restart every
frame, resent or new, spends a credit of the new epoch (a general frame also
an early credit). The credit sender grants nothing in a new epoch until two
status words of that epoch have been sent in full, so its first toggle reaches
a receiver that has already cleared its counts. It then grants from actual
free space. The device also holds frame credits back while the output work
that can stand ahead of a new record is near the latency bound
(Specification, Credits and latency, Grant rule). It grants up to two
while the reorder store works on far lines other than at its cached far
tails, or holds more than one far line with three records, and up to six
while it only adds records to far lines at those tails (Specification,
Far path charge). Credits granted at the second level stay with the ASIC
when other far work starts or the link goes quiet. On a quiet link the ASIC
therefore holds fewer frame credits than a limit of 8 when more than 17
lines have exactly three slots filled and either the reorder store has
held an entry within the last 255 core cycles or the open lines hold more
than 42 slots after the first of each line and more than 67 slots in all.
While a far line in the reorder store holds three records and the link
is quiet, it holds one frame credit, or two if no other line has three
slots filled, unless 8 frames have arrived since the far path last had
work or the credits were granted at the second level before the link went
quiet (Specification, Far path charge). A frame credit lasts from its grant until its frame has been
placed by the coalescer (``frame_done``), and an early credit until its
general frame has been placed (``frame_done_general``). General frames
still in the receive FIFO at a restart go on counting against the reorder
store.

A sender that leaves its own reset ignores status words until one shows
TRAIN, and treats the next UP word as a new epoch whose replay tag is its
reference, not a request.

Transmit link
-------------

Lanes and units
~~~~~~~~~~~~~~~

The transmit link runs 19 LVDS lanes (18 data, one frame) at 500 Mb/s with a
forwarded 250 MHz DDR clock. Frames are built from 36-bit units that take 2
UI each. In the first UI of a unit data lane ``l`` carries unit bit
``18 + l``, and in the second UI unit bit ``l``. The frame lane is high
during both UI of the first unit of each frame and low otherwise. Between
frames the device sends idle units (all data lanes low, frame lane low).

Frames
~~~~~~

A frame is a bit string that is cut into 36-bit units, most significant bit
first. Every frame begins with a 4-bit type and the 9-bit sequence number,
and ends with a CRC-32.

.. list-table:: Frame types
   :header-rows: 1

   * - Type
     - Frame
     - Units
   * - 1
     - line write
     - 17
   * - 2
     - index writeback
     - 4
   * - 3
     - interrupt message
     - 4

.. list-table:: Line write frame, 612 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 611:608
     - ``type``
     - 1
   * - 607:599
     - ``seq``
     - sequence number, modulo 512
   * - 598
     - ``partial``
     - line left on a timeout, teardown or flush with empty slots
   * - 597
     - ``poisoned``
     - line or store data had an uncorrectable error
   * - 596:590
     - reserved
     - zero
   * - 589:544
     - ``address``
     - host address bits 51:6 of the line
   * - 543:32
     - ``payload``
     - 64-byte line, slot 3 in bits 543:416 down to slot 0 in bits 159:32
   * - 31:0
     - ``crc``
     - CRC-32

.. list-table:: Index writeback frame, 144 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 143:140
     - ``type``
     - 2
   * - 139:131
     - ``seq``
     - sequence number
   * - 130:82
     - ``address``
     - host address bits 51:3 of the queue's writeback word
   * - 81:64
     - reserved
     - zero
   * - 63:32
     - ``value``
     - 32-bit word written to the host: bits 26:16 queue, bits 15:0 written
       index with its lap bit, others zero
   * - 31:0
     - ``crc``
     - CRC-32

.. list-table:: Interrupt message frame, 144 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 143:140
     - ``type``
     - 3
   * - 139:131
     - ``seq``
     - sequence number
   * - 130:123
     - ``vector``
     - interrupt vector, 0 to 255
   * - 122:112
     - ``queue``
     - queue of the last writeback that the vector counted before it
       raised the message
   * - 111:32
     - reserved
     - zero
   * - 31:0
     - ``crc``
     - CRC-32

The CRC-32 uses the polynomial ``0x04C11DB7``, an initial value of
``0xFFFFFFFF``, no reflection and no final inversion, over every bit of the
frame before the CRC field, most significant first.

Acknowledgement and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``next`` field of the transmit status word acknowledges every frame
before it. At most 511 frames are unacknowledged at once, so ``next`` is
never ambiguous. The device ignores a ``next`` that lies outside the range
from its current acknowledgement to the first frame that it has not yet
sent, and uses the other fields of that word.

On a new ``replay_tag`` the device resends, in the original order, every
unacknowledged frame from ``next`` onwards, and new frames wait until the
resend has caught up. If frames are outstanding and ``next`` has
not moved for ``TX_REPLAY_TIMER`` core cycles, the device resends in the
same way and counts ``TX_REPLAY_TIMEOUTS``. This recovers a frame whose start
marker was lost when no later frame exposes the gap.

The host bridge must raise replay requests by the rules that the device
follows on the receive link (Sequence numbers and replay), with a longer
repeat interval. Every bad frame raises a request. A gap, or a good frame
that the host bridge refuses, raises one unless a request for the same
``next`` is open. While a request is open and ``next`` has not moved for
2 us, the host bridge raises it again. Without the repeat, a resend whose
first frame is refused or loses its start marker raises no request,
because the request for that ``next`` is still open, and the frame waits
for the replay timer. A request can take up to 1.5 us to bring back the
first resent frame (Specification, Acknowledgement and replay timer), so
a slow host bridge that repeated after 1 us, as the device does on the
receive link, would start every resend twice.

After its reset, and while the transmit status word shows state TRAIN, the
device sends PRBS-7 on all 19 lanes as on the receive link. In state ALIGN it
sends idle units. In state UP it sends frames. A transmit-domain reset keeps
every unacknowledged frame, and the device resends all of them once the link
is UP again. While ``CONTROL[1]`` is clear the transmit domain is held in
reset, the data and frame lanes stay low and the forwarded clock keeps
running.

A transmit retrain (``CONTROL[9]``), or ``CONTROL[1]`` cleared and set
again, resets the device's side alone and does not make the host bridge
retrain. While the transmit status word still shows UP, the device resends
from the last ``next`` that it took as soon as its domain leaves reset, and
a frame that the reset cut short reaches the host bridge as a bad frame.
To retrain the lanes, you must restart the host bridge as well.

Ordering
--------

Lines of one queue do not always leave in ring order. A line that
completes from records held in the reorder store leaves at once, ahead of
lines below it in the ring that are still open. The host must therefore read
a ring only up to the index of the last writeback, or up to the first entry
whose phase it does not expect.

A line whose last record arrives while its other records wait in the
reorder store keeps the place of that record in the output order. Lines
that later records complete may be sent ahead of it while the store engine
builds its image, and none once the image is ready. A line completed
by a far record (8 lines or more ahead of the open line) leaves when the
store engine has placed that record.

The open line stays at every complete line that waits for its stored
records. Under out-of-order traffic at full rate it can therefore fall
several lines behind the lowest line that still lacks a record, and
records only a few lines out of ring order then also arrive as far
records. After a late record completes the open line ahead of a long run
of lines already written, the records of its queue that follow wait until
the store engine has moved the open line past the run.

The written index of a queue is the ring index, with its lap bit, up to
which every entry has been handed to the transmit link. An index writeback
carries the written index and never anything newer, and it is queued behind
the line frames that it covers, so no writeback reaches the host bridge
ahead of its entries, also during a replay. An interrupt message is raised
only after a writeback that it covers has been handed to the transmit
link, so it follows that writeback on the wire and at the bridge.

Resets
------

A core reset restarts the sequence numbers of both links at 0 and retires
all queues, so you must reset the ASIC and the host bridge with it and
configure the queues again. A reset of the receive or transmit domain alone
keeps the sequence numbers and the unacknowledged frames, and the link
restarts as described above. A core reset also returns every vector
register to its reset value and drops waiting interrupt messages and
timeouts.

A CPU reset alone (``CPU_CONTROL[0]`` cleared) restarts the firmware and
nothing else. While the CPU is held, the link hooks are not active, so the
links come up on their own. A register access that the CPU issued before
the reset is completed on the bus, a write included, and its answer is
dropped. A control reset also resets the CPU and clears ``CPU_CONTROL`` to
its reset value, ``FW_STATUS``, ``TEARDOWN_REQUEST``, ``CPU_HALT_PC`` and
``FW_HEARTBEAT``, so a pending teardown request must be written again. The
Specification, section Reset plan, lists what each reset clears and keeps.

QSPI port
---------

The QSPI port is a target in SPI mode 0 with all phases on four lines. The
board controller drives ``qspi_io`` on the falling edge of ``qspi_sck`` and
the device samples on the rising edge. Bits go most significant nibble
first.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Sequence after ``qspi_cs_n`` falls
   * - write register
     - ``0x02``
     - command (2 clocks), address (6 clocks), data (8 clocks)
   * - read register
     - ``0x0B``
     - command (2 clocks), address (6 clocks), 8 dummy clocks, data (8
       clocks, driven by the device on falling edges)

Addresses are byte addresses of 32-bit registers and must be 4-byte
aligned. A read of an unmapped address returns zero. A write to an unmapped
or read-only address is ignored. ``qspi_cs_n`` must stay high for at least
four ``ctrl_clk`` cycles (80 ns) between transactions.

Control CPU
-----------

An RV32I CPU in ``ctrl_clk`` runs the firmware that brings the links up,
checks the receive eyes after every training and tears queues down on
request. It is little-endian and implements the RV32I base instruction set
without the ``Zicsr`` and ``Zifencei`` extensions. The CPU starts at
address 0 after a control reset and after a CPU reset alone.

.. list-table:: Memory map of the CPU
   :header-rows: 1

   * - Address
     - Contents
     - Access
   * - ``0x0000_0000`` to ``0x0000_1FFF``
     - program memory, 8 KB, loaded with the firmware image in the
       bitstream
     - fetch, loads of any width
   * - ``0x0001_0000`` to ``0x0001_0FFF``
     - data memory, 4 KB
     - loads and stores of any width
   * - ``0x8000_0000`` to ``0x80FF_FFFF``
     - register window, the register of byte address ``A`` at
       ``0x8000_0000 + A``
     - ``LW`` and ``SW`` only

The data memory is zero after configuration and keeps its contents
through every reset, so the start-up code must set whatever it reads. The
registers ``x1`` to ``x31`` are not cleared by a reset either. A register
access stalls the CPU until the register bus acknowledges it, and an
unmapped register reads 0 as it does over QSPI. ``FENCE`` is a no-op.

The CPU halts on the instructions and accesses below. A halted CPU makes
no further access, and the halting instruction has no effect, so a store
that halts writes nothing. ``CPU_CONTROL[8]`` reads 1, ``CPU_CONTROL[15:12]``
gives the cause and ``CPU_HALT_PC`` the address of the instruction. Only a
CPU reset or a control reset restarts it. When two causes apply to one
instruction, the lower cause number is reported.

.. list-table:: Halt causes
   :header-rows: 1

   * - Cause
     - Halts on
   * - 1
     - ``ECALL``
   * - 2
     - ``EBREAK``
   * - 3
     - an illegal instruction: any encoding outside RV32I, the ``Zicsr``
       and ``Zifencei`` instructions included
   * - 4
     - a jump, or a taken branch, whose target is not a multiple of 4
   * - 5
     - a halfword load or store at an odd address, or a word load or store
       at an address that is not a multiple of 4
   * - 6
     - a load or store outside the memory map, a store to program memory,
       a byte or halfword access to the register window, or a fetch outside
       program memory (``CPU_HALT_PC`` then holds the fetch address, and
       the jump that led there has taken effect)

Register bus sharing
~~~~~~~~~~~~~~~~~~~~

The QSPI port and the CPU share the register bus, one access at a time,
and when both ask for it in the same ``ctrl_clk`` cycle, the QSPI access
goes first. The CPU is granted the bus only while the QSPI transaction has
made its access or is at least eight rising edges of ``qspi_sck`` from it.
That is before the first rising edge after ``qspi_cs_n`` falls, from the
second to the eighth edge of a write, and after the access, which a read
makes at its eighth edge and a write at its sixteenth. A QSPI access
therefore never waits for an access of the firmware. While ``qspi_sck``
runs, a CPU access waits at most 14 of its periods and 1.62 us
(Specification, Control CPU, Register bus). When both write one register,
the later write stays. A CPU write that asks before the ninth edge of a
QSPI write comes first. One that asks 60 ns or more after that edge, or
while the QSPI write is pending, comes after it. In between, the order is
free.
``CPU_CONTROL``, ``FW_STATUS``, ``TEARDOWN_REQUEST``, ``CPU_HALT_PC`` and
``FW_HEARTBEAT`` are held in ``ctrl_clk`` and answer also during a core
reset. Every other register goes through the bridge to ``core_clk``.

Firmware
~~~~~~~~

The firmware runs one loop. Each pass serves the link hooks, then a
pending teardown, and then writes ``FW_HEARTBEAT`` and ``FW_STATUS``.

.. list-table:: ``FW_STATUS`` as the firmware writes it
   :header-rows: 1

   * - Bits
     - Field, each a count since the CPU last started that wraps at 256
   * - [7:0]
     - receive releases
   * - [15:8]
     - receive rejects
   * - [23:16]
     - transmit starts
   * - [31:24]
     - teardowns finished

``FW_HEARTBEAT`` counts the passes of the loop. A receive training is
released when every lane of ``LANE_STATUS`` shows an eye ([31] set) of at
least 32 taps, and rejected otherwise. After three rejects in a row the
firmware releases the next training whatever its eyes, so a marginal board
still comes up and the reject count shows it.

To tear down queue ``q``, write ``TEARDOWN_REQUEST`` with ``q`` and [31]
set, then wait until [31] reads 0. The firmware runs the teardown of
``Q_CONTROL[8]`` (see Queue configuration) and clears [31] when
``Q_CONTROL[8]`` of the queue reads 0. Write a new request only while [31]
reads 0, and leave the queue's registers alone while its request is
pending. A request for a queue that is not enabled is cleared without a
teardown.

Link hooks
~~~~~~~~~~

The hooks are active while ``CPU_CONTROL[0]`` and ``CPU_CONTROL[1]`` are
set and the CPU has not halted. While they are active, the receive link
waits in TRAIN after deskew until it is released, and the transmit domain
stays in reset after a core reset, after ``CONTROL[1]`` is set and after
the PLL locks again, until it is started. A retrain on a host bridge
restart or ``CONTROL[9]`` does not wait. While the hooks are not active,
the links come up on their own. Either master may write ``LINK_HOLD``.

.. list-table:: ``LINK_HOLD``
   :header-rows: 1

   * - Bits
     - Access
     - Field
   * - [0]
     - RO
     - receive waiting: the lanes are deskewed and the link waits in
       TRAIN
   * - [7:4]
     - RO
     - receive wait number, counting the waits since the core reset
       (modulo 16)
   * - [8]
     - RO
     - transmit waiting: the transmit domain is held in reset for a start
   * - [16]
     - W
     - receive release: the link moves to ALIGN
   * - [17]
     - W
     - receive reject: the link restarts its training as on ``CONTROL[8]``
   * - [24]
     - W
     - transmit start: the transmit domain leaves reset
   * - [31]
     - RO
     - hooks active

A release or a reject is taken only while [0] reads 1 and the written
[7:4] equals the wait number, so a write meant for an earlier wait is
ignored. A write with both [16] and [17] set is a reject. A start is taken
only while [8] reads 1. The receive timeout of
TRAIN (see Link states) goes on while the link waits, so a release must
come within about 180 us of the start of TRAIN.

Registers
---------

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x000000``
     - ``DEVICE_ID``
     - RO
     - ``0xEBC0_0001``
   * - ``0x000004``
     - ``CONTROL``
     - RW
     - [0] receive link enable, [1] transmit link enable, [2] record
       acceptance enable, [8] receive retrain and [9] transmit retrain
       (write 1, read 0), reset value ``0x00000007``. [9] restarts the
       device's side alone (see Acknowledgement and replay).
   * - ``0x000008``
     - ``LINK_STATUS``
     - RO
     - [2:0] receive state, [6:4] transmit state as the host bridge last
       reported it, [12:8] receive next expected number, [24:16] sequence
       number that the next transmit frame will get
   * - ``0x00000C``
     - ``RX_CREDIT_LIMIT``
     - RW
     - [4:0] frame credits, [12:8] early credits, reset value in the
       Specification. Each field reads back as written, 0 to 31, and is
       not clamped. The device grants frame credits up to the limit while
       the grant rule of the Specification allows, so the latency bound
       holds at any limit. On a quiet link with no open line filled the
       ASIC holds the whole limit, or 24 frame credits for a limit above
       24, since the rule charges 17 units a frame against 423. You must
       not set a frame credit limit above 15, because the sequence window
       (see Sequence numbers and replay) then no longer covers every frame
       that the credits let the ASIC send. An ASIC that keeps at most 16
       frames unacknowledged sends no frame beyond next + 15 and leaves
       the extra credits unspent. A frame that arrives with ``seq`` equal
       to next + 16 reads as next - 16 and is discarded as a duplicate. A
       lower limit takes effect as the credits already granted are spent.
   * - ``0x000010``
     - ``TX_REPLAY_TIMER``
     - RW
     - [19:0] core cycles without acknowledgement progress before a
       resend, 0 turns the timer off
   * - ``0x000014``
     - ``STORE_STATUS``
     - RO
     - [10:0] reorder store entries in use, [26:16] highest use since the
       last read, which a read restarts from the current use
   * - ``0x000018``
     - ``TX_OUTSTANDING``
     - RO
     - [9:0] transmit frames numbered and not yet acknowledged, sent or
       not
   * - ``0x000020``
     - ``RX_CRC_ERRORS``
     - RO
     - count
   * - ``0x000024``
     - ``RX_SEQ_GAPS``
     - RO
     - count
   * - ``0x000028``
     - ``RX_DUPLICATES``
     - RO
     - count
   * - ``0x00002C``
     - ``RX_CLOCK_LOSSES``
     - RO
     - count
   * - ``0x000030``
     - ``TX_REJECTIONS``
     - RO
     - count of new replay tags
   * - ``0x000034``
     - ``TX_REPLAY_TIMEOUTS``
     - RO
     - count
   * - ``0x000038``
     - ``ECC_CORRECTED``
     - RO
     - count of corrected single-bit errors, line and store RAMs
   * - ``0x00003C``
     - ``ECC_UNCORRECTABLE``
     - RO
     - count of double-bit errors
   * - ``0x000040``
     - ``RECORDS_REJECTED``
     - RO
     - count of records not accepted
   * - ``0x000044``
     - ``ERROR_LOG_LOST``
     - RO
     - count of error log entries lost because the log or an event queue
       in front of it was full
   * - ``0x000050``
     - ``CPU_CONTROL``
     - RW
     - [0] CPU run, [1] link hooks enable, reset value ``0x00000003``.
       [8] halted and [15:12] halt cause are read-only (see Control CPU).
       Writing [0] as 0 holds the CPU in its own reset, and writing it as 1
       again starts the CPU at address 0.
   * - ``0x000054``
     - ``FW_STATUS``
     - RW
     - written by the firmware, see Firmware, reset value 0
   * - ``0x000058``
     - ``TEARDOWN_REQUEST``
     - RW
     - [10:0] queue, [31] request, reset value 0. You write the queue
       with [31] set, and the firmware clears [31] when the teardown has
       finished.
   * - ``0x00005C``
     - ``LINK_HOLD``
     - RW
     - hooks that hold the link bring-up for the firmware, see Link hooks
   * - ``0x000060``
     - ``CPU_HALT_PC``
     - RO
     - address of the instruction that halted the CPU, 0 until the first
       halt after a control reset
   * - ``0x000064``
     - ``FW_HEARTBEAT``
     - RW
     - written by the firmware, see Firmware, reset value 0
   * - ``0x000070``
     - ``TIMEOUT_FLUSHES``
     - RO
     - count of timeout flushes taken by the line coalescer, also of
       one that sends nothing because its queue was armed before a core
       reset and has not been started since
   * - ``0x000074``
     - ``INTERRUPT_MESSAGES``
     - RO
     - count of interrupt messages taken by the write scheduler
   * - ``0x000078``
     - ``TIMEOUT_STATUS``
     - RO
     - [10:0] queue of the last timeout flush, [16] the flush issuer
       holds a due queue (waiting for the 1 us spacing, its grant or the
       coalescer), [17] the scan waits for the flush issuer
   * - ``0x00007C``
     - reserved
     - RO
     - zero
   * - ``0x000080``
     - ``ERROR_LOG_STATUS``
     - RO
     - [9:0] entries held, [31] entries lost since the last pop
   * - ``0x000084``
     - ``ERROR_LOG_POP``
     - WO
     - write any value to remove the oldest entry
   * - ``0x000088`` to ``0x000094``
     - ``ERROR_LOG_DATA0`` to ``3``
     - RO
     - the oldest entry
   * - ``0x000100 + 4l``
     - ``LANE_STATUS[l]``
     - RO
     - receive lane ``l`` (16 is the frame lane): [6:0] centre tap,
       [12:8] whole-UI delay (0 to 17), [23:16] eye width in taps (its
       open part when the delay line holds only one edge), [31] eye found.
       Reads as 0 while ``rx_clk`` is stopped.

Counters are 32 bits, wrap, and are not cleared by a read. A core reset
clears them, ``ERROR_LOG_LOST`` included. The global
error counters count events by error code: ``RX_CRC_ERRORS`` code ``0x05``,
``RX_SEQ_GAPS`` ``0x06``, ``RX_DUPLICATES`` ``0x10``, ``RX_CLOCK_LOSSES``
``0x07``, ``TX_REJECTIONS`` ``0x08``, ``TX_REPLAY_TIMEOUTS`` ``0x09``,
``ECC_CORRECTED`` ``0x0A`` and ``0x0C``, ``ECC_UNCORRECTABLE`` ``0x0B`` and
``0x0D``, and ``RECORDS_REJECTED`` ``0x01`` to ``0x04``.

Queue configuration
~~~~~~~~~~~~~~~~~~~

Queue ``q`` has eight registers at ``0x100000 + 32q``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x00``
     - ``Q_CONTROL``
     - RW
     - [0] enable, [4:1] log2 of ring entries (6 to 15), [8] teardown
       (write 1, reads 1 until done), [9] flush (write 1, reads 1 until
       done), [16] interrupt enable, [31:24] interrupt vector, to which
       the queue's writebacks count
   * - ``0x04``
     - ``Q_RING_BASE_LO``
     - RW
     - [31:12] ring base address bits 31:12
   * - ``0x08``
     - ``Q_RING_BASE_HI``
     - RW
     - [19:0] ring base address bits 51:32
   * - ``0x0C``
     - ``Q_WB_ADDR_LO``
     - RW
     - [31:3] writeback address bits 31:3
   * - ``0x10``
     - ``Q_WB_ADDR_HI``
     - RW
     - [19:0] writeback address bits 51:32
   * - ``0x14``
     - ``Q_TIMEOUT``
     - RW
     - [15:0] open-line timeout in microseconds, 0 disables
   * - ``0x18``
     - ``Q_STATUS``
     - RO
     - [15:0] start index of the open line, [31:16] written index
   * - ``0x1C``
     - reserved
     - RO
     - zero; moderation is set per vector

Setting the enable bit from 0 to 1 starts the queue at index 0 of lap 0 with
a written index of 0 and an empty reorder state. Clearing the enable bit
stops acceptance of new records for the queue without sending its open
line. A teardown sends the open line and every stored line of the queue as
partial lines, frees their store entries, sends a final writeback and then
clears the enable bit. Register flushes and the lines of teardowns leave at
most one per 2 us over all queues (Specification, Flush pacing), so a
flush or teardown starts up to 2 us after its write, and a teardown of a
queue with n stored lines takes about n x 2 us.

A write to ``Q_CONTROL`` sets the enable bit, the interrupt enable and the
vector together. Keep bit 0 set when you write a flush request, because a
write with bit 0 clear also disables the queue. A flush request to
a queue that is not enabled is ignored. A teardown request to a queue that
has not been started since the last core reset only clears its enable bit.
While the queue is enabled, a write of ``Q_RING_BASE_*`` or ``Q_WB_ADDR_*``
is ignored and logged as ``0x0E``, and so is a ``Q_CONTROL`` write that
changes the ring size, whose other fields still take effect. ``Q_STATUS``
reads 0 for a queue that has not been started since the last core reset
and for one whose teardown has finished.

The open line of a queue with a nonzero ``Q_TIMEOUT`` is sent as a
partial line once its oldest entry that no line image has carried has
waited ``Q_TIMEOUT`` microseconds. The line stays open, so a later record
goes into it and the full line follows. The Specification, section Timeout
flush and interrupt vectors, gives the bound within which the line leaves
and the rate at which many queues timing out are served. A new
``Q_TIMEOUT`` applies from the next entry that joins the open line while
no timeout runs for it. Entries that joined while ``Q_TIMEOUT`` was 0 get
no timeout until such an entry follows, or until a line image carries
them.

Interrupt vectors
~~~~~~~~~~~~~~~~~

Every index writeback of a queue with ``Q_CONTROL[16]`` set counts toward
vector ``Q_CONTROL[31:24]`` when its frame is handed to the transmit link.
Vector ``v`` has four registers at ``0x300000 + 16v``. Addresses above
vector 255 read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x0``
     - ``VEC_CONTROL``
     - RW
     - [0] enable, reset value 1
   * - ``0x4``
     - ``VEC_MODERATION``
     - RW
     - [7:0] count limit C, [31:16] time limit T in microseconds, reset
       value 0
   * - ``0x8``
     - ``VEC_STATUS``
     - RO
     - [7:0] writebacks counted and not yet signalled (holds at 255), [8]
       a message waits to be handed to the transmit link, [26:16] queue of
       the last counted writeback
   * - ``0xC``
     - reserved
     - RO
     - zero

An enabled vector raises an interrupt message when its count reaches C
(C of 1 or more), when T microseconds have passed since the first
writeback that it counted (T of 1 or more), or at every writeback when C
and T are both 0. Raising a message clears the count. A disabled vector
counts its writebacks and raises no message until it is enabled again. The
Specification gives the bound on the time limit.

A message covers exactly the writebacks of its vector that are handed to
the transmit link after the previous message of the vector and before the
message itself. Those handed while the message waits are covered and not
counted, so at most one message per vector waits, and the count toward
the next message starts with the first writeback handed after the
message. A writeback handed in the last job before the message is covered
too, although its count reaches the vector after the scheduler has taken
the message from its queue. Every message therefore follows at least one
writeback that no earlier message covered (at least C with a count limit
alone), and the k-th message of a vector follows at least k x C of its
writebacks.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a timeout flush and a record that completes the same line
     - Taken in the order in which they enter the coalescer. If the record
       is first, the full line leaves and the flush sends the next line
       only if it holds an entry. If the flush is first, the partial line
       leaves and the full line follows it.
   * - a timeout flush and a register flush of the same queue
     - Each sends the open line if it holds an entry, so the same image
       can leave twice. Only the register flush clears ``Q_CONTROL[9]``.
   * - a timeout flush and a teardown of the same queue
     - The teardown sends the open line once. A timeout flush of a queue
       in teardown or not started sends nothing.
   * - a register flush or teardown while the stored lines of another
       teardown leave
     - They share the flush pacing of one line per 2 us. The flush or the
       new teardown takes the next turn, and the stored lines go on after
       it.
   * - teardowns of several queues
     - They run in the order of their writes, one at a time. While five
       are waiting or running, a further teardown also holds the commands
       of other queues in the store engine until the running one ends.
   * - a timeout that falls due after ``Q_CONTROL[0]`` was cleared
     - The open line is still sent, because its entries were accepted.
   * - a timeout flush and a writeback of the same queue
     - The flush image moves the written index like any partial line, and
       the writeback carries the index as the Ordering section states.
   * - a ``Q_TIMEOUT`` write while an entry waits for the timeout
     - The waiting entry keeps its deadline. Writing 0 stops new timeouts
       only.
   * - two queues of one vector writing back in the same cycle
     - The write scheduler counts them one after the other. Both count,
       and a message carries the queue of the last one counted before it
       was raised.
   * - a writeback of a vector whose message waits
     - Covered by the message and not counted if its frame is handed to the
       transmit link before the message frame, and counted toward the next
       message otherwise.
   * - ``VEC_MODERATION`` written while writebacks are counted
     - The new count limit applies at once. The running time limit keeps
       its deadline, and the new one applies from the next first
       writeback. Writebacks counted while T was 0 have the deadline of
       the first of them, so a new T of 1 or more raises their message at
       the next check of the vector, or up to 65.5 ms later if that
       writeback is older than 65.5 ms.
   * - ``VEC_CONTROL[0]`` cleared while a message waits
     - The waiting message is still sent.
   * - a register access to a vector in the cycle of one of its writebacks
     - The order is free. Each sees the result of the other.

Queue counters
~~~~~~~~~~~~~~

Queue ``q`` has four read-only counters at ``0x200000 + 16q``: records
accepted (``+0x0``), full lines sent (``+0x4``), partial lines sent
(``+0x8``) and records rejected (``+0xC``).

A core reset clears every queue counter. The counters are held in block
RAM, so the clear runs after the reset has ended, one queue per core cycle
from queue 0 upward, and takes 2,048 core cycles (27.3 us). A read of a
queue that the clear has not yet reached returns 0. An increment of such a
queue waits until the clear has passed it, and is then counted from 0, so
no count from before the reset is seen and none after it is lost.

Error log
~~~~~~~~~

The error log holds up to 512 entries of four words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [7:0]
     - error code
   * - 0
     - [18:8]
     - queue, where the error belongs to one
   * - 1
     - [15:0]
     - ring index, where the error belongs to a record, or the sequence
       number where a transmit resend starts (codes ``0x08`` and ``0x09``)
   * - 2
     - [31:0]
     - ``core_clk`` cycle count when logged, low 32 bits
   * - 3
     - [31:0]
     - code-specific detail

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Meaning
   * - ``0x01``
     - stale record, behind the open line or one ring or more ahead of
       its start
   * - ``0x02``
     - record for a slot that is already filled. A copy of an accepted
       record gets ``0x02`` until the open line of its queue has moved
       past the record's line, even when that line is complete or has
       left, and ``0x01`` after.
   * - ``0x03``
     - record for a disabled queue
   * - ``0x04``
     - ring index out of range for the ring size
   * - ``0x05``
     - receive frame with a bad CRC
   * - ``0x06``
     - receive sequence gap
   * - ``0x07``
     - receive clock lost
   * - ``0x08``
     - transmit replay requested by the host bridge
   * - ``0x09``
     - transmit replay after the replay timer expired
   * - ``0x0A``
     - corrected single-bit error, line RAM
   * - ``0x0B``
     - double-bit error, line RAM, line poisoned
   * - ``0x0C``
     - corrected single-bit error, reorder store
   * - ``0x0D``
     - double-bit error, reorder store, line poisoned
   * - ``0x0E``
     - queue configuration written while enabled
   * - ``0x0F``
     - receive frame of reserved type
   * - ``0x10``
     - receive duplicate frame, counted and not logged

The link events carry the details below, with queue 0 in word 0 and, for
receive events, ring index 0 in word 1. The details of the other codes are given in the Specification,
section Line coalescer, Events and counters.

.. list-table:: Detail of link events (word 3)
   :header-rows: 1

   * - Code
     - Bits
     - Field
   * - ``0x05``, ``0x06``, ``0x0F``
     - [31:16]
     - CRC-16 computed over the received frame
   * -
     - [15:14]
     - frame type
   * -
     - [12:8]
     - next expected sequence number
   * -
     - [4:0]
     - received sequence number
   * - ``0x07``
     - [5:4]
     - epoch
   * -
     - [2:0]
     - link state when the event is logged
   * - ``0x08``, ``0x09``
     - [24:16]
     - send pointer when the resend was requested
   * -
     - [8:0]
     - sequence number that the next new frame will get

A rejected record is counted in ``RECORDS_REJECTED`` and its queue's
``records rejected`` counter (where the queue number is in range) and
logged. Its frame is still accepted, so the ASIC does not resend it.
The rejected records of a queue are logged in the order in which they
arrive, except that a record 8 lines or more ahead of the open line is
judged by the store engine, so its entry can follow those of later
records. Records of different queues can be logged out of arrival order,
because the device can hold the records of one queue for the store
engine while those of other queues go on.
