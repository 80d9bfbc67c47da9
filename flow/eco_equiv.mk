# Proof of an ECO's final netlist, in two parts. The cones of the patched registers are proved against the
# project's synthesis of the patched RTL, cut at the registers, ports and macros around them, which keep
# their names. The whole netlist is then proved against the patched RTL, on a copy in which each spare flop
# that holds a new register carries that register's name. Under its spare name the synthesis's hints place
# no new register, and the whole proof ends undecided. A fault in a cone leaves the whole proof undecided
# too, so the cone proof runs first and names the register whose next state differs.
ECO_PROOF ?= $(ECO_OUT)/equivalence
ECO_PROOF_BAD := $(ECO_OUT)/equivalence_bad
eco_proof = $(MAKE) --no-print-directory BUILD=$(ECO_OUT) DESIGN=$(ECO_OUT)/design.json eco-equivalence-proof \
    ECO_NETLIST=$(1) ECO_PROOF=$(2)

.PHONY: eco-equivalence eco-equivalence-bad eco-equivalence-proof

eco-equivalence: eco-layout
	@$(call eco_proof,$(ECO_OUT)/final.v,$(ECO_PROOF))

# Runs in a make of its own whose BUILD and DESIGN are the ECO's, on the netlist ECO_NETLIST
eco-equivalence-proof:
	@mkdir -p $(ECO_PROOF)
	@python3 flow/eco_cones.py --record $(ECO_WORK)/patch.rst --edits $(ECO_WORK)/edits.txt --netlist $(ECO_NETLIST) \
	    --synthesis $(ECO_OUT)/synth/synth.v --liberty $(LIB_FILES) --named $(ECO_PROOF)/final.v --folder $(ECO_PROOF)/cones
	@( $(call equivalence_cones,$(ECO_PROOF)/cones/run,$(ECO_PROOF)/cones/synthesis.v,$(ECO_PROOF)/cones/layout.v) ) \
	    >$(ECO_PROOF)/cones.log 2>&1; $(call equivalence_points,$(ECO_PROOF)/cones/run,$$?,cones)
	@rm -rf $(ECO_PROOF)/run && ( $(call reference,$(ECO_PROOF)) && \
	    $(call equivalence,$(ECO_PROOF),$(ECO_PROOF)/final.v) ) >$(ECO_PROOF)/whole.log 2>&1; \
	    $(call equivalence_points,$(ECO_PROOF)/run,$$?,whole,$(ECO_PROOF)/ref.v)

# A copy of the ECO's netlist with two inputs of one patched spare gate swapped must fail, naming the point
eco-equivalence-bad: eco-layout
	@mkdir -p $(ECO_PROOF_BAD)
	@python3 flow/eco_swap_pins.py --netlist $(ECO_OUT)/final.v --edits $(ECO_WORK)/edits.txt --liberty $(LIB_FILES) \
	    --output $(ECO_PROOF_BAD)/swapped.v
	@if $(call eco_proof,$(ECO_PROOF_BAD)/swapped.v,$(ECO_PROOF_BAD)) >$(ECO_PROOF_BAD)/proof.log 2>&1; then \
	    cat $(ECO_PROOF_BAD)/proof.log; echo "$@: the proof passed a netlist with swapped pins"; exit 1; fi
	@grep -E "^(cones|whole): differs at " $(ECO_PROOF_BAD)/proof.log || { tail -5 $(ECO_PROOF_BAD)/proof.log; \
	    echo "$@: the proof failed without naming the point that differs"; exit 1; }
	@echo "$@: the proof failed the swapped netlist, as it must"
