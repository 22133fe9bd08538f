# Top-level testbench runs
ROOT    := ..
BUILD   := $(ROOT)/build/tb
RTL     := $(sort $(wildcard $(ROOT)/rtl/*/*.v))
MODELS  := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
TB      := tb_pkg.sv tb_delay_line.sv asic_model.sv hb_model.sv qspi_model.sv loop_monitor.sv tb_top.sv
STANDIN := selfcheck/cqe_standin.sv

CASES   := $(sort $(wildcard $(ROOT)/tests/cases/*.case))
FULL    := $(sort $(wildcard $(ROOT)/tests/cases/full/*.case))
CHECKS  := $(sort $(wildcard $(ROOT)/tests/cases/models/*.case))
FOUR_STATE_CHECKS := $(ROOT)/tests/cases/models/model_fault_unknown.case
TWO_STATE_CHECKS  := $(filter-out $(FOUR_STATE_CHECKS),$(CHECKS))
CASE    ?= one_queue_in_order
ICARUS_CASES ?= one_queue_in_order credit_restart teardown_partial
JOBS    ?= 6
WALL    ?= 900

# Firmware image, read by the simulation at run time
FIRMWARE_HEX := $(abspath $(ROOT)/build/fw/firmware.hex)

# Reset requests that the testbench forces to reset one domain alone
DEFINES ?= -DTB_CORE_RESET=dut.cpu_core_reset -DTB_CTRL_RESET=dut.cpu_ctrl_reset \
           -DTB_HB_RESET=dut.tx.hb_reset.rst_in -DTB_CTRL_RESET_OUT=dut.ctrl_rst \
           -DTB_CORE_RESET_OUT=dut.core_rst -DTB_RECORD_READY=dut.rec_ready \
           -DTB_LINES_THREE=dut.lines_three -DTB_FILLED_SLOTS=dut.filled_slots \
           -DTB_LATER_SPLIT=dut.later_split -DTB_FAR_THREE=dut.core.far_three -DTB_FIRMWARE='"$(FIRMWARE_HEX)"' \
           -DTB_BUS=dut.ctrl -DTB_CPU_RESET_OUT=dut.cpu_rst \
           -DTB_IMAGE_COUNT=dut.core.output_fifo.image_count \
           -DTB_CREDIT_UNIT=dut.rx.credit -DTB_RECEIVE_LINK=dut.rx -DTB_PIPE=dut.core.pipe

VERILATOR := verilator --binary --timing -j 3 -Wno-fatal --timescale 1ps/1ps \
             --top-module tb_top -Wno-lint -Wno-style
RUN       := python3 run_case.py
STAMP     := python3 $(ROOT)/flow/stamp.py

.PHONY: ci lint firmware short cpu-cases fw-check full models selftest verilator icarus coverage netlist \
        ram-check random random-faults summary clean
.DEFAULT_GOAL := ci

ci: firmware
	@mkdir -p $(BUILD)/lint
	@$(MAKE) --no-print-directory lint | tee $(BUILD)/lint/out.txt; grep -E "^(PASS|FAIL)" $(BUILD)/lint/out.txt > $(BUILD)/lint/result
	@status=0; \
	$(MAKE) --no-print-directory selftest || status=1; \
	$(MAKE) --no-print-directory models > $(BUILD)/models.out 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)" $(BUILD)/models.out || true; \
	$(MAKE) --no-print-directory $(BUILD)/verilator/obj/Vtb_top || status=1; \
	$(MAKE) --no-print-directory -j$(JOBS) short || status=1; \
	$(MAKE) --no-print-directory random-faults || status=1; \
	$(MAKE) --no-print-directory cpu-cases || status=1; \
	$(MAKE) --no-print-directory fw-check || status=1; \
	for name in $(ICARUS_CASES); do \
	  $(MAKE) --no-print-directory icarus CASE=$$name QUIET=--quiet OUT=$(BUILD)/icarus || status=1; \
	done; \
	$(MAKE) --no-print-directory summary RESULTS="$(BUILD)/lint/result $(BUILD)/selftest/result \
	  $(patsubst $(ROOT)/tests/cases/models/%.case,$(BUILD)/models/%/result,$(CHECKS)) \
	  $(patsubst $(ROOT)/tests/cases/%.case,$(BUILD)/verilator/%/result,$(CASES)) \
	  $(BUILD)/random_faults/result \
	  $(patsubst $(ROOT)/tests/cases/cpu/%.case,$(BUILD)/cpu/%/result,$(CPU_CASES)) \
	  $(BUILD)/fw_check/result \
	  $(patsubst %,$(BUILD)/icarus/%/result,$(ICARUS_CASES))"

# Lint of the testbench sources. Blocking assignments and run-time delays in
# timed processes, and initialised variables that processes update, are how a
# behavioural model is written, so those three warnings are waived.
lint:
	@echo "RUN testbench lint"
	@verilator --lint-only -Wall --timing -Wno-BLKSEQ -Wno-ZERODLY -Wno-PROCASSINIT --top-module tb_top \
	  -DDUT_MODULE=cqe_standin tb_pkg.sv $(STANDIN) $(filter-out tb_pkg.sv,$(TB)) \
	  && echo "PASS testbench_lint" || echo "FAIL testbench_lint: verilator warnings above"

firmware:
	@$(MAKE) --no-print-directory -C $(ROOT)/fw

$(FIRMWARE_HEX): $(wildcard $(ROOT)/fw/*)
	@$(MAKE) --no-print-directory -C $(ROOT)/fw

# Reference model self-test
selftest:
	@mkdir -p $(BUILD)/selftest
	@echo "RUN reference model self-test"
	@python3 refmodel/selftest.py > $(BUILD)/selftest/out.txt 2>&1; status=$$?; \
	cat $(BUILD)/selftest/out.txt; \
	if [ $$status -eq 0 ]; then echo "PASS refmodel_selftest" > $(BUILD)/selftest/result; \
	else echo "FAIL refmodel_selftest: see $(BUILD)/selftest/out.txt" > $(BUILD)/selftest/result; fi; \
	cat $(BUILD)/selftest/result

# Simulator builds. A build is redone whenever the content of its sources,
# its defines or the simulator version differ from those of the binary, and
# the stamp beside the binary names them, so that every result can be traced
# to the sources that made it. Time stamps alone let a case run on a binary
# built from other sources.
$(BUILD)/verilator/obj/Vtb_top: FORCE
	@mkdir -p $(BUILD)/verilator
	@$(STAMP) check $@.sha "$(VERILATOR) $(DEFINES) $$(verilator --version)" $(MODELS) $(RTL) $(TB) $(FIRMWARE_HEX) -- $@ > /dev/null || { \
	  echo "BUILD verilator testbench on $(words $(RTL)) design files"; rm -f $@.sha; \
	  $(VERILATOR) $(DEFINES) --Mdir $(BUILD)/verilator/obj $(MODELS) $(RTL) $(TB) \
	    > $(BUILD)/verilator/build.log 2>&1 || { tail -40 $(BUILD)/verilator/build.log; \
	    echo "FAIL verilator build: see $(BUILD)/verilator/build.log"; exit 1; }; \
	  $(STAMP) write $@.sha "$(VERILATOR) $(DEFINES) $$(verilator --version)" $(MODELS) $(RTL) $(TB) $(FIRMWARE_HEX); }
	@echo "  verilator testbench stamp $$(cut -c1-12 $@.sha)"

# The RV32I test program in place of the firmware, on a build of its own,
# for the cases in tests/cases/cpu
SELFTEST_HEX     := $(abspath $(ROOT)/build/fw/rv32i_selftest.hex)
SELFTEST_DEFINES := $(filter-out -DTB_FIRMWARE=%,$(DEFINES)) -DTB_FIRMWARE='"$(SELFTEST_HEX)"' -DTB_TEST_PROGRAM
CPU_CASES        := $(sort $(wildcard $(ROOT)/tests/cases/cpu/*.case))

$(BUILD)/cpu/obj/Vtb_top: FORCE
	@mkdir -p $(BUILD)/cpu
	@$(STAMP) check $@.sha "$(VERILATOR) $(SELFTEST_DEFINES) $$(verilator --version)" $(MODELS) $(RTL) $(TB) $(SELFTEST_HEX) -- $@ > /dev/null || { \
	  echo "BUILD verilator testbench with the RV32I test program"; rm -f $@.sha; \
	  $(VERILATOR) $(SELFTEST_DEFINES) --Mdir $(BUILD)/cpu/obj $(MODELS) $(RTL) $(TB) \
	    > $(BUILD)/cpu/build.log 2>&1 || { tail -40 $(BUILD)/cpu/build.log; \
	    echo "FAIL verilator build with the test program: see $(BUILD)/cpu/build.log"; exit 1; }; \
	  $(STAMP) write $@.sha "$(VERILATOR) $(SELFTEST_DEFINES) $$(verilator --version)" $(MODELS) $(RTL) $(TB) $(SELFTEST_HEX); }
	@echo "  verilator testbench stamp $$(cut -c1-12 $@.sha)"

cpu-cases: firmware $(BUILD)/cpu/obj/Vtb_top
	@for file in $(CPU_CASES); do \
	  $(RUN) $$file --sim verilator --binary $(BUILD)/cpu/obj/Vtb_top --out $(BUILD)/cpu --wall $(WALL) --quiet; \
	done

# The test program on the instruction set simulator, clean and with its
# planted faults
fw-check: firmware
	@mkdir -p $(BUILD)/fw_check
	@$(MAKE) --no-print-directory -C $(ROOT)/fw/test check > $(BUILD)/fw_check/out.txt 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) rv32i_sim: [0-9]+ phases|^[0-9]+ planted|^FAIL" $(BUILD)/fw_check/out.txt; \
	if [ $$status -eq 0 ]; then echo "PASS fw_check" > $(BUILD)/fw_check/result; \
	else echo "FAIL fw_check: see $(BUILD)/fw_check/out.txt" > $(BUILD)/fw_check/result; fi; \
	cat $(BUILD)/fw_check/result

$(BUILD)/icarus/tb.vvp: FORCE
	@mkdir -p $(BUILD)/icarus
	@$(STAMP) check $@.sha "iverilog -g2012 $(DEFINES) $$(iverilog -V 2>&1 | head -1)" $(MODELS) $(RTL) $(TB) $(FIRMWARE_HEX) -- $@ > /dev/null || { \
	  echo "BUILD icarus testbench on $(words $(RTL)) design files"; rm -f $@.sha; \
	  iverilog -g2012 $(DEFINES) -s tb_top -o $@ $(MODELS) $(RTL) $(TB) \
	    > $(BUILD)/icarus/build.log 2>&1 || { tail -40 $(BUILD)/icarus/build.log; \
	    echo "FAIL icarus build: see $(BUILD)/icarus/build.log"; exit 1; }; \
	  $(STAMP) write $@.sha "iverilog -g2012 $(DEFINES) $$(iverilog -V 2>&1 | head -1)" $(MODELS) $(RTL) $(TB) $(FIRMWARE_HEX); }

$(BUILD)/standin/obj/Vtb_top: $(TB) $(STANDIN) Makefile
	@mkdir -p $(BUILD)/standin
	@echo "BUILD verilator testbench on the behavioural stand-in"
	@$(VERILATOR) -DDUT_MODULE=cqe_standin --Mdir $(BUILD)/standin/obj $(STANDIN) $(TB) \
	  > $(BUILD)/standin/build.log 2>&1 || { tail -40 $(BUILD)/standin/build.log; \
	  echo "FAIL stand-in build: see $(BUILD)/standin/build.log"; exit 1; }

$(BUILD)/standin/tb.vvp: $(TB) $(STANDIN) Makefile
	@mkdir -p $(BUILD)/standin
	@echo "BUILD icarus testbench on the behavioural stand-in"
	@iverilog -g2012 -DDUT_MODULE=cqe_standin -s tb_top -o $@ tb_pkg.sv $(STANDIN) $(filter-out tb_pkg.sv,$(TB)) \
	  > $(BUILD)/standin/icarus.log 2>&1 || { tail -40 $(BUILD)/standin/icarus.log; \
	  echo "FAIL stand-in icarus build: see $(BUILD)/standin/icarus.log"; exit 1; }

# Short cases on Verilator, in parallel, on a binary built beforehand
short: firmware $(patsubst $(ROOT)/tests/cases/%.case,$(BUILD)/verilator/%/result,$(CASES))

$(BUILD)/verilator/%/result: $(ROOT)/tests/cases/%.case $(BUILD)/verilator/obj/Vtb_top FORCE
	@$(RUN) $< --sim verilator --binary $(BUILD)/verilator/obj/Vtb_top --out $(BUILD)/verilator \
	  --wall $(WALL) --quiet > $(BUILD)/verilator/$*.out 2>&1; \
	grep -E "^(RUN|PASS|FAIL)|figure" $(BUILD)/verilator/$*.out || echo "FAIL $*: no verdict"

FORCE:

# Planted faults in the log of a short random run, each of which the
# checker must report on top of what it finds in the clean log
RANDOM_SHORT := random_short_near_seed_9

random-faults:
	@mkdir -p $(BUILD)/random_faults
	@echo "RUN planted faults in the log of $(RANDOM_SHORT)"
	@python3 refmodel/plant_faults.py $(BUILD)/verilator/$(RANDOM_SHORT) > $(BUILD)/random_faults/out.txt 2>&1; \
	status=$$?; cat $(BUILD)/random_faults/out.txt; \
	if [ $$status -eq 0 ]; then echo "PASS random_faults" > $(BUILD)/random_faults/result; \
	else echo "FAIL random_faults: see $(BUILD)/random_faults/out.txt" > $(BUILD)/random_faults/result; fi; \
	cat $(BUILD)/random_faults/result

# One random seed with its progress shown, over US microseconds of
# planned traffic
SEED ?= 1
US   ?= 1000

random: firmware $(BUILD)/verilator/obj/Vtb_top
	@mkdir -p $(BUILD)/random
	@printf 'random %d %d\n' $(SEED) $(US) > $(BUILD)/random/random_seed_$(SEED).case
	@$(RUN) $(BUILD)/random/random_seed_$(SEED).case --sim verilator --binary $(BUILD)/verilator/obj/Vtb_top \
	  --out $(BUILD)/random --full --wall 20000 $(QUIET)

# One case with its progress shown
OUT   ?= $(BUILD)/single
QUIET ?=

verilator: firmware $(BUILD)/verilator/obj/Vtb_top
	@$(RUN) $(ROOT)/tests/cases/$(CASE).case --sim verilator --binary $(BUILD)/verilator/obj/Vtb_top --out $(OUT) --wall $(WALL) $(QUIET)

icarus: firmware $(BUILD)/icarus/tb.vvp
	@$(RUN) $(ROOT)/tests/cases/$(CASE).case --sim icarus --binary $(BUILD)/icarus/tb.vvp --out $(OUT) --wall 3000 $(QUIET)

# Full-length runs, outside CI
full: firmware $(BUILD)/verilator/obj/Vtb_top
	-@$(MAKE) --no-print-directory -j$(JOBS) \
	  $(patsubst $(ROOT)/tests/cases/full/%.case,$(BUILD)/full/%/result,$(FULL))
	@$(MAKE) --no-print-directory summary \
	  RESULTS="$(patsubst $(ROOT)/tests/cases/full/%.case,$(BUILD)/full/%/result,$(FULL))"

$(BUILD)/full/%/result: $(ROOT)/tests/cases/full/%.case $(BUILD)/verilator/obj/Vtb_top FORCE
	@mkdir -p $(BUILD)/full
	@$(RUN) $< --sim verilator --binary $(BUILD)/verilator/obj/Vtb_top --out $(BUILD)/full --full \
	  --wall 20000 --quiet > $(BUILD)/full/$*.out 2>&1; \
	grep -E "^(RUN|PASS|FAIL)|figure|note:" $(BUILD)/full/$*.out || echo "FAIL $*: no verdict"

# Smoke test on the synthesized netlist, with the ECP5 cell models of the
# installed yosys
NETLIST := $(BUILD)/netlist
CELLS   := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_sim.v
SMOKE   ?= register_reset_values one_queue_in_order
CELL_MODELS := netlist/tbuf.v netlist/dp16kd.v

# Only the defines that read a top-level wire that synthesis keeps by name
# apply to the netlist, see README.rst
space := $(subst ,, )
NETLIST_DEFINES := $(filter -DTB_CORE_RESET_OUT=% -DTB_CTRL_RESET_OUT=%,$(DEFINES))
DEFINE_NAMES := $(subst $(space),|,$(strip $(foreach define,$(DEFINES),$(firstword $(subst =, ,$(patsubst -D%,%,$(define)))))))
PROBES  := $(patsubst dut.%,%,$(foreach define,$(NETLIST_DEFINES),$(lastword $(subst =, ,$(define)))))

$(NETLIST)/ebony_cqe_net.v: $(RTL) $(ROOT)/flow/synth.tcl $(FIRMWARE_HEX)
	@mkdir -p $(NETLIST)
	@if grep -lE "\`(ifdef|ifndef|elsif)[[:space:]]+($(DEFINE_NAMES))\b" $(RTL); then \
	  echo "FAIL netlist synthesis: the design sources above test a testbench define, so synthesis needs it"; exit 1; fi
	@echo "SYNTH yosys synth_ecp5 of the design for the netlist smoke test"
	@cd $(ROOT) && TOP=ebony_cqe JSON=$(abspath $(NETLIST))/ebony_cqe.json STAT=$(abspath $(NETLIST))/stat.txt \
	  yosys -q -l $(abspath $(NETLIST))/synth.log -c flow/synth.tcl > /dev/null || \
	  { echo "FAIL netlist synthesis: see $(NETLIST)/synth.log"; exit 1; }
	@yosys -q -p "read_json $(NETLIST)/ebony_cqe.json; write_verilog -noattr $@.tmp"
	@for probe in $(PROBES); do grep -qE "^  wire (\[[0-9]+:0\] )?$$probe;" $@.tmp || \
	  { echo "FAIL netlist synthesis: probe wire $$probe not in the netlist"; exit 1; }; done
	@mv $@.tmp $@

# The installed cell library declares DP16KD without a body, so every block
# RAM would read zero. Drop that declaration and use the model in netlist/.
$(NETLIST)/cells_sim.v: $(CELLS) Makefile
	@test -f $(CELLS) || { echo "FAIL netlist build: no ECP5 cell models at $(CELLS)"; exit 1; }
	@mkdir -p $(NETLIST)
	@awk '/^\(\*.*\*\)$$/ { held = $$0; next } \
	  /^module DP16KD\(/ { skip = 1; held = "" } \
	  held != "" { print held; held = "" } \
	  !skip { print } /^endmodule/ { skip = 0 }' $(CELLS) > $@
	@test $$(grep -c "^module DP16KD(" $(CELLS)) -eq 1 && test $$(grep -c "^module DP16KD" $@) -eq 0 || \
	  { rm -f $@; echo "FAIL netlist build: DP16KD not found once in $(CELLS)"; exit 1; }

# Compile the netlist model at -O1, since gcc took over an hour at the
# default -Os on one of its flat classes and 6 minutes at -O1
NETLIST_OPT := -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

$(NETLIST)/obj/Vtb_top: $(NETLIST)/ebony_cqe_net.v $(NETLIST)/cells_sim.v $(TB) $(CELL_MODELS) Makefile
	@echo "BUILD verilator testbench on the synthesized netlist"
	@echo "  defines: $(NETLIST_DEFINES)"
	@$(VERILATOR) $(NETLIST_OPT) $(NETLIST_DEFINES) --Mdir $(NETLIST)/obj -I$(dir $(CELLS)) $(MODELS) $(NETLIST)/cells_sim.v $(CELL_MODELS) $< $(TB) \
	  > $(NETLIST)/build.log 2>&1 || { tail -40 $(NETLIST)/build.log; \
	  echo "FAIL netlist build: see $(NETLIST)/build.log"; exit 1; }

# Check the block RAM model on the RAM shapes of the design, synthesized
# alone, against the same RAMs in RTL
RAM_CHECK   := $(NETLIST)/ram_check
RAM_SOURCES := netlist/ram_check.v $(ROOT)/rtl/core/core_ram.v $(ROOT)/rtl/core/core_ram_rw.v
RAM_BUILD   := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
               --top-module ram_check_tb

$(RAM_CHECK)/ram_check_net.v: $(RAM_SOURCES)
	@mkdir -p $(RAM_CHECK)
	@echo "SYNTH yosys synth_ecp5 of the block RAM shapes"
	@yosys -q -l $(RAM_CHECK)/synth.log -p "read_verilog $(RAM_SOURCES); synth_ecp5 -top ram_check -nowidelut; \
	  write_verilog -noattr $@" > /dev/null || { echo "FAIL ram_check synthesis: see $(RAM_CHECK)/synth.log"; exit 1; }

$(RAM_CHECK)/rtl/Vram_check_tb: $(RAM_SOURCES) netlist/ram_check_tb.sv
	@mkdir -p $(RAM_CHECK)
	@$(RAM_BUILD) --Mdir $(RAM_CHECK)/rtl $(RAM_SOURCES) netlist/ram_check_tb.sv > $(RAM_CHECK)/rtl.log 2>&1 || \
	  { echo "FAIL ram_check build: see $(RAM_CHECK)/rtl.log"; exit 1; }

$(RAM_CHECK)/net/Vram_check_tb: $(RAM_CHECK)/ram_check_net.v $(NETLIST)/cells_sim.v netlist/dp16kd.v netlist/ram_check_tb.sv
	@$(RAM_BUILD) --Mdir $(RAM_CHECK)/net -I$(dir $(CELLS)) $(NETLIST)/cells_sim.v netlist/dp16kd.v $< \
	  netlist/ram_check_tb.sv > $(RAM_CHECK)/net.log 2>&1 || { echo "FAIL ram_check build: see $(RAM_CHECK)/net.log"; exit 1; }

ram-check: $(RAM_CHECK)/rtl/Vram_check_tb $(RAM_CHECK)/net/Vram_check_tb
	@echo "RUN ram_check on the RTL and on the netlist"
	@$(RAM_CHECK)/rtl/Vram_check_tb | grep -v "^-" > $(RAM_CHECK)/rtl.out; \
	$(RAM_CHECK)/net/Vram_check_tb | grep -v "^-" > $(RAM_CHECK)/net.out; \
	shapes=$$(grep -o "DATA_WIDTH_[AB](32'd[0-9]*)" $(RAM_CHECK)/ram_check_net.v | sed "s/.*'d//; s/)//" | \
	  paste -d/ - - | sort -u | paste -sd" " -); \
	echo "  block RAM port widths in the netlist: $$shapes"; \
	if [ $$(wc -l < $(RAM_CHECK)/rtl.out) -ne 20000 ]; then echo "FAIL ram_check: the RTL run stopped early"; \
	elif [ "$$shapes" != "18/18 36/36 9/18 9/9" ]; then echo "FAIL ram_check: the netlist lacks a RAM shape"; \
	elif cmp -s $(RAM_CHECK)/rtl.out $(RAM_CHECK)/net.out; then echo "PASS ram_check"; \
	else echo "FAIL ram_check: netlist reads differ, first at output $$(cmp $(RAM_CHECK)/rtl.out $(RAM_CHECK)/net.out \
	  | grep -o "line [0-9]*")"; fi > $(RAM_CHECK)/result; cat $(RAM_CHECK)/result

netlist: $(NETLIST)/obj/Vtb_top
	-@$(MAKE) --no-print-directory ram-check
	-@for name in $(SMOKE); do \
	  $(RUN) $(ROOT)/tests/cases/$$name.case --sim verilator --binary $< --out $(NETLIST) --wall 3000 --quiet; \
	done
	@$(MAKE) --no-print-directory summary RESULTS="$(RAM_CHECK)/result $(patsubst %,$(NETLIST)/%/result,$(SMOKE))"

# Line coverage of the design over the short cases
$(BUILD)/coverage/obj/Vtb_top: FORCE
	@mkdir -p $(BUILD)/coverage
	@$(STAMP) check $@.sha "$(VERILATOR) $(DEFINES) --coverage-line $$(verilator --version)" $(MODELS) $(RTL) $(TB) $(FIRMWARE_HEX) -- $@ > /dev/null || { \
	  echo "BUILD verilator testbench with line coverage"; rm -f $@.sha; \
	  $(VERILATOR) $(DEFINES) --coverage-line --Mdir $(BUILD)/coverage/obj $(MODELS) $(RTL) $(TB) \
	    > $(BUILD)/coverage/build.log 2>&1 || { tail -40 $(BUILD)/coverage/build.log; \
	    echo "FAIL coverage build: see $(BUILD)/coverage/build.log"; exit 1; }; \
	  $(STAMP) write $@.sha "$(VERILATOR) $(DEFINES) --coverage-line $$(verilator --version)" $(MODELS) $(RTL) $(TB) $(FIRMWARE_HEX); }

coverage: firmware $(BUILD)/coverage/obj/Vtb_top
	@rm -f $(BUILD)/coverage/*.dat
	-@$(MAKE) --no-print-directory -j$(JOBS) \
	  $(patsubst $(ROOT)/tests/cases/%.case,$(BUILD)/coverage/%/result,$(CASES))
	@verilator_coverage --write-info $(BUILD)/coverage/merged.info $(BUILD)/coverage/*.dat
	@python3 coverage.py $(BUILD)/coverage/merged.info

$(BUILD)/coverage/%/result: $(ROOT)/tests/cases/%.case $(BUILD)/coverage/obj/Vtb_top FORCE
	@$(RUN) $< --sim verilator --binary $(BUILD)/coverage/obj/Vtb_top --out $(BUILD)/coverage \
	  --wall $(WALL) --quiet --plusarg +verilator+coverage+file+$(abspath $(BUILD))/coverage/$*.dat \
	  > $(BUILD)/coverage/$*.out 2>&1; grep -E "^(PASS|FAIL)" $(BUILD)/coverage/$*.out || echo "FAIL $*: no verdict"

# Testbench models against the stand-in, with planted faults
models: $(BUILD)/standin/obj/Vtb_top $(BUILD)/standin/tb.vvp
	-@for file in $(TWO_STATE_CHECKS); do \
	  $(RUN) $$file --sim verilator --binary $(BUILD)/standin/obj/Vtb_top --out $(BUILD)/models \
	    --wall 600 --quiet || true; \
	done
	-@for file in $(FOUR_STATE_CHECKS); do \
	  $(RUN) $$file --sim icarus --binary $(BUILD)/standin/tb.vvp --out $(BUILD)/models \
	    --wall 600 --quiet || true; \
	done
	@$(MAKE) --no-print-directory summary \
	  RESULTS="$(patsubst $(ROOT)/tests/cases/models/%.case,$(BUILD)/models/%/result,$(CHECKS))"

# A failure whose case is in known_misses.txt is counted and shown with its
# listed cause, and only an unlisted failure makes the run fail
# A listed case counts as a known miss only while its first failure is a
# figure bound, which the checker tests after every other check
FIGURE_MISS := ^FAIL [^:]+: (worst line latency [0-9.]+ ns over|input rate [0-9.]+ M/s below|[a-z_]+ is [0-9.]+, expected at least)

summary:
	@passed=0; failed=0; unlisted=0; \
	for file in $(RESULTS); do \
	  name=$$(basename $$(dirname $$file)); \
	  if [ -f $$file ] && grep -q "^PASS" $$file; then passed=$$((passed + 1)); \
	    if grep -q "^$$name	" known_misses.txt; then echo "NOTE $$name passes and is still listed in known_misses.txt"; fi; \
	  else failed=$$((failed + 1)); \
	    if [ -f $$file ]; then cat $$file; else echo "FAIL $$file: no result"; fi; \
	    if ! grep -q "^$$name	" known_misses.txt; then unlisted=$$((unlisted + 1)); \
	    elif [ -f $$file ] && grep -qE "$(FIGURE_MISS)" $$file; then \
	      echo "  known miss: $$(grep "^$$name	" known_misses.txt | cut -f2)"; \
	    else unlisted=$$((unlisted + 1)); \
	      echo "  listed in known_misses.txt for its figures, but fails another check"; fi; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	echo "summary: $$((failed - unlisted)) failures are known misses, $$unlisted are not"; [ $$unlisted -eq 0 ]

clean:
	rm -rf $(BUILD)
