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
while ``qspi_target`` reports the port quiet, that is, while its
transaction has raised its request or is at least eight rising edges of
``qspi_sck`` away from it. The port counts the edges that it detects,
from 0 while ``qspi_cs_n`` is high, and takes a transaction as a read
until its command is in.

.. list-table::
   :header-rows: 1

   * - Transaction
     - Edges counted
     - CPU granted
   * - any
     - 0
     - yes
   * - any, command not yet in
     - 1
     - no
   * - read (``0x0B``)
     - 2 to 7
     - no
   * - read
     - 8 and more
     - yes, once its request is acknowledged
   * - write (``0x02``)
     - 2 to 8
     - yes
   * - write
     - 9 to 15
     - no
   * - write
     - 16 and more
     - yes, once its request is acknowledged
   * - any other command
     - 2 and more
     - yes

The eight edges cover the longest access through the bridge to
``core_clk``. After the grant, the request level rises in one
``ctrl_clk`` cycle, and the core side acts on it within three
``core_clk`` cycles. The register answers, or the time-out of
``bus_bridge`` ends the access, within 25 more. The ``ctrl_clk`` side acts
on the returned level within three cycles and gives the registered
acknowledge one cycle later. From grant to acknowledge that is 5
``ctrl_clk`` and 28 ``core_clk`` cycles (473.3 ns), mapped register or
not. The return of the handshake lets the next request level rise at most
3 ``core_clk`` and 3 ``ctrl_clk`` cycles after the level fell, 80 ns after
the acknowledge. An access granted in the cycle after another one's
acknowledge can wait 40 ns of that return. A CPU access therefore leaves
the bridge free at most 593.3 ns after its grant, by the 29th cycle.

At 12.5 MHz the eighth of the edges still to come follows the first by at
least seven periods, and the edge detection varies by one cycle, so a
QSPI request comes at least 540 ns (27 cycles) after the last CPU grant
before it. The first of those edges can be detected in the cycle of that
grant. The QSPI request is granted in the next cycle and raises its
request level one cycle later, 29 cycles after the CPU grant at the
earliest, when the CPU access has left the bridge. A QSPI access
therefore never waits for the CPU. It is acknowledged at most 24 cycles
after its request (one cycle for the grant and 473.3 ns). A read loads its
data into the output shift register at its sixteenth edge, at least 31
cycles after the request, so 6 cycles are left at 12.5 MHz. A write ends
within the same 24 cycles, before the next transaction can raise a
request 80 ns and eight edges later.

A CPU access waits while the port is not quiet or its request is pending.
In a read that is from the first edge until the acknowledge, seven
periods and 24 cycles. When a read follows a write closely, its first
edge can come before the write has been acknowledged, and the two spans
join. A CPU access is therefore acknowledged at most 14 periods of
``qspi_sck`` and 81 cycles after its request, 2.74 us at 12.5 MHz and
15.62 us at 1 MHz. The cycles are those of two QSPI accesses, of its own
access with the return of the handshake (26), and of the edge detection
and the grants. A board controller that stops ``qspi_sck`` inside such
a span holds the CPU off for as long as it stops.

``ctrl_block_tb`` in ``tb/unit/ctrl`` checks the rule against a CPU port
that asks again in the cycle after every acknowledge and scratch
registers that answer in the last cycle before the bridge time-out, so
every bridge access of the run is as long as one can be. It asserts that
every QSPI request is granted in the next cycle and acknowledged within
24 cycles, that no read reaches its sixteenth edge without its data, and
that no CPU access waits longer than the bound above. The table gives its
figures on the design of 7523d1d (``make ctrl-tb``, Icarus and Verilator alike). A
grant that ignores the port fails it, with 135 of 200 reads wrong and QSPI
accesses of 49 cycles, and so does a grant only while ``qspi_cs_n`` is
high, with 4 CPU accesses in four reads at 1 MHz and a wait of 25.5 us.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Figure
     - Result
   * - 200 reads at 12.5 MHz with a write after every eighth, swept in
       phase by 2.9 ns a read
     - nearest CPU grant before a QSPI read request
     - 28 cycles (at least 27)
   * -
     - longest QSPI access
     - 24 cycles (at most 24)
   * -
     - longest CPU wait
     - 2,240 ns (at most 2,740), 674 accesses
   * - four reads at 1 MHz with gaps of 80 ns
     - CPU accesses, longest wait
     - 144, 7,760 ns (at most 15,620)

The next table gives the cycles from a CPU request to its acknowledge
that a monitor of the CPU port counted in ``firmware_recovery`` on the
design of 7523d1d. A wait beyond the access itself is one for the QSPI
port, the only other master.

.. list-table::
   :header-rows: 1

   * - Register
     - Accesses
     - Cycles, fewest to most
   * - CPU registers in ``ctrl_clk``
     - 162
     - 3 to 42
   * - ``LINK_HOLD``, through the bridge, answered at once
     - 57
     - 9 to 50
   * - ``LANE_STATUS``, through the bridge and a round trip to ``rx_clk``
     - 34
     - 13 to 14

The CPU's address and write data are not reset, so a CPU access that is
granted as the CPU enters its reset completes unchanged. Its acknowledge
is dropped, and a new CPU request waits until that grant has ended.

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

While the board controller sends QSPI transactions back to back, each
register access of the firmware can wait as long as section Register bus
allows. A teardown request is seen within
one pass, and the firmware then writes ``Q_CONTROL[8]``, polls it once per
pass until it reads 0 and clears the request.

Checks
~~~~~~

``make cpu-tb`` runs the CPU testbenches of ``tb/unit/cpu`` on Icarus. Each
was seen to fail on a planted fault: an arithmetic right shift taken as a
logical one, a missing word alignment check, the CPU held off while
``qspi_cs_n`` is low, the acknowledge of a left access passed on, a
release taken without its wait number, and a firmware with a 31-tap
threshold.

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
     - ``ctrl_block`` with the CPU port: CPU registers, halt report, CPU
       grants while ``qspi_cs_n`` is low before any edge, a CPU reset during an access, ``LINK_HOLD``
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
