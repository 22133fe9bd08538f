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

Figures below name the commit that made them. The short testbench cases
and the full-length runs were run at dfca1e8.

### Met

- Lint, synthesis and packing of the whole design pass. The pin plan passes
  its check against the Trellis database (61 pins).
- The full device placed and routed at grade 8 with router2 in about 17
  minutes, with no hold violation, and the bitstream packed (11d0fce,
  seed 1, `runs/pnr_s8_11d0fce.rst`). The coalescer copy of the core reset
  runs on a global network, which is what made routing converge. Seed 3
  and the heap placer on seed 2 also routed at that commit.
- The top-level testbench passes 51 of its 54 short cases (dfca1e8),
  among them one queue in order, each line's last record three places late,
  reversed groups, spread traffic, the ring wrap with a next-lap record
  early, CRC errors on both links, a rejection during a replay, the full
  replay window, an ASIC reset on each of eight edges of a frame, the
  written index when a line leaves from the store, the credit restart, a
  lost transmit start marker, the writeback share, each domain's reset alone
  with an access as it ends, and all 14 link model counterexamples.
- The four-state Icarus runs of `one_queue_in_order`, `credit_restart` and
  `teardown_partial` show no unknown value on any control output after
  reset (part of `make ci`, dfca1e8).
- Worst latency of a record that completes a line: 1,910.7 ns against 2 us
  (`latency_worst`, dfca1e8).
- Recovery after an ASIC reset: 58.4 us from clock stop to traffic
  (`recovery_asic_reset`, dfca1e8), against 1 ms.
- Both Murphi models pass under five minutes: the link model with 2,506,924
  states and the coalescer model with 19,885,105 states, and every planted
  copy fails (11 and 7).
- The coalescer alone meets the cycle target in its unit testbench: 1.00
  (in order), 1.25 (last record late), 1.19 (reversed groups) and 1.00
  (2,044 queues) cycles per record against 1.5.
- Line coverage of the short cases: 92.1% of 3,380 RTL lines against 90%
  (`make -C tb coverage` at 9e46ea4).
- `make ci` passes in a fresh clone with an empty HOME in 11 minutes 44
  seconds (1733a62), with the three known misses shown.
- The planted faults of `tests/mutants.tsv` (four, one in the constraints)
  are each caught.

### Known issues

| Issue | Figure | Cause or reason |
|---|---|---|
| `core_clk` misses 75 MHz | 51.95 MHz routed at grade 8, seed 2 (6074e50), on the path from the coalescer's held-line counts into the frame credit rule; 53.12 MHz routed at grade 8 (11d0fce); 40.37 MHz routed at grade 8 (66eea80); 69.4 MHz (grade 8) and 60.1 MHz (grade 7) for the coalescer alone out of context (daf4400, seed 1; a second placement of the same netlist gave 58.6 and 53.9 MHz) | long S3 context loop and wide forwarding selects in the coalescer, see `runs/` |
| `rx_clk` met on one route only | 136.82 MHz routed at grade 8, seed 2 (6074e50), against 125 MHz; 68.64 MHz at 11d0fce before the training engine was pipelined | grade 7 and the other seeds have not routed at 6074e50 |
| Full device routes on few seeds | seed 2 routed at 6074e50, the committed seed 1 diverged from 179 overused wires; at 27b0763 and 8b47d91 no seed routed | the seven-stage coalescer adds 846 flip-flops in the densest region, and the 612-bit frame path into the transmit sender and replay logic at the right edge stays congested, `runs/pnr_s8_27b0763.rst`, `runs/pnr_s8_8b47d91.rst`, `runs/pnr_s8_6074e50.rst` |
| Routing margin | 2 of 4 grade 8 seeds routed at 11d0fce | seeds 2 and 4 diverged after 57 and 30 overused wires in the same frame path, `runs/pnr_s8_11d0fce_seeds.rst` |
| Grade 7 not closed | no grade 7 route finished; at ca25924 router2 came down to 2 overused wires and diverged | follows the grade 8 misses |
| `make pnr-seeds` fails | seeds 1 and 3 routed at 11d0fce, seeds 2 and 4 did not, timing fails on every seed | the routing margin and the clock misses above |
| Sustained rate below 50 M records/s | 42.28 (`rate_one_queue`), 41.27 (`rate_last_late`), 43.78 (`rate_reversed`), 29.61 (`rate_spread`, 128 queues) M records/s at dfca1e8 | six frame credits with every held line counted, as the latency bound needs; a grant rule that counts the lines with three slots filled is the planned fix |
| `coal_cex_inorder_takes_entry` fails on latency | 2,741 ns | no record is rejected any more, but every advance of a queue with far lines holds all records for its refill |
| `hole_behind_queue` fails | 5,006.5 ns line latency (4d68795) | the grant rule charges the far path only once it is busy, so the first far lines complete behind the 8 frames granted before it, see the Specification, Far path charge |
| Coalescer model findings not yet in the RTL | | a refill at a leaving line, a far line meeting an advance, a teardown meeting a refill (`doc/spec/coalescer_model.rst`) |
| Netlist smoke test | `one_queue_in_order` fails on the synthesized netlist | not yet traced |
| Resources over the estimates | 45,000 LUT cells and 154 EBR at 66eea80 against 42,000 and 147 | queue configuration RAM (18 EBR) was not in the estimate |
| Not built | | timeout flush unit, interrupt moderation, control CPU, register flush of one queue (hook and register bit only) |
| Assumed device figure | DELAYF tap 25 ps | not confirmed from the device documentation |

The full lists of covered and uncovered review findings are in
`doc/design_review.rst`.
