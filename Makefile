# Pocono front end flow

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
TOP         := pocono_top
DEVICE      := --85k --package CABGA756 --speed 8
SEED        ?= 1
SEEDS       ?= 1 2 3 4
export TMPDIR := /tmp

RTL_FILES   = $(sort $(shell find rtl -name '*.v' -not -path 'rtl/include/*'))
SIM_MODELS  = $(sort $(wildcard sim/ecp5/*.v))
LPF_FILES   = constraints/pins.lpf constraints/clocks.lpf
FLOORPLAN   = constraints/floorplan.py
STAGE       = scripts/stage.sh
CI_JOBS     ?= 8
CI_NICENESS ?= 5

.PHONY: help ci ci-stages constraints lint pytest unit sim-smoke sim-cases synth pack mutants mutants-source mutants-netlist model pins \
        pnr pnr-seeds placed-paths ooc ooc-onfi ooc-link ooc-buffer ooc-txnmap ooc-regbus rate select-long coverage netlist-sim fourstate cdc \
        cdc-netlist bitstream release clean

help:
	@echo "make ci          lint, model tests, unit tests, smoke testbench, synthesis, pack, crossing list, planted bugs"
	@echo "make model       Murphi protocol models"
	@echo "make pnr         place and route on seed \$$SEED"
	@echo "make release     every full-size run from a clean checkout"

# Run every stage at once and keep going after a failed one, so that one run
# reports every failure. The unit testbenches and the source planted bugs run
# at nice CI_NICENESS, so that the top-level cases and synthesis keep a core
# each. Beside other runs the niced stages get little CPU, and CI_NICENESS=0
# turns this off.
#
# A planted bug's check must pass on the clean tree. Where a CI stage runs
# that same check on the same tree, the bug takes its clean result from the
# stage's record instead of running the check again: M01 to M03 and M12 from the
# unit runners, and M08 and M13 from the CI cases, which run with their 12 ms
# progress watch.
RECORDS = $(BUILD)/records
CI_RECORDS = --clean-record M01=$(RECORDS)/link --clean-record M02=$(RECORDS)/onfi \
             --clean-record M03=$(RECORDS)/txnmap --clean-record M08=$(RECORDS)/ci_cases \
             --clean-record M12=$(RECORDS)/link --clean-record M13=$(RECORDS)/ci_cases

ci:
	rm -rf $(RECORDS)
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) ci-stages CI_NICE="nice -n $(CI_NICENESS)" \
	    UNIT_RECORD="UNIT_RECORDS=$(RECORDS)" SMOKE_RECORD="CLEAN_RECORD=$(RECORDS)/ci_cases" \
	    MUTANT_RECORDS="$(CI_RECORDS)"
	@echo "ci: all stages passed"

ci-stages: constraints lint pytest unit sim-smoke synth pack cdc-netlist mutants

constraints:
	python3 scripts/check_lpf.py constraints/pins.lpf constraints/clocks.lpf

# pin plan from the Trellis database
pins:
	python3 scripts/pinplan.py

lint:
	bash scripts/lint.sh

pytest:
	cd model && python3 -m pytest -q tests

unit:
	$(UNIT_RECORD) $(CI_NICE) bash scripts/run_units.sh

sim-smoke:
	$(SMOKE_RECORD) JOBS=4 PLUSARGS=+stall_ms=12 bash scripts/run_ci_cases.sh smoke short_mixed \
	    link_counters_clean row_records_power_up

sim-cases:
	bash tb/run_cases.sh verilator $(CASES)

synth:
	$(STAGE) synth $(BUILD)/stamps -- rtl scripts/synth.sh scripts/check_util.py -- bash scripts/synth.sh $(BUILD)/synth

pack: synth
	$(STAGE) pack $(BUILD)/stamps -- $(BUILD)/synth/$(TOP).json $(LPF_FILES) -- \
	    bash scripts/pnr.sh pack $(BUILD)/pack

# planted bugs; those whose check packs the synthesized netlist wait for synthesis
mutants: mutants-source mutants-netlist

mutants-source:
	$(CI_NICE) python3 scripts/mutants.py run --group source $(MUTANT_RECORDS)

mutants-netlist: synth
	python3 scripts/mutants.py run --group netlist

model:
	bash model/murphi/run.sh

pnr: synth
	$(STAGE) pnr-seed$(SEED) $(BUILD)/stamps -- $(BUILD)/synth/$(TOP).json $(LPF_FILES) $(FLOORPLAN) scripts/pnr.sh -- \
	    bash scripts/pnr.sh route $(BUILD)/pnr/seed$(SEED) $(SEED)

pnr-seeds: synth
	for seed in $(SEEDS); do \
	    $(STAGE) pnr-seed$$seed $(BUILD)/stamps -- $(BUILD)/synth/$(TOP).json $(LPF_FILES) $(FLOORPLAN) scripts/pnr.sh -- \
	        bash scripts/pnr.sh route $(BUILD)/pnr/seed$$seed $$seed > $(BUILD)/pnr-seed$$seed.out 2>&1 & \
	done; wait; python3 scripts/timing_summary.py $(BUILD)/pnr $(SEEDS)

# path estimate after placement on seed SEED, as routing is not needed for it
placed-paths: synth
	mkdir -p $(BUILD)/paths
	PLACED_DUMP=$(BUILD)/paths/seed$(SEED).pkl nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json \
	    --lpf constraints/pins.lpf --lpf constraints/clocks.lpf --seed $(SEED) --placer static \
	    --pre-place $(FLOORPLAN) --pre-route scripts/placed_netlist_dump.py -q -l $(BUILD)/paths/seed$(SEED).log
	python3 scripts/placed_paths.py $(BUILD)/paths/seed$(SEED).pkl | tee $(BUILD)/paths/seed$(SEED).txt

ooc: ooc-onfi ooc-link ooc-buffer ooc-txnmap ooc-regbus

ooc-onfi:
	bash scripts/ooc_onfi.sh

ooc-link:
	bash scripts/ooc_link.sh

ooc-buffer:
	bash scripts/ooc_buffer.sh

ooc-txnmap:
	bash scripts/ooc_txnmap.sh

ooc-regbus:
	PNR=1 bash scripts/ooc_regbus.sh

rate:
	bash tb/run_cases.sh verilator dr05_burst_rate dr11_burst_no_replay rv02_interleaved_streams rate_sustained dr03_trace_share rate_block_boundary rate_log_wrap

# victim selector testbench, 20,000 random cycles a run
SELECT_SEEDS ?= 1 2 3 4

select-long:
	BUFFER_BUILD=$(BUILD)/buffer bash tb/unit/buffer/select_long.sh $(SELECT_SEEDS)

coverage:
	BUILD=$(BUILD) bash scripts/coverage.sh

# block RAM model check, then the smoke case on the netlist
netlist-sim: synth
	BUILD=$(BUILD) bash scripts/check_dp16kd.sh
	BUILD=$(BUILD) bash scripts/netlist_sim.sh $(BUILD)/synth/$(TOP).json

fourstate:
	BUILD=$(BUILD) bash scripts/fourstate.sh

# crossings of the netlist against doc/clock_crossings.rst, delays from the routed seed
# The crossing check and the bitstream take the best seed routed from the
# current netlist and constraints, or SEED when it is given on the command
# line. They never start place and route, and fail when no such seed exists.
PICK_SEEDS = $(if $(filter command line environment,$(origin SEED)),$(SEED),$(SEEDS))
PICK_SEED  = python3 scripts/timing_summary.py --best $(BUILD)/synth/$(TOP).json $(BUILD)/pnr $(PICK_SEEDS)

cdc:
	seed=$$($(PICK_SEED)) && echo "cdc: seed $$seed" && \
	python3 scripts/check_cdc.py $(BUILD)/synth/$(TOP).json --routed $(BUILD)/pnr/seed$$seed --out $(BUILD)/cdc.txt

# crossings of the netlist against doc/clock_crossings.rst alone, in CI
cdc-netlist: synth
	python3 scripts/check_cdc.py $(BUILD)/synth/$(TOP).json --netlist-only --out $(BUILD)/cdc-netlist.txt

bitstream:
	seed=$$($(PICK_SEED)) && echo "bitstream: seed $$seed" && \
	ecppack --compress $(BUILD)/pnr/seed$$seed/$(TOP).config $(BUILD)/$(TOP).bit && \
	echo "bitstream: $(BUILD)/$(TOP).bit from seed $$seed"

# every full-size run, side by side, logs in $(BUILD)/release
release:
	BUILD=$(BUILD) bash scripts/release.sh

clean:
	rm -rf $(BUILD)/*
