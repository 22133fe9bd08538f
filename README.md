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
testbenches, the small testbenches and synthesis with the planted faults
behind it run in four lanes side by side, each stage with its log in
`build/ci/`. It ends with `N passed, N failed` and fails if any stage
fails. `.ci/run` installs the packages that
it needs, checks the FPGA tools and calls `make ci`.

Runs outside CI:

| Command | What it does |
|---|---|
| `make pnr` | full-size place and route on LFE5U-85F-8BG554 with the floorplan regions of `flow/floorplan.py` and router2 with timing-driven rip-up, committed seed 1 (`SEED=` for another, `SPEED=7` for grade 7, `HEATMAP=1` for congestion maps) |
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

The design of main is that of 0b57c8f, and it is not a release: its
`make release` run in a fresh clone of 289cc3a (same design, committed
seed 1; `runs/release_289cc3a.rst`) meets or lists every target but one.
In `teardown_one_three_slot_line` the ASIC holds 6 frame credits on the
quiet link where the grant rule allows 2, because credits granted at the
fast level of the far path charge stay with it (review row 164), and the
release counts a case as a listed miss only while its first failure is a
figure bound. Release 1.3 (a6264a2) stays the last release (see Release
1.3 below).

The design adds three changes to release 1.3. The store engine decides
far records one a cycle at its cached tail and reads the records of a
completed far line from entries kept beside the tail, so far records in
order take 1.255 core cycles a record in the coalescer unit testbench
against 3.355 (review row 160). The far path charge has a fast level of
15 units a record while the engine's far work is only decisions at its
cached and parked tails (review row 161). The output queue reads its RAMs
of claimed-line tags and newest items a cycle ahead into registers. The
coalescer band of the floorplan now begins at Y21, and the committed
placer seed is 1. Every figure below comes from that release run unless
it names another commit. The short cases are not a stage of the release,
and their figures come from `make -C tb ci` at 0b57c8f and the fresh-clone
`make ci` at abfe60b, whose design is that of 0b57c8f. A refill that
overlaps the advances of its queue was built and left out (review row
162).

### Met

- Full-device place and route at grade 8 (`make pnr-seeds`, router2 with
  timing-driven rip-up, the four seeds side by side): the committed seed
  1 and seeds 2 and 3 meet every clock, hold too, with `core_clk` at
  77.98, 77.22 and 75.52 MHz against 75. Seed 4 misses `core_clk` at
  74.64 MHz and meets every other clock (Known issues). On seeds 1 to 3
  `rx_clk` reaches 146.37 to 151.72 MHz against 125, `tx_clk` 174.37 to
  195.66 against 125, `ctrl_clk` 73.84 to 79.69 and `hb_stat_clk` 166.22
  to 177.68 against 50, with no hold violation on any seed. Every routed
  clock crossing of the four seeds matches its row of the Specification's
  crossing table and meets that row's own bound (least margin 0.96 ns),
  and the I/O check passes the routed pads, edge clocks and banks against
  the LPF and the budgets of the Specification on every seed. `make bit`
  packs seed 1 into 1,498,037 bytes.
- Full-length runs (`make -C tb full`): `rate_one_queue` 51.84,
  `rate_last_late` 51.22, `rate_reversed` 51.30,
  `rate_last_late_two_queues` 51.28, `rate_two_queues_alternate` 51.20,
  `rate_reversed_three` 51.28 and `rate_four_queues_alternate` 51.48 M
  records/s against 50, `latency_worst` 1,867.1 ns against 2 us,
  `random_seed_1` and `random_seed_2` (1 ms of mixed traffic each) within
  2 us at 1,641.7 and 1,869.3 ns, recovery after an ASIC reset with the
  firmware in the loop 77.43 us against 1 ms, 512 queues timing out at
  once under traffic, each flushed within its bound, and
  `teardown_stored_lines_at_rate`. Random seeds 3 and 4, the far-record
  rates and the spread and teardown rate runs miss (Known issues).
- Far records: `rate_far_in_order` runs at 30.37 M records/s (8.19 at
  a6264a2) and its short form at 31.3 (8.2), still below 50 (Known
  issues). `hole_behind_queue` leaves its worst line at 997.1 ns (1,677.2
  at b193746) and `hole_behind_two_queues` at 1,609.1 ns (1,749.1), and
  `coal_cex_deferral_full_back_to_back` at 2,109.1 ns (2,149.1), still a
  listed miss (`make -C tb ci` at 0b57c8f). `drain_full_store`
  (1,613.8 ns), `store_full_in_order` (1,330.5 ns), `far_record_ahead`,
  `far_walk_refill` and the cases of the mends of release 1.3 pass.
- Line coverage of the short cases: 95.6% of 5,672 RTL lines against 90%
  (`make -C tb coverage`).
- Netlist smoke test: the block RAM model check, `register_reset_values`
  and `one_queue_in_order` pass on the synthesized netlist with the
  firmware loaded (`make -C tb netlist`). The four-state Icarus runs of
  `one_queue_in_order`, `credit_restart` and `teardown_partial` show no
  unknown value on any control output after reset.
- Both Murphi models pass (`make model`): the coalescer model in five
  scenarios (10,993,944, 6,140,911, 5,617,923, 8,305,172 and 274,335
  states in 117, 60, 57, 121 and 3 s) and the link model (2,603,996
  states in 109 s). The coalescer model describes the advance and the
  carried record of release 1.2, not the claim and the advance over
  leaving lines of row 157 (Known issues), and it was not changed for
  rows 160 and 161.
- Out of context at grade 8 (`make ooc`, aimed a third above each clock):
  store engine 102.93 MHz (113.02 at a6264a2), write scheduler 147.36,
  interrupt unit 161.89, control CPU 94.80 on `ctrl_clk`, control block
  107.50 on `core_clk` and 142.01 on `ctrl_clk`, transmit link 140.11 on
  `core_clk` and 208.81 on its edge clock, receive link 113.12 on
  `core_clk`. The coalescer (75.91 MHz against 100) and the receive
  link's `rx_clk` (157.63 MHz against 167) miss their aims (Known
  issues).
- The register flush of one queue (`Q_CONTROL[9]`) is built and tested
  (`flush_open_line`, `timeout_meets_flush` and the flushes of the random
  traffic), and the device closes at grade 8 with it.
- Pin plan: 61 of 61 ports placed with their I/O standards, no violation
  of the check against the Trellis database (`make pins`).
- `make ci` in a fresh clone with an empty HOME at c02a38c (the design of
  0b57c8f): all 11 stages passed in 32 minutes 12 seconds, above the aim
  of about 20 minutes (26 minutes 15 seconds at 18912e8), with the unit
  suites and their planted faults as the last lane. The top-level testbench
  passes 113 of its 125 checks, and the 12 failures are listed misses
  whose first failure is a figure bound (Known issues). `make mutants`
  catches all 10 planted faults of `tests/mutants.tsv`, and the unit
  testbenches catch their own planted faults (50 in the coalescer and
  store engine, with `skip_without_advance` not caught and listed, 22 in
  the receive link and 25 in the transmit link and scheduler).

### Known issues

Every miss below is listed in `tb/known_misses.txt` or
`flow/release_misses.txt` with its figure and cause, and `make release`
fails on any miss that is not. A listed testbench case counts as a known
miss only while its first failure is a figure bound.

| Issue | Best figure | Cause, and what was tried |
|---|---|---|
| Line latency with far lists (review rows 121, 154 and 162) | `far_nodes_ahead_of_advances` 2,550.1 ns, `coal_cex_deferral_full_back_to_back` 2,109.1 ns, random seeds 3 and 4 2,155.5 and 2,218.8 ns against 2 us | while far nodes lie just beyond the window, each advance sends a refill and the record that completes the next line waits for its WF; the store engine runs the refill walk and the reader one after the other. A refill that overlaps the advances of its queue (a trial not in this design) passed `coal_cex_deferral_full_back_to_back` at 705.0 ns but left `far_nodes_ahead_of_advances` at 2,942.7 ns against 2,518.2 before it, and added 674 LUT4, so it was left out. The lines over 2 us of random seeds 3 and 4 were not traced |
| Far lines of three records completed at once (review row 158) | `far_three_after_quiet` 4,031.3 ns, `far_three_after_traffic` 3,578.2 ns and `far_three_two_queues` 3,895.6 ns against 2 us (0b57c8f, `make -C tb ci`) | 8 frames without far path work end the far path charge, so the ASIC collects 6 frame credits on a quiet link, or holds 5 or 6 out on a busy one, and its next 24 records complete 25 lines whose advances each wait for a refill. With the refills overlapping the advances (the trial of row 162) the cases took 3,474.2 to 3,879.3 ns, because the store engine needs about 260 cycles for those lines with its refill walk and its reader one after the other. Keeping the charge while any far node holds three records passed both forms on a copy of the design but dropped a queue in ring order beside one such node from 51.43 to 8.67 M records/s. The lines need a refill walk that runs beside the reads, or a charge that bounds such lines at the grant without that loss |
| Far records below 50 M records/s (review rows 159, 161 and 163) | `rate_far_in_order` 30.37 and `rate_far_beside_queue` 10.05 M records/s against 50; short forms 31.3 and 10.01 against 51.6 (8.19 and 10.05 at a6264a2) | the engine now takes 1.255 cycles a far record in order at the cached tail, and the fast level of the charge, 15 units a record derived on the engine before, holds the first case at five frames; a level derived on the present engine was not built. In the second case the far nodes of three records of the other queue keep the slow level of 44 units a record, and a fast level beside any number of them let `drain_full_store` reach 3,631.4 ns and `store_full_in_order` 2,121.5 ns (df2c340 trial). The list walks of rows 137 and 138 still have no bound |
| First far lines of three and four queues in turn (review row 87) | `hole_behind_three_queues` 3,509.1 ns, `hole_behind_four_queues` 2,509.4 ns | the records of the first far line of each queue are granted before the far path is seen busy, so the far path charge never covers them, and with three or more queues in turn every such record misses the cached tails and takes the slow path. These lines were not timed before the checker timed lines after the first bring-up of the transmit link (ab160da) |
| Records rejected as stale while the open line waits (review row 141) | no case of this release shows it | with less charged by the grant rule (the trial of row 119, 157ed6f) `random_short_seed_5` lost 15 of 84 full lines: records more than a ring ahead of an open line that waited for gathers and store-outs were rejected, though the lines before them were complete. The grant rule of this release keeps the ASIC behind in every run, but no bound shows that it must |
| Far walks (review rows 137 and 138) | `far_walk_own_line` 111,176.3 ns, `far_walk_two_queues` 26,388.0 ns (0b57c8f, `make -C tb ci`) | a far insert that walks its list gives way to the commands of other queues (`far_insert_before_tail` passes), and since row 154 a refill of the walking queue no longer holds the records of other queues (`far_walk_refill` passes), but the walking queue's own later commands and a second walking queue have no bound; a far line found by a hash or index would bound them |
| `store_out_two_places` misses 2 us (review row 116) | 2,118.3 ns | the place of one queue waits beside the output queue for its store-out, the place of a second then stands at the head without its image, and the lines behind it wait, since only one place waits beside the queue; `store_out_order` and `gather_behind_eight` pass since the output order by age |
| Spread traffic below 50 M records/s | `rate_spread` 32.99 and `rate_spread_16` 49.3 M records/s | no design exceeds 39.8 M records/s on a round robin over 128 queues under the 2 us limit; the writeback share lowers that to 36.9, the fixed delays of this design to 35.4 and the training bursts to 34.3, and the grant rule's charge takes the rest (Specification, Rate on spread traffic; review rows 46 and 108). The miss is not particular to 128 queues. A round robin over 16 queues in ring order (`rate_spread_16`), and one over 32 at 45.15 M records/s (068b513, a case not committed), also stay below 50. The 2 us bound alone allows the rate there, but the grant rule charges the lines that the records in flight can complete on top of an output that lines and writebacks keep nearly full (98% busy over 16 queues) |
| `rate_spread_random` below 50 M records/s | 43.94 M records/s | the grant rule must charge every record in flight a line; a queueing model of the output estimates about 47.5 for any grant rule with this credit loop (Specification, Rate on random spread; review rows 56 and 108) |
| Teardown rates (review rows 54 and 119) | `teardown_three_slot_lines` 45.39 and `teardown_one_three_slot_line` 8.65 M records/s of another queue during the teardown (45.52 and 34.3 over the run) | three-slot lines of a queue in teardown stay counted until the teardown job reaches them at one per 2 us, and one far node of three records keeps the far path busy while other queues send gathers; the charge ends as the job reaches each line (Specification, Three-slot lines in teardown). A rule that counted the far path busy only while a refill is outstanding kept 47.44 M records/s but let records run ahead into row 141 and was taken out |
| Frame credits left on a quiet link after fast-level grants (review row 164), the one target that `make release` does not accept | `teardown_one_three_slot_line` holds 6 frame credits 5 us after the link goes quiet, where the grant rule allows 2 | credits granted at the fast level of the far path charge stay with the ASIC when the link goes quiet beside one far node of three records; the Interface (Credits) says so, and the drain check of the testbench keeps the count of the grant rule, so the case fails a check before its figures and the release run fails on it |
| Coalescer out of context below its 100 MHz aim | 75.91 MHz on seed 1 at 0b57c8f; 84.45, 85.08 and 82.25 MHz on seeds 1 to 3 at 3224267 (94.73, 90.67 and 89.26 at 3af1598) | on seed 1 the path runs from the write pointer of the deferral buffer through its LUT RAM into the table of open refills, 11.16 of 13.18 ns in routing, in logic that the changes since a6264a2 do not touch; the worst path moves across the unit from seed to seed and is mostly routing. Reading the output queue's RAMs a cycle ahead (3224267) took the path of its claimed-line tags off every seed, and a trial that wrote the store engine's description and teardown queues in every cycle lost 11 MHz on seeds 1 and 2 and was reverted. The coalescer region holds 30,835 LUTs against its limit of 31,195 (60% of the band from Y21) |
| Receive link out of context below its `rx_clk` aim | 157.63 MHz against 167 (165.40 on the design of ce53f54, 170.15 at 3af1598) | the receive link now holds the room tables of the fast charge level; its frame CRC path on seed 1 misses the aim, and the full device meets `rx_clk` at 143.70 MHz or more |
| Resources over the estimate | 50,747 LUT sites and 177 EBR against 42,000 and 147 | the record check, queue contexts and line coalescer take more than the estimate (store engine 10,730 LUT sites, pipeline 15,253), and the queue configuration RAM (18 EBR) was not in the estimate |
| Seed 4 of grade 8 below 75 MHz | `core_clk` 74.64 MHz on seed 4, while the committed seed 1 and seeds 2 and 3 meet at 77.98, 77.22 and 75.52 | the path runs in the store engine from the record fields of a far decision into the enable of the cached tail row, 11.02 of its 13.40 ns in routing. Seed 4 was the committed seed of release 1.3, where seed 1 missed at 74.96 MHz |
| Grade 7 not closed | not run on this design; at 3018b7f seed 2 met every clock (`core_clk` 75.67 MHz), seeds 1, 3 and 4 missed at 73.81, 73.80 and 74.72 (`runs/pnr_s7_3018b7f.rst`); on the design of release 1.0, `make pnr-seeds SPEED=7` was stopped after 30 minutes with all four seeds routed but still in timing-driven rip-up | the coalescer pipeline (S5 forwarding), the store engine and the credit unit's room look-up |
| Writeback bound | 870 us with interrupts and 410 us without (39ef59f) | the quiet wait of review row 106 lets a writeback follow a single line only after 12 cycles; 661 and 311 us before |
| Flush check weaker while records arrive (review row 146) | 4 of 23 flushes of random seed 3 | the testbench cannot tell when the device takes the `Q_CONTROL` write, so a flush may pass on an empty open line of some moment between the request and the poll |
| Other open review rows | rows 27, 50, 58, 100, 101 and 140 | see `doc/design_review.rst`; rows 46, 56 and 57 have no fix possible |
| Assumed device figure | DELAYF tap 25 ps | not confirmed from the device documentation; training passes at 15 to 33 ps in the unit testbench |

Weaknesses found and not mended, none of which a case of this release
shows:

- A data frame whose slot 0 is not valid and whose four slots carry the
  training pattern passes as a training frame while the frame lane itself
  is probed, since the Interface does not say what an invalid slot holds
  (Specification, Tracking).
- The edge clock check of the I/O check proves the structure, not the
  skew: the timing model gives the edge clock trees fixed delays. Bank 2
  reaches the ECLKSYNCB of bank 3 through the neighbour edge clock input
  that the Trellis database describes. A search of the public
  documentation did not find it in the ECP5 High-Speed I/O technical
  note. ECLK0 of both banks depends on nextpnr-ecp5 handing out edge
  clocks in name order (packing fails loudly otherwise).
- A board controller that stops `qspi_sck` inside a transaction, before
  the port's access, holds the CPU off the register bus until the clock
  runs again.
- A status word that arrives while a resend waits for the frame in
  progress acknowledges nothing, so a few acknowledged frames can be sent
  again as duplicates.
- The `0x09` entry of a replay timer whose expiry meets an
  acknowledgement is checked only in the transmit link's unit testbench;
  the top-level models cannot time that cycle.
- The same-queue hold of the command FIFO compares the three newest
  commands, so two commands of one queue three or more apart let its
  records run on until 6 commands.
- The far path charge bounds the lines that records in flight can
  complete at once to 4, but records already taken that wait for a
  refill, in the deferral buffer or as store-outs behind the WF, are not
  charged. `drain_full_store` passes with 110 ns to spare, with up to 7
  such lines inside the device at a grant, and not by the argument of the
  Specification (Far path charge).
- Only far nodes of three records keep the far path charge on, not
  three-slot window lines ahead of far nodes with fewer records.
- Frame credits granted while the far path charge is off, or at its fast
  level, stay with the ASIC when a far record turns the slow level on, so
  the ASIC can hold more than the two frame credits that the Interface
  (Credits) gives while the store works away from its cached tails. Far
  nodes of one or two records are not counted by the fast level, so the
  records of such credits can complete several of them away from the
  tail at once, each with a walk.
- No unit testbench checks the coalescer's timing of `far_slow` (its 255
  cycles, the three-record hold and the count of three-record nodes),
  only the credit unit's use of it (`tb_rx_credit`) and the top-level
  cases. The planted fault `forward_stale_line` of the fast decision is
  caught only by the rate limit of the coalescer unit testbench, since
  the slow path still decides those records correctly.
- No unit testbench checks the new `far_busy` term or the deferral
  buffer's wait for the refills open at a deferral. Only the top-level
  cases check them (`drain_full_store`, which takes 2,451.2 ns without the
  wait, and the drain check of `coal_cex_inorder_takes_entry`).
- The coalescer model found that a record issued just before the re-issue
  of a deferred record of its queue could overtake it (mended before
  release, review row 154). No testbench case shows that overtaking.
- The checker still excuses lines for a fixed 10 us after a transmit
  retrain or a link drop, where the resend it covers may end sooner.
- The coalescer model (`make model`) still describes an advance that
  stops at leaving lines and a last record carried behind its gather. It
  passes, but it was not brought to the claim and the advance over
  leaving lines of review row 157, nor to the decisions one a cycle and
  the fast charge level of rows 160 and 161, so it checks none of them.
- The store engine's store-out job without reads is never sent since row
  157, and an advance right behind an advance of its queue can happen
  only in a teardown, so the skip count worked out after the advance
  ahead is used only there. The planted fault of that count
  (`skip_without_advance`) is not caught by the coalescer unit testbench
  and is listed in `tb/unit/core/plant_misses.txt`, which
  `tb/unit/core/run.sh` reads so that only an unlisted miss fails it.
- The planted fault `lost_hole_index` is no longer planted, on the
  argument of the Line coalescer (Verification) that it cannot change an
  output of this design, which the testbench supports only by its 1,536
  merges. An item of a waiting place's own queue that passes a place
  holding a moved index is not caught by any unit case.
- `leaving_line_index_order` passed on an earlier copy of the design
  whose advance also skipped leaving lines, which the coalescer unit
  testbench failed with written indices ahead of their entries, because
  the line images still reached host memory before their writebacks in
  those runs. The writeback check of the checker is shown to fail only on
  edited logs of the case.

The full lists of covered and uncovered review findings are in
`doc/design_review.rst`.

## Release 1.3

Release 1.3 is commit a6264a2 of this repository, for the LFE5U-85F-8BG554
(grade 8). It was checked by `make release` from a fresh clone
(`runs/release_a6264a2.rst`), whose logs pass with every miss listed once
the lists are those after a6264a2. Release 1.2 (ce53f54,
`runs/release_ce53f54.rst`) is the design before the mend of review row
157, release 1.1 (3af1598, `runs/release_3af1598.rst`) the design before
the three mends of rows 154 to 156, and release 1.0 (d904978) the design
before the six of release 1.1. The design of main after a6264a2 (see
Status) is not a release, so the figures of a6264a2 are in
`runs/release_a6264a2.rst`.

### Rebuilding the bitstream and firmware

On Debian 13 with the tools named under Build and test on the PATH, from
a clean checkout:

    git clone <repository> ebony-cqe && cd ebony-cqe && git checkout a6264a2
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
