# Release 2.1's final database, built again from its own commit. It is the base layers of release 2.2, whose
# change is one of metal alone, so the base must be 2.1's to the byte: its views equal views/2.1 and its final
# DEF has the digest committed in eco/release_2_2/base_final_def.sha256.

BASE_COMMIT := ae5fc489ccbbf71b9425b9a8b457ea5547e6c356
BASE_TREE := build/base_2_1
BASE_SOURCE := $(BASE_TREE)/src
BASE_LAYOUT := $(BASE_SOURCE)/build/eis_warp
BASE_DIGEST := eco/release_2_2/base_final_def.sha256
BASE_VIEW_FILES := $(notdir $(wildcard views/2.1/*))

.PHONY: base base-source base-layout base-check base-check-bad

base: base-check

# The commit's files, taken again whenever the tree holds another commit
base-source:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || \
	    { echo "base: commit $(BASE_COMMIT) is not in this clone (a full clone is needed)"; exit 1; }
	@if [ "$$(cat $(BASE_SOURCE)/.commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	    rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE) && \
	    git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE) && echo $(BASE_COMMIT) >$(BASE_SOURCE)/.commit; fi

# The commit's own flow to its views, with the thread count that release 2.1 was built with
base-layout: base-source
	@$(MAKE) --no-print-directory -C $(BASE_SOURCE) views THREADS=8 >$(BASE_TREE)/layout.log 2>&1 || \
	    { tail -20 $(BASE_TREE)/layout.log; echo "base: release 2.1's flow failed"; exit 1; }
	@echo "base: release 2.1 built in $(BASE_LAYOUT)"

base_check = python3 flow/base_check.py --digest $(BASE_DIGEST) --def $(1)/final.def --views $(1)/views \
    --reference views/2.1 $(foreach name,$(BASE_VIEW_FILES),--file $(name))
base-check: base-layout
	@$(call base_check,$(BASE_LAYOUT))

# A DEF that is not release 2.1's and a timing model with one value changed must each be named
BASE_BAD := $(BUILD)/checks/base_bad
base-check-bad:
	@rm -rf $(BASE_BAD) && mkdir -p $(BASE_BAD)/views
	@cp views/2.1/* $(BASE_BAD)/views/ && cp tests/cases/base_bad/final.def $(BASE_BAD)/
	@sed -i '0,/values("/s/values("124.82/values("124.83/' $(BASE_BAD)/views/eis_warp_func_ss.lib
	$(call expect_failure,$(call base_check,$(BASE_BAD)) >$(BASE_BAD)/check.log 2>&1)
	@grep -q "final DEF digest" $(BASE_BAD)/check.log && grep -q "eis_warp_func_ss.lib differs" $(BASE_BAD)/check.log || \
	    { cat $(BASE_BAD)/check.log; echo "$@: the check did not name both faults"; exit 1; }
OWN_CHECKS += base-check-bad
