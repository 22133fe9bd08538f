Build flow
==========

The design is built with yosys, nextpnr-ecp5 and ecppack for the
LFE5U-85F in the CABGA554 package, and checked with Verilator and Icarus.
Every step is a target of the top-level ``Makefile``, and every output goes
to ``build/flow/``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - In CI
   * - ``fw``
     - the firmware image ``build/fw/firmware.hex`` and, through
       ``fw/test/Makefile``, the RV32I test program image
     - yes
   * - ``lint``
     - ``verilator --lint-only -Wall`` of the whole design with the ECP5
       models of ``sim/ecp5``, then an Icarus compile
     - yes
   * - ``tb``
     - the top-level testbench in ``tb/``
     - yes
   * - ``ctrl-tb``
     - the control block and synchronizer testbenches, on Icarus and on
       Verilator
     - yes
   * - ``cpu-tb``
     - the control CPU testbenches of ``tb/unit/cpu`` on Icarus: the
       instruction and halt programs, the bus sharing and link hooks of
       ``ctrl_block``, the firmware, and the RV32I test program of
       ``fw/test``
     - yes
   * - ``intr-tb``
     - the timeout flush and interrupt vector testbench of ``tb/unit/intr``
       on Icarus and Verilator, then each of its planted faults, in about
       20 seconds
     - yes
   * - ``units``
     - the unit testbenches of the coalescer (Verilator), the receive link
       (Icarus and Verilator) and the transmit link with the write
       scheduler (Icarus), run at the same time, each with its planted
       faults. ``JOBS`` sets how many planted copies of the coalescer are
       built at once (4 by default, since its 34 copies took the units
       stage to 22 minutes two at a time at 23fa8fe).
     - yes
   * - ``pins``
     - the pin plan check of ``flow/pinplan.py``
     - yes
   * - ``synth``
     - ``synth_ecp5 -nowidelut`` of the whole design
     - yes
   * - ``pack``
     - ``nextpnr-ecp5 --pack-only`` with the constraints
     - yes
   * - ``mutants``
     - the planted faults of ``tests/mutants.tsv``
     - yes
   * - ``resources``
     - LUT sites, EBR and flip-flops of each unit from ``synth_ecp5
       -noflatten``, against the unit estimates (``flow/resources.py``)
     - no
   * - ``pnr``
     - full place and route with the floorplan regions, static placer and
       router2 with timing-driven rip-up, on the committed seed, then the
       route report and the worst ``core_clk`` paths
     - no
   * - ``pnr-seeds``
     - ``pnr`` on seeds 1 to 4, side by side, each on one thread
     - no
   * - ``bit``
     - ``ecppack`` of the routed design
     - no
   * - ``ooc``
     - out-of-context place and route of ``coalescer_core``,
       ``store_engine``, ``write_scheduler``, ``ctrl_block``, ``rx_link``,
       ``tx_link`` and ``control_cpu``, every clock at its aim
     - no
   * - ``model``
     - the protocol models in ``model/``
     - no
   * - ``release``
     - every full-size run of a release side by side, then the table of
       targets (Release, below)
     - no

``HEATMAP=1`` makes ``pnr`` write the router2 congestion maps of every
iteration next to its log (a new run first removes the maps of an earlier
one), and ``THREADS`` sets the nextpnr threads (1 by default). The
thread count changes the placement, so every recorded run and the stamp of
every ``pnr`` output use one thread, and a run with other ``THREADS``
places again. Router2 is used
because router1 did not converge on the full device. It runs with
``--tmg-ripup``, which rips up and reroutes every net with an arc that
misses its slack once no wire is overused. On the placements of a4c9d38
it raised ``core_clk`` on seeds 1 to 3 from 68.43, 71.44 and 68.80 MHz to
76.05, 74.69 and 74.53 MHz (run record of a4c9d38). Note that router2
can keep rerouting while arcs fail, up to its limit of 1,500 iterations,
so a seed that cannot meet ``core_clk`` may route for about half an hour
and end below the figure that it reaches without the option (seed 4 of
a4c9d38, 65.63 against 67.13 MHz). ``RIPUP=`` leaves the option out, so
that such a run ends in about 12 minutes. Note that ``bit``
depends on ``pnr`` and ``synth``, so after any change of the sources it
synthesizes, places and routes again before it packs, with the
``THREADS`` of its own command line.

Before placement, ``pnr`` runs ``flow/floorplan.py`` inside nextpnr
(``--pre-place``). The script sorts the packed cells into the regions of
the Specification (Floorplan) by the prefix of their names, prints the
cells and sites of every region, and constrains each cell to its region.
It stops the run with an error when a region holds more than its fill
limit or when a prefix matches no cell, so that a renamed unit cannot
drop out of its region unnoticed. The script is an input of the ``pnr``
stamp.

``make ci`` runs the CI targets, and ``.ci/run`` runs it on a fresh machine.
The firmware build and the lint come first. The top-level testbench, the
unit testbenches (control block, CPU, interrupt unit, coalescer and both
links) and the chain of pin check, synthesis and packing then run side by
side in three lanes, and the planted faults run last. Each stage writes
its log to ``build/ci/<stage>.log``, which is printed whole when the lanes
have ended, and the run ends with a line of the form ``N passed, N
failed``. ``SPEED=7`` selects speed grade 7 for ``pnr``, ``bit`` and
``ooc``, ``SEED`` selects another placer seed for ``pnr`` and ``bit``, and
``OOC_SEED`` one for ``ooc``. The committed seed of the full device is 1,
and that of the out-of-context runs is 1. Seed 1 was the committed seed
up to the release design of 1805c7d, on which it misses ``core_clk`` at
73.92 MHz while seeds 2, 3 and 4 meet every clock (``make pnr-seeds``,
``runs/pnr_s8_1805c7d.rst``), so the committed seed moved to 4, the seed
with the most slack of that run. On the design of 0b57c8f seed 4 misses
``core_clk`` at 74.64 MHz while seeds 1, 2 and 3 meet at 77.98, 77.22 and
75.52 MHz (``make release``), so the committed seed moved back to 1.

A stage is redone only when the content of its inputs changes. Each stage
keeps a SHA-256 stamp of its input files, its options and the tool version
next to its outputs (``build/flow/*.sha``), so new file dates alone do not
cause a rebuild, and a build directory restored from a cache is reused when
the sources match. A place and route that times out leaves no stamp and
runs again.

Reports
-------

``flow/report.py`` reads the nextpnr log and its JSON report. It prints
the LUT, flip-flop and EBR counts, the Fmax of every clock against its
constraint, the routed delay between every pair of clocks, and the number
of hold violations listed. It fails when a section is missing, when a line
of a section cannot be parsed, when the log and the JSON report disagree,
when a clock misses its constraint, when an expected clock is absent, when
a clock crossing fails its check (below), or when nextpnr lists a hold
violation. nextpnr prints hold violations only when there are some, so a
routed design with none shows a count of zero. It also prints how far
router2 came, which tells a run that stopped short from one that diverged.

The log gives only the worst delay of each pair of clocks, so ``make pnr``
hands the route report the routed arcs and the netlist of the run
(``--arcs``, ``--netlist``), and ``flow/crossings.py`` checks every
crossing on its own. It reads the table of section Clock crossings of the
Specification, and takes from the JSON report every register, RAM and pin
input that nextpnr timed, with its arrival. Walking the arcs back through
LUTs, carry cells and global buffers to the registers and pins that start
each path gives the clocks that reach the input. It uses the rules of
nextpnr's own timing model: a wide DP16KD (36 bits) reads on port B for
both halves of its data, the read output of a LUT RAM follows only its
read address, and the PLL's LOCK output starts no path. The script fails
when the clocks it finds for an input disagree with the number of timings
that nextpnr gives there, so a change in that model cannot slip by
unseen, and it fails on a register that the netlist lacks, since the
netlist is then not the one that was routed. Every input reached from
another clock, or from a pin, is a crossing, and must match exactly one
row of the table and stay within that row's bound. Its delay is
nextpnr's arrival at the input, which counts the clock to out of the
source register and leaves out the setup time of the destination. The script fails on a crossing that matches no row or
two, on a crossing over its bound, on a row that matches no crossing, on
a figure of the table that disagrees with the clock periods, and when its
worst delay of a clock pair is not within 0.6 ns (the setup time that
nextpnr adds) below the log's. An input that two clocks reach is charged
the larger of its arrivals, because the report does not say which
arrival belongs to which clock, and it is marked with an asterisk. You
can run the check on a finished run with ``python3 flow/crossings.py
build/flow/pnr_s8_seed1_arcs.tsv build/flow/pnr_s8_seed1.json
build/flow/ebony_cqe.json``.

``make pins`` runs ``flow/crossings_test.py``, which builds a small routed
design of three crossings and checks the Specification's table against
the clock periods. It shows in about a second that the check fails on a
table without the row of a crossing, on a Gray-coded count, a pin input
and a pin output over their bounds, on a stated bound without its
reason, on a wrong period, on a row without a crossing, on a missing
section, on a path from another clock into a register with no
synchronizer, on the netlist of another run, on a cut arcs file, on a
report without net timings and on a clock pair of the log that it cannot
find. The out-of-context runs of
``make ooc`` have no arcs and no table, so their report bounds each pair
of clocks by 8 ns only.

After packing, and again before placement, ``make pack`` and ``make pnr``
run ``flow/report.py fanout`` on the netlist, so CI checks it too. It
lists the nets with the most reset (LSR) pins and fails when a net in
fabric routing drives more than 4,000 of them, because such a net kept
router2 from converging on the full device. A net driven by a DCCA is
routed on a global network and is exempt. With ``--reset-limit 400`` the
check fails on ``core_rst_rx`` (466 pins at e5a760d), which shows that it
can fail.

The write scheduler loads its frame register from select copies that are
registered a cycle ahead of the finish signals they replace, and it picks
a job in the cycle in which the job before finishes. A k-induction proof
(depth 4) shows that every copy equals its finish signal after reset, that
a job's last cycle sees the configuration of its own queue, that an item
job keeps the head item until it finishes, and that no read of the
written-index table falls in a cycle that writes it. With the table read
moved to the cycle of the pick, the induction fails on that last
assertion. Run it outside CI with ``cd rtl/sched && sby -f write_scheduler.sby
-d ../../build/flow/write_scheduler_prove``.

After routing, ``flow/arcs.py`` runs inside nextpnr (``--post-route``)
and writes every routed connection, with its driver and sink cells, their
sites and the routed delay, to ``build/flow/pnr_s<grade>_seed<seed>_arcs.tsv``.
Beside it, ``_cells.tsv`` lists every placed cell with its site and, for
cells outside the logic and RAM sites, its settings and connected nets.
``flow/paths.py`` reads that file with the JSON report, whose detailed net
timings give the arrival time at every register and RAM input. For
``core_clk`` it lists the worst slack and the failing endpoints of each
unit, prints where each unit was placed (median and 10% to 90% of its X
and Y), and traces the ten worst endpoints with distinct start and end
registers back to their start. For every path it prints the start and
end cells with their tiles, the logic levels (LUTs and carry cells), the
routing and cell delays, and the longest net with the tiles that it
spans. ``--hops N`` lists every net of the first N paths. A path of many
logic levels on short nets is too deep and needs a register, while a path
whose time goes into one or two long nets is a placement fault. The cell
delays of the trace are those that the critical paths of the report show
for the same cell type and ports, so the script fails when its traced
arrival at the worst endpoint differs from the report by more than
0.5 ns. It also fails on an arcs line that it cannot parse (an arcs file
cut off inside a line, for example), on a report without detailed net
timings and on a clock that it cannot find.
``make pnr`` runs it after the route report and fails when either fails.

``flow/iocheck.py`` then checks the I/O cells, clocks, bank supplies and
routed pad delays of the run against the two tables that the
Specification includes (section I/O cells and routed figures), and
``make pnr`` fails on any disagreement. It fails as well on a missing
input file, a table without its columns and a figure that it cannot find
in the routed design.

``flow/report.py congestion PREFIX`` reads the last router2 congestion map
of a run made with ``HEATMAP=1`` (``PREFIX`` is
``build/flow/pnr_s8_seed1_heat``). It lists the nets with the most
overused wires, the overused wire types and the box that holds 80% of the
overuse. ``flow/placement_png.py`` draws the placement of a run as a small
picture, red by the share of used sites in each tile, and with ``--heat``
it marks the congested tiles of such a map in blue. With ``--units`` it
reads the cells table instead, colours each tile by the unit with the most
cells there and outlines the regions of ``flow/floorplan.py``. ``make
floorplan-png`` draws the routed run of ``SPEED`` and ``SEED`` that way
into ``doc/spec/floorplan_s<grade>.png``, the picture of the
Specification's Floorplan section.

Out-of-context timing
---------------------

``make ooc`` synthesizes each unit on its own with ``synth_ecp5
-nowidelut`` and places and routes it with ``nextpnr-ecp5
--out-of-context`` and the heap placer. Every clock of a unit is
constrained by an SDC file at an aim about a third above its requirement,
so that the unit keeps a margin for the longer routes of the full device.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock net
     - Aim
     - Requirement
   * - ``coalescer_core``, ``write_scheduler``
     - ``core_clk``
     - 100 MHz
     - 75 MHz
   * - ``store_engine``
     - ``clk`` (``core_clk``)
     - 100 MHz
     - 75 MHz
   * - ``ctrl_block``
     - ``core_clk``, ``ctrl_clk``
     - 100 MHz, 67 MHz
     - 75 MHz, 50 MHz
   * - ``rx_link``
     - ``rx_clk_p`` (``rx_clk``), ``core_clk``, ``ctrl_clk``
     - 167 MHz, 100 MHz, 67 MHz
     - 125 MHz, 75 MHz, 50 MHz
   * - ``tx_link``
     - ``tx_eclk_pll`` (``tx_clk``), ``core_clk``, ``hb_stat_clk``
     - 167 MHz, 100 MHz, 67 MHz
     - 125 MHz, 75 MHz, 50 MHz
   * - ``control_cpu``
     - ``clk`` (``ctrl_clk``)
     - 67 MHz
     - 50 MHz

nextpnr places no I/O logic without pins, so the two links are built with
stand-ins for the modules that hold their I/O primitives.
``tb/unit/rx/ooc_rx_capture.v`` replaces ``rx_capture`` and
``tb/unit/tx/ooc_tx_phy.v`` replaces ``tx_phy``. In each, the word clock
enters on the forwarded or PLL clock port, and every lane passes through
registers of the word clock. The edge clock, the gearboxes and the delay
lines are therefore not timed, and the routes from the I/O cells at the
die edge into the fabric are timed only in the full device.

``flow/report.py`` judges each run as described above, with a required
column added. A run fails when a clock misses its aim or its requirement.
``SPEED`` and ``SEED`` select the grade and the placer seed, and
``THREADS`` the nextpnr threads (3 by default). The outputs are
``build/flow/ooc_<unit>_s<grade>_seed<seed>.*``.

Firmware
--------

``make fw`` runs ``fw/Makefile``, which compiles the firmware with
Debian's ``riscv64-unknown-elf-gcc`` (``-march=rv32i -mabi=ilp32 -Os``,
no C library, ``fw/link.ld``) and turns the program bytes into a
``$readmemh`` image of 2,048 words with ``fw/hex.py``. The image is
generated and never committed. The ``FIRMWARE`` parameter of
``ebony_cqe`` names it, relative to the top of the checkout for synthesis
and as an absolute path for the testbench, which reads it at run time. A
program larger than the 8 KB of program memory fails the build. The
synthesis stamp includes the image, so a firmware change synthesizes
again, and ``make synth``, ``make ooc`` and ``make -C tb`` build the
image first.

Pin plan check
--------------

``flow/pinplan.py`` reads ``constraints/ebony_cqe.lpf`` and the port list
of ``rtl/top/ebony_cqe.v``, and checks every pin against the Trellis
database of the device: the bank and its supply, the dedicated function of
clock pins, the I/O types that the PIO offers (true LVDS outputs on A/B
pairs only, LVDS inputs on A or C), the DIFFRESISTOR of every LVDS input,
free complement balls and the FREQUENCY of every clock. It exits non-zero
on any violation and on any LPF line that it cannot parse. ``make
pins-doc`` writes ``doc/spec/pins.rst`` from the same data, and ``make
pins`` fails when that file is stale.

Planted faults
--------------

``flow/mutate.py draw`` picks lines at random from the files that you name
and a fault for each from a fixed list of operators (inverted condition,
flipped comparison, swapped logic operator, flipped constant, addition
turned into subtraction, and for the LPF a moved pin, a halved frequency or
a changed I/O standard). It adds one row per fault to
``tests/mutants.tsv`` with the check that must catch it. Rows are only
added, never redrawn. ``flow/mutate.py run`` first runs each check on an
unchanged copy of the tracked files, which must pass, and then plants each
fault in its own copy and runs its check, which must fail. A row follows
its line by its text, so a moved line keeps its fault. When the text of a
line changes, the run fails until the row is updated to the new text. A
row whose fault is shown to be equivalent is marked ``equivalent`` and
stays in the table, and another is drawn.

The check of a row follows its file. Faults in the control block and the
common synchronizers are checked by ``make ctrl-tb``, those of the
receive link, the coalescer and the transmit link or write scheduler by
``make unit-rx``, ``unit-core`` or ``unit-tx`` with ``QUICK=1`` (the
testbenches of the ``units`` stage without their own planted faults), those
of the timeout and interrupt unit by ``make intr-tb``, those of the control
CPU by ``make cpu-tb``, and those of the LPF by ``make pins``. ``JOBS``
sets how many copies are checked at once (at most 4 by default).

Rows M01 to M04 are the first draw. Rows M05 to M10 were drawn with one
fault per unit, each from the files of its unit:

.. code-block:: sh

   python3 flow/mutate.py draw --seed 8101 --count 1 'rtl/rx/*.v'
   python3 flow/mutate.py draw --seed 8102 --count 1 rtl/core/coalescer_pipe.v rtl/core/coalescer_core.v
   python3 flow/mutate.py draw --seed 8103 --count 1 rtl/core/store_engine.v
   python3 flow/mutate.py draw --seed 8104 --count 1 'rtl/tx/*.v'
   python3 flow/mutate.py draw --seed 8105 --count 1 'rtl/intr/*.v'
   python3 flow/mutate.py draw --seed 8106 --count 1 'rtl/cpu/*.v'

A row with status ``missed`` is a known miss. It is planted and checked on
every run and prints its miss, but only a miss that is not listed fails the
run. The first run of M05 to M10 missed three rows:

.. list-table::
   :header-rows: 1

   * - Row
     - Outcome
     - Reason
   * - M05, ``rx_train``, ``count_hits[AT_3]`` inverted
     - caught after a check was added
     - ``T_START`` then ends in its first cycle without loading tap zero.
       After a reset the reset itself has loaded it, and when a failed
       sweep restarts, each lane walks back to tap zero before the first
       compare, which only costs time. The receive link testbench now
       holds one lane high through the first sweep after a retrain, so
       that the sweep restarts, and checks that every sweep step starts
       from the taps loaded at the start of its sweep.
   * - M06, ``coalescer_pipe``, ``engine_ahead`` counts every S2 operation
     - caught after a check was added
     - Deferred records were held back longer than needed without an
       error. The coalescer testbench now checks that the hold is set
       exactly while a GM or WF is in S1 to S5.
   * - M09, ``timeout_unit``, ``scan_valid_2`` set by the reset
     - caught after a check was added
     - The first cycle after a core reset checks word 0 of the deadline
       RAM, which the scan reads again two cycles later. A queue of word 0
       that is due at once after the reset is handed to the issuer by
       both reads, and the second read comes before the disarming of the
       first flush reaches the RAM, so the queue is flushed twice. The
       interrupt unit testbench now resets the core while queues 0 and 1
       are armed and checks that each is flushed at most once after it.

After the store engine was rewritten, the text of M07 stood nearest to
another statement (the free flag of the refill gather job), and the run
planted it there. That fault was not caught by ``make unit-core``. The row
was moved back to its own statement in ``S_TD_EVAL``, where it is caught,
and the refill gather copy remains a weakness of the coalescer testbench.

Release
-------

``make release`` runs the full-size checks that a release needs and
prints one table of every target with its figure and its result. Run it
in a fresh clone, so that every stage starts from an empty ``build/``. It
first builds the firmware, then runs these targets side by side, each with
its log in ``build/release/<stage>.log`` and its exit code and time in
``build/release/<stage>.rc``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Command
     - Cores
     - Starts after
   * - ``pnr-seeds``
     - ``make pnr-seeds``
     - 4
     - ``fw``
   * - ``ooc``
     - ``make ooc``
     - 3
     - ``fw``
   * - ``full``
     - ``make -C tb full JOBS=4``
     - 4
     - ``fw``
   * - ``coverage``
     - ``make -C tb coverage JOBS=4``
     - 4
     - ``fw``
   * - ``netlist``
     - ``make -C tb netlist``
     - 3
     - ``fw``
   * - ``model``
     - ``make model``
     - 3
     - ``fw``
   * - ``resources``
     - ``make resources``
     - 1
     - ``fw``
   * - ``bit``
     - ``make bit``
     - 1
     - ``pnr-seeds``
   * - ``pins``
     - ``make pins``
     - 1
     - ``fw``
   * - ``four-state-<case>``
     - ``make -C tb icarus CASE=<case>`` for each case of ``ICARUS_CASES``
       in ``tb/Makefile``
     - 1
     - ``fw``, then the case before

A stage starts when the stages that it follows have ended and its cores
are free, in the order of the table, and ``CORES`` (15 by default) is the
number that all running stages may take together. ``JOBS`` sets the cases
that the full-length and coverage runs simulate at once (4 by default).
No two stages write the same file, because the firmware is built before
any of them and each simulator build has a folder of its own. ``make bit``
waits for ``make pnr-seeds``, since it would otherwise synthesize, place
and route the committed seed a second time into the same files.
``SPEED=7`` runs place and route, ``bit`` and ``ooc`` at grade 7.
``DRY_RUN=1`` prints the stages and their commands without running them. A stage that runs past its limit (four hours for
place and route, less for the others) is ended with its processes.

The table is written to ``build/release/table.txt`` as well as printed,
and its first line names the commit and the tools of the run. Each row
has a name, the figure, its bound and a result:

.. list-table::
   :header-rows: 1

   * - Row
     - Stage
     - Bound
   * - the case name, such as ``rate_one_queue`` or ``random_seed_1``
     - ``full``
     - the verdict of the testbench, whose bounds are the ``limit`` lines of
       the case and a worst line latency of 2 us, and for the four random
       seeds at least 1 ms of device time
   * - ``pnr_s8_seed<N>_<clock>``
     - ``pnr-seeds``
     - ``core_clk`` 75 MHz, ``rx_clk`` and ``tx_clk`` 125 MHz,
       ``ctrl_clk`` and ``hb_stat_clk`` 50 MHz
   * - ``pnr_s8_seed<N>_hold``, ``pnr_s8_seed<N>_crossings``
     - ``pnr-seeds``
     - no hold violation listed, and every crossing within the bound of its
       row in the Specification, Clock crossings (or within 8 ns between
       two clocks, where the route report has no such table)
   * - ``pnr_s8_seed<N>_checks``, shown only when one of them fails
     - ``pnr-seeds``
     - the rest of the route report, the path trace and the I/O check pass
   * - ``pnr_s8_rule``
     - ``pnr-seeds``
     - the committed seed and at least one other meet every clock, hold
       and crossing bound
   * - ``bit_s8``
     - ``bit``
     - the bitstream of the committed seed is written
   * - ``coverage``
     - ``coverage``
     - 90% of the design lines
   * - ``netlist_<check>``, ``four_state_<case>``
     - ``netlist``, ``four-state-<case>``
     - the check passes
   * - ``model_<run>``
     - ``model``
     - each model run that ``make model`` prints passes within 300 s
   * - ``ooc_s8_<unit>_<clock>``
     - ``ooc``
     - the aim of ``flow/ooc.sh`` and the requirement of the clock
   * - ``resources_luts``, ``resources_ebr``
     - ``resources``
     - the estimates of 42,000 LUTs and 147 EBR
   * - ``pins``
     - ``pins``
     - every port has its pin, with no violation of the pin plan check

The result is ``met``, ``missed, listed`` for a miss that is listed with
its reason, ``MISSED`` for a miss that is not, ``FAILED`` for a listed
testbench case whose first failure is not a figure bound (as in the
summary of ``make -C tb``), or ``NOT RUN``. The
testbench misses are listed in ``tb/known_misses.txt`` by case name, and
the others in ``flow/release_misses.txt`` by row name. A listed target
that now meets is shown as ``met, still listed`` and named at the end of
the table, so that you can remove its line. A row is ``NOT RUN`` when its
figure is not in the log: a log cut short, a line that the table cannot
parse, a case without a verdict, a simulation or check that did not end
(even for a listed case), or a tool constrained below the bound. A stage
without a log or an exit record, one that ran past its limit or ended by
a signal, and one that exits non-zero although every target of it is met
add a ``NOT RUN`` row of their own. The release fails on any ``MISSED`` or
``NOT RUN`` row, and ``make release`` then exits non-zero.

To read the logs again without running anything, use ``python3
flow/release.py table --logs build/release``. ``python3 flow/release.py
run --stages model resources`` runs some stages alone, and the table then
shows the rows of the others as ``NOT RUN``.

So far ``make release`` has run only its quick stages, with ``--stages fw
model resources`` on the design of 3018b7f. Both models passed (the
coalescer in 99 s with 19,885,105 states, the links in 72 s), and the
resources came to 48,886 LUT sites and 176 EBR, both listed misses. The
table was also read on the logs of the earlier full-size runs of 3018b7f,
and it failed on a log cut short, on a stage without an exit record and on
a miss taken out of its list.
