# Forth-FEC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

include flow/settings.mk
include flow/checks.mk

PYTHON ?= python3
PYTHON_EXE ?= python3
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
SDC := constraints/func.sdc constraints/shift.sdc constraints/flow.sdc
CHECK_WITHDRAWN := $(PYTHON) scripts/check_withdrawn.py

# hand-off views, which name the flow's folders above
include flow/views.mk

.PHONY: env help setup synth floorplan macros pdn scan place report flow test-checks clean-flow
# model, sim and bench targets go here
.PHONY: ci bench mutants coverage early model test-model

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/forth_fec.toml

# bench through the sign-off command
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/5_place.odb --out build/signoff/early

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(abspath build/murphi)

test-model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# The test command of continuous integration. The simulations run one at a
# time beside the flow, and the checks of the placed database side by side
# once it is written. Every part keeps its log and result under build/ci.
CI_OUT := build/ci
CI_JOBS ?= 4
CI_PARTS := test-model bench coverage mutants place early test-checks test-own

ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@start=$$SECONDS; status=0; \
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) --output-sync=line \
	  ci-simulation ci-place ci-early ci-test-checks ci-test-own || status=$$?; \
	failed=0; echo; printf '%-12s %-8s %8s\n' part result seconds; \
	for part in $(CI_PARTS); do \
	  code=missing; seconds=-; \
	  if [ -f $(CI_OUT)/$$part.result ]; then read code seconds < $(CI_OUT)/$$part.result; fi; \
	  if [ "$$code" = 0 ]; then result=PASS; \
	  elif [ "$$code" = missing ]; then result="NOT RUN"; failed=$$((failed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-12s %-8s %8s\n' $$part "$$result" $$seconds; \
	done; \
	echo "ci: $$(( $(words $(CI_PARTS)) - failed )) of $(words $(CI_PARTS)) parts passed in $$((SECONDS - start)) s, logs in $(CI_OUT)"; \
	[ $$failed -eq 0 ] && [ $$status -eq 0 ]

# Run one part with its log kept, then print the log whole, each line under
# the part's name, so that parts running side by side do not interleave.
ci_part = start=$$SECONDS; status=0; \
  $(2) > $(CI_OUT)/$(1).log 2>&1 || status=$$?; \
  seconds=$$((SECONDS - start)); echo "$$status $$seconds" > $(CI_OUT)/$(1).result; \
  sed 's/^/$(1): /' $(CI_OUT)/$(1).log; \
  if [ $$status -eq 0 ]; then echo "ci: $(1) passed in $$seconds s"; \
  else echo "ci: $(1) FAILED with exit $$status after $$seconds s"; exit 1; fi

.PHONY: ci-simulation ci-place ci-early ci-test-checks ci-test-own

# Each simulation runs even when one before it failed, and the table above
# counts the failure.
ci-simulation:
	@echo "ci: test-model, bench, coverage and mutants started, one at a time"
	-@$(call ci_part,test-model,$(MAKE) --no-print-directory test-model)
	-@$(call ci_part,bench,$(MAKE) --no-print-directory bench)
	-@$(call ci_part,coverage,$(MAKE) --no-print-directory coverage)
	-@$(call ci_part,mutants,$(MAKE) --no-print-directory mutants)

ci-place:
	@echo "ci: place started, the flow to the placed database and its check"
	@$(call ci_part,place,$(MAKE) --no-print-directory place)

# The placed database is final here, so place and setup are not run again.
ci-early: ci-place
	@echo "ci: early started"
	@$(call ci_part,early,$(MAKE) --no-print-directory -o place early)

ci-test-checks: ci-place
	@echo "ci: test-checks started"
	@$(call ci_part,test-checks,$(MAKE) --no-print-directory -o setup test-checks)

ci-test-own: ci-place
	@echo "ci: test-own started"
	@$(call ci_part,test-own,$(MAKE) --no-print-directory -o place test-own)

help:
	@echo "make setup        memory set and libraries under build/"
	@echo "make synth        netlist build/flow/synth.v"
	@echo "make floorplan | macros | pdn | scan | place"
	@echo "make flow         every stage through placement"
	@echo "make test-checks  show that the project's checks fail on bad input"
	@echo "make bench        the testbench through the sign-off command"
	@echo "make coverage     line and branch coverage of the testbench"
	@echo "make cts | grt | route | final | gds"
	@echo "make signoff      the flow to GDS, the sign-off command and the own checks"
	@echo "make early        sign-off's early check on the placed database"
	@echo "make correlate    the global route's estimate against the routed extraction"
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
	@for lib in $(notdir $(FLOW_SS_LIBS) $(FLOW_REPAIR_LIBS) $(FLOW_FF_LIBS)); do \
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
	@$(call STAGE,1_floorplan) --inputs flow/common.tcl flow/floorplan.tcl flow/pins.tcl $(FLOW_OUTLINE) $(FLOW_OUT)/synth.v $(SDC) \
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

# the own sign-off checks on the placed design, each also on a bad input
.PHONY: test-own
test-own: place
	@$(MAKE) --no-print-directory test-own-checks CHECKS_NETLIST=$(FLOW_OUT)/5_place.v CHECKS_ODB=$(FLOW_OUT)/5_place.odb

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

# The global route's estimate and the extraction of the same routed netlist,
# at every endpoint, from the stage databases in FLOW_OUT. FLOW_OUT is only
# read, so it can be another run's folder.
CORRELATE_OUT ?= build/correlate
CORRELATE_SAY = tee $(CORRELATE_OUT)/$(1).log | sed -un '/^correlate/p; /ERROR/p; /^Error/p; /Traceback/,$$p'
CORRELATE_SESSION = CORRELATE_SESSION=$(1) CORRELATE_OUT=$(CORRELATE_OUT) CORRELATE_PYTHON=$(PYTHON) \
  $(ORFLOW) flow/correlate.tcl 2>&1 | $(call CORRELATE_SAY,$(1))

.PHONY: correlate
correlate:
	@for input in $(FLOW_OUT)/7_grt.odb $(FLOW_OUT)/8_route.odb $(FLOW_SS_LIBS) $(FLOW_REPAIR_LIBS) $(FLOW_FF_LIBS) $(FLOW_MACRO_LIBS); do \
	  [ -f $$input ] || { echo "correlate: $$input is missing"; exit 1; }; \
	done
	@rm -rf $(CORRELATE_OUT) && mkdir -p $(CORRELATE_OUT)
	@start=$$SECONDS; \
	$(ORPY) scripts/correlate.py netlist $(FLOW_OUT)/7_grt.odb $(FLOW_OUT)/8_route.odb $(CORRELATE_OUT)/netlist.txt \
	  2>&1 | $(call CORRELATE_SAY,netlist); \
	$(call CORRELATE_SESSION,estimate); \
	$(call CORRELATE_SESSION,routed); \
	$(PYTHON) scripts/correlate.py report $(CORRELATE_OUT) 2>&1 | tee $(CORRELATE_OUT)/report.log; \
	echo "correlate: $(FLOW_OUT) done in $$((SECONDS - start)) s, summary in $(CORRELATE_OUT)/summary.txt"

.PHONY: cts grt

# clock tree and timing repair
cts: place
	@$(call STAGE,6_cts) --inputs flow/common.tcl flow/cts.tcl flow/clock_report.tcl flow/memory_clock.tcl $(FLOW_OUT)/5_place.odb $(SDC) \
	  --outputs $(FLOW_OUT)/6_cts.odb -- $(ORFLOW) flow/cts.tcl
	@head -8 $(FLOW_OUT)/reports/6_cts_clock.txt

# global route and congestion
grt: cts
	@$(call STAGE,7_grt) --inputs flow/common.tcl flow/grt.tcl flow/clock_report.tcl flow/memory_clock.tcl $(FLOW_OUT)/6_cts.odb $(SDC) \
	  --outputs $(FLOW_OUT)/7_grt.odb $(FLOW_OUT)/reports/7_grt_congestion.rpt -- $(ORFLOW) flow/grt.tcl
	@$(ORPY) scripts/congestion_map.py $(FLOW_OUT)/7_grt.odb $(LOGS)/7_grt.log $(FLOW_OUT)/reports/7_grt_congestion.rpt \
	  $(FLOW_OUT)/reports/7_grt_congestion.txt $(FLOW_OUT)/7_grt_congestion.png

.PHONY: route eco eco-pins final gds freeze-outline

# outline at 53% utilization from the placed cells, for RTL freeze
freeze-outline:
	$(ORPY) scripts/freeze_outline.py $(FLOW_OUT)/5_place.odb $(FLOW_OUTLINE)

# detailed route and antenna repair
route: grt
	@$(call STAGE,8_route) --inputs flow/common.tcl flow/route.tcl $(FLOW_OUT)/7_grt.odb \
	  --outputs $(FLOW_OUT)/8_route.odb -- $(ORFLOW) flow/route.tcl
	@cat $(FLOW_OUT)/reports/8_route_summary.txt

# hold repair on the routed database
eco: route
	@$(call STAGE,9_eco) --handled DRT-0218 --inputs flow/common.tcl flow/eco.tcl flow/eco_procs.tcl flow/clock_report.tcl flow/memory_clock.tcl $(FLOW_OUT)/8_route.odb $(SDC) \
	  --outputs $(FLOW_OUT)/9_eco.odb -- $(ORFLOW) flow/eco.tcl
	@cat $(FLOW_OUT)/reports/9_eco_summary.txt

# loads on failing paths moved up their repeater trees, slow nets split and
# hold endpoints delayed
eco-pins: eco
	@$(call STAGE,9_eco_pins) --inputs flow/common.tcl flow/eco_pins.tcl flow/eco_procs.tcl flow/clock_report.tcl $(FLOW_OUT)/9_eco.odb \
	  $(FLOW_OUT)/reports/9_eco_summary.txt $(SDC) \
	  --outputs $(FLOW_OUT)/9_eco_pins.odb -- $(ORFLOW) flow/eco_pins.tcl
	@head -4 $(FLOW_OUT)/reports/9_eco_pins_timing.txt

# fill, netlist, DEF, parasitics and final timing
final: eco-pins
	@$(call STAGE,final) --inputs flow/common.tcl flow/final.tcl flow/clock_report.tcl $(FLOW_OUT)/9_eco_pins.odb $(FLOW_OUT)/9_eco_pins.spef $(SDC) \
	  --outputs $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.v $(FLOW_OUT)/final.def $(FLOW_OUT)/final.spef \
	  -- $(ORFLOW) flow/final.tcl
	@$(CHECK_WITHDRAWN) $(FLOW_OUT)/final.v
	@head -8 $(FLOW_OUT)/reports/final_timing.txt

# stream the layout with the kit's cell layouts
KLAYOUT ?= klayout
gds: final
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_OUT)/klayout.lyt --lef-files $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) \
	  --reference-dir $(FLOW_OUT)
	@$(call STAGE,gds) --inputs $(FLOW_OUT)/final.def $(FLOW_OUT)/klayout.lyt \
	  --outputs $(FLOW_OUT)/final.gds -- env GDS_ALLOW_EMPTY='$(FLOW_GDS_EMPTY)' $(KLAYOUT) -zz \
	  -rd design_name=$(FLOW_TOP) -rd in_def=$(FLOW_OUT)/final.def -rd in_files="$(FLOW_GDS_FILES)" \
	  -rd seal_file= -rd out_file=$(FLOW_OUT)/final.gds -rd tech_file=$(FLOW_OUT)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py
	@ls -la $(FLOW_OUT)/final.gds

.PHONY: signoff

# Build to GDS, run the sign-off command, then the own checks. The own checks
# run whatever the command's verdict, and the target fails if either failed.
signoff: gds
	@status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/forth_fec || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
