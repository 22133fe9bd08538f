Full-size place and route, grade 8, commit 804f9ac
==================================================

Commit 804f9ac is e5a760d with the counts of the frame credit rule
registered at both ends of the die crossing and the rule judged on one
snapshot in three registered steps (Specification, credit budget). The
transmit link still moves frames as 612-bit words at this commit. The run
used ``make pnr`` with nextpnr-ecp5 ``--speed 8 --placer static --router
router2 --threads 2`` on seeds 1 and 4 side by side.

Seed 1 routed at router2 iteration 137 after 245 s of simulated annealing
and 356 s of router2. Seed 4, which routed at e5a760d, came down to 558
overused wires at iteration 77, had 1,343 at iteration 116 and was stopped.

.. list-table:: Clocks, Fmax in MHz
   :header-rows: 1

   * - Run
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - e5a760d, seed 4
     - 52.04 fail
     - 135.96
     - 193.84
     - 167.45
     - 141.16
   * - 804f9ac, seed 1
     - 69.22 fail
     - 141.42
     - 175.32
     - 180.47
     - 186.71

nextpnr listed no hold violation on seed 1. The longest routed delay
between two clocks was 7.08 ns (``core_clk`` to ``rx_clk``), inside the
8 ns bound. The design used 35,213 LUT4 cells, 26,389 flip-flops and 157
DP16KD.

.. image:: pnr_s8_804f9ac_placement.png

The credit rule path is gone from the top of the ``core_clk`` report.
The critical path of seed 1 now lies in the store engine: from a bit of
the registered engine command (``core.store.k_gen``) through the far-list
compares, which are carry chains, and the node row select to the row
write data (``core.store.fsm_row_wdata``), 14.45 ns in 26 logic cells,
3.84 ns of it logic and 10.61 ns routing, all within X22 to X37 and Y44
to Y50.

What failed or went unchecked
-----------------------------

``core_clk`` misses 75 MHz, and seed 4 no longer routes. Seeds 2 and 3
and grade 7 were not run at this commit. The bitstream was not packed.
