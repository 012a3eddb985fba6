include flow/config.mk

BUILD := build/$(DESIGN_NAME)
KIT := build/kit
THREADS := 6
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
DESIGN_JSON := design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FUNC := constraints/$(DESIGN_NAME)_func.sdc
SDC_SHIFT := constraints/$(DESIGN_NAME)_shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml

vt_libs = $(foreach vt,$(1),$(wildcard $(KIT)/lib/asap7sc7p5t_*_$(vt)_$(2)_nldm_*.lib))
SYNTH_LIBS = $(call vt_libs,$(SYNTH_VT),SS)
ROUTE_LIBS = $(call vt_libs,$(ROUTE_VT),SS) $(KIT)/lib/$(MACRO_MASTER).lib

.PHONY: all kit synth floorplan pdn place check-floorplan early equivalence ci clean-flow picture
all: place

include tools/flow.mk
-include tools/sim.mk

# STAGES
kit: $(KIT)/kit.done
synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.def
pdn: $(BUILD)/pdn/pdn.def
place: $(BUILD)/place/place.def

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
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(BUILD)/floorplan/floorplan.def --placed $(BUILD)/place/place.def \
	  --lef $(KIT)/lef/tech_m7.lef $(KIT)/lef/cells_lvt.lef $(KIT)/lef/cells_rvt.lef $(KIT)/lef/cells_slvt.lef $(KIT)/lef/$(MACRO_MASTER).lef
	python3 scripts/check_floorplan.py --config tests/cases/floorplan/config.mk \
	  --floorplan tests/cases/floorplan/floorplan.def --placed tests/cases/floorplan/placed.def \
	  --lef $(KIT)/lef/tech_m7.lef $(KIT)/lef/cells_lvt.lef $(KIT)/lef/cells_rvt.lef $(KIT)/lef/cells_slvt.lef $(KIT)/lef/$(MACRO_MASTER).lef \
	  --expect-failures tests/cases/floorplan/expected.txt

# SIGN-OFF BEFORE ROUTING
early: $(BUILD)/place/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/place.def

# CONTINUOUS INTEGRATION
ci:
	python3 scripts/run_steps.py \
	  "signoff_bench=signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants" \
	  "flow=$(MAKE) place" \
	  "equivalence=$(MAKE) equivalence" \
	  "signoff_early=$(MAKE) early" \
	  "floorplan_check=$(MAKE) check-floorplan" \
	  "model_tests=python3 -m unittest discover -s model/tests"

clean-flow:
	rm -rf $(BUILD) $(KIT)

# LAYOUT PICTURE
picture: $(BUILD)/place/place.def
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) DEF=$(BUILD)/place/place.def IMAGE=$(realpath $(BUILD))/place/place.png \
	  openroad -no_splash -exit -gui flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	cp $(BUILD)/place/place.png doc/images/sbec_placed.png
