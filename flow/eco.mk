# Metal-only ECO on a released final database, with spare cells only:
#   make eco ECO_BASE=FOLDER ECO_PATCH=FILE ECO_OUT=FOLDER
# ECO_BASE holds the final database (final.odb, final.def, final.spef), ECO_PATCH changes rtl/ in a copy (left
# empty, the copy is rtl/ as it stands), and ECO_OUT receives the RTL, its synthesis, the edit list, the routed
# database, timing and views.

ECO_BASE ?= build/eis_warp
ECO_PATCH ?=
ECO_OUT ?= build/eco_trial
ECO_REACH ?= 20
# Synthesis keeps to the spares' masters, and to the flop that the spare scan flops stand for
ECO_CELLS := INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L \
    AO22x1_ASAP7_75t_L XNOR2x2_ASAP7_75t_L BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L \
    TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L fakeram*
ECO_RTL = $(addprefix $(ECO_OUT)/,$(RTL_FILES))
ECO_WORK := $(ECO_OUT)/eco
ECO_MODES := func shift
ECO_CORNERS := ss tt ff

.PHONY: eco eco-rtl eco-synth eco-reference eco-spare-synth eco-equivalence eco-patch eco-layout eco-mend eco-mend-timing \
    eco-compare eco-compare-bad eco-timing eco-timing-bad eco-views eco-bad eco-slew-bad eco-hold-bad eco-gated-bad

eco:
	@mkdir -p $(ECO_WORK) && date +%s >$(ECO_WORK)/started
	@$(MAKE) --no-print-directory eco-rtl eco-synth eco-patch eco-layout eco-mend eco-compare eco-timing eco-views
	@echo "eco: stage $$(( $$(date +%s) - $$(cat $(ECO_WORK)/started) )) s" | tee $(ECO_WORK)/run_time.txt

# The patched RTL, and a design description that names it
eco-rtl:
	@mkdir -p $(ECO_OUT)
	@$(STAMP) $(ECO_OUT)/stamps/rtl.stamp --log $(ECO_OUT)/rtl.log --inputs $(DESIGN) $(RTL_FILES) $(ECO_PATCH) flow/eco_design.py \
	    --outputs $(ECO_RTL) $(ECO_OUT)/design.json \
	    -- 'rm -rf $(ECO_OUT)/rtl && cp -r rtl $(ECO_OUT)/ && \
	    $(if $(ECO_PATCH),patch -s -d $(ECO_OUT) -p1 --no-backup-if-mismatch <$(ECO_PATCH) &&) \
	    python3 flow/eco_design.py --design $(DESIGN) --folder $(ECO_OUT) --output $(ECO_OUT)/design.json'

# Two syntheses of the patched RTL. The project's own gives files.synth for sign-off and the hints of the
# equivalence proof, and matches the base layout wherever the RTL is unchanged. The other keeps to the spares'
# masters, and the patch is taken from it.
eco-synth: eco-reference eco-spare-synth
eco-reference: eco-rtl
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_OUT) DESIGN=$(ECO_OUT)/design.json
eco-spare-synth: eco-rtl
	@$(STAMP) $(ECO_OUT)/stamps/spare_synth.stamp --log $(ECO_OUT)/logs/spare_synth.log \
	    --inputs $(ECO_RTL) constraints/func.sdc flow/settings.tcl $(SYNTH_FILES) \
	    --outputs $(ECO_OUT)/spare_synth/synth.v --text "$(WEIGHT_BITS) $(LIB_FILES) $(ECO_CELLS)" \
	    -- '$(call synthesize_only,$(ECO_OUT)/spare_synth,$(ECO_RTL),$(ECO_CELLS))'

# Changed and new registers, their cones, and the spares that take them; fails naming a gate without a spare.
# The layout step reads edits.txt, which starts as the patch's own list and which the mend step extends.
eco_patch = python3 flow/eco_patch.py --netlist $(1) --def $(2)/final.def --liberty $(LIB_FILES) \
    --lef $(SC_LEFS) $(MACRO_LEFS) --reach $(3) --edits $(4)/patch_edits.txt --record $(4)/patch.rst \
    --pins $(4)/patch_pins.txt
eco-patch: eco-synth
	@mkdir -p $(ECO_WORK)
	@$(STAMP) $(ECO_OUT)/stamps/patch.stamp --log $(ECO_OUT)/logs/patch.log \
	    --inputs $(ECO_OUT)/spare_synth/synth.v $(ECO_BASE)/final.def flow/eco_patch.py --text "$(ECO_REACH) $(LIB_FILES)" \
	    --outputs $(ECO_WORK)/patch_edits.txt $(ECO_WORK)/patch_pins.txt $(ECO_WORK)/patch.rst \
	    -- '$(call eco_patch,$(ECO_OUT)/spare_synth/synth.v,$(ECO_BASE),$(ECO_REACH),$(ECO_WORK)) && \
	    cp $(ECO_WORK)/patch_edits.txt $(ECO_WORK)/edits.txt && cp $(ECO_WORK)/patch_pins.txt $(ECO_WORK)/pins.txt'
	@grep -E "^eco patch: (cone|compared|[0-9]+ spares)" $(ECO_OUT)/logs/patch.log

# The touched nets routed in a scratch design from the base's DEF, every other wire held there; then the
# edits on the base database, those routes put in, the router's check of the whole layout, extraction
eco-layout: eco-patch $(FAST_MACRO_LIBS)
	@IN_DEF=$(ECO_BASE)/final.def EDITS=$(ECO_WORK)/edits.txt OUT_DIR=$(ECO_WORK) OUT_ROUTES=$(ECO_WORK)/routes.def \
	$(STAMP) $(ECO_OUT)/stamps/routes.stamp --log $(ECO_OUT)/logs/routes.log \
	    --inputs $(ECO_BASE)/final.def $(ECO_WORK)/edits.txt flow/eco_route.tcl flow/settings.tcl $(LAYOUT_FILES) \
	    --text "$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" --outputs $(ECO_WORK)/routes.def \
	    -- '$(call layout_untimed,flow/eco_route.tcl,)'
	@grep -E "^eco: " $(ECO_OUT)/logs/routes.log
	@IN_DB=$(ECO_BASE)/final.odb EDITS=$(ECO_WORK)/edits.txt ROUTES=$(ECO_WORK)/routes.def OUT_DIR=$(ECO_WORK) \
	OUT_DB=$(ECO_OUT)/final.odb OUT_DEF=$(ECO_OUT)/final.def OUT_NETLIST=$(ECO_OUT)/final.v OUT_SPEF=$(ECO_OUT)/final.spef \
	$(STAMP) $(ECO_OUT)/stamps/layout.stamp --log $(ECO_OUT)/logs/layout.log \
	    --inputs $(ECO_BASE)/final.odb $(ECO_WORK)/edits.txt $(ECO_WORK)/routes.def flow/eco.tcl $(LATE_SETTINGS) \
	    constraints/func.sdc $(FAST_MACRO_LIBS) $(LAYOUT_FILES) --text "$(LIB_FILES) $(FAST_LIB_FILES)" \
	    --outputs $(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.spef \
	    -- '$(call layout_corners,flow/eco.tcl,routed)'
	@grep -E "^eco: " $(ECO_OUT)/logs/layout.log

# Cells, connections and wires against the base: fails on a cell changed, a net changed that the edits
# do not touch, and a shape added or removed on a held layer
eco_compare = python3 flow/eco_compare.py --base $(ECO_BASE)/final.def --eco $(1) --edits $(ECO_WORK)/edits.txt \
    --tech-lef $(TECH_LEF) --settings flow/settings.tcl --output $(2)
eco-compare: eco-layout
	@$(call eco_compare,$(ECO_OUT)/final.def,$(ECO_WORK)/compare.txt)

# The comparison must fail on the ECO's DEF with one untouched net's M2 wires moved a track and another's
# M6 wires moved a track, naming both and the held layer, and on a routing line that it cannot read
ECO_COMPARE_BAD := $(ECO_WORK)/compare_bad
eco-compare-bad: eco-layout
	@mkdir -p $(ECO_COMPARE_BAD)
	python3 tests/cases/eco_compare_bad/bad_defs.py --def $(ECO_OUT)/final.def --edits $(ECO_WORK)/edits.txt \
	    --folder $(ECO_COMPARE_BAD)
	$(call expect_failure,$(call eco_compare,$(ECO_COMPARE_BAD)/moved.def,$(ECO_COMPARE_BAD)/moved.txt) \
	    >$(ECO_COMPARE_BAD)/moved.log 2>&1)
	@while read layer net; do \
	    grep -F "FAILED: net $$net " $(ECO_COMPARE_BAD)/moved.log | grep -q "not touched" || \
	        { echo "$@: $$net not named as an untouched net that changed"; exit 1; }; \
	done <$(ECO_COMPARE_BAD)/moved_nets.txt
	@grep "changed on the held layers M6" $(ECO_COMPARE_BAD)/moved.log || \
	    { echo "$@: no change named on a held layer"; exit 1; }
	$(call expect_failure,$(call eco_compare,$(ECO_COMPARE_BAD)/unread.def,$(ECO_COMPARE_BAD)/unread.txt) \
	    >$(ECO_COMPARE_BAD)/unread.log 2>&1)
	@grep -E "FAILED: not read: .* line [0-9]+: unknown" $(ECO_COMPARE_BAD)/unread.log || \
	    { tail -3 $(ECO_COMPARE_BAD)/unread.log; echo "$@: the unread line was not named"; exit 1; }

# Setup and hold in both modes at SS, TT and FF, one corner a session, before and after the ECO. The ECO's
# sessions fail on negative slack, on a patched pin under the hold margin at FF (ECO_HOLD_MARGIN, by default
# the flow's), and on a slew or capacitance violator among the touched nets at SS.
ECO_HOLD_MARGIN ?=
eco_session = mkdir -p $(2) && IN_DB=$(1)/final.odb IN_SPEF=$(1)/final.spef MODE=$(3) CORNER=$(4) \
    MODE_SDC=constraints/$(3).sdc CORNER_LIBS="$(subst _SS_,_$(VIEW_CORNER_$(4))_,$(LIB_FILES))" ECO_PINS=$(5) \
    ECO_EDITS=$(6) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MEND=$(ECO_MEND) $(call layout,flow/eco_timing.tcl,) \
    >$(2)/$(3)_$(4).log
eco_timing = failed=0 && $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),\
    { $(call eco_session,$(1),$(2),$(mode),$(corner),$(3),$(4)) || failed=1; } &&)) test $$failed = 0
eco_failures = { grep -h "^timing: FAILED" $(1)/*.log || tail -3 $(1)/*.log; exit 1; }
eco-timing: eco-mend
	@$(STAMP) $(ECO_OUT)/stamps/timing_base.stamp --log $(ECO_OUT)/logs/timing_base.log \
	    --inputs $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef flow/eco_timing.tcl $(CONSTRAINTS) $(LAYOUT_FILES) \
	    --text "$(LIB_FILES)" --outputs $(ECO_WORK)/timing_base/func_ss.log \
	    -- '$(call eco_timing,$(ECO_BASE),$(ECO_WORK)/timing_base,,)'
	@$(STAMP) $(ECO_OUT)/stamps/timing.stamp --log $(ECO_OUT)/logs/timing.log \
	    --inputs $(ECO_OUT)/final.odb $(ECO_OUT)/final.spef $(ECO_WORK)/pins.txt $(ECO_WORK)/edits.txt \
	    flow/eco_timing.tcl flow/backend_settings.tcl $(CONSTRAINTS) $(LAYOUT_FILES) \
	    --text "$(LIB_FILES) $(ECO_HOLD_MARGIN)" --outputs $(ECO_WORK)/timing/func_ss.log \
	    -- '$(call eco_timing,$(ECO_OUT),$(ECO_WORK)/timing,$(ECO_WORK)/pins.txt,$(ECO_WORK)/edits.txt)' \
	    || $(call eco_failures,$(ECO_WORK)/timing)
	@grep -h "^timing: .* wns" $(ECO_WORK)/timing_base/*.log | sed 's/^timing:/before:/'
	@grep -h "^timing: " $(ECO_WORK)/timing/*.log | sed 's/^timing:/after:/'

# Spare buffers into every touched net over the slew or capacitance limit at SS, on a failing setup path, or
# whose pins span more than ECO_WIRE_BOUND, and spare delay cells in front of each patched pin under the hold
# margin at FF. Each round lays the whole edit list out again from the base and times it at SS and FF in both
# modes, for at most ECO_MEND_ROUNDS rounds after the first; the step fails naming what still violates.
ECO_MEND_ROUNDS ?= 3
ECO_WIRE_BOUND ?= 100
ECO_DELAY_CHAIN ?= 4
eco_mend = python3 flow/eco_mend.py --patch-edits $(ECO_WORK)/patch_edits.txt --patch-pins $(ECO_WORK)/patch_pins.txt \
    --edits $(ECO_WORK)/edits.txt --pins $(ECO_WORK)/pins.txt --def $(ECO_OUT)/final.def --liberty $(LIB_FILES) \
    --lef $(SC_LEFS) $(MACRO_LEFS) --reach $(ECO_REACH) --wire-bound $(ECO_WIRE_BOUND) --delay-chain $(ECO_DELAY_CHAIN) \
    --folder $(ECO_WORK)/mend
eco-mend: eco-layout
	@$(STAMP) $(ECO_OUT)/stamps/mend.stamp --log $(ECO_OUT)/logs/mend.log \
	    --inputs $(ECO_WORK)/patch_edits.txt $(ECO_WORK)/patch_pins.txt $(ECO_BASE)/final.odb $(ECO_BASE)/final.def \
	    flow/eco_mend.py flow/eco_patch.py flow/eco_route.tcl flow/eco.tcl flow/eco_timing.tcl $(CONSTRAINTS) $(LAYOUT_FILES) \
	    --text "$(LIB_FILES) $(ECO_REACH) $(ECO_WIRE_BOUND) $(ECO_DELAY_CHAIN) $(ECO_MEND_ROUNDS) $(ECO_HOLD_MARGIN)" \
	    --outputs $(ECO_WORK)/mend.rst $(ECO_WORK)/edits.txt $(ECO_OUT)/final.odb \
	    -- '$(eco_mend) --rounds $(ECO_MEND_ROUNDS) --record $(ECO_WORK)/mend.rst \
	    --layout "$(MAKE) --no-print-directory eco-layout" \
	    --timing "$(MAKE) --no-print-directory eco-mend-timing ECO_MEND_FOLDER={folder}"' \
	    || { grep -h "^eco mend: FAILED" $(ECO_OUT)/logs/mend.log; exit 1; }
	@grep -h "^eco mend: " $(ECO_OUT)/logs/mend.log

# The mend's sessions: SS and FF in both modes, reporting their failures without stopping
eco-mend-timing: ECO_MEND := 1
eco-mend-timing:
	@$(foreach mode,$(ECO_MODES),$(foreach corner,ss ff,\
	    $(call eco_session,$(ECO_OUT),$(ECO_MEND_FOLDER),$(mode),$(corner),$(ECO_WORK)/pins.txt,$(ECO_WORK)/edits.txt) &&)) true

# A touched net still over the slew limit with no round left must fail the mend, naming the net. The first
# round of the trial, judged again with no round left, stands in for a bad input.
eco-slew-bad:
	$(call expect_failure,$(eco_mend) --review $(ECO_WORK)/mend/round_1 >$(ECO_WORK)/mend_slew_bad.log 2>&1)
	@grep -E "^eco mend: FAILED: still violating .* net \S+ \(slew " $(ECO_WORK)/mend_slew_bad.log || \
	    { tail -3 $(ECO_WORK)/mend_slew_bad.log; echo "$@: the mend failed without naming a net over the slew limit"; exit 1; }

# A patched pin whose hold needs more delay cells than a chain may hold must fail the mend, naming the pin. The
# mend's last round, judged again with a hold margin of 100 ps, stands in for a bad input.
eco-hold-bad:
	$(call expect_failure,$(eco_mend) --review $$(ls -d $(ECO_WORK)/mend/round_* | sort -t_ -k2 -n | tail -1) \
	    --hold-margin 100 >$(ECO_WORK)/mend_hold_bad.log 2>&1)
	@grep -E "^eco mend: FAILED: patched pin \S+: hold .* beyond the [0-9]+ allowed" $(ECO_WORK)/mend_hold_bad.log || \
	    { tail -3 $(ECO_WORK)/mend_hold_bad.log; echo "$@: the mend failed without naming a patched pin"; exit 1; }

# A patched pin under the hold margin at FF must fail the ECO's timing, naming the pin. The trial's least
# hold there is 18.9 ps, so a margin of 25 ps stands in for a bad input, timed in the func session at FF.
eco-timing-bad: ECO_HOLD_MARGIN := 25
eco-timing-bad: eco-layout
	$(call expect_failure,$(call eco_session,$(ECO_OUT),$(ECO_WORK)/timing_bad,func,ff,$(ECO_WORK)/pins.txt,$(ECO_WORK)/edits.txt))
	@grep -E "^timing: FAILED func ff hold slack .* at patched pin " $(ECO_WORK)/timing_bad/func_ff.log || \
	    { tail -3 $(ECO_WORK)/timing_bad/func_ff.log; echo "$@: the step failed without naming a patched pin"; exit 1; }

# The ECO's final netlist against the patched RTL and its synthesis (make eco-equivalence), and its bad input
include flow/eco_equiv.mk

# GDS and hand-off views of the ECO's database, by the main flow's own targets on the ECO's folder. The
# final stage is taken as made (-o), so that nothing before it runs there.
eco-views: eco-layout
	@mkdir -p $(ECO_OUT)/soc_rules
	@$(MAKE) --no-print-directory -o final BUILD=$(ECO_OUT) gds views

# A request whose gates find no free spare within reach must stop before any layout work, naming the gate
ECO_BAD := build/eco_no_spare
eco-bad:
	@$(MAKE) --no-print-directory eco-spare-synth ECO_PATCH=tests/cases/eco_no_spare/compare.patch ECO_OUT=$(ECO_BAD)
	@mkdir -p $(ECO_BAD)/eco
	$(call expect_failure,$(call eco_patch,$(ECO_BAD)/spare_synth/synth.v,$(ECO_BASE),$(ECO_REACH),$(ECO_BAD)/eco) \
	    >$(ECO_BAD)/eco/patch.log 2>&1)
	@grep -E "FAILED: no free spare within .* of gate " $(ECO_BAD)/eco/patch.log || \
	    { tail -3 $(ECO_BAD)/eco/patch.log; echo "$@: the stage failed without naming a gate"; exit 1; }

# A new register behind a clock gate must stop the patch step before any layout work, naming the register
ECO_GATED_BAD := build/eco_gated_register
eco-gated-bad:
	@$(MAKE) --no-print-directory eco-spare-synth ECO_PATCH=tests/cases/eco_gated_register/waiting_replaced.patch \
	    ECO_OUT=$(ECO_GATED_BAD)
	@mkdir -p $(ECO_GATED_BAD)/eco
	$(call expect_failure,$(call eco_patch,$(ECO_GATED_BAD)/spare_synth/synth.v,$(ECO_BASE),$(ECO_REACH),\
	    $(ECO_GATED_BAD)/eco) >$(ECO_GATED_BAD)/eco/patch.log 2>&1)
	@grep -E "FAILED: new register \S+ sits behind clock gate " $(ECO_GATED_BAD)/eco/patch.log || \
	    { tail -3 $(ECO_GATED_BAD)/eco/patch.log; echo "$@: the stage failed without naming the register"; exit 1; }
