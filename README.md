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

Every figure below names the commit and the target that made it, and a
figure from an older commit is given only where no later run of its
target exists. The design changed after a4c9d38 (the interrupt vectors at
0a100b7, the store engine's pacing and assembler at 8ba9890, the control
CPU at 55c200d), and the figures of a4c9d38 have not all been rerun on
it.

### Met

- `make ci` passes in a fresh clone with an empty HOME: 11 of 11 stages
  in 11 minutes 36 seconds at a4c9d38, package install included, on a
  machine that was starting other work. The testbench, the unit suites
  and synthesis run side by side. Lint, synthesis and packing of the whole
  design pass (32,147 LUT4, 28,769 flip-flops, 1,228 LUT RAM blocks and
  172 DP16KD after `make synth`), the reset fanout gate passes after
  packing, and the pin plan passes its check against the Trellis database
  (61 pins).
- The top-level testbench passes 84 of its 86 checks (`make -C tb` inside
  `make ci`, a4c9d38). The two failures are listed misses,
  `store_out_order` and `hole_behind_four_queues` (Known issues). Among
  the passing cases are every case of the main path (one queue in order,
  last record late, reversed groups, spread traffic, the ring wrap, CRC
  errors on both links, the replay window, an ASIC reset on each edge of
  a frame, the store filling with in-order frames flowing, each domain's
  reset alone with an access as it ends, all 14 link model
  counterexamples), the far path behind a hole in one, two and three
  queues (`hole_behind_queue` 1,677.0 ns, `hole_behind_two_queues`
  1,893.0 ns, `hole_behind_three_queues` 1,709.3 ns, c38e23d), and the
  cases of the timeout flush, interrupt vectors, control CPU and
  teardown: a timeout of a partial line and one across a ring wrap, 48
  queues timing out at once under in-order traffic, a timeout meeting
  register flushes, moderation by count and by time, a message that
  follows exactly the writebacks that it covers
  (`interrupt_count_covered`, at least 4 new writebacks against the count
  limit of 3, 428f1f5), an interrupt that would overtake its writeback,
  all 256 vectors, a teardown of fifteen stored lines while another queue
  completes lines (review row 42), teardown through the firmware, bring-up
  from power-up and recovery after an ASIC reset by the firmware, a
  control-domain reset alone and a CPU reset alone each with a QSPI and a
  CPU access right after it, QSPI and CPU writing one register in one
  cycle, counters after a core reset, the credit pins through a core
  reset, and `rate_last_late_short`, which holds `rate_last_late` at 51.6
  M records/s over its 512 frames in CI (52.05 at e24b73c).
- Full-length runs (`make -C tb full`): `rate_one_queue` 51.17 M
  records/s and `latency_worst` 1,872.0 ns against 2 us (bd2bcd1),
  `rate_last_late` 50.76 and `rate_reversed` 51.07 M records/s (e24b73c,
  review row 76), recovery after an ASIC reset with the firmware in the
  loop 77.37 us against 1 ms and 512 queues timing out at once under
  traffic, each flushed within its bound (542.91 us past the timeout
  against 783.7, worst line latency 1,358.2 ns at 47.66 M records/s), both
  at e1bcf02. `rate_spread` and `rate_spread_random` miss (Known issues).
- The RV32I self-checking test program (218 checks of every RV32I
  instruction and of the halt causes) passes on the control CPU in the
  unit testbench and on the whole device over QSPI (`make cpu-tb` and
  `make -C tb cpu-cases`, both in `make ci`), and it reports a fault in
  copies of the core with SRA as SRL, BGE strict, SLT unsigned and SUB as
  ADD (9c842e2).
- The unit testbenches run in `make ci`: the coalescer and store engine
  (Verilator, 20 planted faults caught), the receive link (11), the
  transmit link and scheduler (21), the interrupt unit and the control
  CPU, all passing at a4c9d38.
- Planted faults of `tests/mutants.tsv`: 10 rows, M01 to M04 in the
  control block and the LPF and M05 to M10 with one fault each in the
  receive link, coalescer, store engine, transmit link, timeout unit and
  CPU. All 10 are caught by checks inside `make ci` (a4c9d38).
- Out of context at grade 8 (`flow/ooc.sh`, aimed a third above each
  clock): store engine 114.04 MHz (c38e23d, aim 100), write scheduler
  150.01 MHz (6f0f2fc), interrupt unit 109.63 MHz (428f1f5; 102.35 at
  grade 7), control CPU 83.39 and 88.41 MHz on `ctrl_clk` (b24bf8b, aim
  67), control block 126.68 MHz `ctrl_clk` and 101.88 MHz `core_clk`
  (b1d2c54), receive link 169.26 and 171.35 MHz `rx_clk` (bca1fb2, aim
  167) and transmit link 233.32 and 220.90 MHz `tx_clk` (92821ce). The
  coalescer misses its aim (Known issues).
- Full-device place and route at grade 8 meets every clock, hold too, on
  all four seeds at b1c1dc9 (`make pnr`, router2 with timing-driven
  rip-up, seeds 1 to 4 one by one): `core_clk` 77.65, 76.21, 81.00 and
  75.93 MHz against 75, `rx_clk` 143.55 to 153.99 against 125, `tx_clk`
  170.62 to 196.58, `ctrl_clk` 59.32 to 72.51 and `hb_stat_clk` 153.33
  to 174.89 against 50, no hold violation, and the longest clock crossing
  6.20 ns against its 8 ns bound. `make bit` packs seed 1
  (`runs/pnr_s8_b1c1dc9.rst`). The margin is small (0.16 ns on seed 4, in
  the S5 forwarding of the coalescer pipeline).
- Line coverage of the short cases: 93.9% of 4,956 RTL lines against 90%
  (`make -C tb coverage`, a4c9d38).
- Netlist smoke test: the block RAM model check, `register_reset_values`
  and `one_queue_in_order` pass on the synthesized netlist with the
  firmware loaded (`make -C tb netlist`, a4c9d38).
- Both Murphi models pass: the coalescer pipeline in 148 s (19,885,105
  states) and the link protocols in 118 s (2,506,924 states), `make
  model` at a4c9d38. The pipeline changes since e5a760d that the model
  does not describe were checked by the coalescer unit scoreboard.
- A four-state Icarus run of `one_queue_in_order`, `credit_restart` and
  `teardown_partial` shows no unknown value on any control output after
  reset (in `make ci`, a4c9d38).

### Known issues

| Issue | Best figure | Cause, and what was tried |
|---|---|---|
| Grade 7 not closed | `core_clk` 58.82 and 60.38 MHz, `ctrl_clk` 48.56 MHz on seed 1 (2f8b2bc) | the `core_clk` paths that leave little slack at grade 8 (the S5 forwarding of the coalescer pipeline), and the control CPU path on `ctrl_clk` (review row 99, changed at 55c200d and not yet routed at grade 7) |
| Coalescer misses its out-of-context aim of 100 MHz | 97.59 and 87.30 MHz on seeds 1 and 2 at grade 8, 91.32 at grade 7 (8e430e5) | the loop from the context read through the S4 decision back to the context write (review row 81); the unit testbench does not reach the S4 generation check (row 80) |
| `store_out_order` misses 2 us | 2,122.8 ns (9366e28) | the lines completed behind a store-out line wait for its reserved place while the store engine serves earlier commands; the Specification, Store-out wait, shows that no grant charge fixes it without costing the one-queue rates their target (review row 53) |
| `hole_behind_four_queues` misses 2 us | 2,249.5 ns (c38e23d) | far records of four queues in turn miss both the cached and the parked far tail, so every line walks its list from the head; any fixed number of cached tails is defeated by holes in more queues (review rows 57 and 87) |
| `rate_spread` below 50 M records/s | 31.98 M records/s (2b41fb7) | no design exceeds 39.8 M records/s on a round robin over 128 queues under the 2 us limit (review row 46); the first pass of each round waits for the output, and the overlapped scheduler jobs cost 0.6 M records/s (row 83) |
| `rate_spread_random` below 50 M records/s | 43.4 M records/s (2b41fb7) | no grant rule exceeds 46.9 M records/s on random spread with the credit loop as built, 45.7 with the two-step verdict (review rows 56 and 57, Specification, Credit loop) |
| Open review rows | rows 52, 54 and 55 | a line that waits for its gather can still be overtaken, three-slot lines of a queue in teardown stay counted, and a purge blocks the store engine in command order; a sixth teardown at once waits for one of the five that the engine holds |
| Resources over the estimate | 172 DP16KD and 32,147 LUT4 cells (`make synth`, a4c9d38) against 147 EBR and 42,000 LUTs | the queue configuration RAM was not in the estimate, and the interrupt unit takes 8 EBR against 6 |
| Register flush of one queue | built and tested (`Q_CONTROL[9]`, `flush_open_line`, `timeout_meets_flush`) | closing both grades with it is not reached, since neither grade is closed |
| Assumed device figure | DELAYF tap 25 ps | not confirmed from the device documentation |

The full lists of covered and uncovered review findings are in
`doc/design_review.rst`.
