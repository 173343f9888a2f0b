# TMOB block build: RTL checks, layout stages, sign-off and hand-off views
SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/tmob.toml

include flow/flow.mk
include flow/post.mk
include flow/signoff.mk
include flow/eco_kit.mk
include flow/eco.mk

.PHONY: test function early model signoff

# The test that every landing runs
test:
	scripts/ci_test.sh

# Bench, coverage, mutants and the lock on the RTL alone
function:
	$(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
early: $(TMOB_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) --early $(TMOB_BUILD)/3_place.odb

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	model/run.sh
