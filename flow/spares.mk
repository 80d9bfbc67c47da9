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
