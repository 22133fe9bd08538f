# ebony-cqe build and check targets
TOP    := ebony_cqe
RTL    := $(sort $(wildcard rtl/*/*.v))
MODELS := $(sort $(wildcard sim/ecp5/*.v))
LPF    := constraints/ebony_cqe.lpf
FLOW   := build/flow
STAMP  := python3 flow/stamp.py

SPEED  ?= 8
SEED   ?= 1
OOC_SEED ?= 1
PLACER := static
ROUTER := router2
THREADS ?= 1
DEVICE := --85k --package CABGA554 --speed $(SPEED)
CLOCKS := --clock core_clk:75 --clock ctrl_clk:50 --clock rx_clk:125 --clock tx_clk:125

FIRMWARE := build/fw/firmware.hex

.PHONY: ci fw lint tb ctrl-tb cpu-tb intr-tb units unit-core unit-rx unit-tx pins pins-doc synth resources pack pnr pnr-seeds bit ooc model mutants release clean

# Every stage runs, even after a failure, and each is counted. The
# testbench, the unit suites, the small testbenches and synthesis run side
# by side, and the planted faults follow synthesis in its lane.
ci:
	@bash flow/ci_stages.sh "fw lint" "tb & units & ctrl-tb cpu-tb intr-tb & pins synth pack mutants"

$(FLOW):
	@mkdir -p $(FLOW)

# Firmware and test program images for the control CPU
fw:
	$(MAKE) --no-print-directory -C fw

# Lint and compile
lint: | $(FLOW)
	@test -n "$(MODELS)" || { echo "lint: no ECP5 models in sim/ecp5"; exit 1; }
	@echo "lint: verilator on $(words $(RTL)) design and $(words $(MODELS)) model files"
	verilator --lint-only -Wall --timing --top-module $(TOP) $(MODELS) $(RTL)
	@echo "lint: icarus compile"
	iverilog -g2012 -o $(FLOW)/lint.vvp -s $(TOP) $(MODELS) $(RTL)
	@echo "lint: PASS"

# Testbench
tb:
	@test -f tb/Makefile || { echo "tb: tb/Makefile is missing, no testbench to run"; exit 1; }
	$(MAKE) -C tb

# Control block testbench
ctrl-tb:
	sh tb/unit/ctrl/run.sh

# Control CPU testbench, with the RV32I test program where it exists
cpu-tb: fw
	sh tb/unit/cpu/run.sh

# Timeout flush and interrupt vector testbench with its planted faults
intr-tb:
	sh tb/unit/intr/run.sh

# Unit testbenches of the coalescer and both links, with their planted faults
units:
	sh tb/unit/run.sh

# One unit suite alone, and with QUICK=1 without its planted faults
unit-core unit-rx:
	QUICK=$(QUICK) sh tb/unit/$(@:unit-%=%)/run.sh

unit-tx:
	$(MAKE) --no-print-directory -C tb/unit/tx sim $(if $(QUICK),,plants)

# Pin plan against the device database, and the crossing check on a small
# routed design with the specification's crossing table
pins:
	python3 flow/pinplan.py --lpf $(LPF) --top rtl/top/$(TOP).v --check-doc doc/spec/pins.rst
	python3 flow/crossings_test.py

pins-doc:
	python3 flow/pinplan.py --lpf $(LPF) --top rtl/top/$(TOP).v --write-doc doc/spec/pins.rst

# Synthesis
synth: fw | $(FLOW)
	@$(STAMP) check $(FLOW)/synth.sha "$(TOP) $$(yosys -V)" flow/synth.tcl $(RTL) $(FIRMWARE) -- $(FLOW)/$(TOP).json || { \
	  echo "synth: yosys synth_ecp5 of $(TOP), log in $(FLOW)/synth.log" && \
	  { TOP=$(TOP) JSON=$(FLOW)/$(TOP).json STAT=$(FLOW)/synth_stat.txt \
	      yosys -q -l $(FLOW)/synth.log -c flow/synth.tcl >/dev/null 2>&1 || \
	    { grep -A3 "^ERROR" $(FLOW)/synth.log | head -20; false; }; } && \
	  $(STAMP) write $(FLOW)/synth.sha "$(TOP) $$(yosys -V)" flow/synth.tcl $(RTL) $(FIRMWARE); }
	@echo "synth: $$(grep -c "Warning" $(FLOW)/synth.log) warnings, $$(grep -c "Latch inferred" $(FLOW)/synth.log) latches"
	@grep -E "Number of cells|LUT4|DP16KD|TRELLIS_FF" $(FLOW)/synth_stat.txt | tail -4

# Resources per unit against the estimates, from a synthesis that keeps the hierarchy
resources: fw | $(FLOW)
	@echo "resources: yosys synth_ecp5 -noflatten of $(TOP), log in $(FLOW)/resources.log"
	@TOP=$(TOP) JSON=$(FLOW)/resources.json yosys -q -l $(FLOW)/resources.log -c flow/resources.tcl >/dev/null 2>&1 || \
	  { grep -A3 "^ERROR" $(FLOW)/resources.log | head -20; false; }
	python3 flow/resources.py $(FLOW)/resources.json

# Packing
pack: synth
	@$(STAMP) check $(FLOW)/pack.sha "$(DEVICE) $$(nextpnr-ecp5 --version 2>&1)" $(FLOW)/$(TOP).json $(LPF) -- $(FLOW)/pack.json || { \
	  echo "pack: nextpnr-ecp5 --pack-only" && \
	  nextpnr-ecp5 $(DEVICE) --json $(FLOW)/$(TOP).json --lpf $(LPF) --pack-only \
	    --report $(FLOW)/pack.json -q -l $(FLOW)/pack.log && \
	  $(STAMP) write $(FLOW)/pack.sha "$(DEVICE) $$(nextpnr-ecp5 --version 2>&1)" $(FLOW)/$(TOP).json $(LPF); }
	python3 flow/report.py pack $(FLOW)/pack.log $(FLOW)/pack.json
	python3 flow/report.py fanout $(FLOW)/$(TOP).json

# Full-size place and route. Router2 is used because router1 did not
# converge on the full device, and HEATMAP=1 adds its congestion maps. The
# maps of an earlier run are removed first, since the congestion report
# reads the highest iteration it finds, and so is the stamp, so that a run
# stopped part way is not taken for the finished run before it. A
# reset net with thousands of pins in fabric routing kept router2 from
# converging, so such a netlist is refused before the run. Timing-driven
# rip-up reroutes the arcs that miss their slack once no wire is overused
# (run record of a4c9d38). RIPUP= leaves it out.
PNR := $(FLOW)/pnr_s$(SPEED)_seed$(SEED)
RIPUP ?= --tmg-ripup
PNR_OPTIONS := $(DEVICE) --seed $(SEED) --placer $(PLACER) --router $(ROUTER) --threads $(THREADS) $(RIPUP)
PNR_HEATMAP := $(if $(HEATMAP),--router2-heatmap $(PNR)_heat)
FLOORPLAN := flow/floorplan.py

pnr: synth
	python3 flow/report.py fanout $(FLOW)/$(TOP).json
	@$(STAMP) check $(PNR).sha "$(PNR_OPTIONS) $$(nextpnr-ecp5 --version 2>&1)" $(FLOW)/$(TOP).json $(LPF) $(FLOORPLAN) flow/arcs.py -- $(PNR).config $(PNR).json $(PNR)_cells.tsv || { \
	  echo "pnr: nextpnr-ecp5 speed $(SPEED), seed $(SEED), placer $(PLACER), $(ROUTER)"; \
	  rm -f $(PNR).sha $(PNR)_heat_*.csv; \
	  ARCS=$(PNR)_arcs.tsv CELLS=$(PNR)_cells.tsv timeout 5400 nextpnr-ecp5 $(PNR_OPTIONS) $(PNR_HEATMAP) --json $(FLOW)/$(TOP).json --lpf $(LPF) \
	    --pre-place $(FLOORPLAN) --post-route flow/arcs.py --placed-svg $(PNR)_placed.svg --textcfg $(PNR).config \
	    --report $(PNR).json --detailed-timing-report -q -l $(PNR).log; \
	  ! grep -q "^Info: Program finished normally" $(PNR).log || \
	    $(STAMP) write $(PNR).sha "$(PNR_OPTIONS) $$(nextpnr-ecp5 --version 2>&1)" $(FLOW)/$(TOP).json $(LPF) $(FLOORPLAN) flow/arcs.py; }
	@status=0; python3 flow/report.py route $(PNR).log $(PNR).json $(CLOCKS) \
	  --arcs $(PNR)_arcs.tsv --netlist $(FLOW)/$(TOP).json || status=1; \
	python3 flow/paths.py $(PNR)_arcs.tsv $(PNR).json --clock core_clk:75 || status=1; \
	python3 flow/iocheck.py $(PNR)_cells.tsv $(PNR)_arcs.tsv $(PNR).config --lpf $(LPF) \
	  --plan doc/spec/io_cells.csv --figures doc/spec/io_figures.csv || status=1; exit $$status

# Placement by unit of the routed run, the picture of the Floorplan section
.PHONY: floorplan-png
floorplan-png:
	python3 flow/placement_png.py --units $(PNR)_cells.tsv doc/spec/floorplan_s$(SPEED).png 720 --title "$$(git rev-parse --short HEAD) grade $(SPEED) seed $(SEED)"

# Committed seed and three others side by side, all reported. The committed seed and at
# least one other must meet every clock.
pnr-seeds: synth
	@for seed in 1 2 3 4; do \
	  { $(MAKE) --no-print-directory pnr SEED=$$seed > $(FLOW)/pnr_s$(SPEED)_seed$$seed.out 2>&1; \
	    echo $$? > $(FLOW)/pnr_s$(SPEED)_seed$$seed.rc; } & \
	done; wait; \
	others=0; first=1; for seed in 1 2 3 4; do \
	  cat $(FLOW)/pnr_s$(SPEED)_seed$$seed.out; \
	  if [ "$$(cat $(FLOW)/pnr_s$(SPEED)_seed$$seed.rc)" = 0 ]; then \
	    [ $$seed -eq $(SEED) ] && first=0 || others=$$((others + 1)); \
	  fi; \
	done; \
	echo "pnr-seeds: committed seed $$( [ $$first -eq 0 ] && echo met || echo missed ), $$others of 3 others met"; \
	[ $$first -eq 0 ] && [ $$others -ge 1 ]

# Bitstream
bit: pnr
	@$(STAMP) check $(PNR)_bit.sha "--compress" $(PNR).config -- $(PNR).bit || { \
	  echo "bit: ecppack" && \
	  ecppack --compress $(PNR).config $(PNR).bit && \
	  $(STAMP) write $(PNR)_bit.sha "--compress" $(PNR).config; }
	@ls -l $(PNR).bit

# Out-of-context timing of the core units and the two links
ooc: fw | $(FLOW)
	SPEED=$(SPEED) SEED=$(OOC_SEED) FLOW=$(FLOW) sh flow/ooc.sh coalescer_core store_engine write_scheduler intr_unit ctrl_block rx_link tx_link control_cpu

# Planted faults, each must be caught by its check
mutants:
	python3 flow/mutate.py run

# Protocol models
model:
	$(MAKE) -C model

# Full-size runs of a release, side by side on CORES cores, then the table
# of every target against the listed misses. DRY_RUN=1 prints the stages.
CORES ?= 15

release:
	python3 flow/release.py run --cores $(CORES) --speed $(SPEED) $(if $(JOBS),--jobs $(JOBS)) $(if $(DRY_RUN),--dry-run)

clean:
	rm -rf $(FLOW)
