# Tile layout stages

PNR ?= laypnr
FLOW_HOME ?= /opt/orfs/flow
TILE_BUILD ?= build/kva_tile
TILE_NETLIST ?= build/syn/kva_tile/synth.v
TILE_SDC ?= constraints/kva_tile_func.sdc
# The router's own commands, behind the names that the stage scripts call
LAYOUT_HOOKS ?= tools/layout_hooks.tcl

TILE_FLOW := flow/tile
TILE_LOGS := $(TILE_BUILD)/logs
TILE_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow TILE_BUILD=$(TILE_BUILD) \
	TILE_NETLIST=$(TILE_NETLIST) TILE_SDC=$(TILE_SDC) LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS))

# Run one stage script; its log goes under the build folder
define run_stage
	@mkdir -p $(TILE_LOGS)
	$(TILE_ENV) $(PNR) -no_init -no_splash -threads 4 -exit \
		-log $(TILE_LOGS)/$(1).log $(TILE_FLOW)/$(1).tcl
endef

$(TILE_BUILD)/1_floorplan.odb: $(TILE_FLOW)/1_floorplan.tcl $(TILE_FLOW)/settings.tcl flow/common/platform.tcl $(TILE_NETLIST) $(TILE_SDC)
	$(call run_stage,1_floorplan)

$(TILE_BUILD)/2_1_pdn.odb: $(TILE_FLOW)/2_1_pdn.tcl $(TILE_BUILD)/1_floorplan.odb
	$(call run_stage,2_1_pdn)

$(TILE_BUILD)/2_2_scan_swap.odb: $(TILE_FLOW)/2_2_scan_swap.tcl $(TILE_BUILD)/2_1_pdn.odb
	$(call run_stage,2_2_scan_swap)

$(TILE_BUILD)/3_1_global_place.odb: $(TILE_FLOW)/3_1_global_place.tcl $(TILE_BUILD)/2_2_scan_swap.odb
	$(call run_stage,3_1_global_place)

$(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.def $(TILE_BUILD)/3_place.v &: $(TILE_FLOW)/3_2_detail_place.tcl $(TILE_BUILD)/3_1_global_place.odb
	$(call run_stage,3_2_detail_place)

.PHONY: tile-floorplan tile-place tile-check-floorplan tile-image
tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.def

# Hold the placed tile to the floorplan and scan targets
tile-check-floorplan: $(TILE_BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $(TILE_BUILD)/3_place.def \
		--settings $(TILE_FLOW)/settings.tcl \
		--lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# Picture of the placed tile in OpenROAD, which reads the DEF
tile-image: $(TILE_BUILD)/3_place.def
	@mkdir -p $(TILE_LOGS)
	QT_QPA_PLATFORM=offscreen $(TILE_ENV) IMAGE_RESOLUTION=0.12 IMAGE_PNG=$(TILE_BUILD)/kva_tile_place_full.png \
		openroad -no_init -no_splash -exit -log $(TILE_LOGS)/image.log $(TILE_FLOW)/image.tcl
	convert $(TILE_BUILD)/kva_tile_place_full.png -resize 900x -colors 64 $(TILE_BUILD)/kva_tile_place.png

# Clock tree, repair, routing and fill, each from the stage before
TILE_STAGE_DEPS := flow/common/platform.tcl $(TILE_FLOW)/settings.tcl $(TILE_SDC)
# Detailed routing takes 8 threads when the machine is otherwise quiet
ROUTE_THREADS ?= 8

$(TILE_BUILD)/4_1_cts.odb: $(TILE_FLOW)/4_1_cts.tcl $(TILE_BUILD)/3_place.odb $(TILE_STAGE_DEPS) $(LAYOUT_HOOKS)
	$(call run_stage,4_1_cts)

$(TILE_BUILD)/4_2_repair.odb: $(TILE_FLOW)/4_2_repair.tcl $(TILE_BUILD)/4_1_cts.odb $(TILE_STAGE_DEPS)
	$(call run_stage,4_2_repair)

$(TILE_BUILD)/5_1_global_route.odb: $(TILE_FLOW)/5_1_global_route.tcl $(TILE_BUILD)/4_2_repair.odb $(TILE_STAGE_DEPS)
	$(call run_stage,5_1_global_route)

$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef &: \
		$(TILE_FLOW)/5_2_route.tcl $(TILE_BUILD)/5_1_global_route.odb $(TILE_STAGE_DEPS) $(LAYOUT_HOOKS)
	@mkdir -p $(TILE_LOGS)
	$(TILE_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR) -no_init -no_splash -threads $(ROUTE_THREADS) -exit \
		-log $(TILE_LOGS)/5_2_route.log $(TILE_FLOW)/5_2_route.tcl

# Merge the cells' layouts into the routed DEF in KLayout
$(TILE_BUILD)/final.gds: $(TILE_FLOW)/5_3_gds.py $(TILE_BUILD)/final.def
	@mkdir -p $(TILE_LOGS)
	$(TILE_ENV) klayout -zz -r $(TILE_FLOW)/5_3_gds.py -rd def=$(TILE_BUILD)/final.def -rd gds=$@ \
		> $(TILE_LOGS)/5_3_gds.log 2>&1 || { tail -20 $(TILE_LOGS)/5_3_gds.log; exit 1; }
	@tail -3 $(TILE_LOGS)/5_3_gds.log

.PHONY: tile-cts tile-repair tile-global-route tile-route tile-gds
tile-cts: $(TILE_BUILD)/4_1_cts.odb
tile-repair: $(TILE_BUILD)/4_2_repair.odb
tile-global-route: $(TILE_BUILD)/5_1_global_route.odb
tile-route: $(TILE_BUILD)/final.def
tile-gds: $(TILE_BUILD)/final.gds

# Abstract and timing views, one corner a session, from the routed tile and its parasitics
TILE_VIEW_STAGE ?= final
TILE_VIEW_SDC := $(TILE_BUILD)/kva_tile_views.sdc

$(TILE_VIEW_SDC): $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(TILE_BUILD)/kva_tile_%.lib: $(TILE_FLOW)/6_views.tcl $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb $(TILE_BUILD)/final.spef $(TILE_VIEW_SDC)
	@mkdir -p $(TILE_LOGS)
	$(TILE_ENV) VIEW_CORNER=$* VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_SDC=$(TILE_VIEW_SDC) \
		$(PNR) -no_init -no_splash -threads 4 -exit -log $(TILE_LOGS)/6_views_$*.log $(TILE_FLOW)/6_views.tcl

$(TILE_BUILD)/kva_tile.lef: $(TILE_BUILD)/kva_tile_slow.lib

.PHONY: tile-views
tile-views: $(TILE_BUILD)/kva_tile.lef $(TILE_BUILD)/kva_tile_typical.lib $(TILE_BUILD)/kva_tile_fast.lib
