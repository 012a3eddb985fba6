# SYNTHESIS, PLACEMENT AND EQUIVALENCE TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
PNR := $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Every layout stage fails on these messages: an SDC object that matches nothing, and a command that the tool could not run.
PNR_FAILURES := 'STA-0(337|338|339|340|341|342|343|349|350|351|352|353|354|355|356|357|358|359|360|361|362|363|364|365|366|367)|ORD-2007|Error:'

pnr_env = KIT_DIR=$(KIT) FLOW_DIR=flow MACRO_MASTER=$(MACRO_MASTER) LIB_FILES="$(ROUTE_LIBS)" \
  DESIGN_NAME=$(DESIGN_NAME) SDC_FILE=$(SDC_FUNC)

# SYNTHESIS
$(BUILD)/synth/inputs.sha: FORCE $(KIT)/kit.done
	@python3 flow/stamp.py $@ tools/synth.tcl $(RTL_FILES) $(SDC_FUNC) flow/config.mk $(SYNTH_LIBS) $(KIT)/lib/$(MACRO_MASTER).lib

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/stages
	SYNTH_OUT=$(BUILD)/synth THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS=$(KIT)/lib/$(MACRO_MASTER).lib \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	  DESIGN_NAME=$(DESIGN_NAME) SYNTH_FILES="$(RTL_FILES)" SIGNOFF_SDC_DIR=/opt/signoff SDC_FILE=$(SDC_FUNC) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	python3 flow/units.py --netlist $@ --config flow/config.mk \
	  --lef $(KIT)/lef/cells_lvt.lef $(KIT)/lef/cells_rvt.lef $(KIT)/lef/$(MACRO_MASTER).lef | tee $(BUILD)/synth/cells_by_unit.rpt

# FLOORPLAN
$(BUILD)/floorplan/inputs.sha: FORCE $(BUILD)/synth/synth.v
	@python3 flow/stamp.py $@ $(BUILD)/synth/synth.v flow/floorplan.py flow/settings.py flow/floorplan.tcl flow/read_design.tcl flow/config.mk $(SDC_FUNC) $(KIT)/kit.done

$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/inputs.sha
	python3 flow/floorplan.py --netlist $(BUILD)/synth/synth.v --config flow/config.mk \
	  --lef $(KIT)/lef/cells_lvt.lef $(KIT)/lef/cells_rvt.lef $(KIT)/lef/$(MACRO_MASTER).lef \
	  --tcl $(BUILD)/floorplan/floorplan_setup.tcl --json $(BUILD)/floorplan/floorplan.json
	$(pnr_env) NETLIST=$(BUILD)/synth/synth.v FLOORPLAN_TCL=$(BUILD)/floorplan/floorplan_setup.tcl \
	  TAPCELL_DISTANCE=$(TAPCELL_DISTANCE) TAP_CELL_NAME=$(TAP_CELL_NAME) OUT_DIR=$(BUILD)/floorplan \
	  $(PNR) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl > /dev/null
	! grep -E $(PNR_FAILURES) $(BUILD)/floorplan/floorplan.log

# POWER GRID
$(BUILD)/pdn/inputs.sha: FORCE $(BUILD)/floorplan/floorplan.def
	@python3 flow/stamp.py $@ $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl flow/read_design.tcl flow/config.mk $(SDC_FUNC)

$(BUILD)/pdn/pdn.def: $(BUILD)/pdn/inputs.sha
	$(pnr_env) IN_DB=$(BUILD)/floorplan/floorplan.odb OUT_DIR=$(BUILD)/pdn \
	  PDN_STRAP_SHARE=$(PDN_STRAP_SHARE) PDN_M6_WIDTH=$(PDN_M6_WIDTH) PDN_M7_WIDTH=$(PDN_M7_WIDTH) \
	  PDN_M5_PITCH=$(PDN_M5_PITCH) PDN_M6_PITCH=$(PDN_M6_PITCH) PDN_M7_PITCH=$(PDN_M7_PITCH) \
	  $(PNR) -log $(BUILD)/pdn/pdn.log flow/pdn.tcl > /dev/null
	! grep -E $(PNR_FAILURES) $(BUILD)/pdn/pdn.log

# PLACEMENT AND SCAN
$(BUILD)/place/inputs.sha: FORCE $(BUILD)/pdn/pdn.def
	@python3 flow/stamp.py $@ $(BUILD)/pdn/pdn.odb flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/read_design.tcl flow/config.mk $(SDC_FUNC) $(SDC_SHIFT)

$(BUILD)/place/place.def: $(BUILD)/place/inputs.sha
	$(pnr_env) IN_DB=$(BUILD)/pdn/pdn.odb OUT_DIR=$(BUILD)/place SDC_SHIFT=$(SDC_SHIFT) \
	  PLACE_DENSITY=$(PLACE_DENSITY) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_PCLK_CHAINS=$(SCAN_PCLK_CHAINS) SCAN_CELL_MAP="$(SCAN_CELL_MAP)" \
	  SCAN_EN_BUFFER=$(SCAN_EN_BUFFER) SCAN_EN_FANOUT=$(SCAN_EN_FANOUT) ASYNC_INPUTS="$(ASYNC_INPUTS)" \
	  $(PNR) -log $(BUILD)/place/place.log flow/place.tcl > /dev/null
	! grep -E $(PNR_FAILURES) $(BUILD)/place/place.log
	grep -A3 '^TIMING' $(BUILD)/place/place.log

# EQUIVALENCE OF THE PLACED NETLIST WITH THE RTL
# The checker refuses paths through links, so it runs in the build folder's real path with its inputs one level below.
EQUIV_DIR = $(realpath $(BUILD))/eqcheck
equivalence: $(BUILD)/place/place.def
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(foreach lib,$(ROUTE_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || (tail $(EQUIV_DIR)/ref.log; exit 1)
	python3 tools/strip_scan_out.py $(BUILD)/place/place.v $(EQUIV_DIR)/in/place.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed 's#@LIBS@#$(subst $(space),$(comma) ,$(foreach lib,$(ROUTE_LIBS),'$(realpath $(lib))'))#' tools/eqcheck.job > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
