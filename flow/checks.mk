# Project checks

CHECKS_OUT ?= build/checks
CHECKS_NETLIST ?= $(FLOW_OUT)/final.v
CHECKS_ODB ?= $(FLOW_OUT)/final.odb
CHECKS_SDC ?= constraints/func.sdc constraints/shift.sdc
CHECKS_DESIGN ?= design.json
CHECKS_SPEC ?= doc/interface.rst
CHECKS_OUTLINE ?= $(or $(FLOW_OUTLINE),flow/outline.txt)
CHECKS_SLVT_LIMIT ?= 0.35
CHECKS_TIMEOUT ?= 1800

# cell models for the shift simulation, every flavour the flow can place
CHECKS_VTS ?= RVT LVT SLVT
CHECKS_LIBERTY ?= $(foreach vt,$(CHECKS_VTS),$(foreach group,$(FLOW_LIB_GROUPS),$(firstword \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_$(call lib_version,$(group)).lib*))))

OWN_CHECKS := scan_shift reset_x slvt_share outline withdrawn clock_slew
CHECKS_ORPY = $(OPENROAD) -python -no_splash -no_init -threads $(FLOW_THREADS)

# one command per check
check_scan_shift = timeout $(CHECKS_TIMEOUT) $(PYTHON) scripts/checks/scan_shift.py $(CHECKS_NETLIST) \
  --liberty $(CHECKS_LIBERTY) --scan-flop $(FLOW_SCAN_FLOP) --core-chains $(FLOW_CORE_CHAINS) \
  --work $(CHECKS_OUT)/scan_shift
check_reset_x = timeout 600 $(PYTHON) scripts/checks/reset_x.py --design $(CHECKS_DESIGN) --spec $(CHECKS_SPEC) \
  --work $(CHECKS_OUT)/reset_x
check_slvt_share = timeout 600 $(CHECKS_ORPY) scripts/checks/slvt_share.py $(CHECKS_ODB) --limit $(CHECKS_SLVT_LIMIT)
check_outline = timeout 600 $(CHECKS_ORPY) scripts/checks/outline.py $(CHECKS_ODB) --outline $(CHECKS_OUTLINE) \
  --aspect $(FLOW_ASPECT)
check_withdrawn = status=0; \
  output=$$(timeout 600 $(PYTHON) scripts/check_withdrawn.py --name $(FLOW_WITHDRAWN) $(CHECKS_NETLIST) 2>&1) \
    || status=$$?; \
  echo "$$output"; \
  if [ $$status -eq 0 ]; then echo "CHECK withdrawn PASS"; \
  else echo "CHECK withdrawn FAIL: $$(echo "$$output" | grep -m1 -o 'FAIL, .*' | cut -c7- || echo "exit $$status")"; exit 1; fi

# No check measures clock-path slew yet, so a limit in the constraints fails until one does.
check_clock_slew = [ -n "$(strip $(CHECKS_SDC))" ] || { echo "CHECK clock_slew FAIL: no constraint files given"; exit 1; }; \
  for sdc in $(CHECKS_SDC); do \
    [ -f $$sdc ] || { echo "CHECK clock_slew FAIL: $$sdc is missing"; exit 1; }; \
  done; \
  if grep -nE '^[^\#]*-clock_path' $(CHECKS_SDC); then \
    echo "CHECK clock_slew FAIL: not implemented, a clock-path slew limit is set and nothing measures it"; exit 1; \
  fi; \
  echo "clock_slew: no set_max_transition -clock_path in $(CHECKS_SDC)"; \
  echo "CHECK clock_slew PASS"

.PHONY: own-checks test-own-checks $(addprefix own-check-,$(OWN_CHECKS))

# run one check, keeping its log and exit status whatever the outcome
$(addprefix own-check-,$(OWN_CHECKS)): own-check-%:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/$*.result
	@echo "own-checks: $* ..."
	@start=$$SECONDS; status=0; \
	( $(check_$*) ) 2>&1 | tee $(CHECKS_OUT)/$*.log || status=$$?; \
	echo "$$status $$((SECONDS - start))" > $(CHECKS_OUT)/$*.result

# every check, then the table
own-checks: $(addprefix own-check-,$(OWN_CHECKS))
	@failed=0; \
	echo; printf '%-12s %-6s %8s  %s\n' check result seconds detail; \
	for name in $(OWN_CHECKS); do \
	  status=missing; seconds=-; \
	  if [ -f $(CHECKS_OUT)/$$name.result ]; then read status seconds < $(CHECKS_OUT)/$$name.result; fi; \
	  line=$$(grep -E "^CHECK $$name (PASS|FAIL)" $(CHECKS_OUT)/$$name.log 2>/dev/null | tail -1 || true); \
	  if [ "$$status" = 0 ] && [ "$$line" = "CHECK $$name PASS" ]; then \
	    result=PASS; detail=""; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); detail="$${line#CHECK $$name FAIL: }"; \
	    [ -n "$$line" ] || detail="exit $$status, no result line"; \
	    [ "$$status" != 124 ] || detail="timed out"; \
	  fi; \
	  printf '%-12s %-6s %8s  %s\n' $$name $$result $$seconds "$$detail"; \
	done; \
	echo "own-checks: logs in $(CHECKS_OUT)"; \
	echo "own-checks: $$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# each check on good and bad inputs, the bad ones made under build/
test-own-checks:
	@$(PYTHON) tests/checks/run_checks.py --make "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" \
	  --openroad "$(CHECKS_ORPY)" --netlist $(CHECKS_NETLIST) --odb $(CHECKS_ODB) --design $(CHECKS_DESIGN) \
	  --sdc $(CHECKS_SDC) --out $(CHECKS_OUT)/tests

