# Power, area and hold baseline of a signed-off release, from its build folder and its sign-off run's folder:
# make baseline BASE_BUILD=build/eis_warp_1_1 BASE_SIGNOFF=build/signoff/eis_warp_1_1 BASELINE=build/baseline_1_1

BASE_BUILD ?= build/eis_warp_1_1
BASE_SIGNOFF ?= build/signoff/eis_warp_1_1
BASELINE ?= $(BUILD)/baseline
BASELINE_LEFS := $(SC_LEFS) $(MACRO_LEFS)
BASELINE_LIBS := $(foreach vt,$(VT_TAGS),$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

.PHONY: baseline baseline-hold-slacks baseline-power baseline-hold

# Hold slack of every endpoint at both corners, in one session as the final step times it
BASELINE_TIMING_INPUTS := $(BASE_BUILD)/final.odb $(BASE_BUILD)/final.spef flow/hold_slacks.tcl $(LATE_SETTINGS) \
    constraints/func.sdc $(FAST_MACRO_LIBS) $(LAYOUT_FILES)
baseline-hold-slacks: $(FAST_MACRO_LIBS)
	@mkdir -p $(BASELINE)
	@IN_DB=$(BASE_BUILD)/final.odb IN_SPEF=$(BASE_BUILD)/final.spef OUT_DIR=$(BASELINE) \
	$(STAMP) $(BASELINE)/stamps/hold_slacks.stamp --log $(BASELINE)/hold_slacks.log \
	    --inputs $(BASELINE_TIMING_INPUTS) --text "$(LIB_FILES) $(FAST_LIB_FILES)" \
	    --outputs $(BASELINE)/hold_ff.tsv $(BASELINE)/hold_ss.tsv \
	    -- '$(call layout_corners,flow/hold_slacks.tcl,)'
	@grep "^hold slacks " $(BASELINE)/hold_slacks.log

# Power by group and unit, clock gating, idle registers and cell area
BASELINE_POWER_INPUTS := $(BASE_BUILD)/final.v $(BASE_BUILD)/synth/synth.v $(BASE_BUILD)/floorplan.def \
    $(BASE_SIGNOFF)/power/instances.tsv $(BASE_SIGNOFF)/activity/activity.tcl $(BASE_SIGNOFF)/timing/func/TT/sta.tsv \
    $(BASE_SIGNOFF)/parasitics/TT.spef $(BASE_SIGNOFF)/report.json flow/power_breakdown.py flow/check_floorplan.py \
    flow/check_scan_shift.py $(BASELINE_LEFS) $(BASELINE_LIBS)
baseline-power:
	@$(STAMP) $(BASELINE)/stamps/power.stamp --log $(BASELINE)/power.log --inputs $(BASELINE_POWER_INPUTS) \
	    --outputs $(BASELINE)/power.rpt \
	    -- python3 flow/power_breakdown.py --build $(BASE_BUILD) --signoff $(BASE_SIGNOFF) --lef $(BASELINE_LEFS) \
	    --liberty $(BASELINE_LIBS) --output $(BASELINE)/power.rpt

# Hold buffers by the pins that they feed, scan hops, and hold slack of the flow against sign-off
BASELINE_HOLD_INPUTS := $(BASE_BUILD)/final.v $(BASE_BUILD)/final.def $(BASE_SIGNOFF)/power/instances.tsv \
    $(foreach corner,FF SS,$(BASE_SIGNOFF)/timing/func/$(corner)/sta.tsv) $(BASE_SIGNOFF)/timing/func/SS/setup.rpt \
    $(BASELINE)/hold_ff.tsv $(BASELINE)/hold_ss.tsv flow/hold_buffers.py flow/power_breakdown.py \
    flow/check_floorplan.py flow/check_scan_shift.py $(BASELINE_LEFS)
baseline-hold: baseline-hold-slacks
	@$(STAMP) $(BASELINE)/stamps/hold.stamp --log $(BASELINE)/hold.log --inputs $(BASELINE_HOLD_INPUTS) \
	    --outputs $(BASELINE)/hold.rpt $(BASELINE)/scan_hops.tsv \
	    -- python3 flow/hold_buffers.py --build $(BASE_BUILD) --signoff $(BASE_SIGNOFF) --flow-slacks $(BASELINE) \
	    --lef $(BASELINE_LEFS) --output $(BASELINE)/hold.rpt --hops $(BASELINE)/scan_hops.tsv

baseline: baseline-power baseline-hold
	@{ echo "# Baseline of $(BASE_BUILD) and $(BASE_SIGNOFF), written by flow/power_breakdown.py and" \
	    "flow/hold_buffers.py (make baseline)"; echo; cat $(BASELINE)/power.rpt $(BASELINE)/hold.rpt; } >$(BASELINE)/baseline.rpt
	@echo "baseline: $(BASELINE)/baseline.rpt"

# Timing of a routed layout at this release's constraints: the sign-off run's endpoint slacks by mode and corner,
# the histogram and the failing register groups at SS, then the worst path into each group's worst register on
# the layout, against the same path on ideal wires.
# make timing-baseline BASE_BUILD=build/release_1_2 BASE_SIGNOFF=build/signoff/baseline_800 BASELINE=build/baseline_800
TIMING_BASELINE = $(BASELINE)/timing
timing_session = UNITS="$(WORST_UNITS)" CORNER=ss MODE_SDC=constraints/func.sdc CHECK=max PATH_COUNT=10 \
    OUT_DIR=$(TIMING_BASELINE)/func_ss IN_DB=$(BASE_BUILD)/final.odb GROUP_ENDPOINTS=$(TIMING_BASELINE)/endpoints.txt
.PHONY: timing-baseline
timing-baseline: $(FAST_MACRO_LIBS)
	@rm -rf $(TIMING_BASELINE) && mkdir -p $(TIMING_BASELINE)/func_ss
	python3 flow/timing_baseline.py --signoff $(BASE_SIGNOFF) --output $(TIMING_BASELINE)/slacks.rpt \
	    --endpoints $(TIMING_BASELINE)/endpoints.txt
	@$(timing_session) IN_SPEF=$(BASE_BUILD)/final.spef $(call layout_corners,flow/worst_paths.tcl,) \
	    >$(TIMING_BASELINE)/paths.log 2>&1
	@$(timing_session) IDEAL_PATHS=$(TIMING_BASELINE)/func_ss/pairs.txt $(call layout_estimates,flow/worst_paths.tcl,) \
	    >>$(TIMING_BASELINE)/paths.log 2>&1
	python3 flow/worst_paths.py --session "func mode, setup at SS" $(TIMING_BASELINE)/func_ss 10 \
	    --groups "func mode, setup at SS" $(TIMING_BASELINE)/func_ss --output $(TIMING_BASELINE)/paths.rpt >/dev/null
	@{ echo "# Timing of $(BASE_BUILD) against $(BASE_SIGNOFF), written by flow/timing_baseline.py and" \
	    "flow/worst_paths.py (make timing-baseline)"; echo; cat $(TIMING_BASELINE)/slacks.rpt; echo; \
	    cat $(TIMING_BASELINE)/paths.rpt; } >$(BASELINE)/timing.rpt
	@echo "timing baseline: $(BASELINE)/timing.rpt"

# Hold into every output port of a layout at FF (or OUTPUT_HOLD_CORNER=ss), with the hold buffers in front of
# each port and without them. The session loads that corner alone, as sign-off does, or both corners
# (OUTPUT_HOLD_SESSION=both), as the flow's repairs do. The final database is timed on its extracted
# parasitics, an earlier one (OUTPUT_HOLD_STAGE=cts) on wires estimated from the placement.
# OUTPUT_HOLD_AGAINST names the label and folder of another layout's run, to be set beside it.
# make output-hold BASE_BUILD=build/release_2_0 BASELINE=build/baseline_2_0 OUTPUT_HOLD_AGAINST="1.2 FOLDER"
OUTPUT_HOLD_STAGE ?= final
OUTPUT_HOLD_CORNER ?= ff
OUTPUT_HOLD_SESSION ?= alone
OUTPUT_HOLD = $(BASELINE)/output_hold_$(OUTPUT_HOLD_STAGE)_$(OUTPUT_HOLD_CORNER)_$(OUTPUT_HOLD_SESSION)
OUTPUT_HOLD_LABEL ?= $(notdir $(abspath $(BASE_BUILD)))
OUTPUT_HOLD_AGAINST ?=
.PHONY: output-hold
output-hold: $(FAST_MACRO_LIBS)
	@rm -rf $(OUTPUT_HOLD) && mkdir -p $(OUTPUT_HOLD)
	@CORNER=$(OUTPUT_HOLD_CORNER) SESSION=$(OUTPUT_HOLD_SESSION) IN_DB=$(BASE_BUILD)/$(OUTPUT_HOLD_STAGE).odb OUT_DIR=$(OUTPUT_HOLD) \
	    $(if $(filter final,$(OUTPUT_HOLD_STAGE)),IN_SPEF=$(BASE_BUILD)/final.spef) \
	    $(call layout_corners,flow/output_hold.tcl,) >$(OUTPUT_HOLD)/session.log 2>&1 \
	    || { tail -5 $(OUTPUT_HOLD)/session.log; exit 1; }
	@grep "^output_hold " $(OUTPUT_HOLD)/session.log
	python3 flow/output_hold.py --layout $(OUTPUT_HOLD_LABEL) $(OUTPUT_HOLD) \
	    $(if $(OUTPUT_HOLD_AGAINST),--layout $(OUTPUT_HOLD_AGAINST)) --output $(OUTPUT_HOLD)/output_hold.rpt >/dev/null
	@echo "output hold: $(OUTPUT_HOLD)/output_hold.rpt"
