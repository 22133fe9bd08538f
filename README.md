# ebony-cqe

ebony-cqe is the completion-coalescing FPGA of a server NIC card, built for
the LFE5U-85F in the CABGA554 package. It receives 16-byte completion records
from the datapath ASIC on a 16-lane source-synchronous LVDS link, turns each
into a 16-byte entry with its lap's phase bit, gathers four entries into each
64-byte line of 2,048 host rings (with a shared reorder store for early
records and SECDED on the line and store RAMs), and sends the lines, index
writebacks and interrupt messages to the host bridge on an 18-lane LVDS link
with CRC-32 and a 512-frame go-back-N replay buffer. The board controller
configures it over a QSPI target port.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | pins, record, entry and frame layouts, status words, credits, QSPI protocol, register map, error log |
| `doc/specification.rst` | the user guide: key figures, rate, output, credit and latency budgets, eye budget and training, clock, pin, reset and recovery plans, the line coalescer (`doc/spec/coalescer.rst`) and both protocol models |
| `doc/design_review.rst` | the review table: failing case, severity, fix and covering test of every finding |
| `doc/flow.rst` | the build flow and its targets |
| `tb/README.rst` | the top-level testbench, its models, case language and runs |
| `runs/` | records of the full-size place-and-route runs |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `top`, `rx` (receive link), `core` (record check, queue configuration and contexts, line coalescer, reorder store), `sched` (write scheduler), `tx` (transmit link), `ctrl` (QSPI target, registers, counters, error log), `common` (synchronizers, bus bridge) |
| `sim/ecp5/` | behavioural simulation models of the ECP5 primitives that the design uses |
| `constraints/` | the LPF: pins, I/O standards and clocks |
| `flow/` | synthesis, place-and-route, report, pin-plan, planted-fault and CI scripts |
| `tb/` | the top-level testbench, the reference model (`tb/refmodel`) and unit testbenches (`tb/unit`) |
| `tests/cases/` | testbench cases written for this project; `tests/mutants.tsv`, the planted faults |
| `model/` | the Murphi models of the link protocols and of the coalescer pipeline |

## Build and test

The flow uses yosys (with `synth_ecp5`), nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog 12 or later and Python 3. The protocol models also need
Debian's `rumur` and gcc.

The test command is

    make ci

It runs, as counted stages, the lint of the whole design (Verilator `-Wall`
and an Icarus compile), the top-level testbench (`make -C tb`), the control
block and synchronizer testbenches, the pin-plan check against the device
database, synthesis of the whole design, nextpnr packing, and the planted
faults of `tests/mutants.tsv`. It ends with `N passed, N failed` and fails if
any stage fails. `.ci/run` installs the packages that it needs, checks the
FPGA tools and calls `make ci`.

Runs outside CI:

| Command | What it does |
|---|---|
| `make pnr` | full-size place and route on LFE5U-85F-8BG554 with router2, committed seed (`SPEED=7` for grade 7, `HEATMAP=1` for congestion maps) |
| `make pnr-seeds` | the committed seed and three others, all reported |
| `make bit` | ecppack of the routed design |
| `make ooc` | out-of-context timing of the core units |
| `make model` | both Murphi models with rumur (about 2 and 3 minutes) |
| `make -C tb full` | full-length runs: rate, worst latency and recovery |
| `make -C tb coverage` | line coverage of the short cases |
| `make -C tb netlist` | smoke test on the synthesized netlist |

Every stage is redone when the content of its inputs changes. Build output
goes to `build/`.

## Status

Every figure below names the commit and the target that made it. The
short cases, the full-length runs, coverage, the netlist smoke test, both
protocol models and the full-size place and route were run at e5a760d.

### Met

- `make ci` passes in a fresh clone with an empty HOME: 7 of 7 stages in
  13 minutes 24 seconds (9b9bc9f). Lint, synthesis and packing of the
  whole design pass, and the pin plan passes its check against the Trellis
  database (61 pins).
- The full device places and routes at grade 8 on seed 4 with no hold
  violation, in about 16 minutes, and ecppack packs its bitstream
  (e5a760d, `runs/pnr_s8_e5a760d.rst`). `rx_clk` (135.96 MHz against
  125), `tx_clk` (193.84 against 125), `ctrl_clk` (167.45 against 50) and
  `hb_stat_clk` (141.16 against 50) meet their targets on that route, and
  the longest crossing is 5.75 ns against its 8 ns bound.
- The top-level testbench passes 53 of its 55 checks (lint, reference
  model self-test, the model counterexample cases, 41 short cases and three
  four-state Icarus runs), with the two listed misses below (`make -C tb`,
  9b9bc9f; the 41 short cases again at e5a760d with the same result).
  Among them are one queue in order, each line's last record three places
  late, reversed groups, spread traffic, the ring wrap with a next-lap
  record early, CRC errors on both links, a rejection during a replay, the
  full replay window, an ASIC reset on each of eight edges of a frame, the
  store filling with in-order frames flowing, the written index when a line
  leaves from the store, the credit restart, a lost transmit start marker,
  the writeback share, each domain's reset alone with an access as it ends,
  and all 14 link model counterexamples.
- Sustained input rate at the pins (`make -C tb full`, e5a760d): 51.22 M
  records/s for one queue in order (`rate_one_queue`), 51.20 with each
  line's last record three places late (`rate_last_late`) and 51.53 with
  reversed groups (`rate_reversed`), against 50.
- Worst latency of a record that completes a line: 1,907.9 ns against
  2 us (`latency_worst`, e5a760d).
- Recovery after an ASIC reset: 62.2 us from clock stop to traffic
  (`recovery_asic_reset`, e5a760d), against 1 ms.
- Both Murphi models pass under five minutes (`make model`, e5a760d): the
  link model with 2,506,924 states in 90 s and the coalescer model with
  19,885,105 states in 128 s. Every planted copy is caught: 11 of the link
  model (`make -C model mutants`) and 7 of the coalescer
  model (`model/broken/plant.py`).
- The coalescer alone meets the cycle target in its unit testbench
  (`tb/unit/core/run.sh`, e5a760d): 1.000 (in order), 1.249 (each line's
  last record three places late), 1.249 (one swap per line), 1.189
  (reversed groups) and 1.000 (2,044 queues) cycles per record against
  1.5. Ten of its eleven planted faults are caught, see the known issues.
- Line coverage of the short cases: 93.2% of 3,777 RTL lines against 90%
  (`make -C tb coverage`, e5a760d).
- The smoke test on the synthesized netlist passes: the block RAM model
  check, `register_reset_values` and `one_queue_in_order` (`make -C tb
  netlist`, e5a760d). A four-state Icarus run of `one_queue_in_order`,
  `credit_restart` and `teardown_partial` shows no unknown value on any
  control output after reset (part of `make ci`).
- The planted faults of `tests/mutants.tsv` (five, one in the constraints)
  are each caught in `make ci`.

### Known issues

| Issue | Figure | Cause or reason |
|---|---|---|
| `core_clk` misses 75 MHz | 52.04 MHz routed at grade 8, seed 4 (e5a760d); 51.95 MHz at 6074e50, seed 2; 67.7 MHz (grade 8) and 63.1 MHz (grade 7) for the coalescer alone out of context (9b9bc9f, seed 1) | at e5a760d the held-line counts of the coalescer reached the frame credit rule in the same cycle, across the die (19.2 ns, 13.65 ns of it routing), which fec4795 registers at both ends of the crossing (not yet routed), and the coalescer's S3 and S4 paths are mostly routing, `runs/pnr_s8_e5a760d.rst`, `doc/spec/coalescer.rst` |
| Committed seed does not route | seed 4 of seeds 1 to 4 routed at e5a760d, seeds 1 and 3 came down to 57 and 156 overused wires and diverged | congestion in the transmit sender, the 612-bit frame path and the coalescer's held-line count at the right half of the die, `runs/pnr_s8_e5a760d.rst`, `runs/pnr_s8_6074e50.rst` |
| `make pnr` and `make pnr-seeds` fail | timing fails on every routed seed, and the committed seed does not route | the two issues above |
| Grade 7 not closed | no grade 7 route has finished; at ca25924 router2 came down to 2 overused wires and diverged | follows the grade 8 misses |
| `rate_spread` below 50 M records/s | 32.53 M records/s (4d68795); 31.77 at e5a760d | a round robin over 128 queues completes 128 lines in every fourth pass, and no design can sustain more than 39.8 M records/s on it under the 2 us limit (36.9 with the writeback share), see the Specification, Rate on spread traffic |
| `rate_spread_random` below 50 M records/s | 42.56 M records/s (4d68795); 44.79 at e5a760d | while more lines have three slots filled than records are in flight, the grant rule charges every record in flight a line, and the registered counts hold back up to one line more, see the Specification, Credit loop |
| `hole_behind_queue` misses 2 us | 5,006.5 ns line latency (4d68795); 6,479.4 ns at e5a760d | the grant rule charges the engine time of the far path once it is busy, and the first far lines (8 to 14) complete behind the 8 frames granted before that, review row 47, Specification, Far path charge |
| Store-out lines can be passed by later lines | no test yet | review row 41: a line finished in the store engine has no reserved place in the output order |
| Paced teardown lines hold the store engine | no test yet | review row 42: flush pacing is not built, and a teardown runs in the engine's command order |
| Resources over the estimate | 157 EBR against 147 (e5a760d, seed 4); 35,400 LUT4 cells against 42,000 | the queue configuration RAM was not in the estimate |
| Coalescer unit test misses a planted fault | `planted_global_refill_hold` is not caught, so `tb/unit/core/run.sh` fails (e5a760d) | not yet traced; the refill case of the testbench passes with every queue held for the refill, so it no longer tells the per-queue hold from the global one |
| Not built | | timeout flush unit, interrupt moderation, control CPU, register flush of one queue (hook and register bit only) |
| Assumed device figure | DELAYF tap 25 ps | not confirmed from the device documentation |

The full lists of covered and uncovered review findings are in
`doc/design_review.rst`.
