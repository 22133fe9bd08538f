Control CPU
-----------

The control CPU (``control_cpu``) is an RV32I core of its own design with
its program and data memories in block RAM. It runs in ``ctrl_clk`` at
50 MHz and reaches the registers through the same bus as the QSPI port.
The memory map, the halt causes and the registers that it uses are given
in the Interface, section Control CPU. The firmware in ``fw/`` is written
in C with a short assembly start-up, and ``make fw`` builds it with
Debian's ``riscv64-unknown-elf-gcc`` for ``-march=rv32i -mabi=ilp32`` into
``build/fw/firmware.hex``. The top-level parameter ``FIRMWARE`` names the
image that synthesis and simulation load into program memory, and the
testbench points it at the absolute path of that file.

Core
~~~~

The core is not pipelined. Each instruction passes through the states
below, one ``ctrl_clk`` cycle each, so a simple instruction takes 4
cycles and the CPU runs about 12 M instructions per second. The register
file and both memories are block RAMs with a registered read, and every
state starts from registers, so no path runs from a RAM through the ALU
into another RAM in one cycle.

.. list-table::
   :header-rows: 1

   * - State
     - Work
   * - FETCH
     - program memory read at the PC, write-back of the previous result
   * - DECODE
     - instruction registered, register file read at ``rs1`` and ``rs2``
   * - READ
     - operands registered, immediate decoded, illegal encodings found
   * - EXECUTE
     - ALU, branch decision and next PC, load or store address
   * - MEMORY
     - memory read or write, or a register bus request
   * - LOAD
     - load data aligned and extended
   * - HALT
     - no access until a reset

.. list-table:: Cycles per instruction
   :header-rows: 1

   * - Instruction
     - Cycles
   * - ALU, ``LUI``, ``AUIPC``, jumps, branches, ``FENCE``
     - 4
   * - store to data memory
     - 5
   * - load from program or data memory
     - 6
   * - ``LW`` or ``SW`` in the register window
     - 4, plus the bus access (see Register bus)

Two block RAMs hold copies of the register file, one per read port, and
both are written together. Register ``x0`` is never written and reads as
0 whatever its RAM word holds. Program memory takes 4 block RAMs (8 KB)
and data memory 2 (4 KB), 8 in all, the estimate of the requirements. The
program memory is read-only, so its second port serves the loads of
constants from it.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures below come from ``flow/ooc.sh control_cpu`` at b24bf8b, where
seed 1 gave the same result again at b1d2c54, and from ``flow/ooc.sh
ctrl_block`` at b1d2c54. The CPU registers and the link hooks sit in
``ctrl_block`` and are timed with it.

.. list-table::
   :header-rows: 1

   * - Unit, grade, seed
     - LUT4 and carry cells
     - Flip-flops
     - Block RAMs
     - Fmax
   * - ``control_cpu``, 8, 1
     - 1,225 and 81 (1,415 LUTs placed)
     - 423
     - 8
     - 83.39 MHz against an aim of 67 MHz
   * - ``control_cpu``, 8, 2
     - same netlist
     -
     -
     - 88.41 MHz
   * - ``control_cpu``, 7, 1
     - same netlist
     -
     -
     - 76.84 MHz
   * - ``ctrl_block``, 8, 1
     - 2,055 LUT4 and 87 distributed RAMs (3,623 LUTs placed)
     - 2,254
     - 19
     - ``ctrl_clk`` 126.68 MHz, ``core_clk`` 101.88 MHz

The slowest path of ``control_cpu`` at grade 8 (seed 1, 11.99 ns) runs
from an operand register through the signed comparison and the branch
decision to the enable of the PC. The CPU stays well inside the estimate
of 2,500 LUTs and 8 block RAMs.

In the full device at grade 7 the execute state limited ``ctrl_clk``
(48.56 MHz on seed 1 of 2f8b2bc, review row 99). The adder result went
through the range checks of the access address into the halt decision,
and that decision enabled the halt address, the PC and the bus payload.
Since 55c200d the range checks decide only the state, the halt cause and
the bus request of a load or store. The PC of other instructions does not
wait for them, the halt address follows the PC in every state but HALT,
and the payload of a window access is loaded whether or not the access
halts. The cycle counts are unchanged. Out of context the limiting paths
now end at the halt cause (grade 7, seed 1) and at the load alignment from
the data memory output, 4.85 ns after the clock (grade 7, seed 2). In the
full device at b6736d8 (``make pnr SPEED=7 RIPUP=``, seed 1) ``ctrl_clk``
reaches 63.18 MHz, and 74.55 MHz at grade 8 (seed 1).

.. list-table:: ``control_cpu`` out of context, MHz
   :header-rows: 1

   * - Commit
     - Grade 8, seed 1
     - Grade 8, seed 2
     - Grade 7, seed 1
     - Grade 7, seed 2
   * - a4c9d38
     - 83.39 (at b24bf8b)
     - 88.41 (at b24bf8b)
     - 76.84
     - 78.31
   * - 55c200d (1,238 LUT4, 81 carry cells, 423 flip-flops)
     - 94.80
     - 96.13
     - 81.51
     - 83.83

Register bus
~~~~~~~~~~~~

``ctrl_block`` grants the bus to one master per access, and the grant ends
with the acknowledge. A request is granted in the cycle after it is
raised if the bus is idle, the QSPI port first. The CPU is granted only
while the synchronized ``qspi_cs_n`` is high, so it never starts an access
inside a QSPI transaction. The table gives the cycles from a CPU request
to its acknowledge that a monitor of the CPU port counted in
``firmware_recovery`` (556cad7). The longest waits are those for QSPI
transactions, while the board controller reads its registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Accesses
     - Cycles, fewest to most
   * - CPU registers in ``ctrl_clk``
     - 150
     - 3 to 438
   * - ``LINK_HOLD``, through the bridge, answered at once
     - 53
     - 9 to 104
   * - ``LANE_STATUS``, through the bridge and a round trip to ``rx_clk``
     - 34
     - 13 to 14

A QSPI read raises its request on the eighth rising edge of ``qspi_sck``,
at least 600 ns after ``qspi_cs_n`` falls at 12.5 MHz. A CPU access can
be granted up to 60 ns after the fall, before the synchronizer shows it,
and the slowest register that the firmware reads (``LANE_STATUS``) is
acknowledged within 14 cycles (280 ns). With about 100 ns for the return
of the bridge handshake, the access has ended 440 ns after the fall. The QSPI request therefore finds the bus free, and its data is ready
within the 640 ns of the dummy clocks, as in the QSPI target section.
This holds for the registers that the firmware uses. A CPU access to an
unmapped register through the bridge waits 24 core cycles for its
timeout, and a QSPI read that starts just then can return zero.

The CPU's address and write data are not reset, so a CPU access that is
granted as the CPU enters its reset completes unchanged. Its acknowledge
is dropped, and a new CPU request waits until that grant has ended. While
QSPI transactions follow one another with the shortest gap of 80 ns, the
CPU gets one access per gap.

Link hooks
~~~~~~~~~~

The per-lane work stays in hardware, and the firmware decides at two
points. In the receive link (``rx_control``), state TRAIN goes on to ALIGN
only after a release while the hooks are active. The transmit link
(``tx_link``) holds its domain in reset after a core reset, after
``CONTROL[1]`` is set and while its clocks are not ready, and with the
hooks active it leaves reset only after a start. The register
``LINK_HOLD`` is decoded in ``core_clk`` by ``link_hold``, which also
counts the receive waits.

The hooks-active flag is a register in ``ctrl_clk`` that is set during a
control reset, because the CPU starts again at once after it. It crosses
to ``core_clk`` through two flip-flops that are also set during a core
reset. Otherwise a transmit domain released by a core reset could start
on its own in the two cycles before the flag arrives. A transmit start
that is still pending when the hooks go inactive is taken by the hardware
at once.

The firmware releases a receive training when every lane shows an eye of
at least 32 taps. The budget of section Receive eye budget and tracking
gives an eye of 1,500 ps at the sampling point, 45 taps even at the
slowest tap of 33 ps, so a lane within budget always passes. A lane of
fewer than 32 taps has an eye of at most 1,056 ps at any tap in the range
and is outside the budget. After three rejects in a row the firmware
releases the next training, which bounds the retraining to about 3 x 40 us
before the link comes up.

Firmware timing
~~~~~~~~~~~~~~~

One pass of the firmware loop reads ``LINK_HOLD`` and
``TEARDOWN_REQUEST`` and writes ``FW_HEARTBEAT`` and ``FW_STATUS``. It
takes 3.2 us when nothing is waiting, mostly in its 40 instructions of 4
cycles, as ``FW_HEARTBEAT`` counted 7 passes in 22.1 us of a top-level run
(b24bf8b). A receive wait is seen within one pass. The check of the 17
``LANE_STATUS`` registers then takes about 1 us per lane, and the release
came 16.3 us and 17.2 us after the wait began in ``reset_each_domain``
(b24bf8b, with a monitor of the hook signals added to the testbench), well
inside the 218 us timeout of TRAIN.

While the board controller sends QSPI transactions back to back, the CPU
gets one register access per gap between them. At power-up, while the
board controller configured the queues, the transmit start came 16.3 us
after its wait began in the same run. A teardown request is seen within
one pass, and the firmware then writes ``Q_CONTROL[8]``, polls it once per
pass until it reads 0 and clears the request.

Checks
~~~~~~

``make cpu-tb`` runs the CPU testbenches of ``tb/unit/cpu`` on Icarus. Each
was seen to fail on a planted fault: an arithmetic right shift taken as a
logical one, a missing word alignment check, the CPU granted inside a QSPI
transaction, the acknowledge of a left access passed on, a release taken
without its wait number, and a firmware with a 31-tap threshold.

.. list-table::
   :header-rows: 1

   * - Testbench
     - What it checks
     - Result at ee36377
   * - ``alu`` program
     - every RV32I instruction with its own small checks, loads of
       constants from program memory and register window accesses under a
       random acknowledge delay
     - 43 checks pass
   * - 20 halt programs
     - every halt cause, its address, the state after the halt and no
       access after it, a branch not taken to a misaligned target
     - 20 pass
   * - ``tb_bus``
     - ``ctrl_block`` with the CPU port: CPU registers, halt report, bus
       sharing with QSPI, a CPU reset during an access, ``LINK_HOLD``
       numbering and commands, CPU and control resets
     - 30 checks pass
   * - ``tb_firmware``
     - the firmware image on the CPU and ``ctrl_block``: transmit start,
       eye check, reject limit, teardown request
     - 11 checks pass
   * - ``tb_selftest``
     - the RV32I test program of ``fw/test``, with a CPU reset alone
       after each halt, until ``FW_STATUS`` shows its pass code
     - ``0x600D00DA`` after 10 phases, 218 checks
