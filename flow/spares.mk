# Spare cells of the final layout: reach from every functional register, and their share of the cell area

OWN_CHECKS += spare-reach spare-reach-bad
.PHONY: spare-reach spare-reach-bad

SPARE_DEF ?= $(BUILD)/final.def
SPARE_REPORT ?= $(BUILD)/spare_reach.rpt
SPARE_BAD_REPORT := $(CHECKS)/spare_reach_bad.rpt
spare_reach = $(CHECK_PYTHON) flow/spare_reach.py --def $(1) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
    --output $(2) >/dev/null

spare-reach:
	@$(call spare_reach,$(SPARE_DEF),$(SPARE_REPORT)); status=$$?; sed -n '/^Spare area/p;/^Clusters/p;/^Reach worst/p;/^FAIL/p;/^spare reach:/p' \
	    $(SPARE_REPORT); echo "report: $(SPARE_REPORT)"; exit $$status

# A register beside a cluster that lacks its flop, so beyond the reach of every usable cluster
spare-reach-bad:
	$(call expect_failure,$(call spare_reach,tests/cases/spare_reach_bad/layout.def,$(SPARE_BAD_REPORT)))
	@grep -q "^FAIL 1 register(s) lie farther than" $(SPARE_BAD_REPORT) && grep -q "not qualifying: spare_001 .*no flop" \
	    $(SPARE_BAD_REPORT) || { cat $(SPARE_BAD_REPORT); echo "$@: the check failed for another reason"; exit 1; }

# Registers within reach of each cluster, and with a patch step's record on the same layout, what its gates
# needed against the spares that stood near them (make spare-density SPARE_PATCH_RECORD=FOLDER/eco/patch.rst)
OWN_CHECKS += spare-density-bad
.PHONY: spare-density spare-density-bad

SPARE_PATCH_RECORD ?=
SPARE_DENSITY_REPORT ?= $(BUILD)/spare_density.rpt
spare_density = $(CHECK_PYTHON) flow/spare_density.py --def $(1) --lef $(SC_LEFS) $(MACRO_LEFS) \
    $(if $(2),--patch-record $(2)) --output $(3) >/dev/null

spare-density:
	@$(call spare_density,$(SPARE_DEF),$(SPARE_PATCH_RECORD),$(SPARE_DENSITY_REPORT)); status=$$?; \
	    sed -n '/^Clusters with no/p;/^Group /p;/^  short of/p;/^FAIL/p;/^spare density:/p' $(SPARE_DENSITY_REPORT); \
	    echo "report: $(SPARE_DENSITY_REPORT)"; exit $$status

# A patch record of release 2.1 read against a small layout that lacks its spares, and that layout cut off
SPARE_DENSITY_BAD := tests/cases/spare_density_bad
SPARE_DENSITY_BAD_REPORT := $(CHECKS)/spare_density_bad.rpt
spare-density-bad:
	$(call expect_failure,$(call spare_density,$(SPARE_DENSITY_BAD)/layout.def,$(SPARE_DENSITY_BAD)/patch.rst,$(SPARE_DENSITY_BAD_REPORT)))
	@grep -q "^FAIL the patch record uses 2 spare(s) that the layout does not hold" $(SPARE_DENSITY_BAD_REPORT) || \
	    { cat $(SPARE_DENSITY_BAD_REPORT); echo "$@: the survey failed for another reason"; exit 1; }
	$(call expect_failure,$(call spare_density,$(SPARE_DENSITY_BAD)/truncated.def,,$(SPARE_DENSITY_BAD_REPORT)))
	@grep -q "^FAIL .* ends inside its COMPONENTS section" $(SPARE_DENSITY_BAD_REPORT) || \
	    { cat $(SPARE_DENSITY_BAD_REPORT); echo "$@: the survey failed for another reason"; exit 1; }
