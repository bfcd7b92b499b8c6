FLOW_DIR := flow
BUILD_ROOT ?= build
NUM_CORES ?= 4
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
ODB_PYTHON := PYTHONPATH=$(FLOW_DIR) openroad -python -no_init -exit -threads $(NUM_CORES)
YOSYS := yosys

ENGINE := slice_engine
TOP := slice_compounder

# rtl as the design descriptions list it
slice_engine_RTL ?= $(call design_files,designs/slice_engine.json)
slice_compounder_RTL ?= $(call design_files,design.json)

# synthesis. Rvt serves only the clock gate that the rtl instantiates, the
# smallest drives stay out for pin access as on the kit's own flow, and flops
# are DFFHQNx1 alone, since scan swaps them for SDFHx1.
DONT_USE_CELLS := *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*
slice_engine_BLACKBOXES :=
slice_engine_KEEP_MODULES :=
slice_compounder_BLACKBOXES := slice_engine

# the top's reset synchronizers stay modules of their own, because synthesis
# would otherwise merge those of the ready and valid gates at the west and
# east edges into the core's as equal registers and tie both edges to one flop
slice_compounder_KEEP_MODULES := reset_sync

# abc maps for the 943 ps period less the flop's clock to output and setup,
# the uncertainty and the 5% derate (943 - 45 - 25 - 30 - 45)
slice_engine_ABC_DELAY := 800
slice_compounder_ABC_DELAY := 800

# constraints
slice_engine_SDC_FUNC := constraints/slice_engine_func.sdc
slice_compounder_SDC_FUNC := constraints/slice_compounder_func.sdc

# floorplan. The engine is sized for 52% utilization at 1.4:1 from its placed
# area (about 9,700 um2 of cells and taps and 5,618 um2 of srams in a
# 29,480 um2 core). The top is a 2:1 rectangle around four engines and 10 um
# channels. Both cores lie on the site grid.
slice_engine_DIE_AREA := 0 0 147.0 205.74
slice_engine_CORE_AREA := 1.08 1.08 145.908 204.66
slice_engine_FLOORPLAN := $(FLOW_DIR)/floorplan_engine.py
slice_compounder_DIE_AREA := 0 0 624.0 312.0
slice_compounder_CORE_AREA := 1.08 1.08 622.92 310.92
slice_compounder_FLOORPLAN := $(FLOW_DIR)/floorplan_top.py

# power grid
slice_engine_PDN := $(FLOW_DIR)/pdn_engine.tcl
slice_compounder_PDN := $(FLOW_DIR)/pdn_top.tcl

# scan replacement after the floorplan and spare groups after global
# placement enter as hook scripts
POST_FLOORPLAN_HOOKS ?=
POST_GLOBAL_PLACE_HOOKS ?=

# placement and routing layers. The top's band holds 3% of cells, and its
# global route on a plain placement overflows nowhere, but the placer's own
# estimate counts the engines' blocked layers at their pin edges and reverts
# its routability passes without end, so the top places for timing alone.
slice_engine_PLACE_DENSITY := 0.65
slice_engine_PLACE_ARGS := -timing_driven -routability_driven
slice_engine_MAX_ROUTING_LAYER := M6
slice_compounder_PLACE_DENSITY := 0.60
slice_compounder_PLACE_ARGS := -timing_driven
slice_compounder_MAX_ROUTING_LAYER := M7

# ports whose registers are placed beside their pins: the engine's placer
# meets its own budgets, while the top's sample and pixel ports must be
# registered within a few um of the west and east edges
slice_engine_PORT_REGISTER_PORTS :=
slice_compounder_PORT_REGISTER_PORTS := s_axis_* m_axis_* frame_sync

# the top reads the engine as a macro
slice_engine_EXTRA_LEFS :=
slice_engine_EXTRA_LIBS :=
slice_compounder_EXTRA_LEFS := $(BUILD_ROOT)/$(ENGINE)/3_abstract.lef
slice_compounder_EXTRA_LIBS := $(BUILD_ROOT)/$(ENGINE)/3_abstract_slow.lib

level_env = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) \
  DESIGN=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) RTL_FILES="$($(1)_RTL)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" BLACKBOXES="$($(1)_BLACKBOXES)" \
  KEEP_MODULES="$($(1)_KEEP_MODULES)" ABC_DELAY=$($(1)_ABC_DELAY) \
  SDC_FUNC=$($(1)_SDC_FUNC) DIE_AREA="$($(1)_DIE_AREA)" CORE_AREA="$($(1)_CORE_AREA)" \
  PDN_TCL=$($(1)_PDN) POST_FLOORPLAN_HOOKS="$(POST_FLOORPLAN_HOOKS)" \
  POST_GLOBAL_PLACE_HOOKS="$(POST_GLOBAL_PLACE_HOOKS)" \
  PORT_REGISTER_PORTS="$($(1)_PORT_REGISTER_PORTS)" \
  PLACE_DENSITY=$($(1)_PLACE_DENSITY) PLACE_ARGS="$($(1)_PLACE_ARGS)" MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) \
  EXTRA_LEFS="$($(1)_EXTRA_LEFS)" EXTRA_LIBS="$($(1)_EXTRA_LIBS)"

# run one stage of a level with its log under build/LEVEL/logs
define stage
	@mkdir -p $(BUILD_ROOT)/$*/logs $(BUILD_ROOT)/$*/reports
	@echo "$*: $(notdir $@) ($(BUILD_ROOT)/$*/logs/$(1).log)"
	@start=$$(date +%s); \
	if $(call level_env,$*) $(2) > $(BUILD_ROOT)/$*/logs/$(1).log 2>&1; then \
	  echo "$*: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_ROOT)/$*/logs/$(1).log; \
	else \
	  tail -n 30 $(BUILD_ROOT)/$*/logs/$(1).log; echo "$*: $(1) failed"; exit 1; \
	fi
endef

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

$(BUILD_ROOT)/%/1_synth.v: $$($$*_RTL) $(FLOW_DIR)/synth.tcl
	$(call stage,1_synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

$(BUILD_ROOT)/%/2_1_init.odb: $(BUILD_ROOT)/%/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/load.tcl $$($$*_SDC_FUNC) $$($$*_EXTRA_LEFS) $$($$*_EXTRA_LIBS)
	$(call stage,2_1_init,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

$(BUILD_ROOT)/%/2_2_macros.odb: $(BUILD_ROOT)/%/2_1_init.odb $$($$*_FLOORPLAN) $(FLOW_DIR)/floorplan_common.py
	$(call stage,2_2_macros,$(ODB_PYTHON) $($*_FLOORPLAN))

$(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/2_2_macros.odb $(FLOW_DIR)/power.tcl $$($$*_PDN) $(FLOW_DIR)/load.tcl
	$(call stage,2_3_power,$(OPENROAD) $(FLOW_DIR)/power.tcl)

$(BUILD_ROOT)/%/3_1_global_place.odb: $(BUILD_ROOT)/%/2_floorplan.odb $(FLOW_DIR)/global_place.tcl
	$(call stage,3_1_global_place,$(OPENROAD) $(FLOW_DIR)/global_place.tcl)

$(BUILD_ROOT)/%/3_place.odb: $(BUILD_ROOT)/%/3_1_global_place.odb $(FLOW_DIR)/detail_place.tcl
	$(call stage,3_2_detail_place,$(OPENROAD) $(FLOW_DIR)/detail_place.tcl)

$(BUILD_ROOT)/%/reports/3_place.rpt: $(BUILD_ROOT)/%/3_place.odb $(FLOW_DIR)/report.tcl
	$(call stage,3_3_report,$(OPENROAD) $(FLOW_DIR)/report.tcl)

$(BUILD_ROOT)/%/3_abstract.lef $(BUILD_ROOT)/%/3_abstract_slow.lib: $(BUILD_ROOT)/%/3_place.odb $(FLOW_DIR)/abstract.tcl
	$(call stage,3_4_abstract,$(OPENROAD) $(FLOW_DIR)/abstract.tcl)

$(BUILD_ROOT)/%/reports/ci_checks.rpt: $(BUILD_ROOT)/%/3_1_global_place.odb $(FLOW_DIR)/ci_checks.tcl
	$(call stage,ci_checks,$(OPENROAD) $(FLOW_DIR)/ci_checks.tcl)

.PHONY: synth-engine synth-top engine top engine-abstract ci-engine check-floorplan check-floorplan-top check-floorplan-bad

synth-engine: $(BUILD_ROOT)/$(ENGINE)/1_synth.v
synth-top: $(BUILD_ROOT)/$(TOP)/1_synth.v
engine: $(BUILD_ROOT)/$(ENGINE)/reports/3_place.rpt
engine-abstract: $(BUILD_ROOT)/$(ENGINE)/3_abstract.lef
top: $(BUILD_ROOT)/$(TOP)/reports/3_place.rpt

# landing check: the engine through global placement with its sign-off rules
ci-engine: $(BUILD_ROOT)/$(ENGINE)/reports/ci_checks.rpt

# floorplan and scan targets of the placed levels
CHECK_FLOORPLAN := openroad -python -no_init -exit scripts/check_floorplan.py --settings $(FLOW_DIR)/flow.mk

check-floorplan: $(BUILD_ROOT)/$(ENGINE)/3_place.odb
	@$(CHECK_FLOORPLAN) --db $< --level $(ENGINE) --limits signoff/$(ENGINE).limits.toml > $(<D)/reports/check_floorplan.txt 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|NOTE)|passed|Error" $(<D)/reports/check_floorplan.txt; exit $$status

check-floorplan-top: $(BUILD_ROOT)/$(TOP)/3_place.odb
	@$(CHECK_FLOORPLAN) --db $< --level $(TOP) --limits signoff/$(TOP).limits.toml > $(<D)/reports/check_floorplan.txt 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|NOTE)|passed|Error" $(<D)/reports/check_floorplan.txt; exit $$status

# the check must fail, for the right reasons, on a floorplan that breaks them
BAD_FLOORPLAN_FAILURES := "west group channel width" "west sram channel free of cells" "orientation of bank_east\[0\]" "pin sides"
check-floorplan-bad:
	@output=$$($(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad/slice_engine.def --level $(ENGINE) \
	  --limits signoff/$(ENGINE).limits.toml 2>&1); status=$$?; \
	echo "$$output" | grep -E "^FAIL"; \
	if [ $$status -ne 1 ]; then echo "check_floorplan passed a bad floorplan (status $$status)"; exit 1; fi; \
	for failure in $(BAD_FLOORPLAN_FAILURES); do \
	  echo "$$output" | grep -q "^FAIL $$failure" || { echo "check_floorplan missed: $$failure"; exit 1; }; \
	done; \
	echo "check_floorplan rejects the bad floorplan"
