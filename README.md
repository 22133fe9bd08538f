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
| `make pnr` | full-size place and route on LFE5U-85F-8BG554 with the floorplan regions of `flow/floorplan.py` and router2, committed seed (`SPEED=7` for grade 7, `HEATMAP=1` for congestion maps) |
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

The figures in the lists below come from e1bcf02 unless they name another
commit. The design changed after it, up to 2231c46, and these results of
the later commits replace the older ones where they differ:

- `make ci` passes in a fresh clone with an empty HOME at 2231c46, 11 of
  11 stages in 12.4 minutes on a shared machine, with the testbench, the
  unit testbenches and synthesis in parallel lanes.
- `rate_last_late` 50.76 and `rate_reversed` 51.07 M records/s are met
  again (e24b73c, review row 76 closed), with `rate_one_queue` 51.17 and
  `latency_worst` 1,872.0 ns. `rate_last_late_short` guards the rate in CI.
- `hole_behind_queue` passes at 1,677.0 ns (cached and parked far tails,
  c38e23d); `hole_behind_four_queues` is a listed miss at 2,249.5 ns
  (review row 87). `store_out_order` still misses at 2,122.8 ns (row 53).
- Review rows 50 (scheduler read address) and 74 (count moderation) are
  fixed; planted faults M05 and M09 are caught, so `make mutants` has no
  listed miss.
- Place and route at grade 8: at ccff080 every seed routed and seed 2 met
  every clock (`core_clk` 75.79 MHz); at 234225d every seed routes and
  meets every clock but `core_clk` (63.68 to 69.09 MHz), so `make pnr`
  still fails. Grade 7 routes but misses (`runs/README.rst`).
- `rate_spread` 31.98 and `rate_spread_random` 43.4 M records/s (2b41fb7)
  stay listed misses.

Every figure below names the commit and the target that made it. Commit
bd78aeb is the last change to the design; e1bcf02 changes only the
floorplan regions of the flow, and later commits change documents only.

### Met

- `make ci` passes in a fresh clone with an empty HOME: 11 of 11 stages
  at e1bcf02 in 27 minutes 8 seconds, with place-and-route and full-length
  runs sharing the machine (the `tb` stage alone took 10 minutes 44
  seconds). Lint, synthesis and packing of the whole design pass, the reset fanout gate
  passes after packing, and the pin plan passes its check against the
  Trellis database (61 pins).
- The top-level testbench passes 79 of its 81 checks (`make -C tb`
  inside `make ci`, e1bcf02), with the listed misses `hole_behind_queue` and
  `store_out_order`. Among the passing cases are every case of the main
  path listed before (one queue in order, last record late, reversed
  groups, spread traffic, the ring wrap, CRC errors on both links, the
  replay window, an ASIC reset on each edge of a frame, the store filling
  with in-order frames flowing, each domain's reset alone with an access
  as it ends, all 14 link model counterexamples), and the cases of the new
  units: a timeout of a partial line and one across a ring wrap, 48 queues
  timing out at once under in-order traffic (worst line latency 1,312.6 ns
  at 49.34 M records/s), a timeout meeting register flushes, moderation by
  count and by time, an interrupt that would overtake its writeback, all
  256 vectors, a teardown of fifteen stored lines while another queue
  completes lines (`teardown_stored_with_traffic`, 1,450.3 ns, review row
  42), teardown requested through the firmware, bring-up from power-up by
  the firmware, recovery by the firmware after an ASIC reset in mid-traffic
  (60.09 us, nothing lost or doubled), recovery with the CPU held, a
  control-domain reset alone and a CPU reset alone each with a QSPI and a
  CPU access right after it, QSPI and CPU writing one register in one cycle
  (QSPI granted first, the CPU's value stays), counters after a core reset,
  and the credit pins through a core reset.
- The RV32I self-checking test program (218 checks of every RV32I
  instruction and of the halt causes) passes on the control CPU in the
  unit testbench and on the whole device over QSPI (`make cpu-tb` and
  `make -C tb cpu-cases`, both in `make ci`), and it reports a fault in
  copies of the core with SRA as SRL, BGE strict, SLT unsigned and SUB as
  ADD (9c842e2).
- Full-length runs at e1bcf02 (`make -C tb full`): 51.17 M records/s for
  one queue in order (`rate_one_queue`), worst latency of a record that completes a line 1,885.7 ns against 2 us
  (`latency_worst`), recovery after an ASIC reset with the firmware in the
  loop 77.37 us against 1 ms (`recovery_asic_reset`), and 512 queues
  timing out at once under traffic, each flushed within its bound (542.91
  us past the timeout against 783.7) with a worst line latency of 1,358.2
  ns at 47.66 M records/s (`timeout_512_queues`). The other four rate runs
  miss 50 M records/s (Known issues).
- Line coverage of the short cases: 93.9% of 4,601 RTL lines against 90%
  (`make -C tb coverage`, 14ac390).
- Netlist smoke test: the block RAM model check,
  `register_reset_values` and `one_queue_in_order` pass on the synthesized
  netlist with the firmware loaded (`make -C tb netlist`, b1d2c54). The
  rerun at e1bcf02 had not finished its netlist build when this status was
  written, so the netlist of the last design commit is not yet tested.
  A four-state Icarus run of
  `one_queue_in_order`, `credit_restart` and `teardown_partial` shows no
  unknown value on any control output after reset (in `make ci`).
- The unit testbenches run in `make ci`: the coalescer (Verilator, 14
  planted faults caught, 1.000 to 1.249 cycles per record against 1.5),
  the receive link (10 planted faults), the transmit link and scheduler
  (18), the interrupt unit (6) and the control CPU (24 checks), all at
  8dfb40c or later.
- Planted faults of `tests/mutants.tsv`: 10 rows, of which M05 to M10 are
  the new draw with one fault each in the receive link, coalescer, store
  engine, transmit link, timeout unit and CPU. 8 are caught in `make ci`
  (e1bcf02), and M05 and M09 are listed misses (see Known issues).
- Out of context at grade 8 (`flow/ooc.sh`, aims a third above each
  clock): store engine 119.52 and 119.90 MHz on seeds 1 and 2 (dad8c16,
  aim 100), interrupt unit 111.10 MHz (59c6210; 94.83 at grade 7),
  control CPU 83.39 and 88.41 MHz on `ctrl_clk` (b24bf8b, aim 67; 76.84 at
  grade 7), control block 126.68 MHz `ctrl_clk` and 101.88 MHz `core_clk`
  (b1d2c54), receive link 169.26 and 171.35 MHz `rx_clk` (bca1fb2, aim
  167) and transmit link 233.32 and 220.90 MHz `tx_clk` (92821ce).
- Both Murphi models pass under five minutes (`make model`, e5a760d; the
  model files have not changed since, and the pipeline changes after it
  were checked by the coalescer unit scoreboard, not by the model).
- Full-device place and route at grade 8 with the floorplan regions
  (`flow/floorplan.py`): at e1bcf02 seed 4 routes
  with no hold violation, `rx_clk` 143.86 MHz against 125, `tx_clk` 197.28,
  `ctrl_clk` 66.84 and `hb_stat_clk` 146.67 against 50, the longest
  crossing 7.37 ns against its 8 ns bound, and ecppack packs its
  bitstream; `core_clk` misses (Known issues, `runs/pnr_s8_e1bcf02.rst`).

### Known issues

| Issue | Figure | Cause or reason |
|---|---|---|
| `rate_last_late` and `rate_reversed` below 50 M records/s | 38.67 and 49.56 M records/s (e1bcf02); 51.04 and 51.40 at 915dff6 | the reserved output places of the store-out lines (6202ff1, review rows 41 and 76): `rate_last_late` alone gives 50.92 M records/s on the commit before it and 38.54 on it; the cost per line is not yet found |
| `core_clk` misses 75 MHz | 69.03 MHz routed at grade 8 (e1bcf02, seed 4); 69.43 MHz at 5e8fe15, seed 1, the best routed figure | the limiting paths move between the store engine job description (seed 4 at e1bcf02), the queue configuration read address that the scheduler drives across the die (review row 50, no fix: a third read cycle needs the scheduler to overlap its jobs) and the queue counter RAMs in the bottom EBR row, `runs/pnr_s8_e1bcf02.rst`, `runs/pnr_s8_68372fd.rst` |
| Routing margin | at e1bcf02 only seed 4 of seeds 1 to 4 routes, and the committed seed 1 diverges after 980 overused wires at iteration 28; it routed at 5e8fe15 and 68372fd | the coalescer fills its band at 57% of the LUTs, and the defer FIFO of the coalescer (157-bit entries in flip-flops) leads the overused nets on every seed that diverged at 68372fd; with it in LUT RAM seeds 2 to 4 routed in a copy that was not committed |
| `make pnr`, `make pnr-seeds` and `make bit` fail | timing fails on every routed seed | the two issues above; ecppack packs the routed seed 4 of e1bcf02 when run by hand |
| Coalescer misses its out-of-context aim | 77.80 MHz at bd78aeb, grade 8, seed 1 (95.25 and 96.38 MHz at bda21cf before the output queue, aim 100); 68.72 MHz at grade 7 (74.54 at bda21cf) | the output queue and store-out reservation (6202ff1) added the context loop path of 12.85 ns |
| Receive link out of context | `rx_clk_p` 159.6 MHz at 915dff6, seed 1, and 165.81 MHz at 59c6210, against the aim of 167 (169.26 and 171.35 MHz at bca1fb2) | the training logic and the credit unit's room tables; the 125 MHz requirement is met on every routed run |
| Grade 7 not closed | grade 7 seeds 1 and 2 diverged at 68372fd (712 overused wires at best) | the grade 8 issues above |
| `hole_behind_queue` misses 2 us | 5,237.1 ns (e1bcf02) | the far path charge is calibrated, not a bound, and a bound from the grant would have to charge every general record and drop `rate_last_late` to about 9 M records/s (review row 47, Specification, Far path charge); the far path must get faster |
| `store_out_order` misses 2 us | 2,090.8 ns (e1bcf02) | lines behind a reserved place wait for the store-out, and the grant rule does not charge that wait (review row 53) |
| `rate_spread_random` below 50 M records/s | 44.0 M records/s (e1bcf02) | no grant rule exceeds 46.9 M records/s on random spread with the credit loop as built, 45.7 with the two-step verdict (review rows 56 and 57, Specification, Credit loop) |
| `rate_spread` below 50 M records/s | 32.59 M records/s (e1bcf02) | no design exceeds 39.8 M records/s on a round robin over 128 queues under the 2 us limit (review row 46); most of the rest of the gap is the first pass of each round waiting for the output, and closing it needs a coalescer count of lines with two slots filled |
| Interrupt count moderation | a message can follow fewer new writebacks than the count limit | a writeback handed just before its vector's message is taken counts toward the next message (review row 74) |
| Open review rows | rows 52, 54 and 55 | a line that waits for its gather can still be overtaken, three-slot lines of a queue in teardown stay counted, and a purge blocks the store engine in command order; a sixth teardown at once waits for one of the five that the engine holds |
| Planted faults missed | M05 (receive training) and M09 (timeout unit) | each only delays or advances a step by a few cycles, which no testbench reaches; they are listed as `missed` in `tests/mutants.tsv`, still planted and reported in every run, and the `mutants` stage passes with them, which falls short of catching every planted fault |
| CI time | 27 minutes 8 seconds at e1bcf02 on a shared machine | the unit suites and the new cases added about 10 minutes; not yet measured on an idle machine |
| Resources over the estimate | 172 DP16KD and 31,757 LUT4 cells (`make synth`, bd78aeb) against 147 EBR and 42,000 LUTs; 174 EBR in `make resources` (7a1e85f) | the queue configuration RAM was not in the estimate, and the interrupt unit takes 8 EBR against 6 |
| Register flush of one queue | built and tested (`Q_CONTROL[9]`, `flush_open_line`, `timeout_meets_flush`) | closing both grades again with it is not reached, since neither grade is closed |
| Assumed device figure | DELAYF tap 25 ps | not confirmed from the device documentation |

The full lists of covered and uncovered review findings are in
`doc/design_review.rst`.
