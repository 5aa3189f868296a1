# Top layout stages of kva_engine with laypnr
#
#   make -f tools/layout_top.mk top-place        floorplan to detailed placement
#   make -f tools/layout_top.mk top-check        floorplan and scan check on the placed top
#   make -f tools/layout_top.mk top-image        picture of the placed top
#   make -f tools/layout_top.mk top-cts          clock tree, repair behind it and hold repair in shift
#   make -f tools/layout_top.mk top-route        global and detailed route, hold-cell recovery, clean-up, port
#                                                register clocks, fill, threshold-voltage and slew swaps,
#                                                final views
#   make -f tools/layout_top.mk top-gds          GDS with the tile's layout merged in
#   make -f tools/layout_top.mk top-route-image  picture of the routed top

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR ?= laypnr
OPENROAD ?= openroad
# The router's own commands, behind the names that the stage scripts call
LAYOUT_HOOKS ?= tools/layout_hooks.tcl

TOP_RESULTS ?= build/kva_engine

# Inputs from synthesis, the tile flow and the constraints, with trial stand-ins until they exist
TOP_NETLIST ?= build/syn/kva_engine/synth.v
TILE_LEF ?= build/kva_tile/kva_tile.lef
TILE_LIB ?= build/kva_tile/kva_tile_slow.lib
TILE_FAST_LIB ?= build/kva_tile/kva_tile_fast.lib
TOP_SDC ?= constraints/kva_engine_func.sdc
TOP_SHIFT_SDC ?= constraints/kva_engine_shift.sdc

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(abspath $(TOP_NETLIST)) TILE_LEF=$(abspath $(TILE_LEF)) \
  TILE_LIB=$(abspath $(TILE_LIB)) TILE_FAST_LIB=$(abspath $(TILE_FAST_LIB)) TOP_SDC=$(abspath $(TOP_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) RESULTS_DIR=$(abspath $(TOP_RESULTS)) ROUTE_THREADS=$(ROUTE_THREADS) \
  LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS))
TOP_COMMON = flow/top/settings.tcl flow/top/load.tcl

# Run one stage: $(1) script, $(2) output stage, $(3) settings for the script's environment
define top_stage
	@mkdir -p $(TOP_RESULTS)/logs
	@echo "top: $(2)"
	@start=$$(date +%s); \
	$(TOP_ENV) $(3) $(LAYPNR) -exit $(1) > $(TOP_RESULTS)/logs/$(2).log 2>&1 \
	  || { tail -20 $(TOP_RESULTS)/logs/$(2).log; exit 1; }; \
	echo "top: $(2) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: top-place top-check top-image top-cts top-route top-gds top-route-image

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/2_1_floorplan.odb: flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_NETLIST) $(TOP_SDC) $(TILE_LEF) $(TILE_LIB)
	$(call top_stage,flow/top/floorplan.tcl,2_1_floorplan)

$(TOP_RESULTS)/2_2_power.odb: flow/top/power.tcl $(TOP_RESULTS)/2_1_floorplan.odb
	$(call top_stage,flow/top/power.tcl,2_2_power)

$(TOP_RESULTS)/2_3_scan.odb: flow/top/scan_swap.tcl $(TOP_RESULTS)/2_2_power.odb
	$(call top_stage,flow/top/scan_swap.tcl,2_3_scan)

$(TOP_RESULTS)/3_1_global.odb: flow/top/global_place.tcl $(TOP_RESULTS)/2_3_scan.odb
	$(call top_stage,flow/top/global_place.tcl,3_1_global)

$(TOP_RESULTS)/3_place.odb: flow/top/detail_place.tcl $(TOP_RESULTS)/3_1_global.odb
	$(call top_stage,flow/top/detail_place.tcl,3_place)

# The check reads the DEF in OpenROAD, since OpenROAD can't read laypnr's database
TOP_CHECK_DEF ?= $(TOP_RESULTS)/3_place.def
top-check: $(TOP_RESULTS)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(abspath $(TILE_LEF)) CHECK_DEF=$(abspath $(TOP_CHECK_DEF)) \
	  SETTINGS=$(abspath flow/top/settings.tcl) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan_top.tcl

top-image: $(TOP_RESULTS)/kva_engine_place.png

$(TOP_RESULTS)/kva_engine_place.png: $(TOP_RESULTS)/3_place.odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(abspath $(TILE_LEF)) \
	  IMAGE_DEF=$(abspath $(TOP_RESULTS)/3_place.def) IMAGE_PNG=$(abspath $@) \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/image.tcl

# Clock tree and routing. They read the tile's timing views, so a new view times them again.
# Detailed routing takes ROUTE_THREADS (default 4).
ROUTE_THREADS ?= 4

top-cts: $(TOP_RESULTS)/4_3_shift_hold.odb

$(TOP_RESULTS)/4_1_cts.odb: flow/top/cts.tcl $(TOP_COMMON) $(LAYOUT_HOOKS) $(TOP_RESULTS)/3_place.odb $(TILE_LIB) $(TILE_FAST_LIB)
	$(call top_stage,flow/top/cts.tcl,4_1_cts)

$(TOP_RESULTS)/4_2_repair.odb: flow/top/cts_repair.tcl $(TOP_RESULTS)/4_1_cts.odb $(TILE_LIB) $(TILE_FAST_LIB)
	$(call top_stage,flow/top/cts_repair.tcl,4_2_repair)

$(TOP_RESULTS)/4_3_shift_hold.odb: flow/top/shift_hold.tcl $(TOP_RESULTS)/4_2_repair.odb $(TOP_SHIFT_SDC) $(TILE_LIB) $(TILE_FAST_LIB)
	$(call top_stage,flow/top/shift_hold.tcl,4_3_shift_hold)

top-route: $(TOP_RESULTS)/final.odb $(TOP_RESULTS)/reports/final_report.done

$(TOP_RESULTS)/5_1_global_route.odb: flow/top/global_route.tcl $(TOP_RESULTS)/4_3_shift_hold.odb $(TILE_LIB) $(TILE_FAST_LIB)
	$(call top_stage,flow/top/global_route.tcl,5_1_global_route)

$(TOP_RESULTS)/5_2_route.odb: flow/top/route.tcl $(LAYOUT_HOOKS) $(TOP_RESULTS)/5_1_global_route.odb
	$(call top_stage,flow/top/route.tcl,5_2_route)

# Extract a routed DEF with OpenROAD's extractor, as sign-off does: $(1) stage
define top_extract
	@mkdir -p $(TOP_RESULTS)/logs
	@echo "top: extract $(1)"
	$(TOP_ENV) EXTRACT_DEF=$(abspath $(TOP_RESULTS)/$(1).def) EXTRACT_SPEF=$(abspath $(TOP_RESULTS)/$(1).spef) \
	  $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/top/extract.tcl \
	  > $(TOP_RESULTS)/logs/$(1)_extract.log 2>&1 || { tail -20 $(TOP_RESULTS)/logs/$(1)_extract.log; exit 1; }
endef

$(TOP_RESULTS)/5_2_route.spef: flow/top/extract.tcl $(TOP_RESULTS)/5_2_route.odb
	$(call top_extract,5_2_route)

$(TOP_RESULTS)/reports/route_report.done: flow/top/route_report.tcl $(LAYOUT_HOOKS) $(TOP_RESULTS)/5_2_route.spef
	$(call top_stage,flow/top/route_report.tcl,route_report)

# Take back the setup that hold cells sized on placement clocks took from the routed
# top, and route the change
$(TOP_RESULTS)/6_1_recover.odb: flow/top/recover.tcl $(LAYOUT_HOOKS) $(TOP_RESULTS)/reports/route_report.done
	$(call top_stage,flow/top/recover.tcl,6_1_recover)

# Repair the last setup and hold misses on the recovered top, timed on extracted routes
$(TOP_RESULTS)/6_1_recover.spef: flow/top/extract.tcl $(TOP_RESULTS)/6_1_recover.odb
	$(call top_extract,6_1_recover)

$(TOP_RESULTS)/6_2_eco.odb: flow/top/eco.tcl $(TOP_COMMON) $(TOP_RESULTS)/6_1_recover.spef
	$(call top_stage,flow/top/eco.tcl,6_2_eco)

# Route the edited top clean in a session of its own and fill it
$(TOP_RESULTS)/6_3_finish.odb $(TOP_RESULTS)/6_3_finish.def $(TOP_RESULTS)/6_3_finish.v &: flow/top/finish.tcl $(TOP_COMMON) $(LAYOUT_HOOKS) $(TOP_RESULTS)/6_2_eco.odb
	$(call top_stage,flow/top/finish.tcl,6_3_finish,STAGE_FROM=6_2_eco STAGE_TO=6_3_finish)

# A second round of recovery, repair and routing on the extracted routes of the first.
# The first round's repair timed the nets it touched on estimates, which came out up to
# 36 ps faster than their new routes on the spine's long hops (run R64).
$(TOP_RESULTS)/6_3_finish.spef: flow/top/extract.tcl $(TOP_RESULTS)/6_3_finish.odb
	$(call top_extract,6_3_finish)

$(TOP_RESULTS)/6_5_recover.odb: flow/top/recover.tcl $(LAYOUT_HOOKS) $(TOP_RESULTS)/6_3_finish.spef
	$(call top_stage,flow/top/recover.tcl,6_5_recover,STAGE_FROM=6_3_finish STAGE_TO=6_5_recover)

$(TOP_RESULTS)/6_5_recover.spef: flow/top/extract.tcl $(TOP_RESULTS)/6_5_recover.odb
	$(call top_extract,6_5_recover)

$(TOP_RESULTS)/6_6_eco.odb: flow/top/eco.tcl $(TOP_COMMON) $(TOP_RESULTS)/6_5_recover.spef
	$(call top_stage,flow/top/eco.tcl,6_6_eco,STAGE_FROM=6_5_recover STAGE_TO=6_6_eco)

# Route the second round's edits and fill
$(TOP_RESULTS)/6_7_finish.odb $(TOP_RESULTS)/6_7_finish.def $(TOP_RESULTS)/6_7_finish.v &: flow/top/finish.tcl $(TOP_COMMON) $(LAYOUT_HOOKS) $(TOP_RESULTS)/6_6_eco.odb
	$(call top_stage,flow/top/finish.tcl,6_7_finish,STAGE_FROM=6_6_eco STAGE_TO=6_7_finish)

$(TOP_RESULTS)/6_7_finish.spef: flow/top/extract.tcl $(TOP_RESULTS)/6_7_finish.odb
	$(call top_extract,6_7_finish)

# Repair the data pins that the finished routes leave over the slew limit, route them,
# fill, and write the final views
$(TOP_RESULTS)/6_8_mend.odb: flow/top/mend.tcl $(TOP_COMMON) $(TOP_RESULTS)/6_7_finish.spef
	$(call top_stage,flow/top/mend.tcl,6_8_mend,STAGE_FROM=6_7_finish STAGE_TO=6_8_mend)

# Give the port registers that clock too early a clock buffer each, and repair hold
# behind them
$(TOP_RESULTS)/6_8_clock.odb: flow/top/port_clock.tcl $(TOP_COMMON) $(TOP_RESULTS)/6_8_mend.odb
	$(call top_stage,flow/top/port_clock.tcl,6_8_clock,STAGE_FROM=6_8_mend STAGE_TO=6_8_clock STAGE_SPEF=$(abspath $(TOP_RESULTS))/6_7_finish.spef)

$(TOP_RESULTS)/6_9_finish.odb $(TOP_RESULTS)/6_9_finish.def $(TOP_RESULTS)/6_9_finish.v &: flow/top/finish.tcl $(TOP_COMMON) $(LAYOUT_HOOKS) $(TOP_RESULTS)/6_8_clock.odb
	$(call top_stage,flow/top/finish.tcl,6_9_finish,STAGE_FROM=6_8_clock STAGE_TO=6_9_finish)

$(TOP_RESULTS)/6_9_finish.spef: flow/top/extract.tcl $(TOP_RESULTS)/6_9_finish.odb
	$(call top_extract,6_9_finish)

# Take the cells of the paths that the finished routes leave under the setup target to a
# lower threshold voltage, with the same outlines
$(TOP_RESULTS)/6_10_swap.odb $(TOP_RESULTS)/6_10_swap.def $(TOP_RESULTS)/6_10_swap.v &: flow/top/vt_swap.tcl $(TOP_COMMON) $(TOP_RESULTS)/6_9_finish.spef
	$(call top_stage,flow/top/vt_swap.tcl,6_10_swap,STAGE_FROM=6_9_finish STAGE_TO=6_10_swap)

# Drivers of the data pins over the slew limit, the scan enable tree's among them, to a
# lower threshold voltage on the same routes, and the final views
$(TOP_RESULTS)/final.odb $(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.v &: flow/top/slew_swap.tcl $(TOP_COMMON) $(TOP_RESULTS)/6_10_swap.odb
	$(call top_stage,flow/top/slew_swap.tcl,6_10_slew,FLOW_DIR=$(abspath flow) STAGE_FROM=6_10_swap STAGE_TO=final STAGE_SPEF=$(abspath $(TOP_RESULTS))/6_9_finish.spef)

$(TOP_RESULTS)/final.spef: flow/top/extract.tcl $(TOP_RESULTS)/final.odb
	$(call top_extract,final)

# Final timing on the extracted routes
$(TOP_RESULTS)/reports/final_report.done: flow/top/final_report.tcl $(TOP_COMMON) $(TOP_RESULTS)/final.spef
	$(call top_stage,flow/top/final_report.tcl,6_11_report)

# Merge the cells' and the tile's layouts into the routed DEF
top-gds: $(TOP_RESULTS)/final.gds

$(TOP_RESULTS)/final.gds: flow/top/gds.py $(TOP_RESULTS)/final.odb $(TILE_LEF) build/kva_tile/final.gds
	@mkdir -p $(TOP_RESULTS)/logs
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/top/gds.py -rd def=$(TOP_RESULTS)/final.def -rd gds=$@ \
	  -rd tile_lef=$(TILE_LEF) -rd tile_gds=build/kva_tile/final.gds \
	  > $(TOP_RESULTS)/logs/gds.log 2>&1 || { tail -20 $(TOP_RESULTS)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_RESULTS)/logs/gds.log

top-route-image: $(TOP_RESULTS)/kva_engine_route.png

$(TOP_RESULTS)/kva_engine_route.png: $(TOP_RESULTS)/final.odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(abspath $(TILE_LEF)) \
	  IMAGE_DEF=$(abspath $(TOP_RESULTS)/final.def) IMAGE_PNG=$(abspath $@) \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/image.tcl
	convert $@ -resize 1200x -colors 64 $(TOP_RESULTS)/kva_engine_route_small.png
