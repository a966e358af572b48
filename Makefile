SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

-include flow/Makefile.flow

.PHONY: test model-test cases-check function function-lane function-top early early-lane early-top signoff

# the CI entry point
test: model-test cases-check function ci-flow early

model-test:
	$(PYTHON) -m pytest -q model/tests

# committed cases equal a fresh generation
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q tests/cases build/cases --exclude=README.rst --exclude=lane_vectors

function: function-lane function-top

function-lane:
	$(SIGNOFF) run signoff/prach_lane.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci_lane_function

function-top:
	$(SIGNOFF) run signoff/prach_top.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci_top_function

early: early-lane early-top

early-lane: build/lane/3_place.odb
	$(SIGNOFF) run signoff/prach_lane.toml --early build/lane/3_place.odb -j $(JOBS) --out build/signoff/ci_lane_early

early-top: build/top/1_synth.v lane-abstract
	$(SIGNOFF) run signoff/prach_top.toml --early build/top/1_synth.v -j $(JOBS) --out build/signoff/ci_top_early
