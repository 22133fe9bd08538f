# Transmit link and write scheduler unit checks

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/tx
COMMON := $(ROOT)/rtl/common
ECP5   := $(ROOT)/sim/ecp5

TX_RTL := $(wildcard $(ROOT)/rtl/tx/*.v)
SCHED_RTL := $(ROOT)/rtl/sched/write_scheduler.v
COMMON_RTL := $(COMMON)/bit_sync.v $(COMMON)/gray_sync.v $(COMMON)/reset_sync.v
TX_SYNTH := $(COMMON_RTL) $(filter-out %/tx_phy.v,$(TX_RTL))

PLANTS_TX    := wirebit prbs content credit close drain latency backtoback latefill hbreset pending loadcopy lookahead logstart ackhold
PLANTS_SCHED := order share wbvalue unknown uncounted overcount tableread countready messageready gapfill

.PHONY: all lint sim sim-tx sim-sched plants synth timing clean

all: lint sim plants

$(BUILD):
	mkdir -p $@

lint:
	@echo "lint: write_scheduler"
	verilator --lint-only -Wall $(SCHED_RTL)
	@echo "lint: tx_link"
	verilator --lint-only -Wall --timescale 1ps/1ps -I$(COMMON) -I$(ROOT)/rtl/tx -y $(ECP5) \
		--top-module tx_link $(ROOT)/rtl/tx/tx_link.v

$(BUILD)/tb_tx_link.vvp: tb_tx_link.sv $(TX_RTL) | $(BUILD)
	iverilog -g2012 -o $@ -y $(COMMON) -y $(ROOT)/rtl/tx -y $(ECP5) tb_tx_link.sv

$(BUILD)/tb_write_scheduler.vvp: tb_write_scheduler.sv $(SCHED_RTL) | $(BUILD)
	iverilog -g2012 -o $@ $(SCHED_RTL) tb_write_scheduler.sv

sim: sim-sched sim-tx

sim-tx: $(BUILD)/tb_tx_link.vvp
	@echo "sim: tb_tx_link"
	vvp -n $< | tee $(BUILD)/tb_tx_link.log
	grep -q "^PASS tb_tx_link" $(BUILD)/tb_tx_link.log

sim-sched: $(BUILD)/tb_write_scheduler.vvp
	@echo "sim: tb_write_scheduler"
	vvp -n $< | tee $(BUILD)/tb_write_scheduler.log
	grep -q "^PASS tb_write_scheduler" $(BUILD)/tb_write_scheduler.log

# Each planted fault must make its testbench fail. Every plant is its own
# target, so make -j runs them at once, and a log is kept only when caught.
PLANT_LOGS := $(PLANTS_SCHED:%=$(BUILD)/plant_sched_%.log) $(PLANTS_TX:%=$(BUILD)/plant_tx_%.log)

plants: $(PLANT_LOGS)
	@echo "plants: every planted fault was caught"

$(BUILD)/plant_sched_%.log: $(BUILD)/tb_write_scheduler.vvp
	@echo "plant: tb_write_scheduler +plant=$*"
	@vvp -n $< +plant=$* > $@.run; grep -m1 "ERROR" $@.run; \
		grep -q "^FAIL tb_write_scheduler" $@.run || { echo "plant $* was not caught"; exit 1; }
	@mv $@.run $@

$(BUILD)/plant_tx_%.log: $(BUILD)/tb_tx_link.vvp
	@echo "plant: tb_tx_link +plant=$*"
	@vvp -n $< +plant=$* > $@.run; grep -m1 "ERROR" $@.run; \
		grep -q "^FAIL tb_tx_link" $@.run || { echo "plant $* was not caught"; exit 1; }
	@mv $@.run $@

# Synthesis of each unit; the link uses a stand-in for its output cells
synth: | $(BUILD)
	@echo "synth: write_scheduler"
	yosys -q -l $(BUILD)/synth_sched.log -p "read_verilog $(SCHED_RTL); \
		synth_ecp5 -top write_scheduler -json $(BUILD)/sched.json; tee -o $(BUILD)/synth_sched.txt stat"
	@echo "synth: tx_link with its output cells"
	yosys -q -l $(BUILD)/synth_tx.log -p "read_verilog $(COMMON_RTL) $(TX_RTL); \
		synth_ecp5 -top tx_link; tee -o $(BUILD)/synth_tx.txt stat"
	@echo "synth: tx_link for out-of-context timing"
	yosys -q -l $(BUILD)/synth_tx_ooc.log -p "read_verilog $(TX_SYNTH) ooc_tx_phy.v; \
		synth_ecp5 -top tx_link -json $(BUILD)/tx_ooc.json"
	@grep -E "LUT4|DP16KD|DPR16X4|TRELLIS_FF|CCU2C" $(BUILD)/synth_sched.txt $(BUILD)/synth_tx.txt

# Out of context, nextpnr removes the buffers of the ports, so the ports take
# no pin and no LPF is given. The clocks are constrained from a Python
# script instead, and the run fails if nextpnr times a clock that the script
# does not constrain. Placement estimates may miss on the way, so only the
# routed figures count, and nextpnr reports a routed miss as an error while
# still ending normally.
SPEED    ?= 8
CORE_MHZ ?= 100
TX_MHZ   ?= 167
HB_MHZ   ?= 50
OOC      := --85k --package CABGA554 --speed $(SPEED) --out-of-context --seed 1
timing: synth
	@echo "timing: write_scheduler, speed grade $(SPEED)"
	printf 'ctx.addClock("core_clk", $(CORE_MHZ))\n' > $(BUILD)/sched_clocks.py
	-nextpnr-ecp5 $(OOC) --json $(BUILD)/sched.json --pre-pack $(BUILD)/sched_clocks.py > $(BUILD)/pnr_sched_$(SPEED).log 2>&1
	@echo "timing: tx_link, speed grade $(SPEED)"
	printf 'ctx.addClock("core_clk", $(CORE_MHZ))\nctx.addClock("tx_eclk_pll", $(TX_MHZ))\nctx.addClock("hb_stat_clk", $(HB_MHZ))\n' \
		> $(BUILD)/tx_clocks.py
	-nextpnr-ecp5 $(OOC) --json $(BUILD)/tx_ooc.json --pre-pack $(BUILD)/tx_clocks.py > $(BUILD)/pnr_tx_$(SPEED).log 2>&1
	@grep "Max frequency" $(BUILD)/pnr_sched_$(SPEED).log | tail -1
	@grep "Max frequency" $(BUILD)/pnr_tx_$(SPEED).log | tail -3
	@grep -q "Program finished normally" $(BUILD)/pnr_sched_$(SPEED).log
	@grep -q "Program finished normally" $(BUILD)/pnr_tx_$(SPEED).log
	@! grep "^ERROR" $(BUILD)/pnr_sched_$(SPEED).log $(BUILD)/pnr_tx_$(SPEED).log

# Check that every timed clock has its own constraint
	@for unit in sched tx; do \
		log=$(BUILD)/pnr_$${unit}_$(SPEED).log; \
		clocks=$$(grep -o "Max frequency for clock *'[^']*'" $$log | sed "s/.*'\(.*\)'/\1/" | sort -u); \
		[ -n "$$clocks" ] || { echo "timing: $$unit reports no clock"; exit 1; }; \
		for clock in $$clocks; do \
			grep -q "constraining clock net '$$clock'" $$log || \
				{ echo "timing: clock $$clock of $$unit has no constraint"; exit 1; }; \
		done; \
		echo "timing: $$unit clocks constrained:" $$clocks; \
	done
	@echo "timing: both units meet their targets at speed grade $(SPEED)"

clean:
	rm -rf $(BUILD)
