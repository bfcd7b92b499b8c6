# block build: model, vectors, bench, flow and sign-off
.PHONY: test ci vectors vectors-check model-test bench function function-engine xcheck xcheck-bad early

SIGNOFF_CORES ?= 8

include flow/flow.mk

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
