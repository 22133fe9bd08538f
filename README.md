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
| `make pnr` | full-size place and route on LFE5U-85F-8BG554 with the floorplan regions of `flow/floorplan.py` and router2 with timing-driven rip-up, committed seed (`SPEED=7` for grade 7, `HEATMAP=1` for congestion maps) |
| `make pnr-seeds` | the committed seed and three others, all reported |
| `make bit` | ecppack of the routed design |
| `make ooc` | out-of-context timing of the coalescer, store engine, scheduler, interrupt unit, control block, both links and the CPU |
| `make resources` | LUTs, EBRs and flip-flops per unit against the estimates |
| `make model` | both Murphi models with rumur (about 2 and 3 minutes) |
| `make -C tb full` | full-length runs: rate, worst latency, recovery and 512 queues timing out |
| `make -C tb coverage` | line coverage of the short cases |
| `make -C tb netlist` | smoke test on the synthesized netlist |

Every stage is redone when the content of its inputs changes. Build output
goes to `build/`.

## Status

Every figure below names the commit and the target that made it. The
design of main is that of 3018b7f: the store engine of ab0acd1, which
keeps the element before each far tail, on the RTL of 6a9adb3, which
registers the head flags of the output queue, the credit unit's accepted
steps and the forwarded queue of the counter banks, with the coalescer
band to X113 (69cbc9c). Later commits change documents, tests and flow
scripts only.

### Met

- Full-device place and route at grade 8 at 3018b7f (`make pnr-seeds`,
  router2 with timing-driven rip-up, the four seeds side by side, run on
  ce06057 with the same RTL, floorplan and LPF): the committed seed 1 and
  seeds 2 and 4 meet every clock, hold too, with `core_clk` at 77.42,
  76.38 and 80.06 MHz against 75, `rx_clk` 138.12 to 145.20 against 125,
  `tx_clk` 163.08 to 190.55, `ctrl_clk` 74.63 to 77.11 and `hb_stat_clk`
  163.56 to 178.79 against 50, and every clock crossing within its 8 ns
  bound (longest 6.20 ns). Seed 3 misses `core_clk` at 74.41 MHz (Known
  issues). `make bit` packs seed 1 into 1,465,224 bytes
  (`runs/pnr_s8_3018b7f.rst`). At 6a9adb3, before the store engine
  change, all four seeds met every clock (`core_clk` 78.15, 76.34, 75.99
  and 75.70 MHz, `runs/pnr_s8_6a9adb3.rst`), and at 9dbe9a8 as well
  (75.83, 76.18, 75.13 and 79.32 MHz).
- `make ci` in a fresh clone with an empty HOME at db5d92e, the design of
  3018b7f: all 11 stages passed in 16 minutes 41 seconds, package install
  included, with two grade 7 place-and-route runs sharing the machine (999
  s for `make ci` itself), and at f76ed0a in 14 minutes 42 seconds. `make
  mutants` catches all 10 planted faults of `tests/mutants.tsv` (M01 to
  M04 in the control block and the LPF, M05 to M10 in the receive link,
  coalescer, store engine, transmit link, timeout unit and CPU).
- The top-level testbench passes 89 of its 91 checks (`make -C tb` in the
  fresh-clone `make ci` at db5d92e). The two failures are the listed
  misses `store_out_order` and `gather_behind_eight` (Known issues). Among the passing cases are every case of the main
  path (one queue in order, last record late, reversed groups, spread
  traffic, the ring wrap, CRC errors on both links, the replay window, 32
  store-out lines while the host bridge grants no transmit credit, an
  ASIC reset on each edge of a frame, the store filling with in-order
  frames flowing, each domain's reset alone with an access as it ends,
  all 14 link model counterexamples), the far path behind a hole in one,
  two, three and four queues (`hole_behind_four_queues` at 1,600.1 ns,
  2,233.5 before ab0acd1), a line that waits for its gather with no
  gather ahead (`gather_order`), the credit loop statistics on a known
  input (`loop_statistics`), the cases of the timeout flush, interrupt
  vectors, control CPU and teardown (timeouts of a partial line and
  across a ring wrap, 48 queues timing out at once under in-order
  traffic, a timeout meeting register flushes, moderation by count and by
  time, `interrupt_count_covered`, an interrupt that would overtake its
  writeback, all 256 vectors, a teardown of fifteen stored lines while
  another queue completes lines, teardown through the firmware, bring-up
  and recovery by the firmware, a control-domain reset and a CPU reset
  alone each with a QSPI and a CPU access right after it, QSPI and CPU
  writing one register in one cycle, counters after a core reset, the
  credit pins through a core reset), and the rate guards
  `rate_last_late_short` and `rate_last_late_two_queues_short`. Every case
  also fails if the image FIFO of the output queue ever holds 16 images.
- Full-length runs at ce06057, the design of 3018b7f (`make -C tb full`):
  `rate_one_queue` 51.79, `rate_last_late` 51.20, `rate_reversed` 51.25
  and `rate_last_late_two_queues` 51.15 M records/s, `latency_worst`
  1,871.1 ns against 2 us, recovery after an ASIC reset with the firmware
  in the loop 76.86 us against 1 ms, and 512 queues timing out at once
  under traffic, each flushed within its bound (543.76 us past the
  timeout against 783.7, worst line latency 1,562.5 ns at 48.14 M
  records/s). `rate_spread` (32.98) and `rate_spread_random` (44.0) miss
  (Known issues). The spread runs print the credit loop statistics of
  the testbench (Specification, Rate on random spread).
- The unit testbenches run in `make ci`: the coalescer and store engine
  (Verilator, 27 planted faults caught at ab0acd1), the receive link, the
  transmit link and scheduler (23), the interrupt unit and the control
  CPU. The RV32I self-checking test program (218 checks) passes on the
  control CPU alone and on the whole device over QSPI, and it reports a
  fault in copies of the core with SRA as SRL, BGE strict, SLT unsigned
  and SUB as ADD (9c842e2).
- Line coverage of the short cases: 92.9% of 5,258 RTL lines against 90%
  (`make -C tb coverage` at ce06057).
- Netlist smoke test: the block RAM model check, `register_reset_values`
  and `one_queue_in_order` pass on the synthesized netlist with the
  firmware loaded (`make -C tb netlist` at ce06057). A four-state Icarus
  run of `one_queue_in_order`, `credit_restart` and `teardown_partial`
  shows no unknown value on any control output after reset (in `make
  ci`).
- Both Murphi models pass (`make model` at a4c9d38, coalescer 148 s and
  19,885,105 states, links 118 s). The model files have not changed
  since, and the coalescer model leaves out the far tail table of the
  store engine.
- Out of context at grade 8 (`flow/ooc.sh`, aimed a third above each
  clock), every unit but the coalescer meets its aim: store engine 110.53
  and 110.07 MHz (ab0acd1), write scheduler 147.36 MHz (f2988f6),
  interrupt unit 161.89 and 162.00 MHz (0a100b7), control CPU 94.80 and
  96.13 MHz on `ctrl_clk` (55c200d), control block 106.26 MHz on
  `core_clk` and 139.82 on `ctrl_clk` (6a9adb3), transmit link `core_clk`
  136.63 and 137.78 MHz and `tx_clk` 204.29 and 240.33 (d7bc600), receive
  link `core_clk` 115.53 MHz and `rx_clk` 169.06 (6a9adb3).
- Pin plan: 61 pins pass the check against the Trellis database (in
  `make ci`).

### Known issues

| Issue | Best figure | Cause, and what was tried |
|---|---|---|
| Grade 8 seed 3 misses `core_clk` | 74.41 MHz at 3018b7f (seeds 1, 2 and 4 meet) | one endpoint of the S5 forwarding of the coalescer pipeline, 11.60 of its 13.44 ns in routing; the pipeline was not changed this round, and at 6a9adb3 all four seeds met |
| Coalescer out of context below its 100 MHz aim at grade 8 | 97.38 and 93.11 MHz at 6a9adb3, 91.6 and 94.4 at 4779b0a (103.35 and 103.62 at e005730) | the merged flag of the output queue compares the newest slot read from an EBR that the out-of-context placer puts about 50 rows away, and the store engine's far decision and the S5 forwarding follow; a register after that EBR (2632a31) gave 103.02 and 99.84 MHz but cost `rate_last_late_two_queues` 0.03 M records/s and, merged with the store engine, put the coalescer band at 61%, so it was not kept (review row 114) |
| Grade 7 not closed | at 3018b7f seed 2 meets every clock (`core_clk` 75.67 MHz), the committed seed 1 and seeds 3 and 4 miss at 73.81, 73.80 and 74.72 MHz (`runs/pnr_s7_3018b7f.rst`) | the coalescer pipeline (S5 forwarding), the store engine and the credit unit's room look-up, then the queue configuration, counter banks, event arbiter and timeout unit (`runs/pnr_s7_6a9adb3.rst`); the coalescer reaches 87.55 MHz out of context at grade 7 (6a9adb3) |
| `store_out_order` misses 2 us | 2,122.8 ns (9366e28 to ab0acd1) | the output idles for the store-out's own time of about 20 cycles; a grant charge of the wait costs the one-queue rates their target, store-outs served ahead of earlier commands (533851e) left the case unchanged, and a head register in that FIFO gave 2,106.8 ns but lowered `rate_last_late` (review rows 53, 100 and 101) |
| `gather_behind_eight` misses 2 us | 2,190.3 ns (4d5aa00, design of 9dbe9a8) | a line whose last record arrives while its gather waits behind eight others in the store engine has no place in the output order, so the 32 lines that later records complete leave first; a place reserved with the gather would move the wait onto those lines, as in `store_out_order` (review row 52); `gather_order`, with no gather ahead, passes at 1,882.7 ns |
| `rate_spread` below 50 M records/s | 32.98 M records/s (9dbe9a8 to ce06057) | no design exceeds 39.8 M records/s on a round robin over 128 queues under the 2 us limit; the writeback share lowers that to 36.9, the fixed delays of this design (448 ns from the first completing record to the host bridge, whole-frame grants) to 35.4 and the training bursts to 34.3, and the grant rule's charge in the first and third passes and at the last grant takes the rest (Specification, Rate on spread traffic; review rows 46 and 108). The slot forms of the grant rule (review row 107) took it from 31.94 |
| `rate_spread_random` below 50 M records/s | 44.0 M records/s (9dbe9a8 to ce06057) | the grant rule must charge every record in flight a line, since T is at least N at 99.6% of grants; the measured credit loop (428.1 ns to the frame done, 3 verdict cycles) and the output queue of random line completions hold the rule at its own ceiling of 44.0. The loop alone bounds the rate at 55.6, but a queueing model of the output, fitted at the run's rate, estimates about 47.5 for any grant rule with this loop and 50 only with 15 cycles off the charged loop; five shortenings of 5.1 cycles together would give about 47.1 and are not built (Specification, Rate on random spread; review rows 56 and 108) |
| Open review rows | rows 52, 54, 55, 101 and 113 | a line that waits for its gather can still be overtaken (above), three-slot lines of a queue in teardown stay counted, a purge blocks the store engine in command order, the store-out's own time (above), and after a completed far line the next record of another queue waits about 8 cycles for the reader |
| Far path charge not a bound | calibrated at 44 units a record while the far path is busy | a far record that walks its list is still not bounded, although no record at or beyond its tail walks since ab0acd1 (review rows 47 and 57) |
| Resources over the estimate | 48,886 LUT sites and 176 EBR (`make resources` at db5d92e, the design of 3018b7f) against 42,000 and 147 | the record check, queue contexts and line coalescer take 31,747 LUT sites against 19,500 and 116 EBR against 92, and the queue configuration RAM (18 EBR) was not in the estimate |
| Writeback bound | 870 us with interrupts and 410 us without (39ef59f) | the quiet wait of row 106 lets a writeback follow a single line only after 12 cycles; 661 and 311 us before |
| Register flush of one queue | built and tested (`Q_CONTROL[9]`, `flush_open_line`, `timeout_meets_flush`) | closed at grade 8 with it; grade 7 is not closed |
| Assumed device figure | DELAYF tap 25 ps | not confirmed from the device documentation |

The full lists of covered and uncovered review findings are in
`doc/design_review.rst`.
