SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

-include flow/Makefile.flow

.PHONY: eco-loss x-check held-check start-states test model-test cases-check function function-lane function-top early early-lane early-top signoff handoff cell-classes power-units

# the CI entry point
test: model-test cases-check function ci-flow early held-check x-check start-states

model-test:
	$(PYTHON) -m pytest -q model/tests

# committed cases equal a fresh generation
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q tests/cases build/cases --exclude=README.rst --exclude=lane_vectors

# the top's run waits for the lane's, even when the lane's fails, because side by side in CI
# the top's mutants check twice stopped on a FileNotFoundError for one of its own proof logs
function:
	@status=0; \
	$(MAKE) function-lane || status=1; \
	$(MAKE) function-top || status=1; \
	exit $$status

function-lane:
	$(SIGNOFF) run signoff/prach_lane.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci_lane_function

function-top:
	$(SIGNOFF) run signoff/prach_top.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci_top_function

early: early-lane early-top

early-lane: build/lane/3_place.odb
	$(SIGNOFF) run signoff/prach_lane.toml --early build/lane/3_place.odb -j $(JOBS) --out build/signoff/ci_lane_early

early-top: build/top/1_synth.v
	$(SIGNOFF) run signoff/prach_top.toml --early build/top/1_synth.v -j $(JOBS) --out build/signoff/ci_top_early

# both levels to GDS, the lane checked while the top is built, every sign-off check on each, then the project's own scripts in order;
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff:
	@$(MAKE) lane-final lane-abstract
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF) run signoff/prach_lane.toml -j 4 $(SIGNOFF_ARGS) --out build/signoff/prach_lane > build/signoff/prach_lane.log 2>&1 & lane=$$!; \
	$(MAKE) top-final || status=1; \
	wait $$lane || status=1; \
	cat build/signoff/prach_lane.log; \
	$(SIGNOFF) run signoff/prach_top.toml -j 4 $(SIGNOFF_ARGS) --out build/signoff/prach_top || status=1; \
	$(PYTHON) scripts/flat_timing.py --rst build/checks/placement_budgets.rst || status=1; \
	$(PYTHON) scripts/compare_lane_model.py || status=1; \
	$(PYTHON) scripts/scan_shift.py || status=1; \
	bash scripts/x_after_reset.sh || status=1; \
	mkdir -p build/checks; $(PYTHON) scripts/check_layout.py > build/checks/layout.txt || status=1; cat build/checks/layout.txt; \
	$(PYTHON) scripts/check_floorplan.py lane --odb build/lane/6_final.odb || status=1; \
	$(PYTHON) scripts/check_floorplan.py top --odb build/top/6_final.odb || status=1; \
	$(OPENROAD) -exit -no_init scripts/collar_distance.tcl || status=1; \
	bash scripts/netlist_mbist.sh || status=1; \
	$(MAKE) cell-classes || status=1; \
	$(MAKE) power-units || status=1; \
	$(PYTHON) scripts/strict_antenna.py || status=1; \
	$(MAKE) eco-loss || status=1; \
	exit $$status

# views for chip integration from the final databases of both levels; an empty HANDOFF_STAGES
# takes LANE_DIR and TOP_DIR as they stand
HANDOFF_DIR ?= build/handoff
HANDOFF_STAGES ?= lane-final lane-abstract top-final

handoff: $(HANDOFF_STAGES)
	$(PYTHON) flow/handoff_views.py --lane $(LANE_DIR) --top $(TOP_DIR) --out $(HANDOFF_DIR) --openroad $(OPENROAD)

# cells and power of both levels by class, after make signoff; the CSV files are what
# scripts/compare_releases.py reads of a build folder
cell-classes:
	@mkdir -p build/checks/cell_classes
	$(PYTHON) scripts/cell_classes.py lane --signoff build/signoff/prach_lane --csv build/checks/cell_classes/lane.csv
	$(PYTHON) scripts/cell_classes.py top --signoff build/signoff/prach_top --csv build/checks/cell_classes/top.csv

# power of both levels by unit and group, after make signoff
power-units:
	@mkdir -p build/checks/power_units
	$(PYTHON) scripts/power_by_unit.py lane --signoff build/signoff/prach_lane --csv build/checks/power_units/lane.csv --rst build/checks/power_units/lane.rst
	$(PYTHON) scripts/power_by_unit.py top --signoff build/signoff/prach_top --lane build/signoff/prach_lane --csv build/checks/power_units/top.csv --rst build/checks/power_units/top.rst

# setup slack that the top's ECO lost by rerouting, with each cell Liberty, after make signoff
eco-loss:
	@mkdir -p build/checks
	set -o pipefail; $(PYTHON) scripts/eco_setup_loss.py | tee build/checks/eco_setup_loss.txt
	set -o pipefail; $(PYTHON) scripts/eco_setup_loss.py --kit | tee build/checks/eco_setup_loss_kit.txt

# register-port held registers carry no reset
held-check: build/top/1_synth.v
	$(PYTHON) scripts/check_held_registers.py build/top/1_synth.v

# no control output unknown after reset, four-state
x-check:
	bash scripts/x_after_reset.sh

# every bench run of both levels from zeros, ones and random start states, two-state
START_SEEDS ?= 8
start-states:
	JOBS=$(JOBS) bash scripts/start_states.sh --seeds $(START_SEEDS)

