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

# floorplan. The engine's core holds its placed area at 52% and its die is
# 1.4:1 (flow/floorplan.tcl). PLACE_GROWTH is the placed area of cells, taps
# and spares over the synthesized netlist's cell area: 10,659 um2 over
# 9,646.7 um2 in run W1, from the scan flops, placement repair, spares and
# taps. The top is 2:1 around four engines with 10 um channels.
slice_engine_UTILIZATION := 52
slice_engine_ASPECT := 1.4
slice_engine_PLACE_GROWTH := 1.105
slice_engine_FLOORPLAN := $(FLOW_DIR)/floorplan_engine.py
slice_compounder_ASPECT := 0.5
slice_compounder_ENGINE_CHANNEL := 10
slice_compounder_FLOORPLAN := $(FLOW_DIR)/floorplan_top.py

# power grid
slice_engine_PDN := $(FLOW_DIR)/pdn_engine.tcl
slice_compounder_PDN := $(FLOW_DIR)/pdn_top.tcl

# scan replacement after the floorplan; spare groups and chain stitching
# after global placement
POST_FLOORPLAN_HOOKS := $(FLOW_DIR)/scan_replace.tcl
POST_GLOBAL_PLACE_HOOKS := $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scan_stitch.tcl

# scan chains, clock port:first index:count. The engine's eight chains are
# its scan_in and scan_out[7:0]; the top's own are [37:32] on clk and
# [39:38] on apb_clk, while [31:0] run through the engines. Each engine
# chain ends on one of the top's clk flops beside its scan_out port
# (SCAN_TAILS), since the engine's arc to its scan_out pin leaves too little
# of the port's budget (run T12).
slice_engine_SCAN_CHAINS := clk:0:8
slice_compounder_SCAN_CHAINS := clk:32:6 apb_clk:38:2
slice_engine_SCAN_TAILS :=
slice_compounder_SCAN_TAILS := clk:0:32

# spare groups: about 2% of the instances, every cell within 30 um of a
# group (28 um or 29 um between centres, so that legalization keeps a
# margin; the top's band needs the wider reach to stay near 2%), a
# scan flop of each local clock, and in the engine a group beside each
# lane's weight registers for the clamp of revision B1
slice_engine_SPARE_REACH := 28
slice_compounder_SPARE_REACH := 29
SPARE_SHARE := 0.02
# instances at the end over those at global placement, measured in run W1
# (engine 85,307 over 78,992 without spares and taps, top 16,382 over
# 12,031), with a point of margin at the engine
slice_engine_SPARE_GROWTH := 1.09
slice_compounder_SPARE_GROWTH := 1.36
slice_engine_SPARE_CLOCKS := clk
slice_engine_SPARE_NEAR := *u_weight.w1_q*
slice_compounder_SPARE_CLOCKS := clk apb_clk
slice_compounder_SPARE_NEAR :=

# clock tree buffers, low threshold as the flops are
CTS_ROOT_BUF := BUFx12_ASAP7_75t_L
CTS_BUFS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L

# repair margins in ps: setup for the gap between the flow's estimate and
# sign-off's extraction, hold in the engine for the same gap (W2: a port
# path at +0.2 ps on global route's estimate read -6.4 ps on the ECO
# stage's extraction, runs/signoff_all.rst). Inside an engine, flat timing
# read the engine's own worst hold (FT1f: +1.1 ps at FF at both,
# runs/flat_hold.rst)
SETUP_MARGIN := 10
slice_engine_HOLD_MARGIN := 10
# at the top the margin is the gap between the flow's hold slack on the
# global-route estimate and sign-off's on the extraction, both at FF, read on
# the first layout (T6 against T6b, runs/top_closure.rst): over the 229
# endpoints within 5 ps of failing at sign-off the flow read a median of
# 1.4 ps and a 98th percentile of 13.5 ps more slack, and the 28 failing
# endpoints had 3.0 to 20.7 ps more. The earlier 2 ps came from the 860 ps
# tree, whose derates set hold against setup at the port registers (run X3);
# the top's own trunk (flow/top_clock.tcl) takes that depth away.
slice_compounder_HOLD_MARGIN := 14

# hold repair may add buffers up to this share of the instances; the SRAM
# inputs and the top's engine boundary need more than the default 20%
HOLD_BUFFER_PERCENT := 60

# 1: each SRAM's clock pin moved up the tree ahead of its launching
# registers after the tree is balanced (flow/sram_clock.tcl), in the engine;
# SRAM_CLOCK on the command line sets both levels
slice_engine_SRAM_CLOCK := 1
slice_compounder_SRAM_CLOCK := 0
# the top's clock nets keep only the trunk's double spacing from global
# routing on (flow/global_route.tcl): with the tree's root rules as well,
# global routing stopped on GRT-0228 (run W2t), with the trunk's alone it
# did not (run NT1 in runs/top_closure.rst)
slice_engine_CLOCK_NDR := 1
slice_compounder_CLOCK_NDR := trunk
SRAM_CLOCK ?=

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

# the top reads the routed engine as a macro: its abstract, a timing view
# for each corner (CORNER stands for the corner's name) and its GDS
slice_engine_EXTRA_LEFS :=
slice_engine_EXTRA_LIBS :=
slice_engine_EXTRA_GDS :=
slice_compounder_EXTRA_LEFS := $(BUILD_ROOT)/$(ENGINE)/6_final.lef
slice_compounder_EXTRA_LIBS := $(BUILD_ROOT)/$(ENGINE)/6_final_CORNER.lib
slice_compounder_EXTRA_LIB_FILES := $(foreach corner,SS TT FF,$(BUILD_ROOT)/$(ENGINE)/6_final_$(corner).lib)
slice_compounder_EXTRA_GDS := $(BUILD_ROOT)/$(ENGINE)/6_final.gds
# the stages take the engine's views by their content, not their dates
# (6_views.sum and 6_layout.sum, below): the top starts again from its
# floorplan when the engine's abstract or timing views change, and streams
# its GDS again when the engine's layout changes
slice_engine_VIEW_SUMS :=
slice_engine_GDS_SUMS :=
slice_compounder_VIEW_SUMS := $(BUILD_ROOT)/$(ENGINE)/6_views.sum
slice_compounder_GDS_SUMS := $(BUILD_ROOT)/$(ENGINE)/6_layout.sum

level_env = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) \
  DESIGN=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) RTL_FILES="$($(1)_RTL)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" BLACKBOXES="$($(1)_BLACKBOXES)" \
  KEEP_MODULES="$($(1)_KEEP_MODULES)" ABC_DELAY=$($(1)_ABC_DELAY) \
  SDC_FUNC=$($(1)_SDC_FUNC) ASPECT=$($(1)_ASPECT) UTILIZATION=$($(1)_UTILIZATION) PLACE_GROWTH=$($(1)_PLACE_GROWTH) ENGINE_CHANNEL=$($(1)_ENGINE_CHANNEL) \
  PDN_TCL=$($(1)_PDN) POST_FLOORPLAN_HOOKS="$(POST_FLOORPLAN_HOOKS)" \
  POST_GLOBAL_PLACE_HOOKS="$(POST_GLOBAL_PLACE_HOOKS)" \
  PORT_REGISTER_PORTS="$($(1)_PORT_REGISTER_PORTS)" \
  PLACE_DENSITY=$($(1)_PLACE_DENSITY) PLACE_ARGS="$($(1)_PLACE_ARGS)" MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) \
  EXTRA_LEFS="$($(1)_EXTRA_LEFS)" EXTRA_LIBS="$($(1)_EXTRA_LIBS)" \
  SCAN_CHAINS="$($(1)_SCAN_CHAINS)" SCAN_TAILS="$($(1)_SCAN_TAILS)" SPARE_CLOCKS="$($(1)_SPARE_CLOCKS)" SPARE_NEAR="$($(1)_SPARE_NEAR)" \
  SPARE_REACH=$($(1)_SPARE_REACH) SPARE_SHARE=$(SPARE_SHARE) SPARE_GROWTH=$($(1)_SPARE_GROWTH) \
  CTS_ROOT_BUF=$(CTS_ROOT_BUF) CTS_BUFS="$(CTS_BUFS)" SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$($(1)_HOLD_MARGIN) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) \
  SRAM_CLOCK=$(or $(SRAM_CLOCK),$($(1)_SRAM_CLOCK)) CLOCK_NDR=$($(1)_CLOCK_NDR)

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

# synthesis. A netlist equal to the one before keeps its date, so that an
# RTL change that synthesis does not see (a simulation check, a comment)
# redoes no later stage.
$(BUILD_ROOT)/%/1_synth.stamp: $$($$*_RTL) $(FLOW_DIR)/synth.tcl
	@mkdir -p $(BUILD_ROOT)/$*
	@if [ -f $(BUILD_ROOT)/$*/1_synth.v ]; then cp -p $(BUILD_ROOT)/$*/1_synth.v $(BUILD_ROOT)/$*/1_synth.prev.v; fi
	$(call stage,1_synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)
	@if cmp -s $(BUILD_ROOT)/$*/1_synth.v $(BUILD_ROOT)/$*/1_synth.prev.v; then \
	  mv $(BUILD_ROOT)/$*/1_synth.prev.v $(BUILD_ROOT)/$*/1_synth.v; echo "$*: netlist unchanged, its date kept"; \
	else rm -f $(BUILD_ROOT)/$*/1_synth.prev.v; fi
	@touch $@

$(BUILD_ROOT)/%/1_synth.v: $(BUILD_ROOT)/%/1_synth.stamp
	@true

# a level's views as the level above takes them: a list of their SHA-256
# sums, which keeps its date while the content is the same, so that a view
# written again unchanged (a stage redone, a checkout laid anew) redoes
# nothing above it. 6_views.sum covers the abstract and the timing views,
# 6_layout.sum the layout (its DEF, since the GDS stream stamps its date).
$(BUILD_ROOT)/%/6_views.sum: $(BUILD_ROOT)/%/6_final.lef $(BUILD_ROOT)/%/6_final_SS.lib $(BUILD_ROOT)/%/6_final_TT.lib $(BUILD_ROOT)/%/6_final_FF.lib
	@cd $(@D) && sha256sum $(notdir $^) > $(@F).new
	@if cmp -s $@.new $@; then rm $@.new; echo "$*: views unchanged, 6_views.sum keeps its date"; else mv $@.new $@; echo "$*: views changed"; fi

$(BUILD_ROOT)/%/6_layout.sum: $(BUILD_ROOT)/%/6_final.gds $(BUILD_ROOT)/%/6_final.def
	@cd $(@D) && sha256sum 6_final.def > $(@F).new
	@if cmp -s $@.new $@; then rm $@.new; echo "$*: layout unchanged, 6_layout.sum keeps its date"; else mv $@.new $@; echo "$*: layout changed"; fi

$(BUILD_ROOT)/%/2_1_init.odb: $(BUILD_ROOT)/%/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/load.tcl $$($$*_SDC_FUNC) $$($$*_VIEW_SUMS)
	$(call stage,2_1_init,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

$(BUILD_ROOT)/%/2_2_macros.odb: $(BUILD_ROOT)/%/2_1_init.odb $$($$*_FLOORPLAN) $(FLOW_DIR)/floorplan_common.py
	$(call stage,2_2_macros,$(ODB_PYTHON) $($*_FLOORPLAN))

$(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/2_2_macros.odb $(FLOW_DIR)/power.tcl $$($$*_PDN) $(FLOW_DIR)/load.tcl $(POST_FLOORPLAN_HOOKS)
	$(call stage,2_3_power,$(OPENROAD) $(FLOW_DIR)/power.tcl)

$(BUILD_ROOT)/%/3_1_global_place.odb: $(BUILD_ROOT)/%/2_floorplan.odb $(FLOW_DIR)/global_place.tcl $(POST_GLOBAL_PLACE_HOOKS)
	$(call stage,3_1_global_place,$(OPENROAD) $(FLOW_DIR)/global_place.tcl)

$(BUILD_ROOT)/%/3_place.odb: $(BUILD_ROOT)/%/3_1_global_place.odb $(FLOW_DIR)/detail_place.tcl
	$(call stage,3_2_detail_place,$(OPENROAD) $(FLOW_DIR)/detail_place.tcl)

$(BUILD_ROOT)/%/reports/3_place.rpt: $(BUILD_ROOT)/%/3_place.odb $(FLOW_DIR)/report.tcl
	$(call stage,3_3_report,$(OPENROAD) $(FLOW_DIR)/report.tcl)

$(BUILD_ROOT)/%/4_cts.odb: $(BUILD_ROOT)/%/3_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_gates.tcl $(FLOW_DIR)/clock_balance.tcl \
  $(FLOW_DIR)/sram_clock.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/fanout_tree.tcl
	$(call stage,4_cts,$(OPENROAD) $(FLOW_DIR)/cts.tcl)

$(BUILD_ROOT)/%/5_1_grt.odb: $(BUILD_ROOT)/%/4_cts.odb $(FLOW_DIR)/global_route.tcl
	$(call stage,5_1_grt,$(OPENROAD) $(FLOW_DIR)/global_route.tcl)

$(BUILD_ROOT)/%/5_route.odb: $(BUILD_ROOT)/%/5_1_grt.odb $(FLOW_DIR)/detail_route.tcl
	$(call stage,5_2_route,$(OPENROAD) $(FLOW_DIR)/detail_route.tcl)

# ECO on the routed database: flow/extract.tcl extracts 5_route.odb in a
# session of its own (an extraction drops the router's patches, so no session
# that extracts writes a database); flow/eco.tcl reads that SPEF at each
# corner, makes the edits and writes 5_3_eco_placed.odb with the changed nets'
# wires removed; the route (ECO_ROUTE, below) routes them and writes
# 5_3_eco.odb; a second extract.tcl session times it. By default the stage repairs what
# sign-off would fail on the extraction: setup or hold slack below 0 ps at SS
# or FF, and flop clock pins above the slew limit. With nothing to repair,
# flow/eco.tcl copies 5_route.odb as 5_3_eco.odb, says so in
# reports/5_3_eco.rpt and writes no 5_3_eco_placed.odb, and no route or
# second extraction runs.
#   ECO_HOLD_MARGIN       hold endpoints below it (ps, at SS or FF) are
#                         repaired (0)
#   ECO_MAX_HOLD_BUFFERS  N: a hold buffer at each of the N worst of those
#                         endpoints, without repair_timing, and no setup repair
#   ECO_EXTRA_NETS        nets (or pins, for their nets) whose wires go too
#   ECO_CLOCK_SLEW        a flop clock pin above it at SS gets a buffer (65 ps)
#   ECO_THRESHOLD_SWAPS   0: no threshold swaps before new hold buffers (1),
#                         to make an ECO that routes
#   ECO_ROUTE             incremental (default) or held: how the changed
#                         nets are routed (below). Revision A0 freezes no
#                         metal, so its route is the router's own incremental
#                         one, which judges every rule of the kit against all
#                         wiring; the held route holds kept nets as special
#                         wiring, against which the router judges no corner
#                         spacing (O2e2s), and serves only to show B1's way
#   ECO_REPAIR_ROUNDS     repair rounds after the held route's check (4)
#   ECO_ACCEPT_MARKERS    1: keep a held route whose check leaves markers,
#                         for sign-off to judge (0: the stage fails)
#   ECO_HOLD_NEAR         um: kept nets this near the changed ones stay
#                         regular in the held route (empty: none; run X9)
#   ECO_DROUTE_END_ITER   the router's last pass, counted from 0 (held: 64, as
#                         the flow's route; incremental: 2, its three
#                         incremental passes)
# After the held route, the router's checker runs afresh on windows around
# the changed nets, on 5_3_eco.odb and on 5_route.odb (flow/eco_check.tcl):
# the router left corner spacings unmarked that the checker finds (run
# X6h2, and B1's engine in run W1, runs/eco_stage.rst). While it finds
# markers that the ECO added, a repair round routes the nets of those
# markers again alone, up to ECO_REPAIR_ROUNDS (4) rounds
# (flow/eco_held_route.sh).
# Before the incremental route, flow/eco_access.py gives every kept wire that
# ends truncated on a pin away from the pin's access points its default
# extension over its own metal, or routes the net again where the metal
# would change: the router's workers take the pin from such an end and
# stopped with DRT-1231 where the pin's access points all lay in the next
# worker (run X6r, runs/eco_stage.rst).
# When the route of a pass leaves hold below 0 ps at SS or FF on its
# extraction, a second pass runs eco.tcl on that routed database and its
# SPEF (5_3_eco_pass1.odb and .spef, the first pass's report and logs kept
# as *_pass1): in run RL6 an ECO clock buffer on a flop's clock pin took
# 41.9 ps routed, more than the placement estimate that the first pass's
# hold repair read, and a scan path into that flop ended at -4.1 ps at FF.
# When the router stops with DRT-1231 all the same, or the held route or that check leaves markers
# between a changed net and a held signal net
# (reports/5_3_eco_marker_nets.txt), the edits and the route run once more
# with those nets among the changed ones, up to three attempts; each failed
# attempt's log and report stay as 5_3_eco_route_N.log and 5_3_eco_N.rpt.
# When the incremental route leaves markers on changed nets alone, with no
# held net in them and no DRT-1231 (RL7's top: one Recheck marker on M2 on
# a changed net after pass 2), the next attempt runs the router's passes
# 0 to 4, whose repair passes from pass 3 on route kept nets beside a
# marker again (run u1, runs/eco_stage.rst), unless ECO_DROUTE_END_ITER is
# set.
# reports/5_3_eco.rpt holds
# the slack before and after at each corner, the edits, the nets routed
# again, the markers left and each session's time and peak memory.
ECO_HOLD_MARGIN ?=
ECO_MAX_HOLD_BUFFERS ?=
# Sign-off's margin, 0 ps, at both levels. Run O2's stage had read the
# engine's input-port hold paths about 7 ps kinder than sign-off, since its
# port budgets counted from a reference register picked before any
# parasitics; every timing stage now picks it again on its own parasitics
# (retime_ports in flow/load.tcl, runs/port_timing.rst), so the repairs
# before detailed routing see the ports as sign-off does.
ECO_EXTRA_NETS ?=
# the top's stage repairs hold to 5 ps: sign-off read u_engine2/scan_in[3]
# 2.7 ps below the stage's own extraction (FH1t in runs/flat_hold.rst)
slice_compounder_ECO_HOLD_MARGIN := 5
ECO_CLOCK_SLEW ?=
ECO_THRESHOLD_SWAPS ?= 1
ECO_DROUTE_END_ITER ?=
ECO_ROUTE ?= incremental
ECO_REPAIR_ROUNDS ?= 4
ECO_ACCEPT_MARKERS ?= 0
ECO_HOLD_NEAR ?=
ECO_TIME ?= /usr/bin/time -v
eco_env = ECO_HOLD_MARGIN="$(or $(ECO_HOLD_MARGIN),$($*_ECO_HOLD_MARGIN))" ECO_MAX_HOLD_BUFFERS="$(or $(ECO_MAX_HOLD_BUFFERS),$($*_ECO_MAX_HOLD_BUFFERS))" ECO_CLOCK_SLEW="$(ECO_CLOCK_SLEW)" \
  ECO_DROUTE_END_ITER="$(ECO_DROUTE_END_ITER)" ECO_THRESHOLD_SWAPS="$(ECO_THRESHOLD_SWAPS)"
eco_dir = $(BUILD_ROOT)/$*

# the route of the changed nets as one shell command. held:
# flow/eco_hold.py writes a DEF of 5_3_eco_placed.odb in which every kept
# net is special wiring, flow/eco_route_held.tcl routes the changed nets on
# it, flow/eco_splice.py copies their wires into 5_3_eco_placed.odb as
# 5_3_eco.odb. incremental (the default): flow/eco_route.tcl, the router's incremental
# passes on 5_3_eco_placed.odb itself (runs X6n to X6n4 in runs/eco_stage.rst).
ifeq ($(ECO_ROUTE),incremental)
eco_route = $(call eco_session,5_3_eco_access,$(ECO_TIME) env PYTHONPATH=$(FLOW_DIR) openroad -python -no_init -exit \
    -threads $(NUM_CORES) $(FLOW_DIR)/eco_access.py $(eco_dir)/5_3_eco_placed.odb $(eco_dir)/reports/5_3_eco_nets.txt) && \
  $(call eco_session,5_3_eco_route,$(ECO_TIME) env ECO_DROUTE_END_ITER="$$route_iter" $(OPENROAD) $(FLOW_DIR)/eco_route.tcl)
else
eco_route = $(call level_env,$*) $(eco_env) TAG=$* ECO_TIME="$(ECO_TIME)" ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) \
  ECO_ACCEPT_MARKERS=$(ECO_ACCEPT_MARKERS) ECO_HOLD_NEAR="$(ECO_HOLD_NEAR)" \
  $(FLOW_DIR)/eco_held_route.sh $(eco_dir) $(eco_dir)/5_route.odb
endif


# one session of the stage as one shell command, whose status is the
# session's: $(1) the log's name, $(2) the command
define eco_session
{ echo "$*: $(1) ($(eco_dir)/logs/$(1).log)"; \
  start=$$(date +%s); \
  if $(call level_env,$*) $(eco_env) $(2) > $(eco_dir)/logs/$(1).log 2>&1; then \
    echo "$*: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(eco_dir)/logs/$(1).log; \
  else \
    tail -n 30 $(eco_dir)/logs/$(1).log; echo "$*: $(1) failed"; false; \
  fi; }
endef

# each session's time and peak memory, from the logs that exist
define eco_usage
for log in $(1); do \
  file=$(eco_dir)/logs/$$log.log; [ -f $$file ] || continue; \
  took=$$(sed -n "s/.*: $$log took \([0-9]*\) s$$/\1 s/p" $$file); \
  echo "session $$log $${took:-failed}," \
    "peak $$(sed -n 's/.*Maximum resident set size (kbytes): \([0-9]*\)/\1/p' $$file | awk '{printf "%.1f", $$1 / 1048576}') GB" \
    >> $(eco_dir)/reports/5_3_eco.rpt; \
done
endef

# one pass of the stage: eco.tcl, then the route of the changed nets, up
# to three attempts; $(1) the environment of eco.tcl (the second pass's
# base database and extraction)
define eco_attempts
extra="$(ECO_EXTRA_NETS)"; route_iter="$(ECO_DROUTE_END_ITER)"; \
for attempt in 1 2 3; do \
  $(call eco_session,5_3_eco,$(1) ECO_EXTRA_NETS="$$extra" $(ECO_TIME) $(OPENROAD) $(FLOW_DIR)/eco.tcl) || exit 1; \
  [ -f $(eco_dir)/5_3_eco_placed.odb ] || break; \
  if $(eco_route); then break; fi; \
  grep -q "^result FAIL" $(eco_dir)/reports/5_3_eco.rpt || \
    echo "result FAIL: the route session ended without a result (logs/5_3_eco_route.log)" >> $(eco_dir)/reports/5_3_eco.rpt; \
  $(call eco_usage,5_3_eco 5_3_eco_access 5_3_eco_hold 5_3_eco_route 5_3_eco_splice 5_3_eco_check_after 5_3_eco_check_before); \
  pins=$$(sed -n 's/.*DRT-1231.*Pin \([^ ]*\) does not have access point.*/\1/p' $(eco_dir)/logs/5_3_eco_route.log | sort -u | tr '\n' ' '); \
  blocking=$$(cat $(eco_dir)/reports/5_3_eco_marker_nets.txt 2>/dev/null | tr '\n' ' '); \
  if [ $$attempt = 3 ]; then rm -f $@; exit 1; fi; \
  if [ -z "$$pins$$blocking" ]; then \
    if [ "$(ECO_ROUTE)" = incremental ] && [ -z "$$route_iter" ] && \
      grep -q "^result FAIL: [0-9]* markers on changed nets" $(eco_dir)/reports/5_3_eco.rpt; then \
      route_iter=4; \
      echo "$*: 5_3_eco: markers on changed nets alone, no held net among them and no DRT-1231: the next attempt runs the router's passes 0 to 4"; \
    else rm -f $@; exit 1; fi; \
  else \
    echo "$*: 5_3_eco: DRT-1231 at '$$pins', held nets in markers of the changed nets '$$blocking': their nets are routed again too"; \
  fi; \
  cp $(eco_dir)/logs/5_3_eco_route.log $(eco_dir)/logs/5_3_eco_route_$$attempt.log; \
  cp $(eco_dir)/reports/5_3_eco.rpt $(eco_dir)/reports/5_3_eco_$$attempt.rpt; \
  extra="$$extra $$pins $$blocking"; \
done
endef

# the extraction after a pass that routed, with its slack at each corner
define eco_extract_after
if [ -f $(eco_dir)/5_3_eco_placed.odb ]; then \
  $(call eco_session,5_3_eco_extract,EXTRACT_DB=5_3_eco.odb EXTRACT_SPEF=5_3_eco.spef EXTRACT_REPORT=5_3_eco.rpt \
    EXTRACT_TAG=after $(ECO_TIME) $(OPENROAD) $(FLOW_DIR)/extract.tcl) || { rm -f $@; exit 1; }; \
else echo "extraction after: none (no wire changed since 5_route.odb)" >> $(eco_dir)/reports/5_3_eco.rpt; fi
endef

$(BUILD_ROOT)/%/5_3_eco_routed.spef: $(BUILD_ROOT)/%/5_route.odb $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/load.tcl $$($$*_SDC_FUNC)
	@mkdir -p $(eco_dir)/logs $(eco_dir)/reports
	@rm -f $(eco_dir)/reports/5_3_extract.rpt
	@$(call eco_session,5_3_extract,EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_3_eco_routed.spef EXTRACT_REPORT=5_3_extract.rpt \
	  EXTRACT_TAG=before $(ECO_TIME) $(OPENROAD) $(FLOW_DIR)/extract.tcl)

$(BUILD_ROOT)/%/5_3_eco.odb: $(BUILD_ROOT)/%/5_route.odb $(BUILD_ROOT)/%/5_3_eco_routed.spef $(FLOW_DIR)/eco.tcl \
  $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_access.py $(FLOW_DIR)/eco_wire.py $(FLOW_DIR)/eco_hold.py $(FLOW_DIR)/eco_route_held.tcl $(FLOW_DIR)/eco_splice.py \
  $(FLOW_DIR)/eco_check.tcl $(FLOW_DIR)/eco_unroute.py $(FLOW_DIR)/eco_held_route.sh $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/load.tcl $$($$*_SDC_FUNC)
	@case "$(ECO_ROUTE)" in held|incremental) ;; *) echo "ECO_ROUTE must be held or incremental, not '$(ECO_ROUTE)'"; exit 1;; esac
	@mkdir -p $(eco_dir)/logs $(eco_dir)/reports
	@rm -f $(eco_dir)/logs/5_3_eco_route_[12].log $(eco_dir)/reports/5_3_eco_[12].rpt $(eco_dir)/logs/5_3_eco_route.log \
	  $(eco_dir)/logs/5_3_eco_extract.log $(eco_dir)/logs/5_3_eco_access.log $(eco_dir)/logs/5_3_eco_hold.log $(eco_dir)/logs/5_3_eco_splice.log \
	  $(eco_dir)/5_3_eco_held.def $(eco_dir)/5_3_eco_held.guide $(eco_dir)/5_3_eco_held.odb \
	  $(eco_dir)/reports/5_3_eco_marker_nets.txt $(eco_dir)/logs/5_3_eco_check_*.log $(eco_dir)/logs/5_3_eco_*_r[0-9]*.log \
	  $(eco_dir)/5_3_eco_pass1.odb $(eco_dir)/5_3_eco_pass1.spef $(eco_dir)/reports/5_3_eco_pass1.rpt $(eco_dir)/logs/5_3_eco*_pass1.log
	@$(call eco_attempts,)
	@$(call eco_extract_after)
	@if awk '/^hold_wns_after_(SS|FF)_ps / && $$2 < 0 { low = 1 } END { exit !low }' $(eco_dir)/reports/5_3_eco.rpt; then \
	  echo "$*: 5_3_eco: hold below 0 ps after the route: a second pass edits 5_3_eco.odb on its own extraction"; \
	  mv $(eco_dir)/5_3_eco.odb $(eco_dir)/5_3_eco_pass1.odb; mv $(eco_dir)/5_3_eco.spef $(eco_dir)/5_3_eco_pass1.spef; \
	  cp $(eco_dir)/reports/5_3_eco.rpt $(eco_dir)/reports/5_3_eco_pass1.rpt; \
	  for log in 5_3_eco 5_3_eco_access 5_3_eco_route 5_3_eco_extract; do \
	    [ -f $(eco_dir)/logs/$$log.log ] && cp $(eco_dir)/logs/$$log.log $(eco_dir)/logs/$${log}_pass1.log; done; \
	  $(call eco_attempts,ECO_BASE_DB=5_3_eco_pass1.odb ECO_BASE_SPEF=5_3_eco_pass1.spef) && \
	  $(call eco_extract_after) && \
	  echo "pass 2 of 2: the first pass's route left hold below 0 ps (reports/5_3_eco_pass1.rpt); this report is the second pass's, on 5_3_eco_pass1.odb" >> $(eco_dir)/reports/5_3_eco.rpt || { rm -f $@; exit 1; }; \
	fi
	@$(call eco_usage,5_3_extract 5_3_eco 5_3_eco_access 5_3_eco_hold 5_3_eco_route 5_3_eco_splice 5_3_eco_check_after 5_3_eco_check_before 5_3_eco_extract)
	@sed 's/^/$*: 5_3_eco: /' $(eco_dir)/reports/5_3_eco.rpt

$(BUILD_ROOT)/%/6_final.odb $(BUILD_ROOT)/%/6_final.def $(BUILD_ROOT)/%/6_final.v $(BUILD_ROOT)/%/6_final.spef $(BUILD_ROOT)/%/6_final.lef &: $(BUILD_ROOT)/%/5_3_eco.odb $(FLOW_DIR)/final.tcl
	$(call stage,6_final,$(OPENROAD) $(FLOW_DIR)/final.tcl)

# timing views, one corner a session
# The engine's views carry its derates in their input checks, since the top
# reads them (flow/views.tcl). The top's own views, which only the chip
# reads, are written as write_timing_model gives them: their inputs are
# timed on two clocks, and the correction times one.
slice_engine_VIEW_DERATES := 1
slice_compounder_VIEW_DERATES := 0
$(BUILD_ROOT)/%/6_final_SS.lib: $(BUILD_ROOT)/%/6_final.odb $(FLOW_DIR)/views.tcl
	$(call stage,6_view_SS,CORNERS=SS VIEW_DERATES=$($*_VIEW_DERATES) $(OPENROAD) $(FLOW_DIR)/views.tcl)
$(BUILD_ROOT)/%/6_final_TT.lib: $(BUILD_ROOT)/%/6_final.odb $(FLOW_DIR)/views.tcl
	$(call stage,6_view_TT,CORNERS=TT VIEW_DERATES=$($*_VIEW_DERATES) $(OPENROAD) $(FLOW_DIR)/views.tcl)
$(BUILD_ROOT)/%/6_final_FF.lib: $(BUILD_ROOT)/%/6_final.odb $(FLOW_DIR)/views.tcl
	$(call stage,6_view_FF,CORNERS=FF VIEW_DERATES=$($*_VIEW_DERATES) $(OPENROAD) $(FLOW_DIR)/views.tcl)

# the views' derate step must refuse a written view that its own nominal
# timing does not reproduce: the engine's SS view stands in for the FF one
.PHONY: views-bad
VIEWS_BAD_DIR ?= $(BUILD_ROOT)/views_bad
views-bad: $(BUILD_ROOT)/$(ENGINE)/6_final.odb $(BUILD_ROOT)/$(ENGINE)/6_final_SS.lib
	@mkdir -p $(VIEWS_BAD_DIR)
	@if $(call level_env,$(ENGINE)) CORNERS=FF VIEW_DERATES=1 VIEW_WRITTEN=$(BUILD_ROOT)/$(ENGINE)/6_final_SS.lib VIEW_OUT=$(VIEWS_BAD_DIR)/6_final_FF.lib \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl > $(VIEWS_BAD_DIR)/views_bad.log 2>&1; then \
	  echo "views-bad: the SS view passed as the FF one"; exit 1; fi
	@grep -m1 "views: .* in the written view and .* as timed here" $(VIEWS_BAD_DIR)/views_bad.log \
	  || { tail -n 5 $(VIEWS_BAD_DIR)/views_bad.log; echo "views-bad: the step failed, but not on the written view"; exit 1; }
	@echo "views-bad: the SS view is refused as the FF one, as it must be"

# GDS: the DEF streamed by the installed flow's KLayout scripts, where they
# lie, with the cells' layouts (the SRAMs have none in the kit) and, at the
# top, the engine's
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
KLAYOUT_UTIL := $(FLOW_HOME)/util
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
$(BUILD_ROOT)/%/6_final.gds: $(BUILD_ROOT)/%/6_final.def $$($$*_GDS_SUMS)
	@mkdir -p $(BUILD_ROOT)/$*/logs $(BUILD_ROOT)/$*/gds
	@# KLayout reads every LEF beside the DEF, so the DEF is streamed from a
	@# folder of its own, away from the level's abstracts
	cp $(BUILD_ROOT)/$*/6_final.def $(BUILD_ROOT)/$*/gds/6_final.def
	$(PYTHON_EXE) $(KLAYOUT_UTIL)/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_ROOT)/$*/gds/klayout.lyt --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $($*_EXTRA_LEFS) \
	  --reference-dir $(BUILD_ROOT)/$*/gds > $(BUILD_ROOT)/$*/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$* -rd in_def=$(BUILD_ROOT)/$*/gds/6_final.def \
	  -rd in_files="$(CELL_GDS) $($*_EXTRA_GDS)" -rd seal_file="" -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(BUILD_ROOT)/$*/gds/klayout.lyt -rd layer_map="" -r $(KLAYOUT_UTIL)/def2stream.py >> $(BUILD_ROOT)/$*/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD_ROOT)/$*/logs/6_gds.log; exit 1; }
	mv $(@:.gds=.tmp.gds) $@

$(BUILD_ROOT)/%/reports/ci_checks.rpt: $(BUILD_ROOT)/%/3_1_global_place.odb $(FLOW_DIR)/ci_checks.tcl
	$(call stage,ci_checks,$(OPENROAD) $(FLOW_DIR)/ci_checks.tcl)

.PHONY: synth-engine synth-top engine-place top-place engine-grt top-grt engine top engine-views ci-engine check-floorplan check-floorplan-top check-floorplan-bad

level_views = $(foreach file,6_final.gds 6_final.lef 6_final.v 6_final.spef 6_final_SS.lib 6_final_TT.lib 6_final_FF.lib,$(BUILD_ROOT)/$(1)/$(file))

synth-engine: $(BUILD_ROOT)/$(ENGINE)/1_synth.v
synth-top: $(BUILD_ROOT)/$(TOP)/1_synth.v
engine-place: $(BUILD_ROOT)/$(ENGINE)/reports/3_place.rpt
top-place: $(BUILD_ROOT)/$(TOP)/reports/3_place.rpt
engine-grt: $(BUILD_ROOT)/$(ENGINE)/5_1_grt.odb
top-grt: $(BUILD_ROOT)/$(TOP)/5_1_grt.odb
engine engine-views: $(call level_views,$(ENGINE))
top: $(call level_views,$(TOP))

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

# the check must fail, for the right reasons, on floorplans that break them.
# The first has misplaced srams, a cell in a channel, a pin on the wrong edge
# and no spare cells. The second has two spare groups: spare_g1 lacks an
# XOR2, leaves a NAND2 input open and holds a flop on the clock port after
# the tree is built, with SI and QN open, and u_far lies 80 um from the
# complete spare_g0.
BAD_FLOORPLAN_FAILURES := "west group channel width" "west sram channel free of cells" "orientation of bank_east\[0\]" "pin sides" \
  "spare share: 0 spare cells"
BAD_SPARES_FAILURES := "spare group mix: 1 of 2 groups .*; spare_g1 lacks XOR2$$" "spare reach: worst 79.73 um from u_far" \
  "spare inputs tied: .*: spare_g1_NAND2x1_0/B$$" \
  "spare flops on leaves and chains: 1 of 2 .*spare_g1_flop_clk: CLK on the clk port after its tree is built, SI undriven, QN drives nothing, on no chain"

# $(1): the DEF, $(2): the FAIL lines it must give
define check_bad_floorplan
	@output=$$($(CHECK_FLOORPLAN) --def $(1) --level $(ENGINE) --limits signoff/$(ENGINE).limits.toml 2>&1); status=$$?; \
	echo "$$output" | grep -E "^FAIL"; \
	if [ $$status -ne 1 ]; then echo "check_floorplan passed $(1) (status $$status)"; exit 1; fi; \
	for failure in $(2); do \
	  echo "$$output" | grep -q "^FAIL $$failure" || { echo "check_floorplan missed: $$failure"; exit 1; }; \
	done; \
	echo "check_floorplan rejects $(1)"
endef

check-floorplan-bad:
	$(call check_bad_floorplan,tests/cases/floorplan_bad/slice_engine.def,$(BAD_FLOORPLAN_FAILURES))
	$(call check_bad_floorplan,tests/cases/floorplan_bad/slice_engine_spares.def,$(BAD_SPARES_FAILURES))

# the top's supply feed points for signoff's drop analysis, from the power
# grid of its floorplan (generated, committed)
.PHONY: bumps
bumps: $(BUILD_ROOT)/$(TOP)/2_floorplan.odb scripts/bump_sources.py
	openroad -python -no_init -exit scripts/bump_sources.py --db $< 2>/dev/null \
	  | grep -v -E "^(OpenROAD|Features|This program|Components)" > signoff/$(TOP).bumps.toml.tmp
	@grep -q "^sources.VSS" signoff/$(TOP).bumps.toml.tmp || { echo "bumps: no sources written"; exit 1; }
	mv signoff/$(TOP).bumps.toml.tmp signoff/$(TOP).bumps.toml

# the ECO's window check (flow/eco_check.tcl) must fail on a bad input: a
# copy of a routed database with one new net whose M2 wire crosses the
# routed wires in the middle of the core (tests/eco/check_bad.py), checked
# against the database itself. It must report new markers on that net.
.PHONY: eco-check-bad
ECO_CHECK_BAD_DB ?= $(BUILD_ROOT)/$(ENGINE)/5_route.odb
ECO_CHECK_BAD_DIR ?= $(BUILD_ROOT)/eco_check_bad
eco-check-bad: $(ECO_CHECK_BAD_DB)
	@rm -rf $(ECO_CHECK_BAD_DIR) && mkdir -p $(ECO_CHECK_BAD_DIR)/reports
	@$(ODB_PYTHON) tests/eco/check_bad.py $< $(ECO_CHECK_BAD_DIR)/bad.odb $(ECO_CHECK_BAD_DIR)/reports/nets.txt \
	  > $(ECO_CHECK_BAD_DIR)/bad.log 2>&1 || { tail -n 20 $(ECO_CHECK_BAD_DIR)/bad.log; exit 1; }
	@grep "^check_bad:" $(ECO_CHECK_BAD_DIR)/bad.log
	@cd $(ECO_CHECK_BAD_DIR) && export EXTRA_LEFS="" NUM_CORES=$(NUM_CORES) BUILD_DIR=$(abspath $(ECO_CHECK_BAD_DIR)) \
	  ECO_CHECK_NETS=reports/nets.txt ECO_CHECK_REPORT=check.rpt; \
	ECO_CHECK_MODE=after ECO_CHECK_DB=bad.odb $(OPENROAD) $(abspath $(FLOW_DIR))/eco_check.tcl > after.log 2>&1 \
	  || { tail -n 20 after.log; echo "eco-check-bad: the session after did not run"; exit 1; }; \
	ECO_CHECK_MODE=before ECO_CHECK_DB=$(abspath $<) $(OPENROAD) $(abspath $(FLOW_DIR))/eco_check.tcl > before.log 2>&1 \
	  || { tail -n 20 before.log; echo "eco-check-bad: the session before did not run"; exit 1; }; \
	if ECO_CHECK_MODE=confirm ECO_CHECK_DB=bad.odb $(OPENROAD) $(abspath $(FLOW_DIR))/eco_check.tcl > confirm.log 2>&1; then \
	  cat reports/check.rpt; echo "eco-check-bad: the check passed a wire across routed nets"; exit 1; fi; \
	grep -q "net:eco_check_bad" reports/5_3_eco_check/new_markers.txt \
	  || { tail -n 20 confirm.log; echo "eco-check-bad: failed, but not on the bad net's markers"; exit 1; }; \
	grep "^check_markers" reports/check.rpt; echo "eco-check-bad: fails on the bad net, as it must"

# the corner repair after the held route (flow/eco_corner_repair.py) must
# fail the stage on a marker that it cannot mend: the window check's bad
# input (a wire across routed nets) is checked, repaired and checked again
# on the same windows, as flow/eco_held_route.sh does, and the second check
# must still find the bad net's markers
.PHONY: eco-repair-bad
ECO_REPAIR_BAD_DB ?= $(ECO_CHECK_BAD_DB)
ECO_REPAIR_BAD_DIR ?= $(BUILD_ROOT)/eco_repair_bad
eco_repair_check = ECO_CHECK_MODE=after ECO_CHECK_DB=$(1) $(OPENROAD) $(abspath $(FLOW_DIR))/eco_check.tcl > after$(2).log 2>&1 \
	  || { tail -n 20 after$(2).log; echo "eco-repair-bad: the session after did not run"; exit 1; }; \
	ECO_CHECK_MODE=before ECO_CHECK_DB=$(abspath $<) $(OPENROAD) $(abspath $(FLOW_DIR))/eco_check.tcl > before$(2).log 2>&1 \
	  || { tail -n 20 before$(2).log; echo "eco-repair-bad: the session before did not run"; exit 1; }; \
	if ECO_CHECK_MODE=confirm ECO_CHECK_DB=$(1) $(OPENROAD) $(abspath $(FLOW_DIR))/eco_check.tcl > confirm$(2).log 2>&1; then \
	  cat reports/check.rpt; echo "eco-repair-bad: the check passed a wire across routed nets"; exit 1; fi; \
	grep -q "net:eco_check_bad" reports/5_3_eco_check/new_markers.txt \
	  || { tail -n 20 confirm$(2).log; echo "eco-repair-bad: the check failed, but not on the bad net's markers"; exit 1; }
eco-repair-bad: $(ECO_REPAIR_BAD_DB)
	@rm -rf $(ECO_REPAIR_BAD_DIR) && mkdir -p $(ECO_REPAIR_BAD_DIR)/reports
	@$(ODB_PYTHON) tests/eco/check_bad.py $< $(ECO_REPAIR_BAD_DIR)/bad.odb $(ECO_REPAIR_BAD_DIR)/reports/nets.txt 1.0 \
	  > $(ECO_REPAIR_BAD_DIR)/bad.log 2>&1 || { tail -n 20 $(ECO_REPAIR_BAD_DIR)/bad.log; exit 1; }
	@grep "^check_bad:" $(ECO_REPAIR_BAD_DIR)/bad.log
	@cd $(ECO_REPAIR_BAD_DIR) && export EXTRA_LEFS="" NUM_CORES=$(NUM_CORES) BUILD_DIR=$(abspath $(ECO_REPAIR_BAD_DIR)) \
	  ECO_CHECK_NETS=reports/nets.txt ECO_CHECK_REPORT=check.rpt PYTHONPATH=$(abspath $(FLOW_DIR)); \
	$(call eco_repair_check,bad.odb,); \
	openroad -python -no_init -exit -threads $(NUM_CORES) $(abspath $(FLOW_DIR))/eco_corner_repair.py bad.odb \
	  reports/5_3_eco_check/new_markers.txt reports/nets.txt repaired.odb reports/corner_repair.rpt > repair.log 2>&1 \
	  || { tail -n 20 repair.log; echo "eco-repair-bad: the repair did not run"; exit 1; }; \
	grep "^eco: corner_repair" repair.log; \
	$(call eco_repair_check,repaired.odb,_repaired); \
	grep "^check_markers_new" reports/check.rpt | tail -n 1; \
	echo "eco-repair-bad: the markers that the repair cannot mend fail the check after it, as they must"
