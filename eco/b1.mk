# revision B1: the RTL, model and bench patches applied to a copy of the
# checkout under build/b1, the bench on that copy, the gates that each change
# adds, and the layer XOR of A0 and B1 through M1
.PHONY: b1-tree b1-bench b1-bench-bad b1-gates b1-gates-bad xor xor-self xor-bad

B1_DIR ?= $(BUILD_ROOT)/b1
B1_TREE := $(B1_DIR)/tree
B1_BAD_TREE := $(B1_DIR)/bad
B1_RTL_PATCH := eco/b1_rtl.patch
B1_TEST_PATCHES := eco/b1_model.patch eco/b1_bench.patch

# a copy of the checkout without build and .git, with the named patches
# applied and the vectors of the patched model written into its tests/cases
define b1_copy
	rm -rf $(1)
	mkdir -p $(1)
	rsync -a --exclude /build --exclude /.git ./ $(1)/
	for patch in $(2); do patch -p1 --no-backup-if-mismatch -s -d $(1) < $$patch || exit 1; done
	cd $(1) && python3 -m model.gen --out tests/cases
	cd $(1) && python3 -m model.test_model
endef

# the copy's build is a link to the checkout's, so that B1's sign-off reads
# the layouts inside its project and records their hashes
b1-tree:
	$(call b1_copy,$(B1_TREE),$(B1_RTL_PATCH) $(B1_TEST_PATCHES))
	ln -sfn $(abspath $(BUILD_ROOT)) $(B1_TREE)/build

# every run of B1's bench on B1's RTL
b1-bench: b1-tree
	cd $(B1_TREE) && tb/run_bench.sh design.json

# B1's directed runs on A0's RTL: each of them must fail, and on its own
# check (the clamp's probe pixels, the flag's STATUS reads), not only on the
# row checksums that the clamp also changes. On B1's RTL with a clamp that
# ignores the in-window bit (eco/b1_window_bad.patch) and a flag set in
# every cycle without a stall (eco/b1_flag_bad.patch), the clamp's run must
# fail on its edge pixels (probe class 4) and the workload on STATUS.
B1_DIRECTED := b1_clamp:probe b1_underrun:STATUS b1_resets:STATUS
B1_FAULT_TREE := $(B1_DIR)/bad_b1
B1_FAULT_PATCHES := eco/b1_window_bad.patch eco/b1_flag_bad.patch

b1_bad_check = log=$(1)/build/tb/design/test_$(2).log; \
  if ! grep -E "^\+test=$(2) " $(1)/bench_bad.txt | grep -q "BENCH FAIL"; then \
    echo "b1-bench-bad: $(2) did not fail on $(4)"; status=1; \
  elif ! grep -qE "^ERROR at [0-9.]+ us: .*$(3)" $$log; then \
    echo "b1-bench-bad: $(2) failed on $(4), but not on its check ($(3))"; status=1; \
  else echo "b1-bench-bad: $(2) fails on $(4), on its check ($(3)) as it must"; \
    grep -E "^ERROR at [0-9.]+ us: .*$(3)" $$log | head -n 3 | sed 's/^/    /'; fi

b1-bench-bad:
	$(call b1_copy,$(B1_BAD_TREE),$(B1_TEST_PATCHES))
	$(call b1_copy,$(B1_FAULT_TREE),$(B1_RTL_PATCH) $(B1_FAULT_PATCHES) $(B1_TEST_PATCHES))
	@cd $(B1_BAD_TREE) && { tb/run_bench.sh design.json b1_ || true; } | tee bench_bad.txt
	@cd $(B1_FAULT_TREE) && { tb/run_bench.sh design.json || true; } | tee bench_bad.txt
	@status=0; \
	for item in $(B1_DIRECTED); do \
	  run=$${item%%:*}; check=$${item#*:}; \
	  $(call b1_bad_check,$(B1_BAD_TREE),$$run,$$check,A0's RTL); \
	done; \
	$(call b1_bad_check,$(B1_FAULT_TREE),b1_clamp,class 4,a clamp outside the window); \
	$(call b1_bad_check,$(B1_FAULT_TREE),workload,STATUS,a flag set without a stall); \
	exit $$status

# gates that each change adds in one instance, from A0's and B1's RTL of the
# changed modules with the synthesis settings of flow/flow.mk. The bad input
# is a limit below the count, which must fail.
B1_GATE_LIMIT ?= 30
B1_GATE_BAD_LIMIT := 10
b1_gates_env = DONT_USE_CELLS="$(DONT_USE_CELLS)" PLATFORM_DIR=$(PLATFORM_DIR) slice_engine_ABC_DELAY=$(slice_engine_ABC_DELAY) \
  slice_compounder_ABC_DELAY=$(slice_compounder_ABC_DELAY)

$(B1_DIR)/rtl.stamp: $(B1_RTL_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(B1_DIR)/rtl_tree
	mkdir -p $(B1_DIR)/rtl_tree
	cp -r rtl $(B1_DIR)/rtl_tree/rtl
	patch -p1 --no-backup-if-mismatch -s -d $(B1_DIR)/rtl_tree < $(B1_RTL_PATCH)
	touch $@

b1-gates: $(B1_DIR)/rtl.stamp
	$(b1_gates_env) python3 scripts/b1_gates.py --a0 rtl --b1 $(B1_DIR)/rtl_tree/rtl --out $(B1_DIR)/gates \
	  --limit $(B1_GATE_LIMIT)

b1-gates-bad: $(B1_DIR)/rtl.stamp
	@if $(b1_gates_env) python3 scripts/b1_gates.py --a0 rtl --b1 $(B1_DIR)/rtl_tree/rtl \
	  --out $(B1_DIR)/gates_bad --limit $(B1_GATE_BAD_LIMIT); then \
	  echo "b1-gates-bad: passed a limit of $(B1_GATE_BAD_LIMIT) gates"; exit 1; \
	else echo "b1-gates-bad: fails at a limit of $(B1_GATE_BAD_LIMIT) gates, as it must"; fi

# layer XOR through M1 of one level's A0 and B1 GDS. XOR_B1 is the B1 GDS,
# which the physical ECO writes; xor-self compares A0 with itself, and
# xor-bad a copy of A0 with one cell moved, which must fail.
XOR_LEVEL ?= $(ENGINE)
XOR_A0 ?= $(BUILD_ROOT)/$(XOR_LEVEL)/6_final.gds
XOR_B1 ?=
XOR_DIR ?= $(B1_DIR)/xor
LAYER_XOR := $(PYTHON_EXE) eco/layer_xor.py --layer-map $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

xor:
	@if [ -z "$(XOR_B1)" ]; then echo "xor: set XOR_B1 to the B1 GDS of $(XOR_LEVEL)"; exit 1; fi
	$(LAYER_XOR) compare $(XOR_A0) $(XOR_B1)

xor-self:
	$(LAYER_XOR) compare $(XOR_A0) $(XOR_A0)

xor-bad:
	@mkdir -p $(XOR_DIR)
	$(LAYER_XOR) move-one $(XOR_A0) $(XOR_DIR)/$(XOR_LEVEL)_moved.gds
	@if $(LAYER_XOR) compare $(XOR_A0) $(XOR_DIR)/$(XOR_LEVEL)_moved.gds; then \
	  echo "xor-bad: a GDS with a moved cell passed"; exit 1; \
	else echo "xor-bad: the moved cell fails the XOR, as it must"; fi

# revision B1's layout of a level from A0's final database: B1's RTL
# synthesized with the flow's settings (files.synth of B1's sign-off), the
# changed cones mapped onto spare gates (flow/b1_map.py), the spares wired
# and the touched nets routed again (flow/b1_eco.tcl), then the final stage,
# the timing views and the GDS as for A0. A0's folder LEVEL is only read,
# and B1's is LEVEL_b1. The top reads the B1 engine's abstract, views and
# GDS.
.PHONY: b1-engine b1-top
# the router's last pass, counted from 0: 2 stops after its incremental
# passes, which leave kept nets alone
B1_ROUTE_ITERATIONS ?= 2
# nets, or pins for their nets, whose wires the ECO removes besides the
# touched ones
B1_EXTRA_NETS ?=
B1_RTL := $(B1_DIR)/rtl_tree/rtl
B1_ENGINE_DIR := $(BUILD_ROOT)/$(ENGINE)_b1
b1_rtl_files = $(patsubst rtl/%,$(B1_RTL)/%,$(call design_files,$(1)))

slice_engine_B1_DESIGN := designs/slice_engine.json
slice_engine_B1_EXTRA_LEFS :=
slice_engine_B1_EXTRA_LIBS :=
slice_engine_B1_EXTRA_GDS :=
slice_compounder_B1_DESIGN := design.json
slice_compounder_B1_EXTRA_LEFS := $(B1_ENGINE_DIR)/6_final.lef
slice_compounder_B1_EXTRA_LIBS := $(B1_ENGINE_DIR)/6_final_CORNER.lib
slice_compounder_B1_EXTRA_LIB_FILES := $(foreach corner,SS TT FF,$(B1_ENGINE_DIR)/6_final_$(corner).lib)
slice_compounder_B1_EXTRA_GDS := $(B1_ENGINE_DIR)/6_final.gds

# a level's flow settings with B1's folder, RTL and engine views
b1_env = $(call level_env,$(1)) BUILD_DIR=$(BUILD_ROOT)/$(1)_b1 \
  RTL_FILES="$(call b1_rtl_files,$($(1)_B1_DESIGN))" \
  EXTRA_LEFS="$($(1)_B1_EXTRA_LEFS)" EXTRA_LIBS="$($(1)_B1_EXTRA_LIBS)"

# $(1): the step's log name, $(2): its command; $* is A0's level
define b1_stage
	@mkdir -p $(BUILD_ROOT)/$*_b1/logs $(BUILD_ROOT)/$*_b1/reports
	@echo "$*_b1: $(1) ($(BUILD_ROOT)/$*_b1/logs/$(1).log)"
	@start=$$(date +%s); \
	if $(call b1_env,$*) $(2) > $(BUILD_ROOT)/$*_b1/logs/$(1).log 2>&1; then \
	  echo "$*_b1: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_ROOT)/$*_b1/logs/$(1).log; \
	else \
	  tail -n 30 $(BUILD_ROOT)/$*_b1/logs/$(1).log; echo "$*_b1: $(1) failed"; exit 1; \
	fi
endef

$(BUILD_ROOT)/%_b1/1_synth.v: $(B1_DIR)/rtl.stamp $(FLOW_DIR)/synth.tcl
	$(call b1_stage,1_synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

# the plan of edits, and the spare gates of each change in each instance
$(BUILD_ROOT)/%_b1/map/plan.txt: $(BUILD_ROOT)/%/6_final.odb $(B1_DIR)/rtl.stamp $(FLOW_DIR)/b1_map.py scripts/b1_gates.py
	@mkdir -p $(@D)
	$(b1_gates_env) $(ODB_PYTHON) $(FLOW_DIR)/b1_map.py --db $< --level $* --b1 $(B1_RTL) \
	  --out $(@D) --limit $(B1_GATE_LIMIT) > $(@D)/b1_map.log 2>&1 || { tail -n 20 $(@D)/b1_map.log; rm -f $@; exit 1; }
	@grep -E "^(PASS|FAIL)|spare gates" $(@D)/b1_map.log

# the edits and the route. B1_ROUTE held (the default): flow/b1_eco.tcl
# makes the edits and writes 5_3_eco_placed.odb, and the touched nets are
# routed by the routed-database ECO stage's held route: every kept net held
# as special wiring (flow/eco_hold.py), the router on the touched nets alone
# (flow/eco_route_held.tcl), their wires copied into the edited database
# (flow/eco_splice.py) and the router's checker afresh on windows around
# them, on B1's database and on A0's (flow/eco_check.tcl), with repair
# rounds on the nets of any marker that it finds (flow/eco_held_route.sh,
# up to B1_REPAIR_ROUNDS). A DRT-1231 stop
# (a pin without an access point on a net that kept its wires), or a marker
# between a touched net and a kept one, routes again with those nets among
# the touched ones, up to B1_ROUTE_ATTEMPTS attempts. A trimmed net that
# such a marker names is routed in full from then on, in this attempt's
# next route and in the later attempts (reports/5_3_b1_full_nets.txt),
# since the held route holds a trimmed wire as it holds a kept one (run CR6
# in runs/b1_corner.rst). A pin whose kept landing a marker on its own
# net touches takes a new via, or keeps A0's V1 via without A0's stack of
# vias above it, from the next repair round on and from the start of the
# later attempts, and such a landing listed in an attempt's repair rounds
# is reason for another attempt (reports/5_3_b1_new_landings.txt,
# flow/eco_landing.py). No clock net is
# routed again: the check leaves them out of its repair rounds
# (ECO_KEEP_CLOCKS) and flow/b1_eco.tcl refuses one among the nets to
# route. B1_ROUTE incremental: the edit session's own incremental detailed
# route, again on DRT-1231.
B1_ROUTE ?= held
# W2e's engine took all three attempts that were the limit before (run
# CR6), each naming one more held net
B1_ROUTE_ATTEMPTS ?= 5
b1_dir = $(BUILD_ROOT)/$*_b1
b1_eco_log = $(b1_dir)/logs/5_3_b1_eco.log
# B1_ACCEPT_MARKERS=1 keeps a route whose markers the repair rounds did not
# remove (flow/eco_held_route.sh), for the views and sign-off to judge
B1_REPAIR_ROUNDS ?= 4
B1_ACCEPT_MARKERS ?= 0
# every M1 pin of a changed net lands on a kept or new V1 via (flow/eco_landing.py)
B1_LANDINGS ?= 1
# a spacing rule (um) on M2 and M3 for the routed nets (flow/eco_route_held.tcl)
B1_NDR_SPACING ?=
# repair rounds keep each confirmed marker's box free of new wires (flow/eco_held_route.sh)
B1_REPAIR_KEEPOUT ?= 0
# nets that only lose pins keep A0's wire without the branches to them (flow/eco_trim.py)
B1_TRIM ?= 1
# the routed nets' corner spacings and minimum areas at the check's markers are mended once (flow/eco_corner_repair.py)
B1_CORNER_REPAIR ?= 1
# the held route's last pass, counted from 0. A marker against held wiring
# that the router cannot clear stays from about its sixth pass on (run CR3
# in runs/b1_corner.rst), and the recipe's next attempt routes that held
# net too, so later passes only cost time.
B1_DROUTE_END_ITER ?= 10
b1_new_landings = $(b1_dir)/reports/5_3_b1_new_landings.txt
b1_held_route = $(call b1_env,$*) TAG=$*_b1 ECO_TIME="$(ECO_TIME)" ECO_REPAIR_ROUNDS=$(B1_REPAIR_ROUNDS) ECO_LANDINGS=$(B1_LANDINGS) \
  ECO_ACCEPT_MARKERS=$(B1_ACCEPT_MARKERS) ECO_HOLD_NEAR="$(ECO_HOLD_NEAR)" ECO_NDR_SPACING="$(B1_NDR_SPACING)" ECO_REPAIR_KEEPOUT=$(B1_REPAIR_KEEPOUT) ECO_TRIM=$(B1_TRIM) ECO_CORNER_REPAIR=$(B1_CORNER_REPAIR) \
  ECO_DROUTE_END_ITER=$(B1_DROUTE_END_ITER) ECO_FULL_NETS=$(b1_dir)/reports/5_3_b1_full_nets.txt ECO_NEW_LANDINGS=$(b1_new_landings) ECO_KEEP_CLOCKS=1 \
  $(FLOW_DIR)/eco_held_route.sh $(b1_dir) $(BUILD_ROOT)/$*/6_final.odb

$(BUILD_ROOT)/%_b1/5_3_eco.odb: $(BUILD_ROOT)/%_b1/map/plan.txt $(BUILD_ROOT)/%/6_final.odb $(FLOW_DIR)/b1_eco.tcl \
  $(FLOW_DIR)/eco_hold.py $(FLOW_DIR)/eco_route_held.tcl $(FLOW_DIR)/eco_splice.py $(FLOW_DIR)/eco_check.tcl \
  $(FLOW_DIR)/eco_unroute.py $(FLOW_DIR)/eco_held_route.sh $(FLOW_DIR)/eco_landing.py $(FLOW_DIR)/eco_wire.py \
  $(FLOW_DIR)/eco_trim.py $(FLOW_DIR)/eco_corner_repair.py $$($$*_B1_EXTRA_LEFS)
	@case "$(B1_ROUTE)" in held|incremental) ;; *) echo "B1_ROUTE must be held or incremental, not '$(B1_ROUTE)'"; exit 1;; esac
	@mkdir -p $(b1_dir)/logs $(b1_dir)/reports
	@rm -f $@ $(b1_dir)/5_3_eco_placed.odb $(b1_dir)/5_3_eco_held.odb $(b1_dir)/reports/5_3_eco_[1-9].rpt $(b1_dir)/reports/5_3_b1_full_nets.txt \
	  $(b1_new_landings) $(b1_dir)/logs/5_3_eco_route_[1-9].log $(b1_dir)/logs/5_3_b1_eco_[1-9].log
	@extra="$(B1_EXTRA_NETS)"; \
	for attempt in $$(seq $(B1_ROUTE_ATTEMPTS)); do \
	  landed=$$(cat $(b1_new_landings) 2>/dev/null | wc -l); \
	  rm -f $(b1_dir)/reports/5_3_eco.rpt $(b1_dir)/reports/5_3_eco_marker_nets.txt $(b1_dir)/logs/5_3_eco_route.log \
	    $(b1_dir)/reports/5_3_eco_drc.rpt $(b1_dir)/reports/5_3_eco_check/new_markers.txt; \
	  echo "$*_b1: 5_3_b1_eco ($(b1_eco_log))"; start=$$(date +%s); \
	  if $(call b1_env,$*) B1_A0_DB=$(BUILD_ROOT)/$*/6_final.odb B1_PLAN=$< B1_ROUTE=$(B1_ROUTE) \
	    B1_ROUTE_ITERATIONS=$(B1_ROUTE_ITERATIONS) B1_EXTRA_NETS="$$extra" $(OPENROAD) $(FLOW_DIR)/b1_eco.tcl > $(b1_eco_log) 2>&1; then \
	    echo "$*_b1: 5_3_b1_eco took $$(( $$(date +%s) - start )) s" | tee -a $(b1_eco_log); \
	    [ "$(B1_ROUTE)" = held ] || break; \
	    if $(b1_held_route); then break; fi; \
	    route_log=$(b1_dir)/logs/5_3_eco_route.log; \
	  elif [ "$(B1_ROUTE)" = held ]; then \
	    tail -n 30 $(b1_eco_log); echo "$*_b1: 5_3_b1_eco failed"; exit 1; \
	  else \
	    route_log=$(b1_eco_log); \
	  fi; \
	  pins=$$(sed -n 's/.*DRT-1231.*Pin \([^ ]*\) does not have access point.*/\1/p' $$route_log 2>/dev/null | sort -u | tr '\n' ' '); \
	  blocking=$$(sed '/^$$/d' $(b1_dir)/reports/5_3_eco_marker_nets.txt 2>/dev/null | tr '\n' ' '); \
	  [ "$(B1_ROUTE)" != held ] || [ "$(B1_LANDINGS)" != 1 ] || [ -z "$$(ls $(b1_dir)/reports/5_3_eco_landings*.txt 2>/dev/null)" ] || \
	    $(ODB_PYTHON) $(FLOW_DIR)/eco_landing.py marked $(b1_dir)/5_3_eco_placed.odb $(b1_new_landings) \
	      $(b1_dir)/reports/5_3_eco_landings*.txt -- $(b1_dir)/reports/5_3_eco_drc.rpt \
	      $(b1_dir)/reports/5_3_eco_check/new_markers.txt > $(b1_dir)/logs/5_3_b1_new_landings.log 2>&1 || \
	    { tail -n 20 $(b1_dir)/logs/5_3_b1_new_landings.log; rm -f $@; exit 1; }; \
	  moved=$$(tail -n +$$((landed + 1)) $(b1_new_landings) 2>/dev/null | paste -sd ';' -); \
	  if [ $$attempt = $(B1_ROUTE_ATTEMPTS) ] || [ -z "$$pins$$blocking$$moved" ]; then tail -n 30 $$route_log; rm -f $@; echo "$*_b1: 5_3_b1_eco failed"; exit 1; fi; \
	  echo "$*_b1: 5_3_b1_eco: DRT-1231 at '$$pins', kept nets in markers of the touched nets '$$blocking': their nets are routed again too"; \
	  [ -z "$$moved" ] || echo "$*_b1: 5_3_b1_eco: kept landings in markers of their own nets '$$moved': they give way from the start of the next attempt"; \
	  cp $(b1_eco_log) $(b1_dir)/logs/5_3_b1_eco_$$attempt.log; \
	  [ ! -f $(b1_dir)/logs/5_3_eco_route.log ] || cp $(b1_dir)/logs/5_3_eco_route.log $(b1_dir)/logs/5_3_eco_route_$$attempt.log; \
	  [ ! -f $(b1_dir)/reports/5_3_eco.rpt ] || cp $(b1_dir)/reports/5_3_eco.rpt $(b1_dir)/reports/5_3_eco_$$attempt.rpt; \
	  extra="$$extra $$pins $$blocking"; \
	done
	@sed 's/^/$*_b1: /' $(b1_dir)/reports/5_3_b1_eco.rpt
	@[ "$(B1_ROUTE)" != held ] || sed 's/^/$*_b1: /' $(b1_dir)/reports/5_3_eco.rpt

$(BUILD_ROOT)/%_b1/6_final.odb $(BUILD_ROOT)/%_b1/6_final.def $(BUILD_ROOT)/%_b1/6_final.v $(BUILD_ROOT)/%_b1/6_final.spef $(BUILD_ROOT)/%_b1/6_final.lef &: $(BUILD_ROOT)/%_b1/5_3_eco.odb $(FLOW_DIR)/final.tcl
	$(call b1_stage,6_final,$(OPENROAD) $(FLOW_DIR)/final.tcl)

$(BUILD_ROOT)/%_b1/6_final_SS.lib: $(BUILD_ROOT)/%_b1/6_final.odb $(FLOW_DIR)/views.tcl
	$(call b1_stage,6_view_SS,CORNERS=SS VIEW_DERATES=$($*_VIEW_DERATES) $(OPENROAD) $(FLOW_DIR)/views.tcl)
$(BUILD_ROOT)/%_b1/6_final_TT.lib: $(BUILD_ROOT)/%_b1/6_final.odb $(FLOW_DIR)/views.tcl
	$(call b1_stage,6_view_TT,CORNERS=TT VIEW_DERATES=$($*_VIEW_DERATES) $(OPENROAD) $(FLOW_DIR)/views.tcl)
$(BUILD_ROOT)/%_b1/6_final_FF.lib: $(BUILD_ROOT)/%_b1/6_final.odb $(FLOW_DIR)/views.tcl
	$(call b1_stage,6_view_FF,CORNERS=FF VIEW_DERATES=$($*_VIEW_DERATES) $(OPENROAD) $(FLOW_DIR)/views.tcl)

# the GDS as A0's (flow/flow.mk), with the level's own name as its top cell
$(BUILD_ROOT)/%_b1/6_final.gds: $(BUILD_ROOT)/%_b1/6_final.def $$($$*_B1_EXTRA_GDS)
	@mkdir -p $(BUILD_ROOT)/$*_b1/logs $(BUILD_ROOT)/$*_b1/gds
	cp $(BUILD_ROOT)/$*_b1/6_final.def $(BUILD_ROOT)/$*_b1/gds/6_final.def
	$(PYTHON_EXE) $(KLAYOUT_UTIL)/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_ROOT)/$*_b1/gds/klayout.lyt --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $($*_B1_EXTRA_LEFS) \
	  --reference-dir $(BUILD_ROOT)/$*_b1/gds > $(BUILD_ROOT)/$*_b1/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$* -rd in_def=$(BUILD_ROOT)/$*_b1/gds/6_final.def \
	  -rd in_files="$(CELL_GDS) $($*_B1_EXTRA_GDS)" -rd seal_file="" -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(BUILD_ROOT)/$*_b1/gds/klayout.lyt -rd layer_map="" -r $(KLAYOUT_UTIL)/def2stream.py >> $(BUILD_ROOT)/$*_b1/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD_ROOT)/$*_b1/logs/6_gds.log; exit 1; }
	mv $(@:.gds=.tmp.gds) $@

# sign-off's [frozen] except list, from the layouts: every net whose M1
# shapes (V1 vias and any M1 wire) differ from A0's, each with its reason
$(BUILD_ROOT)/%_b1/6_final_frozen.toml: $(BUILD_ROOT)/%_b1/6_final.odb $(BUILD_ROOT)/%/6_final.odb $(FLOW_DIR)/eco_frozen.py \
  $(FLOW_DIR)/eco_landing.py
	$(ODB_PYTHON) $(FLOW_DIR)/eco_frozen.py $(BUILD_ROOT)/$*/6_final.odb $< $@

b1_views = $(foreach file,1_synth.v 6_final_frozen.toml 6_final.gds 6_final.lef 6_final.v 6_final.spef 6_final_SS.lib 6_final_TT.lib 6_final_FF.lib,$(BUILD_ROOT)/$(1)_b1/$(file))

b1-engine: $(call b1_views,$(ENGINE))
b1-top: $(call b1_views,$(TOP))

# the mapper's limit must fail on a bad input: the engine's change against
# a limit of 10 gates
.PHONY: b1-map-bad
b1-map-bad: $(BUILD_ROOT)/$(ENGINE)/6_final.odb $(B1_DIR)/rtl.stamp
	@mkdir -p $(B1_DIR)/map_bad
	@if $(b1_gates_env) $(ODB_PYTHON) $(FLOW_DIR)/b1_map.py --db $< --level $(ENGINE) --b1 $(B1_RTL) \
	  --out $(B1_DIR)/map_bad --limit $(B1_GATE_BAD_LIMIT) > $(B1_DIR)/map_bad/b1_map.log 2>&1; then \
	  echo "b1-map-bad: passed a limit of $(B1_GATE_BAD_LIMIT) gates"; exit 1; \
	else grep -E "^(PASS|FAIL)" $(B1_DIR)/map_bad/b1_map.log; \
	  echo "b1-map-bad: fails at a limit of $(B1_GATE_BAD_LIMIT) gates, as it must"; fi
