# Hand-off views

VIEWS_OUT ?= build/views
VIEWS_WORK := $(VIEWS_OUT)/work
VIEWS_LOGS := $(VIEWS_WORK)/logs
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
export VIEWS_OUT
export VIEWS_THREADS ?= $(FLOW_THREADS)

VIEWS_ORFLOW = $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_ORPY = $(OPENROAD) -python -no_splash -no_init -threads $(VIEWS_THREADS)
VIEWS_STAGE = $(PYTHON) scripts/stage.py --name views-$(1) --stamp $(VIEWS_WORK)/$(1).stamp --log $(VIEWS_LOGS)/$(1).log
VIEWS_SAY = grep -h '^views' $(VIEWS_LOGS)/$(1).log || true
VIEWS_FINAL := $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef

# typical corner, every flavour the flow can place
VIEWS_TT_VTS := RVT LVT SLVT
export VIEWS_TT_LIBS := $(foreach vt,$(VIEWS_TT_VTS),$(foreach group,$(FLOW_LIB_GROUPS),build/lib/asap7sc7p5t_$(group)_$(vt)_TT_nldm_$(call lib_version,$(group)).lib))

.PHONY: views views-libs views-gds views-lef views-netlist views-spef views-sdc views-model views-compare views-pins

views: views-gds views-lef views-netlist views-spef views-sdc views-model views-compare views-pins
	@echo "views: $(VIEWS_OUT)"
	@ls -l $(VIEWS_OUT) | grep -v '^total' | grep -v ' work$$' || true

# Unpack the typical libraries beside the slow and fast ones. The setup target
# is not run here because it rewrites libraries that a running flow reads.
$(VIEWS_TT_LIBS): build/lib/%.lib:
	@mkdir -p build/lib
	@source=$(PLATFORM_DIR)/lib/NLDM/$*.lib; \
	if [ -f $$source.gz ]; then zcat $$source.gz > $@.part; else cp $$source $@.part; fi; \
	mv $@.part $@

views-libs: $(VIEWS_TT_LIBS)
	@for lib in $(FLOW_SS_LIBS) $(FLOW_REPAIR_LIBS) $(FLOW_FF_LIBS) $(FLOW_MACRO_LIBS) $(FLOW_MACRO_LEFS); do \
	  [ -f $$lib ] || { echo "views: $$lib is missing, run make setup"; exit 1; }; \
	done
	@echo "views: libraries ready, $(words $(VIEWS_TT_LIBS)) typical ones under build/lib"

# Copy the streamed layout when it is newer than the database, or stream it again.
views-gds:
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS)
	@start=$$SECONDS; \
	gds=$(FLOW_OUT)/final.gds; odb=$(FLOW_OUT)/final.odb; def=$(FLOW_OUT)/final.def; \
	[ -f $$odb ] || { echo "views: $$odb is missing"; exit 1; }; \
	if [ -z "$(VIEWS_RESTREAM)" ] && [ -f $$gds ] && [ $$gds -nt $$odb ]; then \
	  cp -f $$gds $(VIEWS_OUT)/$(FLOW_TOP).gds; \
	  echo "views: wrote $(VIEWS_OUT)/$(FLOW_TOP).gds, copy of $$gds"; \
	else \
	  [ -f $$def ] && [ ! $$odb -nt $$def ] || { echo "views: $$def is missing or older than $$odb"; exit 1; }; \
	  echo "views: streaming $$def again ($$gds is missing, older than $$odb, or VIEWS_RESTREAM is set)"; \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(VIEWS_WORK)/klayout.lyt --lef-files $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) \
	    --reference-dir $(VIEWS_WORK) > $(VIEWS_LOGS)/gds.log 2>&1; \
	  env GDS_ALLOW_EMPTY='$(FLOW_GDS_EMPTY)' $(KLAYOUT) -zz \
	    -rd design_name=$(FLOW_TOP) -rd in_def=$$def -rd in_files="$(FLOW_GDS_FILES)" \
	    -rd seal_file= -rd out_file=$(VIEWS_OUT)/$(FLOW_TOP).gds -rd tech_file=$(VIEWS_WORK)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(VIEWS_LOGS)/gds.log 2>&1 \
	    || { tail -15 $(VIEWS_LOGS)/gds.log; echo "views: streaming failed, log $(VIEWS_LOGS)/gds.log"; exit 1; }; \
	  echo "views: wrote $(VIEWS_OUT)/$(FLOW_TOP).gds, streamed from $$def"; \
	fi; \
	echo "views: gds took $$((SECONDS - start)) s"

# abstract, then the checks against the netlist's ports
views-lef:
	@mkdir -p $(VIEWS_WORK)
	@$(call VIEWS_STAGE,lef) --inputs flow/views/abstract.tcl flow/views/finish_lef.py flow/views/verilog_ports.py \
	  $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.v --outputs $(VIEWS_OUT)/$(FLOW_TOP).lef \
	  -- bash -c '$(VIEWS_ORFLOW) flow/views/abstract.tcl && $(VIEWS_ORPY) flow/views/finish_lef.py \
	  --raw $(VIEWS_WORK)/abstract.lef --odb $(FLOW_OUT)/final.odb --netlist $(FLOW_OUT)/final.v --out $(VIEWS_OUT)/$(FLOW_TOP).lef'
	@$(call VIEWS_SAY,lef)

views-netlist:
	@mkdir -p $(VIEWS_WORK)
	@$(call VIEWS_STAGE,netlist) --inputs flow/views/netlist.tcl $(FLOW_OUT)/final.odb \
	  --outputs $(VIEWS_OUT)/$(FLOW_TOP).v $(VIEWS_OUT)/$(FLOW_TOP)_physical.v -- $(VIEWS_ORFLOW) flow/views/netlist.tcl
	@$(call VIEWS_SAY,netlist)

# One rule set, so every corner gets the flow's own extraction.
views-spef:
	@mkdir -p $(VIEWS_OUT)
	@start=$$SECONDS; spef=$(FLOW_OUT)/final.spef; \
	[ -f $$spef ] && [ ! $(FLOW_OUT)/final.odb -nt $$spef ] || { echo "views: $$spef is missing or older than final.odb"; exit 1; }; \
	for corner in $(VIEWS_CORNERS); do \
	  cp -f $$spef $(VIEWS_OUT)/$(FLOW_TOP)_$$corner.spef; \
	  echo "views: wrote $(VIEWS_OUT)/$(FLOW_TOP)_$$corner.spef"; \
	done; \
	echo "views: the $(words $(VIEWS_CORNERS)) parasitic files are the same extraction, sha256 $$(sha256sum $$spef | cut -c1-16)"; \
	echo "views: spef took $$((SECONDS - start)) s"

# constraints as OpenSTA resolved them, one session per mode with every corner
views-sdc: views-libs
	@mkdir -p $(VIEWS_WORK)
	@for mode in $(VIEWS_MODES); do \
	  $(call VIEWS_STAGE,sdc_$$mode) --inputs flow/views/corner.tcl flow/views/sdc.tcl flow/views/sdc_read.tcl constraints/$$mode.sdc $(VIEWS_FINAL) \
	    --outputs $(VIEWS_OUT)/$(FLOW_TOP)_$$mode.sdc -- env VIEWS_MODE=$$mode \
    bash -c '$(VIEWS_ORFLOW) flow/views/sdc.tcl && $(VIEWS_ORFLOW) flow/views/sdc_read.tcl'; \
	  $(call VIEWS_SAY,sdc_$$mode); \
	done

# Liberty models. In each corner the writer gives the pins and arcs, the
# block's own timing under the sign-off constraints gives the figures, and
# the writer's model timed under the same drivers and loads gives the offset
# of each arc from the clock's arrival at the model's pins.
VIEWS_STA = sta -no_init -no_splash -exit
VIEWS_MODEL_TCL := flow/views/corner.tcl flow/views/port_figures.tcl flow/views/model_ports.tcl
VIEWS_BASE = $(VIEWS_WORK)/$(FLOW_TOP)_$(1).base.lib
VIEWS_WRAPPER := $(VIEWS_WORK)/$(FLOW_TOP)_wrapper.v

# Loads of the output tables, fF, with the constraints' own loads added. The
# tables are linear between them, and each pair of points is moved out by
# what the straight line between them misses halfway.
VIEWS_MODEL_LOADS ?= 0 1.44 2.88 5.76 8.64 11.52 17.28 23.04 34.56 46.08

# Time one corner's model in the wrapper, with the arguments corner, late
# model, early model (none for the writer's), figures and stage name.
VIEWS_TIME_MODEL = $(call VIEWS_STAGE,$(5)) --inputs $(VIEWS_MODEL_TCL) $(VIEWS_WORK)/func_model.sdc $(VIEWS_WRAPPER) $(2) $(3) \
	--outputs $(4) -- env VIEWS_CORNER=$(1) VIEWS_MODEL_LATE=$(2) VIEWS_MODEL_EARLY=$(3) VIEWS_MODEL_CSV=$(4) \
	VIEWS_MODEL_LOADS='$(VIEWS_MODEL_LOADS)' $(VIEWS_STA) flow/views/model_ports.tcl

$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc flow/views/model_sdc.py
	@mkdir -p $(VIEWS_WORK)
	@$(PYTHON) flow/views/model_sdc.py constraints/func.sdc --ideal $(VIEWS_WORK)/func_ideal.sdc --model $@

# the output ports' nets alone, which the block's sessions read again at each load
$(VIEWS_WORK)/outputs.spef: $(FLOW_OUT)/final.spef flow/views/port_spef.py
	@mkdir -p $(VIEWS_WORK)
	@$(PYTHON) flow/views/port_spef.py $< $@

views-model: views-libs $(VIEWS_WORK)/func_model.sdc $(VIEWS_WORK)/outputs.spef
	@for corner in $(VIEWS_CORNERS); do \
	  $(call VIEWS_STAGE,model_$$corner) --inputs flow/views/corner.tcl flow/views/model.tcl $(VIEWS_WORK)/func_ideal.sdc $(VIEWS_FINAL) \
	    --outputs $(call VIEWS_BASE,$$corner) -- env VIEWS_CORNER=$$corner $(VIEWS_ORFLOW) flow/views/model.tcl; \
	  $(call VIEWS_SAY,model_$$corner); \
	  $(call VIEWS_STAGE,ports_$$corner) --inputs flow/views/corner.tcl flow/views/port_figures.tcl flow/views/port_timing.tcl \
	    constraints/func.sdc $(VIEWS_FINAL) $(VIEWS_WORK)/outputs.spef --outputs $(VIEWS_WORK)/block_ports_$$corner.csv \
	    -- env VIEWS_CORNER=$$corner VIEWS_MODEL_LOADS='$(VIEWS_MODEL_LOADS)' $(VIEWS_ORFLOW) flow/views/port_timing.tcl; \
	  $(call VIEWS_SAY,ports_$$corner); \
	  $(PYTHON) flow/views/model_lib.py wrapper --base $(call VIEWS_BASE,$$corner) --top $(FLOW_TOP) --out $(VIEWS_WRAPPER); \
	  $(call VIEWS_TIME_MODEL,$$corner,$(call VIEWS_BASE,$$corner),,$(VIEWS_WORK)/base_ports_$$corner.csv,base_$$corner); \
	  $(call VIEWS_SAY,base_$$corner); \
	  $(PYTHON) flow/views/model_lib.py fold --base $(call VIEWS_BASE,$$corner) --block $(VIEWS_WORK)/block_ports_$$corner.csv \
	    --model $(VIEWS_WORK)/base_ports_$$corner.csv --late $(VIEWS_OUT)/$(FLOW_TOP)_$$corner.lib \
	    --early $(VIEWS_OUT)/$(FLOW_TOP)_$${corner}_early.lib --loads '$(VIEWS_MODEL_LOADS)'; \
	done

# the models against the block's own timing, failing on any optimistic arc
views-compare: views-model
	@for corner in $(VIEWS_CORNERS); do \
	  $(call VIEWS_TIME_MODEL,$$corner,$(VIEWS_OUT)/$(FLOW_TOP)_$$corner.lib,$(VIEWS_OUT)/$(FLOW_TOP)_$${corner}_early.lib,$(VIEWS_WORK)/model_ports_$$corner.csv,compare_$$corner); \
	  $(call VIEWS_SAY,compare_$$corner); \
	done
	@$(PYTHON) flow/views/compare_model.py --views $(VIEWS_OUT) --work $(VIEWS_WORK) --top $(FLOW_TOP) \
	  --corners $(VIEWS_CORNERS) --out $(VIEWS_OUT)/reports/model_compare.txt

# The comparison must fail on a model with one arc made optimistic. The
# altered models of the first corner are written and timed under build/views/test.
VIEWS_TEST := $(VIEWS_OUT)/test
VIEWS_TEST_CORNER := $(firstword $(VIEWS_CORNERS))
VIEWS_TEST_ARC ?= e_rx_data[7]:hold:0.5

.PHONY: test-views
test-views: views-model
	@mkdir -p $(VIEWS_TEST)/work
	@corner=$(VIEWS_TEST_CORNER); \
	$(PYTHON) flow/views/model_lib.py fold --base $(call VIEWS_BASE,$$corner) --block $(VIEWS_WORK)/block_ports_$$corner.csv \
	  --model $(VIEWS_WORK)/base_ports_$$corner.csv --late $(VIEWS_TEST)/$(FLOW_TOP)_$$corner.lib \
	  --early $(VIEWS_TEST)/$(FLOW_TOP)_$${corner}_early.lib --loads '$(VIEWS_MODEL_LOADS)' --optimistic '$(VIEWS_TEST_ARC)'; \
	cp -f $(VIEWS_WORK)/block_ports_$$corner.csv $(VIEWS_TEST)/work/; \
	$(call VIEWS_TIME_MODEL,$$corner,$(VIEWS_TEST)/$(FLOW_TOP)_$$corner.lib,$(VIEWS_TEST)/$(FLOW_TOP)_$${corner}_early.lib,$(VIEWS_TEST)/work/model_ports_$$corner.csv,test_$$corner); \
	if $(PYTHON) flow/views/compare_model.py --views $(VIEWS_TEST) --work $(VIEWS_TEST)/work --top $(FLOW_TOP) \
	  --corners $$corner --out $(VIEWS_TEST)/model_compare.txt > $(VIEWS_TEST)/compare.log 2>&1; then \
	  cat $(VIEWS_TEST)/compare.log; echo "test-views: FAIL, the comparison passed a model with $(VIEWS_TEST_ARC) made optimistic"; exit 1; \
	fi; \
	grep -E '^(optimistic|views: model comparison)' $(VIEWS_TEST)/compare.log; \
	grep -qF 'optimistic: '$$corner' $(word 1,$(subst :, ,$(VIEWS_TEST_ARC))) $(word 2,$(subst :, ,$(VIEWS_TEST_ARC)))' $(VIEWS_TEST)/compare.log \
	  || { echo "test-views: FAIL, the comparison failed but not on $(VIEWS_TEST_ARC)"; exit 1; }; \
	echo "test-views: PASS, the comparison fails on a model with $(VIEWS_TEST_ARC) made optimistic"

views-pins:
	@mkdir -p $(VIEWS_WORK)
	@$(call VIEWS_STAGE,pins) --inputs flow/views/pin_order.py flow/views/verilog_ports.py $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.v \
	  --outputs $(VIEWS_OUT)/$(FLOW_TOP)_pins.csv -- $(VIEWS_ORPY) flow/views/pin_order.py $(FLOW_OUT)/final.odb \
	  --netlist $(FLOW_OUT)/final.v --out $(VIEWS_OUT)/$(FLOW_TOP)_pins.csv
	@$(call VIEWS_SAY,pins)
