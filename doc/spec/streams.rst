Unit streams
------------

The units of the core exchange data on valid and ready streams in
``core_clk``. A transfer takes place on a rising edge where both are high.
Every unit holds ``ready`` low while it is in reset, and a source holds its
payload steady while ``valid`` is high and ``ready`` is low.

.. list-table::
   :header-rows: 1

   * - Stream
     - From, to
     - Signals
   * - record
     - receive link, entry build
     - ``rec_valid``, ``rec_ready``, ``rec_data[127:0]``,
       ``rec_in_order``, ``rec_frame_last`` (last valid record of its frame)
   * - entry
     - entry build, line coalescer
     - ``ent_valid``, ``ent_ready``, ``ent_queue[10:0]``,
       ``ent_index[15:0]`` (with lap bit), ``ent_data[127:0]`` (entry with
       phase), ``ent_reject`` (record check failed, the coalescer only
       counts it), ``ent_in_order``, ``ent_frame_last``
   * - output
     - line coalescer, write scheduler
     - ``out_valid``, ``out_ready``, ``out_kind`` (0 line image, 1 written
       index only), ``out_queue[10:0]``, ``out_line[13:0]`` (``index[15:2]`` of
       the line's first slot, so the lap bit of a ring of 2^k entries is
       bit k-2), ``out_data[511:0]``, ``out_partial``, ``out_poisoned``,
       ``out_written[15:0]`` (written index after this item),
       ``out_log2size[3:0]`` (log2 of the ring entries)
   * - frame
     - write scheduler, transmit link
     - ``frm_valid``, ``frm_ready``, ``frm_bits[611:0]`` (the frame in
       its most significant bits, ``seq`` and ``crc`` fields zero),
       ``frm_units[4:0]`` (17 or 4)
   * - flush request
     - interrupt unit, line coalescer
     - ``flush_valid``, ``flush_ready``, ``flush_queue[10:0]``,
       ``flush_kind[1:0]`` (0 timeout, 1 register flush, 2 teardown; the
       interrupt unit sends kind 0 only)
   * - line event
     - line coalescer, interrupt unit
     - ``line_event_valid``, ``line_event_queue[10:0]``,
       ``line_event_waiting`` (the open line holds an entry that no image
       has carried); never held back
   * - writeback count
     - write scheduler, interrupt unit
     - ``wb_count_valid``, ``wb_count_ready``, ``wb_count_message``,
       ``wb_count_vector[7:0]``, ``wb_count_queue[10:0]``; the scheduler
       offers a writeback of a queue with interrupts enabled, or an
       interrupt message, only while ``wb_count_ready`` is high, and pulses
       ``wb_count_valid`` as it hands the frame over, with
       ``wb_count_message`` set for a message
   * - interrupt message
     - interrupt unit, write scheduler
     - ``intr_valid``, ``intr_ready``, ``intr_vector[7:0]``,
       ``intr_queue[10:0]``
   * - event
     - every unit, error log and counters
     - ``evt_valid``, ``evt_code[7:0]``, ``evt_queue[10:0]``,
       ``evt_index[15:0]``, ``evt_detail[31:0]``; an event is never held
       back, so the log side queues or drops and counts
   * - queue count
     - line coalescer and write scheduler, counters
     - ``qcnt_valid[3:0]`` one bit per counter (accepted, full lines,
       partial lines, rejected), ``qcnt_queue[10:0]`` per source

Core-domain registers are reached on a request and acknowledge bus in
``core_clk``: ``creg_req`` (one-cycle pulse), ``creg_we``,
``creg_addr[23:0]``, ``creg_wdata[31:0]``, and from each unit
``creg_ack`` (one-cycle pulse, within 16 cycles) with ``creg_rdata[31:0]``,
which is zero when the unit is not addressed.

Flow-control counts that cross units are plain levels in ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``store_used[10:0]``
     - line coalescer
     - reorder store entries in use
   * - ``out_lines_held[5:0]``
     - line coalescer
     - lines that will leave the coalescer without any further record: line
       images on their way to the write scheduler, the one being written
       included, and full lines not yet imaged
   * - ``lines_three[11:0]``
     - line coalescer
     - lines with exactly three slots filled, over open, window and far
       lines of every queue
   * - ``frame_done``, ``frame_done_general``
     - line coalescer
     - one-cycle pulse when the last record of a frame has been placed,
       and whether that frame was general
   * - ``rx_fifo_frames[7:0]``
     - receive link
     - whole frames in the receive FIFO, published and not yet read
   * - ``rx_accepted[4:0]``
     - receive link
     - count of accepted data frames, modulo 32, in ``core_clk``
   * - ``out_units_queued[11:0]``
     - write scheduler and transmit link
     - transmit units not yet sent for the first time, including line
       images held in the scheduler
   * - ``flush_want``
     - interrupt unit
     - a timeout flush waits for its grant
   * - ``flush_grant``
     - receive link
     - one-cycle pulse, a timeout flush is granted and charged
   * - ``flush_done``
     - line coalescer
     - one-cycle pulse when a timeout flush has left S5, with the
       alignment of ``frame_done``

The receive link reads ``out_units_queued``, ``out_lines_held`` and
``lines_three`` for its frame credit rule (see Credits and latency). The
coalescer includes the effect of a record in ``out_lines_held`` and
``lines_three`` no later than the cycle in which ``frame_done`` pulses for
its frame, and a line that moves from ``lines_three`` to
``out_lines_held`` is counted in at least one of them in every cycle. The
write scheduler counts every line in ``out_units_queued`` from the cycle
after it takes the item until the transmit link counts the frame, also a
line that passes straight through, and every frame that it offers to the
link.

Register ownership
~~~~~~~~~~~~~~~~~~

Every unit decodes its own addresses on the ``creg`` bus, and the top level
ORs the acknowledges and read data.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - control registers
     - ``DEVICE_ID``, ``CONTROL``, ``LINK_STATUS``, global error counters,
       error log, queue counters
   * - receive link
     - ``RX_CREDIT_LIMIT``, ``LANE_STATUS``
   * - queue configuration (with the line coalescer)
     - ``STORE_STATUS`` and every queue configuration register; the write
       scheduler reads ring base, writeback address and interrupt fields
       through a read port of its own (``qcfg_rd_queue`` in,
       ``qcfg_ring_base[51:12]``, ``qcfg_wb_addr[51:3]``,
       ``qcfg_int_enable``, ``qcfg_vector[7:0]``,
       ``qcfg_moderation[15:0]`` out, three cycles later)
   * - transmit link
     - ``TX_REPLAY_TIMER``, ``TX_OUTSTANDING``
   * - interrupt unit
     - ``TIMEOUT_FLUSHES``, ``INTERRUPT_MESSAGES``, ``TIMEOUT_STATUS`` and
       every vector register; it also keeps a copy of each ``Q_TIMEOUT``
       write that it sees on the bus, without acknowledging it
