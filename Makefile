# Falconet-KVA build

SHELL := /bin/bash
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := help
.PHONY: help cases model-test unit-test function bench-tile bench-engine \
	layout signoff check-floorplan check-slack check-markers check-routing early ci ci-function ci-layout ci-checks \
	clean

help:
	@echo "make ci          what CI runs: model, unit benches, sign-off's function checks,"
	@echo "                 synthesis, layout as far as the flow goes, floorplan and slack"
	@echo "                 checks, early sign-off, equivalence, the four-state reset check"
	@echo "make signoff     both levels to GDS, the sign-off command's whole run at each"
	@echo "                 level and the project's own checks"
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
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 4
bench-tile:
	signoff run signoff/kva_tile.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/kva_tile.function

bench-engine:
	signoff run signoff/kva_engine.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/kva_engine.function

function: bench-engine bench-tile

# Layout of both levels to GDS: the tile, its views, then the top on them
layout: tile-gds tile-views top-route top-gds

check-floorplan: tile-check-floorplan top-check

# Slack and router markers of each routed level, met or listed in signoff/pending
check-slack: build/kva_tile/final.def build/kva_engine/reports/final_report.done
	$(PYTHON) scripts/check_slack.py --log build/kva_tile/logs/5_2_route.log --key kva_tile-routed-slack
	$(PYTHON) scripts/check_slack.py --log build/kva_engine/logs/6_4_report.log --key kva_engine-routed

check-markers: build/kva_tile/final.def build/kva_engine/final.odb
	$(PYTHON) scripts/check_route.py --log build/kva_tile/logs/5_2_route.log --key kva_tile-router-markers
	$(PYTHON) scripts/check_route.py --log build/kva_engine/logs/6_3_finish.log --key kva_engine-router-markers

# Router markers and routing of the tile, by sign-off's own check
check-routing: build/kva_tile/final.def
	signoff run signoff/kva_tile.toml --only routing,placement,macros,grid --out build/signoff/kva_tile.routing

# Constraints and taps on each level's placed layout
early: build/kva_tile/3_place.def build/kva_engine/3_place.def
	signoff run signoff/kva_tile.toml --early build/kva_tile/3_place.def --out build/signoff/kva_tile.early
	signoff run signoff/kva_engine.toml --early build/kva_engine/3_place.def --out build/signoff/kva_engine.early

# Threshold mix, hold cells and B0 exposure of the routed tile and top
#
#   make cell-mix       SLVT share of standard cells and hold-cell share of their area
#   make b0-exposure    data nets over 80 ps at slow and hold endpoints under 10 ps at fast,
#                       against 4% of the tile's instances
# Both read each level's final layout as it stands and never rebuild it, so a missing
# input fails the check. CELL_MIX_ARGS and B0_ARGS pass other limits for a trial.

CHECKS_DIR := build/checks
CHECK_LEVELS := kva_tile kva_engine
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF_DIR)/fakeram_256x128.lef
CELL_MIX_ARGS ?=
B0_ARGS ?=

# The top sees each tile through its abstract and timing views
LEVEL_LEFS_kva_engine := build/kva_tile/kva_tile.lef
B0_ENV_kva_tile := B0_SDC=constraints/kva_tile_func.sdc
B0_ENV_kva_engine := B0_SDC=constraints/kva_engine_func.sdc B0_LEFS=$(LEVEL_LEFS_kva_engine) \
	B0_SLOW_LIBS=build/kva_tile/kva_tile_slow.lib B0_FAST_LIBS=build/kva_tile/kva_tile_fast.lib

CELL_MIX_TARGETS := $(addprefix cell-mix-,$(CHECK_LEVELS))
B0_TARGETS := $(addprefix b0-exposure-,$(CHECK_LEVELS))
.PHONY: cell-mix b0-exposure $(CELL_MIX_TARGETS) $(B0_TARGETS)

cell-mix: $(CELL_MIX_TARGETS)

$(CELL_MIX_TARGETS): cell-mix-%:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) scripts/check_cell_mix.py --def build/$*/final.def \
	  $(addprefix --lef ,$(KIT_LEFS) $(LEVEL_LEFS_$*)) --key $*-cell-mix $(CELL_MIX_ARGS) | tee $(CHECKS_DIR)/$*.cell_mix.log

b0-exposure: $(B0_TARGETS)

# Both levels take their budget from the tile's instances
$(B0_TARGETS): b0-exposure-%:
	@mkdir -p $(CHECKS_DIR)
	@echo "b0_exposure: static timing of $* on its extracted layout, log in $(CHECKS_DIR)/$*.b0_exposure.log"
	set -o pipefail; env FLOW_DIR=$(CURDIR)/flow B0_DEF=build/$*/final.def B0_SPEF=build/$*/final.spef \
	  B0_BUDGET_DEF=build/kva_tile/final.def $(B0_ENV_$*) $(B0_ARGS) \
	  openroad -no_init -threads 4 -exit scripts/b0_exposure.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/$*.b0_exposure.log | grep -E "b0_exposure|ERROR"

# Sign-off of both levels from the sources: the layouts to GDS, the command's whole run
# at the tile and then at the top, which needs the tile's run, and the project's own checks
signoff: layout
	signoff run signoff/kva_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/kva_tile
	signoff run signoff/kva_engine.toml -j $(SIGNOFF_JOBS) --out build/signoff/kva_engine
	$(MAKE) -k check-floorplan check-slack check-markers equiv-tile equiv-engine flat-timing xcheck scan-tile scan-engine cell-mix b0-exposure

# CI: function checks beside the layout, then the checks that read the layout
ci-function: model-test unit-test function

ci-layout: layout check-floorplan check-slack check-markers equiv-tile equiv-engine

ci-checks: early xcheck scan-tile check-routing cell-mix b0-exposure

ci:
	$(MAKE) -k --output-sync=target -j2 ci-function ci-layout
	$(MAKE) -k ci-checks

clean:
	rm -rf build/*
