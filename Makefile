# block build: model, vectors, bench, flow and sign-off
.PHONY: test ci vectors vectors-check model-test bench function function-engine xcheck xcheck-bad early

SIGNOFF_CORES ?= 8

include flow/flow.mk
include eco/b1.mk
include flow/handoff.mk

# the landing checks, as continuous integration runs them
test ci:
	scripts/ci.sh

# reference model and the bench's vectors
vectors:
	python3 -m model.gen --out tests/cases

vectors-check:
	python3 -m model.gen --check tests/cases

model-test:
	python3 -m model.test_model

# the bench on rtl with verilator, each run timed
bench:
	tb/run_bench.sh design.json

# function checks of sign-off at both levels
function:
	signoff run signoff/slice_compounder.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function_top

function-engine:
	signoff run signoff/slice_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function_engine

# four-state simulation: no control output unknown after reset
xcheck:
	tests/xcheck/run.sh

xcheck-bad:
	tests/xcheck/run.sh bad

# scan shift simulation of the gate netlists: every chain traced, then
# shifted with a pseudo-random stream in icarus (scripts/scan_sim.py)
.PHONY: scan-sim-engine scan-sim-top scan-sim-bad
SCAN_SIM := python3 scripts/scan_sim.py
SCAN_SIM_DIR ?= $(BUILD_ROOT)/scansim
SCAN_SIM_ENGINE_NETLIST ?= $(BUILD_ROOT)/$(ENGINE)/6_final.v
SCAN_SIM_TOP_NETLIST ?= $(BUILD_ROOT)/$(TOP)/6_final.v
SCAN_SIM_TIMEOUT ?= 5400

scan-sim-engine:
	$(SCAN_SIM) run --level $(ENGINE) --netlist $(SCAN_SIM_ENGINE_NETLIST) \
	  --out $(SCAN_SIM_DIR)/$(ENGINE) --timeout $(SCAN_SIM_TIMEOUT)

scan-sim-top:
	$(SCAN_SIM) run --level $(TOP) --netlist $(SCAN_SIM_TOP_NETLIST) \
	  --module-netlist $(SCAN_SIM_ENGINE_NETLIST) --out $(SCAN_SIM_DIR)/$(TOP) --timeout $(SCAN_SIM_TIMEOUT)

# the check must fail on chains 2 and 5 of an engine netlist with two SI
# connections swapped, and on chain 3 of one with a scan enable tied low
scan-sim-bad:
	$(SCAN_SIM) bad --level $(ENGINE) --netlist $(SCAN_SIM_ENGINE_NETLIST) \
	  --out $(SCAN_SIM_DIR)/bad --swap-chains 2 5 --se-chain 3 --timeout $(SCAN_SIM_TIMEOUT)

# flat timing across the hierarchy: the engine's final netlist linked under
# the top's, the top's parasitics and each engine copy's own, and one OpenSTA
# session for each mode and corner (scripts/flat_timing.tcl). The inputs are
# those that sign-off writes from each level's final layout; with
# FLAT_TIMING_SOURCE=flow they are the flow's own 6_final views. CORNER in a
# parasitics path stands for the corner's name.
.PHONY: flat-timing flat-timing-bad flat-timing-reference-bad
FLAT_TIMING_SOURCE ?= signoff
ifeq ($(FLAT_TIMING_SOURCE),flow)
FLAT_TIMING_ENGINE_NETLIST ?= $(BUILD_ROOT)/$(ENGINE)/6_final.v
FLAT_TIMING_TOP_NETLIST ?= $(BUILD_ROOT)/$(TOP)/6_final.v
FLAT_TIMING_ENGINE_SPEF ?= $(BUILD_ROOT)/$(ENGINE)/6_final.spef
FLAT_TIMING_TOP_SPEF ?= $(BUILD_ROOT)/$(TOP)/6_final.spef
else
FLAT_TIMING_ENGINE_NETLIST ?= $(BUILD_ROOT)/signoff/$(ENGINE)_full/layout/final.v
FLAT_TIMING_TOP_NETLIST ?= $(BUILD_ROOT)/signoff/$(TOP)_full/layout/final.v
FLAT_TIMING_ENGINE_SPEF ?= $(BUILD_ROOT)/signoff/$(ENGINE)_full/parasitics/CORNER.spef
FLAT_TIMING_TOP_SPEF ?= $(BUILD_ROOT)/signoff/$(TOP)_full/parasitics/CORNER.spef
endif
# the top's sign-off constraints of each mode and corner, whose reference
# pins the port budgets count from (MODE and CORNER stand for the session's)
FLAT_TIMING_REFERENCE_SDC ?= $(BUILD_ROOT)/signoff/$(TOP)_full/timing/MODE/CORNER/effective.sdc
FLAT_TIMING_DIR ?= $(BUILD_ROOT)/flat_timing
FLAT_TIMING_MODES ?= func shift
FLAT_TIMING_CORNERS ?= SS FF
FLAT_TIMING_SESSIONS ?= $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(mode)_$(corner)))
FLAT_TIMING_ENGINES ?= u_engine0 u_engine1 u_engine2 u_engine3
FLAT_TIMING_PATHS ?= 5
# sessions side by side (each takes one thread and 2 to 5 GB) and the
# longest a session may take, in seconds
FLAT_TIMING_JOBS ?= 2
FLAT_TIMING_TIMEOUT ?= 3600
# development only, never a result: 1 reads no parasitics, or keeps the
# clocks ideal for a netlist without its clock tree
FLAT_TIMING_NO_SPEF ?= 0
FLAT_TIMING_IDEAL_CLOCKS ?= 0
# a late cell derate set after the SDC; flat-timing-bad sets it
FLAT_TIMING_LATE_DERATE ?=
FLAT_TIMING_BAD_DERATE := 1.5

flat_timing_env = FLAT_TIMING_OUT=$(FLAT_TIMING_DIR) FLAT_TIMING_PLATFORM=$(PLATFORM_DIR) \
  FLAT_TIMING_ENGINE_NETLIST=$(FLAT_TIMING_ENGINE_NETLIST) FLAT_TIMING_TOP_NETLIST=$(FLAT_TIMING_TOP_NETLIST) \
  FLAT_TIMING_ENGINE_SPEF=$(FLAT_TIMING_ENGINE_SPEF) FLAT_TIMING_TOP_SPEF=$(FLAT_TIMING_TOP_SPEF) \
  FLAT_TIMING_REFERENCE_SDC=$(FLAT_TIMING_REFERENCE_SDC) \
  FLAT_TIMING_ENGINES="$(FLAT_TIMING_ENGINES)" FLAT_TIMING_PATHS=$(FLAT_TIMING_PATHS) \
  FLAT_TIMING_NO_SPEF=$(FLAT_TIMING_NO_SPEF) FLAT_TIMING_IDEAL_CLOCKS=$(FLAT_TIMING_IDEAL_CLOCKS) \
  FLAT_TIMING_LATE_DERATE=$(FLAT_TIMING_LATE_DERATE) FLAT_TIMING_SESSIONS="$(FLAT_TIMING_SESSIONS)"

# every session runs, whatever another's outcome; the summary then fails on a
# session that failed or left no result
flat-timing:
	@mkdir -p $(FLAT_TIMING_DIR)
	@rm -f $(FLAT_TIMING_DIR)/*.result $(FLAT_TIMING_DIR)/summary.rpt
	-@$(MAKE) --no-print-directory -k -j $(FLAT_TIMING_JOBS) $(addprefix flat-timing-session-,$(FLAT_TIMING_SESSIONS))
	@$(flat_timing_env) FLAT_TIMING_STEP=summary sta -no_init -exit scripts/flat_timing.tcl

flat-timing-session-%:
	@echo "flat timing $*: $(FLAT_TIMING_DIR)/$*.rpt"
	@start=$$(date +%s); \
	$(flat_timing_env) FLAT_TIMING_MODE=$(word 1,$(subst _, ,$*)) FLAT_TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_TIMING_SDC=constraints/$(TOP)_$(word 1,$(subst _, ,$*)).sdc \
	  timeout $(FLAT_TIMING_TIMEOUT) sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "flat timing $*: timed out after $(FLAT_TIMING_TIMEOUT) s" | tee -a $(FLAT_TIMING_DIR)/$*.log; fi; \
	echo "flat timing $*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# the check must fail on a design that misses setup: the same inputs with a
# late cell derate of 1.5 in place of the SDC's 1.05, in the func mode at SS.
# It passes only when the session ran, printed the negative setup slack and
# failed on slack alone, with no input, parasitics, hierarchy or constraint
# fault (a development switch's own failure aside).
flat-timing-bad:
	@output=$$($(MAKE) --no-print-directory flat-timing FLAT_TIMING_DIR=$(FLAT_TIMING_DIR)/bad \
	  FLAT_TIMING_SESSIONS=func_SS FLAT_TIMING_LATE_DERATE=$(FLAT_TIMING_BAD_DERATE) 2>&1); status=$$?; \
	echo "$$output" | grep -E "^(mode |func |FAIL|FLAT TIMING)"; \
	if [ $$status -eq 0 ]; then echo "flat timing passed a design with a late derate of $(FLAT_TIMING_BAD_DERATE)"; exit 1; fi; \
	echo "$$output" | grep -qE "^FAIL func SS slack: setup slack -[0-9.]+ ps" \
	  || { echo "flat timing did not fail on the negative setup slack"; exit 1; }; \
	other=$$(echo "$$output" | grep -E "^FAIL func SS" | grep -vE "^FAIL func SS (slack: |.*development switch)"); \
	if [ -n "$$other" ]; then echo "flat timing failed for another reason too:"; echo "$$other"; exit 1; fi; \
	echo "flat timing rejects the design under a late derate of $(FLAT_TIMING_BAD_DERATE)"

# the reference pins must come from the top's sign-off, one a clock: a copy
# of its func SS constraints that names a second reference pin for clk must
# fail the session on that count
FLAT_TIMING_BAD_REFERENCE_DIR := $(FLAT_TIMING_DIR)/bad_reference
flat-timing-reference-bad:
	@mkdir -p $(FLAT_TIMING_BAD_REFERENCE_DIR)
	@source=$(subst MODE,func,$(subst CORNER,SS,$(FLAT_TIMING_REFERENCE_SDC))); \
	  test -s $$source || { echo "flat-timing-reference-bad: $$source is missing"; exit 1; }; \
	  { cat $$source; echo 'set_output_delay 0 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_engine0/clk_gate_probe/CLK}] [get_ports {s_axis_tready}]'; } \
	  > $(FLAT_TIMING_BAD_REFERENCE_DIR)/reference.sdc
	@output=$$($(MAKE) --no-print-directory flat-timing FLAT_TIMING_DIR=$(FLAT_TIMING_BAD_REFERENCE_DIR) \
	  FLAT_TIMING_SESSIONS=func_SS FLAT_TIMING_REFERENCE_SDC=$(FLAT_TIMING_BAD_REFERENCE_DIR)/reference.sdc 2>&1); status=$$?; \
	echo "$$output" | grep -E "^(FAIL|FLAT TIMING)"; \
	if [ $$status -eq 0 ]; then echo "flat-timing-reference-bad: passed with two reference pins for clk"; exit 1; fi; \
	grep -q "clock clk has 2 reference pins" $(FLAT_TIMING_BAD_REFERENCE_DIR)/func_SS.log \
	  || { echo "flat-timing-reference-bad: the session did not fail on the two reference pins"; exit 1; }; \
	echo "flat-timing-reference-bad: two reference pins for clk fail the session, as they must"

# slack of the engine's weight register paths (w1_q to w2_q) at SS against
# the 400 ps that a clamp of revision B1 would cost (design review, row
# R10), on the netlist and parasitics that sign-off writes from the engine's
# final layout. The bad-input target asks for more room than any path has
# at this clock (a full period), which must fail.
.PHONY: weight-paths weight-paths-bad
WEIGHT_DIR ?= $(BUILD_ROOT)/weight
WEIGHT_NETLIST ?= $(BUILD_ROOT)/signoff/$(ENGINE)_full/layout/final.v
WEIGHT_SPEF ?= $(BUILD_ROOT)/signoff/$(ENGINE)_full/parasitics/SS.spef
weight_env = WEIGHT_NETLIST=$(WEIGHT_NETLIST) WEIGHT_SPEF=$(WEIGHT_SPEF) \
  WEIGHT_SDC=constraints/$(ENGINE)_func.sdc WEIGHT_PLATFORM=$(PLATFORM_DIR)

weight-paths:
	@mkdir -p $(WEIGHT_DIR)
	$(weight_env) WEIGHT_NEED=400 WEIGHT_REPORT=$(WEIGHT_DIR)/weight_paths.rpt sta -no_init -exit scripts/weight_paths.tcl

weight-paths-bad:
	@mkdir -p $(WEIGHT_DIR)
	@if $(weight_env) WEIGHT_NEED=943 WEIGHT_REPORT=$(WEIGHT_DIR)/weight_paths_bad.rpt sta -no_init -exit scripts/weight_paths.tcl; then \
	  echo "weight-paths-bad: the readout passed a need of a full period"; exit 1; \
	else echo "weight-paths-bad: the readout failed as it must"; fi

# the bench's ready rule at every stall (tb/slice_compounder_tb.sv) must fail
# on an input stage whose ready reaches the port four cycles late, with a
# router that holds each beat until its slot is free, so that nothing but
# the port's timing is wrong (tb/ready_rule_bad.patch on a copy of rtl/).
# The run must fail on the rule at more than one stall and on nothing else.
.PHONY: ready-rule-bad
READY_RULE_DIR ?= $(BUILD_ROOT)/ready_rule_bad
READY_RULE_TEST ?= stall_resets

ready-rule-bad:
	@rm -f $(READY_RULE_DIR)/test_$(READY_RULE_TEST).log
	@BENCH_BUILD=$(READY_RULE_DIR) BENCH_PATCH=tb/ready_rule_bad.patch tb/run_bench.sh design.json "test=$(READY_RULE_TEST)" || true
	@log=$(READY_RULE_DIR)/test_$(READY_RULE_TEST).log; \
	[ -f $$log ] || { echo "ready-rule-bad: the bad input did not run"; exit 1; }; \
	grep -E "^ready rule: [0-9]+ stalls" $$log; \
	failed=$$(sed -nE 's/^ready rule: [0-9]+ stalls in [0-9]+ volumes, ([0-9]+) failed.*/\1/p' $$log); \
	[ -n "$$failed" ] || { echo "ready-rule-bad: no summary of the stalls"; exit 1; }; \
	other=$$(grep -E "^ERROR|^%Error|Assertion failed" $$log | grep -v "^ERROR at [0-9.]* us: ready rule: "); \
	if [ -n "$$other" ]; then echo "ready-rule-bad: the bad input failed for another reason too:"; echo "$$other"; exit 1; fi; \
	grep -q "^BENCH FAIL" $$log || { echo "ready-rule-bad: the bench passed ready four cycles late"; exit 1; }; \
	[ "$$failed" -ge 2 ] || { echo "ready-rule-bad: the rule failed at $$failed stalls, expected more than one"; exit 1; }; \
	echo "ready-rule-bad: the bench rejects ready four cycles late at $$failed stalls"

# the held reset run must fail on the apb slave before its held transfer,
# which apb_rst_n returns to idle so that it requests the held access again
# after the release (tb/held_reset_bad.patch on a copy of rtl/). Every held
# GEOM_DATA_HI write and STATUS clear must fail, tilt_a must differ in the
# rows that read an entry stored twice, and nothing else may fail.
.PHONY: held-reset-bad
HELD_RESET_DIR ?= $(BUILD_ROOT)/held_reset_bad

held-reset-bad:
	@rm -f $(HELD_RESET_DIR)/test_held_resets.log
	@BENCH_BUILD=$(HELD_RESET_DIR) BENCH_PATCH=tb/held_reset_bad.patch tb/run_bench.sh design.json "test=held_resets" || true
	@log=$(HELD_RESET_DIR)/test_held_resets.log; \
	[ -f $$log ] || { echo "held-reset-bad: the bad input did not run"; exit 1; }; \
	summary=$$(grep -E "^held accesses: " $$log); \
	[ -n "$$summary" ] || { echo "held-reset-bad: no summary of the held accesses"; exit 1; }; \
	echo "$$summary"; \
	writes=$$(echo "$$summary" | sed -nE 's/.* ([0-9]+) GEOM_DATA_HI writes, ([0-9]+) failed.*/\1 \2/p'); \
	clears=$$(echo "$$summary" | sed -nE 's/.* ([0-9]+) STATUS clears, ([0-9]+) failed.*/\1 \2/p'); \
	mismatches=$$(sed -nE 's/^held_resets: [0-9]+ rows compared, ([0-9]+) mismatches.*/\1/p' $$log); \
	set -- $$writes $$clears; \
	[ "$$#" -eq 4 ] && [ -n "$$mismatches" ] || { echo "held-reset-bad: the summary lines are incomplete"; exit 1; }; \
	[ "$$1" -gt 0 ] && [ "$$2" -eq "$$1" ] || { echo "held-reset-bad: $$2 of $$1 held GEOM_DATA_HI writes failed, expected all"; exit 1; }; \
	[ "$$3" -gt 0 ] && [ "$$4" -eq "$$3" ] || { echo "held-reset-bad: $$4 of $$3 held STATUS clears failed, expected all"; exit 1; }; \
	[ "$$mismatches" -gt 0 ] || { echo "held-reset-bad: tilt_a rendered as expected after the entries were stored twice"; exit 1; }; \
	other=$$(grep -E "^ERROR|^%Error|Assertion failed" $$log | \
	  grep -vE "^ERROR at [0-9.]* us: (GEOM_ADDR after a GEOM_DATA_HI write to entry|after a STATUS clear held|volume 0 \(tilt_a\) plane)"); \
	if [ -n "$$other" ]; then echo "held-reset-bad: the bad input failed for another reason too:"; echo "$$other"; exit 1; fi; \
	grep -q "^BENCH FAIL" $$log || { echo "held-reset-bad: the bench passed the slave that serves a held access twice"; exit 1; }; \
	echo "held-reset-bad: the bench rejects a held access served twice in all $$1 writes and $$3 clears, and $$mismatches rows of tilt_a"

# Power-on with an access held from before the first apb_clk edge
# (+test=power_on_held) from the states that gate simulation starts from:
# every flop and uninitialised variable at 1, and at random values from
# four seeds, for each of its three accesses (a GEOM_ADDR write, a
# PLANE_EXP0 write, a CTRL read). From zeros, as the bench otherwise
# starts, the slave's transfer state is already idle.
.PHONY: power-on-states held-core-reset-bad
POWER_ON_DIR ?= $(BUILD_ROOT)/power_on_states
POWER_ON_ACCESSES := geom_addr plane_exp0 ctrl
POWER_ON_STARTS := +verilator+rand+reset+1 $(foreach n,1 2 3 4,+verilator+rand+reset+2:+verilator+seed+$(n))
power_on_runs = $(subst :, ,$(subst $(eval) ,;,$(strip $(foreach a,$(POWER_ON_ACCESSES),$(foreach s,$(POWER_ON_STARTS),+test=power_on_held:+access=$(a):$(s))))))

power-on-states:
	@BENCH_BUILD=$(POWER_ON_DIR) BENCH_XINIT=1 BENCH_RUNS="$(power_on_runs)" tb/run_bench.sh design.json

# Both runs of the held access across a core reset must fail on the apb
# slave whose held transfer outlives a core reset and rests on its power-on
# state (tb/held_core_reset_bad.patch on a copy of rtl/): every access of
# +test=held_core_resets, and the power-on access of each kind from all
# ones.
HELD_CORE_DIR ?= $(BUILD_ROOT)/held_core_reset_bad

held-core-reset-bad:
	@rm -f $(HELD_CORE_DIR)/*.log
	@BENCH_BUILD=$(HELD_CORE_DIR) BENCH_PATCH=tb/held_core_reset_bad.patch BENCH_XINIT=1 \
	  BENCH_RUNS="+test=held_core_resets +seed=3;$(subst :, ,$(subst $(eval) ,;,$(foreach a,$(POWER_ON_ACCESSES),+test=power_on_held:+access=$(a):+verilator+rand+reset+1)))" \
	  tb/run_bench.sh design.json || true
	@log=$(HELD_CORE_DIR)/test_held_core_resets,seed_3.log; \
	[ -f $$log ] || { echo "held-core-reset-bad: the bad input did not run"; exit 1; }; \
	summary=$$(grep -E "^held core resets: " $$log); \
	[ -n "$$summary" ] || { echo "held-core-reset-bad: no summary of the held accesses"; exit 1; }; \
	echo "$$summary"; \
	set -- $$(echo "$$summary" | sed -nE 's/^held core resets: ([0-9]+) accesses, ([0-9]+) failed$$/\1 \2/p'); \
	[ "$$#" -eq 2 ] || { echo "held-core-reset-bad: the summary line is incomplete"; exit 1; }; \
	[ "$$1" -gt 0 ] && [ "$$2" -eq "$$1" ] || { echo "held-core-reset-bad: $$2 of $$1 held accesses failed, expected all"; exit 1; }; \
	grep -q "^BENCH FAIL" $$log || { echo "held-core-reset-bad: the bench passed the held accesses"; exit 1; }; \
	for access in $(POWER_ON_ACCESSES); do \
	  log=$(HELD_CORE_DIR)/test_power_on_held,access_$$access,verilatorrandreset1.log; \
	  [ -f $$log ] || { echo "held-core-reset-bad: the power-on run of $$access did not run"; exit 1; }; \
	  grep -q "^ERROR at [0-9.]* us: power-on access $$access: " $$log || \
	    { echo "held-core-reset-bad: the power-on access $$access from all ones ended as documented"; exit 1; }; \
	  grep -q "^BENCH FAIL" $$log || { echo "held-core-reset-bad: the power-on run of $$access passed"; exit 1; }; \
	done; \
	echo "held-core-reset-bad: the bench rejects the slave in all $$1 held accesses and in the power-on access of each kind"

# The rows of geo_bad that start inside the window but span more blocks than
# it holds must fail zoom_resets on a coordinate generator whose row extent
# keeps a stale maximum (tb/row_extent_bad.patch on a copy of rtl/: the
# update condition of ext_max inverted), at the top and in the engine's
# bench, and every error must be the watchdog, a row of plane 1 in the
# volumes of geo_bad, or STATUS after the rows of bad_a.
.PHONY: row-extent-bad
ROW_EXTENT_DIR ?= $(BUILD_ROOT)/row_extent_bad

row-extent-bad:
	@for level in design designs/slice_engine; do \
	  name=$$(basename $$level); dir=$(ROW_EXTENT_DIR)/$$name; rm -f $$dir/*.log; \
	  BENCH_BUILD=$$dir BENCH_PATCH=tb/row_extent_bad.patch BENCH_RUNS="+test=zoom_resets +seed=1" \
	    tb/run_bench.sh $$level.json >/dev/null 2>&1; \
	  log=$$dir/test_zoom_resets,seed_1.log; \
	  [ -f $$log ] || { echo "row-extent-bad: the bad input did not run on $$name"; exit 1; }; \
	  grep -q "^BENCH FAIL" $$log || { echo "row-extent-bad: zoom_resets passed on $$name with the stale row extent"; exit 1; }; \
	  errors=$$(grep -E "^ERROR|^%Error|Assertion failed" $$log); \
	  [ -n "$$errors" ] || { echo "row-extent-bad: zoom_resets failed on $$name without an error line"; exit 1; }; \
	  other=$$(echo "$$errors" | grep -vE "^ERROR at [0-9.]* us: (watchdog: no beat or register access|volume [23] \((bad_a|short_a)\) plane 1 row|after [0-9]+ rows of bad_a: STATUS)"); \
	  if [ -n "$$other" ]; then echo "row-extent-bad: the bad input failed on $$name for another reason too:"; echo "$$other"; exit 1; fi; \
	  echo "row-extent-bad: $$name: $$(echo "$$errors" | head -n 1)"; \
	done; \
	echo "row-extent-bad: zoom_resets fails at both levels on the stale row extent"

# the floorplan, scan and spare check on each level's final database
.PHONY: check-floorplan-final check-floorplan-top-final signoff
check-floorplan-final: $(BUILD_ROOT)/$(ENGINE)/6_final.odb
	@$(CHECK_FLOORPLAN) --db $< --level $(ENGINE) --limits signoff/$(ENGINE).limits.toml --stage final > $(<D)/reports/check_floorplan_final.txt 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|NOTE)|passed|Error" $(<D)/reports/check_floorplan_final.txt; exit $$status

check-floorplan-top-final: $(BUILD_ROOT)/$(TOP)/6_final.odb
	@$(CHECK_FLOORPLAN) --db $< --level $(TOP) --limits signoff/$(TOP).limits.toml --stage final > $(<D)/reports/check_floorplan_final.txt 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|NOTE)|passed|Error" $(<D)/reports/check_floorplan_final.txt; exit $$status

# both levels to GDS and views, the sign-off command's whole run on each, and
# the project's own checks on the same layouts, one line a check
# (scripts/signoff_all.sh)
signoff:
	scripts/signoff_all.sh

# B1's part of make signoff alone, on the A0 layouts that the build folder
# holds (scripts/signoff_all.sh b1)
.PHONY: signoff-b1 signoff-b1-bad
signoff-b1:
	scripts/signoff_all.sh b1

# signoff-b1 must refuse a build folder without A0's layouts: in a copy of
# the checkout with an empty build folder it must fail on its first line,
# name the missing A0 database, and make nothing
SIGNOFF_B1_BAD_DIR ?= $(BUILD_ROOT)/signoff_b1_bad
signoff-b1-bad:
	@rm -rf $(SIGNOFF_B1_BAD_DIR)
	@mkdir -p $(SIGNOFF_B1_BAD_DIR)/tree/build
	@rsync -a --exclude /build --exclude /.git ./ $(SIGNOFF_B1_BAD_DIR)/tree/
	@if (cd $(SIGNOFF_B1_BAD_DIR)/tree && scripts/signoff_all.sh b1) > $(SIGNOFF_B1_BAD_DIR)/run.log 2>&1; then \
	  cat $(SIGNOFF_B1_BAD_DIR)/run.log; echo "signoff-b1-bad: a build folder without A0's layouts passed"; exit 1; fi
	@grep -q "^FAIL  a0_layouts" $(SIGNOFF_B1_BAD_DIR)/run.log || \
	  { cat $(SIGNOFF_B1_BAD_DIR)/run.log; echo "signoff-b1-bad: no failing a0_layouts line"; exit 1; }
	@grep -q "missing or empty: build/slice_engine/6_final.odb" $(SIGNOFF_B1_BAD_DIR)/tree/build/signoff_all/a0_layouts.log || \
	  { cat $(SIGNOFF_B1_BAD_DIR)/tree/build/signoff_all/a0_layouts.log; echo "signoff-b1-bad: the missing database is not named"; exit 1; }
	@made=$$(ls $(SIGNOFF_B1_BAD_DIR)/tree/build | grep -v '^signoff_all$$'); \
	  if [ -n "$$made" ]; then echo "signoff-b1-bad: it made $$made"; exit 1; fi
	@echo "signoff-b1-bad: without A0's layouts make signoff-b1 fails on a0_layouts and makes nothing, as it must"

# the README's layout pictures: each level's final-stage picture
# (flow/final.tcl writes build/LEVEL/6_final.png) scaled down with
# ImageMagick into doc/images, A0's engine and top and B1's top
.PHONY: pictures
PICTURE_SIZE_slice_engine := 450x620
PICTURE_SIZE_slice_compounder := 1000x523
PICTURE_SIZE_slice_compounder_b1 := 1000x523
pictures: $(foreach level,slice_engine slice_compounder slice_compounder_b1,doc/images/$(level)_final.png)
doc/images/%_final.png: $(BUILD_ROOT)/%/6_final.png
	convert $< -resize $(PICTURE_SIZE_$*) PNG8:$@
