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
