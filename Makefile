include flow/config.mk
# LEVEL names the layout. A derivative outline of the same RTL (make LEVEL=sbec_wide) takes its differences
# from its own settings file and builds in its own folder.
LEVEL := $(DESIGN_NAME)
LEVEL_CONFIG := $(if $(filter-out $(DESIGN_NAME),$(LEVEL)),flow/$(LEVEL).mk)
ifneq ($(LEVEL_CONFIG),)
include $(LEVEL_CONFIG)
endif
FLOW_CONFIG := flow/config.mk $(LEVEL_CONFIG)
include flow/eco.mk

BUILD := build/$(LEVEL)
ECO_BASE := build/$(DESIGN_NAME)
# A metal-only change is named on the command line (make eco-layout ECO_NAME=NAME); its patches are
# eco/ECO_NAME_rtl.patch and eco/ECO_NAME_tests.patch, and its sign-off configuration signoff/sbec_ECO_NAME.toml.
ECO_NAME :=
ECO := build/$(or $(ECO_NAME),eco)
KIT := build/kit
THREADS := 6
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
DESIGN_JSON := design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FUNC := constraints/$(DESIGN_NAME)_func.sdc
SDC_SHIFT := constraints/$(DESIGN_NAME)_shift.sdc
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_CONFIG_1G := signoff/$(DESIGN_NAME)_1g.toml

vt_libs = $(foreach vt,$(1),$(wildcard $(KIT)/lib/asap7sc7p5t_*_$(vt)_$(2)_nldm_*.lib))
SYNTH_LIBS = $(call vt_libs,$(SYNTH_VT),SS)
ROUTE_LIBS = $(call vt_libs,$(ROUTE_VT),SS) $(KIT)/lib/$(MACRO_MASTER).lib
FAST_LIBS = $(call vt_libs,$(ROUTE_VT),FF) $(KIT)/lib/$(MACRO_MASTER).lib

.PHONY: all kit synth floorplan pdn place cts route fill gds views views-check signoff signoff-one signoff-1g signoff-eco clock-power eco-source eco-synth eco-map eco-layout eco-bench eco-paths check-clocks check-floorplan check-spares path-classes early equivalence ci clean-flow picture picture-route picture-units unit-report
all: place

include tools/flow.mk
-include tools/sim.mk
include tools/netlist_sim.mk

# STAGES
kit: $(KIT)/kit.done
synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.def
pdn: $(BUILD)/pdn/pdn.def
place: $(BUILD)/place/place.def
cts: $(BUILD)/cts/cts.def
route: $(BUILD)/route/route.def
fill: $(BUILD)/final/$(DESIGN_NAME).def
gds: $(BUILD)/final/$(DESIGN_NAME).gds
views: $(BUILD)/views/views.done

comma := ,
empty :=
space := $(empty) $(empty)

FORCE:

$(KIT)/inputs.sha: FORCE
	@python3 flow/stamp.py $@ flow/kit.py PLATFORM_DIR=$(PLATFORM_DIR)

$(KIT)/kit.done: $(KIT)/inputs.sha
	python3 flow/kit.py --platform $(PLATFORM_DIR) --out $(KIT)
	touch $@

# FLOORPLAN CHECK
check-floorplan: $(BUILD)/place/place.def
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) \
	  --floorplan $(BUILD)/floorplan/floorplan.def --placed $(BUILD)/place/place.def \
	  --lef $(KIT)/lef/tech_m7.lef $(KIT)/lef/cells_lvt.lef $(KIT)/lef/cells_rvt.lef $(KIT)/lef/cells_slvt.lef $(KIT)/lef/$(MACRO_MASTER).lef
	python3 scripts/check_floorplan.py --config tests/cases/floorplan/config.mk \
	  --floorplan tests/cases/floorplan/floorplan.def --placed tests/cases/floorplan/placed.def \
	  --lef $(KIT)/lef/tech_m7.lef $(KIT)/lef/cells_lvt.lef $(KIT)/lef/cells_rvt.lef $(KIT)/lef/cells_slvt.lef $(KIT)/lef/$(MACRO_MASTER).lef \
	  --expect-failures tests/cases/floorplan/expected.txt
	python3 scripts/check_floorplan.py --config tests/cases/floorplan_wide/config.mk \
	  --floorplan tests/cases/floorplan_wide/floorplan.def --placed tests/cases/floorplan_wide/placed.def \
	  --lef $(KIT)/lef/tech_m7.lef $(KIT)/lef/cells_lvt.lef $(KIT)/lef/cells_rvt.lef $(KIT)/lef/cells_slvt.lef $(KIT)/lef/$(MACRO_MASTER).lef \
	  --expect-failures tests/cases/floorplan_wide/expected.txt

# SIGN-OFF BEFORE ROUTING
early: $(BUILD)/place/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/place.def $(if $(LEVEL_CONFIG),--out build/signoff/early_$(LEVEL))
	$(if $(LEVEL_CONFIG),,signoff run $(SIGNOFF_CONFIG_1G) --early $(BUILD)/place/place.def --out build/signoff/early_1g)

# CONTINUOUS INTEGRATION
# A metal change in force (CI_ECO=NAME) runs its patched bench against its patched RTL; release 1.5 has none yet.
CI_ECO :=
ci:
	python3 scripts/run_steps.py \
	  "signoff_bench=signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage" \
	  "signoff_bench_1g=signoff run $(SIGNOFF_CONFIG_1G) --only design,bench --out build/signoff/ci_1g" \
	  $(if $(CI_ECO),"eco_bench=$(MAKE) eco-source ECO_NAME=$(CI_ECO) && signoff run signoff/$(DESIGN_NAME)_$(CI_ECO).toml --only design$(comma)bench --out build/signoff/ci_$(CI_ECO)") \
	  "flow=$(MAKE) place" \
	  "equivalence=$(MAKE) equivalence" \
	  "signoff_early=$(MAKE) early" \
	  "floorplan_check=$(MAKE) check-floorplan" \
	  "spares_check=$(MAKE) check-spares" \
	  "flow_wide=$(MAKE) place LEVEL=sbec_wide" \
	  "equivalence_wide=$(MAKE) equivalence LEVEL=sbec_wide" \
	  "signoff_early_wide=$(MAKE) early LEVEL=sbec_wide" \
	  "floorplan_check_wide=$(MAKE) check-floorplan LEVEL=sbec_wide" \
	  "spares_check_wide=$(MAKE) check-spares LEVEL=sbec_wide" \
	  "model_tests=python3 -m unittest discover -s model/tests"

clean-flow:
	rm -rf $(BUILD) $(KIT)

# LAYOUT PICTURE
picture: $(BUILD)/place/place.def
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) DEF=$(BUILD)/place/place.def IMAGE=$(realpath $(BUILD))/place/place.png \
	  openroad -no_splash -exit -gui flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# GDS
GDS_LEFS = $(KIT)/lef/tech_m7.lef $(KIT)/lef/cells_lvt.lef $(KIT)/lef/cells_rvt.lef $(KIT)/lef/cells_slvt.lef $(KIT)/lef/$(MACRO_MASTER).lef
# The final layout's content. The GDS and the views follow it, not the DEF's date, which the ECO's sign-off holds
# out of make's view so that the release's fill stage is not built under the ECO's folder.
$(BUILD)/final/layout.sha: FORCE $(BUILD)/final/$(DESIGN_NAME).def
	@python3 flow/stamp.py $@ $(BUILD)/final/$(DESIGN_NAME).def $(BUILD)/final/$(DESIGN_NAME).odb $(BUILD)/final/$(DESIGN_NAME).v

$(BUILD)/final/$(DESIGN_NAME).gds: $(BUILD)/final/layout.sha flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/$(DESIGN_NAME).def --top $(DESIGN_NAME) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(KIT)/cells_lvt.gds $(KIT)/cells_rvt.gds $(KIT)/cells_slvt.gds \
	  --black-box $(MACRO_MASTER) --out $@

# CLOCK TREE REPORTS
# One timer session for each mode and corner on the final DEF and the views' SPEF.
corner_tag = $(if $(filter slow,$(1)),SS,FF)
CLOCK_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/clocks/$(mode)_$(corner).tsv))
$(BUILD)/clocks/%.tsv: $(BUILD)/views/views.done flow/clock_report.tcl
	mkdir -p $(@D)
	KIT_DIR=$(KIT) MACRO_MASTER=$(MACRO_MASTER) DEF=$(BUILD)/final/$(DESIGN_NAME).def SPEF=$(BUILD)/views/$(DESIGN_NAME).spef \
	  LIB_FILES="$(call vt_libs,$(ROUTE_VT),$(call corner_tag,$(word 2,$(subst _, ,$*)))) $(KIT)/lib/$(MACRO_MASTER).lib" \
	  SDC_FILE=constraints/$(DESIGN_NAME)_$(word 1,$(subst _, ,$*)).sdc REPORT=$@ \
	  openroad -no_splash -exit flow/clock_report.tcl > $(@:.tsv=.log) 2>&1 || (tail $(@:.tsv=.log); exit 1)

check-clocks: $(CLOCK_REPORTS)
	python3 scripts/check_clock_tree.py --sdc func:$(SDC_FUNC) shift:$(SDC_SHIFT) \
	  --report $(foreach report,$(CLOCK_REPORTS),$(subst _,:,$(basename $(notdir $(report)))):$(report))

# VIEWS READ BACK AT THE TOP
# The hand-off views as chip integration reads them: a top with the block as its only instance, the abstract, the timing
# model of one corner and the views' functional SDC, with propagated clocks and the port budgets counted from the
# registers' mean clock arrival that the views give. Port slack is held against sign-off's, setup at SS and hold at FF.
VIEWS_DIR = $(BUILD)/views
VIEW_NAME := $(LEVEL)
VIEWS_CHECK_DIR = $(BUILD)/views_check/$(VIEW_NAME)
PORT_DRIVER = $(word 3,$(shell grep -m1 '^set_driving_cell' $(SDC_FUNC)))
# A group whose ports start or end no path of sign-off's table is held against a flat session of its own, on
# sign-off's database, parasitics and written constraints of the corner, with the kit's Liberty of that corner.
PORT_FLAT_THREADS := 4
flat_corner = $(firstword $(subst :, ,$(1)))
views-check: $(VIEWS_DIR)/views.done flow/views_check.tcl flow/port_flat.tcl scripts/views_wrapper.py scripts/compare_port_slack.py
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/views_wrapper.py --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --module $(DESIGN_NAME) \
	  --top $(DESIGN_NAME)_top --instance u_$(DESIGN_NAME) --out $(VIEWS_CHECK_DIR)/$(DESIGN_NAME)_top.v
	$(foreach corner,slow:SS fast:FF,\
	  KIT_DIR=$(KIT) MACRO_MASTER=$(MACRO_MASTER) DESIGN_NAME=$(DESIGN_NAME) VIEWS_DIR=$(VIEWS_DIR) \
	  LIB_FILES="$(call vt_libs,$(ROUTE_VT),$(lastword $(subst :, ,$(corner)))) $(KIT)/lib/$(MACRO_MASTER).lib" \
	  VIEW_LIB=$(VIEWS_DIR)/$(VIEW_NAME)_$(firstword $(subst :, ,$(corner))).lib VIEW_SDC=$(VIEWS_DIR)/$(VIEW_NAME)_func.sdc \
	  VIEW_REFERENCE=$(VIEWS_DIR)/$(VIEW_NAME)_$(firstword $(subst :, ,$(corner)))_reference.tsv \
	  WRAPPER=$(VIEWS_CHECK_DIR)/$(DESIGN_NAME)_top.v PORT_DRIVER=$(PORT_DRIVER) \
	  REPORT=$(VIEWS_CHECK_DIR)/ports_$(firstword $(subst :, ,$(corner))).tsv \
	  openroad -no_splash -exit flow/views_check.tcl > $(VIEWS_CHECK_DIR)/$(firstword $(subst :, ,$(corner))).log 2>&1 && \
	  ! grep -E $(PNR_FAILURES) $(VIEWS_CHECK_DIR)/$(firstword $(subst :, ,$(corner))).log &&) true
	$(foreach corner,SS:max FF:min,\
	  (LIB_FILES="$(call vt_libs,$(ROUTE_VT),$(call flat_corner,$(corner))) $(KIT)/lib/$(MACRO_MASTER).lib" \
	  ODB=$(SIGNOFF_OUT)/layout/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$(call flat_corner,$(corner)).spef \
	  SDC_FILE=$(SIGNOFF_OUT)/timing/func/$(call flat_corner,$(corner))/effective.sdc PATH_DELAY=$(lastword $(subst :, ,$(corner))) \
	  REPORT=$(VIEWS_CHECK_DIR)/flat_$(call flat_corner,$(corner)).tsv \
	  openroad -threads $(PORT_FLAT_THREADS) -no_splash -exit flow/port_flat.tcl > $(VIEWS_CHECK_DIR)/flat_$(call flat_corner,$(corner)).log 2>&1 \
	    || (tail -3 $(VIEWS_CHECK_DIR)/flat_$(call flat_corner,$(corner)).log; exit 1)) && \
	  ! grep -E $(PNR_FAILURES) $(VIEWS_CHECK_DIR)/flat_$(call flat_corner,$(corner)).log &&) true
	python3 scripts/compare_port_slack.py --check setup --view $(VIEWS_CHECK_DIR)/ports_slow.tsv --reference $(VIEWS_DIR)/$(VIEW_NAME)_slow_reference.tsv \
	  --signoff $(SIGNOFF_OUT)/timing/func/SS/sta.tsv --async-inputs $(ASYNC_INPUTS) --flat $(VIEWS_CHECK_DIR)/flat_SS.tsv \
	  --ports $(VIEWS_CHECK_DIR)/ports_setup_SS.tsv > $(VIEWS_CHECK_DIR)/setup_SS.txt; setup=$$?; \
	python3 scripts/compare_port_slack.py --check hold --view $(VIEWS_CHECK_DIR)/ports_fast.tsv --reference $(VIEWS_DIR)/$(VIEW_NAME)_fast_reference.tsv \
	  --signoff $(SIGNOFF_OUT)/timing/func/FF/sta.tsv --async-inputs $(ASYNC_INPUTS) --flat $(VIEWS_CHECK_DIR)/flat_FF.tsv \
	  --ports $(VIEWS_CHECK_DIR)/ports_hold_FF.tsv > $(VIEWS_CHECK_DIR)/hold_FF.txt; hold=$$?; \
	cat $(VIEWS_CHECK_DIR)/setup_SS.txt $(VIEWS_CHECK_DIR)/hold_FF.txt; [ $$setup -eq 0 ] && [ $$hold -eq 0 ]

# SIGN-OFF
# The command runs first; the project's own checks run after it whatever its verdict, and each miss fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_OUT := build/signoff/$(if $(LEVEL_CONFIG),$(LEVEL),full)
SIGNOFF_ARGS :=
signoff:
	python3 scripts/run_steps.py "release=$(MAKE) signoff-one" "release_1g=$(MAKE) signoff-1g" $(if $(ECO_NAME),"$(ECO_NAME)=$(MAKE) signoff-eco") \
	  "wide=$(MAKE) signoff-one LEVEL=sbec_wide"

# The 1 GHz grade judges the same layout with its own limits, runs its extra bench on the netlist at its own period
# and reads its own views back. The project's other checks are the same for both grades, and the clock trees are held
# to the 1 GHz period, the tighter of the two.
signoff-1g: $(BUILD)/views/views.done
	STEP_LOG_DIR=$(SIGNOFF_OUT)_1g_steps python3 scripts/run_steps.py \
	  "signoff=signoff run $(SIGNOFF_CONFIG_1G) --out $(SIGNOFF_OUT)_1g $(SIGNOFF_ARGS)" \
	  "netlist_extra=$(MAKE) netlist-extra SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_1G) NETLIST_SIM_DIR=build/tb/netlist_1g NETLIST_EXTRA_JOBS=4" \
	  "views_check=$(MAKE) views-check VIEW_NAME=$(DESIGN_NAME)_1g SIGNOFF_OUT=$(SIGNOFF_OUT)_1g"

# One database's sign-off and own checks; an ECO's runs on its own database, configuration and folder.
signoff-eco: $(ECO)/final/$(DESIGN_NAME).def
	$(MAKE) BUILD=$(ECO) SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=build/signoff/$(ECO_NAME) SPARES_STEP=$(ECO_SPARES_STEP) \
	  -o $(ECO)/final/$(DESIGN_NAME).def signoff-one

# The spare distribution holds on the release and on each ECO's layout. The ECO's check reads its DEF directly,
# since a make of the final stage under the ECO's folder would rebuild it from the release's RTL.
SPARES_STEP = "spares=$(MAKE) check-spares STAGE=final"
ECO_SPARES_STEP = '"spares=python3 scripts/check_spares.py --config $(FLOW_CONFIG) --def $(ECO)/final/$(DESIGN_NAME).def --sdc $(SDC_FUNC) --lef $(SPARE_CHECK_LEFS)"'

# Each database's step logs stay beside its sign-off folder, which the command empties.
signoff-one: $(BUILD)/views/views.done
	STEP_LOG_DIR=$(SIGNOFF_OUT)_steps python3 scripts/run_steps.py \
	  "signoff=signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)" \
	  "clock_trees=$(MAKE) check-clocks" \
	  "vt_share=python3 scripts/check_vt_share.py --def $(BUILD)/final/$(DESIGN_NAME).def --max-pct $(SLVT_MAX_PCT)" \
	  "straps=$(PYTHON_EXE) scripts/check_straps.py --def $(BUILD)/final/$(DESIGN_NAME).def --gds $(BUILD)/final/$(DESIGN_NAME).gds \
	    --tech-lef $(KIT)/lef/tech_m7.lef --max-pct $(PDN_STRAP_SHARE)" \
	  "scan_sim=$(MAKE) scan-sim" \
	  "reset_sim=$(MAKE) reset-sim" \
	  "netlist_extra=$(MAKE) netlist-extra NETLIST_EXTRA_JOBS=4" \
	  "views_check=$(MAKE) views-check" \
	  "floorplan=$(MAKE) check-floorplan" \
	  $(SPARES_STEP)

# CLOCK POWER
# The workload's clock power by part at TT, from a sign-off run's layout, parasitics, port loads and activity.
# The SRAM's view is the one sign-off's power run read. The kit's view times rd_out from the clock edge like a
# register output, so the timer would drop the workload's activity on it.
CLOCK_POWER_DIR = $(BUILD)/clock_power
CLOCK_POWER_THREADS := 4
CLOCK_POWER_ACTIVITY = $(SIGNOFF_OUT)/activity/activity.tcl
clock-power: $(KIT)/kit.done flow/clock_power.tcl scripts/clock_power.py
	rm -rf $(CLOCK_POWER_DIR)
	mkdir -p $(CLOCK_POWER_DIR)
	LIB_FILES="$(call vt_libs,$(ROUTE_VT),TT) $(SIGNOFF_OUT)/power/macro0.lib" ODB=$(SIGNOFF_OUT)/layout/final.odb \
	  SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef PORTS_SDC=$(SIGNOFF_OUT)/power/ports.sdc ACTIVITY=$(CLOCK_POWER_ACTIVITY) \
	  OUT_DIR=$(CLOCK_POWER_DIR) openroad -threads $(CLOCK_POWER_THREADS) -no_splash -exit flow/clock_power.tcl \
	  > $(CLOCK_POWER_DIR)/timer.log 2>&1 || (tail -3 $(CLOCK_POWER_DIR)/timer.log; exit 1)
	python3 scripts/clock_power.py --tables $(CLOCK_POWER_DIR) --signoff $(SIGNOFF_OUT) > $(CLOCK_POWER_DIR)/report.txt
	cat $(CLOCK_POWER_DIR)/report.txt

# UNITS AND WIRE AT A STAGE
# Each unit's spread and the store read wires, on the database of STAGE (place, cts, route or final).
STAGE := place
STAGE_DEF = $(if $(filter final,$(STAGE)),$(BUILD)/final/$(DESIGN_NAME).def,$(BUILD)/$(STAGE)/$(STAGE).def)
unit-report: $(STAGE_DEF) flow/unit_stats.tcl flow/unit_report.tcl
	KIT_DIR=$(KIT) MACRO_MASTER=$(MACRO_MASTER) DEF=$(STAGE_DEF) openroad -no_splash -exit flow/unit_stats.tcl > $(BUILD)/$(STAGE)/units.log 2>&1 \
	  || (tail $(BUILD)/$(STAGE)/units.log; exit 1)
	grep -E '^(UNIT|WIRE)' $(BUILD)/$(STAGE)/units.log | tee $(BUILD)/$(STAGE)/units.rpt

# FAILING PATHS BY CLASS
# Setup paths under PATH_SLACK ps at the slow corner of SPEED_GRADE, on the database of STAGE, grouped by the
# registers that they start and end at. Placement and the tree use placement estimates, the final layout the views' SPEF.
PATH_SLACK := 0
PATH_DIR = $(BUILD)/paths
path-classes: $(STAGE_DEF) flow/path_report.tcl scripts/path_classes.py
	mkdir -p $(PATH_DIR)
	KIT_DIR=$(KIT) MACRO_MASTER=$(MACRO_MASTER) LIB_FILES="$(ROUTE_LIBS)" SDC_FILE=$(SDC_FUNC) OUT_DIR=$(PATH_DIR) \
	  IN_DB=$(if $(filter final,$(STAGE)),$(BUILD)/final/$(DESIGN_NAME).odb,$(BUILD)/$(STAGE)/$(STAGE).odb) \
	  SPEF=$(if $(filter final,$(STAGE)),$(BUILD)/views/$(DESIGN_NAME).spef) CLOCKS_BUILT=$(if $(filter place,$(STAGE)),0,1) \
	  PATH_TAG=$(STAGE)_$(SPEED_GRADE) PATH_SLACK=$(PATH_SLACK) \
	  $(PNR) -log $(PATH_DIR)/$(STAGE)_$(SPEED_GRADE).log flow/path_report.tcl > /dev/null
	grep '^PATHS' $(PATH_DIR)/$(STAGE)_$(SPEED_GRADE).log
	python3 scripts/path_classes.py $(PATH_DIR)/paths_$(STAGE)_$(SPEED_GRADE).rpt --paths $(PATH_DIR)/$(STAGE)_$(SPEED_GRADE).tsv \
	  | tee $(PATH_DIR)/classes_$(STAGE)_$(SPEED_GRADE).tsv

# SPARE CELLS CHECK
# The spares of the DEF of STAGE (place by default, final for the routed one), then the bad case, which must fail.
SPARE_CHECK_LEFS = $(KIT)/lef/tech_m7.lef $(KIT)/lef/cells_lvt.lef $(KIT)/lef/cells_rvt.lef $(KIT)/lef/cells_slvt.lef $(KIT)/lef/$(MACRO_MASTER).lef
check-spares: $(STAGE_DEF) scripts/check_spares.py
	python3 scripts/check_spares.py --config $(FLOW_CONFIG) --def $(STAGE_DEF) --sdc $(SDC_FUNC) --lef $(SPARE_CHECK_LEFS)
	python3 scripts/check_spares.py --config tests/cases/spares/config.mk --def tests/cases/spares/placed.def --sdc $(SDC_FUNC) \
	  --lef $(SPARE_CHECK_LEFS) --expect-failures tests/cases/spares/expected.txt

# PLACEMENT PICTURE BY UNIT
picture-units: $(BUILD)/final/$(DESIGN_NAME).def
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) DEF=$(BUILD)/final/$(DESIGN_NAME).def IMAGE=$(realpath $(BUILD))/final/units.png \
	  openroad -no_splash -exit -gui flow/picture_units.tcl > $(BUILD)/final/picture_units.log 2>&1
	grep '^UNIT' $(BUILD)/final/picture_units.log
	cp $(BUILD)/final/units.png doc/images/$(LEVEL)_units.png

# ROUTED LAYOUT PICTURE
picture-route: $(BUILD)/route/route.def
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) DEF=$(BUILD)/route/route.def IMAGE=$(realpath $(BUILD))/route/route.png \
	  openroad -no_splash -exit -gui flow/picture.tcl > $(BUILD)/route/picture.log 2>&1
	cp $(BUILD)/route/route.png doc/images/$(LEVEL)_routed.png

# METAL-ONLY CHANGE
# The frozen release's database, patched by a script; its RTL and test changes are patches applied to a copy.
ECO_PATCHES = $(wildcard eco/$(ECO_NAME)_rtl.patch eco/$(ECO_NAME)_tests.patch)
ECO_CONFIG = signoff/$(DESIGN_NAME)_$(ECO_NAME).toml

$(ECO)/source.sha: FORCE
	@test -n "$(ECO_NAME)" || { echo "name the change: ECO_NAME=..."; exit 1; }
	@test -f eco/$(ECO_NAME)_rtl.patch || { echo "no patch eco/$(ECO_NAME)_rtl.patch"; exit 1; }
	@python3 flow/stamp.py $@ scripts/eco_source.py $(ECO_PATCHES) $(shell git ls-files rtl tb tests sim design.json 2>/dev/null || find rtl tb tests sim design.json -type f)

$(ECO)/design.json: $(ECO)/source.sha
	python3 scripts/eco_source.py --out $(ECO)/src $(ECO_PATCHES)

eco-source: $(ECO)/design.json
eco-synth: $(ECO)/synth/synth.v
eco-map: $(ECO)/map/edits.tcl
eco-layout: $(ECO)/final/$(DESIGN_NAME).def
	$(MAKE) BUILD=$(ECO) -o $(ECO)/final/$(DESIGN_NAME).def $(ECO)/final/$(DESIGN_NAME).gds

# TIMING OF THE NEW PATHS
# The worst setup and hold paths through the cells that the ECO took, at SS and FF, on its final database.
eco-paths: $(ECO)/final/$(DESIGN_NAME).def
	python3 -c 'import json; print("\n".join(v["cell"] for v in json.load(open("$(ECO)/map/report.json"))["chosen"].values()))' > $(ECO)/map/cells.txt
	python3 -c 'import json; print("\n".join(c for b in json.load(open("$(ECO)/map/report.json"))["buffers"] for c in b["buffer"].split()))' >> $(ECO)/map/cells.txt
	python3 -c 'import json; print("\n".join(sorted({e[0] for e in json.load(open("$(ECO)/map/report.json"))["edits"]})))' >> $(ECO)/map/cells.txt
	$(corner_env) IN_DB=$(ECO)/final/$(DESIGN_NAME).odb SPEF=$(ECO)/final/$(DESIGN_NAME).spef ECO_CELLS=$(ECO)/map/cells.txt \
	  $(PNR) -log $(ECO)/final/paths.log flow/eco_paths.tcl > /dev/null
	! grep -E $(PNR_FAILURES) $(ECO)/final/paths.log
	grep -A9 -E '^(ECO PATHS|ECO ENDPOINTS|min_delay|max_delay)' $(ECO)/final/paths.log | grep -v '^--' | head -60

# CHANGE ONTO SPARE CELLS
# The resynthesized netlist against the routed one; new logic on spare cells and freed flops, edits by pin.
ECO_MAP_ARGS = --macros $(MACRO_MASTER) --physical-masters $(TAP_CELL_NAME) $(FILL_CELLS) \
  --spare-masters $(SPARE_MASTERS) --spare-flop $(SPARE_FLOP) --inverter $(SPARE_INVERTER) --buffer $(SPARE_BUFFER) \
  --tie-high $(SPARE_TIE_HIGH) --tie-low $(SPARE_TIE_LOW) --programmable '$(ECO_PROGRAMMABLE)' --reuse-freed --prefix $(ECO_NAME)
$(ECO)/map/edits.tcl: $(ECO)/synth/synth.v $(ECO_BASE)/final/$(DESIGN_NAME).def scripts/eco_map.py
	mkdir -p $(ECO)/map
	python3 scripts/eco_map.py --routed $(ECO_BASE)/final/$(DESIGN_NAME).v --resynthesized $(ECO)/synth/synth.v \
	  --placed-def $(ECO_BASE)/final/$(DESIGN_NAME).def --liberty $(SYNTH_LIBS) $(call vt_libs,SLVT,SS) $(KIT)/lib/$(MACRO_MASTER).lib \
	  $(ECO_MAP_ARGS) --tcl $@.new --report $(ECO)/map/report.json --netlist-out $(ECO)/map/$(DESIGN_NAME).v > $(ECO)/map/map.log 2>&1 \
	  || (tail -30 $(ECO)/map/map.log; exit 1)
	grep -E '^(BIT|FIX|USE|PORT|BUFFER|ECO MAP)' $(ECO)/map/map.log
	mv $@.new $@
