.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Kind
     - Source
     - Synchronizer
     - Bound
   * - ``rx_clk``
     - ``core_clk``
     - published and general frame counts of the receive FIFO
     - Gray
     - ``rx.frame.published*``, ``rx.frame.general*``
     - ``rx_sync_bit``
     - source period, 8 ns. The top bit of a Gray count equals that of its
       binary count, so synthesis can keep one register for both under
       either name.
   * - ``core_clk``
     - ``rx_clk``
     - read frame count of the receive FIFO
     - Gray
     - ``rx.read_count_gray*``
     - ``rx_sync_bit``
     - source period, 13.3 ns
   * - ``rx_clk``
     - ``ctrl_clk``
     - published frame count and replay tag
     - Gray
     - ``rx.frame.published*``, ``rx.frame.tag_gray*``
     - ``rx_sync_bit``
     - source period, 8 ns
   * - ``rx_clk``
     - ``core_clk``
     - heartbeat, trained, locked and lock lost flags
     - bit
     - ``rx.activity_count*``, ``rx.train.trained*``, ``rx.frame.locked*``,
       ``rx.frame.lock_lost*``
     - ``rx_sync_bit``
     - destination period, 13.3 ns
   * - ``rx_clk``
     - ``core_clk``
     - frame events, at most one per frame
     - handshake
     - ``rx.events_to_core.*``
     - ``rx_sync_event``, ``rx_sync_bit``
     - destination period, 13.3 ns
   * - ``rx_clk``
     - ``core_clk``
     - lane status reply, acknowledge of the lane status request
     - handshake
     - ``rx.lane_reply_to_core.*``, ``rx.lane_request_to_rx.*``
     - ``rx_sync_word``, ``rx_sync_bit``
     - destination period, 13.3 ns
   * - ``core_clk``
     - ``rx_clk``
     - run flag
     - bit
     - ``rx.control.rx_run*``
     - ``rx_sync_bit``
     - destination period, 8 ns
   * - ``core_clk``
     - ``rx_clk``
     - lane status request, acknowledge of the lane status reply
     - handshake
     - ``rx.lane_request_to_rx.*``, ``rx.lane_reply_to_core.*``
     - ``rx_sync_word``, ``rx_sync_bit``
     - destination period, 8 ns
   * - ``core_clk``
     - ``ctrl_clk``
     - link state and epoch, acknowledge of an announced epoch
     - handshake
     - ``rx.state_to_ctrl.*``, ``rx.announce_to_core.*``
     - ``rx_sync_word``, ``rx_sync_bit``
     - destination period, 20 ns
   * - ``ctrl_clk``
     - ``core_clk``
     - epoch announced by two status words, acknowledge of the link state
     - handshake
     - ``rx.announce_to_core.*``, ``rx.state_to_ctrl.*``
     - ``rx_sync_word``, ``rx_sync_bit``
     - destination period, 13.3 ns
   * - ``ctrl_clk``
     - ``core_clk``
     - link hooks active, set during either reset
     - bit
     - ``ctrl.cpu_regs.hooks_active*``
     - ``bit_sync``
     - destination period, 13.3 ns
   * - ``ctrl_clk``
     - ``core_clk``
     - register requests
     - handshake
     - ``ctrl.bridge.*``
     - ``bus_bridge``, ``bit_sync``
     - destination period, 13.3 ns
   * - ``core_clk``
     - ``ctrl_clk``
     - register acknowledges and read data
     - handshake
     - ``ctrl.bridge.*``
     - ``bus_bridge``, ``bit_sync``
     - destination period, 20 ns
   * - ``core_clk``
     - ``tx_clk``
     - write group count of the unit FIFO
     - Gray
     - ``tx.fifo.write_crossing.*``, ``tx.fifo.position*``
     - ``bit_sync``
     - source period, 13.3 ns
   * - ``tx_clk``
     - ``core_clk``
     - read group count of the unit FIFO
     - Gray
     - ``tx.fifo.read_crossing.*``
     - ``bit_sync``
     - source period, 8 ns
   * - ``core_clk``
     - ``tx_clk``
     - training mode
     - bit
     - ``tx.train*``
     - ``bit_sync``
     - destination period, 8 ns
   * - ``tx_clk``
     - ``core_clk``
     - transmit domain out of reset
     - bit
     - ``tx.tx_alive*``
     - ``bit_sync``
     - destination period, 13.3 ns
   * - ``hb_stat_clk``
     - ``core_clk``
     - transmit status word, 32 bits, and its request
     - handshake
     - ``tx.status_crossing.*``
     - ``tx_word_sync``, ``bit_sync``
     - destination period, 13.3 ns
   * - ``core_clk``
     - ``hb_stat_clk``
     - acknowledge of the transmit status word
     - handshake
     - ``tx.status_crossing.*``
     - ``bit_sync``
     - destination period, 20 ns
   * - ``core_clk``
     - ``rx_clk``
     - receive domain resets
     - reset
     - ``core_rst_rx*``, ``rx_control``
     - ``rx_reset_sync``
     - destination period, 8 ns
   * - ``core_clk``
     - ``rx_clk``
     - reset of the receive IDDRX2F, with the word clock divider
     - reset
     - ``rx.control.divider_reset*``
     - ``rx_data_p*``, ``rx_frame_p``
     - destination period, 8 ns
   * - ``core_clk``
     - ``ctrl_clk``
     - receive status channel reset
     - reset
     - ``core_rst_rx*``
     - ``rx_reset_sync``
     - destination period, 20 ns
   * - ``core_clk``
     - ``tx_clk``
     - transmit domain resets
     - reset
     - ``tx.fifo_clear*``, ``tx_phy``
     - ``reset_sync``
     - destination period, 8 ns
   * - ``core_clk``
     - ``hb_stat_clk``
     - ``hb_stat_clk`` domain reset
     - reset
     - ``core_rst_tx*``
     - ``reset_sync``
     - destination period, 20 ns
   * - pins
     - ``core_clk``
     - ``board_rst_n``, joined with the PLL lock for the core reset and
       alone for the receive credit pin registers
     - asynchronous
     - ``board_rst_n``
     - ``reset_sync``, ``reset_tree``
     - 13.3 ns. The clear must be gone before the synchronized release
       reaches the same registers, at least two core cycles later, so one
       core period leaves a cycle spare.
   * - pins
     - ``ctrl_clk``
     - ``board_rst_n``, joined with the PLL lock
     - asynchronous
     - ``board_rst_n``
     - ``reset_sync``
     - 20 ns. The clear must be gone before the synchronized release
       leaves the three-stage chain, so one control period leaves two
       cycles spare.
   * - pins
     - ``core_clk``
     - ``tx_credit``
     - asynchronous
     - ``tx_credit``
     - ``bit_sync``
     - 13.3 ns. The delay postpones each credit level without shortening
       it, and one core period keeps the pin's share of the credit
       latency below one synchronizer stage.
   * - pins
     - ``ctrl_clk``
     - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io``
     - asynchronous
     - ``qspi_*``
     - ``bit_sync``
     - 3 ns, the spread of routed delays that the QSPI write budget
       allows. Each path is held to it, which bounds the spread as well.
   * - pins
     - ``hb_stat_clk``
     - transmit status strobe and data
     - asynchronous
     - ``hb_stat_strobe``, ``hb_stat_data*``
     - ``tx_status_capture``
     - 4.5 ns, the routing from the pads that the transmit status budget
       allows.
   * - PLL lock
     - ``core_clk``
     - start of the transmit edge clocks
     - asynchronous
     - ``pll``
     - ``bit_sync``
     - not timed. nextpnr gives the LOCK output of the EHXPLLL no timing,
       and the flag changes only when the PLL gains or loses lock, so its
       delay is not bounded.
   * - ``core_clk``
     - pins
     - ``rx_credit_early``, ``rx_credit_frame``
     - asynchronous
     - ``rx_credit_*``
     - ``rx_credit_*``
     - 4.7 ns. The credit loop allows 18 ns from grant to pin, one core
       cycle and 4.7 ns for the output. The output buffer itself is not in
       the routed delay.
   * - ``core_clk``
     - edge clock buffers and dividers
     - ``STOP`` of the ECLKSYNCB and ``RST`` of the CLKDIVF
     - asynchronous
     - ``rx.control.eclk_stop*``, ``rx.control.divider_reset*``,
       ``tx.phy.eclk_stop*``, ``tx.phy.divider_rst*``
     - ``rx_capture``, ``tx_phy``
     - 13.3 ns. The start sequence places its steps eight core cycles
       apart, so one core period keeps them in order with seven cycles
       spare.
   * - ``ctrl_clk``
     - pins
     - ``rx_stat_strobe``, ``rx_stat_data``
     - asynchronous
     - ``rx_stat_*``
     - ``rx_stat_*``
     - 6 ns, the routing (4.5 ns) and the difference in clock to out
       (1.5 ns) that the receive status budget allows, since the delay
       here starts at the clock of the register.
   * - ``ctrl_clk``
     - pins
     - QSPI read data and output enables
     - asynchronous
     - ``ctrl.qspi.*``
     - ``qspi_io*``
     - 7 ns, the routing (3 ns) and the clock to out of the register and
       its buffer (4 ns) that the QSPI read budget allows.
