# Own checks of the targets that the sign-off command does not measure, each with a bad input that it must fail

include tools/checks.mk

CHECKS := $(BUILD)/checks
STAGES := place cts route final
NETLIST ?= $(lastword $(wildcard $(foreach stage,$(STAGES),$(BUILD)/$(stage).v)))
LAYOUT_DEF ?= $(lastword $(wildcard $(foreach stage,$(STAGES),$(BUILD)/$(stage).def)))
FLOORPLAN_DEF ?= $(BUILD)/floorplan.def
CELL_LEFS := $(SC_LEFS) $(MACRO_LEFS)
PADDED := $(BUILD)/soc_rules/padded_masters.tcl
CHECK_PYTHON := PYTHONPATH=flow python3

# Simulation models: the kit's cells renamed to each threshold flavor of the netlist, and the macros
CELL_SOURCES := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODELS := $(CHECKS)/cells.v
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
SIM_MODELS := $(CELL_MODELS) $(MACRO_MODELS)

$(CELL_MODELS): $(CELL_SOURCES)
	@mkdir -p $(@D)
	@for flavor in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(CELL_SOURCES) || exit 1; done > $@

# A check that must fail on its bad input
define expect_failure
	@if $(1); then echo "$@: the check passed a bad input"; exit 1; \
	else echo "$@: the check failed the bad input, as it must"; fi
endef

OWN_CHECKS += checks checks-bad abstract-check abstract-check-bad views-read views-read-bad abstract-compare \
    abstract-compare-bad

.PHONY: checks scan-shift scan-shift-bad reset-x reset-x-bad soc-rules-check soc-rules-check-bad slvt-share slvt-share-bad \
    outline outline-bad clock-skew clock-skew-bad checks-bad abstract-check abstract-check-bad views-read views-read-bad \
    abstract-compare abstract-compare-bad views-compare

checks: scan-shift reset-x soc-rules-check slvt-share outline clock-skew
checks-bad: scan-shift-bad reset-x-bad soc-rules-check-bad slvt-share-bad outline-bad clock-skew-bad

# Scan shift through every chain traced from the netlist
scan_shift = $(CHECK_PYTHON) flow/check_scan_shift.py --netlist $(1) --lef $(CELL_LEFS) --models $(SIM_MODELS) \
    --bench flow/scan_shift_tb.sv --folder $(2) --simulator '$(call simulate,$(2)/files.f,scan_shift_tb)'
scan-shift: $(CELL_MODELS)
	$(call scan_shift,$(NETLIST),$(CHECKS)/scan_shift)
scan-shift-bad: $(CELL_MODELS)
	$(call expect_failure,$(call scan_shift,tests/cases/scan_shift_bad/netlist.v,$(CHECKS)/scan_shift_bad))

# Control outputs known after both resets, from an unknown start
reset_x = $(CHECK_PYTHON) flow/check_reset_x.py --netlist $(1) --models $(SIM_MODELS) --bench flow/reset_x_tb.sv \
    --folder $(2) --simulator '$(call simulate,$(2)/files.f,reset_x_tb)'
reset-x: $(CELL_MODELS)
	$(call reset_x,$(NETLIST),$(CHECKS)/reset_x)
reset-x-bad: $(CELL_MODELS)
	$(call expect_failure,$(call reset_x,tests/cases/reset_x_bad/netlist.v,$(CHECKS)/reset_x_bad))

# SoC rules on the layout
soc_rules_check = $(CHECK_PYTHON) flow/check_soc_rules.py --def $(1) --settings flow/settings.tcl --padded $(PADDED) \
    --tech-lef $(TECH_LEF) --lef $(CELL_LEFS)
soc-rules-check: soc-rules
	$(call soc_rules_check,$(LAYOUT_DEF))
soc-rules-check-bad: soc-rules
	$(call expect_failure,$(call soc_rules_check,tests/cases/soc_rules_bad/layout.def))

# SLVT share of the cells
slvt_share = python3 flow/cell_counts.py --netlist $(1) --lef $(CELL_LEFS) --output $(2)
slvt-share:
	@mkdir -p $(CHECKS)
	$(call slvt_share,$(NETLIST),$(CHECKS)/slvt_counts.txt)
slvt-share-bad:
	@mkdir -p $(CHECKS)
	$(call expect_failure,$(call slvt_share,tests/cases/slvt_share_bad/netlist.v,$(CHECKS)/slvt_counts_bad.txt))

# Outline and starting utilization with the spares counted, on the die of the release that the SoC holds (FROZEN_OUTLINE)
outline_check = $(CHECK_PYTHON) flow/check_outline.py --def $(1) --lef $(CELL_LEFS) $(if $(2),--frozen-outline $(2) --pending signoff/pending) \
    $(if $(3),--spares-def $(3))
outline:
	$(call outline_check,$(FLOORPLAN_DEF),$(FROZEN_OUTLINE),$(BUILD)/place.def)
outline-bad:
	$(call expect_failure,$(call outline_check,tests/cases/outline_bad/floorplan.def))
	$(call expect_failure,$(call outline_check,$(FLOORPLAN_DEF),tests/cases/outline_bad/floorplan.def))

# Core clock skew and insertion delay at each corner, one corner a session, on the final layout's extracted
# wires (CLOCK_PARASITICS=estimated times the same layout on placement estimates, for comparison)
CLOCK_DB ?= $(BUILD)/final.odb
CLOCK_SPEF ?= $(basename $(CLOCK_DB)).spef
CLOCK_PARASITICS ?= extracted
CLOCK_ARRIVALS ?=
CORNERS := SS TT FF
clock_skew = status=0; for corner in $(CORNERS); do \
    CORNER=$$corner CORNER_LIBS="$(subst _SS_,_$${corner}_,$(LIB_FILES))" CLOCK_DB=$(1) CLOCK_SPEF=$(2) \
    CLOCK_PARASITICS=$(3) CLOCK_ARRIVALS=$(if $(4),$(4)_$${corner}.txt) SDC=constraints/func.sdc \
    LEFS="$(TECH_LEF) $(CELL_LEFS)" \
    $(call layout_check,flow/check_clock_skew.tcl) 2>&1 | grep "^clock skew:\|^\[ERROR\|^Error" ; \
    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; done; exit $$status
clock-skew:
	@bash -c '$(call clock_skew,$(CLOCK_DB),$(CLOCK_SPEF),$(CLOCK_PARASITICS),$(CLOCK_ARRIVALS))'

# One branch of a small tree behind a long wire in the SPEF, the same layout with that branch left out of the
# SPEF, and the layout without its SPEF. Each must fail for its own reason.
CLOCK_BAD := tests/cases/clock_skew_bad
CLOCK_BAD_LOG := $(CHECKS)/clock_skew_bad.log
clock_skew_bad = $(call expect_failure,bash -c '$(call clock_skew,$(CLOCK_BAD)/layout.def,$(1),extracted,)' >$(CLOCK_BAD_LOG)); \
    cat $(CLOCK_BAD_LOG); grep -q "$(2)" $(CLOCK_BAD_LOG) || { echo "$@: the check failed for another reason"; exit 1; }
clock-skew-bad:
	@mkdir -p $(CHECKS)
	$(call clock_skew_bad,$(CLOCK_BAD)/layout.spef,^clock skew: FAIL SS: skew [0-9.]* ps over 80$$)
	$(call clock_skew_bad,$(CLOCK_BAD)/layout_east_missing.spef,^clock skew: FAIL SS: 1 clock nets have no parasitics)
	$(call clock_skew_bad,$(CLOCK_BAD)/missing.spef,missing SPEF)

# LEF abstract: pins on their edges in order, supplies, reserved tracks clear
ABSTRACT_LEF ?= $(BUILD)/views/$(TOP).lef
abstract_check = $(CHECK_PYTHON) flow/check_abstract.py --lef $(1) --pin-order $(2) --settings flow/settings.tcl \
    --tech-lef $(TECH_LEF) --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl
abstract-check:
	$(call abstract_check,$(ABSTRACT_LEF),flow/pin_order.txt)
abstract-check-bad:
	$(call expect_failure,$(call abstract_check,tests/cases/abstract_bad/eis_warp.lef,tests/cases/abstract_bad/pin_order.txt))

# Hand-off views read back into the placer and the timing tool, as an integrator reads them
VIEW_LIBS ?= $(wildcard $(BUILD)/views/*.lib)
read_views = ABSTRACT_LEF=$(1) VIEW_LIBS="$(2)" $(call layout_check,flow/read_views.tcl)
views-read:
	@$(call read_views,$(ABSTRACT_LEF),$(VIEW_LIBS))
views-read-bad:
	$(call expect_failure,$(call read_views,tests/cases/abstract_bad/eis_warp.lef,tests/cases/views_read_bad/eis_warp.lib))

# Pin geometry of the abstract held to the committed one of release 2.2, whose pins are release 1.2's
BASE_LEF ?= views/2.2/$(TOP).lef
abstract_compare = $(CHECK_PYTHON) flow/compare_abstracts.py --base $(1) --lef $(2)
MOVED_PIN_LEF := $(CHECKS)/abstract_moved_pin/$(TOP).lef
abstract-compare:
	$(call abstract_compare,$(BASE_LEF),$(ABSTRACT_LEF))
abstract-compare-bad:
	@mkdir -p $(dir $(MOVED_PIN_LEF))
	@cp $(BASE_LEF) $(MOVED_PIN_LEF)
	@patch -s --no-backup-if-mismatch $(MOVED_PIN_LEF) <tests/cases/abstract_moved_pin/eis_warp_lef.patch
	$(call expect_failure,$(call abstract_compare,$(BASE_LEF),$(MOVED_PIN_LEF)))

# Timing models against release 2.2's, a report that fails only when it can't run
BASE_VIEWS ?= views/2.2
NEW_VIEWS ?= $(BUILD)/views
views-compare:
	@mkdir -p $(BUILD)
	$(CHECK_PYTHON) flow/compare_liberty.py --base $(BASE_VIEWS) --new $(NEW_VIEWS) --output $(BUILD)/views_compare.rst

# The comparison on a model cut off inside a table, and on one with a row short of its load index
OWN_CHECKS += views-compare-bad
.PHONY: views-compare-bad
views_compare_bad = $(CHECK_PYTHON) flow/compare_liberty.py --base views/1.2 --new tests/cases/views_compare_bad/$(1) \
    --models func_ss --output $(BUILD)/views_compare_bad.rst
views-compare-bad:
	@mkdir -p $(BUILD)
	$(call expect_failure,$(call views_compare_bad,truncated))
	$(call expect_failure,$(call views_compare_bad,short_table))
