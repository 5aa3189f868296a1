# Falconet-KVA build

SHELL := /bin/bash
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := help
.PHONY: help cases model-test unit-test function bench-tile bench-engine \
	layout check-floorplan check-slack check-routing early ci ci-function ci-layout ci-checks \
	clean

help:
	@echo "make ci          what CI runs: model, unit benches, sign-off's function checks,"
	@echo "                 synthesis, layout as far as the flow goes, floorplan and slack"
	@echo "                 checks, early sign-off, equivalence, the four-state reset check"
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

# Layout as far as the flow goes: the tile to GDS, its views, then the top on them
layout: tile-gds tile-views top-place

check-floorplan: tile-check-floorplan top-check

check-slack: build/kva_tile/final.def build/kva_engine/3_place.odb
	$(PYTHON) scripts/check_slack.py --log build/kva_tile/logs/5_2_route.log --key kva_tile-routed-slack
	$(PYTHON) scripts/check_slack.py --log build/kva_engine/logs/3_place.log --key kva_engine-placed-setup

# Router markers and routing of the tile, by sign-off's own check
check-routing: build/kva_tile/final.def
	signoff run signoff/kva_tile.toml --only routing,placement,macros,grid --out build/signoff/kva_tile.routing

# Constraints and taps on each level's placed layout
early: build/kva_tile/3_place.def build/kva_engine/3_place.def
	signoff run signoff/kva_tile.toml --early build/kva_tile/3_place.def --out build/signoff/kva_tile.early
	signoff run signoff/kva_engine.toml --early build/kva_engine/3_place.def --out build/signoff/kva_engine.early

# CI: function checks beside the layout, then the checks that read the layout
ci-function: model-test unit-test function

ci-layout: layout check-floorplan check-slack equiv-tile

ci-checks: early xcheck scan-tile check-routing

ci:
	$(MAKE) -k --output-sync=target -j2 ci-function ci-layout
	$(MAKE) -k ci-checks

clean:
	rm -rf build/*
