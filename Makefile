# eis_warp: synthesis, floorplan and placement, and the checks that CI runs on them.
# A stage runs again when the content of its inputs changes (flow/stamp.py), not their dates.

TOP := eis_warp
DESIGN ?= design.json
BUILD ?= build/eis_warp
WEIGHT_BITS ?= 8
THREADS ?= 8

# Kit views: slow corner, LVT with SLVT, and the SRAM macros
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
VT_TAGS := LVT SLVT
LIB_FILES := $(foreach vt,$(VT_TAGS),$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_64x256.lib
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
SC_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_64x256.lef
export PLATFORM_DIR LIB_FILES TECH_LEF SC_LEFS MACRO_LEFS

RTL_FILES = $(shell python3 -c "import json,sys; d=json.load(open('$(DESIGN)')); print(' '.join(d['files']))")
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
LAYOUT_SETTINGS := flow/settings.tcl flow/libraries.tcl
STAMP := python3 flow/stamp.py

include tools/tools.mk
-include formal/model.mk

.PHONY: all synth soc-rules floorplan place picture check-floorplan check-floorplan-bad equivalence early ci-flow check-tools \
    cases cts route final clean

all: place

# Synthesis, at the real clock with the flops that the scan swap needs
synth:
	@$(STAMP) $(BUILD)/stamps/synth.stamp --log $(BUILD)/logs/synth.log \
	    --inputs $(DESIGN) $(RTL_FILES) constraints/func.sdc flow/settings.tcl $(SYNTH_FILES) \
	    --outputs $(BUILD)/synth/synth.v --text "$(WEIGHT_BITS) $(LIB_FILES)" -- '$(call synthesize,$(BUILD)/synth)'
	@python3 flow/cell_counts.py --netlist $(BUILD)/synth/synth.v --lef $(SC_LEFS) $(MACRO_LEFS) --output $(BUILD)/synth/counts.txt

# SoC rules: the padded cells, counted from the kit's LEF
soc-rules:
	@$(STAMP) $(BUILD)/stamps/soc_rules.stamp --inputs flow/soc_rules.py $(SC_LEFS) \
	    --outputs $(BUILD)/soc_rules/padded_masters.tcl -- \
	    python3 flow/soc_rules.py --lef $(SC_LEFS) --liberty $(LIB_FILES) --output $(BUILD)/soc_rules/padded_masters.tcl

# Floorplan: die, macros, pins, taps, reserved tracks, power grid and scan flops
floorplan: synth soc-rules
	@NETLIST=$(BUILD)/synth/synth.v OUT_DB=$(BUILD)/floorplan.odb OUT_DEF=$(BUILD)/floorplan.def \
	PADDED_MASTERS=$(BUILD)/soc_rules/padded_masters.tcl \
	$(STAMP) $(BUILD)/stamps/floorplan.stamp --log $(BUILD)/logs/floorplan.log \
	    --inputs $(BUILD)/synth/synth.v $(BUILD)/soc_rules/padded_masters.tcl flow/floorplan.tcl flow/pins.tcl \
	    flow/pin_order.txt flow/soc_rules.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT_SETTINGS) constraints/func.sdc \
	    $(LAYOUT_FILES) --outputs $(BUILD)/floorplan.odb $(BUILD)/floorplan.def \
	    -- '$(call layout,flow/floorplan.tcl,power_grid)'

# Placement: global placement, scan stitching, repair, legalization, timing at the slow corner
place: floorplan
	@IN_DB=$(BUILD)/floorplan.odb OUT_DB=$(BUILD)/place.odb OUT_DEF=$(BUILD)/place.def OUT_NETLIST=$(BUILD)/place.v \
	PADDED_MASTERS=$(BUILD)/soc_rules/padded_masters.tcl \
	$(STAMP) $(BUILD)/stamps/place.stamp --log $(BUILD)/logs/place.log \
	    --inputs $(BUILD)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/padding.tcl $(LAYOUT_SETTINGS) \
	    constraints/func.sdc $(LAYOUT_FILES) \
	    --outputs $(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v \
	    -- '$(call layout,flow/place.tcl,placement power_grid clocked timed)'
	@grep -E "^(worst slack|tns) " $(BUILD)/logs/place.log
	@python3 flow/cell_counts.py --netlist $(BUILD)/place.v --lef $(SC_LEFS) $(MACRO_LEFS) --output $(BUILD)/place_counts.txt

picture: place
	@IN_DEF=$(BUILD)/place.def OUT_PNG=$(BUILD)/place.png \
	$(STAMP) $(BUILD)/stamps/picture.stamp --log $(BUILD)/logs/picture.log \
	    --inputs $(BUILD)/place.def flow/picture.tcl --outputs $(BUILD)/place.png -- '$(call draw,flow/picture.tcl)'
	@echo "picture: $(BUILD)/place.png"

# The placed design held to the floorplan and scan targets
check-floorplan: place
	python3 flow/check_floorplan.py --def $(BUILD)/place.def --floorplan-def $(BUILD)/floorplan.def \
	    --settings flow/settings.tcl --pin-order flow/pin_order.txt --padded $(BUILD)/soc_rules/padded_masters.tcl \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# The same check on a floorplan that breaks its rules must fail
check-floorplan-bad: soc-rules
	@if python3 flow/check_floorplan.py --def tests/cases/floorplan_bad/place.def \
	    --settings tests/cases/floorplan_bad/settings.tcl --pin-order flow/pin_order.txt \
	    --padded $(BUILD)/soc_rules/padded_masters.tcl --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS); then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else echo "check-floorplan-bad: the check failed the bad floorplan, as it must"; fi

# The last netlist of the flow against the RTL
equivalence: place
	@mkdir -p $(BUILD)/equivalence
	@$(STAMP) $(BUILD)/stamps/equivalence.stamp --log $(BUILD)/logs/equivalence.log \
	    --inputs $(DESIGN) $(RTL_FILES) $(BUILD)/place.v $(BUILD)/synth/stages $(EQUIVALENCE_FILES) --text "$(WEIGHT_BITS)" \
	    -- '$(call reference,$(BUILD)/equivalence) && $(call equivalence,$(BUILD)/equivalence,$(BUILD)/place.v)'

# Constraints and taps of the placed design, by the sign-off command
early: place
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.def

ci-flow: synth floorplan place equivalence early check-floorplan check-floorplan-bad

cases:
	python3 model/gen_cases.py

cts route final:
	@echo "$@: this stage has no script yet"; exit 1

clean:
	rm -rf $(BUILD)
