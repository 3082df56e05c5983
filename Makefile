# Forth-FEC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

include flow/settings.mk

PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
export TMPDIR ?= /tmp

# sources, package first
RTL_FILES ?= rtl/fec_pkg.sv $(filter-out rtl/fec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export FLOW_RTL := $(RTL_FILES)

# flow folders
export FLOW_OUT := build/flow
LOGS := $(FLOW_OUT)/logs
STAGE = $(PYTHON) scripts/stage.py --name $(1) --stamp $(FLOW_OUT)/$(1).stamp --log $(LOGS)/$(1).log
ORFLOW = $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS)
ORPY = $(OPENROAD) -python -no_splash -no_init -threads $(FLOW_THREADS)
SDC := constraints/func.sdc constraints/shift.sdc
CHECK_WITHDRAWN := $(PYTHON) scripts/check_withdrawn.py

.PHONY: env help setup synth floorplan macros pdn scan place report flow test-checks clean-flow
# model, sim and bench targets go here
.PHONY: ci bench mutants early model test-model

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/forth_fec.toml

# bench through the sign-off command
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/5_place.odb --out build/signoff/early

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(abspath build/murphi)

test-model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# the test command of continuous integration
ci: test-model bench mutants early test-checks

help:
	@echo "make setup        memory set and libraries under build/"
	@echo "make synth        netlist build/flow/synth.v"
	@echo "make floorplan | macros | pdn | scan | place"
	@echo "make flow         every stage through placement"
	@echo "make test-checks  show that the project's checks fail on bad input"
	@echo "make bench        the testbench through the sign-off command"
	@echo "make early        sign-off's early check on the placed database"
	@echo "make model        the Murphi protocol models (needs rumur)"
	@echo "make ci           the test command of continuous integration"

# memory set and run-time libraries
setup:
	@mkdir -p build/mem build/lib $(LOGS)
	@for macro in $(FLOW_MACROS); do \
	  cp -f $(PLATFORM_DIR)/lef/$$macro.lef build/mem/; \
	  cp -f $(PLATFORM_DIR)/lib/NLDM/$$macro.lib build/mem/; \
	done
	@printf '%s\n' $(abspath $(FLOW_MACRO_LEFS)) > build/mem/macros.list
	@for lib in $(notdir $(FLOW_SS_LIBS) $(FLOW_REPAIR_LIBS)); do \
	  if [ -f $(PLATFORM_DIR)/lib/NLDM/$$lib.gz ]; then zcat $(PLATFORM_DIR)/lib/NLDM/$$lib.gz > build/lib/$$lib; \
	  else cp -f $(PLATFORM_DIR)/lib/NLDM/$$lib build/lib/$$lib; fi; \
	done
	@$(CHECK_WITHDRAWN) build/mem/macros.list
	@echo "setup: memory set $(FLOW_MACROS) and $(words $(FLOW_SS_LIBS)) libraries ready"

synth: setup
	@mkdir -p $(FLOW_OUT)/reports
	@$(call STAGE,synth) --inputs flow/synth.tcl $(FLOW_RTL) $(FLOW_MACRO_LIBS) \
	  --outputs $(FLOW_OUT)/synth.v -- $(YOSYS) -q -l $(LOGS)/synth.yosys.log -c flow/synth.tcl
	@$(CHECK_WITHDRAWN) $(FLOW_OUT)/synth.v
	@grep -E "Number of cells|Chip area" $(FLOW_OUT)/reports/synth_stat.txt | tail -2

floorplan: synth
	@$(call STAGE,1_floorplan) --inputs flow/common.tcl flow/floorplan.tcl flow/pins.tcl $(FLOW_OUT)/synth.v $(SDC) \
	  --outputs $(FLOW_OUT)/1_floorplan.odb -- $(ORFLOW) flow/floorplan.tcl

macros: floorplan
	@$(call STAGE,2_macros) --inputs scripts/place_macros.py $(FLOW_OUT)/1_floorplan.odb \
	  --outputs $(FLOW_OUT)/2_macros.odb -- $(ORPY) scripts/place_macros.py $(FLOW_OUT)/1_floorplan.odb $(FLOW_OUT)/2_macros.odb

pdn: macros
	@$(call STAGE,3_pdn) --inputs flow/common.tcl flow/pdn.tcl $(FLOW_OUT)/2_macros.odb \
	  --outputs $(FLOW_OUT)/3_pdn.odb -- $(ORFLOW) flow/pdn.tcl

scan: pdn
	@$(call STAGE,4_scan) --inputs scripts/stitch_scan.py $(FLOW_OUT)/3_pdn.odb \
	  --outputs $(FLOW_OUT)/4_scan.odb $(FLOW_OUT)/4_scan.v \
	  -- $(ORPY) scripts/stitch_scan.py $(FLOW_OUT)/3_pdn.odb $(FLOW_OUT)/4_scan.odb $(FLOW_OUT)/4_scan.v
	@$(CHECK_WITHDRAWN) $(FLOW_OUT)/4_scan.v

place: scan
	@$(call STAGE,5_place) --inputs flow/common.tcl flow/place.tcl $(FLOW_OUT)/4_scan.odb $(SDC) \
	  --outputs $(FLOW_OUT)/5_place.odb $(FLOW_OUT)/5_place.v -- $(ORFLOW) flow/place.tcl
	@$(CHECK_WITHDRAWN) $(FLOW_OUT)/5_place.v
	@$(ORPY) scripts/layout_image.py $(FLOW_OUT)/5_place.odb $(FLOW_OUT)/5_place.png
	@$(ORPY) scripts/check_placed.py $(FLOW_OUT)/5_place.odb

flow: place

# each check must fail on its bad input
test-checks: setup
	@$(PYTHON) tests/flow/run_checks.py

clean-flow:
	rm -rf $(FLOW_OUT)

# settings for a shell session: source build/flow/env.sh
env:
	@mkdir -p $(FLOW_OUT)
	@env | grep -E '^(FLOW_|FLOW_HOME=)' | sed -E "s/^([^=]*)=(.*)$$/export \1='\2'/" > $(FLOW_OUT)/env.sh
	@echo "env: $(FLOW_OUT)/env.sh"

# timing and area of the placed database
report: place
	@$(call STAGE,5_report) --inputs flow/report.tcl $(FLOW_OUT)/5_place.odb $(SDC) \
	  --outputs $(FLOW_OUT)/reports/5_place_summary.txt -- $(ORFLOW) flow/report.tcl
	@head -8 $(FLOW_OUT)/reports/5_place_summary.txt

.PHONY: cts grt

# clock tree and timing repair
cts: place
	@$(call STAGE,6_cts) --inputs flow/common.tcl flow/cts.tcl $(FLOW_OUT)/5_place.odb $(SDC) \
	  --outputs $(FLOW_OUT)/6_cts.odb -- $(ORFLOW) flow/cts.tcl
	@head -8 $(FLOW_OUT)/reports/6_cts_clock.txt

# global route and congestion
grt: cts
	@$(call STAGE,7_grt) --inputs flow/common.tcl flow/grt.tcl $(FLOW_OUT)/6_cts.odb $(SDC) \
	  --outputs $(FLOW_OUT)/7_grt.odb $(FLOW_OUT)/reports/7_grt_congestion.rpt -- $(ORFLOW) flow/grt.tcl
	@$(ORPY) scripts/congestion_map.py $(FLOW_OUT)/7_grt.odb $(LOGS)/7_grt.log $(FLOW_OUT)/reports/7_grt_congestion.rpt \
	  $(FLOW_OUT)/reports/7_grt_congestion.txt $(FLOW_OUT)/7_grt_congestion.png
