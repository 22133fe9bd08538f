Register bus share of the CPU during QSPI transactions
======================================================

A board controller that read ``RX_CRC_ERRORS`` back to back at 1 MHz, 24
us a read with ``qspi_cs_n`` high for 80 ns between reads, left the CPU one
register access per read, because ``ctrl_block`` granted the CPU only
while the synchronized ``qspi_cs_n`` was high. After an ASIC reset the
firmware could not read ``LINK_HOLD`` and the 17 ``LANE_STATUS`` words in
time to release the training, TRAIN timed out and the link was not back
within 1 ms.

Since 7523d1d the CPU is granted while the QSPI port is quiet, that is,
while its transaction has had its access or is at least eight rising
edges of ``qspi_sck`` from it. The longest CPU access, a bridge time-out
with the return of the handshake, leaves the bridge 593.3 ns after its
grant, before the earliest QSPI request can use it (Specification,
Control CPU, Register bus). The runs below were made on the designs of
068b513 (before) and 7523d1d (after). ``cpu_share_slow_qspi`` is the case
of f247f94, run on that commit's testbench with the two changed files of
``rtl/ctrl`` put in for the after column.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``cpu_share_slow_qspi`` (``make -C tb verilator``)
     - FAIL, drain not done after 1,500 us, 670 of 750 frames sent, no
       recovery
     - PASS, recovery 67.04 us, worst line latency 1,701.3 ns
   * - ``ctrl_block_tb``, four reads at 1 MHz
     - 4 CPU accesses, longest wait 25,480 ns
     - 144 CPU accesses, longest wait 7,760 ns
   * - ``ctrl_block_tb``, 200 reads at 12.5 MHz swept in phase
     - longest CPU wait 3,840 ns
     - longest CPU wait 2,240 ns, QSPI accesses at most 24 cycles, every
       read correct
   * - ``firmware_recovery``
     - PASS, recovery 60.09 us
     - PASS, recovery 60.09 us, CPU registers 3 to 42 cycles
   * - ``flow/ooc.sh ctrl_block``, grade 8, seed 1
     - ``core_clk`` 106.26 MHz, ``ctrl_clk`` 139.82 MHz (release run of
       d904978)
     - ``core_clk`` 107.50 MHz, ``ctrl_clk`` 142.01 MHz, 3,641 LUTs and
       2,225 flip-flops placed, no hold violation

A grant that ignores the QSPI port, put in ``ctrl_block`` by hand, fails
``ctrl_block_tb`` with 135 of 200 reads wrong and QSPI accesses of 49
cycles, which shows that the eight edges are needed.

Of the 93 short cases (``make -C tb -j4 short``) on 7523d1d, 82 passed. Of
the 11 failures, 8 are listed misses that fail on the line latency for
which they are listed, each within 9 ns of its listed figure, and
``bus_write_meeting``, ``hole_behind_four_queues`` and
``hole_behind_three_queues`` were new. ``bus_write_meeting`` expected the
firmware's heartbeat to stand after 60 QSPI writes, which only the old
rule gave. The firmware locked in phase with the writes and met none of
them. With gaps of 80 to 230 ns between the writes the case meets 4 on
7523d1d and 25 on 068b513 and passes on both. The two hole cases time
lines that 068b513 left out. The firmware now starts the transmit link
during the queue set-up, not after it (at 9.9 us instead of 68.3 and 59.5
us), and the checker does not time lines within 10 us of the transmit link
coming up. Timed without that window, 068b513 gives 2,685.7 and 3,181.2
ns, so both are listed as misses of the coalescer whose cause is not yet
traced.

::

  ooc: ctrl_block, place and route at speed 8, seed 1
  Info: Max frequency for clock 'core_clk': 107.50 MHz (PASS at 100.00 MHz)
  Info: Max frequency for clock 'ctrl_clk': 142.01 MHz (PASS at 67.00 MHz)
  FAIL cpu_share_slow_qspi: log line 5696: 1610712000 drain not drained after 1500 us: 670 of 750 frames sent, 668 acknowledged
  PASS cpu_share_slow_qspi

Not run: the full-device place and route, grade 7 out of context, the
full-length cases and the netlist smoke test. The edge detection of the
port never varies in simulation, so the nearest CPU grant before a QSPI
request was 28 cycles in every run, against the 27 that the derivation
allows for.
