# ebony-cqe

ebony-cqe is the completion-coalescing FPGA of a server NIC card, built for
the LFE5U-85F in the CABGA554 package. It receives 16-byte completion records
from the datapath ASIC on a 16-lane source-synchronous LVDS link, turns each
into a 16-byte entry with its lap's phase bit, gathers four entries into each
64-byte line of 2,048 host rings (with a shared reorder store for early
records and SECDED on the line and store RAMs), and sends the lines, index
writebacks and interrupt messages to the host bridge on an 18-lane LVDS link
with CRC-32 and a 512-frame go-back-N replay buffer. A per-queue timeout
sends a partial line whole, and 256 interrupt vectors are moderated by count
and by time. An RV32I control CPU with its own firmware brings the links up,
recovers them after an ASIC reset and tears queues down on request. The
board controller configures the device over a QSPI target port.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | pins, record, entry and frame layouts, status words, credits, QSPI protocol, register map, error log |
| `doc/specification.rst` | the user guide: key figures, rate, output, credit and latency budgets, eye budget and training, clock, pin, reset and recovery plans, the line coalescer (`doc/spec/coalescer.rst`), the timeout flush and interrupt vectors (`doc/spec/interrupts.rst`), the control CPU and firmware (`doc/spec/cpu.rst`), both protocol models, the floorplan and the resources per unit |
| `doc/design_review.rst` | the review table: failing case, severity, fix and covering test of every finding |
| `doc/flow.rst` | the build flow and its targets |
| `tb/README.rst` | the top-level testbench, its models, case language and runs |
| `runs/` | records of the full-size place-and-route runs |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `top`, `rx` (receive link), `core` (record check, queue configuration and contexts, line coalescer, reorder store engine, output queue), `intr` (timeout flush and interrupt vectors), `sched` (write scheduler), `tx` (transmit link), `ctrl` (QSPI target, registers, counters, error log), `cpu` (RV32I control CPU, its registers and link hooks), `common` (synchronizers, bus bridge) |
| `fw/` | the control CPU firmware (C and assembly) and, in `fw/test`, the RV32I self-checking test program with an instruction set simulator |
| `sim/ecp5/` | behavioural simulation models of the ECP5 primitives that the design uses |
| `constraints/` | the LPF: pins, I/O standards and clocks |
| `flow/` | synthesis, floorplan, place-and-route, report, pin-plan, planted-fault and CI scripts |
| `tb/` | the top-level testbench, the reference model (`tb/refmodel`) and unit testbenches (`tb/unit`) |
| `tests/cases/` | testbench cases written for this project; `tests/mutants.tsv`, the planted faults |
| `model/` | the Murphi models of the link protocols and of the coalescer pipeline |

## Build and test

The flow uses yosys (with `synth_ecp5`), nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog 12 or later, Python 3 and Debian's `gcc-riscv64-unknown-elf`
for the firmware. The protocol models also need Debian's `rumur` and gcc.

The test command is

    make ci

It runs, as counted stages, the firmware build, the lint of the whole
design (Verilator `-Wall` and an Icarus compile), the top-level testbench
(`make -C tb`), the control block, control CPU and interrupt unit
testbenches, the unit testbenches of the coalescer, the receive link and
the transmit link with their planted faults, the pin-plan check against
the device database, synthesis of the whole design, nextpnr packing, and
the planted faults of `tests/mutants.tsv`. The testbench, the unit
testbenches and synthesis run side by side, each stage with its log in
`build/ci/`. It ends with `N passed, N failed` and fails if any stage
fails. `.ci/run` installs the packages that
it needs, checks the FPGA tools and calls `make ci`.

Runs outside CI:

| Command | What it does |
|---|---|
| `make pnr` | full-size place and route on LFE5U-85F-8BG554 with the floorplan regions of `flow/floorplan.py` and router2 with timing-driven rip-up, committed seed 4 (`SEED=` for another, `SPEED=7` for grade 7, `HEATMAP=1` for congestion maps) |
| `make pnr-seeds` | the committed seed and three others, all reported |
| `make bit` | ecppack of the routed design |
| `make ooc` | out-of-context timing of the coalescer, store engine, scheduler, interrupt unit, control block, both links and the CPU |
| `make resources` | LUTs, EBRs and flip-flops per unit against the estimates |
| `make model` | both Murphi models with rumur, the coalescer in five scenario runs and the links in one, each under two minutes |
| `make -C tb full` | full-length runs: rates, worst latency, recovery, 512 queues timing out, teardowns at rate and four constrained-random seeds of 1 ms each |
| `make release` | every full-size run of a release side by side (firmware, `make pnr-seeds`, `make bit`, `make -C tb full`, coverage, the netlist smoke test, the four-state runs, `make model`, `make ooc`, `make resources`, `make pins`), then one table of every target with its figure and result; it fails on any miss that is not listed |
| `make -C tb coverage` | line coverage of the short cases |
| `make -C tb netlist` | smoke test on the synthesized netlist |

Every stage is redone when the content of its inputs changes. Build output
goes to `build/`.

## Status

Release 1.0 is commit d904978, at grade 8. Its design is that of 1805c7d:
the store engine with the bounded far walk (review row 126), the output
order by age with the store-out wait register (rows 52, 53, 116 and 117),
and the coalescer band to X115. Every figure below comes from the release
run of `make release` in a fresh clone of d904978
(`runs/release_d904978.rst`), unless it names another commit. The short
cases are not a stage of the release, and their figures come from `make
-C tb` in the fresh-clone `make ci` below. Commits after d904978 change
documents, run records, the texts of the listed misses and the number of
planted copies that the unit stage builds at once, and no design, LPF,
floorplan or test input.

### Met

- Full-device place and route at grade 8 (`make pnr-seeds`, router2 with
  timing-driven rip-up, the four seeds side by side): the committed seed
  4 and seeds 2 and 3 meet every clock, hold too, with `core_clk` at
  80.59, 75.11 and 75.42 MHz against 75, `rx_clk` 138.56 to 151.38 against
  125, `tx_clk` 170.42 to 202.88 against 125, `ctrl_clk` 69.56 to
  72.66 and `hb_stat_clk` 154.66 to 173.49 against 50. Every routed
  clock crossing of the four seeds matches its row of the Specification's
  crossing table and meets that row's own bound (least margin 0.72
  ns), and the I/O check passes the routed pads, edge clocks and banks
  against the LPF and the budgets of the Specification on every seed.
  Seed 1 misses `core_clk` at 73.92 MHz (Known issues), and the committed
  seed moved from 1 to 4 on this design (`runs/pnr_s8_1805c7d.rst`).
  `make bit` packs seed 4 into 1,469,452 bytes.
- Full-length runs (`make -C tb full`): `rate_one_queue` 51.79,
  `rate_last_late` 51.22, `rate_reversed` 51.25 and
  `rate_last_late_two_queues` 51.22 M records/s against 50,
  `latency_worst` 1,871.1 ns against 2 us, recovery after an ASIC reset with
  the firmware in the loop 76.86 us against 1 ms, 512 queues timing out at
  once under traffic, each flushed within its bound (543.76 us past the
  timeout against 783.7), and `teardown_stored_lines_at_rate`. The four
  random seeds of 1 ms each and the spread and teardown rate runs miss
  (Known issues).
- Line coverage of the short cases: 95.2% of 5,350 RTL lines against 90% (`make -C tb coverage`).
- Netlist smoke test: the block RAM model check, `register_reset_values`
  and `one_queue_in_order` pass on the synthesized netlist with the
  firmware loaded (`make -C tb netlist`). The four-state Icarus runs of
  `one_queue_in_order`, `credit_restart` and `teardown_partial` show no
  unknown value on any control output after reset.
- Both Murphi models pass within five minutes a run (`make model`): the
  coalescer model in five scenarios, among them the far tail table of the
  store engine with its cached and parked tails (9,179,986, 5,873,288, 5,441,650, 4,846,314 and 248,637 states in 68, 40, 34, 38 and 2 s), and the link
  model (2,603,996 states in 73 s).
- Out of context at grade 8 (`make ooc`, aimed a third above each clock),
  every unit meets its aim except the coalescer and the receive link's
  `rx_clk`: store engine 105.97 MHz, write scheduler 147.36, interrupt unit
  161.89, control CPU 94.80 on `ctrl_clk`, control block 106.26 on
  `core_clk`, transmit link 136.63 on `core_clk` and 204.29 on its edge
  clock, receive link 113.80 on `core_clk`.
- The register flush of one queue (`Q_CONTROL[9]`) is built and tested
  (`flush_open_line`, `timeout_meets_flush` and the flushes of the random
  traffic), and the device closes at grade 8 with it.
- Pin plan: 61 of 61 ports placed with their I/O standards, no violation
  of the check against the Trellis database (`make pins`).
- `make ci` in a fresh clone with an empty HOME at 2a14967, the design
  of the release: all 11 stages passed in 16 minutes 6 seconds, package
  install included (27 minutes at 23fa8fe, with planted copies of the
  coalescer built two at a time and grade 7 runs sharing the machine).
  The top-level testbench passes 102 of its 110 checks, and the 8
  failures are listed misses whose first failure is their line latency
  (Known issues). `make mutants` catches all 10 planted
  faults of `tests/mutants.tsv`, and the unit testbenches catch their own
  planted faults (34 in the coalescer and store engine, 14 in the receive
  link, 23 in the transmit link and scheduler).

### Known issues

Every miss below is listed in `tb/known_misses.txt` or
`flow/release_misses.txt` with its figure and cause, and `make release`
fails on any miss that is not. A listed testbench case counts as a known
miss only while its first failure is a figure bound.

| Issue | Best figure | Cause, and what was tried |
|---|---|---|
| Grade 8 seed 1 misses `core_clk` | 73.92 MHz (the committed seed 4 and seeds 2 and 3 meet) | the flush verdict of the credit unit, 13 logic levels with 10.95 of 13.64 ns in routing, since the credit unit has no region and spreads above the band (`runs/pnr_s8_1805c7d.rst`); the same verdict missed seed 4 of 157ed6f, and at 3018b7f seed 3 missed in the S5 forwarding. A region for the credit unit or a third step of the verdict was not tried |
| Line latency with far lists (review row 121) | `far_record_ahead` 4,565.5 ns, random seeds 1 to 4 3,459.4, 4,076.2, 4,046.1 and 4,088.1 ns, `random_short_seed_5` 3,644.4 ns, `random_replay_timer_seed_2` 3,660.1 ns, `coal_cex_deferral_full_back_to_back` 3,549.2 ns against 2 us | every advance of a queue with a far list sends a refill and defers the queue's records until it lands, and the grant rule does not charge that time; at 3018b7f every line over 2 us of the random seeds but four completed while some queue held a far list, and the same mix without far lists passes (`random_short_near_seed_9`). Far lists also start under traffic that stays inside the window, because the open line stays at every complete line that waits for its gather or store-out. At full rate it then falls behind, so records of one queue only two lines out of ring order arrive as far records and their lines come under this miss. The records that follow a late record ahead of a long run of written lines wait for the refill that jumps the run. A trial that skipped refills the new window cannot use passed `far_record_ahead` at 1,289.4 ns but lost lines to the stale check of row 141, and was not built |
| Records rejected as stale while the open line waits (review row 141) | no case of this release shows it | with less charged by the grant rule (the trial of row 119, 157ed6f) `random_short_seed_5` lost 15 of 84 full lines: records more than a ring ahead of an open line that waited for gathers and store-outs were rejected, though the lines before them were complete. The grant rule of this release keeps the ASIC behind in every run, but no bound shows that it must |
| Far walks (review rows 136 to 138) | `far_walk_refill` 54,877.2 ns, `far_walk_own_line` 111,672.2 ns, `far_walk_two_queues` 27,843.9 ns | a far insert that walks its list now gives way to the commands of other queues (`far_insert_before_tail` passes at 1,642.7 ns against 54,241.3 at 8b1ba63), but a refill of the walking queue stops the deferral buffer, the walking queue's own later commands and a second walking queue have no bound; a far line found by a hash or index would bound them |
| `store_out_two_places` misses 2 us (review row 116) | 2,121.2 ns | the place of one queue waits beside the output queue for its store-out, the place of a second then stands at the head without its image, and the lines behind it wait, since only one place waits beside the queue; `store_out_order` and `gather_behind_eight` pass since the output order by age |
| `rate_spread` below 50 M records/s | 32.98 M records/s | no design exceeds 39.8 M records/s on a round robin over 128 queues under the 2 us limit; the writeback share lowers that to 36.9, the fixed delays of this design to 35.4 and the training bursts to 34.3, and the grant rule's charge takes the rest (Specification, Rate on spread traffic; review rows 46 and 108). The miss is not particular to 128 queues. Round robins over 16 and 32 queues in ring order also stay below 50 M records/s. The 2 us bound alone allows the rate there, but the grant rule charges the lines that the records in flight can complete on top of an output that lines and writebacks keep nearly full |
| `rate_spread_random` below 50 M records/s | 44.0 M records/s | the grant rule must charge every record in flight a line; a queueing model of the output estimates about 47.5 for any grant rule with this credit loop (Specification, Rate on random spread; review rows 56 and 108) |
| Teardown rates (review rows 54 and 119) | `teardown_three_slot_lines` 45.64 and `teardown_one_three_slot_line` 8.64 M records/s of another queue during the teardown | three-slot lines of a queue in teardown stay counted until the teardown job reaches them at one per 2 us, and one far node of three records keeps the far path busy while other queues send gathers; the charge ends as the job reaches each line (Specification, Three-slot lines in teardown). A rule that counted the far path busy only while a refill is outstanding kept 47.44 M records/s but let records run ahead into row 141 and was taken out |
| Coalescer out of context below its 100 MHz aim | 88.24 MHz (103.35 at e005730) | the output queue's slot compare after an EBR, the store engine's far decision and the S5 forwarding; a register after that EBR cost rate and band room (review row 114). The full device meets 75 MHz on three seeds |
| Receive link `rx_clk` out of context | 166.47 MHz against the 167 MHz aim (169.06 at 6a9adb3, same RTL) | the training engine's status write path; the full device meets 125 MHz on every seed |
| Resources over the estimate | 49,423 LUT sites and 176 EBR against 42,000 and 147 | the record check, queue contexts and line coalescer take 32,284 LUT sites against 19,500 and 116 EBR against 92, and the queue configuration RAM (18 EBR) was not in the estimate |
| Grade 7 not closed | at 3018b7f seed 2 met every clock (`core_clk` 75.67 MHz), seeds 1, 3 and 4 missed at 73.81, 73.80 and 74.72 (`runs/pnr_s7_3018b7f.rst`); on the release design, `make pnr-seeds SPEED=7` was stopped after 30 minutes with all four seeds routed but still in timing-driven rip-up (over 1,000 iterations, 18 to 104 arcs failing) | the coalescer pipeline (S5 forwarding), the store engine and the credit unit's room look-up |
| Writeback bound | 870 us with interrupts and 410 us without (39ef59f) | the quiet wait of review row 106 lets a writeback follow a single line only after 12 cycles; 661 and 311 us before |
| Flush check weaker while records arrive (review row 146) | 4 of 23 flushes of random seed 3 | the testbench cannot tell when the device takes the `Q_CONTROL` write, so a flush may pass on an empty open line of some moment between the request and the poll |
| Other open review rows | rows 27, 50, 58, 87, 100, 101 and 140 | see `doc/design_review.rst`; rows 46, 56 and 57 have no fix possible |
| Assumed device figure | DELAYF tap 25 ps | not confirmed from the device documentation; training passes at 15 to 33 ps in the unit testbench |

The full lists of covered and uncovered review findings are in
`doc/design_review.rst`.

## Release 1.0

Release 1.0 is commit d904978 of this repository, for the LFE5U-85F-8BG554
(grade 8). It was checked by `make release` from a fresh clone
(`runs/release_d904978.rst`), which passed with every miss listed.

### Rebuilding the bitstream and firmware

On Debian 13 with the tools named under Build and test on the PATH, from
a clean checkout:

    git clone <repository> ebony-cqe && cd ebony-cqe && git checkout d904978
    make bit

`make bit` builds the firmware first (`make fw`, into
`build/fw/firmware.hex`), synthesizes the design with the firmware image
as the initial contents of the control CPU's program memory, places and
routes the committed seed 4 with the floorplan, checks timing, crossings
and I/O against the Specification, and packs
`build/flow/pnr_s8_seed4.bit`. The firmware lives only in the bitstream,
so a firmware change needs a new bitstream, and `make bit` redoes every
stage whose input content changed. `make fw` alone builds the firmware
image and the RV32I test program. `make release` reruns every full-size
check of this release and prints its table.

### Where the hand-off is

| Item | Where |
|---|---|
| Pin and bank plan | `doc/spec/pins.rst` (generated from the LPF and the Trellis database by `make pins-doc`), `constraints/ebony_cqe.lpf` |
| Clock plan and clock crossings | Specification, Clock plan and Clock crossings (`doc/specification.rst`) |
| Reset plan and recovery after an ASIC reset | Specification, Reset plan and Recovery after an ASIC reset |
| Floorplan | Specification, Floorplan, with the placement of the release run by unit (`doc/spec/floorplan_s8.png`) |
| I/O timing budgets | Specification, Receive eye budget and tracking, Output timing at the host bridge, Control interfaces, and I/O cells and routed figures (`doc/spec/io_cells.csv`, `doc/spec/io_figures.csv`) |
| Pins, record, entry and frame layouts, status words, QSPI protocol, register map, error log | `doc/interface.rst` |
| Control CPU and firmware | `doc/spec/cpu.rst`, `fw/` |
| Review findings | `doc/design_review.rst` |

### What the device was checked against

The pinout was checked against the Trellis database of the LFE5U-85F
CABGA554 (banks, dedicated pins and PIO types). Timing was checked with
the nextpnr-ecp5 timing model of grade 8, with the LPF's clocks, and the
I/O budgets with the routed pad delays of the same model. The behaviour
was checked in simulation only: the top-level testbench with its ASIC,
host bridge and board controller models and an untimed reference model,
the unit testbenches, the netlist smoke test and the two Murphi models.
No board or silicon was tested.

### Assumed figures

- DELAYF tap of 25 ps, not confirmed from the device documentation; the
  receive link trains at taps of 15, 18, 25 and 33 ps in the unit
  testbench and at 18 ps at the top level.
- Clock insertion delays of the I/O budgets, taken from the timing model
  rather than measured, and a thin allowance on the QSPI outputs
  (Specification, I/O cells and routed figures).
- Host bridge figures: a status clock of at least 25 MHz, 500 ns to judge
  a frame, and a replay request repeated after 2 us (Interface,
  Acknowledgement and replay).
