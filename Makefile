# eis_warp: synthesis to GDS, the sign-off run, and the checks that CI runs on them.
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

# Fast corner for hold, from the clock tree on. The macros have one typical view, which the fast corner
# reads as a run-time copy under its own library name, since a session takes each library name once.
MACRO_NAMES := fakeram_256x64 fakeram7_64x256
FAST_MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(BUILD)/kit/$(name)_fast.lib)
FAST_LIB_FILES := $(foreach vt,$(VT_TAGS),$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
    $(FAST_MACRO_LIBS)
export FAST_LIB_FILES

RTL_FILES = $(shell python3 -c "import json,sys; d=json.load(open('$(DESIGN)')); print(' '.join(d['files']))")
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
LAYOUT_SETTINGS := flow/settings.tcl flow/libraries.tcl
LATE_SETTINGS := flow/settings.tcl flow/backend_settings.tcl flow/corners.tcl flow/reports.tcl
STAMP := python3 flow/stamp.py

include tools/tools.mk
-include flow/checks.mk
-include flow/baseline.mk
-include flow/release_compare.mk
-include flow/unit_benches.mk
-include flow/ring_clock.mk
-include flow/spares.mk
-include formal/model.mk

.PHONY: all synth soc-rules floorplan place picture picture-final picture-units worst-paths check-floorplan check-floorplan-final check-floorplan-bad \
    equivalence equivalence-final equivalence-final-bad leakage slack-compare early ci-flow check-tools cases cts route final gds views signoff signoff-run \
    trace-workload bench-queue bench-queue-bad clean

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
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
floorplan: synth soc-rules
	@NETLIST=$(BUILD)/synth/synth.v OUT_DB=$(BUILD)/floorplan.odb OUT_DEF=$(BUILD)/floorplan.def \
	PADDED_MASTERS=$(BUILD)/soc_rules/padded_masters.tcl \
	$(STAMP) $(BUILD)/stamps/floorplan.stamp --log $(BUILD)/logs/floorplan.log \
	    --inputs $(BUILD)/synth/synth.v $(BUILD)/soc_rules/padded_masters.tcl $(FLOORPLAN_SCRIPT) flow/pins.tcl \
	    flow/pin_order.txt flow/soc_rules.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT_SETTINGS) constraints/func.sdc \
	    $(LAYOUT_FILES) --outputs $(BUILD)/floorplan.odb $(BUILD)/floorplan.def \
	    -- '$(call layout,$(FLOORPLAN_SCRIPT),power_grid)'

# Placement: global placement, scan stitching, repair, legalization, timing at the slow corner
place: floorplan
	@IN_DB=$(BUILD)/floorplan.odb OUT_DB=$(BUILD)/place.odb OUT_DEF=$(BUILD)/place.def OUT_NETLIST=$(BUILD)/place.v \
	PADDED_MASTERS=$(BUILD)/soc_rules/padded_masters.tcl \
	$(STAMP) $(BUILD)/stamps/place.stamp --log $(BUILD)/logs/place.log \
	    --inputs $(BUILD)/floorplan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/padding.tcl $(LAYOUT_SETTINGS) \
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

# The routed design, wires up to M7: this build's, or a release's from its build folder, which is drawn as it
# stands (make picture-final FINAL_BUILD=FOLDER FINAL_NAME=final_2_0 writes $(BUILD)/final_2_0.png)
FINAL_BUILD ?= $(BUILD)
FINAL_OWN := $(filter $(abspath $(BUILD)),$(abspath $(FINAL_BUILD)))
FINAL_NAME ?= $(if $(FINAL_OWN),final,final_$(notdir $(abspath $(FINAL_BUILD))))
FINAL_PNG := $(BUILD)/$(FINAL_NAME).png
picture-final: $(if $(FINAL_OWN),gds)
	@test -f $(FINAL_BUILD)/final.def || { echo "picture-final: no final.def in $(FINAL_BUILD)"; exit 1; }
	@IN_DEF=$(FINAL_BUILD)/final.def OUT_PNG=$(FINAL_PNG) \
	$(STAMP) $(BUILD)/stamps/picture_$(FINAL_NAME).stamp --log $(BUILD)/logs/picture_$(FINAL_NAME).log \
	    --inputs $(FINAL_BUILD)/final.def flow/picture_final.tcl --outputs $(FINAL_PNG) -- '$(call draw,flow/picture_final.tcl)'
	@echo "picture: $(FINAL_PNG)"

# A final layout with every standard cell coloured by its RTL unit, and the nets between the units: this build's,
# or a release's from its build folder (make picture-units UNITS_BUILD=FOLDER UNITS_TITLE="Final layout of release 1.2"),
# which is drawn as it stands. OpenROAD's pictures take no colour per instance, so KLayout's Python module draws it.
PYTHON_EXE ?= python3
UNITS_BUILD ?= $(BUILD)
UNITS_OWN := $(filter $(abspath $(BUILD)),$(abspath $(UNITS_BUILD)))
UNITS_NAME := $(if $(UNITS_OWN),units,units_$(notdir $(abspath $(UNITS_BUILD))))
UNITS_OUT := $(BUILD)/$(UNITS_NAME)
UNITS_TITLE ?= $(if $(UNITS_OWN),Final layout,Final layout of $(abspath $(UNITS_BUILD)))
picture-units: $(if $(UNITS_OWN),final)
	@test -f $(UNITS_BUILD)/final.def || { echo "picture-units: no final.def in $(UNITS_BUILD)"; exit 1; }
	@$(STAMP) $(BUILD)/stamps/picture_$(UNITS_NAME).stamp --log $(BUILD)/logs/picture_$(UNITS_NAME).log \
	    --inputs $(UNITS_BUILD)/final.def flow/picture_units.py $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	    --text "$(UNITS_TITLE)" --outputs $(UNITS_OUT).png $(UNITS_OUT).txt \
	    -- $(PYTHON_EXE) flow/picture_units.py --def $(UNITS_BUILD)/final.def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	    --title '"$(UNITS_TITLE)"' --output $(UNITS_OUT).png --report $(UNITS_OUT).txt
	@echo "picture: $(UNITS_OUT).png"

# The placed design held to the floorplan and scan targets
check-floorplan: place
	python3 flow/check_floorplan.py --def $(BUILD)/place.def --floorplan-def $(BUILD)/floorplan.def \
	    --settings flow/settings.tcl --pin-order flow/pin_order.txt --padded $(BUILD)/soc_rules/padded_masters.tcl \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --frozen-outline $(FROZEN_OUTLINE) --pending signoff/pending

# The same rules on the final layout, whose scan chains the tree stage has stitched again
check-floorplan-final: final
	python3 flow/check_floorplan.py --def $(BUILD)/final.def --floorplan-def $(BUILD)/floorplan.def \
	    --settings flow/settings.tcl --pin-order flow/pin_order.txt --padded $(BUILD)/soc_rules/padded_masters.tcl \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --frozen-outline $(FROZEN_OUTLINE) --pending signoff/pending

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

# The final netlist against the RTL, and a copy with frame_done inverted that the proof must fail
equivalence-final: final
	@mkdir -p $(BUILD)/equivalence_final
	@$(STAMP) $(BUILD)/stamps/equivalence_final.stamp --log $(BUILD)/logs/equivalence_final.log \
	    --inputs $(DESIGN) $(RTL_FILES) $(BUILD)/final.v $(BUILD)/synth/stages $(EQUIVALENCE_FILES) --text "$(WEIGHT_BITS)" \
	    -- '$(call reference,$(BUILD)/equivalence_final) && $(call equivalence,$(BUILD)/equivalence_final,$(BUILD)/final.v)'
	@tail -1 $(BUILD)/logs/equivalence_final.log

EQUIVALENCE_BAD := $(BUILD)/equivalence_final_bad
equivalence-final-bad: equivalence-final
	@mkdir -p $(EQUIVALENCE_BAD)
	python3 flow/invert_port_driver.py --netlist $(BUILD)/final.v --port frame_done --output $(EQUIVALENCE_BAD)/final.v \
	    --lef $(SC_LEFS)
	cp $(BUILD)/equivalence_final/ref.v* $(BUILD)/equivalence_final/findings.txt $(EQUIVALENCE_BAD)/
	@if $(call equivalence,$(EQUIVALENCE_BAD),$(EQUIVALENCE_BAD)/final.v) >$(abspath $(EQUIVALENCE_BAD))/run.log 2>&1; then \
	    echo "$@: the proof passed a changed netlist"; exit 1; fi
	@$(call equivalence_differs,$(EQUIVALENCE_BAD)/run.log) || { tail -3 $(EQUIVALENCE_BAD)/run.log; \
	    echo "$@: the proof failed without finding the difference"; exit 1; }
	@echo "$@: the proof found the inverted port, as it must"

# Constraints and taps of the placed design, by the sign-off command
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

ci-flow: synth floorplan place equivalence early check-floorplan check-floorplan-bad

cases:
	python3 model/gen_cases.py

# Pin table of the integration notes, from the LEF abstract
.PHONY: pin-table
pin-table:
	PYTHONPATH=flow python3 flow/pin_table.py --lef $(BUILD)/views/$(TOP).lef --pin-order flow/pin_order.txt --output doc/pin_table.rst

# Run-time copies of the macros' views for the fast corner
$(BUILD)/kit/%_fast.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(dir $@)
	sed '1s/^library($*)/library($*_fast)/' $< >$@

# Clock trees, then setup repair at the slow corner and hold repair at both
cts: place $(FAST_MACRO_LIBS)
	@IN_DB=$(BUILD)/place.odb OUT_DB=$(BUILD)/cts.odb OUT_DEF=$(BUILD)/cts.def \
	PADDED_MASTERS=$(BUILD)/soc_rules/padded_masters.tcl \
	$(STAMP) $(BUILD)/stamps/cts.stamp --log $(BUILD)/logs/cts.log \
	    --inputs $(BUILD)/place.odb flow/cts.tcl flow/clock_nets.tcl flow/scan_order.tcl flow/padding.tcl $(LATE_SETTINGS) constraints/func.sdc \
	    $(FAST_MACRO_LIBS) $(LAYOUT_FILES) --text "$(LIB_FILES) $(FAST_LIB_FILES)" \
	    --outputs $(BUILD)/cts.odb $(BUILD)/cts.def \
	    -- '$(call layout_corners,flow/cts.tcl,placement power_grid clocked timed)'
	@grep -E "^cts " $(BUILD)/logs/cts.log

# Global and detailed routes, with repairs between them
route: cts
	@IN_DB=$(BUILD)/cts.odb OUT_DB=$(BUILD)/route.odb OUT_DEF=$(BUILD)/route.def OUT_DIR=$(BUILD)/route \
	PADDED_MASTERS=$(BUILD)/soc_rules/padded_masters.tcl \
	$(STAMP) $(BUILD)/stamps/route.stamp --log $(BUILD)/logs/route.log \
	    --inputs $(BUILD)/cts.odb flow/route.tcl flow/clock_nets.tcl flow/padding.tcl $(LATE_SETTINGS) constraints/func.sdc \
	    $(FAST_MACRO_LIBS) $(LAYOUT_FILES) --text "$(LIB_FILES) $(FAST_LIB_FILES)" \
	    --outputs $(BUILD)/route.odb $(BUILD)/route.def \
	    -- 'mkdir -p $(BUILD)/route && $(call layout_corners,flow/route.tcl,placement power_grid routed)'
	@grep -E "^(global_route|repaired) |^route: " $(BUILD)/logs/route.log

# Fill, the final database, and timing on extracted parasitics
final: route
	@IN_DB=$(BUILD)/route.odb OUT_DB=$(BUILD)/final.odb OUT_DEF=$(BUILD)/final.def OUT_NETLIST=$(BUILD)/final.v \
	OUT_SPEF=$(BUILD)/final.spef OUT_DRC=$(BUILD)/final_drc.rpt \
	$(STAMP) $(BUILD)/stamps/final.stamp --log $(BUILD)/logs/final.log \
	    --inputs $(BUILD)/route.odb flow/finish.tcl $(LATE_SETTINGS) constraints/func.sdc \
	    $(FAST_MACRO_LIBS) $(LAYOUT_FILES) --text "$(LIB_FILES) $(FAST_LIB_FILES)" \
	    --outputs $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef \
	    -- '$(call layout_corners,flow/finish.tcl,placement power_grid routed clocked timed)'
	@grep -E "^final |check_drc: " $(BUILD)/logs/final.log

# Worst paths of the final database: func setup at SS and hold at FF, the same in shift. Each corner and
# mode has a session of its own, and a second one that times the same paths on ideal wires. The func sessions
# also give the slack around the worst setup paths' registers, which bounds a change of their clocks.
WORST_PATHS := $(BUILD)/worst_paths
WORST_SESSIONS := func_ss_max_10 func_ff_min_10 shift_ss_max_1 shift_ff_min_1
WORST_UNITS := u_ring_node u_cfg_regs u_frame_ctrl u_matrix_table u_row_setup u_coord_gen u_line_cache.u_window_addr \
    u_line_cache.u_replay_buffer u_line_cache u_fill_unit u_resampler u_out_pack
session_field = $(word $(2),$(subst _, ,$(1)))
worst_inputs = UNITS="$(WORST_UNITS)" CORNER=$(call session_field,$(1),2) MODE_SDC=constraints/$(call session_field,$(1),1).sdc \
    CHECK=$(call session_field,$(1),3) PATH_COUNT=$(call session_field,$(1),4) OUT_DIR=$(WORST_PATHS)/$(1) IN_DB=$(BUILD)/final.odb \
    $(if $(filter func,$(call session_field,$(1),1)),SKEW_ROOM=$(WORST_PATHS)/skew_room.txt)
worst_session = mkdir -p $(WORST_PATHS)/$(1) && \
    $(call worst_inputs,$(1)) IN_SPEF=$(BUILD)/final.spef $(call layout_corners,flow/worst_paths.tcl,) && \
    $(call worst_inputs,$(1)) IDEAL_PATHS=$(WORST_PATHS)/$(1)/pairs.txt $(call layout_estimates,flow/worst_paths.tcl,)
worst_title = $(call session_field,$(1),1) mode, $(if $(filter max,$(call session_field,$(1),3)),setup,hold) \
    at $(call session_field,$(1),2)
worst-paths: final $(FAST_MACRO_LIBS)
	@$(STAMP) $(BUILD)/stamps/worst_paths.stamp --log $(BUILD)/logs/worst_paths.log \
	    --inputs $(BUILD)/final.odb $(BUILD)/final.spef flow/worst_paths.tcl flow/worst_paths.py flow/backend_settings.tcl \
	    $(CONSTRAINTS) $(FAST_MACRO_LIBS) $(LAYOUT_FILES) --text "$(LIB_FILES) $(FAST_LIB_FILES)" \
	    --outputs $(BUILD)/worst_paths.rpt \
	    -- 'rm -rf $(WORST_PATHS) && $(foreach session,$(WORST_SESSIONS),$(call worst_session,$(session)) &&) \
	    python3 flow/worst_paths.py --output $(BUILD)/worst_paths.rpt $(foreach session,$(WORST_SESSIONS), \
	    --session "$(strip $(call worst_title,$(session)))" $(WORST_PATHS)/$(session) $(call session_field,$(session),4)) \
	    --skew $(WORST_PATHS)/skew_room.txt $(WORST_PATHS)/func_ff_min_10/skew_hold.txt'
	@cat $(BUILD)/worst_paths.rpt

# Standard-cell leakage at TT and the SLVT share of a final database (LAYOUT_DIR, the build folder by default)
LAYOUT_DIR ?= $(BUILD)
LEAKAGE_LIBS := $(subst _SS_,_TT_,$(LIB_FILES))
leakage:
	@IN_DB=$(LAYOUT_DIR)/final.odb CORNER=TT CORNER_LIBS="$(LEAKAGE_LIBS)" \
	$(STAMP) $(LAYOUT_DIR)/stamps/leakage.stamp --log $(LAYOUT_DIR)/logs/leakage.log \
	    --inputs $(LAYOUT_DIR)/final.odb flow/leakage.tcl $(LAYOUT_FILES) --text "$(LEAKAGE_LIBS)" \
	    -- '$(call layout,flow/leakage.tcl,)'
	@grep "^leakage: " $(LAYOUT_DIR)/logs/leakage.log

# Slack of the final step against a sign-off run's, endpoint by endpoint, on a final database (LAYOUT_DIR):
# make slack-compare SIGNOFF_SLACK=build/signoff/slack (from signoff run ... --only slack --out build/signoff/slack)
SIGNOFF_SLACK ?= build/signoff/slack
slack-compare: $(FAST_MACRO_LIBS)
	@mkdir -p $(LAYOUT_DIR)/slack_compare
	@IN_DB=$(LAYOUT_DIR)/final.odb IN_SPEF=$(LAYOUT_DIR)/final.spef OUT_DIR=$(LAYOUT_DIR)/slack_compare \
	$(STAMP) $(LAYOUT_DIR)/stamps/endpoint_slacks.stamp --log $(LAYOUT_DIR)/logs/endpoint_slacks.log \
	    --inputs $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef flow/endpoint_slacks.tcl $(LATE_SETTINGS) \
	    constraints/func.sdc $(FAST_MACRO_LIBS) $(LAYOUT_FILES) --text "$(LIB_FILES) $(FAST_LIB_FILES)" \
	    --outputs $(LAYOUT_DIR)/slack_compare/setup_ss.tsv $(LAYOUT_DIR)/slack_compare/hold_ff.tsv \
	    -- '$(call layout_corners,flow/endpoint_slacks.tcl,)'
	python3 flow/compare_slacks.py --flow $(LAYOUT_DIR)/slack_compare --signoff $(SIGNOFF_SLACK) \
	    --output $(LAYOUT_DIR)/slack_compare/compare.rpt

# GDS: the final DEF streamed with the platform's layer map, the cells' layouts merged in as instances
GDS_FILES := $(foreach tag,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
gds: final
	@$(STAMP) $(BUILD)/stamps/gds.stamp --log $(BUILD)/logs/gds.log \
	    --inputs $(BUILD)/final.def flow/def2gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_FILES) \
	    --outputs $(BUILD)/final.gds \
	    -- '$(call stream,$(BUILD)/final.def,$(BUILD)/final.gds)'
	@echo "gds: $(BUILD)/final.gds"

# Hand-off views from the final database: GDS, LEF abstract, netlists, parasitics, standalone constraints,
# timing models and the SoC rules report
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/view_work
VIEW_SPEFS := $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef
VIEW_CORNER_ss := SS
VIEW_CORNER_tt := TT
VIEW_CORNER_ff := FF

# Standalone constraints of the mode $(1)
view_sdc = IN_DB=$(BUILD)/final.odb SLOW_SPEF=$(VIEWS)/$(TOP)_slow.spef FAST_SPEF=$(VIEWS)/$(TOP)_fast.spef \
    MODE=$(1) SDC=constraints/$(1).sdc OUT_SDC=$(VIEWS)/$(TOP)_$(1).sdc \
    $(STAMP) $(BUILD)/stamps/view_sdc_$(1).stamp --log $(BUILD)/logs/view_sdc_$(1).log \
    --inputs $(BUILD)/final.odb $(VIEW_SPEFS) constraints/$(1).sdc /opt/signoff/sdc.tcl flow/view_sdc.tcl \
    $(LATE_SETTINGS) $(FAST_MACRO_LIBS) $(LAYOUT_FILES) --text "$(1) $(LIB_FILES) $(FAST_LIB_FILES)" \
    --outputs $(VIEWS)/$(TOP)_$(1).sdc -- '$(call layout_corners,flow/view_sdc.tcl,)'

# Timing model of the mode $(1) at the corner $(2), on the parasitics of the RC corner $(3). The kit has one set
# of extraction rules, so the typical corner takes the slow file, whose parasitics are those of the fast one.
view_model = IN_DB=$(BUILD)/final.odb SPEF=$(VIEWS)/$(TOP)_$(3).spef SDC=$(VIEWS)/$(TOP)_$(1).sdc MODE=$(1) CORNER=$(2) \
    CORNER_LIBS="$(subst _SS_,_$(VIEW_CORNER_$(2))_,$(LIB_FILES))" WORK_DIR=$(VIEW_WORK) OUT_LIB=$(VIEWS)/$(TOP)_$(1)_$(2).lib \
    $(STAMP) $(BUILD)/stamps/view_model_$(1)_$(2).stamp --log $(BUILD)/logs/view_model_$(1)_$(2).log \
    --inputs $(BUILD)/final.odb $(VIEWS)/$(TOP)_$(3).spef $(VIEWS)/$(TOP)_$(1).sdc flow/view_liberty.tcl $(LAYOUT_FILES) \
    --text "$(1) $(2) $(subst _SS_,_$(VIEW_CORNER_$(2))_,$(LIB_FILES))" \
    --outputs $(VIEWS)/$(TOP)_$(1)_$(2).lib -- '$(call timing_model,flow/view_liberty.tcl)'

views: gds soc-rules $(FAST_MACRO_LIBS)
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/$(TOP).gds
	@IN_DB=$(BUILD)/final.odb WORK_DIR=$(VIEW_WORK) OUT_LEF=$(VIEWS)/$(TOP).lef OUT_NETLIST=$(VIEWS)/$(TOP).v \
	OUT_SUPPLY_NETLIST=$(VIEWS)/$(TOP)_supplies.v OUT_SLOW_SPEF=$(VIEWS)/$(TOP)_slow.spef OUT_FAST_SPEF=$(VIEWS)/$(TOP)_fast.spef \
	$(STAMP) $(BUILD)/stamps/views.stamp --log $(BUILD)/logs/views.log \
	    --inputs $(BUILD)/final.odb flow/views.tcl flow/pin_order.txt $(LATE_SETTINGS) $(FAST_MACRO_LIBS) $(LAYOUT_FILES) \
	    --text "$(LIB_FILES) $(FAST_LIB_FILES)" \
	    --outputs $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_supplies.v $(VIEW_SPEFS) \
	    -- '$(call layout_corners,flow/views.tcl,)'
	@grep "^views: " $(BUILD)/logs/views.log
	@$(call view_sdc,func)
	@$(call view_sdc,shift)
	@$(call view_model,func,ss,slow)
	@$(call view_model,func,tt,slow)
	@$(call view_model,func,ff,fast)
	@$(call view_model,shift,ss,slow)
	@$(call view_model,shift,ff,fast)
	@grep -h "^view liberty: " $(BUILD)/logs/view_model_*.log
	@$(STAMP) $(BUILD)/stamps/view_soc_rules.stamp --log $(VIEWS)/$(TOP)_soc_rules.rpt \
	    --inputs $(BUILD)/final.def flow/check_soc_rules.py flow/settings.tcl $(PADDED) $(TECH_LEF) $(CELL_LEFS) \
	    --outputs $(VIEWS)/$(TOP)_soc_rules.rpt \
	    -- 'echo "# eis_warp SoC rules on the final layout, written by flow/check_soc_rules.py (make views)" && \
	    $(call soc_rules_check,$(BUILD)/final.def)'
	@echo "views: $(VIEWS)"

# The bench: tb/ with the row queue's tests and the port record from the patches in eco/, in a copy
BENCH_COPY := build/bench_copy
BENCH_PATCHES := $(sort $(wildcard eco/*.patch))
BENCH_SOURCES := $(sort $(wildcard tb/*.sv tb/*.py tb/models/*.sv))
.PHONY: bench-copy
bench-copy:
	@$(STAMP) $(BENCH_COPY)/stamps/copy.stamp --log $(BENCH_COPY)/copy.log --inputs $(BENCH_SOURCES) $(BENCH_PATCHES) \
	    --outputs $(BENCH_COPY)/tb/eis_warp_tb.sv $(BENCH_COPY)/tb/port_record.sv $(BENCH_COPY)/tb/row_queue_probe.sv \
	    -- 'rm -rf $(BENCH_COPY)/tb && mkdir -p $(BENCH_COPY) && cp -r tb $(BENCH_COPY)/ && \
	    for patch in $(BENCH_PATCHES); do patch -s -d $(BENCH_COPY) -p1 --no-backup-if-mismatch <$$patch || exit 1; done'

# Release 1.2's outline and pins, which release 2.0 keeps (views/1.2/eis_warp_outline.def, cut from its final DEF)
FROZEN_OUTLINE ?= views/1.2/$(TOP)_outline.def

# Sign-off from a clean checkout: every stage to GDS, the sign-off run, then the project's own checks.
# Include files add their targets to OWN_CHECKS.
OWN_CHECKS += check-floorplan check-floorplan-final check-floorplan-bad equivalence-final equivalence-final-bad
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG ?= signoff/$(TOP)_2_3.toml
signoff: signoff-run

signoff-run: gds views bench-copy
	@rm -f $(BUILD)/signoff.failed
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory $(OWN_CHECKS)
	@if [ -e $(BUILD)/signoff.failed ]; then echo "signoff: the sign-off run failed"; exit 1; fi

# The workload run with a waveform dump, and the phases of its cycles beyond one a sample
TRACE := $(BUILD)/trace_workload
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['bench']['files']))")
BENCH_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['clocks'][0]['period_ns'])")
TRACE_FILES = $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/trace_dump.sv
trace-workload: $(CELL_MODELS)
	@$(STAMP) $(TRACE)/bench.stamp --log $(TRACE)/build.log --inputs $(DESIGN) $(TRACE_FILES) $(CELL_MODELS) \
	    --outputs $(TRACE)/obj/bench -- '$(call trace_bench,$(TRACE)/obj,eis_warp_tb,$(TRACE_FILES),$(CELL_MODELS))'
	$(TRACE)/obj/bench +test=workload +period_ns=$(BENCH_PERIOD) +dump=$(TRACE)/workload.vcd >$(TRACE)/bench.log
	python3 tb/trace_workload.py --vcd $(TRACE)/workload.vcd --log $(TRACE)/bench.log

# The bench with the row queue probe bound in (tb/row_queue_probe.sv, from eco/row_queue_bench.patch). The
# probe reaches inside the design, so sign-off's bench leaves it out. It holds every row's wait for its record to
# the specification's bound and the queue's occupancy to each phase's expectation. Every run must pass on the
# RTL, and the runs that bound the wait must fail on a copy whose queue is one record deep, as release 1.0's
# single row information register was.
QUEUE_BENCH := build/bench_queue
QUEUE_TESTS_SHALLOW := workload strips row_queue
json_files = $(shell python3 -c "import json; d=json.load(open('$(1)')); print(' '.join(d$(2)))")
QUEUE_BENCH_FILES = $(MACRO_MODELS) $(call json_files,$(DESIGN),['bench']['files']) $(BENCH_COPY)/tb/row_queue_probe.sv
QUEUE_SHALLOW := $(QUEUE_BENCH)/depth_1_copy
QUEUE_SHALLOW_RTL = $(addprefix $(QUEUE_SHALLOW)/,$(RTL_FILES))
queue_bench = $(STAMP) $(QUEUE_BENCH)/$(1)/bench.stamp --log $(QUEUE_BENCH)/$(1)/build.log \
    --inputs $(2) $(QUEUE_BENCH_FILES) $(CELL_MODELS) --text "$(3)" --outputs $(QUEUE_BENCH)/$(1)/obj/bench \
    -- '$(call bench_build,$(QUEUE_BENCH)/$(1)/obj,eis_warp_tb,$(2) $(QUEUE_BENCH_FILES),$(CELL_MODELS),$(3))'
queue_runs = python3 flow/bench_runs.py --bench $(QUEUE_BENCH)/$(1)/obj/bench --design $(DESIGN) \
    --folder $(QUEUE_BENCH)/$(1) --args "$(BENCH_RUN_ARGS)" --jobs $(THREADS)

OWN_CHECKS += bench-queue bench-queue-bad

bench-queue: bench-copy $(CELL_MODELS)
	@$(call queue_bench,release,$(RTL_FILES),)
	$(call queue_runs,release)

bench-queue-bad: bench-copy $(CELL_MODELS)
	python3 flow/compare_benches.py parameter --design $(DESIGN) --root . --output $(QUEUE_SHALLOW) \
	    --name ROW_QUEUE_DEPTH --default 48 --value 1
	@$(call queue_bench,depth_1,$(QUEUE_SHALLOW_RTL),)
	$(call queue_runs,depth_1) --tests $(QUEUE_TESTS_SHALLOW) --expect-failure "^ERROR.*waited [0-9]+ cycles for its record"

clean:
	rm -rf $(BUILD)
