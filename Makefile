# Falconet-KVA build

SHELL := /bin/bash
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := help
.PHONY: help cases model-test script-test unit-test function bench-tile bench-engine \
	layout signoff check-floorplan check-slack check-markers check-routing early ci ci-function ci-layout ci-checks \
	handoff handoff-b0 clean

help:
	@echo "make ci          what CI runs: model, unit benches, sign-off's function checks,"
	@echo "                 synthesis, layout as far as the flow goes, floorplan and slack"
	@echo "                 checks, early sign-off, equivalence, the four-state reset check"
	@echo "make signoff     both levels to GDS, the sign-off command's whole run at each"
	@echo "                 level and the project's own checks"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make script-test the B0 change count, the flat timing's scan-input cut and the"
	@echo "                 slack gate on small cases"
	@echo "make handoff     copy both levels' A0 views into build/handoff/a0 with a manifest;"
	@echo "                 make handoff-b0 does the same for B0 into build/handoff/b0"

# Tool-specific rules
include tools/synthesis.mk
include tools/layout.mk
include tools/layout_top.mk
include tools/checks.mk
include tools/b0.mk

# Reference model and its cases
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_cases.py --cases tests/cases

# The B0 change count on a small layout: unchanged passes, a 10 um move must fail.
# The flat timing's scan-input cut on the kit's scan flop and on bad next states.
# The slack gate on written reports against the cases' own pending rows: a miss within
# its row stays open, while a hold miss that no row names, a setup miss beyond its row
# and its tolerance, a miss at another corner and an unreadable or missing report must
# fail.
B0_CASES := tests/eco/b0_changes
B0_CASE_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Run the slack gate on a case and demand its exit status and one line of its output:
# $(1) case, $(2) key, $(3) status, $(4) line, $(5) options
define slack_case
	@echo "script-test: the slack gate on slack_$(1).log under $(2)"; \
	$(PYTHON) scripts/check_slack.py --log tests/cases/slack_$(1).log --key $(2) --pending tests/cases/slack_pending $(5) \
	  > build/script-test.log; status=$$?; cat build/script-test.log; \
	if [ $$status -eq $(3) ] && grep -qF -- "$(4)" build/script-test.log; then \
	  echo "script-test: $(1) under $(2) gave exit $(3) and '$(4)', as it must"; \
	else echo "script-test: $(1) under $(2) gave exit $$status, wanted $(3) and '$(4)'"; exit 1; fi
endef

script-test:
	@mkdir -p build
	$(PYTHON) scripts/check_b0_changes.py --a0 $(B0_CASES)/a0.def --b0 $(B0_CASES)/a0.def --lef $(B0_CASE_LEF)
	$(PYTHON) scripts/check_b0_changes.py --a0 $(B0_CASES)/a0.def --b0 $(B0_CASES)/b0_moved_10um.def \
	  --lef $(B0_CASE_LEF) > build/script-test.log; status=$$?; cat build/script-test.log; \
	if [ $$status -eq 1 ] && grep -q "u_buf moved 10.000 um, over 5.0 um" build/script-test.log; then \
	  echo "script-test: the 10 um move failed the change count, as it must"; \
	else echo "script-test: the 10 um move was not found (exit $$status)"; exit 1; fi
	tclsh tests/scripts/scan_cut_test.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
	$(call slack_case,routed_within_row,kva_engine-routed,0,OPEN setup SS -8.1 ps)
	$(call slack_case,routed_fast_hold,kva_engine-routed,1,FAIL hold FF -60 ps)
	$(call slack_case,routed_setup_150ps,kva_engine-routed,1,FAIL setup SS -150 ps)
	$(call slack_case,routed_setup_9ps,kva_engine-routed,1,FAIL setup SS -9 ps)
	$(call slack_case,routed_fast_setup,kva_engine-routed,1,FAIL setup FF -8.1 ps)
	$(call slack_case,routed_no_fast_figures,kva_engine-routed,1,no figures line of the fast corner)
	$(call slack_case,routed_unread_figures,kva_engine-routed,1,figures line of the fast corner not understood)
	$(call slack_case,routed_absent,kva_engine-routed,1,cannot read)
	$(call slack_case,flat_capture_fast,kva_engine-flat-timing,1,FAIL hold capture FF -3.9 ps,--hold)
	$(call slack_case,flat_capture_fast,kva_engine_b0-flat-timing,0,OPEN hold capture FF -3.9 ps,--hold)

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

# Slack and router markers of each routed level, met or within its row in signoff/pending
check-slack: build/kva_tile/final.def build/kva_engine/reports/final_report.done
	$(PYTHON) scripts/check_slack.py --log build/kva_tile/logs/5_2_route.log --key kva_tile-routed-slack
	$(PYTHON) scripts/check_slack.py --log build/kva_engine/logs/6_11_report.log --key kva_engine-routed

check-markers: build/kva_tile/final.def build/kva_engine/final.odb
	$(PYTHON) scripts/check_route.py --log build/kva_tile/logs/5_2_route.log --key kva_tile-router-markers
	$(PYTHON) scripts/check_route.py --log build/kva_engine/logs/6_9_finish.log --key kva_engine-router-markers

# Router markers and routing of the tile, by sign-off's own check
check-routing: build/kva_tile/final.def
	signoff run signoff/kva_tile.toml --only routing,placement,macros,grid --out build/signoff/kva_tile.routing

# Constraints and taps on each level's placed layout
early: build/kva_tile/3_place.def build/kva_engine/3_place.odb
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
# at the tile and then at the top, which needs the tile's run, and the project's own
# checks; then the B0 ECO on the A0 layouts, its sign-off at both levels and its checks
# Each step runs in turn and whatever an earlier one gave, and the run fails if any fails.
.PHONY: signoff-steps signoff-tile signoff-engine signoff-checks signoff-b0
signoff: layout
	$(MAKE) -k signoff-steps

signoff-steps: signoff-tile .WAIT signoff-engine .WAIT signoff-checks .WAIT signoff-b0

signoff-tile:
	signoff run signoff/kva_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/kva_tile

signoff-engine:
	signoff run signoff/kva_engine.toml -j $(SIGNOFF_JOBS) --out build/signoff/kva_engine

signoff-checks:
	$(MAKE) -k check-floorplan check-slack check-markers equiv-tile equiv-engine flat-timing xcheck scan-tile scan-engine cell-mix b0-exposure

signoff-b0:
	$(MAKE) b0-tile b0-views b0-top
	$(MAKE) -k b0-signoff b0-checks

# CI in three lanes side by side
#
# Each lane takes its steps in turn (.WAIT), so that all that can run at once stays
# within the machine's 15 cores: 8 threads for the layout, 4 for the checks that read
# it and 3 for sign-off's function checks. The top's layout is the critical path.
# .ci/run gives -j and --output-sync.
CI_FUNCTION_JOBS := 3
CI_CHECK_JOBS := 4

ci: ci-layout ci-checks ci-function

# Synthesis, the tile to its views, the top through detailed routing and its checks
ci-layout: syn-tile .WAIT syn-engine .WAIT tile-route .WAIT ci-tile-lef .WAIT ci-tile-fast .WAIT ci-tile-typical .WAIT \
	top-route .WAIT ci-top-checks

# The tile's views one at a time, since all three corners at once take 12 threads. Each
# file stands behind a phony target because .WAIT does not hold back a missing file that
# .SECONDARY makes intermediate.
.PHONY: ci-tile-lef ci-tile-fast ci-tile-typical
ci-tile-lef: $(TILE_BUILD)/kva_tile.lef
ci-tile-fast: $(TILE_BUILD)/kva_tile_fast.lib
ci-tile-typical: $(TILE_BUILD)/kva_tile_typical.lib

# B0 exposure of the top beside its other checks, which take their turn
.PHONY: ci-top-checks ci-top-checks-serial
ci-top-checks: b0-exposure-kva_engine ci-top-checks-serial

ci-top-checks-serial: equiv-engine .WAIT cell-mix-kva_engine .WAIT check-slack .WAIT check-markers .WAIT top-gds

# RTL checks first, then the tile's checks as it is placed and routed, then the placed top
ci-checks: script-test .WAIT xcheck .WAIT unit-test .WAIT tile-check-floorplan .WAIT ci-early-kva_tile .WAIT tile-gds .WAIT \
	equiv-tile .WAIT scan-tile .WAIT ci-routing-kva_tile .WAIT cell-mix-kva_tile .WAIT b0-exposure-kva_tile .WAIT \
	top-check .WAIT ci-early-kva_engine

ci-function: SIGNOFF_JOBS = $(CI_FUNCTION_JOBS)
ci-function: model-test .WAIT bench-tile .WAIT bench-engine

# Early sign-off and the tile's routing check, each on CI's share of the cores
CI_EARLY_TARGETS := $(addprefix ci-early-,$(CHECK_LEVELS))
.PHONY: $(CI_EARLY_TARGETS) ci-routing-kva_tile

$(CI_EARLY_TARGETS): ci-early-%: build/%/3_place.odb
	signoff run signoff/$*.toml --early build/$*/3_place.def -j $(CI_CHECK_JOBS) --out build/signoff/$*.early

ci-routing-kva_tile: build/kva_tile/final.def
	signoff run signoff/kva_tile.toml --only routing,placement,macros,grid -j $(CI_CHECK_JOBS) --out build/signoff/kva_tile.routing

# The cell-mix and B0 exposure checks read a layout as it stands and never build it.
# Under CI, which builds every layout, they wait for their inputs.
ifneq ($(filter ci ci-%,$(MAKECMDGOALS)),)
cell-mix-kva_tile: $(TILE_BUILD)/final.def
cell-mix-kva_engine: $(TOP_RESULTS)/final.def $(TILE_BUILD)/kva_tile.lef
b0-exposure-kva_tile: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.spef
b0-exposure-kva_engine: $(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.spef $(TILE_BUILD)/final.def \
	$(TILE_BUILD)/kva_tile.lef $(TILE_BUILD)/kva_tile_slow.lib $(TILE_BUILD)/kva_tile_fast.lib
endif

# Hand-off views of both levels
#
#   make handoff       A0, from the layout folders, into build/handoff/a0
#   make handoff-b0    B0, from the ECO's folders, into build/handoff/b0
# Both copy the views as they stand and build nothing, so a missing view fails the
# target. Each level's folder gets manifest.txt with the size and SHA-256 of every file.

HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow typical fast
B0_BUILD ?= build/b0
B0_TILE ?= $(B0_BUILD)/kva_tile
B0_TOP ?= $(B0_BUILD)/kva_engine

# Views of a level as source=name pairs: $(1) level, $(2) layout folder, $(3) constraint suffix
handoff_views = $(2)/final.gds=$(1).gds $(2)/final.v=$(1).v $(2)/final.spef=$(1).spef \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(1)$(3)_$(mode).sdc=$(1)_$(mode).sdc)
handoff_tile_views = $(call handoff_views,kva_tile,$(1),$(2)) $(1)/kva_tile.lef=kva_tile.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/kva_tile_$(corner).lib=kva_tile_$(corner).lib)

HANDOFF_A0_TILE = $(call handoff_tile_views,$(TILE_BUILD),)
HANDOFF_A0_TOP = $(call handoff_views,kva_engine,$(TOP_RESULTS),)
HANDOFF_B0_TILE = $(call handoff_tile_views,$(B0_TILE),_b0)
HANDOFF_B0_TOP = $(call handoff_views,kva_engine,$(B0_TOP),_b0)

# Name every missing source, then fail: $(1) pairs
define handoff_check
	@missing=0; for pair in $(1); do \
	  [ -f "$${pair%%=*}" ] || { echo "handoff: missing $${pair%%=*}"; missing=1; }; \
	done; [ $$missing -eq 0 ]
endef

# Copy the pairs into a fresh folder and list them: $(1) folder, $(2) pairs
# A constraint file that sources another one from constraints/ gets that file's text in
# its place, because the hand-off folder has no constraints/ beside it.
define handoff_copy
	rm -rf $(1)
	mkdir -p $(1)
	@for pair in $(2); do \
	  case $${pair#*=} in \
	    *.sdc) awk '/^source constraints\// { file = $$2; \
	             while ((status = (getline line < file)) > 0) print line; \
	             if (status < 0) { print "handoff: cannot read " file > "/dev/stderr"; exit 1 } \
	             close(file); next } { print }' "$${pair%%=*}" > "$(1)/$${pair#*=}" ;; \
	    *) cp "$${pair%%=*}" "$(1)/$${pair#*=}" ;; \
	  esac || exit 1; \
	done
	@printf "%-24s %12s  %-64s  %s\n" file bytes sha256 source > $(1)/manifest.txt
	@for pair in $(2); do \
	  name=$${pair#*=}; \
	  printf "%-24s %12s  %s  %s\n" $$name $$(stat -c %s $(1)/$$name) $$(sha256sum $(1)/$$name | cut -d" " -f1) $${pair%%=*}; \
	done >> $(1)/manifest.txt
	@echo "handoff: $(words $(2)) files in $(1)"
endef

handoff:
	$(call handoff_check,$(HANDOFF_A0_TILE) $(HANDOFF_A0_TOP))
	$(call handoff_copy,$(HANDOFF_DIR)/a0/kva_tile,$(HANDOFF_A0_TILE))
	$(call handoff_copy,$(HANDOFF_DIR)/a0/kva_engine,$(HANDOFF_A0_TOP))

handoff-b0:
	$(call handoff_check,$(HANDOFF_B0_TILE) $(HANDOFF_B0_TOP))
	$(call handoff_copy,$(HANDOFF_DIR)/b0/kva_tile,$(HANDOFF_B0_TILE))
	$(call handoff_copy,$(HANDOFF_DIR)/b0/kva_engine,$(HANDOFF_B0_TOP))

clean:
	rm -rf build/*
