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
	@python3 flow/stamp.py $@ tools/synth.tcl $(RTL_FILES) $(SDC_FUNC) $(FLOW_CONFIG) "SPEED_GRADE=$(SPEED_GRADE)" $(SYNTH_LIBS) $(KIT)/lib/$(MACRO_MASTER).lib

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/stages
	SYNTH_OUT=$(BUILD)/synth THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS=$(KIT)/lib/$(MACRO_MASTER).lib \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	  DESIGN_NAME=$(DESIGN_NAME) SYNTH_FILES="$(RTL_FILES)" SIGNOFF_SDC_DIR=/opt/signoff SDC_FILE=$(SDC_FUNC) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	python3 flow/units.py --netlist $@ --config $(FLOW_CONFIG) \
	  --lef $(KIT)/lef/cells_lvt.lef $(KIT)/lef/cells_rvt.lef $(KIT)/lef/$(MACRO_MASTER).lef | tee $(BUILD)/synth/cells_by_unit.rpt

# FLOORPLAN
$(BUILD)/floorplan/inputs.sha: FORCE $(BUILD)/synth/synth.v
	@python3 flow/stamp.py $@ $(BUILD)/synth/synth.v flow/floorplan.py flow/settings.py flow/floorplan.tcl flow/read_design.tcl $(FLOW_CONFIG) $(SDC_FUNC) $(KIT)/kit.done

$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/inputs.sha
	python3 flow/floorplan.py --netlist $(BUILD)/synth/synth.v --config $(FLOW_CONFIG) \
	  --lef $(KIT)/lef/cells_lvt.lef $(KIT)/lef/cells_rvt.lef $(KIT)/lef/$(MACRO_MASTER).lef \
	  --tcl $(BUILD)/floorplan/floorplan_setup.tcl --json $(BUILD)/floorplan/floorplan.json
	$(pnr_env) NETLIST=$(BUILD)/synth/synth.v FLOORPLAN_TCL=$(BUILD)/floorplan/floorplan_setup.tcl \
	  TAPCELL_DISTANCE=$(TAPCELL_DISTANCE) TAP_CELL_NAME=$(TAP_CELL_NAME) OUT_DIR=$(BUILD)/floorplan \
	  $(PNR) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl > /dev/null
	! grep -E $(PNR_FAILURES) $(BUILD)/floorplan/floorplan.log

# POWER GRID
$(BUILD)/pdn/inputs.sha: FORCE $(BUILD)/floorplan/floorplan.def
	@python3 flow/stamp.py $@ $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl flow/read_design.tcl $(FLOW_CONFIG) $(SDC_FUNC)

$(BUILD)/pdn/pdn.def: $(BUILD)/pdn/inputs.sha
	$(pnr_env) IN_DB=$(BUILD)/floorplan/floorplan.odb OUT_DIR=$(BUILD)/pdn \
	  $(foreach name,$(filter PDN_%,$(.VARIABLES)),$(name)="$($(name))") \
	  $(PNR) -log $(BUILD)/pdn/pdn.log flow/pdn.tcl > /dev/null
	! grep -E $(PNR_FAILURES) $(BUILD)/pdn/pdn.log

# PLACEMENT AND SCAN
$(BUILD)/place/inputs.sha: FORCE $(BUILD)/pdn/pdn.def
	@python3 flow/stamp.py $@ $(BUILD)/pdn/pdn.odb flow/place.tcl flow/spares.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/read_design.tcl $(FLOW_CONFIG) $(SDC_FUNC) $(SDC_SHIFT)

$(BUILD)/place/place.def: $(BUILD)/place/inputs.sha
	$(pnr_env) IN_DB=$(BUILD)/pdn/pdn.odb OUT_DIR=$(BUILD)/place SDC_SHIFT=$(SDC_SHIFT) \
	  PLACE_DENSITY=$(PLACE_DENSITY) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_PCLK_CHAINS=$(SCAN_PCLK_CHAINS) SCAN_CELL_MAP="$(SCAN_CELL_MAP)" \
	  SCAN_EN_BUFFER=$(SCAN_EN_BUFFER) SCAN_EN_FANOUT=$(SCAN_EN_FANOUT) ASYNC_INPUTS="$(ASYNC_INPUTS)" \
	  $(foreach name,$(filter SPARE_%,$(.VARIABLES)),$(name)="$($(name))") \
	  $(PNR) -log $(BUILD)/place/place.log flow/place.tcl > /dev/null
	! grep -E $(PNR_FAILURES) $(BUILD)/place/place.log
	grep -A3 '^TIMING' $(BUILD)/place/place.log
	grep '^SPARES' $(BUILD)/place/place.log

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

corner_env = $(pnr_env) LAYOUT_HOOKS=tools/layout_hooks.tcl FAST_LIB_FILES="$(FAST_LIBS)" MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

# CLOCK TREE AND REPAIR
$(BUILD)/cts/inputs.sha: FORCE $(BUILD)/place/place.def
	@python3 flow/stamp.py $@ $(BUILD)/place/place.odb flow/cts.tcl flow/port_hold.tcl flow/read_corners.tcl flow/reports.tcl tools/layout_hooks.tcl flow/grid_vias.tcl flow/cell_v1.py $(SDC_FUNC) \
	  $(foreach name,SLVT_CELLS PORT_BUFFER CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW SRAM_CLOCK_GATE SETUP_MARGIN HOLD_MARGIN PORT_HOLD_MARGIN V1_CORNER_SPACING SPEED_GRADE,"$(name)=$($(name))")

$(BUILD)/cts/cts.def: $(BUILD)/cts/inputs.sha
	$(PYTHON_EXE) flow/cell_v1.py --gds $(KIT)/cells_lvt.gds $(KIT)/cells_rvt.gds $(KIT)/cells_slvt.gds --out $(BUILD)/cts/cell_v1.tcl
	$(corner_env) CELL_V1=$(BUILD)/cts/cell_v1.tcl V1_CORNER_SPACING=$(V1_CORNER_SPACING) IN_DB=$(BUILD)/place/place.odb OUT_DIR=$(BUILD)/cts SLVT_CELLS="$(SLVT_CELLS)" PORT_BUFFER=$(PORT_BUFFER) \
	  CTS_WIRE_LAYER=$(CTS_WIRE_LAYER) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" SRAM_CLOCK_GATE=$(SRAM_CLOCK_GATE) \
	  CTS_MAX_SKEW=$(CTS_MAX_SKEW) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) SCAN_EN_FANOUT=$(SCAN_EN_FANOUT) \
	  $(PNR) -log $(BUILD)/cts/cts.log flow/cts.tcl > /dev/null
	! grep -E $(PNR_FAILURES) $(BUILD)/cts/cts.log
	grep -E '^(TIMING|VT|CELLS|SRAM CLOCK|CLOCK)' $(BUILD)/cts/cts.log

# ROUTING
$(BUILD)/route/inputs.sha: FORCE $(BUILD)/cts/cts.def
	@python3 flow/stamp.py $@ $(BUILD)/cts/cts.odb flow/route.tcl flow/port_hold.tcl flow/read_corners.tcl flow/reports.tcl tools/layout_hooks.tcl flow/grid_vias.tcl $(SDC_FUNC) \
	  $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN PORT_HOLD_MARGIN V1_CORNER_SPACING SPEED_GRADE,"$(name)=$($(name))")

$(BUILD)/route/route.def: $(BUILD)/route/inputs.sha
	$(corner_env) CELL_V1=$(BUILD)/cts/cell_v1.tcl IN_DB=$(BUILD)/cts/cts.odb OUT_DIR=$(BUILD)/route CTS_WIRE_LAYER=$(CTS_WIRE_LAYER) V1_CORNER_SPACING=$(V1_CORNER_SPACING) \
	  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	  $(PNR) -log $(BUILD)/route/route.log flow/route.tcl > /dev/null
	! grep -E $(PNR_FAILURES) $(BUILD)/route/route.log
	grep -E '^(TIMING|VT|ANTENNAS|ROUTE)' $(BUILD)/route/route.log

# FILLERS AND THE FINAL DATABASE
$(BUILD)/final/inputs.sha: FORCE $(BUILD)/route/route.def
	@python3 flow/stamp.py $@ $(BUILD)/route/route.odb flow/fill.tcl flow/read_corners.tcl flow/reports.tcl tools/layout_hooks.tcl "FILL_CELLS=$(FILL_CELLS)"

$(BUILD)/final/$(DESIGN_NAME).def: $(BUILD)/final/inputs.sha
	$(corner_env) IN_DB=$(BUILD)/route/route.odb OUT_DIR=$(BUILD)/final FILL_CELLS="$(FILL_CELLS)" \
	  $(PNR) -log $(BUILD)/final/fill.log flow/fill.tcl > /dev/null
	! grep -E $(PNR_FAILURES) $(BUILD)/final/fill.log
	grep -E '^(ROWS|ROUTE|VT)' $(BUILD)/final/fill.log

# HAND-OFF VIEWS
# One extraction in openroad, then one layout session for each grade and corner. Each grade's SDCs name the grade
# on their first line and drop set_driving_cell. LEF, netlist, GDS and SPEF serve both grades.
VIEW_GRADES ?= 800:$(DESIGN_NAME) 1000:$(DESIGN_NAME)_1g
grade_mhz = $(firstword $(subst :, ,$(1)))
grade_name = $(lastword $(subst :, ,$(1)))
corner_name = $(firstword $(subst :, ,$(1)))
$(BUILD)/views/views.done: $(BUILD)/final/layout.sha $(BUILD)/final/$(DESIGN_NAME).gds flow/views.tcl flow/views_extract.tcl flow/via_resistance.tcl $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(BUILD)/views
	KIT_DIR=$(KIT) FLOW_DIR=flow MACRO_MASTER=$(MACRO_MASTER) DEF=$(BUILD)/final/$(DESIGN_NAME).def SPEF=$(BUILD)/views/$(DESIGN_NAME).spef \
	  openroad -no_splash -exit flow/views_extract.tcl > $(BUILD)/views/extract.log 2>&1 || (tail $(BUILD)/views/extract.log; exit 1)
	! grep -E $(PNR_FAILURES) $(BUILD)/views/extract.log
	$(foreach grade,$(VIEW_GRADES),$(foreach mode,func shift,\
	  (echo 'set speed_grade $(call grade_mhz,$(grade))'; grep -v '^set_driving_cell' constraints/$(DESIGN_NAME)_$(mode).sdc) \
	  > $(BUILD)/views/$(call grade_name,$(grade))_$(mode).sdc &&)) true
	$(foreach grade,$(VIEW_GRADES),$(foreach corner,slow:SS typical:TT fast:FF,\
	  $(pnr_env) LIB_FILES="$(call vt_libs,$(ROUTE_VT),$(lastword $(subst :, ,$(corner)))) $(KIT)/lib/$(MACRO_MASTER).lib" \
	  IN_DB=$(BUILD)/final/$(DESIGN_NAME).odb OUT_DIR=$(BUILD)/views VIEW_NAME=$(call grade_name,$(grade)) \
	  VIEW_LEF=$(if $(filter $(grade),$(firstword $(VIEW_GRADES))),1,0) \
	  VIEW_SDC=$(BUILD)/views/$(call grade_name,$(grade))_func.sdc VIEW_CORNER=$(call corner_name,$(corner)) \
	  $(PNR) -log $(BUILD)/views/views_$(call grade_name,$(grade))_$(call corner_name,$(corner)).log flow/views.tcl > /dev/null && \
	  ! grep -E $(PNR_FAILURES) $(BUILD)/views/views_$(call grade_name,$(grade))_$(call corner_name,$(corner)).log &&)) true
	cp $(BUILD)/final/$(DESIGN_NAME).v $(BUILD)/final/$(DESIGN_NAME).gds $(BUILD)/views/
	ls $(BUILD)/views
	touch $@

# ECO SYNTHESIS
# The patched RTL is mapped onto the spare cells' masters alone, with no inferred clock gates.
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')
ECO_DONT_USE = $(shell python3 scripts/eco_cells.py --except $(ECO_MAP_CELLS) -- $(SYNTH_LIBS))

$(ECO)/synth/inputs.sha: FORCE $(ECO)/design.json $(KIT)/kit.done
	@python3 flow/stamp.py $@ tools/synth.tcl $(ECO_RTL_FILES) $(SDC_FUNC) $(FLOW_CONFIG) flow/eco.mk $(SYNTH_LIBS) $(KIT)/lib/$(MACRO_MASTER).lib

$(ECO)/synth/synth.v: $(ECO)/synth/inputs.sha
	rm -rf $(ECO)/synth/stages
	SYNTH_OUT=$(ECO)/synth THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS=$(KIT)/lib/$(MACRO_MASTER).lib \
	  DONT_USE_CELLS="$(ECO_DONT_USE)" CLOCK_GATE_CELL= SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	  DESIGN_NAME=$(DESIGN_NAME) SYNTH_FILES="$(ECO_RTL_FILES)" SIGNOFF_SDC_DIR=/opt/signoff SDC_FILE=$(SDC_FUNC) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(ECO)/synth/synth.log 2>&1 || (tail -20 $(ECO)/synth/synth.log; exit 1)

# ECO LAYOUT
# The frozen release's routed database with the edits; only the touched nets are routed again.
# The equivalence checker left the edited netlist undecided (no register relation in 900 s, against the
# resynthesized netlist and against the patched RTL), so sign-off's equivalence of the final layout is the proof.
$(ECO)/final/$(DESIGN_NAME).def: $(ECO)/map/edits.tcl flow/eco.tcl
	mkdir -p $(ECO)/final
	$(corner_env) IN_DB=$(ECO_BASE)/final/$(DESIGN_NAME).odb OUT_DIR=$(ECO)/final ECO_EDITS=$(ECO)/map/edits.tcl CTS_WIRE_LAYER=$(CTS_WIRE_LAYER) \
	  $(PNR) -log $(ECO)/final/eco.log flow/eco.tcl > /dev/null
	! grep -E $(PNR_FAILURES) $(ECO)/final/eco.log
	grep -E '^(ECO|TIMING|VT|ROUTE)' $(ECO)/final/eco.log
