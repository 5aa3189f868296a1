# B0 ECO of the routed tile and top with laypnr
#
#   make b0-tile      timing ECO of the routed A0 tile, its extraction and report
#   make b0-views     the B0 tile's timing views, one corner a session, and its abstract
#   make b0-top       timing ECO of the routed A0 top on the B0 tile's views, routed and reported
#   make b0-checks    change counts, equivalence and scan shift simulation of both B0 netlists
#   make b0-signoff   the sign-off command on both B0 configurations
#
# The A0 layouts are read from A0_TILE and A0_TOP and never written. Give other folders
# on the command line, for example A0_TILE=/path/to/kva_tile B0_BUILD=/path/to/b0.

A0_TILE ?= build/kva_tile
A0_TOP ?= build/kva_engine
B0_BUILD ?= build/b0
B0_TILE := $(B0_BUILD)/kva_tile
B0_TOP := $(B0_BUILD)/kva_engine
B0_TILE_SDC := constraints/kva_tile_b0_func.sdc
B0_TOP_SDC := constraints/kva_engine_b0_func.sdc
B0_STEPS := flow/b0/settings.tcl flow/b0/eco_steps.tcl flow/common/platform.tcl
B0_THREADS ?= 4

B0_TILE_ENV = $(TILE_ENV) TILE_BUILD=$(B0_TILE) TILE_SDC=$(B0_TILE_SDC) \
	A0_TILE_BUILD=$(A0_TILE) A0_SPEF=$(B0_TILE)/a0.spef
B0_TOP_ENV = $(TOP_ENV) FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(abspath $(B0_TOP)) \
	A0_TOP_BUILD=$(abspath $(A0_TOP)) TOP_SDC=$(abspath $(B0_TOP_SDC)) TILE_LEF=$(abspath $(B0_TILE)/kva_tile.lef) \
	TILE_LIB=$(abspath $(B0_TILE)/kva_tile_slow.lib) TILE_FAST_LIB=$(abspath $(B0_TILE)/kva_tile_fast.lib) \
	ROUTE_THREADS=$(B0_THREADS) TOP_THREADS=$(B0_THREADS)

.PHONY: b0-tile b0-views b0-top b0-before b0-checks b0-signoff b0-changes b0-equiv b0-scan b0-cell-mix

# Both A0 levels timed against the B0 targets
b0-before: $(foreach mode,func shift capture,$(B0_TILE)/reports/a0_$(mode).log $(B0_TOP)/reports/a0_$(mode).log)

# Extract a routed DEF as sign-off does: $(1) DEF, $(2) SPEF, $(3) the level's own LEFs
define b0_extract
	@mkdir -p $(dir $(2))logs
	@echo "b0: extract $(1)"
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_LEFS="$(3)" \
	  $(OPENROAD) -no_init -no_splash -threads $(B0_THREADS) -exit flow/b0/extract.tcl \
	  > $(dir $(2))logs/$(notdir $(basename $(2)))_extract.log 2>&1 \
	  || { tail -20 $(dir $(2))logs/$(notdir $(basename $(2)))_extract.log; exit 1; }
endef

# Time a routed level in one mode: $(1) log, $(2) DEF, $(3) SPEF, $(4) SDC, $(5) LEFs,
# $(6) slow and $(7) fast views
define b0_report
	@mkdir -p $(dir $(1))
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow REPORT_NAME=$(notdir $(abspath $(dir $(1))/..)).$(notdir $(basename $(1))) REPORT_DEF=$(2) \
	  REPORT_SPEF=$(3) REPORT_SDC=$(4) REPORT_LEFS="$(5)" REPORT_SLOW_LIBS="$(6)" REPORT_FAST_LIBS="$(7)" \
	  $(OPENROAD) -no_init -no_splash -threads $(B0_THREADS) -exit flow/b0/report.tcl \
	  > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	@grep -E "^report " $(1)
endef

# Tile
b0-tile: $(foreach mode,func shift capture,$(B0_TILE)/reports/b0_$(mode).log)

$(B0_TILE)/a0.spef: flow/b0/extract.tcl $(A0_TILE)/final.def
	$(call b0_extract,$(A0_TILE)/final.def,$@,)

$(B0_TILE)/final.odb $(B0_TILE)/final.def $(B0_TILE)/final.v &: flow/b0/tile_eco.tcl $(B0_STEPS) $(TILE_FLOW)/settings.tcl \
		$(LAYOUT_HOOKS) $(A0_TILE)/final.odb $(B0_TILE)/a0.spef $(B0_TILE_SDC)
	@mkdir -p $(B0_TILE)/logs
	@echo "b0: tile ECO, log in $(B0_TILE)/logs/tile_eco.log"
	$(B0_TILE_ENV) $(PNR) -no_init -no_splash -threads $(B0_THREADS) -exit \
	  -log $(B0_TILE)/logs/tile_eco.log flow/b0/tile_eco.tcl > /dev/null 2>&1 \
	  || { tail -20 $(B0_TILE)/logs/tile_eco.log; exit 1; }
	@grep -E "^(figures|eco:)" $(B0_TILE)/logs/tile_eco.log

$(B0_TILE)/final.spef: flow/b0/extract.tcl $(B0_TILE)/final.def
	$(call b0_extract,$(B0_TILE)/final.def,$@,)

$(B0_TILE)/reports/b0_%.log: flow/b0/report.tcl $(B0_TILE)/final.spef constraints/kva_tile_b0_%.sdc
	$(call b0_report,$@,$(B0_TILE)/final.def,$(B0_TILE)/final.spef,constraints/kva_tile_b0_$*.sdc,,,)

# The A0 tile against the B0 targets, for comparison
$(B0_TILE)/reports/a0_%.log: flow/b0/report.tcl $(B0_TILE)/a0.spef constraints/kva_tile_b0_%.sdc
	$(call b0_report,$@,$(A0_TILE)/final.def,$(B0_TILE)/a0.spef,constraints/kva_tile_b0_$*.sdc,,,)

$(B0_TILE)/final.gds: $(TILE_FLOW)/5_3_gds.py $(B0_TILE)/final.def
	$(B0_TILE_ENV) klayout -zz -r $(TILE_FLOW)/5_3_gds.py -rd def=$(B0_TILE)/final.def -rd gds=$@ \
	  > $(B0_TILE)/logs/gds.log 2>&1 || { tail -20 $(B0_TILE)/logs/gds.log; exit 1; }
	@tail -3 $(B0_TILE)/logs/gds.log

# Tile views from the A0 view script, on a copy of the B0 constraints without the
# driving cell, whose delay would count into every arc
b0-views: $(B0_TILE)/kva_tile.lef $(B0_TILE)/kva_tile_typical.lib $(B0_TILE)/kva_tile_fast.lib

$(B0_TILE)/kva_tile_views.sdc: $(B0_TILE_SDC) constraints/kva_tile_func.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" constraints/kva_tile_func.sdc > $@
	grep -v "^source constraints/" $(B0_TILE_SDC) >> $@

$(B0_TILE)/kva_tile_%.lib: $(TILE_FLOW)/6_views.tcl $(B0_TILE)/final.odb $(B0_TILE)/final.spef $(B0_TILE)/kva_tile_views.sdc
	$(B0_TILE_ENV) VIEW_CORNER=$* VIEW_STAGE=final VIEW_SDC=$(B0_TILE)/kva_tile_views.sdc \
	  $(PNR) -no_init -no_splash -threads $(B0_THREADS) -exit -log $(B0_TILE)/logs/views_$*.log $(TILE_FLOW)/6_views.tcl \
	  > /dev/null 2>&1 || { tail -20 $(B0_TILE)/logs/views_$*.log; exit 1; }
	@grep -E "^views:" $(B0_TILE)/logs/views_$*.log

$(B0_TILE)/kva_tile.lef: $(B0_TILE)/kva_tile_slow.lib

# Top, from its routed A0 layout and A0 extraction, on the B0 tile's views. The ECO's
# nets are routed in a session of their own.
b0-top: $(foreach mode,func shift capture,$(B0_TOP)/reports/b0_$(mode).log)

$(B0_TOP)/6_2_eco.odb: flow/b0/top_eco.tcl $(B0_STEPS) $(TOP_COMMON) $(A0_TOP)/final.odb $(A0_TOP)/final.spef \
		$(B0_TOP_SDC) $(B0_TILE)/kva_tile.lef $(B0_TILE)/kva_tile_slow.lib $(B0_TILE)/kva_tile_fast.lib
	$(call b0_top_stage,flow/b0/top_eco.tcl,6_2_eco)

$(B0_TOP)/6_3_finish.odb $(B0_TOP)/6_3_finish.def $(B0_TOP)/6_3_finish.v &: flow/b0/top_finish.tcl $(TOP_COMMON) $(LAYOUT_HOOKS) $(B0_TOP)/6_2_eco.odb
	$(call b0_top_stage,flow/b0/top_finish.tcl,6_3_finish,STAGE_FROM=6_2_eco STAGE_TO=6_3_finish)

# A second round of the ECO on the first round's extracted routes, and its routing
$(B0_TOP)/6_3_finish.spef: flow/b0/extract.tcl $(B0_TOP)/6_3_finish.def $(B0_TILE)/kva_tile.lef
	$(call b0_extract,$(B0_TOP)/6_3_finish.def,$@,$(B0_TILE)/kva_tile.lef)

$(B0_TOP)/6_4_eco.odb: flow/b0/top_eco.tcl $(B0_STEPS) $(TOP_COMMON) $(B0_TOP)/6_3_finish.spef
	$(call b0_top_stage,flow/b0/top_eco.tcl,6_4_eco,B0_ROUND=2 STAGE_FROM=6_3_finish STAGE_TO=6_4_eco)

$(B0_TOP)/6_5_finish.odb $(B0_TOP)/6_5_finish.def $(B0_TOP)/6_5_finish.v &: flow/b0/top_finish.tcl $(TOP_COMMON) $(LAYOUT_HOOKS) $(B0_TOP)/6_4_eco.odb
	$(call b0_top_stage,flow/b0/top_finish.tcl,6_5_finish,STAGE_FROM=6_4_eco STAGE_TO=6_5_finish)

# Buffer the data pins that the routes leave over the B0 slew limit, by the A0 top's
# mending stage, and route them
$(B0_TOP)/6_5_finish.spef: flow/b0/extract.tcl $(B0_TOP)/6_5_finish.def $(B0_TILE)/kva_tile.lef
	$(call b0_extract,$(B0_TOP)/6_5_finish.def,$@,$(B0_TILE)/kva_tile.lef)

$(B0_TOP)/6_6_mend.odb: flow/top/mend.tcl $(TOP_COMMON) $(B0_TOP)/6_5_finish.spef
	$(call b0_top_stage,flow/top/mend.tcl,6_6_mend,STAGE_FROM=6_5_finish STAGE_TO=6_6_mend)

$(B0_TOP)/6_7_finish.odb $(B0_TOP)/6_7_finish.def $(B0_TOP)/6_7_finish.v &: flow/b0/top_finish.tcl $(TOP_COMMON) $(LAYOUT_HOOKS) $(B0_TOP)/6_6_mend.odb
	$(call b0_top_stage,flow/b0/top_finish.tcl,6_7_finish,STAGE_FROM=6_6_mend STAGE_TO=6_7_finish)

# Mend once more: the first pass left 9 of 40 pins over the limit, on its own buffers'
# halves and on nets the router led round them (run R125)
$(B0_TOP)/6_7_finish.spef: flow/b0/extract.tcl $(B0_TOP)/6_7_finish.def $(B0_TILE)/kva_tile.lef
	$(call b0_extract,$(B0_TOP)/6_7_finish.def,$@,$(B0_TILE)/kva_tile.lef)

$(B0_TOP)/6_8_mend.odb: flow/top/mend.tcl $(TOP_COMMON) $(B0_TOP)/6_7_finish.spef
	$(call b0_top_stage,flow/top/mend.tcl,6_8_mend,STAGE_FROM=6_7_finish STAGE_TO=6_8_mend)

$(B0_TOP)/6_9_finish.odb $(B0_TOP)/6_9_finish.def $(B0_TOP)/6_9_finish.v &: flow/b0/top_finish.tcl $(TOP_COMMON) $(LAYOUT_HOOKS) $(B0_TOP)/6_8_mend.odb
	$(call b0_top_stage,flow/b0/top_finish.tcl,6_9_finish,STAGE_FROM=6_8_mend STAGE_TO=6_9_finish)

# A third mending pass: on the A0 top with its threshold-voltage swap, the second pass's
# routes left 4 data pins over 80 ps, two of them at 110 ps on nets round the mended
# spot in the spine (run R143)
$(B0_TOP)/6_9_finish.spef: flow/b0/extract.tcl $(B0_TOP)/6_9_finish.def $(B0_TILE)/kva_tile.lef
	$(call b0_extract,$(B0_TOP)/6_9_finish.def,$@,$(B0_TILE)/kva_tile.lef)

$(B0_TOP)/6_10_mend.odb: flow/top/mend.tcl $(TOP_COMMON) $(B0_TOP)/6_9_finish.spef
	$(call b0_top_stage,flow/top/mend.tcl,6_10_mend,STAGE_FROM=6_9_finish STAGE_TO=6_10_mend)

$(B0_TOP)/6_11_finish.odb $(B0_TOP)/6_11_finish.def $(B0_TOP)/6_11_finish.v &: flow/b0/top_finish.tcl $(TOP_COMMON) $(LAYOUT_HOOKS) $(B0_TOP)/6_10_mend.odb
	$(call b0_top_stage,flow/b0/top_finish.tcl,6_11_finish,STAGE_FROM=6_10_mend STAGE_TO=6_11_finish)

# The A0 top's threshold-voltage swap on the finished routes, against the B0 targets
$(B0_TOP)/6_11_finish.spef: flow/b0/extract.tcl $(B0_TOP)/6_11_finish.def $(B0_TILE)/kva_tile.lef
	$(call b0_extract,$(B0_TOP)/6_11_finish.def,$@,$(B0_TILE)/kva_tile.lef)

$(B0_TOP)/6_12_swap.odb $(B0_TOP)/6_12_swap.def $(B0_TOP)/6_12_swap.v &: flow/top/vt_swap.tcl $(TOP_COMMON) $(B0_TOP)/6_11_finish.spef
	$(call b0_top_stage,flow/top/vt_swap.tcl,6_12_swap,STAGE_FROM=6_11_finish STAGE_TO=6_12_swap)

# Drivers of the data pins still over 80 ps to a lower threshold voltage, on the same
# routes, and the final views
$(B0_TOP)/final.odb $(B0_TOP)/final.def $(B0_TOP)/final.v &: flow/top/slew_swap.tcl $(TOP_COMMON) $(B0_TOP)/6_12_swap.odb
	$(call b0_top_stage,flow/top/slew_swap.tcl,6_13_slew,STAGE_FROM=6_12_swap STAGE_TO=final STAGE_SPEF=$(abspath $(B0_TOP))/6_11_finish.spef)

# Run one stage of the B0 top: $(1) script, $(2) stage, $(3) settings for its environment
define b0_top_stage
	@mkdir -p $(B0_TOP)/logs
	@echo "b0: top $(2), log in $(B0_TOP)/logs/$(2).log"
	$(B0_TOP_ENV) $(3) $(LAYPNR) -exit $(1) > $(B0_TOP)/logs/$(2).log 2>&1 || { tail -20 $(B0_TOP)/logs/$(2).log; exit 1; }
	@grep -E "^(figures|eco:|finish:|mend:|swap:|slew:)" $(B0_TOP)/logs/$(2).log || true
endef

$(B0_TOP)/final.spef: flow/b0/extract.tcl $(B0_TOP)/final.def $(B0_TILE)/kva_tile.lef
	$(call b0_extract,$(B0_TOP)/final.def,$@,$(B0_TILE)/kva_tile.lef)

$(B0_TOP)/reports/b0_%.log: flow/b0/report.tcl $(B0_TOP)/final.spef constraints/kva_engine_b0_%.sdc
	$(call b0_report,$@,$(B0_TOP)/final.def,$(B0_TOP)/final.spef,constraints/kva_engine_b0_$*.sdc,$(B0_TILE)/kva_tile.lef,$(B0_TILE)/kva_tile_slow.lib,$(B0_TILE)/kva_tile_fast.lib)

# The A0 top against the B0 targets, on the A0 tile's views
$(B0_TOP)/reports/a0_%.log: flow/b0/report.tcl $(A0_TOP)/final.spef constraints/kva_engine_b0_%.sdc
	$(call b0_report,$@,$(A0_TOP)/final.def,$(A0_TOP)/final.spef,constraints/kva_engine_b0_$*.sdc,$(A0_TILE)/kva_tile.lef,$(A0_TILE)/kva_tile_slow.lib,$(A0_TILE)/kva_tile_fast.lib)

$(B0_TOP)/final.gds: flow/top/gds.py $(B0_TOP)/final.def $(B0_TILE)/kva_tile.lef $(B0_TILE)/final.gds
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/top/gds.py -rd def=$(B0_TOP)/final.def -rd gds=$@ \
	  -rd tile_lef=$(B0_TILE)/kva_tile.lef -rd tile_gds=$(B0_TILE)/final.gds \
	  > $(B0_TOP)/logs/gds.log 2>&1 || { tail -20 $(B0_TOP)/logs/gds.log; exit 1; }
	@tail -1 $(B0_TOP)/logs/gds.log

# Changes against the A0 layouts, each counted against 4% of the tile's A0 instances
b0-changes: $(B0_TILE)/final.def $(B0_TOP)/final.def
	set -o pipefail; $(PYTHON) scripts/check_b0_changes.py --a0 $(A0_TILE)/final.def --b0 $(B0_TILE)/final.def \
	  $(addprefix --lef ,$(KIT_LEFS)) --budget-def $(A0_TILE)/final.def | tee $(B0_TILE)/reports/changes.log
	set -o pipefail; $(PYTHON) scripts/check_b0_changes.py --a0 $(A0_TOP)/final.def --b0 $(B0_TOP)/final.def \
	  $(addprefix --lef ,$(KIT_LEFS) $(B0_TILE)/kva_tile.lef) --budget-def $(A0_TILE)/final.def | tee $(B0_TOP)/reports/changes.log

# Hold-cell and threshold mix of both B0 layouts
b0-cell-mix: $(B0_TILE)/final.def $(B0_TOP)/final.def
	$(PYTHON) scripts/check_cell_mix.py --def $(B0_TILE)/final.def $(addprefix --lef ,$(KIT_LEFS)) --key kva_tile_b0-cell-mix
	$(PYTHON) scripts/check_cell_mix.py --def $(B0_TOP)/final.def $(addprefix --lef ,$(KIT_LEFS) $(B0_TILE)/kva_tile.lef) \
	  --key kva_engine_b0-cell-mix

# Equivalence of both B0 netlists with the RTL, by the A0 rules on other folders
b0-equiv: $(B0_TILE)/final.v $(B0_TOP)/final.v
	$(MAKE) --no-print-directory equiv-tile TILE_LAST_NETLIST=$(B0_TILE)/final.v EQ_PLACED=$(B0_TILE)/eq_final
	$(MAKE) --no-print-directory equiv-engine TOP_LAST_NETLIST=$(B0_TOP)/final.v EQ_TOP_FINAL=$(B0_TOP)/eq_final

# Scan shift through every chain of the B0 tile, and of the B0 engine by the A0 rule
B0_SCAN := $(B0_BUILD)/scan

$(B0_SCAN)/cells_%.v:
	$(MAKE) --no-print-directory $@ SCAN_DIR=$(B0_SCAN)

$(B0_SCAN)/tile/files.f: $(B0_SCAN)/cells_R.v $(B0_SCAN)/cells_L.v $(B0_SCAN)/cells_SL.v tests/scan/kva_tile_scan_tb.sv $(B0_TILE)/final.v
	@mkdir -p $(@D)
	printf "%s\n" $(B0_SCAN)/cells_R.v $(B0_SCAN)/cells_L.v $(B0_SCAN)/cells_SL.v sim/fakeram_256x128.sv > $@
	grep -oE "^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*" $(B0_TILE)/final.v | sort -u \
	  | awk '{print "module " $$1 "();\nendmodule"}' > $(@D)/physical.v
	sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+)(scan_en_tree_)/\1u_\2/' $(B0_TILE)/final.v > $(@D)/netlist.v
	printf "%s\n" $(@D)/physical.v $(@D)/netlist.v tests/scan/kva_tile_scan_tb.sv >> $@

$(B0_SCAN)/tile/result.txt: $(B0_SCAN)/tile/files.f
	@echo "scan: shift through every chain of the B0 tile"
	flops=$$(grep -c "^ *SDF" $(B0_TILE)/final.v); \
	poppy sim -f $< --top kva_tile_scan_tb -nospecify --threads 4 +flops=$$flops > $(@D)/scan.log 2>&1; \
	  status=$$?; grep -E "^(SCAN|scan)" $(@D)/scan.log | tail -20; \
	  if [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(@D)/scan.log; then echo pass > $@; \
	  else echo "scan: FAIL (exit $$status)"; tail -5 $(@D)/scan.log; exit 1; fi

b0-scan: $(B0_SCAN)/tile/result.txt $(B0_TOP)/final.v
	$(MAKE) --no-print-directory scan-engine SCAN_DIR=$(B0_SCAN) SCAN_ENGINE_DIR=$(B0_SCAN)/engine \
	  SCAN_ENGINE_TOP=$(B0_TOP)/final.v SCAN_ENGINE_TILE=$(B0_TILE)/final.v

b0-checks:
	$(MAKE) -k --no-print-directory b0-changes b0-cell-mix b0-equiv b0-flat-timing b0-scan

# Sign-off of both B0 levels, the tile first since the top needs its run
b0-signoff: $(B0_TILE)/final.gds $(B0_TOP)/final.gds
	signoff run signoff/kva_tile_b0.toml -D b0=$(B0_BUILD) -D a0=$(A0_TILE) -j $(SIGNOFF_JOBS) --out build/signoff/kva_tile_b0
	signoff run signoff/kva_engine_b0.toml -D b0=$(B0_BUILD) -D a0=$(A0_TOP) -j $(SIGNOFF_JOBS) --out build/signoff/kva_engine_b0

# Flat timing of the B0 engine across its eight B0 tiles under the B0 constraints, so
# that the tile's fixes are seen in all eight placements
B0_FLAT := $(B0_BUILD)/flat

.PHONY: b0-flat-timing
b0-flat-timing: $(foreach run,$(FLAT_RUNS),$(B0_FLAT)/$(run).log)
	for run in $(FLAT_RUNS); do \
	  $(PYTHON) scripts/check_slack.py --hold --log $(B0_FLAT)/$$run.log --key kva_engine_b0-flat-timing || exit 1; \
	done

$(B0_FLAT)/%.log: scripts/flat_timing.tcl $(B0_TOP)/final.v $(B0_TOP)/final.spef $(B0_TILE)/final.v $(B0_TILE)/final.spef
	@mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	FLOW_DIR=$(CURDIR)/flow FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=constraints/kva_engine_b0_$$mode.sdc \
	  TILE_NETLIST=$(B0_TILE)/final.v TOP_NETLIST=$(B0_TOP)/final.v \
	  TOP_SPEF=$(B0_TOP)/final.spef TILE_SPEF=$(B0_TILE)/final.spef \
	  laypnr -threads 2 -exit scripts/flat_timing.tcl > $@.tmp 2>&1 && mv $@.tmp $@ \
	  || { tail -20 $@.tmp; exit 1; }
