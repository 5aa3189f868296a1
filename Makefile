# Falconet-KVA build

SHELL := /bin/bash
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := help
.PHONY: help cases model-test unit-test function bench-tile bench-engine \
	layout check-floorplan check-slack early ci ci-function ci-layout ci-checks \
	signoff clean

help:
	@echo "make ci          what CI runs: model, unit benches, sign-off's function checks,"
	@echo "                 synthesis, layout as far as the flow goes, floorplan and slack"
	@echo "                 checks, early sign-off, equivalence, the four-state reset check"
	@echo "make signoff     every level from a clean build, then the whole sign-off"
	@echo "make cases       regenerate tests/cases from the reference model"

# Tool-specific rules
include tools/synthesis.mk
include tools/layout.mk
include tools/layout_top.mk
include tools/checks.mk

# Reference model and its cases
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_cases.py --cases tests/cases

# Unit benches of the lane, the tile and the top
unit-test:
	bash tests/unit/lane/run.sh --seeds "1 2 3"
	bash tests/unit/tile/run_tile_tests.sh
	bash tests/unit/top/run.sh 1

# Sign-off's function checks, each level in its own output folder
SIGNOFF_FUNCTION ?= lock,design,bench,mutants
SIGNOFF_JOBS ?= 4
bench-tile:
	signoff run signoff/kva_tile.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/kva_tile.function

bench-engine:
	signoff run signoff/kva_engine.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/kva_engine.function

function: bench-engine bench-tile

# Layout as far as the flow goes: the tile, its views, then the top on them
layout: tile-place tile-views top-place

check-floorplan: tile-check-floorplan top-check

check-slack: build/kva_tile/3_place.odb build/kva_engine/3_place.odb
	$(PYTHON) scripts/check_slack.py --log build/kva_tile/logs/3_2_detail_place.log --key kva_tile-placed-setup
	$(PYTHON) scripts/check_slack.py --log build/kva_engine/logs/3_place.log --key kva_engine-placed-setup

# Constraints and taps on each level's placed layout
early: build/kva_tile/3_place.def build/kva_engine/3_place.def
	signoff run signoff/kva_tile.toml --early build/kva_tile/3_place.def --out build/signoff/kva_tile.early
	signoff run signoff/kva_engine.toml --early build/kva_engine/3_place.def --out build/signoff/kva_engine.early

# CI: function checks beside the layout, then the checks on the layout
ci-function: model-test unit-test function

ci-layout: layout check-floorplan check-slack eqcheck-tile-placed

ci-checks: early xcheck

ci:
	$(MAKE) --output-sync=target -j2 ci-function ci-layout
	$(MAKE) ci-checks

clean:
	rm -rf build/*
