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

Every figure below names the commit and the target that made it. Commit
5d82608 is main with the receive framer's CRC copy of the lane words, the
last change to the design.

### Met

- `make ci` passes in a fresh clone with an empty HOME: 7 of 7 stages in
  8 minutes 18 seconds (427c40b), and in 12 minutes 26 seconds at 5d82608
  with place-and-route runs sharing the machine. Lint, synthesis and packing of the
  whole design pass, the reset fanout gate passes after packing, and the
  pin plan passes its check against the Trellis database (61 pins).
- The full device places and routes at grade 8 with no hold violation:
  at 5d82608 on seed 6, the only one of seeds 1 to 7 that routed, in
  about 8 minutes, at 4c4dede on the committed seed 1 and on seed 4, and
  at 10551c6 on seeds 1, 2 and 3 (`runs/pnr_s8_5d82608.rst`,
  `runs/pnr_s8_10551c6.rst`). ecppack packs the bitstreams of 5d82608
  seed 6 and 4c4dede seed 1. On seed 6 of
  5d82608, `rx_clk` (141.30 MHz against 125), `tx_clk` (206.40 against
  125), `ctrl_clk` (160.36 against 50) and `hb_stat_clk` (153.37 against
  50) meet their targets, and the longest crossing is 4.58 ns against its
  8 ns bound.
- The top-level testbench passes 54 of its 55 checks (lint, reference
  model self-test, the model counterexample cases, 41 short cases and three
  four-state Icarus runs) with one listed miss, `hole_behind_queue`
  (`make -C tb` inside `make ci`, 5d82608). Among the passing cases are one
  queue in order, each line's last record three places late, reversed
  groups, spread traffic, the ring wrap with a next-lap record early, CRC
  errors on both links, a rejection during a replay, the full replay
  window, an ASIC reset on each of eight edges of a frame, the store
  filling to 1,024 entries with in-order frames flowing
  (`store_full_in_order`, 738.6 ns worst line latency), the written index
  when a line leaves from the store, the credit restart, a lost transmit
  start marker, the writeback share, each domain's reset alone with an
  access as it ends, and all 14 link model counterexamples.
- Sustained input rate at the pins (`make -C tb full`, 5d82608): 51.17 M
  records/s for one queue in order (`rate_one_queue`), 51.04 with each
  line's last record three places late (`rate_last_late`) and 51.38 with
  reversed groups (`rate_reversed`), against 50.
- Worst latency of a record that completes a line: 1,907.9 ns against
  2 us (`latency_worst`, 5d82608).
- Recovery after an ASIC reset: 61.04 us from clock stop to traffic
  (`recovery_asic_reset`, 5d82608), against 1 ms.
- Line coverage of the short cases: 92.6% of 3,886 RTL lines against 90%
  (`make -C tb coverage`, 4c4dede).
- The smoke test on the synthesized netlist passes: the block RAM model
  check, `register_reset_values` and `one_queue_in_order` (`make -C tb
  netlist`, 4c4dede). A four-state Icarus run of `one_queue_in_order`,
  `credit_restart` and `teardown_partial` shows no unknown value on any
  control output after reset (part of `make ci`, 5d82608).
- Both Murphi models pass under five minutes (`make model`, e5a760d; the
  models have not changed since): the link model with 2,506,924 states in
  90 s and the coalescer model with 19,885,105 states in 128 s. Every
  planted copy is caught: 11 of the link model (`make -C model mutants`)
  and 7 of the coalescer model (`model/broken/plant.py`).
- The coalescer alone meets the cycle target in its unit testbench
  (`tb/unit/core/run.sh`, ee5b5af): 1.000 (in order), 1.249 (each line's
  last record three places late), 1.249 (one swap per line), 1.189
  (reversed groups) and 1.000 (2,044 queues) cycles per record against
  1.5, and all 12 of its planted faults are caught.
- The coalescer alone meets 75 MHz out of context at grade 8: 87.18 MHz
  on seed 1 and 86.34 MHz on seed 2 (`flow/ooc.sh coalescer_core`,
  b3019dd), against 67.65 and 72.05 MHz at 9b9bc9f. The transmit link
  (`tx_link`, 9901127: `core_clk` 115.34, `tx_eclk_pll` 221.39 MHz), the
  write scheduler (126.28 MHz) and the receive link (`rx_link`, 8e026a0:
  `rx_clk_p` 177.53 and 165.51 MHz on seeds 1 and 2) meet their
  requirements out of context at grade 8.
- The unit testbenches of the receive link (`tb/unit/rx/run.sh`, 8e026a0,
  ten planted faults) and of the transmit link and scheduler (`make -C
  tb/unit/tx sim plants`, 9901127, 18 planted faults) pass and catch every
  planted fault. They are not part of `make ci`.
- The planted faults of `tests/mutants.tsv` (five, one in the constraints)
  are each caught in `make ci` (5d82608).

### Known issues

| Issue | Figure | Cause or reason |
|---|---|---|
| `core_clk` misses 75 MHz | 65.27 MHz routed at grade 8 (5d82608, seed 6); 67.98 MHz at 4c4dede, seed 1, the best routed figure; 52.04 MHz at e5a760d | every remaining path is mostly routing from a RAM to logic placed away from it: the store engine assembler and far list state, the line RAM column outputs into the S3 SECDED decoder, and the queue configuration read address, `runs/pnr_s8_5d82608.rst` |
| Committed seed does not route at 5d82608 | seed 1 came down to 4 overused wires and diverged; of seeds 1 to 7 only seed 6 routed | the routing margin moves from seed to seed with small changes of the netlist (seeds 1 and 4 routed at 4c4dede, seeds 1 to 3 at 10551c6), and the remaining overuse sits in the coalescer pipeline in the middle of the die, `runs/pnr_s8_9901127.rst` |
| `make pnr` and `make pnr-seeds` fail | timing fails on every routed seed | the two issues above |
| `rx_clk` margin | 119.72 MHz at 4c4dede, seed 4, and 108.74 MHz at 10551c6, seed 3, against 125 | the lane word registers drove the CRC tree directly; 5d82608 gives the CRC its own register copy (141.30 MHz on seed 6), which has routed on one seed so far |
| Grade 7 not closed | no grade 7 route of the full device has been run to the end; the coalescer alone reaches 72.37 and 72.31 MHz out of context at grade 7 (c51a5bf, seeds 1 and 2) against 75 | S4 deferral and `s4_live` paths to registers placed far from the context logic, `doc/spec/coalescer.rst` |
| `hole_behind_queue` misses 2 us | 5,014.5 ns line latency (5d82608); 6,479.4 ns at e5a760d | the grant rule charges the engine time of the far path only once the path is busy, and the first far lines (8 to 14) complete behind the 8 frames granted before that, review row 47, Specification, Far path charge |
| `rate_spread` below 50 M records/s | 32.58 M records/s (5d82608) | a round robin over 128 queues completes 128 lines in every fourth pass, and no design can sustain more than 39.8 M records/s on it under the 2 us limit (36.9 with the writeback share), see the Specification, Rate on spread traffic |
| `rate_spread_random` below 50 M records/s | 42.38 M records/s (5d82608); 44.79 at e5a760d before the counts were registered | while more lines have three slots filled than records are in flight, the grant rule charges every record in flight a line, and the registered counts hold back up to one line more, see the Specification, Credit loop |
| Far path charge is calibrated | 44 output units per record in flight while the far path is busy | set from the measured engine time, not derived as a bound, so a slower far walk or refill can still exceed 2 us, review row 47 |
| Store-out lines can be passed by later lines | no test yet | review row 41: a line finished in the store engine has no reserved place in the output order |
| Paced teardown lines hold the store engine | no test yet | review row 42: flush pacing is not built, and a teardown runs in the engine's command order |
| Resources over the estimate | 157 EBR against 147 (every routed run); about 35,100 LUT4 cells against 42,000 | the queue configuration RAM was not in the estimate |
| Unit testbenches outside CI | `tb/unit/core`, `tb/unit/rx`, `tb/unit/tx` | the coalescer suite takes about 35 minutes on Icarus, so the unit suites run by hand |
| Not built | | timeout flush unit, interrupt moderation, control CPU, register flush of one queue (hook and register bit only) |
| Assumed device figure | DELAYF tap 25 ps | not confirmed from the device documentation |

The full lists of covered and uncovered review findings are in
`doc/design_review.rst`.
