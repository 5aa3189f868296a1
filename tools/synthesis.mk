# Synthesis, cell counts and equivalence rules
#
# Included by the project's Makefile, or run alone from the project's root:
#   make -f tools/synthesis.mk syn
# Outputs go to build/syn/LEVEL/.

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SYN_DIR := build/syn
SYN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner, LVT first, SRAM last
SYN_VTS := LVT RVT SLVT
SYN_LIBS := $(foreach vt,$(SYN_VTS), \
  $(SYN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SYN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(SYN_LIB_DIR)/fakeram_256x128.lib
export SYN_LIBS

RTL_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv)
TILE_RTL_SOURCES := $(wildcard rtl/*.sv rtl/common/*.sv rtl/tile/*.sv)

.PHONY: syn syn-tile syn-engine syn-lanes equiv-tile-synth equiv-tile
.SECONDARY:
syn: syn-tile syn-engine
syn-tile: $(SYN_DIR)/kva_tile/synth.v $(SYN_DIR)/kva_tile/cells.txt
syn-engine: $(SYN_DIR)/kva_engine/synth.v $(SYN_DIR)/kva_engine/cells.txt

# File lists from the design descriptions
$(SYN_DIR)/%/files.f: designs/%.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

# Tile, alone
$(SYN_DIR)/kva_tile/synth.v: $(SYN_DIR)/kva_tile/files.f constraints/kva_tile_func.sdc tools/synthesis.tcl $(TILE_RTL_SOURCES)
	@echo "synthesis: kva_tile"
	/usr/bin/time -f "synthesis: %e s wall, %M kB" gatesyn tools/synthesis.tcl kva_tile $< constraints/kva_tile_func.sdc $(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "^(Warning|Error)|FLOW-04[06]|^synthesis:" $(@D)/synth.log

# Engine, with the hardened tile as a black box
$(SYN_DIR)/kva_engine/synth.v: $(SYN_DIR)/kva_engine/files.f constraints/kva_engine_func.sdc tools/synthesis.tcl $(RTL_SOURCES)
	@echo "synthesis: kva_engine"
	/usr/bin/time -f "synthesis: %e s wall, %M kB" gatesyn tools/synthesis.tcl kva_engine $< constraints/kva_engine_func.sdc $(@D) kva_tile \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "^(Warning|Error)|FLOW-04[06]|^synthesis:" $(@D)/synth.log

# Cell counts by class
$(SYN_DIR)/%/cells.txt: $(SYN_DIR)/%/synth.v tools/cell_counts.py
	$(PYTHON) tools/cell_counts.py $< | tee $@

# Tile size at each LANES value, from a copy of the package
LANES_VALUES := 1 2 3
syn-lanes: $(foreach n,$(LANES_VALUES),$(SYN_DIR)/lanes_$(n)/kva_tile/cells.txt $(SYN_DIR)/lanes_$(n)/kva_engine/cells.txt)

$(SYN_DIR)/lanes_%/kva_pkg.sv: rtl/kva_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int LANES = )[0-9]+;/\1$*;/' $< > $@
	grep -q "LANES = $*;" $@

$(SYN_DIR)/lanes_%/kva_tile/files.f: $(SYN_DIR)/kva_tile/files.f $(SYN_DIR)/lanes_%/kva_pkg.sv
	@mkdir -p $(@D)
	sed 's|^rtl/kva_pkg.sv$$|$(SYN_DIR)/lanes_$*/kva_pkg.sv|' $< > $@

$(SYN_DIR)/lanes_%/kva_engine/files.f: $(SYN_DIR)/kva_engine/files.f $(SYN_DIR)/lanes_%/kva_pkg.sv
	@mkdir -p $(@D)
	sed 's|^rtl/kva_pkg.sv$$|$(SYN_DIR)/lanes_$*/kva_pkg.sv|' $< > $@

$(SYN_DIR)/lanes_%/kva_tile/synth.v: $(SYN_DIR)/lanes_%/kva_tile/files.f constraints/kva_tile_func.sdc tools/synthesis.tcl $(RTL_SOURCES)
	/usr/bin/time -f "synthesis: %e s wall, %M kB" gatesyn tools/synthesis.tcl kva_tile $< constraints/kva_tile_func.sdc $(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

$(SYN_DIR)/lanes_%/kva_engine/synth.v: $(SYN_DIR)/lanes_%/kva_engine/files.f constraints/kva_engine_func.sdc tools/synthesis.tcl $(RTL_SOURCES)
	/usr/bin/time -f "synthesis: %e s wall, %M kB" gatesyn tools/synthesis.tcl kva_engine $< constraints/kva_engine_func.sdc $(@D) kva_tile \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# Tile equivalence, netlist against RTL
# The checker refuses links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
EQ_TILE := $(SYN_DIR)/kva_tile/eq
equiv-tile-synth: $(EQ_TILE)/result.txt

$(EQ_TILE)/in/ref.v: $(SYN_DIR)/kva_tile/files.f $(TILE_RTL_SOURCES)
	@mkdir -p $(@D)
	gatesyn ref --top kva_tile $(addprefix --lib ,$(SYN_LIBS)) --remove-port scan_out -o $@ $$(cat $<) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

$(EQ_TILE)/in/net.v: $(SYN_DIR)/kva_tile/synth.v tools/strip_ports.py
	@mkdir -p $(@D)
	$(PYTHON) tools/strip_ports.py scan_out < $< > $@

$(EQ_TILE)/job.yaml: tools/eqcheck_tile.yaml $(SYN_DIR)/kva_tile/synth.v
	@mkdir -p $(@D)/in
	rm -rf $(@D)/in/stages
	cp -r $(SYN_DIR)/kva_tile/stages $(@D)/in/stages
	sed -e 's|@LIBS@|$(shell echo $(SYN_LIBS) | sed "s/ /, /g")|' $< > $@

$(EQ_TILE)/result.txt: $(EQ_TILE)/in/ref.v $(EQ_TILE)/in/net.v $(EQ_TILE)/job.yaml
	@echo "eqcheck: kva_tile netlist against RTL"
	cd $$(realpath $(EQ_TILE)) && /usr/bin/time -f "eqcheck: %e s wall" eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "exit $$status" > result.txt; \
	  [ $$status -eq 0 ] || touch -d @0 result.txt; exit $$status

# Tile equivalence, the flow's last netlist (scan stitched, tree, repairs, routed) against RTL
TILE_LAST_NETLIST ?= build/kva_tile/final.v
EQ_PLACED := build/kva_tile/eq_final
equiv-tile: $(EQ_PLACED)/result.txt

$(EQ_PLACED)/in/ref.v: $(EQ_TILE)/in/ref.v
	@mkdir -p $(@D)
	cp $< $@
	cp $<.boxes $@.boxes 2>/dev/null || true

$(EQ_PLACED)/in/net.v: $(TILE_LAST_NETLIST) tools/strip_ports.py
	@mkdir -p $(@D)
	$(PYTHON) tools/strip_ports.py scan_out < $< > $@

$(EQ_PLACED)/job.yaml: tools/eqcheck_tile.yaml $(SYN_DIR)/kva_tile/synth.v
	@mkdir -p $(@D)/in
	rm -rf $(@D)/in/stages
	cp -r $(SYN_DIR)/kva_tile/stages $(@D)/in/stages
	sed -e 's|@LIBS@|$(shell echo $(SYN_LIBS) | sed "s/ /, /g")|' $< > $@

$(EQ_PLACED)/result.txt: $(EQ_PLACED)/in/ref.v $(EQ_PLACED)/in/net.v $(EQ_PLACED)/job.yaml
	@echo "eqcheck: the last kva_tile netlist against RTL"
	cd $$(realpath $(EQ_PLACED)) && /usr/bin/time -f "eqcheck: %e s wall" eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "exit $$status" > result.txt; \
	  [ $$status -eq 0 ] || touch -d @0 result.txt; exit $$status

# Engine equivalence, netlist against RTL, with the hardened tile as a box compared at its pins
EQ_ENGINE := $(SYN_DIR)/kva_engine/eq
.PHONY: equiv-engine-synth equiv-engine
equiv-engine-synth: $(EQ_ENGINE)/result.txt

# Turn scan_out into an inner wire of the netlist copy. The netlist drives it from
# concatenations and assigns, which the tile's port strip can't follow.
DROP_SCAN_OUT = s/,\s*scan_out\s*\)\s*;/);/ or die "no scan_out port\n"; \
  s/^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)/$$1wire$$2/m or die "no scan_out output\n";

$(EQ_ENGINE)/in/ref.v: $(SYN_DIR)/kva_engine/files.f $(RTL_SOURCES)
	@mkdir -p $(@D)
	gatesyn ref --top kva_engine $(addprefix --lib ,$(SYN_LIBS)) --blackbox kva_tile --remove-port scan_out -o $@ $$(cat $<) \
	  > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; rm -f $@; exit 1; }

$(EQ_ENGINE)/in/net.v: $(SYN_DIR)/kva_engine/synth.v
	@mkdir -p $(@D)
	perl -0777 -pe '$(DROP_SCAN_OUT)' < $< > $@.tmp && mv $@.tmp $@

$(EQ_ENGINE)/job.yaml: tools/eqcheck_engine.yaml $(SYN_DIR)/kva_engine/synth.v
	@mkdir -p $(@D)/in
	rm -rf $(@D)/in/stages
	cp -r $(SYN_DIR)/kva_engine/stages $(@D)/in/stages
	sed -e 's|@LIBS@|$(shell echo $(SYN_LIBS) | sed "s/ /, /g")|' $< > $@

# Date a failed result back to 1970, so that the next make runs the check again
$(EQ_ENGINE)/result.txt: $(EQ_ENGINE)/in/ref.v $(EQ_ENGINE)/in/net.v $(EQ_ENGINE)/job.yaml
	@echo "eqcheck: kva_engine netlist against RTL"
	cd $$(realpath $(EQ_ENGINE)) || exit 1; \
	  /usr/bin/time -f "eqcheck: %e s wall" eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "exit $$status" > result.txt; \
	  [ $$status -eq 0 ] || touch -d @0 result.txt; exit $$status

# Engine equivalence, the top's last netlist against RTL
TOP_LAST_NETLIST ?= build/kva_engine/final.v
EQ_TOP_FINAL := build/kva_engine/eq_final
equiv-engine: $(EQ_TOP_FINAL)/result.txt

# Tie the tiles' scan inputs to 0 in both designs. Layout stitches the chains through the
# top's flops in spine order, and a tile ignores these pins while scan_en is 0.
TIE_TILE_SCAN_IN = $$n = s/\.scan_in\((\{[^}]*\}|[^()]*)\)/.scan_in(16\x27h0000)/g; \
  $$n == 8 or die "tied $$n tile scan inputs, not 8\n";

$(EQ_TOP_FINAL)/in/ref.v: $(EQ_ENGINE)/in/ref.v
	@mkdir -p $(@D)
	perl -0777 -pe '$(TIE_TILE_SCAN_IN)' < $< > $@.tmp && mv $@.tmp $@
	cp $<.boxes $@.boxes

$(EQ_TOP_FINAL)/in/net.v: $(TOP_LAST_NETLIST)
	@mkdir -p $(@D)
	perl -0777 -pe '$(DROP_SCAN_OUT) $(TIE_TILE_SCAN_IN)' < $< > $@.tmp && mv $@.tmp $@

$(EQ_TOP_FINAL)/job.yaml: tools/eqcheck_engine.yaml $(SYN_DIR)/kva_engine/synth.v
	@mkdir -p $(@D)/in
	rm -rf $(@D)/in/stages
	cp -r $(SYN_DIR)/kva_engine/stages $(@D)/in/stages
	sed -e 's|@LIBS@|$(shell echo $(SYN_LIBS) | sed "s/ /, /g")|' $< > $@

$(EQ_TOP_FINAL)/result.txt: $(EQ_TOP_FINAL)/in/ref.v $(EQ_TOP_FINAL)/in/net.v $(EQ_TOP_FINAL)/job.yaml
	@echo "eqcheck: the last kva_engine netlist against RTL"
	cd $$(realpath $(EQ_TOP_FINAL)) || exit 1; \
	  /usr/bin/time -f "eqcheck: %e s wall" eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "exit $$status" > result.txt; \
	  [ $$status -eq 0 ] || touch -d @0 result.txt; exit $$status
