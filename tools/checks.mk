# Four-state reset check of the engine in the simulator
#
#   make xcheck    no control output of kva_engine is unknown after reset

XCHECK_DIR := build/xcheck
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CELLS := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

.PHONY: xcheck
xcheck: $(XCHECK_DIR)/result.txt

$(XCHECK_DIR)/files.f: designs/kva_engine.json tests/xcheck/kva_xcheck_tb.sv
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@
	echo sim/fakeram_256x128.sv >> $@
	for cell in $(XCHECK_CELLS); do echo $$cell >> $@; done
	echo tests/xcheck/kva_xcheck_tb.sv >> $@

# The cells' specify blocks are left out; only their function is needed here
$(XCHECK_DIR)/result.txt: $(XCHECK_DIR)/files.f $(RTL_SOURCES)
	@echo "xcheck: four-state simulation of kva_engine from reset"
	poppy sim -f $< --top kva_xcheck_tb --seed 1 -nospecify --threads 4 > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; grep -E "^(XCHECK|xcheck)" $(XCHECK_DIR)/xcheck.log | tail -20; \
	  if [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log; then \
	    echo pass > $@; else echo "xcheck: FAIL (exit $$status)"; tail -5 $(XCHECK_DIR)/xcheck.log; exit 1; fi

# Scan shift simulation through every chain of the routed tile netlist
#
#   make scan-tile
# The netlist mixes three threshold voltages and the kit models only one, so
# copies of the models under the other names are made in the build folder. The
# simulator refuses an instance named like a net, as the scan enable's buffers
# are, so the copy of the netlist renames those instances.

SCAN_DIR := build/scan

# The models take their inputs through delayed_* nets that only their timing checks
# drive; without timing checks each is tied to its pin here, the data pins 10 ps late
# so that a flop samples its neighbour's old value at a shared edge.
$(SCAN_DIR)/cells_%.v: $(wildcard $(KIT_MODELS)/*.v)
	@mkdir -p $(@D)
	cat $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v \
	  | awk '/^primitive/{keep=("$*" == "R")} /^primitive/ && !keep {skip=1} !skip{print} /^endprimitive/{skip=0}' \
	  | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  | $(PYTHON) -c 'import re, sys; print(re.sub(r"^(\s*)wire (delayed_[A-Za-z]+(?:, *delayed_[A-Za-z]+)*);", lambda m: m.group(1) + " ".join(("wire %s = %s;" if n == "delayed_CLK" else "wire %s; assign #(0.01) %s = %s;") % ((n, n[8:]) if n == "delayed_CLK" else (n, n, n[8:])) for n in re.split(r", *", m.group(2))), sys.stdin.read(), flags=re.M), end="")' > $@

$(SCAN_DIR)/tile/files.f: $(SCAN_DIR)/cells_R.v $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v tests/scan/kva_tile_scan_tb.sv build/kva_tile/final.v
	@mkdir -p $(@D)
	echo $(SCAN_DIR)/cells_R.v > $@
	echo $(SCAN_DIR)/cells_L.v >> $@
	echo $(SCAN_DIR)/cells_SL.v >> $@
	echo sim/fakeram_256x128.sv >> $@
	grep -oE "^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*" build/kva_tile/final.v | sort -u \
	  | awk '{print "module " $$1 "();\nendmodule"}' > $(@D)/physical.v
	echo $(@D)/physical.v >> $@
	sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+)(scan_en_tree_)/\1u_\2/' build/kva_tile/final.v > $(@D)/netlist.v
	echo $(@D)/netlist.v >> $@
	echo tests/scan/kva_tile_scan_tb.sv >> $@

.PHONY: scan-tile
scan-tile: $(SCAN_DIR)/tile/result.txt

$(SCAN_DIR)/tile/result.txt: $(SCAN_DIR)/tile/files.f
	@echo "scan: shift through every chain of the routed tile"
	flops=$$(grep -c "^ *SDF" build/kva_tile/final.v); \
	poppy sim -f $< --top kva_tile_scan_tb -nospecify --threads 4 +flops=$$flops > $(@D)/scan.log 2>&1; \
	  status=$$?; grep -E "^(SCAN|scan)" $(@D)/scan.log | tail -20; \
	  if [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(@D)/scan.log; then echo pass > $@; \
	  else echo "scan: FAIL (exit $$status)"; tail -5 $(@D)/scan.log; exit 1; fi

# Scan shift simulation through every chain of the routed engine
#
#   make scan-engine
# The chains run through the top and then all eight tiles, so both netlists are
# copied with the renaming above. The copies leave out the filler and tap cells,
# which have no pins, because the top alone places three and a half million.
# Other netlists can be given on the command line as SCAN_ENGINE_TOP and
# SCAN_ENGINE_TILE, with a SCAN_ENGINE_DIR of their own.
# The simulator's optimized levels stall on the engine after about two hundred
# cycles (fault 799, time stands still), although level 0 finds no ring there, so
# the run is held at POPPY_OPT=0. At that level the 6,580 shift cycles take about
# an hour and a quarter on four threads (1,000 cycles in ten minutes), so the run
# stays out of CI and the outer limit of two hours turns any other stall into a
# failure.

SCAN_ENGINE_DIR := $(SCAN_DIR)/engine
SCAN_ENGINE_TOP := build/kva_engine/final.v
SCAN_ENGINE_TILE := build/kva_tile/final.v

$(SCAN_ENGINE_DIR)/files.f: $(SCAN_DIR)/cells_R.v $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v tests/scan/kva_engine_scan_tb.sv $(SCAN_ENGINE_TOP) $(SCAN_ENGINE_TILE)
	@mkdir -p $(@D)
	echo $(SCAN_DIR)/cells_R.v > $@
	echo $(SCAN_DIR)/cells_L.v >> $@
	echo $(SCAN_DIR)/cells_SL.v >> $@
	echo sim/fakeram_256x128.sv >> $@
	grep -vE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$$' $(SCAN_ENGINE_TILE) \
	  | sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+)(scan_en_tree_)/\1u_\2/' > $(@D)/tile.v
	echo $(@D)/tile.v >> $@
	grep -vE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$$' $(SCAN_ENGINE_TOP) \
	  | sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+)(scan_en_tree_)/\1u_\2/' > $(@D)/engine.v
	echo $(@D)/engine.v >> $@
	echo tests/scan/kva_engine_scan_tb.sv >> $@

.PHONY: scan-engine
scan-engine: $(SCAN_ENGINE_DIR)/result.txt

$(SCAN_ENGINE_DIR)/result.txt: $(SCAN_ENGINE_DIR)/files.f
	@echo "scan: shift through every chain of the routed engine"
	top_flops=$$(grep -c "^ *SDF" $(SCAN_ENGINE_TOP)); tile_flops=$$(grep -c "^ *SDF" $(SCAN_ENGINE_TILE)); \
	tiles=$$(grep -c "^ *kva_tile " $(SCAN_ENGINE_TOP)); \
	top_latches=$$(grep -cE "^ *(DLL|DHL)[A-Za-z0-9]*_ASAP7" $(SCAN_ENGINE_TOP)); \
	tile_latches=$$(grep -cE "^ *(DLL|DHL)[A-Za-z0-9]*_ASAP7" $(SCAN_ENGINE_TILE)); \
	POPPY_OPT=0 timeout 7200 poppy sim -f $< --top kva_engine_scan_tb --seed 1 -nospecify --threads 4 --build-threads 4 \
	  +top_flops=$$top_flops +tile_flops=$$tile_flops +tiles=$$tiles \
	  +latches=$$((top_latches + tiles * tile_latches)) > $(@D)/scan.log 2>&1; \
	  status=$$?; grep -E "^(SCAN|scan)" $(@D)/scan.log | tail -40; \
	  if [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(@D)/scan.log; then echo pass > $@; \
	  else echo "scan: FAIL (exit $$status)"; tail -5 $(@D)/scan.log; exit 1; fi

# Flat timing of the routed engine across its eight tiles, each mode at the slow
# and fast corners, with every tile's parasitics read under its instance path
#
#   make flat-timing

FLAT_DIR := build/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast capture_slow capture_fast

.PHONY: flat-timing
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).log)
	for run in $(FLAT_RUNS); do \
	  $(PYTHON) scripts/check_slack.py --hold --log $(FLAT_DIR)/$$run.log --key kva_engine-flat-timing || exit 1; \
	done

$(FLAT_DIR)/%.log: scripts/flat_timing.tcl build/kva_engine/final.v build/kva_engine/final.spef build/kva_tile/final.v build/kva_tile/final.spef
	@mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	FLOW_DIR=$(CURDIR)/flow FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=constraints/kva_engine_$$mode.sdc \
	  TILE_NETLIST=build/kva_tile/final.v TOP_NETLIST=build/kva_engine/final.v \
	  TOP_SPEF=build/kva_engine/final.spef TILE_SPEF=build/kva_tile/final.spef \
	  laypnr -threads 2 -exit scripts/flat_timing.tcl > $@.tmp 2>&1 && mv $@.tmp $@ \
	  || { tail -20 $@.tmp; exit 1; }
