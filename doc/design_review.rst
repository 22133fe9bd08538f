Design review
=============
The plan was reviewed before design work by working concrete cases
through it and recomputing its budgets. Rows 1 to 17 are the faults found
that way, and rows 18 to 27 are faults found while the budgets of the
Specification were derived. Rows 28 to 34 were found later, by the link
protocol model, the unit testbenches and the revision of the receive
budget, and each of them changed the protocol or a budget. Rows 35 to 40
were found by the top-level testbench, the coalescer model and the
full-length runs. Rows 41 to 46 were found by working cases through the
reworked credit grant rule of the Specification (Credits and latency)
before it was built, row 47 by the top-level cases run on the
built rule, and row 48 by working cases through the registered count
path of that rule. Rows 49 to 51 were found in the routed and
out-of-context runs of the coalescer, rows 52 to 55 by working cases
through the reserved output places and the teardown job of the store
engine as they were built, rows 56 to 59 by the full-length runs of the
grant rule as built and by tracing testbench figures to their builds, and
rows 60 to 62 by the full-device place and route runs and the
out-of-context runs of the receive link. Rows 63 to 66 were found by
working cases through the bus sharing and the link hooks of the control
CPU before they were built. Rows 67 to 70 were found by working cases
through the
timeout flush and the interrupt vectors before they were built, and rows
71 to 73 by checking the reset plan of the Specification against the RTL
and by the case written for it. Rows 74 and 75 were found by the
top-level cases of the interrupt vectors and by ``reset_each_domain``,
and row 76 by the full-length runs at the last design commit.
Row 80 was found by planting faults in the coalescer unit testbench, and
row 81 by the out-of-context runs of the coalescer. Rows 82
and 83 were found by tracing the scheduler's paths and by the full-length
runs after its jobs were made to overlap, and rows 84 to 86 by the
full-device place and route runs. Rows 87 and 88 were found by
working cases through the cached far tail of the store engine as it was
built, row 87 with the case written for it. Row 92 was found while the fix
of row 74 was tested, and rows 98 and 99 by the full-device and
out-of-context runs of the interrupt unit and the control CPU. Rows 96
and 97 were found by reading the routed paths of the full device net by
net. Rows 100 and 101 were found by working cases through the store
engine with store-outs taken ahead of the other commands, row 101 with
``store_out_order``. Rows 107 and 108 were found by tracing the passes of
``rate_spread`` and by deriving the rate ceilings of the spread runs again
with everything that the design adds to them. Rows 109 and 110 were found
by the full-device runs of a4c9d38 and the out-of-context runs of the
transmit link. Rows 103 and 104 were found by listing the slowest paths of
the out-of-context runs of the coalescer. Rows 105 and 106 were found by
a full-length run of two queues written for them, with item and writeback
counts from a monitor bound into a copy of the testbench.
Rows 112 and 113 were found by the unit cases of the stored element
before each far tail as it was built, and rows 114 and 115 by listing the
worst paths of each unit in the full-device runs of 9dbe9a8 at grades 8
and 7. Rows 116 and 117 were found by working cases through the output
wait register and the carried record as they were built, row 116 with
``store_out_two_places``. Row 119 was found by the full-length teardown
cases written for row 54, and row 126 by the case written for row 22. Row
130 was found by matching every routed crossing of 3018b7f to its row of
the crossing table of the Specification. Rows 132 and 133 were found by
checking the I/O budgets of the Specification against the routed design
of seed 1 at 062e4b9. Rows 121 and 122 were found by the constrained-random
traffic of the top-level testbench, and rows 139 and 140 by working the
request round trip of the transmit link through the repeat rule of row 122.
Row 128 was found by the coalescer model once the far tail table was
added to it, and row 129 by comparing the store engine RTL with the rules
of the far tail that the model takes from the Line coalescer section.
Rows 136 to 138 were found by working cases through the far walk of the
store engine as built, each with the case written for it.
Rows 145 and 146 were found by tracing a flush failure of the
constrained-random traffic to the checker of the top-level testbench, and
row 141 by the short random seed 5 on the far path trial of row 119.
Row 153 was found by tracing the edge and word clocks of the transmit
registers in the routed design against the clock plan.
Row 147 was found by sending whole training bursts at the device pins
and printing the framer's verdicts on the frames dropped under each probe.
Rows 148 to 152 and 154 were found by cases at the device pins, with the
models of the ASIC, the host bridge and the board controller, each now a
case of the testbench. Row 156 was found by the full-length case of four
queues in turn, with counts of the issue slots from a print in a copy of
the pipeline, and row 157 by a print of S4 in a copy of the pipeline on
the short form of the reversed case.
Rows 158 and 159 were found by cases at the device pins of
far nodes of three records completed at once and of far records at full
rate, each now a case of the testbench, with prints of the commands and
deferrals of the pipeline and changed grant rules in copies of the design.
Row 160 was found by counting the store engine's cycles by state on the
far lines in order of the coalescer unit testbench, in a copy of that
testbench.
Row 161 was found by deriving the far path charge again from the engine
table of the cached tail and running the far cases on the result.
Rows 162 to 164 were found by a review of the documents of rows 160
and 161, which worked cases of far records through them and ran probe
cases at the device pins.
Each row gives the failing case, the fix
now in the design or the reason for none, and the test or run that covers
it.

A fault is high when it breaks a requirement in traffic that the device
must accept, medium when it breaks one only in a rare case or leaves no
margin, and low when it needs a wrong setting.

The last column names the runs that aim at the failing case. Top level
means a case of the top-level testbench in ``tests/cases``, and the cases
``latency_worst``, ``recovery_asic_reset`` and ``rate_*`` are full-length
runs of ``make -C tb full`` outside CI. Unit means a unit testbench in
``tb/unit``, and model means ``make model``. A row names its cases whether
they pass at present or not, and a failing case stays listed as a miss.

* Row 1 is covered by the pin plan check of the flow, rows 132, 133 and
  153 by its I/O check of the routed design, rows 60 to 62, 96, 97 and 130 by
  place and route runs of the flow, rows 98 and 99 by
  out-of-context runs with the unit testbenches, rows 81, 103 and 104 by
  out-of-context runs with ``tb_coalescer``, and row 59 by the build stamp
  of the testbench.
* Rows 11, 16, 28, 33, 34, 49, 55, 64, 65, 72, 80, 92, 100, 113 and 117
  are covered by a unit testbench alone, or at the top level only by a run
  that does not aim at them.
* Rows 27, 50, 54, 58, 87, 100, 101, 116, 119, 136 to 138, 140, 141
  and 146 have no fix yet, rows 22 and 126 are fixed in part, and rows 46,
  56 and 57 have none possible.
* Rows 139 and 141 have no case that shows them on the design of
  1805c7d, and row 145 is covered by the checker self-test.
* Every other row has a top-level case, and rows 2, 6, 7, 9, 12, 14, 15,
  17, 18, 23, 27, 29, 74, 105, 106 and 160 also have a unit testbench
  case.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 30 15

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Transmit pairs do not fit bank 3
     - True LVDS outputs exist only on A/B pairs. Bank 3 has 12 of them and
       the link needs 20 (18 data, frame, clock).
     - high
     - All 12 A/B pairs of bank 3 and all 8 of bank 2, both at 2.5 V, with
       edge clocks in both banks from the same PLL outputs. The host bridge
       trains out the skew between the banks.
     - Flow: ``make pins`` (``flow/pinplan.py``), ``make pnr``.
   * - 2
     - A stopped clock splits a frame in the receive FIFO
     - Records are written one per ``rx_clk``. The ASIC resets after the
       second, so two records stay and two are lost, or the resent frame
       doubles the first two.
     - high
     - FIFO of whole frames. Records go in under a private pointer, and one
       edge publishes the frame and advances the next expected number. Both
       survive the receive reset.
     - Top level: ``asic_reset_each_edge``, ``recovery_asic_reset``,
       ``link_cex_rx_reset_mid_frame``. Unit: ``tb_rx_link`` stops the
       clock at eight positions of a frame. Model: link model.
   * - 3
     - An in-order record can be early during a line advance
     - The store is full and queue A has lines 1 to 3 in it. An in-order
       frame carries entries 3 and 16. Entry 3 starts the advance, and
       entry 16 arrives while the open line is still 1, so it needs a store
       entry that does not exist.
     - high
     - Full future lines leave from the store at once and are remembered as
       written. Records of a queue whose window is being refilled wait in
       the deferral buffer, so in-order records take no entries beyond
       those that the early credits reserve.
     - Top level: ``store_full_in_order``. Model: coalescer model.
   * - 4
     - Releasing a hole bursts full lines past 2 us
     - Queue A holds 30 to 64 complete lines behind one slow entry. The
       entry arrives and all of them queue ahead of queue B's line, which
       leaves 2 to 4 us late.
     - high
     - The store never holds a full line, so an advance merges at most one
       partial line and releases no burst.
     - Top level: ``hole_behind_queue``, ``latency_worst``.
   * - 5
     - The 2 us budget used the wrong drain rate and a slow credit loop
     - Three slots of each of 2,048 queues are filled, then the fourth slots
       arrive. Every record completes a line and drains at 14.7 M/s, not
       58 M/s. With credits in the 160 ns status word, the loop needed more
       records in flight than 2 us allows.
     - high
     - Credits on their own toggle pins from ``core_clk`` (loop 350 to
       434 ns). Every record in flight counts as a 17-unit line. Six frame
       credits, held until ``frame_done``, and grants only while
       ``out_units_queued`` is 34 or less give 1,950 ns at worst. Row 38
       replaced this grant rule.
     - Top level: ``latency_worst``.
   * - 6
     - Early records cost two merge passes
     - One queue at 50 M/s with each line's last record three places late
       (0, 1, 2, 4, 5, 6, 3, ...) needs 1.75 cycles per record, so input
       falls to 42.9 M/s. Reversed groups of lines fail the same way.
     - high
     - The store engine gathers a new open line's stored records and merges
       them in one pass, and full future lines leave by a store-out
       without a merge. Issue slots are 1.25 and 1.19 cycles per record.
     - Top level: ``rate_last_late``, ``rate_reversed``,
       ``last_record_late``, ``reversed_groups``. Unit: the cycle table of
       ``tb/unit/core``.
   * - 7
     - Writebacks overflow the output when traffic is spread
     - At 50 M/s over 2,048 queues a writeback per line is 12.5 M frames of
       4 units per second, 105% of the output with the lines.
     - high
     - Lines go first, writebacks and interrupts use the spare output, and
       a pending writeback is updated in place. Every queue was written
       back within 437 us at the sustained rate, and under a backlog within
       661 us with interrupts and 311 us without. Since the quiet wait of
       row 106 (39ef59f) these bounds are 655 us, 870 us and 410 us.
     - Top level: ``rate_spread``, ``spread_queues``. Unit:
       ``tb_write_scheduler`` spread and backlog cases.
   * - 8
     - A writeback could precede its entries
     - Entries 0, 1, 2, 4, 3 arrive. Line 0 leaves and entry 4 moves into
       line 1, still in the line RAM. A writeback built from the first
       empty slot says 5.
     - high
     - The written index moves only when a line image is handed on, and a
       writeback carries only that index.
     - Top level: ``last_record_late``, with every writeback checked
       against the host memory seen.
   * - 9
     - Sequence numbers are ambiguous with 512 frames outstanding
     - 512 unacknowledged frames are acknowledged with ``next`` 0, which
       reads the same as frame 0 rejected. The link deadlocks or doubles
       512 frames.
     - high
     - At most 511 unacknowledged frames.
     - Top level: ``replay_window_full``, ``reject_during_replay``,
       ``link_cex_tx_window_full``. Unit: ``tb_tx_link`` full window.
       Model: link model (2-bit numbers, window 3).
   * - 10
     - A next-lap record at the ring wrap was classed as stale
     - Ring of 256. The open line holds 252 and 253, and entry 0 of the next
       lap arrives before 254. It lay behind the open line and was rejected
       after its frame had been accepted.
     - medium
     - The ring index carries a lap bit, records are classified by distance
       from the open line modulo twice the ring size, and the phase comes
       from the lap.
     - Top level: ``ring_wrap_early``.
   * - 11
     - The tracking probe does not fit one training frame
     - A probe moves about 20 taps out to an eye edge and back, one tap per
       MOVE pulse, but a training frame lasts 8 ``rx_clk`` cycles.
     - medium
     - Bursts of 32 training frames every 1,024 frames. A probe needs at
       most 244 ``rx_clk`` cycles (30.5 frames), and the bursts leave
       60.55 M records/s.
     - Unit: ``tb_rx_link`` drifts one lane by 75 ps and checks that the
       probes move its centre. Top level: ``rate_one_queue`` runs with a
       drifting clock but does not aim at drift.
   * - 12
     - A line advance holds its queue, so out-of-order traffic to one
       queue cannot reach 50 M/s
     - Order 0, 1, 2, 4, 3, 5, 6, 8, 7, ... The advance after entry 3 must
       look up the chain, read the store, decode and merge entry 4, at
       least four dependent cycles, while entry 5 waits. Each line takes at
       least 8 cycles, 37.5 M records/s.
     - high
     - An advance takes one S3 cycle. The engine gathers the stored records
       while the queue's records go on, and one merge adds them. A queue
       waits only for a refill from its far list, at most 56 cycles.
       Issue slots are 1.25 cycles per record.
     - Top level: ``rate_last_late`` (this order must be among its
       patterns). Unit: the cycle table of ``tb/unit/core``. Model:
       coalescer model.
   * - 13
     - The written index is wrong when a full line leaves from the store
     - Line 0 is open and empty and entries 4 to 7 arrive, so line 1 leaves
       from the store. Moving the index to the next line's start makes it 8
       while entries 0 to 3 are missing. Moving it for open lines only
       leaves it at 4 after the advance skips line 1, so entries 4 to 7 are
       never written back.
     - high
     - The index moves only with items of the open line. An advance that
       skips written lines moves it to the new open line, and an item of
       kind 1 reports a move without an image. Line 1 leaves with index 0,
       line 0 with index 8.
     - Top level: ``skip_written_index``.
   * - 14
     - Receive credits are lost when the ASIC resets, and their use in
       replay is undefined
     - The ASIC resets while it holds credits. The device still counts them
       as granted and the ASIC starts from zero, so every reset leaks
       credits until none are left.
     - high
     - Both ends clear their counts at every restart. The sender grants
       nothing in a new epoch until two status words of it have gone out,
       then grants from actual free space. A frame spends a credit once in
       each epoch (row 29).
     - Top level: ``credit_restart``, ``asic_reset_each_edge``,
       ``link_cex_credit_guard``. Unit: ``tb_tx_link`` credits and retrain
       cases. Model: link model.
   * - 15
     - Writebacks and interrupts starve while the ASIC works off a backlog
     - At 62.5 M/s lines need 265.6 M units/s against 250 M, credits
       throttle the ASIC only to what the output drains, and lines fill
       the output until the backlog ends.
     - high
     - After every 34 line units a waiting writeback or interrupt may pass
       waiting lines. Short frames get 10.5% and lines keep 89.5%, 52.6 M
       records/s.
     - Top level: ``writeback_share``, ``link_cex_tx_writeback_starved``.
       Unit: ``tb_write_scheduler`` backlog case, exactly two line frames
       before each short frame.
   * - 16
     - One late record makes an advance skip about 1,000 lines
     - A queue with an 8,192-entry ring misses entry 0 while entries 1 to
       about 4,000 arrive. Lines 1 onward leave from the store and leave
       about 980 one-line marks. Entry 0 completes line 0, and the advance
       looks up each mark, about 980 cycles or 13 us, while the queue's
       records wait.
     - high
     - One run mark per run of written lines, joined as gaps fill, so a
       refill jumps a run in one step. A refill takes at most 56 cycles.
     - Unit: ``tb/unit/core`` measures a refill past a run of 242 written
       lines. Top level: ``hole_behind_queue`` and ``latency_worst`` have
       no run of this length.
   * - 17
     - A transmit frame whose start marker is lost is never resent
     - The last frame before a pause loses its start marker. The host
       bridge sees no frame and no gap, so it does not reject it, and the
       frame stays unacknowledged.
     - high
     - With frames outstanding and ``next`` unchanged for
       ``TX_REPLAY_TIMER`` (750 core cycles, 10 us), the device resends
       from the oldest unacknowledged frame.
     - Top level: ``lost_start_marker``, ``link_cex_tx_lost_start``.
       Unit: ``tb_tx_link`` replay timer case.
   * - 18
     - A writeback can overtake a line it covers
     - Queue A's line image, written index 24, waits in the scheduler
       behind another line. The share rule lets A's pending writeback go
       first. If the pending value was taken when the image was handed
       over, the host sees 24 before entries 20 to 23.
     - high
     - A pending writeback takes a line's written index only when that
       line's frame passes to the transmit link, and items of kind 1 take
       effect in order. The write scheduler is built this way.
     - Top level: ``writeback_share``,
       ``link_cex_tx_writeback_behind_lines``. Unit:
       ``tb_write_scheduler`` checks each writeback value against the
       lines sent.
   * - 19
     - Records and lines between the FIFO read and the scheduler are not
       counted by the credit rule
     - Fourth slots of many queues arrive. Credits returned at the FIFO
       read leave the records in the core pipeline and the deferral
       buffer, up to 20, uncounted. The coalescer
       places one record per cycle and the frame build takes a line per 5,
       so up to 15 images wait in the coalescer's output FIFO after their
       frames reported ``frame_done``. A later record waits behind about
       15 more lines, 1.1 us beyond the limit.
     - high
     - A frame credit is held until ``frame_done``. The coalescer reports
       its held line images on ``out_lines_held``, and 17 units for each
       are added to ``out_units_queued``.
     - Top level: ``latency_worst``.
   * - 20
     - The frame credit count has no slack
     - Five credits carry 6 frames per 434 ns at worst, 46 M records/s.
       Seven credits add 68 line units and give 2,254 ns.
     - medium
     - None beyond using exactly 6. With the assumed ASIC figures the rate
       and the 2 us limit leave one value, so the loop allocations of the
       Specification bind the units.
     - Top level: ``rate_one_queue``, ``latency_worst``.
   * - 21
     - Flushes and teardown burst lines ahead of completed lines
     - Queue A holds 300 stored partial lines of one record each when it is
       torn down. The engine sends 300 images, one per 4 cycles, ahead of
       queue B's completed line, which leaves about 20 us late.
     - medium
     - Lines that no record completed (timeout, register flush, teardown)
       go at most once in 150 core cycles, 2 us. A teardown of n lines
       takes up to n x 2 us.
     - Top level: ``teardown_stored_lines_at_rate`` (300 stored lines of
       one record torn down in 603.13 us, 2,000.2 ns apart on average,
       while 128 queues complete a line with every record of each fourth
       pass, worst line latency 1,969.8 ns during the teardown,
       33e7600) and ``teardown_stored_with_traffic``,
       both of which fail if the images span less than 2 us for every gap
       but one.
   * - 22
     - A far insert walks an unbounded far list
     - Queue A, with a 32,768-entry ring, holds 1,000 far lines of one
       record each (lines 8, 10, ... 2,006). A record for line 2,008 walks
       all the nodes, 2,000 engine cycles or 27 us. Queue B's gather waits
       behind it, so B's line completed by its last record leaves about
       27 us late.
     - high
     - The far tail table (row 35) and the element before the tail (rows
       87, 112 and 113) keep a record at or beyond the tail from walking.
       A record before the tail still walks, but the walk gives way to
       the commands of other queues after every two node reads, and the
       later far inserts, refills and gathers of its own queue wait behind
       it in a hold of 16 commands (Line coalescer, Far walk). Queue B's
       gathers then wait at most 30 engine cycles for the walk. A far
       line is still not found by a hash, so the walking record and the
       commands of its queue have no bound, a refill of that queue stops
       the deferral buffer, and a second queue's walk gives way to
       nothing (rows 136 to 138).
     - Top level: ``far_insert_before_tail`` (1,626.7 ns at 41d3cfd, the
       design of 9137196, and 54,241.3 ns at 8b1ba63). It holds 1,000 far
       lines, the store's 1,020 entries less room for the other queue's
       general frames. Unit: ``tb_coalescer`` far walk of 300 nodes with
       gathers of another queue (76 cycles at most from a line's last
       record to its image at 41d3cfd), with the planted faults
       ``walk_without_turns`` and ``walk_dropped_at_turn``.
   * - 23
     - The store engine may not keep up with the late-record pattern
     - Each line's last record three places late needs a gather of 3 per
       line, 8 engine cycles, against 6 cycles per line at 50 M/s. If the
       engine runs one command at a time, the queue runs at 2.0 cycles per
       record, 37.5 M records/s.
     - high
     - Overlap engine commands so that a gather of r records occupies the
       engine for about r + 1 cycles, and state the occupancy per command
       in the line coalescer section.
     - Top level: ``rate_last_late``, ``rate_reversed``. Unit: the cycle
       table of ``tb/unit/core``.
   * - 24
     - A replay request can vanish when the 2-bit tag wraps
     - One receive status word is dropped for its check field, so 320 ns
       pass between the words the ASIC uses. Four frames with bad CRCs
       arrive in that time, the tag advances by 4 and looks unchanged, and
       gap frames raise no request because one is open. The link stalls
       until the next bad CRC.
     - medium
     - Repeat the replay request when one is open and the next expected
       number has not moved for 1 us (125 ``rx_clk`` cycles). The link model
       found the same stall, and the Interface section Sequence numbers
       and replay carries the rule.
     - Top level: ``crc_errors_both``, ``link_cex_rx_tag_wrap``. Model:
       link model with a lost status word (broken copy
       ``no_request_repeat``).
   * - 25
     - A frame credit limit above 15 breaks the sequence check
     - With a limit of 20, frame next + 16 can be in flight. It reads as
       next - 16 and is discarded as a duplicate, and only a later replay
       recovers it.
     - low
     - The Interface forbids a limit above 15 and states what a higher
       limit does. The register takes the field as written and does not
       clamp it, and the grant rule keeps the latency bound at any limit.
       An ASIC that keeps at most 16 frames unacknowledged never sends
       frame next + 16.
     - Top level: ``credit_limit_above_15``. Limits of 15, 16, 20 and 31
       read back as written, a quiet link holds 15, 16, 20 and 24 frame
       credits, records flow without loss at 15 and 20, and a frame sent
       16 ahead is counted in ``RX_DUPLICATES``.
   * - 26
     - The coalescer target of 1.5 cycles per record leaves nothing for
       the training bursts
     - A burst stops the input for 2.048 us in every 65.536 us, and only
       24 records can wait in the FIFO through it. A pattern that needs
       exactly 1.5 cycles per record idles through most of each burst and
       averages 48.8 M records/s.
     - medium
     - The coalescer must average at most 1.46 cycles per record over a
       training interval. Every pattern of the cycle table meets this in
       issue slots, and the store engine must meet it too (row 23).
     - Top level: ``rate_one_queue``, ``rate_last_late``,
       ``rate_reversed``, ``rate_spread``.
   * - 27
     - The DELAYF tap size is not confirmed
     - The eye budget, the 40-tap step from a lone transition region and
       the 42-tap probe reach assume 18 to 33 ps per tap. With 15 ps taps
       the edges of a 1,500 ps eye lie 50 taps from the centre, so they are
       never probed, and a lane centred from one transition region sits
       only 600 ps from the middle of that region.
     - medium
     - None yet. The figure must be checked against the ECP5 and ECP5-5G
       Family Data Sheet, and the step, the reach and the burst recomputed
       if it differs. No public copy of that data sheet or of the ECP5 and
       ECP5-5G High-Speed I/O Interface technical note that was searched
       gives a delay per tap. At 15 ps the training keeps 211 ps of budget
       margin, but a lane with a closed eye is never tracked.
     - Unit: ``tb_rx_link`` trains at 15, 18, 25 and 33 ps taps on four
       boards in ``make units``, and every lane trains (Specification,
       Training at other tap figures). Top level: ``receive_taps_18``. Runs by hand with a 1,500 ps eye:
       at 15 ps the closed-eye lanes 5 and 8 do not follow a drift of
       75 ps, at 18 ps lane 2 does.
   * - 28
     - A burst cut short stalls the receive link
     - The ASIC resets during a training burst and, once UP again, sends
       data frames while the tracking probe of the burst still runs. The
       frames are dropped under the probe. The ASIC then waits for their
       acknowledgement, no later frame shows a gap, and no request is open
       that could be repeated, so the link stops.
     - high
     - A probe that dropped anything other than a good training frame
       raises a replay request when it ends.
     - Unit: ``tb_rx_link`` ASIC reset rounds, which do not aim at a
       burst.
   * - 29
     - A frame resent after a restart is not covered by a credit
     - The ASIC sends frame 0 on its only credit and resets before the
       frame is accepted. Both ends clear their counts, the ASIC resends
       frame 0 as a resend without a credit, and the device accepts a
       frame that no credit covers. With a full credit window this
       overruns the receive FIFO, and on the transmit link the host bridge
       buffer.
     - high
     - A frame spends a credit the first time it is sent in an epoch, so
       after a restart every frame, resent or new, spends a credit of the
       new epoch.
     - Top level: ``link_cex_rx_resend_after_restart``,
       ``link_cex_tx_resend_after_restart``. Unit: ``tb_tx_link`` retrain
       case. Model: link model (broken copy ``tx_resend_unpaid``).
   * - 30
     - A new epoch can arrive without a TRAIN word
     - All TRAIN words of a restart are lost to bad check fields, and the
       first word that the sender reads shows UP with a new epoch. Taken
       as an unexpected word, it leaves the sender with the credits and
       the replay tag of the old epoch.
     - medium
     - A new epoch seen while UP is a restart. The sender clears its
       credit counts, takes the tag of that word as its reference and
       resumes from ``next``.
     - Top level: ``link_cex_rx_epoch_skip``. Model: link model.
   * - 31
     - A credit receiver that is already training keeps a stale credit
     - A credit is granted in a short epoch whose UP words the receiver
       never reads. If the receiver clears its counts only on entering
       TRAIN, that credit survives into the next epoch, and the receiver
       holds more credits than the sender can honour.
     - medium
     - A credit receiver clears its counts on each status word with a
       state other than UP.
     - Top level: ``link_cex_credit_clear_on_train``. Model: link model
       (broken copy ``guard_one_word``).
   * - 32
     - The receive FIFO needs a spare frame for the private pointer
     - With as many frame credits as FIFO frames, the core stalls with
       every frame published, and a resent duplicate arrives. Its records
       are written under the private pointer before its number is judged
       and overwrite the oldest unread frame.
     - low
     - Frame credits plus published frames stay at least one frame below
       the FIFO depth (128 frames against a limit of at most 15). A data
       frame that finds the FIFO full is not written and is discarded with
       a replay request.
     - Top level: ``link_cex_rx_fifo_full_duplicate``. Model: link model
       (broken copy ``fifo_no_spare``).
   * - 33
     - The receive eye budget used a unit interval of 1 ns
     - At 500 Mb/s a UI is 2 ns. The budget, the tap count of half a UI
       and the probe steps were derived for 1 ns, so half a UI was taken
       as 28 taps where it is 30 to 56, and a lane centred from one
       transition region would have sampled about 1 ns from the centre of
       its eye.
     - medium
     - The budget is redone for 2 ns, with a closed-eye case (591 ps of
       margin) and a one-region case (246 ps), and the centre of a lone
       region is placed 40 taps from its middle.
     - Unit: ``tb_rx_link`` with board jitter of 100 ps and of 600 ps
       either way.
   * - 34
     - A lone transition region leaves the centre to the tap size
     - The 128 taps span 1.15 to 2.1 UI, so a lane can show one transition
       region and no closed eye. The centre then depends on the assumed
       tap size, and 40 taps of 18 to 33 ps fall 280 ps short of the
       centre or 320 ps beyond it.
     - medium
     - The budget charges 320 ps to that case and keeps 246 ps of margin.
       Row 27 holds the open tap figure.
     - Unit: ``tb_rx_link`` in ``make units``. At 15 and 18 ps, 67 and 51
       of 68 lanes are centred from one region, at most 415 and 295 ps
       from their eye centres against allowances of 438 and 325 ps. At
       33 ps every lane has a closed eye, because the taps hold one from
       27.6 ps up, so the 320 ps case does not arise and the worst case
       within 18 to 33 ps is 280 ps at 18 ps.
   * - 35
     - A far insert walks the whole far list
     - Two queues receive three slots of many lines ahead of a hole. Every
       new record lands at the far end of a list of hundreds of nodes, and
       each insert walks it from the head at 4 cycles a node, so the rate
       falls frame by frame until the command FIFO fills and credits stop
       after about 91 frames.
     - high
     - A far tail table holds the last element of each far list, and a
       record beyond the tail or for the tail node is added there without
       a walk (about 8 cycles a record).
     - Top level: ``link_cex_rx_early_unplaced``, ``store_full_in_order``
       (whose stimulus cannot finish, see the README). Unit:
       ``tb_coalescer`` far tail case.
   * - 36
     - An in-order record can take a store entry that early credits do not
       cover
     - The open line of a queue waits for a gather, and an in-order record
       for a later line of it arrives. It takes a store entry, so a general
       record with a granted early credit later finds the store empty and
       is rejected.
     - high
     - An in-order record that needs an entry is deferred while fewer than
       128 entries are free and its open line has records pending, until an
       engine operation of that queue has passed the context stage.
     - Top level: ``coal_cex_inorder_takes_entry`` (now fails on latency,
       row 39). Unit: ``tb_coalescer`` in-order hold case. Model: coalescer
       model. The model holds a reserve instead and was not run again with
       this rule.
   * - 37
     - Records can fill the command FIFO to the engine bound
     - Up to 7 issued operations are not yet in the command count. With
       records held only from 7 commands, records alone reach the engine's
       bound of 11, the engine waits for room for its own operations and
       nothing moves.
     - high
     - Records are held from 4 commands. With the issue register of the
       seven-stage pipeline, 8 operations are not yet counted, the engine
       bound is 10 and records are held from 2 commands.
     - Unit: ``tb_coalescer`` deadlock case with its planted fault.
   * - 38
     - Frame credits cannot meet both the rate and the latency bound
     - With six frame credits and every line held in the coalescer counted,
       ``latency_worst`` passes at 1,910.7 ns but one queue in order reaches
       only 42.3 M records/s. Without the held lines the rate rises to 48.4
       M/s and the worst latency grows to 3.0 us. Each record in flight is
       charged as a line, which in-order traffic never makes.
     - high
     - Frame credits are granted only while U + 17 H + 17 P is 423 units
       or less (row 43, with one more line for the write scheduler's
       current job), where P is the most lines that the records in flight
       can complete, given the lines with three slots filled
       (Specification, Grant rule). One queue in order is charged about
       half a line per record. The frame credit limit rises to 8, and the
       rule, not the limit, bounds the latency. This replaces the grant
       rule of row 5.
     - Unit: ``tb_rx_credit`` (the rule at its edges, a check of every
       grant against the exact current counts, seven planted faults). Top level:
       ``credit_three_slot_burst``, ``latency_worst``, ``rate_one_queue``,
       ``rate_last_late``, ``rate_reversed``, ``rate_spread``,
       ``rate_spread_random``.
   * - 39
     - A refill holds every queue
     - Any advance of a queue with far lines holds all incoming records
       until its window fill passes, about 32 cycles a line. Behind a hole
       that releases many lines, other queues' lines take up to 6.1 us.
     - high
     - Only records of the refilling queue wait, and S4 defers them and
       those behind a deferred record of their queue until the queue has
       no refill outstanding. Other queues' records go on.
     - Unit: ``tb_coalescer`` refill case (other queues' lines leave during
       a 52-cycle refill) with planted faults. Top level:
       ``coal_cex_inorder_takes_entry``, ``hole_behind_queue``.
   * - 40
     - Pipeline races found by the coalescer model
     - An advance that stops at a leaving line sends a refill based on it;
       a far line's image reaches the context stage after its line has been
       opened; a teardown meets a refill that is moving a record into the
       window (``doc/spec/coalescer_model.rst``).
     - medium
     - An advance onto a leaving line sends no refill, and the next advance
       sends it. A far line that completes in the store leaves as an image
       without touching the context. A teardown, flush or register
       operation issues only into an empty S1 to S4. The model was not run
       again with these forms of its rules.
     - Unit: ``tb_coalescer`` teardown behind a refill, with the planted
       fault that brings back the model's counterexample. Top level:
       ``coal_cex_*`` cases, which approximate the timing of the races at
       the pins.
   * - 41
     - A line finished in the store engine can be passed by later lines
     - Many queues have three slots filled, so every record in flight is
       charged a line. Record R completes queue A's window line 1, whose
       other three records are stored, so its line leaves by a store-out
       about 213 ns after R passes S3. A frame granted 125 ns after R's
       frame completes four open lines directly, and their images reach
       the output ahead of R's line. R's bound never counted them, and R
       reaches the pins after 2,124 ns.
     - high
     - R reserves the line's place in the output queue as it passes S5,
       and the store-out GM fills that place, so lines completed after R
       leave behind R's line. The place waits at most 77 core cycles
       (1,027 ns) after R's S4 when only gathers and store-outs are ahead
       of the store-out, longer by the engine cycles of far inserts,
       refills and purges ahead (Line coalescer, Output order). The output
       queue grows to 64 items so that the GM never waits for room behind
       its own place.
     - Top level: ``store_out_order`` (the store-out line at 718.7 ns,
       1,634.0 ns without the places). Unit: ``tb_coalescer`` output order
       check in every case, with the planted fault ``no_store_out_place``,
       and the line count scoreboard.
   * - 42
     - A paced teardown line holds the store engine
     - A timeout flush of queue C leaves at cycle 0, and queue A is torn
       down with one stored line, whose line may not leave before cycle
       150. Queue B's record R completes a window line at cycle 2, and its
       store-out waits behind A's teardown line in the engine order. R's
       line leaves after about 2.5 us. With 300 stored lines (row 21) the
       engine and then every queue wait up to 600 us.
     - high
     - The engine queues a teardown and runs it as a job beside its
       commands. The job sends one stored line per step, and a step waits
       for the flush pacing, which lets one register flush, teardown or
       teardown line start in every 150 cycles (Specification, Flush
       pacing). Lines that wait for the pacing are not in the engine yet,
       so they are not in H. Each step keeps the engine for at most 20
       cycles.
     - Top level: ``teardown_stored_with_traffic`` (1,279.7 ns, a listed
       miss at 2,458.8 ns before the job), ``teardown_partial``. Unit:
       ``tb_coalescer`` flush pacing check in every case, with the planted
       fault ``short_flush_pacing``.
   * - 43
     - The latency limit of the grant rule has no margin
     - A record in slot 2 ends 86 ns after its grant, not 102 ns. The
       writeback share admits a 4-unit frame after every line in
       progress, which is worse than the 38/34 average, and the unit FIFO
       crossing, gearbox and ODDRX2F delay the last unit by up to 48 ns.
       With 453 units allowed ahead of and including R's line, a slot 2
       record can take 2,015 ns.
     - medium
     - The limit of the grant rule is derived from slot 2, the exact share
       rule and 48 ns of output delay, which gives 440 units, and lowered
       further for the write scheduler's current line and measured
       transmit gaps (row 38).
     - Top level: ``latency_worst``, ``credit_three_slot_burst``.
   * - 44
     - A far record can be missing from the line counts
     - Queue A's far line g holds three records, and its fourth record x
       passes S3, so x's frame reports done. The store engine decides the
       far insert later. Until then g is still counted as a three-slot
       line, which no record in flight can pair with, and not as a full
       line. A grant at the limit in that window leaves g's line out, and
       R reaches the pins after 2,075 ns.
     - medium
     - A far record sent to the engine and not yet decided is counted in
       both line counts, and ``frame_done`` pulses the cycle after the
       record leaves S5, when the counts hold it.
     - Unit: ``tb_coalescer`` count scoreboard (both bounds checked every
       cycle, with two planted faults).
   * - 45
     - A link restart drops frames in the FIFO from the records in flight
     - The control registers take the receive link down while 8 frames
       sit in the receive FIFO and bring it up again. Both credit counts
       are cleared, so new grants see none of the up to 32 records ahead,
       which can complete 544 units of lines, about 2.4 us. An old frame
       that reports done in the new epoch must not lower the new epoch's
       count either.
     - low
     - Accepted frames stay counted across a restart until they are done,
       whatever their epoch.
     - Unit: ``tb_rx_credit`` restart with five frames not yet done, with
       a planted fault.
   * - 46
     - No design meets 50 M records/s on a round-robin spread with the
       latency limit
     - 128 queues each receive one record in turn, so every fourth round
       completes 128 lines in 128 records. The last of those lines leaves
       at least 128 x 68 = 8,704 ns after the first of them arrives, so
       the 2 us limit forces the round to last at least 6,704 ns. The
       other three rounds take at least 385 x 16 = 6,160 ns at the link's
       peak. 512 records take at least 12,864 ns, 39.8 M records/s.
     - high
     - None possible. The latency limit is kept and the arithmetic is
       recorded under Figures checked against each other in the
       specification. With the writeback share the bound is 36.9 M
       records/s, and with the fixed delays of this design in the fourth
       pass (448 ns from the first frame to its line at the host bridge,
       1,968 ns of output left at the last grant, 102 ns to the next
       frame) it is 35.4, or 34.3 with the training bursts at full cost
       (Specification, Rate on spread traffic). The run reads 32.98
       (adf3301, design of 9dbe9a8), and the passes show where the rest
       goes. Random spread is run as well, and row 56 gives its ceiling.
     - Top level: ``rate_spread`` (a listed miss), ``rate_spread_random``.
   * - 47
     - Far lines complete slower than credits admit them
     - A hole in queue 11 leaves lines 19 to 54 to fill in the far list.
       Each line takes about 53 core cycles in the store engine (four far
       inserts, the completion and the run join), while 8 frames of
       credits keep records arriving. The grant rule charges output time
       only, so engine commands queue up and the lines take up to 6.4 us.
       A queue whose far list holds three-slot lines starts a refill at
       every line completion, which the rule does not charge either
       (``store_full_in_order``, 3.1 us).
     - high
     - While the far path is busy, the grant rule charges 44 output units
       of engine time for every record in flight and every far record not
       yet decided (Specification, Far path charge). The 44 units are
       calibrated, not derived as a bound. The store engine keeps the tail
       of one queue's far list in registers, so a record at or beyond the
       tail is decided in 2 engine cycles with one link write, and the
       record that completes the tail line in 3, with the run join made
       in the registers (Line coalescer, Store engine). A far line of this
       case takes 9 engine cycles instead of about 53, so the 8 frames
       granted before the first far record no longer hold lines 8 to 14
       past the limit. A far record that misses the cache is decided at
       the tail of its list from the far tail table, which also holds the
       element before the tail (row 87). A far record that walks its list
       or meets a refill is still covered by the calibrated charge alone
       (row 57).
     - Top level: ``hole_behind_queue`` (1,653.0 ns at 57be642, 5,237.1
       ns at e1bcf02), ``store_full_in_order``. Unit: ``tb_coalescer`` far
       lines filled in order behind a hole (3.36 cycles per record against
       a limit of 3.5, 13.58 before the cache), with the planted faults
       ``no_cached_tail`` and ``short_tail_join``; ``tb_rx_credit`` far
       cases and far phases of the random case, with the planted faults
       ``no_far_charge`` and ``no_far_queued``.
   * - 48
     - A frame done that arrives ahead of the counts releases a record
       that no term shows
     - The counts and ``frame_done`` get registers at both ends of the die
       crossing. Five credits stand at the edge of the rule with one
       three-slot line, and the last record of a frame completes that
       line as the frame is done. If F falls before H and T show the
       record, the snapshot counts the line neither as held nor as
       completable, and a sixth credit passes at 440 units against 423.
     - high
     - ``frame_done`` has one register fewer than the counts, because the
       frame count adds one, so F falls in the cycle in which H and T
       first show the frame's last record. U is never older than H
       (Specification, Count path).
     - Unit: ``tb_rx_credit`` frame done with its last line, and every
       grant of the random case against the rule on exact counts, with
       the planted fault ``done_without_delay``.
   * - 49
     - A line word's decode spans the whole line RAM
     - The check bits of all eight words were packed into the last eight
       blocks of the line RAM, so each word's syndrome needed nine blocks,
       and every block of check bits was shared by two words. In the routed
       device (4c4dede, seed 1) the S3 decoder sat 39 columns from the
       output register of a line RAM block, one 4.19 ns net on a 14.7 ns
       path against 13.3 ns. Out of context at grade 7 the decode alone
       took 11.7 ns (5e8fe15).
     - medium
     - Each word is stored in eight blocks of its own, and the share of
       each block in its word's syndrome is computed and registered beside
       the block in S2. S3 adds the shares and corrects. Both flags are
       decided from the syndrome weight and the eight weight-5 columns.
     - Unit: ``tb_secded`` with all 256 syndromes, ``tb_coalescer``
       forced line RAM errors, and the planted fault
       ``no_single_correction``. Out-of-context runs of
       ``coalescer_core`` (Line coalescer, Resources and timing).
   * - 50
     - The scheduler's pick drives the address of the queue configuration
       RAM
     - The write scheduler's pick reaches the 15 blocks of the address RAM
       through one 6.90 ns net (4c4dede, seed 4, 15.7 ns against 13.3). An
       address register for each group of blocks adds a cycle to the read
       port. The scheduler would then need four cycles for a job, and at
       full line rate one line job and half a writeback job must fit in
       each 68 ns line frame (5.1 core cycles). That takes 6 cycles, so the
       output idles and the rate falls below 50 M records/s.
     - medium
     - The scheduler picks its next job in the cycle in which a job
       finishes, so jobs still start every three cycles, and the read port
       takes a third cycle with a register of ``qcfg_rd_queue`` beside each
       group of three blocks. The written-index table is read in the cycle
       after the pick, after the job before has written, so no bypass is
       needed. The read queue is chosen from the scheduler's own registers,
       and a job waits in its last cycle for an empty frame register
       instead of testing the link's ready at the pick. Two lines and one
       short frame take 10 cycles against 11.4 at the output (Specification,
       Scheduler cycles).
     - ``write_scheduler.sby`` proof of the overlap (it fails with the table
       read in the cycle of the pick). Unit: ``tb_write_scheduler`` table
       read and count FIFO checks, planted faults ``tableread`` and
       ``countready``. Full length at 2b41fb7: ``rate_one_queue`` 51.02 M
       records/s, ``latency_worst`` 1,860.8 ns. Out of context 150.01 MHz
       (127.86 at 5420d9e, grade 8, seed 1). ``make pnr SEED=4`` at
       2b41fb7 diverged (least overuse 414 wires at iteration 37, over
       8,000 at 76). In the routed runs of 449ff55, a04a231 and 2f8b2bc,
       which hold the change (``runs/``, 14 runs at grades 8 and 7), no
       limiting ``core_clk`` path ends at the read address or in the
       scheduler, so the path is below the worst of each run (63.69 MHz
       or more at grade 8) but is not shown to meet 75 MHz. ``rate_reversed`` passes at 2b41fb7
       (50.94 M records/s, 49.56 at ccff080).
   * - 51
     - The S4 decision loads registers beside the issue logic
     - A record that waits for its open line, or that takes a store entry,
       set the order hold and its queue, and loaded the entry registers at
       hand, straight from the S4 classification. Those registers sit
       beside the issue logic and the store engine, so the classification
       and a 2 to 3 ns net shared one cycle (11.8 ns at grade 8, seed 1,
       5e8fe15).
     - low
     - The order wait is registered beside S4 and holds re-issue by itself
       for one cycle. A take only clears a valid bit and turns a pick
       register. Whether a GM or WF is in S1 to S5, and whether an event
       queue holds an event, are registers.
     - Unit: ``tb_coalescer`` in-order hold and store filling cases, with
       the planted faults ``no_order_hold`` and ``no_refill_defer``. Top
       level: ``coal_cex_inorder_takes_entry``.
   * - 52
     - A line that waits for its gather can be passed by later lines
     - Queue A advances onto a line with two stored records, so a gather
       goes to the engine behind up to 8 other commands. Record R fills
       the last empty slot, so the line is full but waits for the GM. Records that arrive after R complete open lines of other
       queues, and their images leave ahead of R's line for as long as
       the gather takes, up to about 1 us, none of them counted in R's
       bound.
     - high
     - R is not merged. S4 marks its slot filled and pending, sends a
       store-out command without stored records that carries R, and
       reserves a place, so the place and its GM keep the engine order
       (a02adab). The lines behind the place pass it while it waits
       (row 53). A place filled by queue would have needed a tag in the
       full context word.
     - Top level: ``gather_behind_eight`` (1,882.3 ns at a23f1d3, 2,190.3
       ns at 6d15154) and ``gather_order``, the same with no gather ahead
       (1,882.7 ns). Unit: ``tb_coalescer`` lines of other queues pass a
       line that waits for its gather, with the output order check and
       the planted fault ``no_carry``.
   * - 53
     - Lines behind a reserved place wait for its store-out
     - R completes queue A's window line, whose store-out waits behind 8
       gathers in the engine (77 cycles, 1,027 ns). Frames granted at the
       limit of the rule complete 24 open lines of other queues right
       behind R. Their images queue behind R's place while the output
       idles, so the last of them leaves about 2.6 us after its record
       arrived (1,027 ns of wait and 25 lines of 68 ns), and the grant
       rule charges none of the wait.
       ``store_out_order`` shows the effect: its worst line rises from
       1,682.0 to 2,090.8 ns with the places, while the store-out line
       falls from 1,634.0 to 718.7 ns.
     - high
     - A place that reaches the head before its image moves to a wait
       register beside the output queue, and the items behind it leave
       until the image is in (a02adab, a23f1d3). An item of the place's
       own queue raises the place's written index as it passes, and a
       moved index whose item has passed goes to the place (Line
       coalescer, Output order). One place waits at a time (row 116). A
       charge of the wait in the grant rule was not built, because it
       must be made whenever a window line holds three stored records,
       and 6 lines of it drop ``rate_last_late`` from 50.76 to 48.48 M
       records/s (Specification, Store-out wait). The full-length rates
       at a23f1d3 are ``rate_last_late`` 51.22, ``rate_last_late_two_queues``
       51.22, ``rate_reversed`` 51.25 and ``rate_one_queue`` 51.79 M
       records/s.
     - Top level: ``store_out_order`` (1,906.7 ns at a23f1d3, 2,122.8 ns
       at 9366e28 and ab0acd1) and ``store_out_own_queue`` (1,906.7 ns, 2,130.8
       ns at a02adab, which kept items of the place's queue behind it).
       Unit: ``tb_coalescer`` lines of other queues and of the place's own
       queue pass a store-out, with the planted faults ``no_pass``,
       ``no_index_raise`` and ``lost_hole_index`` (the last not planted
       since row 157, where it cannot change an output).
   * - 54
     - Three-slot lines of a queue in teardown stay in T
     - A queue with 300 stored three-slot lines is torn down. Its lines
       leave at one per 2 us, and until its TL each of them counts in
       ``lines_three``, although no record can complete it. With T at or
       above N, the rule charges every record in flight a line for 600
       us.
     - low
     - None yet. The charge ends as the teardown job reaches the lines, a
       far node as its TL passes S5 and the open and window lines with the
       TD, so it lasts about 2 us a stored line and at most about 2.05 ms
       after the last teardown request (Specification, Three-slot lines in
       teardown). The open and window lines could leave T at the start
       with one gate in S5, but the far nodes would need a count per queue
       in one more block RAM, or a second walk of the far list. Only the
       rate suffers, since T is an upper bound. With 301 three-slot lines
       in teardown, another queue in ring order keeps 45.64 M records/s,
       about as before the teardown (46.44, 33e7600).
     - Top level: ``teardown_three_slot_lines`` (a listed miss at 45.64 M
       records/s) and ``teardown_one_three_slot_line``. Unit:
       ``tb_coalescer`` teardown of three-slot lines.
   * - 55
     - A purge holds the engine in its command order
     - A queue with 300 stored lines of three records is enabled again
       without a teardown, so the init purges its old state. The purge
       reads every row of the far list and the records of every line,
       about 12 engine cycles a line, 3,559 cycles (47 us) in all, while
       commands of other queues wait behind it.
     - medium
     - Reason for none: the purge must finish before the records of the
       new queue reach the far list, so it cannot run beside the
       commands as the teardown job does. Software should tear a queue
       down before it enables it again.
     - Unit: ``tb_coalescer`` purge of 300 stored lines, which prints the
       engine cycles of the purge and fails above 14 a line.
   * - 56
     - No grant rule meets 50 M records/s on random spread with the
       latency limit
     - 128 queues receive records in random order. T is at least N at
       99.6% of the grants (adf3301), so every rule must keep 17 N + U +
       17 H within 440 units. A frame stays charged for 428.1 ns from its
       grant to its frame done in the credit unit and three verdict cycles
       more, and the rule holds 409 units on average, because grants need
       room for a whole frame. At 50 M records/s the loop needs 364 units
       and the verdict 34. Random line completions keep the output queue
       at 58.9 units at 44.0 M records/s, and a single-server model fitted
       there gives 179 units at 50 M records/s (95% busy with the
       writeback share, 722 ns of wait). The sum, 577 units, is over the
       limit.
     - high
     - None in the grant rule (Specification, Rate on random spread). The
       estimate rests on the queueing model, since the loop and the least
       output work alone allow up to 55.6 M records/s. On that model the
       rule as built reaches 44.0 M records/s, a rule that grants as the
       frame done arrives 46.0, and any rule with this loop 47.5. Each
       core cycle off the loop adds about 0.6 M records/s, and the five
       shortenings named in the Specification, 5.1 cycles together, would
       give about 47.1. They are not built. The run reads 44.0 (adf3301,
       design of 9dbe9a8), against 42.38 at 5d82608.
     - Top level: ``rate_spread_random`` (a listed miss), with the credit
       loop statistics of ``make -C tb full``.
   * - 57
     - The far path charge cannot be derived as a bound
     - A far record at the tail of its list takes 7 engine cycles, or 10
       when it completes its line and about 9 more before the next slow
       path while the reader reads the line, and a record that walks a
       list of up to 1,024 nodes takes 4 cycles for each node passed. A
       general record can land far with no earlier sign than its own
       distance in S3, so a bound must charge every general record in
       flight from its grant. At the tail cost alone that is 80 units a
       record, one general frame at a time, and ``rate_last_late``, whose
       frames are all general, falls from 51 to about 9 M records/s.
     - high
     - None in the grant rule. The calibrated charge of row 47 stays. The
       cached far tail of row 47 and the element before the tail in the
       far tail table (row 87) keep every record at or beyond the tail of
       its list from walking it, and the charge of 44 units is above their
       cost for any number of queues, but a record that walks its list or
       meets a refill is still not bounded (Specification, Far path
       charge).
     - Top level: ``hole_behind_queue``, ``hole_behind_four_queues``,
       ``rate_last_late``.
   * - 58
     - The first pass of a round-robin spread waits for the output
     - In ``rate_spread`` the first pass of a round opens 128 empty lines
       while the output still sends the 128 lines of the pass before. With
       T < N the rule charges a line for every two records in flight,
       since it has no count of the lines with two slots, so the pass
       starts only as the output drains and takes 2,667 ns against the
       2,048 ns of the link. With the slower third pass, a round takes
       15,611 ns against the 13,872 ns that any design needs.
     - medium
     - Fixed by the slot forms of the grant rule (row 107).
     - Top level: ``rate_spread`` (a listed miss).
   * - 59
     - A short run can use a testbench binary built from other sources
     - ``make -C tb short`` runs the cases without depending on the
       Verilator build, and the build was redone by time stamps only, so
       after an edit of the design, or with other ``DEFINES`` on the
       command line, the cases ran on the old binary. Two figures of
       ``hole_behind_queue`` that differ by 87.5 ns (6,391.9 and 6,479.4
       ns) were taken for one design, but they came from 9b9bc9f and
       e5a760d, which differ in the transmit sender. Run again on the short
       target, 9b9bc9f gives 6,391.9 ns and e5a760d 6,479.4 ns, the
       figures that the CI stage and the short run had shown.
     - low
     - Every build is redone whenever the content of its sources, its
       defines or the simulator version differ from the stamp beside the
       binary, every case run depends on its build, and each run prints
       the stamp (Top-level testbench, Running).
     - The build stamp check, seen to rebuild on an edited design file
       and again when the edit was undone.
   * - 60
     - Coalescer RAMs spread over every EBR row
     - The full device at 5d82608 routes on seed 6 alone of seeds 1 to 7.
       Without regions the coalescer pipeline places its 79 RAMs in all
       four EBR rows, other units put 33 RAMs into the two middle rows
       between them, and the box of the last overused wires (X51 to X80,
       Y44 to Y73) is filled to 64% of its LUTs. Router2 comes down to 4
       overused wires on the committed seed and diverges.
     - high
     - Floorplan regions before placement (Specification, Floorplan): the
       coalescer band with its RAMs in EBR rows 22, 46 and 70 and a fill
       limit of 60%, the other RAMs in the outer rows and columns, and
       strips for the word-clock logic of both links. The coalescer RAMs
       have a region of their own, because a logic region widened by EBR
       sites stalled the placer's annealer on about half of the seeds.
       Seeds 2 to 4 still diverged at the defer FIFO of the coalescer,
       whose eight 157-bit entries were flip-flops. Built in LUT RAM, the
       same FIFO let all three route at 68372fd, and the design now holds
       it in LUT RAM with its head in a register.
     - ``make pnr`` and ``make pnr-seeds`` with the regions (the committed
       seed routed at 5e8fe15, 1044857 and 68372fd).
   * - 61
     - Other logic in the receive strip
     - At 1044857 the interrupt unit was placed at the lower end of the
       receive strip, router2 resolved its last overused wires there, and
       ``rx_clk`` fell to 112.07 and 99.52 MHz on seeds 1 and 3 (framer
       CRC and training paths, one net of 4.84 ns).
     - medium
     - The strip is two columns wider, so the receive logic fills 50% of
       it. Keeping all other logic out of the strip, or moving the whole
       receive link into it, made the static placer's legaliser walk
       thousands of cells to their regions, and it did not finish in 10
       to 20 minutes on any seed at 92821ce. Other logic may therefore
       still be placed in the strip.
     - ``make pnr-seeds`` with the regions.
   * - 62
     - Lane deskew mux seven LUT levels deep
     - ``rx_link`` out of context at 5e8fe15, seed 2: the whole-bit delay
       of lane 8 (word mux on a binary select, then a bit shift) is the
       slowest ``rx_clk_p`` path, 6.04 ns, 165.51 MHz against the aim of
       167 MHz.
     - low
     - One-hot word and bit selects registered from the sum of skew and
       frame offset, the same lane word for every delay (Specification,
       Receive frame).
     - ``flow/ooc.sh rx_link`` seeds 1 and 2 (169.26 and 171.35 MHz).
       Unit: ``tb_rx_link`` on Verilator, with and without jitter.
   * - 63
     - A QSPI read that meets a CPU access returns zero
     - The firmware reads ``LANE_STATUS`` through the bridge, about 380 ns
       with the return of the handshake. A QSPI read asked for just after
       it waits those 380 ns, and with its own read of about 400 ns it
       misses the 640 ns of dummy clocks.
     - high
     - The CPU is granted the bus only while the QSPI port is quiet, at
       least eight ``qspi_sck`` edges before its access or after it, so a
       CPU access ends before a QSPI read can ask (row 148; Specification,
       Control CPU, Register bus).
     - Top level: ``bus_write_meeting``, and every case reads its
       registers over QSPI with the firmware running. Unit:
       ``ctrl_block_tb``, which fails with a grant that ignores the port,
       and ``tb_bus`` in ``tb/unit/cpu``.
   * - 64
     - A CPU reset during a granted CPU access hands its acknowledge to the
       next access
     - The CPU writes ``CPU_CONTROL[0]`` as 0 itself, or is reset while its
       access goes through the bridge. It starts again, asks for a
       register, and takes the late acknowledge of the old access as its
       own.
     - medium
     - The acknowledge of a granted access is dropped while the CPU is in
       reset or has been reset since the grant, and a new request waits for
       the grant to end. The address and write data are not reset, so the
       access completes unchanged.
     - Unit: ``tb_bus`` in ``tb/unit/cpu``, a request left under its
       grant, with the planted fault of an acknowledge that is passed on.
   * - 65
     - A late release passes a later training without an eye check
     - The firmware reads a receive wait and checks the eyes. The ASIC
       resets meanwhile, and the link trains again and waits. The release
       written for the first wait lets the second through unchecked.
     - low
     - ``LINK_HOLD`` counts the waits, and a release or reject is taken
       only with the current wait number.
     - Unit: ``tb_bus`` in ``tb/unit/cpu``, releases and rejects with an
       old wait number, with the planted fault of a release taken without
       its number.
   * - 66
     - The transmit link starts before the firmware is in the loop
     - After a core reset the transmit domain may leave reset before the
       hooks-active flag has crossed from ``ctrl_clk``, so a start goes
       unchecked.
     - low
     - The flag is set while either reset is asserted, in ``ctrl_clk`` and
       in both flip-flops of its crossing.
     - Top level: ``firmware_bring_up``, and ``recovery_asic_reset``
       requires a transmit start and three receive releases in
       ``FW_STATUS``. Unit: ``tb_bus`` in ``tb/unit/cpu``, hooks active
       through a control reset.
   * - 67
     - Timeout flushes push lines ahead of a record past the 2 us limit
     - Queue 0 runs in order at 50 M records/s with the grant rule at its
       edge, and 200 queues that hold one entry each fall due in the same
       scan pass. Sent as found, their 200 partial lines (3,400 units,
       13.6 us) stand ahead of queue 0's next full line. Even one flush per
       2 us adds 17 units that no grant charged, and the single flush line
       of the latency budget is also taken by register flushes and
       teardown lines.
     - high
     - The credit unit grants each timeout flush from the snapshot of the
       frame rule, and the flush is charged (G) from its grant until its
       image shows in H. The issuer sends at most one flush per
       microsecond (Specification, Timeout flush charge).
     - Top level: ``timeout_many_queues`` (48 queues time out together
       while queue 99 runs in order). Unit: ``tb_intr`` flush grant
       handshake and spacing, with the planted faults ``no_grant`` and
       ``no_spacing``.
   * - 68
     - A timeout flush is never granted on a quiet link
     - 24 queues hold three entries each and time out after 10 us. The
       ASIC has nothing to send and holds the 6 frame credits that the
       rule allows (24 lines, 408 units). A flush needs 408 + 17 = 425
       units against 423, so it is never granted and the 72 entries stay
       in the device while the ASIC stays quiet.
     - high
     - Frame grants stop at 406 units, which keeps 17 units for a flush,
       so with nothing else moving a flush always fits. An idle output
       then allows 5 frames instead of 6 when every record in flight can
       complete a line. With the limit at 440 (row 56) frames stop at 423
       units while T < N, and with T >= N six frames take 408 units and
       leave 32, so an idle output allows 6 frames and a flush still fits.
     - Unit: ``tb_intr`` quiet-link grant against the credit unit, and
       ``tb_rx_credit`` with the planted fault ``no_flush_reserve``.
   * - 69
     - A timeout flush clears the pending bit of a register flush
     - Queue 5 is flushed by its timeout, and while that flush's completion
       waits in the queue configuration, the board controller writes
       ``Q_CONTROL[9]``. The completion clears bit 9, so the register reads
       0 before the register flush has sent the line, and a record placed
       in between is not yet in host memory when software sees the flush
       done.
     - medium
     - A flush of kind 0 reports no completion to the queue configuration
       (Line coalescer, Flush, teardown and init).
     - Top level: ``timeout_meets_flush`` (register flushes before, at
       and after the timeout of the same open line).
   * - 70
     - A writeback counted after its vector's message was taken is lost
     - Vector 4 has a message waiting. The write scheduler takes it, and
       then hands over a writeback of queue 9 on vector 4. If the count of
       that writeback reaches the vector RAM before the record that the
       message was taken, it is treated as covered by the message,
       although the message frame went out ahead of it, and no message
       ever reports those entries.
     - high
     - The scheduler hands the message frame to the vector unit on the
       count stream in link order, and the wait ends when that entry is
       taken, so every writeback handed after the message is counted
       after the wait has ended (row 74, 37a5a3f).
     - Unit: ``tb_intr`` counts writebacks right after each take and
       requires their message. Top level: the checks of a missing message
       in ``moderation_count`` and ``interrupt_all_vectors``.
   * - 71
     - Queue counters keep their counts through a core reset
     - Queue 2000 counts 64 records and 16 full lines, and the core is
       reset. The reset table clears the counters, but they sit in block
       RAM, which the reset does not touch, so both still read their old
       values and go on counting from them.
     - medium
     - Each counter bank clears itself after a core reset, one queue per
       cycle (27.3 us). A read of a queue that the clear has not reached
       returns 0, and its increments wait until the clear passes it
       (Interface, Queue counters). The error log also counts its lost
       entries in ``ERROR_LOG_LOST``, which the reset clears.
     - Top level: ``counters_after_core_reset``. Unit: ``ctrl_block_tb``
       clear and lost count checks, each seen to fail on a planted fault.
   * - 72
     - A queue of an old reset epoch reads as live again
     - The epoch stepped on every ``core_clk`` edge while the core reset
       was held, so a reset of 254 cycles stepped it 255 times, back to
       the same tag, and left every queue live with its old context. With
       a one-cycle step, a queue untouched through 255 resets still gets
       its tag back.
     - high
     - The epoch steps once on the first edge of each reset, and a sweep
       in the idle cycles of the register port sets every tag that is
       neither zero nor live to zero, 2,048 words in 8,192 idle cycles.
       Its position survives resets, so a stale tag returns only if 255
       resets fall within one sweep, fewer than 32 idle cycles apart on
       average (Line coalescer, Queue configuration).
     - Unit: ``queue_config_tb``, a reset of 254 cycles and 257 resets
       100 cycles apart, which fails without the sweep (at reset 255) and
       on the earlier design (at the first reset).
   * - 73
     - Status words read UP with next 0 during a core reset
     - The link is drained with 146 frames acknowledged, and the core is
       reset. The published count clears at once, but the last state word
       in ``ctrl_clk`` still reads UP, so for about 1 us the ASIC receives
       UP words whose next number acknowledges frames it never sent.
     - medium
     - The status words stop as soon as a core reset is asserted and
       resume with the first state word after it (Specification, Reset
       plan).
     - Top level: ``counters_after_core_reset``, which failed on this
       before the fix.
   * - 74
     - A writeback handed just before its vector's message is taken counts
       toward the next message
     - Queues 20 to 27 share vector 7 without moderation. The writeback of
       queue 21 raises a message, and the writebacks of queues 22 and 23
       are handed while it waits, so the Interface covers them. The
       message leaves after them, and the next one carries queue 23, ahead
       of the writebacks of queues 24 and 25. The vector pipeline takes
       the message before the counts of 22 and 23, which then count toward
       the next message. No message passes a writeback, but with a count
       limit C a message can follow fewer than C new writebacks.
     - medium
     - The write scheduler reports every message frame that it hands to
       the transmit link on the writeback count stream, behind the
       writebacks handed before it, and the vector unit ends the wait of a
       message only when it takes that entry. A message therefore covers
       exactly the writebacks between the message before it and itself on
       the link, and each message follows at least C writebacks that no
       earlier message covered (Interface, Interrupt vectors), at
       37a5a3f.
     - Unit: ``tb_intr`` hands the count of the last covered writeback
       right after the take, with no limit and with C = 3, and the
       design before the fix fails it. Top level:
       ``interrupt_behind_writeback`` and ``moderation_count``, with the
       checker tightened to the rule, pass at 37a5a3f. The design before
       the fix fails ``interrupt_behind_writeback`` on 28 messages under
       it, and sends 285 messages there against 276 with the fix.
       ``interrupt_count_covered`` (row 95) passes with the fix, with
       every message after at least 4 new writebacks against the limit of
       3.
   * - 75
     - A core reset toggles a receive credit pin
     - The link is drained and the ASIC holds all 8 frame credits after an
       odd number of grants, so ``rx_credit_frame`` stands high. A core
       reset clears the pin register to 0, and the ASIC counts the falling
       edge as a ninth credit 12 ns later, before any status word tells it
       to clear its counts. The Reset plan says that the credit pins do not
       toggle during a core reset.
     - medium
     - The credit pin registers keep their level through a core reset and
       are cleared by the board reset alone, through their own
       ``reset_sync`` in ``core_clk``, since the counts restart from the
       status words and not from the pin level (Specification, Reset
       plan).
     - Top level: ``reset_each_domain``, which failed on this before the
       fix, and ``reset_core_credit_high``, which resets the core while
       the pin stands high and fails on a copy of the credit unit whose
       pins take the core reset.
   * - 76
     - Reserved output places slow a queue whose lines complete late
     - One queue at 50 M records/s with each line's last record three
       places late (``rate_last_late``). Since the reserved output places of
       row 41 were built (6202ff1), the input rate falls from 50.92 M
       records/s on the commit before to 38.54, and reversed groups fall
       to 49.56. The coalescer unit testbench still gives 1.249 cycles per
       record for the same pattern at 2363273, which holds the change, so
       the loss lies between the reserved place and the output, not in the
       pipeline. The cause is the item of kind 1 that the store-out GM of
       nearly every line pushes when it completes the open line. The
       write scheduler spends a job of three core cycles on it, so every
       line costs 7.5 of the 6 cycles that 50 M records/s leave.
     - high
     - A GM that fills a place and moves the written index writes the new
       index into the last item of the output queue when that item has
       the same queue and is not the only one, and pushes an item of kind
       1 only otherwise (Line coalescer, Output order, and Specification,
       Output budget). ``rate_last_late`` reaches 51.02 and
       ``rate_reversed`` 51.04 M records/s at 1a6aa36, and 50.76 and 51.07
       at d209ee7 with the receive stream registers, and
       ``store_out_order`` keeps its store-out line at 718.7 ns.
     - Top level: ``rate_last_late``, ``rate_reversed`` and
       ``rate_last_late_short``. Unit:
       ``tb_coalescer`` store-out index behind another queue, with the
       planted fault ``index_any_queue``.
   * - 80
     - Generation check of S4 not reached by the coalescer unit testbench
     - A queue is enabled again while a gather or store-out of its old life
       is still on its way, so that the GM of the old generation reaches
       S4 right behind the init or after it and must be dropped. The unit
       testbench never sends such a GM. With the generation check of S4
       forced true, or taken from the base context also when the
       operation one ahead has the same queue, ``tb_coalescer`` still
       passes (found by planting both faults at cf6af67).
     - medium
     - Covered in the tests. A unit case disables and enables 40 queues 0
       to 39 cycles after the record that completes a window line by a
       store-out, and on 4 of them the store-out GM of the old life
       reaches S4 right behind the init. With the check taken from the
       base context, that case fails and the testbench without it passes
       (design of 8db1bf8). The check forced true is also caught by the direct-form
       check, because records carry an arbitrary generation bit.
     - Unit: ``tb_coalescer`` queue enabled again, planted faults
       ``generation_always_matches`` and ``generation_from_base``. Whether
       a top-level case sends such a GM was not checked.
   * - 81
     - Coalescer short of its out-of-context aim of 100 MHz
     - The unit placed and routed alone at grade 8 (``flow/ooc.sh
       coalescer_core``) reaches 97.6 and 87.3 MHz on seeds 1 and 2 at
       8e430e5, against the aim of 100 MHz. Both slowest paths are the S4
       context loop, from the loop copy of the result through the
       deferral or store allocation of a record to the window of the
       result (10.25 and 11.45 ns, 8.2 and 9.4 ns of it routing), because
       the loop registers and the S4 logic are placed up to 26 columns
       apart. The figure moves by several MHz between seeds and between
       commits that leave the pipeline alone (cf6af67 gives 92.1 and 86.4
       MHz, its merge 6322b53 gives 84.0 and 90.2).
     - medium
     - In part. The deferral buffer is in LUT RAM, S4 starts from
       registered kind flags, the issue takes are decided side by side,
       and the completion picks the context result after the register
       (Line coalescer, Pipeline and Operations and issue). At grade 7
       the unit now meets 75 MHz with 91.3 MHz on seed 1 (68.7 at
       bd78aeb). With the register copies of row 103 and the issue select
       of row 104 the unit reaches 99.2 and 99.7 MHz at 8db1bf8 (96.7 and
       92.3 at a4c9d38), still short of the aim. Its slowest endpoints
       then lie in the S4 loop, the control word path of S3, the output
       queue and the store engine within 0.4 ns of each other. At grade 7
       it reaches 79.1 and 80.9 MHz on seeds 1 and 2 at 8db1bf8. Merged
       with the store engine, output queue and slot count changes of
       e005730, the unit meets the aim at grade 8 with 103.4 and 103.6
       MHz. Grade 7 was not run at that commit.
     - Out of context: ``flow/ooc.sh coalescer_core`` at grades 8 and 7 on
       seeds 1 and 2.
   * - 82
     - The pick still reaches the message FIFO of the vector unit
     - ``intr_ready`` is the scheduler's interrupt pick, and the message
       FIFO pops its two-entry buffer and decides its next fetch from it
       in the same cycle, so one ``core_clk`` path runs from the FIFO head
       through the pick and back into the FIFO. On seed 4 of 68372fd the
       routed ``core_clk`` path ended there. Since 2b41fb7 the pick no
       longer waits on the transmit link's ready, but the round trip
       remains.
     - medium
     - The scheduler takes the head message into a register of its own
       whenever that register is empty, so ``intr_ready`` is a register.
       Before 37a5a3f this would have widened the case of row 74, because
       a message ended its wait when it was taken. Since then a message
       ends its wait when its frame is handed over, so taking it early
       changes nothing that is counted.
     - ``write_scheduler.sby`` proof (the register's ready and its
       content never both set). Unit: ``tb_write_scheduler`` with the
       planted fault ``messageready``. Top level: ``moderation_count``,
       ``interrupt_all_vectors``, ``interrupt_behind_writeback``. Out of
       context 146.82 MHz (grade 8, seed 1). Not yet confirmed in a routed
       run.
   * - 83
     - The third read cycle costs spread traffic some rate
     - Full-length runs on the commit before the overlapped jobs (ccff080)
       and on 2b41fb7, which adds them: ``rate_spread`` falls from 32.59
       to 31.98 M records/s and ``rate_spread_random`` from 44.0 to 43.4,
       while ``rate_reversed`` rises from 49.56 to 50.94 and
       ``rate_last_late`` from 38.67 to 39.66. A line now spends one cycle
       more in the scheduler and in ``out_units_queued``, and the record
       path is 13 ns longer, which the grant rule sees on traffic where
       every record in flight may complete a line. The cause has not been
       traced further.
     - low
     - None. Both cases already miss 50 M records/s for the reasons of
       rows 46, 56 and 57, and the loss is 2% of their rate.
     - Top level: ``rate_spread`` and ``rate_spread_random`` (listed
       misses).
   * - 84
     - The coalescer band from Y11 leaves no routing margin
     - With the band from Y11 to Y81 and the coalescer RAMs in rows 22, 46
       and 70, seeds 1 to 3 of 0aab306 came down to 304, 471 and 244
       overused wires and then diverged. The overuse lay between the top
       of the band and row 22 (X45 to X76, Y16 to Y42), where the control
       logic beside the QSPI pins shares the tiles and the RAMs of row 22
       draw their line buses.
     - high
     - The band runs from Y23 to Y93 (the same 6,072 tiles), the coalescer
       RAMs take rows 46, 70 and 82, and the other RAMs row 22 beside the
       control logic (Specification, Floorplan). All four seeds route at
       0aab306, ccff080 and 449ff55.
     - Runs: ``make pnr-seeds`` (run records of 0aab306, ccff080 and
       449ff55).
   * - 85
     - The record handshake runs from the receive FIFO RAM to the coalescer
       and back
     - The record valid came from the FIFO RAM output (4.26 ns after the
       clock) at the left edge, and the coalescer's ready went back to the
       RAM's read enable, so one ``core_clk`` path crossed from X10 to X52
       and back (66.09 and 65.34 MHz on seeds 1 and 2 with the band to
       Y93).
     - high
     - Two stream registers take the records from the RAM output, and the
       coalescer's ready reaches only them (Specification, Data path). Each
       record takes one core cycle more, and the listed misses
       ``store_out_order`` and ``hole_behind_queue`` grew by 16 ns at
       0b5691e. ``latency_worst`` was not run again.
     - Unit: ``tb_rx_link``. Top level: every short case. Runs: run record
       of ccff080.
   * - 86
     - Wide registers are enabled by decisions made across the die
     - The job description of the store engine (180 bits), the scheduler's
       two item registers (560 bits each) and the WF and TD operation of
       the store engine (652 bits) were loaded only in the cycle that
       started their job or took their item, so each clock enable waited
       for the deciding logic and then crossed the region of its register
       (69.03 MHz at e1bcf02, 64.02 and 61.84 MHz at ccff080, 70.93 MHz at
       449ff55, a single enable net of 8.44 ns).
     - medium
     - Each register loads whenever its old value is no longer needed (no
       job waiting, an item count below it, the cycle before the send),
       from registers or one decode, and a valid bit beside it marks the
       value in use.
     - Unit: ``tb_coalescer``, ``tb_write_scheduler``. Runs: run records
       of ccff080 and 449ff55 (the WF and TD operation was not routed in
       either).
   * - 87
     - Far records of several queues in turn miss the cached far tail
     - Queues 20 and 21 each have a hole in line 0 and then fill lines 1
       to 60 in ring order, one record of each queue in turn. With the
       tail of one far list cached, every far record misses and reads the
       tail of its list (8 cycles), and the record that completes a line
       walks from the head, about 55 cycles a line as before the cache.
       The 8 frames granted before the far path is seen busy hold the
       first far lines (9 and 10) of both queues for up to 4,557.1 ns at
       57be642.
     - high
     - A second set of tail registers parks the tail of one more queue and
       swaps it in with one cycle (Line coalescer, Store engine), so two
       queues in turn pass at 1,893.0 ns (c38e23d). Any fixed number of
       cached tails is defeated by holes in more queues, so the far tail
       table also holds the element before each tail (Line coalescer,
       Reorder store). The slow path decides a record at or beyond the tail
       from the table and the tail row. For the record that completes the
       tail line it loads the tail node and the element before it into the
       cached set and decides the record there, without a walk. A far line
       of four queues in turn takes about 40 engine cycles instead of 54,
       whatever the number of queues, and three queues in
       turn reached 1,280.1 ns and four 1,600.1 ns on the lines then timed
       (485fae8, against 1,721.3 and 2,233.5 ns at 51b4f87). The table
       takes one more EBR. The first far lines of each queue were not
       timed in those runs. Timed since ab160da, they take 3,509.1 and
       2,509.4 ns on the design of 73459d2, since their records are granted
       before the far path is seen busy (Specification, Far path charge),
       and both cases are listed misses.
     - Top level: ``hole_behind_two_queues``, ``hole_behind_three_queues``
       and ``hole_behind_four_queues``. Unit: ``tb_coalescer`` far records
       of two queues in turn (3.57 cycles per record against a limit of 4),
       of three queues (4.78 against 10) and of four queues in turn behind
       a hole (9.99 against 11, 13.59 with the walk), with the planted
       faults ``no_far_tail``, ``no_parked_tail``, ``park_over_newer_row``
       and ``no_stored_prev_node``.
   * - 88
     - The record bound feeds the cached far tail in bursts
     - The far lines of one queue fill in ring order at the cached tail.
       The engine can decide such a record in 2 cycles, 9 a line, but
       at 57be642 records were held from 2 commands with up to 8 issued
       operations not yet counted, so the engine ran in bursts and waited
       between them. The unit testbench measured 3.36 cycles per record for
       lines filled in order and 2.79 for three-slot far lines there.
     - low
     - None. The record bounds keep records alone below the engine bound
       (Line coalescer, Operations and issue, and row 151), and
       ``hole_behind_queue`` passes.
     - Unit: ``tb_coalescer`` far lines in order behind a hole and far
       tail cases (57be642). Top level: ``hole_behind_queue``.
   * - 92
     - The interrupt unit testbench cannot reach the order of row 74
     - The write scheduler stand-in of ``tb_intr`` drove each count in the
       cycle in which it took the writeback, and took messages in any
       cycle, while the scheduler hands a count over a cycle after its job
       finishes and may take a message in that job's last cycle. The count
       of a writeback handed just before a message therefore never reached
       the vector unit after the take, and the fault of row 74 passed the
       unit testbench.
     - medium
     - The stand-in starts a job at most every third cycle and hands the
       writeback or message of each job to the stream four cycles after
       its start, as the scheduler does, and checks every message against
       the writebacks handed since the message before it. With it, the
       design before the fix of row 74 fails (37a5a3f).
     - Unit: ``tb_intr`` (vectors 11 and 13).
   * - 94
     - A rate regression passes CI
     - Commit 6202ff1 takes ``rate_last_late`` from 50.92 to 38.54 M
       records/s, and every stage of CI passes, because the rates are
       measured only in the full-length runs outside CI.
     - medium
     - The short case ``rate_last_late_short`` (2,048 records, about 17 s
       on Verilator) requires 51.6 M records/s, which is 50 without the
       training bursts that its 512 frames end before. It reads 52.48 at
       f4b5300, 39.52 at 6202ff1 and 39.40 on the design of e1bcf02, and
       52.59 with the fix of row 76.
     - Top level: ``rate_last_late_short``.
   * - 95
     - The top-level check of the count limit passes a message that
       follows fewer than C new writebacks
     - Eight queues share a vector with a count limit of 3 and complete
       their lines together (``interrupt_count_covered``). The writebacks
       of queues 24, 20 and 25 are handed while the message of queue 23
       waits, and the next message follows the writebacks of queues 26 and
       27 alone. The checker required only k times C writebacks before the
       k-th message, which the covered writebacks make up, so the fault of
       row 74 passed every case.
     - medium
     - The checker reports the fewest writebacks that a message follows
       since the message of its vector before it (``new_writebacks``), and
       a case requires a least value with ``limit min_new_writebacks``.
       ``interrupt_count_covered`` requires 3 and reads 2 at 3b52704. With
       a count limit of 2 it read 1 on the design of e1bcf02 and 2 once the
       write scheduler used the count ready a cycle late (f970d4d).
     - Top level: ``interrupt_count_covered``, which reads 2 against 3
       before the fix of row 74 and 4 with it (428f1f5).
   * - 96
     - The router leaves failing arcs on detours
     - Seeds 1 to 4 of a4c9d38 route with no overused wire and
       ``core_clk`` at 67.13 to 71.44 MHz. On the worst paths single nets
       take 2.20 ns within one tile (seed 4) and 2.77 ns over 5 tiles
       (seed 3), because router2 stops once its arcs are legal and weighs
       congestion alone.
     - medium
     - ``make pnr`` runs router2 with timing-driven rip-up, which reroutes
       every net with an arc that misses its slack. Seeds 1 to 3 reach
       76.05, 74.69 and 74.53 MHz on the same placements. A seed that
       cannot meet ``core_clk`` reroutes up to the router's limit of 1,500
       iterations (about 27 minutes) and may end lower (seed 4, 65.63
       against 67.13 MHz).
     - Runs: run record of a4c9d38.
   * - 97
     - The store engine is split between both ends of the EBR rows
     - With every coalescer RAM in one region, the placer put the store
       entries at X26 to X37 and the link and far tables at X105 to X114.
       One register of the reader (``d_carried_hot``) then drives 130
       assembler LUTs over 63 tiles in 11.00 ns, slack -0.38 ns (seed 1 at
       a4c9d38).
     - medium
     - The 16 EBRs of the store engine have their own region at X17 to
       X30 (Specification, Floorplan). The engine keeps to X24 to X64, and
       its worst slack on seeds 1 to 4 is 1.42, 0.32, 0.93 and 0.73 ns
       against 0.65, 0.28, 0.72 and -0.14 ns before, both with rip-up.
     - Runs: run record of a4c9d38 with the store RAM region.
   * - 98
     - A vector operation is decided in one cycle from its RAM word to its
       write word
     - The vector pipeline selected the word from the RAM or the write
       just ahead, compared the epoch tag, applied the operation, compared
       the count limit and the deadline and raised the message in one
       cycle, and the next operation on the same vector read the result
       back in the next cycle. Out of context at a4c9d38 that loop took
       9.12 ns over 12 logic levels from the forwarding select into the
       write word (109.63 MHz, as at 428f1f5). In the full device the
       epoch register was placed apart from the vector logic, and the path
       from ``intr.epoch`` into the write word limited seed 3 of 449ff55 (a
       net of 2.87 ns from X11/Y21 to X54/Y24) and seed 1 of 234225d
       (69.09 MHz).
     - high
     - The RAM is addressed from the register of the picked vector, and
       the operation is decided over two stages with the epoch compare
       selecting only at a register. The pick never takes the vector that
       it took in the cycle before, so every forwarded word comes from a
       register, and the vector part compares with its own copy of the
       epoch (Specification, Timeout flush and interrupt vectors, Vector
       pipeline). Out of context at 0a100b7 the unit reaches 161.89 and
       162.00 MHz at grade 8 (seeds 1 and 2) and 144.43 and 145.01 MHz at
       grade 7.
     - Unit: ``tb_intr`` checks every word read against the words written
       (``stale_forward``) and that no vector is picked twice in a row
       (``no_clash_wait``). Top level: the interrupt and timeout cases in
       the short run. Runs: ``flow/ooc.sh intr_unit``, and ``make pnr
       RIPUP=`` at b6736d8, where grade 8 seed 1 meets every clock
       (``core_clk`` 75.95 MHz) with a worst slack of 2.44 ns inside the
       unit. At grade 7 (seed 1) one endpoint of the unit fails by 0.84 ns,
       the ``Q_TIMEOUT`` copy behind the register bus address decode that
       the unit shares with the control block.
   * - 99
     - The execute state of the control CPU drives its enables from the
       adder
     - The execute state judged a load or store address (program range,
       data range, register window, alignment) from the adder result and
       used the halt decision as the enable of the 32-bit halt address,
       the PC and the 57 bits of the bus payload. Seed 1 of 2f8b2bc at
       grade 7 missed ``ctrl_clk`` with 48.56 MHz from ``operand_b`` to
       ``halt_pc``. Out of context at a4c9d38 (grade 7, seed 1) the path
       from the operand through the adder and the range compare into the
       enable of ``halt_pc`` took 13.01 ns.
     - medium
     - The range checks decide only the state, the halt cause and the bus
       request of a load or store, the halt address follows the PC until
       a halt, and the payload of a window access is loaded whether or not
       it halts (Specification, Control CPU, Resources and timing). The
       cycle counts are unchanged. Out of context at 55c200d the CPU
       reaches 81.51 and 83.83 MHz at grade 7 (seeds 1 and 2) against
       76.84 and 78.31. A first attempt (cac0dc4) checked the address in
       the memory state, which cost a register window access one cycle and
       moved the firmware's accesses enough to fail ``bus_write_meeting``
       and ``recovery_cpu_held``, so it was not kept.
     - Unit: ``tb_cpu`` halt cases on misaligned, unmapped and window
       accesses, ``tb_firmware`` and ``rv32i_selftest``. Top level: the
       firmware cases of the short run. Runs: ``flow/ooc.sh control_cpu``,
       and ``make pnr SPEED=7 RIPUP=`` at b6736d8 (seed 1), where
       ``ctrl_clk`` reaches 63.18 MHz while ``core_clk`` misses at 67.87
       MHz.
   * - 100
     - A command waits for the store-outs that pass it
     - With store-outs taken ahead of the command FIFO (533851e, taken
       out at 8f8ea8a).
       Queue A runs the pattern of ``rate_last_late``, so a store-out
       reaches the engine about every fifth cycle, while a refill of queue
       B waits staged. Each store-out keeps the reader for 5 cycles and
       passes the refill, and the records of queue B stay deferred
       meanwhile. Once a store-out is queued behind the refill, records
       are held at 2 commands, so only the operations already issued (up
       to 8) can bring more store-outs, and the refill waits up to about 9
       store-outs (54 engine cycles) beyond its bound of 62 cycles.
     - medium
     - None. A limit of one pass per staged command was built and
       dropped, because a teardown that another store-out had passed
       would then go ahead of an older store-out of its own queue, whose
       GM would follow the TD. The wait stayed bounded by the hold of
       records. Since 8f8ea8a the engine takes commands in order again, and
       nothing passes a command.
     - Unit: ``tb_coalescer`` at 533851e in every case, with the line
       count, output order and pacing checks. No case made store-outs pass
       a refill.
   * - 101
     - The output idles for the store-out's own time
     - ``store_out_order`` with store-outs taken first (533851e). The store-out of
       queue 40 finds the engine idle, so nothing passes, and its place is
       filled about 20 cycles after the reservation (the command FIFO and
       its staging register, three reads of a chain two cycles apart, the
       return pipe, the operation FIFO and S1 to S5). Meanwhile the 32
       lines of queues 41 to 72 queue behind the place, and the last of
       them leaves 2,122.8 ns after its record, as with the commands in
       order.
     - high
     - The store-out keeps its own time, and the output no longer waits
       for it, since the lines behind its place pass it (row 53). A head
       register in the store-out FIFO saved one cycle (2,106.8 ns) and
       took ``rate_last_late`` from 50.76 to 50.51 M records/s on a copy
       of the design, so it is not built.
     - Top level: ``store_out_order`` (1,906.7 ns at a23f1d3),
       ``rate_last_late``.
   * - 103
     - Synthesis merges the copies of the loop registers
     - The completion of S4 is registered for the loop copy of the context
       and for the forwarding copy, and the queue compare that clears the
       loop copy has copies of its own. Registers with the same input are
       merged by yosys unless each is a register of its own name with
       ``keep``, and the bits of a vector register are merged even then.
       At a4c9d38 one flip-flop of the completion drove 278 loads and one
       of the queue compare 140, and the slot of a record in S4 shared its
       flip-flops with the index of the operation bundle. Out of context
       the first net of the completion took 1.4 ns on the slowest paths of
       seed 1 (96.7 MHz), and in the routed device the slowest path of
       every seed starts there (run record of a4c9d38).
     - medium
     - Each window line and the head fields have registers of their own
       for the completion and the queue compare, the forwarding copy has
       its own, the slot is a one-hot register beside S4, and both skip
       counts are registered so that the completion picks one after the
       register (Line coalescer, Pipeline). The unit reaches 99.2 and
       99.7 MHz at 8db1bf8. The routed device was not run at that commit.
     - Out of context: ``flow/ooc.sh coalescer_core`` at grade 8 on seeds
       1 and 2. Unit: ``tb_coalescer`` with the planted fault
       ``skip_without_advance``, which now takes the registered count
       without the advance.
   * - 104
     - The issue takes drive the whole record field
     - The takes of S0 selected 128 bits of record data as well as the
       kind, queue, index and flags of the issued operation, so each take
       drove about 170 LUTs. Out of context at a4c9d38 (seed 2) the path
       from the quiet flag through the takes to the S1 register took 10.9
       ns, two of its nets 2.8 ns each, and in the routed device the same
       select drives about 130 LUTs from X23 to X70 (run record of
       a4c9d38).
     - medium
     - The record field of each source is registered as it stands and S1
       chooses it with registered copies of the takes, one for each 32
       bits, so the takes drive about 40 bits (Line coalescer, Operations
       and issue). At 8db1bf8 the slowest path into S1 takes 8.2 and 7.7
       ns on seeds 1 and 2, against 10.0 and 10.9 ns at a4c9d38 (listed
       from the SDF of each run, Line coalescer, Resources and timing).
     - Out of context: ``flow/ooc.sh coalescer_core`` at grade 8 on seeds
       1 and 2. Unit: ``tb_coalescer``, every case.
   * - 105
     - Two queues whose last records come late in turn run below 50 M
       records/s
     - Queues 2 and 3 each send every line's last record three places
       late, and take frames in turn (``rate_last_late_two_queues``). Nearly
       every line leaves by a store-out whose GM moves the written index,
       and the last item of the output queue then mostly belongs to the
       other queue, so the index could not go into it. At a4c9d38, 2,275 of
       the 4,096 lines pushed an item of kind 1, each a job of three core
       cycles for the write scheduler, and the input reached 45.55 M
       records/s.
     - high
     - The moved index is written into the newest item of its queue in the
       output queue, which is the GM's own place or one behind it, found
       in a RAM of 2,048 slot numbers (Line coalescer, Output order). No
       item of kind 1 is left in that run, which then reached 48.21 M
       records/s with the scheduler of a4c9d38 and was held by the
       writebacks of row 106.
     - Top level: ``rate_last_late_two_queues``, ``rate_last_late``,
       ``rate_last_late_short``. Unit: ``tb_coalescer`` store-out index
       behind another queue, with the planted fault ``index_any_queue``,
       which now writes the index into the last item of any queue. Runs:
       ``flow/ooc.sh coalescer_core`` at f2988f6 reaches 87.08 MHz at
       grade 8 on seed 1, limited in S5 of the pipeline
       (``s5_loop_mask`` into ``s5_kept_ctx``), with 114 EBR and 986
       LUT RAM cells. The output FIFO write was not placed and routed in
       the full device after the change.
   * - 106
     - Writebacks in the gaps between lines fill the output link
     - With row 105 fixed, lines that leave by store-outs reach the write
       scheduler a few cycles apart, because each place waits for its GM,
       and the scheduler sent a writeback into every gap. In
       ``rate_last_late_two_queues`` it sent 3,306 writebacks for 4,096
       lines, 12.05 M x (17 + 0.81 x 4) = 244 M of the 250 M units/s at the
       48.21 M records/s reached. The link backlog raised U, and the grant
       rule held the input back. Lines back to back at 50 M records/s leave
       a gap of three cycles after each line job as well, so spread traffic
       could take a writeback per line, 50 M units/s against the 37.5 M
       spare that row 7 counts on.
     - high
     - A writeback or message that finds no line waiting also waits for
       its 34 line units, unless no line has been picked for 12 cycles
       (Specification, Writeback and interrupt share). The run sends 2,064
       writebacks at 39ef59f and reaches 51.15 M records/s at 465ff09, where
       ``rate_one_queue``, ``rate_last_late`` and ``rate_reversed`` read
       51.45, 51.20 and 51.25, ``latency_worst`` 1,869.7 ns,
       ``rate_spread`` 32.09 and ``rate_spread_random`` 44.0 (both listed
       misses), and ``rate_last_late_two_queues_short`` 52.69 against
       51.6. The bounds of
       row 7 become 870 us with interrupts and 410 us without, because a
       short frame may now follow a single line only after 12 cycles, and
       a round of all 2,048 queues at the sustained rate takes 655 us with
       interrupts and 328 us without.
     - Top level: ``rate_last_late_two_queues`` (51.15 M records/s again
       at f2988f6, with the other units' changes of that commit),
       ``rate_last_late_two_queues_short``, ``rate_spread``. Unit:
       ``tb_write_scheduler`` paced lines, with the planted fault
       ``gapfill``. Runs: ``flow/ooc.sh write_scheduler``, 147.36 MHz at
       grade 8 on seed 1 (f2988f6).
   * - 107
     - Records that open lines are charged as if two of them could
       complete one
     - In the first pass of each round of ``rate_spread`` every record
       goes to an empty line, but with T < N the rule charged N / 2 lines,
       34 units a frame, and its first frames waited for the lines of the
       fourth pass to leave. The pass took 2,603 ns against the 2,048 ns
       of the link (a4c9d38).
     - medium
     - The coalescer counts the slots filled in the open lines that are
       not full, in all (K) and after the first of each line (S), and the
       rule also bounds P by floor((N + S) / 3) and floor((N + K) / 4)
       (Specification, Grant rule). Both counts are sent only once the
       store has been empty and the engine quiet for 255 cycles. A first
       build (0e77cde) added ``store_used`` instead, and the coalescer unit
       testbench found a record that the engine hands back to a line
       missing from both counts until its operation passed S5. With the
       gate (9843e18) the first pass takes 2,171 ns, ``rate_spread`` rises
       from 31.94 to 32.88 M records/s, ``rate_one_queue`` from 51.17 to
       51.53 and ``latency_worst`` from 31.32 to 32.04 with its worst line
       at 1,870.4 against 1,872.0 ns, and ``rate_last_late``,
       ``rate_reversed`` and ``rate_spread_random`` read as before (full
       length against a4c9d38, and the same at 7434e08). The coalescer sends S split into 17
       floor(S / 3) and S mod 3, and the credit unit keeps F saturated in
       a register, because the build of 0e77cde, with the split and a
       table selected by the remainder behind the unit's input register,
       limited ``core_clk`` to about 60 MHz in a routed merge. Out of
       context ``rx_link`` now reaches 110.98 and 95.07 MHz at grades 8
       and 7 (88c06a2) against 114.98 and 98.71 MHz before the slot forms.
       The directed case of row 48 had stopped failing on
       ``done_without_delay`` once the flush reserve left it four
       credits, and it stands at the edge of the rule again.
     - Runs: ``flow/ooc.sh rx_link``; the full device was not placed and
       routed with 88c06a2. Unit: ``tb_coalescer`` slot counts against its
       line truth, seen to
       fail without the gate and with a wrong later-slot term;
       ``tb_rx_credit`` slot edges, a frame done with its last slot,
       lagged traffic with the slot counts binding, and the planted faults
       ``no_filled_units``, ``later_without_spare`` and
       ``later_for_frames_out``. Top level: ``rate_spread`` and the drain
       check of every case.
   * - 108
     - The ceilings of the spread runs leave out what the design adds
     - Row 46 gave 39.8 M records/s for ``rate_spread`` and row 56 45.7
       for ``rate_spread_random``. The writeback share sends a short frame
       after every two lines under a backlog, so a line takes 76 ns and
       the completing pass needs 7,728 ns, not 6,704 ns. A credit is
       granted only when a whole frame of 68 units fits, so the rule holds
       409 units on average on random spread, not 440, and the credit loop
       is 32.11 cycles to the frame done in the credit unit (adf3301).
     - low
     - None needed in the design. The Specification (Rate on spread
       traffic, Rate on random spread) derives 36.9 M records/s with the
       writeback share, 35.4 with the fixed delays of the fourth pass and
       34.3 with the training bursts for ``rate_spread``, which reads
       32.98. For ``rate_spread_random`` it takes the loop, the charge and
       the output queue from the run, which reads 44.0, and estimates 47.5
       for any grant rule with this loop. The earlier estimate of 43.1 was
       below the run of 9dbe9a8 and is withdrawn.
     - Top level: ``rate_spread`` and ``rate_spread_random`` (listed
       misses), ``loop_statistics`` for the statistics themselves.
   * - 109
     - A frame start is decided through the line table and three sequence
       comparators
     - The sender read the length of the slot at ``send_seq`` from the
       512-entry line table (LUT RAM, one RAM and five multiplexer levels),
       compared ``send_seq`` with ``head``, ``built`` and ``fresh_seq``,
       and then decided the start that steps ``send_seq``, spends a credit
       and drives the word selects. On seeds 2 and 3 of a4c9d38 that path
       ran from ``send_seq`` into the credit count and ``rewind_pending``
       over 12 to 13 LUT levels within 25 tiles (slack 0.21 and 0.35 ns at
       75 MHz), and with rip-up it was the worst ``core_clk`` path of seed 1
       (slack 0.18 ns). Out of context at a4c9d38 it had 9 levels (121.26
       and 126.49 MHz on seeds 1 and 2).
     - medium
     - Every comparison and the slot length are registered for the value
       that ``send_seq`` takes on the next edge, and a slot at ``built``
       that is not at ``head`` takes its length from the build
       (Specification, Transmit link, Start decision). Starts happen in the
       same cycles as before, and the unit testbench prints the same frames,
       latencies and counts at eacb11f as at a4c9d38. The table has a
       second LUT RAM read port, and with row 110 the link synthesizes to
       223 more LUT4, 32 more distributed RAM cells and 78 more flip-flops
       out of context (d7bc600).
     - Unit: ``tb_tx_link`` checks every flag, distance and held length in
       every cycle (planted fault ``lookahead``). Top level: the short run
       and ``rate_one_queue``. Runs: ``flow/ooc.sh tx_link``, seeds 1 and 2,
       and ``make pnr`` seeds 2 and 3 at f2b4694, where the worst transmit
       path has a slack of 2.96 and 1.74 ns.
   * - 110
     - The skip and acknowledgement tests and the status decode feed the
       sender through carry chains and seven levels
     - With the start registered (eacb11f, a0b2057), the worst paths of the
       link out of context ran from ``ack`` through two subtractions and a
       comparison into ``fresh_seq``, then from ``ack`` through the range
       test of a status word, a subtraction and an increment into
       ``ack_gap`` (8.15 and 8.28 ns on seeds 1 and 2 at a0b2057). The
       status word reached ``fifo_clear``, the frame selects and the event
       registers over 7 levels through the restart decode (eb118fe).
     - low
     - The skip and range tests compare distances from ``unsent_seq`` that
       are kept as registers, and each status word is decoded in the cycle
       after the crossing against the fields of the word before. The word
       acts one core cycle later, which the acknowledge delay, the window
       and the credit count allow (Specification, Transmit link, Start
       decision). At d7bc600 no ``core_clk`` path of the link has more than
       6 levels, and the worst path is the replay RAM read into the word
       register.
     - Unit: ``tb_tx_link`` with every planted fault. Top level: the short
       run. Runs: ``flow/ooc.sh tx_link``, seeds 1 and 2.
   * - 112
     - The element before a far tail goes stale when the slow path changes
       the list ahead of the tail
     - Queue 2046 has far nodes of lines 8 and 20. Line 0 completes and the
       refill opens line 8 from the far list, so node 20 is head and tail,
       while the tail table still names the entry of node 8, now a record
       of the open line. In the same way a walk that completes line 19
       joins it into the run of line 20 right before the tail node 21 and
       returns the run's entry. The record that completes the tail line
       then reads a returned entry as the element before the tail, and a
       join with it loses the lines of the real run (with the join fault
       planted at ab0acd1, the written index of the case stops at 84 of
       88).
     - high
     - Every change of a far list that moves its tail or the element
       before the tail writes the tail table in the same step: a node
       appended, a join that makes a run the tail or moves the run before
       the tail, and a refill that takes every element ahead of the tail
       (Line coalescer, Reorder store). A node inserted in the middle of
       the list marks the element not known, and the record that completes
       the tail line then walks the list.
     - Unit: ``tb_coalescer`` case of the node before the far tail after a
       refill, an insert and a walk, and the stored tail and the element
       before it checked against the link RAM at every slow-path tail read,
       with the planted faults ``stale_prev_after_refill``,
       ``stale_prev_after_insert`` and ``stale_prev_after_join``.
   * - 113
     - A completed far line holds the next slow path until the reader is
       idle
     - In the unit case of four queues in turn behind a hole, a far record
       takes 1 cycle to be taken, 3.05 cycles in the cached-tail state, 4.55
       for the tail read, 0.75 for a second link write and 0.74 for the
       read of the element before the tail, on average (485fae8 and
       33e7600). The slow path and the write-back of a dropped tail wait
       until the reader is idle, so the record after a completed line
       waits for the reads of that line.
     - low
     - Reason for none: the wait is short and a fix would touch every
       slow-path access. In the unit case the slow path and the write-back
       of a dropped tail wait 2.0 engine cycles for the reader per completed
       far line of about 40 (0.50 per far record, 33e7600), and
       ``hole_behind_four_queues`` reached 1,600.1 ns on the lines then
       timed (row 87). Letting the slow
       path read the link RAM beside a reader job would need every
       slow-path read and write to yield the link port to the reader, and
       the write-back of a completed tail run would still wait for the
       reader, because the job reads the node row of the same entry.
     - Unit: ``tb_coalescer`` four queues in turn, with the engine cycles
       printed by step and the wait for the reader.
   * - 114
     - The pop decision of the output queue waits for a flag read through
       the slot pointer
     - At 9dbe9a8 the reserved flag of the head came from the 545-bit slot
       RAM through ``read_ptr``, which drives more than 500 LUT RAM cells,
       and went on through ``out_kind``, the void and merged flags and
       ``take`` into the image FIFO counters. It was the worst ``core_clk``
       path of grade 8 seeds 1 and 2 (slack 0.15 and 0.41 ns, 12 and 13
       levels) and missed by 0.37 ns at grade 7 seed 2.
     - medium
     - The reserved and merged flags of every place are kept in RAMs of
       their own, and those of the head in registers that read the next
       word ahead and take a write into the head's word from the write
       port. The void flags of the images run in a 1-bit FIFO with its head
       in a register (af4dde5). The queue presents the same items in the
       same cycles, and the coalescer unit testbench prints the figures of
       9dbe9a8. At 6a9adb3 the worst path of the queue leaves 1.60 to
       3.68 ns on grade 8 seeds 1 to 4. Out of context the coalescer now
       misses its 100 MHz aim (97.38 and 93.11 MHz on seeds 1 and 2). On
       seed 1 of 9fdfccd the worst path starts at the EBR of the newest
       slots (4.10 ns clock to output without its register), crosses 52
       rows in 2.90 ns and passes six LUTs into the head flags. A trial
       that registers the newest slot in the fabric and writes the moved
       index, the merged flag and the written index of a place two cycles
       after their operation (2632a31) reached 103.02 and 99.84 MHz, the
       second limited by ``park_hit`` to ``tail_prev_known`` in the store
       engine. It was not merged, because a place at the head then waits
       two cycles for the merge of its own fill, which lowered
       ``rate_last_late_two_queues`` from 51.15 to 51.12 M records/s
       (9fdfccd against 2632a31), and because its merge with 4779b0a
       (7f6c873) put 29,767 LUTs in the coalescer band, 61% against the
       limit of 60% (29,076 at 4779b0a).
     - Unit: ``tb_coalescer`` compares the head flags with the words that
       the queue wrote in every cycle with items (planted
       ``index_any_queue``). Top level: the short run. Runs: ``make pnr``
       seeds 1 to 4 at 6a9adb3, ``flow/ooc.sh coalescer_core`` (misses
       its aim).
   * - 115
     - The accepted step of the credit unit crosses the die before it is
       counted
     - At 9dbe9a8 the credit unit compared the published count of the
       receive FIFO with its copy beside the FIFO (X20/Y55), and the step
       crossed about 100 tiles into the frame counts beside the credit pins
       over 12 levels (slack 0.68 ns at grade 8 seed 2, -0.46 and -0.81 ns
       at grade 7 seeds 2 and 1). The queue counter banks compared the
       forwarded queue after the stage register, ahead of a 32-bit
       increment into the counter RAM (-0.00 and 0.06 ns at grade 7).
     - medium
     - The accepted and general steps are registered before they are
       counted (a54362e). A step only moves a frame from the credits out to
       the frames accepted, so F and the grant rule keep their values, and
       a frame's last record is placed many cycles after its step. The
       counter banks compare the queues a cycle ahead (6a9adb3). The
       full-length rates and latencies are those of 9dbe9a8.
     - Unit: ``tb_rx_credit`` checks every grant against the rule and that
       no frame done meets an empty count of accepted frames, with its
       planted faults, and ``ctrl_block_tb`` counts back to back. Top
       level: ``credit_restart``, ``reset_core_credit_high`` and the
       full-length ``rate_*`` runs. Runs: ``make pnr`` seeds 1 to 4 at
       6a9adb3.
   * - 116
     - A second place at the head stops the output queue
     - Queues 38 and 39 complete window lines one after the other, and 32
       open lines complete right behind them (``store_out_two_places``).
       The place of queue 38 moves to the wait register, the place of
       queue 39 then stands at the head without its image, and the 32
       lines wait behind it with the output idle until the first place
       has left. The worst line takes 2,121.2 ns (a23f1d3).
     - high
     - None yet. Each waiting place needs its own fields, the update of
       its written index and a turn in the order of the images, and the
       coalescer band holds 29,377 of its 29,462 LUTs with one waiting
       place (``make pnr SEED=1`` at a6526b8, the RTL of a23f1d3). A second register would cover this case but not
       a third place.
     - Top level: ``store_out_two_places`` (a listed miss).
   * - 117
     - A flush of a carried line would overwrite its full image
     - The last record of queue A's open line is carried behind the
       line's gather and reserves a place. A timeout flush of queue A
       then sends the merged slots as a partial image. That image is an
       item behind the place, and once the place's image is in nothing
       passes it, so the partial line reaches the host bridge after the
       full line and writes its empty slot over the carried record.
     - high
     - A flush sends no partial image of an open line whose slots are all
       filled, and a GM of a queue in teardown skips its partial image
       for such a line (a02adab). The full image follows into the place.
     - Unit: ``tb_coalescer`` teardown while the open line waits for its
       gather, where the teardown flush and the gather GM meet a carried
       line, with a check that no partial image follows the full image of
       its line and the planted fault ``claimed_partial``.
   * - 119
     - A far node of three records behind a hole slows every queue that
       sends gathers
     - Queue 40 holds one far node of three records at line 300 behind a
       hole at line 0, and queue 41 sends its lines with the last record
       three places late (``teardown_one_three_slot_line``). The node
       keeps ``far_three`` above zero and the gathers of queue 41 keep the
       command FIFO busy, so the far path counts as busy and the rule
       charges 176 units a frame. Queue 41 runs at 8.80 M records/s against
       51.20 alone, and at 8.64 while queue 40 is torn down, until the
       teardown job reaches the node after 606 us (33e7600).
     - medium
     - None yet. The far path counts as busy while nodes of three records
       exist and the engine has commands, because every advance of such a
       queue sends a refill. A trial that counts it busy only while a
       refill is outstanding (b20e12f) took queue 41 to 51.45 M records/s
       beside the held node and 47.44 during the teardown, and the other
       full-length runs kept the figures of ce06057. Merged with the
       bounded far walk (157ed6f, with the band widened to X115) it met
       timing on three of four seeds, but ``random_short_seed_5`` then lost
       15 of the 84 full lines of queue 0 (review row 141), and the trial
       was taken out at 1805c7d (Specification, Three-slot lines in
       teardown).
     - Top level: ``teardown_one_three_slot_line`` (a listed miss at 8.64
       M records/s).
   * - 121
     - In-order records of a queue with one far record wait for a refill at
       every line
     - In ``far_record_ahead``, record 232 of queue 11 (a ring of 1,024)
       arrives first, 58 lines ahead of the open line, and records 0 to
       231 follow in ring order at the full rate. Every advance of a queue
       with a far list sends a refill and defers the queue's records until
       it lands (Line coalescer, Line advance), so each line costs a
       refill and the lines leave 532 ns apart on average (40 core cycles).
       A far node that only waits for records does not set ``far_busy``
       (Specification, Far path charge), so the grant rule charges none of
       that time. Records queue behind the refills, the worst line takes
       4,565.5 ns and the input falls to 6.95 M records/s. In the random
       seeds of 31a8e67 every line over 2 us but four completes while some
       queue holds a far list (20, 45, 91 and 209 of 213 lines in seeds 1
       to 4, 24 in ``random_short_seed_5``), and the same mix without far
       lists passes.
     - high
     - Mended by row 154: a refill is sent only once the far list head can
       reach the new window of the open line, and it defers only the
       records that it may change.
     - Top level: ``far_record_ahead``, ``random_short_seed_5``, and
       ``random_seed_1`` to ``random_seed_4`` of ``make -C tb full``.
   * - 122
     - A refused first frame of a resend waits for the replay timer
     - In ``random_replay_timer_seed_2`` (seed 2 cut at 150 us of
       planned traffic) frame 1049, a short frame, arrives with a bad CRC
       at 401.9 us and the host bridge requests a resend. The first
       resent frame arrives 0.60 us later and meets a planned host bridge
       rejection. The request for 1049 is still open, so neither the
       refusal nor the gaps behind it raise a request, and the frame
       waits for the replay timer, 10.66 us after the error. The same
       happens to frame 1456 at 517.2 us, and ``TX_REPLAY_TIMEOUTS`` read
       2 at 3018b7f (testbench of e03de81). The output is lost for the
       10 us of each such replay. The device follows its rules. The
       testbench host bridge never repeated an open request, and it
       raised none on a bad frame while one was open.
     - medium
     - The Interface requires the host bridge to raise a request on every
       bad frame and to repeat an open request when ``next`` has not
       moved for 2 us (Acknowledgement and replay). That is longer than
       the 1,477 ns from a request to the judgement of the first resent
       frame (Specification, Acknowledgement and replay timer), so a
       repeat does not start a second resend. The testbench host bridge
       follows the rule, and the link model holds it. On the design of
       a23f1d3 with the testbench of 220f77f the errors come at 402.3 and
       518.3 us, the repeats at 404.4 and 520.4 us, the replay of 1049
       ends 2.88 us after its error, and ``TX_REPLAY_TIMEOUTS`` reads 0.
       On 3018b7f (testbench of eb0298e) with ``hb_no_request_repeat``
       it reads 1, because the bad CRC of frame 1070 at 407.3 us now
       raises a request for 1049. The case is still listed in
       ``tb/known_misses.txt`` for the line latency of row 121.
     - Top level: ``link_cex_tx_resend_lost``, ``replay_refused_resend``,
       ``replay_refused_no_repeat``, ``random_replay_timer_seed_2`` (a
       listed miss for row 121), ``random_seed_2`` of ``make -C tb full``.
       Model: ``no_hb_request_repeat`` (``make -C model mutants``).
   * - 126
     - A far record before the far tail still walks the list
     - Queue 0 holds 1,000 far lines of one record each (lines 8, 10 to
       2,006) and a record for line 2,005 arrives among the gathers of
       queue 1. It lies before the tail, so the engine walks the 999 nodes
       ahead of it at 4 cycles each, 4,008 core cycles (53.4 us). Records
       are held behind the engine, no line leaves for 53.3 us, and a line
       of queue 1 leaves 54.2 us after its last record.
     - high
     - The walk gives way to the commands of other queues between nodes,
       once it has passed two nodes since it started or went on, and goes
       on from the last node passed when no staged command can be taken.
       The records for lines 2,006 and 2,008 of queue 0 join the hold
       behind it. Queue 1's lines leave during the walk, and the worst
       line latency is 1,626.7 ns. The walk itself still takes 4 cycles a
       node and about 12 for each turn, and the far path charge keeps the
       grant rule at two frames until it ends (9.51 M records/s of input
       in the case). What the walk still blocks is listed in rows 136 to
       138.
     - Top level: ``far_insert_before_tail`` (1,626.7 ns at 41d3cfd, the
       design of 9137196, and 54,241.3 ns at 8b1ba63). Unit:
       ``tb_coalescer`` far walk of 300 nodes with gathers of another
       queue (63 of 64 lines left during the walk, 76 cycles at most from
       a line's last record to its image against a limit of 100, 41
       without the walk, 67 turns, at 41d3cfd).
   * - 128
     - The deferral bound holds the deferred records themselves
     - The Line coalescer section (Operations and issue) applied the space
       rules of the record stream to deferred records, and one of them
       holds records while the deferral buffer holds 3 records. In the
       coalescer model (scenario ``FAR_TAIL``) queue 0 sends 14, 13, 15,
       0, 1, 2 and 3. Record 0 is held for the gather of line 7, records 1
       to 3 are deferred behind it, and once the gather has completed line
       7 no deferred record may be reissued, so the queue stops (deadlock).
     - low
     - The RTL holds deferred records only by the output queue, event
       queue and command FIFO bounds (``ready_defer``), so the device never
       had the deadlock. The section now says that the bounds on the
       deferral buffer and on held frame ends hold only the record stream,
       and the model reissues by the command FIFO bound alone.
     - Model: coalescer model, scenario ``FAR_TAIL``, with the planted
       copy ``deferral_bound_on_reissue``. Top level:
       ``coal_cex_deferral_full``, and
       ``coal_cex_deferral_full_back_to_back`` (a listed miss for row
       121).
   * - 129
     - The store engine caches fewer far tails than the Line coalescer
       section states
     - The section (Store engine) loads the cached tail set again when the
       slow path completes the tail line, and swaps in the parked set for
       a record of its queue in one cycle. In ``store_engine`` at 062e4b9,
       a walk that completes the tail line while the element before it is
       not known passes through the join states and leaves both sets
       empty. A swap waits until a dropped cached row is written back, no
       dropped row is written back in a cycle of a decision at the cached
       tail, and a record chained to the tail node on the slow path loads
       the set with the element before the tail not known, where the
       section is silent. After such a walk the next far record of the
       queue reads the tail again, 7 engine cycles instead of 2.
     - low
     - None in the RTL, which is closed at grade 8. Each RTL form leaves a
       set empty or a row unwritten for a cycle longer, and a far record
       then takes the slow path or waits. The coalescer model checks the
       section's form (Coalescer pipeline model, Rules in the RTL) and was
       not run with the RTL's form.
     - Model: coalescer model, scenarios ``FAR_TAIL`` and ``FAR_PARK``,
       with the far tail checks and the planted copies
       ``no_write_back_wait``, ``refill_keeps_before``, ``join_keeps_tail``,
       ``insert_keeps_before`` and ``park_drops_newer_row``. Unit:
       ``tb_coalescer`` far tail cases, which check the RTL's form for
       correctness. No case measures the engine cycles that it adds.
   * - 130
     - The route report passes a crossing without a synchronizer, and
       none from or to a pin
     - The report held the worst path of each pair of clocks to 8 ns and
       left out every pair with a pin on one side, 5 of the 14 pairs at
       3018b7f. At grade 7 seed 1 of 6a9adb3 such a path took 8.49 ns
       unchecked, and the credit outputs, whose budget allows 4.7 ns, were
       never checked. A new path between two clocks that ends in no
       synchronizer passed as long as it took under 8 ns.
     - medium
     - ``flow/crossings.py`` finds every timed input reached from another
       clock or a pin, matches it to one row of the table of section Clock
       crossings of the Specification and holds it to that row's bound. A
       crossing without a row, a row without a crossing and a crossing over
       its bound fail ``make pnr``. At 3018b7f the 317 crossings of each of
       grade 8 seeds 1 to 4 and grade 7 seeds 1 to 3 meet their rows. On
       grade 7 seed 4 one transmit status input takes 4.57 ns against the
       4.5 ns that its budget allows.
     - Flow: ``make pnr`` (route report), ``make pins``
       (``flow/crossings_test.py``).
   * - 132
     - The status channel budgets leave out the routing between the status
       registers and their pads
     - At seed 1 of grade 8 at 062e4b9 (design of 3018b7f) the receive
       status registers were placed at X20 to X21, Y7 to Y9, with 3.64 to
       3.98 ns of routing to their pads at X96 to X101 of bank 1, and the
       transmit status capture registers at X107 to X115, Y21 to Y23, with
       3.21 to 3.92 ns from their pads in bank 0. The receive budget gave
       6 ns of margin from a clock to data skew of 1.5 ns, which leaves
       about 2 ns once the routing is counted, and the transmit channel had
       no budget.
     - medium
     - Both channels have budget tables that allow 4.5 ns for that routing,
       with margins of 1.5 and 2.5 ns, and ``flow/iocheck.py`` fails a
       routed run whose worst pin needs more. The QSPI budgets allow 3 ns
       in the same way. Registers at the pads would need a placement
       constraint or I/O registers, and neither was made.
     - Runs: ``make pnr`` seeds 1 to 4 at 062e4b9 (at most 4.09 and
       4.12 ns against 4.5 ns).
   * - 133
     - Nothing compares the I/O cells, clocks and bank supplies of the
       routed design with the Specification
     - ``make pnr`` checked the clocks and the paths, and ``make pins`` the
       LPF against the device database, but no step read the routed I/O
       cells. A cells table of seed 1 at 062e4b9 with lane 5 moved to the
       bank 3 edge clock, a configuration with bank 3 at 3.3 V, or a
       receive credit pin driven through a LUT would have passed both.
     - low
     - ``flow/iocheck.py`` checks every pad's ball, bank, standard,
       direction, I/O register and traced edge and word clocks, the bank
       supplies, the clock cells and the figures of the I/O budgets against
       the two tables of the Specification (I/O cells and routed figures),
       and ``make pnr`` fails on any disagreement.
     - Runs: the I/O check of ``make pnr`` seeds 1 to 4 at 062e4b9
       passes. The three altered inputs above fail it.
   * - 136
     - A refill of the walking queue stops the deferral buffer, with every
       deferred record and every frame end, until the walk ends
     - Queue 0 holds 1,000 far lines of one record each (lines 8, 10 to
       2,006), and a record for line 2,005 walks its 999 nodes among the
       gathers of queue 1. Records 0 to 3 then complete line 0 of queue 0,
       and its refill joins the hold behind the walk. Records 4 to 6 of
       line 1 are deferred behind the refill, at the head of the deferral
       buffer, which re-issues only its head. With the store above 896
       entries, an in-order record of queue 1 whose open line waits for
       its gather is deferred too, behind them, and frame ends are held
       while the buffer holds records, so the ASIC also runs out of
       credits. Lines 8 to 11 of queue 1 leave 54.7 to 55.1 us after
       their last records.
     - high
     - None in this release. The refill must not pass the walk, because
       it pops nodes of the list on which the walk is parked. A deferral
       buffer that re-issues the records of other queues past its head,
       and releases their frame ends, or the bounded walk of row 22 would
       remove the wait.
     - Top level: ``far_walk_refill``, a listed miss (55,061.2 ns at
       41d3cfd, the design of 9137196).
   * - 137
     - The walking record and the later commands of its queue have no
       bound
     - Queue 0 holds 1,000 far lines of one record each (lines 8, 10 to
       2,006), and a record for line 2,005 walks its 999 nodes among the
       gathers of queue 1. The three records that complete line 2,006,
       the tail node, join the hold behind it. The walk inserts a node
       before the tail, which leaves the element before the tail unknown,
       so the record that completes line 2,006 walks the 1,000 nodes
       again. Line 2,006 leaves 111.5 us after its last record, while the
       lines of queue 1 pass both walks. Apart from that, a walk gives way
       after every two node reads while a staged command can be taken,
       and the hold has its turn only in a cycle after one in which none
       could, so commands of other queues that keep the command FIFO from
       emptying park the walk for as long as they come.
     - high
     - None in this release. A bound needs a far line found by a hash or
       an index, as in row 22, and the coalescer was 386 LUTs below its
       limit at 3018b7f (Specification, Floorplan). A turn for the hold
       after a fixed number of other commands would bound the parking but
       not the walk.
     - Top level: ``far_walk_own_line``, a listed miss (111,504.1 ns at
       b14ed13, the design of 9137196). Unit: ``tb_coalescer`` far walk
       of 300 nodes (67 turns at 41d3cfd). No case keeps the command FIFO
       busy for a whole walk.
   * - 138
     - A far insert of another queue walks without turns while a walk is
       parked
     - Queues 0 and 2 hold 500 and 480 far lines of one record each
       behind a hole. The record for line 1,005 of queue 0 walks, and
       while it is parked the record for line 965 of queue 2 walks its
       479 nodes. The hold belongs to queue 0, so the second walk gives
       way to nothing, and lines 12 and 13 of queue 1 leave 27.6 and
       27.8 us after their last records.
     - high
     - None in this release. A second hold would let the second walk give
       way as well. Keeping it in the staging register until the first
       hold drains would stop the command FIFO just as long.
     - Top level: ``far_walk_two_queues``, a listed miss (27,811.9 ns at
       41d3cfd, the design of 9137196).
   * - 139
     - A host bridge repeat after 1 us starts every resend twice
     - With the slowest host bridge that the Specification assumes
       (``hb_stat_clk`` at 25 MHz, 500 ns to judge a frame) a request
       brings back the first resent frame after up to 1,477 ns. A repeat
       after 1 us, the interval that the device uses on the receive link,
       comes first and rewinds the device again, so the frames sent since
       the request are sent a second time.
     - low
     - The Interface gives the host bridge 2 us (Acknowledgement and
       replay), 0.52 us above the round trip that the Specification
       derives (Acknowledgement and replay timer).
     - None shows it. The testbench host bridge judges a frame without
       delay, and its first resent frame is judged 0.60 to 0.68 us after
       the request. The cases of row 122 run with the 2 us repeat.
   * - 140
     - Four bad short frames inside one status word hide their requests
     - Every bad frame raises a request, and a transmit status word takes
       up to 320 ns, in which 20 short frames of 16 ns fit. Four bad
       frames judged between two words bring the 2-bit tag back to the
       value that the device last saw, so the device does not resend and
       the frames wait for the repeat. On the receive link every frame
       takes 64 ns, and at most three requests fall between two words
       (Specification, Status word).
     - low
     - Not fixed. The repeat resends them within 2 us. Raising a request
       on a bad frame only while none is open would avoid the wrap, but a
       corrupted first frame of a resend would then also wait for the
       repeat.
     - Top level: ``replay_tag_wrap_short``. Its four bad writeback
       frames are judged within 48 ns, the device does not resend, and
       the repeat 2.19 us later does, so ``TX_REPLAY_TIMEOUTS`` stays 0
       (1 with ``hb_no_request_repeat``).
   * - 141
     - The record check rejects in-ring records as stale while the open
       line waits behind gathers and store-outs
     - With the far path rule of the trial in row 119 (157ed6f),
       ``random_short_seed_5`` sends records 221 to 227 of queue 0, a ring
       of 64 entries, while its lines 36 to 41 wait for their gathers and
       store-outs. The records reach S4 while the open line is still 36,
       19 lines ahead on a ring of 16 lines, and are rejected as stale,
       although the lines before them are complete and the reference
       model has moved its open line to 42. Records 284 to 323 follow the
       same way, and 69 of the 84 full lines of queue 0 are written. The
       design of 1805c7d, whose grant rule charges the far path while the
       engine has commands, keeps the ASIC behind the open line in every
       case and random seed run, but no bound shows that it must. A trial
       of row 121 that skipped refills met the same rejection.
     - high
     - None in this release. The staleness of a record must be judged
       against the open line after the advances already on their way
       (the stale record of the Interface, Error log, is one behind the
       open line or more than one ring ahead of it), or the window must be
       stated against the written index and the credits held to it.
     - Top level: ``random_short_seed_5`` on the design of 157ed6f (a
       listed miss by name on the design of 1805c7d, where it misses only
       the line latency). No case of this release shows the rejection.
   * - 145
     - The flush check counts the frames in flight at the mark as sent
       after the flush
     - The checker placed every mark before the first frame at or above
       the acknowledged base at the mark. In ``random_seed_3`` on the
       design of f5b3b94, the record of index 675 of queue 29 was in a
       frame sent before the flush mark at 1,869,693 ns and not yet
       acknowledged. It completed line 168 (image at 1,869,681 ns), and
       the flush found line 169 empty, so the checker asked for an image
       of positions 672 to 674 that a correct device never sends. A
       teardown is placed the same way and changes the model at its mark,
       so a record of its queue in such a frame would be judged on the
       wrong side of it.
     - medium
     - The flush check accepts any cut of the accepted stream from the
       mark to the last record of a frame that started before the poll
       read that shows ``Q_CONTROL[9]`` clear, where the open line is
       empty or a partial image sent after the mark holds its entries.
       A full image no longer counts. A teardown whose queue has a record
       in a frame started before its poll read ends the check as
       undecided, because each cut would need a run of the model of its
       own.
     - Self-test: ``checker_accepts_flush_line_done_in_flight`` (fails
       with the checker of 34159af), ``checker_catches_flush_image_missing``,
       ``checker_catches_flush_line_done_after_poll``,
       ``checker_catches_flush_poll_not_done`` and
       ``checker_catches_teardown_of_record_in_flight``. Runs: the saved
       log of ``random_seed_3`` on f5b3b94 passes its 31 flushes and
       fails only on the latency of row 121, and with its poll read at
       1,875,413 ns set to show ``Q_CONTROL[9]`` it fails the flush again.
       No teardown of that log or of the short cases has a record in its
       span.
   * - 146
     - A flush that the device ignores passes while its queue takes
       records
     - The span of a flush runs from its mark to the poll read that shows
       it done, 3.6 to 5.7 us in ``random_seed_3``. While in-order records
       of the queue arrive in that span, one of its cuts usually has an
       empty open line, and the check passes whether or not the device
       sent the partial image. In that log 4 of the 23 flushes that meet
       entries at the mark have such a cut, and in ``flush_open_line``
       the in-flight flush passes on the empty cut at line 7 without its
       partial image of line 12.
     - low
     - Not fixed. The span could start where the device takes the
       ``Q_CONTROL`` write, which the testbench does not log, and only a
       probe at the cycle when the flush takes effect would close it.
       The cleared ``Q_CONTROL[9]`` still shows that every flush ended.
     - Self-test: ``checker_accepts_flush_line_done_in_flight``, whose
       log is also what a device that ignores the flush would give.
       Top level: ``flush_open_line``.
   * - 147
     - A tracking probe raises a replay request after a burst of good
       training frames
     - The ASIC sends whole bursts of 32 good training frames. From the
       first probe of a late edge on, the frames that arrive while the lane
       under probe sits at its edge or one tap outside show a good start
       pattern and type but a bad CRC, because the CRC covers the lane
       that the probe corrupts. The framer judged dropped frames by start
       pattern, type and CRC, so it raised a replay request when the probe
       ended. On an idle link the open request was repeated every 1 us
       until a data frame arrived, and under traffic the ASIC resent its
       unacknowledged frames, which were discarded as duplicates.
     - medium
     - A frame dropped under a probe is judged by the lanes that the probe
       leaves intact (Specification, Tracking). The data lanes other than
       the one under probe must carry the training pattern, and the frame
       lane must show the start pattern and type ``10`` unless it is under
       probe. The CRC is not used. Under a probe of the frame lane, a data
       frame whose slot 0 is not valid and whose slots carry the pattern
       still passes for a training frame.
     - Unit: ``tb_rx_frame`` runs good training frames under a probe of a
       data lane and of the frame lane, a training frame corrupted on
       another lane and a data frame under each kind of probe, with four
       planted faults in ``make unit-rx``. ``tb_rx_link`` runs 36 whole
       bursts after its drift and fails on any request. Run by hand on
       Verilator, it saw 163 requests in those bursts with the receive
       link RTL of 068b513 and none at 0a249dd. Top level:
       ``probe_burst_no_replay``, whose receive replay tag advanced 56
       times on the design of 068b513 and never with the receive link RTL
       of 0a249dd (``make -C tb verilator``).
   * - 148
     - A slow board controller starves the firmware of register accesses
     - The CPU was granted only while ``qspi_cs_n`` was high. A board
       controller that reads ``RX_CRC_ERRORS`` over and over at 1 MHz, 24
       us a read with 80 ns between reads, left it one access per read.
       The firmware needs about 20 (``LINK_HOLD``, 17 ``LANE_STATUS``
       words and the release) before it releases a training, so after an
       ASIC reset TRAIN timed out after 218 us and the link was still not
       up 1 ms later.
     - high
     - The CPU is granted while the QSPI transaction has had its access or
       is at least eight ``qspi_sck`` edges from it. The longest CPU
       access, a bridge time-out with the return of the handshake, leaves
       the bridge within 29 cycles, before the earliest QSPI request can
       use it. A QSPI access never waits for the CPU, and a read has its
       data 6 cycles before the end of its dummy clocks (Specification,
       Control CPU, Register bus). This replaces the fix of row 63.
     - Top level: ``cpu_share_slow_qspi``, ``cpu_between_qspi``,
       ``bus_write_meeting``, ``firmware_bring_up`` and
       ``firmware_recovery``. Unit: ``ctrl_block_tb``, which fails with
       the rule of ``qspi_cs_n`` alone and with a grant that ignores the
       port, and ``tb_bus``.
   * - 149
     - A loss of PLL lock takes the receive credit pins low
     - Both receive credit pins stand high on a quiet link with 9 frame
       and 9 early credits. The 25 MHz oscillator stops for 20 us while
       ``board_rst_n`` stays high. The lost lock is a core reset, but the
       credit pin registers took their reset from the same request, which
       joined the PLL lock with ``board_rst_n``. Both pins fell to 0, and
       the ASIC counted each edge as a credit that the device never gave.
     - medium
     - The credit pin synchronizer takes ``board_rst_n`` alone, and the
       core and control reset requests add the PLL lock themselves
       (Specification, Reset plan). No other register is listed there as
       taking the board reset alone.
     - Top level: ``credit_pins_pll_loss``, which fails on the design of
       068b513 (the pins change to 00 during the core reset) and passes on
       that of 40a73f1, and ``reset_core_credit_high``.
   * - 150
     - The error log entry of a transmit resend gives the acknowledgement
       from before the request
     - The host bridge refuses a frame, and its next status word carries
       the new replay tag with ``next`` at 129 while the device's
       acknowledgement stands at 125. The resend starts at 129, but word 1
       of the ``0x08`` entry reads 125, because the entry took ``ack`` on
       the edge on which ``ack`` took ``next`` from that word. A ``0x09``
       entry whose cycle takes an acknowledgement reads the same way. A
       request also waits for the frame in progress before the sender
       rewinds to ``ack``, and a status word taken in that wait moved the
       resend past the logged number.
     - medium
     - The entry takes ``next`` when the word of its cycle is taken and no
       restart meets it. No ``next`` is taken from a request until the
       sender has rewound, so the resend starts at the logged number and
       the next status word brings the acknowledgement (Specification,
       Start decision).
     - Top level: ``log_replay_start``, which fails on the design of
       068b513 (entry 0 gives 37, the resend starts at 40) and passes on
       that of 40a73f1. Unit: the resend log check of ``tb_tx_link``,
       which fails on the link of 068b513, with planted faults
       ``logstart`` and ``ackhold``.
   * - 151
     - Two queues whose records alternate one by one stay below 50 M
       records/s
     - Queues a and a + 1,024, each line's last record three places late,
       alternate record by record, so that every frame completes a line of
       both queues and their two store-outs reach the command FIFO
       together. Records were held while the FIFO held 2 commands, so the
       record stream stopped behind every such pair. The unit testbench
       takes 1.374 cycles a record on that pattern at 068b513, against
       1.25 derived, and ``rate_two_queues_alternate`` runs at 48.59 M
       records/s.
     - high
     - The command count of the issue bounds adds the command of S5 and
       the push register, so 6 issued operations are not yet counted.
       Records are held at 6 commands and engine operations at 12, the
       highest bounds that the 17 places allow. Records are still held
       from 2 commands when the two newest commands other than far
       inserts belong to one queue, or from 3 when the newest and the
       third newest do, because the reversed groups of four lines
       otherwise run 8 lines ahead of their open line, take the far path
       and defer about 200 records (1.49 cycles a record). The pattern
       now takes 1.248 cycles a record, and ``rate_two_queues_alternate``
       runs at 51.15 M records/s with a worst line latency of 1,200.7 ns
       (32817b4).
     - Unit: ``tb_coalescer`` two queues in turn record by record (limit
       1.30), no far insert or deferred record in any rate pattern, the
       command FIFO overflow check, the check that records alone stay
       below the engine bound, and the planted faults ``record_bound_8``,
       ``no_queue_repeat_hold`` and ``records_past_fifo``. Top level:
       ``rate_two_queues_alternate`` (full-length).
   * - 152
     - Records that drain a full reorder store complete their lines one
       refill apart after the ASIC has collected credits on a quiet link
     - In ``drain_full_store`` queue 6 holds three records in each of
       lines 1 to 400 behind index 0 until the store is full, and the ASIC
       then waits. Once the store engine has been idle for 255 cycles the
       far path is no longer busy, and the grant rule lets the ASIC hold
       six frame credits, as the Interface (Credits) states for a quiet
       link with more than 17 three-slot lines. Index 0 and the slot-3
       records then arrive as up to 24 records at once, each of which
       completes a line. Every advance of a queue with a far list sends a
       refill and defers the queue's records until it lands (Line
       coalescer, Line advance), so the lines leave about 490 ns apart, and
       the last record waits 11,493.5 ns (the design of 068b513 on the
       testbench of ffbd4ec, ``make -C tb verilator
       CASE=drain_full_store``).
     - high
     - Mended by rows 154 and 155. Draining 24 such lines pops 24 far
       nodes and reads their 72 records, which take turns at the link RAM
       of the store engine, about 9 engine cycles a line (a node every 4
       cycles and its three records in 5), or 2.9 us in all, so the
       refills alone could not bring the last record within 2 us. The far
       path charge now stays on while far nodes hold three records, so at
       most 4 such lines complete at once (row 155), and an advance sends
       a refill only when the far list head can reach the new window, with
       a deferred record waiting only for the refills open at its deferral
       (row 154).
     - Top level: ``drain_full_store``.
   * - 153
     - The word clock of the bank 2 transmit registers is not bounded
       against their edge clock
     - The 8 data ODDRX2F of bank 2 took ECLK from an ECLKSYNCB of bank 2
       and SCLK from the CLKDIVF of bank 3, which ran from another
       ECLKSYNCB. The three transmit ECLKSYNCB took ``STOP`` from one
       fabric register over routes bounded only by the 13.3 ns of the
       crossing table, so bank 2 could restart up to three edge clock
       periods from the divider, and no check or report measured the
       SCLK to ECLK relation of those registers. Outside the window of
       the ODDRX2F, 8 of the 18 lanes send shifted or corrupt words and
       the link does not train.
     - high
     - The ECLKSYNCB of bank 3 that drives the CLKDIVF now drives ECLK0 of
       bank 2 as well, so all 19 data and frame registers and the divider
       share one edge clock and one restart (Specification, Edge and word
       clocks). The I/O check fails any IDDRX2F or ODDRX2F with data whose
       edge clock does not come from the ECLKSYNCB of its divider.
     - Runs: the I/O check of ``make pnr`` on every seed. On the routed
       seeds 1 to 4 of 068b513 it fails the 8 lanes of bank 2, and on
       seeds 1 to 4 of 9995d9c it passes (``runs/pnr_s8_9995d9c.rst``).
       Unit: ``tb_tx_link``, whose ECLKSYNCB and CLKDIVF are behavioural
       models and do not show skew.
   * - 154
     - Records of a queue with a far list wait behind a refill at every
       advance
     - In ``rate_reversed_three`` one queue sends each group of three lines
       last line first. The open line stays at each complete line that
       waits for its gather or store-out, so in the burst after the link
       comes up it falls 8 lines behind and records of a group arrive as far
       records. Every advance of a queue with a far list sent a refill and
       deferred every record of the queue until its WF had left S4. The
       deferral buffer re-issued a record only after the one before had
       left S4, one every 6 cycles, and each new record of the queue was
       deferred behind those still in the buffer, so the buffer did not
       empty while the stream went on. The queue took one record every 6
       cycles for about 3 us, and its lines waited up to 3,328.7 ns (47.67 M
       records/s, the design of 3af1598). In ``drain_full_store`` each line
       completed in a burst waited for the refill of the line before it
       (11,493.4 ns), and in ``far_record_ahead`` one record 58 lines ahead
       of the open line cost a refill at each of the 58 lines below it
       (4,565.4 ns).
     - high
     - The queue context keeps a far gap, a lower bound on the distance of
       the far list head from the open line, and an advance sends a refill
       only when the gap falls to 7 or less. While a refill is outstanding,
       S4 defers only the records that it may change. A deferred record
       waits only for the refills of its queue that were open when it was
       deferred. A re-issued record keeps its slot in the deferral buffer
       until it has passed S4, the buffer re-issues every other cycle, and
       a record deferred again rewinds the buffer while the re-issued
       records behind it change nothing (Line coalescer, Line advance, and
       Operations and issue).
       On the design of aaa414b ``far_record_ahead`` takes 989.3 ns,
       ``far_walk_refill`` 1,922.8 ns and ``random_short_seed_5`` 1,488.2
       ns, ``rate_reversed_three`` 1,454.0 ns at 48.14 M records/s,
       ``drain_full_store`` 5,153.1 ns and
       ``coal_cex_deferral_full_back_to_back`` 2,293.1 ns. With the charge
       of row 155 as well, ``drain_full_store`` took 2,451.2 ns (364de09),
       because the head of the deferral buffer still waited while any
       refill of its queue was open, and every advance of queue 6 sent one.
       With the wait limited to the refills open at the deferral it takes
       1,890.2 ns (c6cb998). ``rate_reversed_three`` passes since row 157,
       and ``coal_cex_deferral_full_back_to_back`` stays a listed miss with
       a cause of its own (``tb/known_misses.txt``).
       At 774cf94 ``random_seed_2`` passes at 1,768.7 ns and
       ``random_seed_3`` has 3 of 8,955 lines over 2 us (2,203.2 ns, not
       traced).
       A trial of the refill rule alone, with new records held after each
       refill, lost lines of ``random_short_seed_5`` to the stale check of
       row 141. With records deferred only where a refill may change them
       and the rewinding buffer, that case passes. The gap gives the
       context RAM its sixteenth EBR, and the coalescer out of context
       falls to 79.61 MHz on seed 1 at grade 8 (774cf94), against 94.73
       MHz for release 1.1 (Line coalescer, Resources and timing).
     - Top level: ``far_record_ahead``, ``far_walk_refill``,
       ``random_short_seed_5``, ``random_replay_timer_seed_2``,
       ``drain_full_store``, ``coal_cex_deferral_full_back_to_back``, and
       ``rate_reversed_three`` and ``random_seed_1`` to ``random_seed_4``
       of ``make -C tb full``. Unit: ``tb_coalescer`` with the planted
       faults ``gap_not_lowered``, ``refill_misses_window`` and
       ``reissue_without_rewind``. Model: ``make model``, whose scenario
       ``FAR_TAIL`` found that a record issued just before the re-issue of
       a deferred record of its queue overtook it (mended in 13e606d). No
       testbench case shows that overtaking, because the order of a
       queue's records within a line leaves the entries the same.
   * - 155
     - The ASIC collects frame credits on a quiet link that records
       completing far lines then spend all at once
     - In ``drain_full_store`` (row 152) queue 6 holds lines 1 to 400 at
       three records each until the store is full, and the ASIC then
       waits. The far path charge ended 255 cycles after the store engine
       went idle, so the ASIC collected six frame credits on the quiet
       link, as the Interface (Credits) stated for more than 17 three-slot
       lines. Index 0 and the slot-3 records then arrived as up to 24
       records at once, each completing a line, and the store engine needs
       about 9 cycles for each such line, 2.9 us for 24, so no change to
       the coalescer alone brings the last record within 2 us. It waited
       11,493.4 ns (ff36bee).
     - high
     - The coalescer keeps the far path busy while far nodes hold three
       records, from the end of its 255 cycles until 8 frames have been
       taken. While the far path charge is on the records in flight can
       complete at most 4 lines at once, 76 engine cycles at most, but
       records already taken that wait for a refill are not charged
       (Specification, Far path charge). On a quiet link the ASIC holds one
       frame credit,
       as the Interface (Credits) now states. The frame count ends the
       charge so that a hole that is never filled does not hold it on a
       busy link. Credits collected on a quiet link after that are not
       bounded.
     - Top level: ``drain_full_store``, 1,959.4 ns on the design of
       173e29b, 2,451.2 ns with row 154 (364de09) and 1,890.2 ns on
       c6cb998, and the drain check of ``coal_cex_inorder_takes_entry``,
       which fails with 6 frame credits against 1 on the design of
       ce734eb.
   * - 156
     - Four queues whose records alternate one by one stay below 50 M
       records/s
     - Queues 3, 515, 1,027 and 1,539, each line's last record three
       places late, alternate record by record
       (``rate_four_queues_alternate``). The hold of the command FIFO
       while its newest command and one of the two before it belong to one
       queue also stopped the records of the other three queues, in 388 of
       5,000 core cycles of steady traffic, and the run reached 48.87 M
       records/s (ce734eb). The engine operations took 0.37 issue slots a
       record against 0.25 for one GM a line, because a line whose gather
       has not returned when its last record arrives takes a second GM
       for the carried record, and about half the lines do so.
     - high
     - The rule holds only the records and deferred records of the newest
       command's queue (Line coalescer, Operations and issue), and the run
       reaches 49.98 M records/s (1db5d0e). The carried records are not
       reduced. Their reserved places wait for the gather and then the
       carried GM, the lines held behind them in the output queue raise
       the grant rule's charge, and the ASIC waits for frame credits. A
       copy of 14a7666, whose rule compared the record's queue at issue,
       that merges such a record without the carry
       reached 51.10 M records/s, but then the lines of later records
       pass its line, which the bound of Worst latency does not allow
       (row 52).
     - Unit: ``tb_coalescer`` two store-outs of one queue ahead of a queue
       in order (limit 1.18 cycles a record, 1.215 on the RTL of ce734eb,
       1.160 at 1db5d0e, and since row 157 limit 1.12, 1.107 at d9206fd
       and 1.143 with every queue held) and the planted fault
       ``repeat_hold_every_queue``. Top level:
       ``rate_four_queues_alternate`` (full-length) and
       ``rate_four_queues_alternate_short``, which pass since row 157.
   * - 157
     - One queue in reversed groups of three lines, and four queues in
       turn, stay below 50 M records/s
     - In ``rate_reversed_three`` the advance stopped at every leaving
       line, so the open line waited for the store-outs of the two lines
       that each group completes first, and then for the gather of its own
       line, which the engine took behind those store-outs. The first
       record of the group after next then came 8 lines ahead of the open
       line, a far record whose refill deferred the records behind it, and
       the run reached 48.14 M records/s (ce53f54). In
       ``rate_four_queues_alternate`` about half the lines got their last
       record while their gather was out, and that record reached the line
       through the engine as a second GM, whose place waited for both GMs
       (49.98 M records/s). Merging that record at once and reserving the
       place for the gather's GM (a claim) reached 51.48, but
       ``rate_reversed_three`` then fell to 21.62 on a copy of the design.
       A print of S4 in the short form showed why. The claim removed the
       second GM of each group's open line and the same-queue hold that its
       command caused, so the group's first record reached S4 a cycle
       before the gather's GM advanced the queue, 8 lines ahead. The far
       record and the refill after it delayed the next group just as much,
       so every group repeated it, 7 to 9 far inserts in every 2,000
       cycles. An advance that also passed leaving lines alone reached
       51.28 but opened stored lines whose last records then came before
       their gathers, and the second GMs brought
       ``rate_two_queues_alternate`` to 48.61.
     - high
     - Both changes together. The advance passes leaving lines as well as
       written ones, so the open line never waits for a store-out, and a
       line passed while leaving stays counted as a full line until its GM
       has passed S5. A record that fills the open line's last slot while
       its gather is out is merged at once and claims the line, and the GM
       or WF of its gather fills the place, which finds its image by tag in
       an image store of 16. Records are held from 8 places in use. An item
       of a waiting place's own queue passes it with the written index of
       the place's reservation, and the place takes the item's index (Line
       coalescer, Line advance and Output order). On d9206fd (``make -C tb
       full`` settings) ``rate_reversed_three`` runs at 51.28 and
       ``rate_four_queues_alternate`` at 51.48 M records/s, and their short
       forms at 52.69 and 52.80. The coalescer out of context reaches
       80.60 MHz on seed 1 at grade 8 (d9206fd) against 86.20 before, with
       its worst path in the store engine, which the change leaves as it
       was. With the rest of the design it missed 75 MHz on all four
       seeds of grade 8 (73.39 to 74.70 MHz), in the credit unit on seeds
       1 to 3 and on seed 4 from the tag of the output queue's head
       through the image flag of that tag into the pass decision. The
       image and void flags of the head and of the waiting place are now
       registers set a cycle ahead (866dadd), and the coalescer band of the
       floorplan ends at X117, since the coalescer then filled 60.7% of the
       band to X115 (89db594). At 89db594 (``make pnr`` on seeds 1 to 4 at grade 8, the first three
       side by side and seed 4 after them) the full device meets every
       clock on seeds 2, 3 and 4 (committed), with ``core_clk`` at
       75.87, 75.45 and 75.27 MHz, and seed 1 misses at 74.96 MHz, from
       the tag RAM of claimed lines through the fill tag into the
       registered image flags (13.34 ns, 7.46 ns of it routing). The coalescer out of context
       reaches 84.39, 77.42 and 79.22 MHz on seeds 1 to 3 at 866dadd, below
       86.20, 90.24 and 83.87 before row 157, with its worst paths in the
       advanced context of S5 and the skip registers of S3.
     - Unit: ``tb_coalescer`` early forms of the skip count with leaving
       lines, four queues alternate (limit 1.26 cycles a record, 1.248 on
       d9206fd), the sweep of 3 to 8 queues in turn, the output order
       check with claims, the head check by tag, and the planted faults
       ``claim_without_place``, ``claim_tag_in_order``,
       ``claim_tag_in_order_reserve``, ``no_claim_tag_bypass``,
       ``no_index_raise`` and ``pass_without_floor`` (an item of the
       place's queue passes with its own index, caught as a written index
       ahead of its entries), ``image_flag_without_fill`` and
       ``claim_tag_every_place``, the check of the image flags against
       their tags, and the check at rest that each written index has
       reached the first entry not handed over, which catches
       ``index_any_queue`` again. ``lost_hole_index`` cannot change an
       output of this design and is no longer planted (Line coalescer,
       Verification). On c78640f the full ``tb/unit/core/run.sh`` catches 45 of its 46
       planted faults and lists ``skip_without_advance`` as a miss, which
       changes the skip count of an advance right behind an advance of
       its queue. That now needs a teardown, and whether the fault is
       equivalent there was not shown. Top
       level:
       ``rate_reversed_three``, ``rate_four_queues_alternate`` (full-length),
       their short forms, ``store_out_own_queue``,
       ``leaving_line_index_order`` and ``carried_line_order``.
   * - 158
     - Far lines of three records completed at once after the far path
       charge has ended leave up to 4.9 us after their records
     - Queue 21 holds lines 8 to 24 as far nodes of three records and
       lines 1 to 7 as three-slot window lines. Queue 22 then sends 24
       frames, which are 8 frames taken without far path work, so the
       charge ends, and on the quiet link that follows the ASIC collects
       6 frame credits. Index 0 and the 24 slot-3 records of queue 21 then
       arrive within 0.4 us and complete 25 lines. Each advance that brings
       the far list head into the window sends a refill (6 refills, 0.35
       to 0.73 us from the engine taking the command to the WF), 15
       records wait in the deferral buffer, and the last line leaves
       4,863.3 ns after its record (``far_three_after_quiet``, design of
       ce53f54). Without the quiet link the records of a busy link switch
       to those lines with 5 or 6 frames out (4,074.3 ns), and two such
       queues in turn give 4,147.6 ns.
     - high
     - None in the design. Ending the charge is what keeps a hole that is
       never filled from holding a busy link at two frames, and neither
       of two changed rules tried on copies of the design mends both. With
       the charge kept while any far node holds three records, probe
       cases of the same pattern pass at 1,824.2 ns after a quiet link and
       1,838.4 ns after traffic, but a queue in ring order beside one far
       node of three records falls from 51.43 to 8.67 M records/s. With
       the charge kept only while more than 4 far nodes hold three
       records, that rate stays at 51.43, but 4 far nodes behind 7
       three-slot window lines still take 2,186.0 ns, as on the design of
       ce53f54. The cost is in the advance itself: every advance onto a
       line whose far node is just beyond the window waits for a refill of
       about 40 core cycles, and the records that complete the next lines
       wait for it in the deferral buffer. A refill that brings in several
       far lines at once, with the lines between the far gap and the end
       of the window handled without a refill, is the mend that remains.
     - Top level: ``far_three_after_quiet``, ``far_three_after_traffic``
       and ``far_three_two_queues``, listed misses.
   * - 159
     - Far records run at 8 to 10 M records/s
     - One queue with index 0 held back and indices 1 to 4,500 in ring
       order (``rate_far_in_order``) runs at 8.19 M records/s: every
       record of lines 8 on is a far insert, and with about 3 far records
       undecided at each grant the far path charge of 44 W + 176 (F + 1)
       leaves room for one frame. A queue in ring order with a far record
       of another queue after every 64 of its records
       (``rate_far_beside_queue``) runs at 10.05 M records/s, because
       each far record keeps the far path busy for 255 core cycles and the
       far nodes of three records of the other queue then keep it busy
       until 8 more frames have been taken (design of ce53f54).
     - high
     - None in the design. With the far path charge taken out of a copy
       of the design, the in-order pattern still runs at only 21.9 M
       records/s, because the store engine decides a far record at the
       cached tail in 2 cycles and one that completes the line in 3, 9
       cycles a line or 2.25 a record. 50 M records/s needs a far path of
       at most 1.47 cycles a record and a charge that bounds its worst
       case, which the walks of rows 137 and 138 do not allow. A far line
       found by a hash or index, decided one record a cycle, would give
       both.
     - Top level: ``rate_far_in_order`` and ``rate_far_beside_queue``
       (full-length) and their short forms, listed misses.
   * - 160
     - Far records at the cached tail take 3.36 cycles a record
     - One queue with its far lines filled in ring order at the cached
       tail (the far lines in order of the coalescer unit testbench, and
       ``rate_far_in_order`` at the pins) takes 13.4 engine cycles a line,
       3.355 cycles a record, so the device cannot pass about 22 M
       records/s there whatever the grant rule allows. Counted by state on
       the design of b193746, a line spends 4 cycles taking commands and 4
       deciding them, since the staged command is refilled only a cycle
       after each take, 1.5 waiting for link writes that reader reads hold
       back, 1 waiting for the job of the completed line to start, and 3
       idle, because the same-queue hold counts the far records in the
       command FIFO against the queue's last store-outs and holds its
       records.
     - high
     - The engine decides far records at the cached tail one a cycle. A
       far insert is popped from the staging register in the cycle that
       takes it, the next far record of the queue is taken in the cycle of
       a decision, and its compares are forwarded from that decision. The cached tail keeps
       the store entries of its node's records, so the reader of a
       completed line reads them by slot without link rows, leaves the
       link port to the decisions' writes and needs no wait for one. The
       same-queue hold takes the far inserts pushed after the newest
       other command off the count (Line coalescer, Operations and issue
       and Store engine). The case takes 1.255 cycles a record at 7f9ccab,
       the rate of the issue slots of 4 records and a GM a line, and the
       unit testbench holds it to 1.26. Far records of two queues in turn
       still swap the cached and parked tails at every record and take
       2.99 cycles a record. Out of context the unit reaches 70.63 MHz on
       seed 1 at 154bcd6, against 84.39 at 866dadd, limited in the output
       queue's tag path and not in the engine (Line coalescer, Resources
       and timing).
     - Unit: far lines in order behind a hole, and the planted faults
       ``forward_stale_fill``, ``forward_stale_line`` and
       ``direct_read_stale_entry``. Top level: ``rate_far_in_order_short``,
       ``hole_behind_queue``, ``hole_behind_two_queues`` and
       ``store_full_in_order``.
   * - 161
     - Far records decided at the cached tail are charged as if each took
       the slow path
     - The far path charge of 44 units a record was calibrated before the
       tail was cached, and it applied to every far record, although the
       engine decides a record at the cached tail in 2 cycles, 3 when it
       completes the line, and 1 more from the parked tail. One queue in
       ring order behind a hole (``rate_far_in_order_short``) ran at 8.2 M
       records/s with one frame out at most grants (b193746). A lower
       charge beside any number of far nodes of three records let the ASIC
       collect five frame credits while the reorder store filled, and
       ``drain_full_store`` took 3,631.4 ns and ``store_full_in_order``
       2,121.5 ns (a trial of df2c340 without its last condition).
     - high
     - The store engine marks every cycle of other work (``far_slow``).
       While only decisions at the cached and parked tails run and at most
       one far node holds three records, the rule charges 15 units a
       record, with the engine and the output counted side by side and a
       reserve of 32 units (Specification, Far path charge). The
       three-record hold keeps the slow level. ``rate_far_in_order`` ran
       at 23.45 M records/s (df2c340), limited by the engine's 3.36 cycles
       a record, and with the decisions of row 160 it runs at 30.37 M
       records/s (0b57c8f, ``make release``), now limited by the charge,
       whose 15 units were derived on the earlier engine. The far cases
       keep their latencies. ``rate_far_beside_queue``
       keeps the slow level beside 17 far nodes of three records (row
       159). Credits granted at the fast level stay with the ASIC when the
       level turns slow, so a quiet link can then leave more than the
       Interface (Credits) allows there, as in
       ``teardown_one_three_slot_line``, whose drain check fails (a listed
       miss). The receive link out of context
       reaches 113.12 MHz on ``core_clk`` at seed 1 against 119.13 before.
     - Unit: ``tb_rx_credit`` fast-level cases and lagged traffic at both
       levels, with the planted faults ``fast_ignores_slow``,
       ``fast_without_reserve``, ``fast_whole_without_flush_line`` and
       ``fast_queued_at_slow_units``. Top level: ``rate_far_in_order``
       (full-length) and its short form, listed misses,
       ``drain_full_store``, ``store_full_in_order``,
       ``hole_behind_queue``, ``hole_behind_two_queues`` and the drain
       check of ``teardown_one_three_slot_line``.
   * - 162
     - Far nodes ahead of every advance keep lines waiting for refills
       beyond the case of row 154
     - Queue 6 holds slot 0 of lines 8 to 120 as far nodes, and lines 0 to
       119 then complete in ring order four records a frame, so every
       advance brings the next node into the window and sends a refill,
       and the record that completes the next line waits for its WF. The
       worst line leaves 2,550.1 ns after its record
       (``far_nodes_ahead_of_advances``, 0b57c8f, ``make -C tb ci``).
       The far path charge is off at most grants. A refill that overlaps
       the advances of its queue passed the eight-node form of
       ``coal_cex_deferral_full_back_to_back`` (705.0 ns) but left this
       case at 2,942.7 ns, against 2,518.2 ns on the design of b193746,
       in a copy of the design that is not part of this repository
       (``make -C tb verilator``), so it was left out.
     - high
     - None in this design. The refill walk and the reader of the store
       engine run one after the other, and the lines need a refill walk
       that runs beside the reads, or a charge for refills at the grant.
     - Top level: ``far_nodes_ahead_of_advances`` and
       ``coal_cex_deferral_full_back_to_back``, listed misses.
   * - 163
     - The fast level of the far path charge is priced on the engine
       before row 160
     - The 15 units a record of row 161 were derived from a decision every
       two cycles and 4.4 reader cycles a line. With row 160 the engine
       takes 1.255 cycles a record at the cached tail (4.2 units) and 2.99
       with two queues in turn (10.0 units). In
       ``rate_far_in_order_short`` 384 of 410 grants are made at the fast
       level with about 18 units, 4.6 held lines and 1.7 far records
       waiting, which leaves room for five frames, and the case runs at
       31.3 M records/s (0b57c8f).
     - high
     - None in this design. A fast level derived on the present engine,
       with the parked tail priced apart from the cached tail, must be
       run against the far latency cases before it replaces 15 units.
     - Top level: ``rate_far_in_order`` and its short form, listed
       misses.
   * - 164
     - Credits granted at the fast level stay with the ASIC on a quiet
       link
     - In ``teardown_one_three_slot_line`` the ASIC holds 6 frame credits
       5 us after the link goes quiet beside one far node of three
       records, where the grant rule allows 2. A drain check that accepted
       such credits after a fast-level grant would no longer fail on this
       case.
     - medium
     - The Interface (Credits) states that such credits stay with the
       ASIC. The drain check keeps the count that the grant rule allows,
       and the case is a listed miss.
     - Top level: the drain check of ``teardown_one_three_slot_line``.
