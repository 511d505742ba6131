# The low-power grade against the row width 8 grade: every port of the top,
# at every rising edge of the clock, on every run of the bench that the
# design files list. Both grades' runs go three at a time on our pinned
# cores, one thread each.

COMPARE_DIR := $(LP_DIR)/compare
COMPARE_JOBS ?= 3
COMPARE_SCRIPT := scripts/compare_grades.py

# $(call compare_against,NAME,CANDIDATE_LABEL,CANDIDATE_DESIGN,CANDIDATE_SRC,WORK_DIR,REFERENCE_LABEL,REFERENCE_DESIGN,REFERENCE_SRC)
compare_against = $(PIN) python3 $(COMPARE_SCRIPT) --name $(1) --jobs $(COMPARE_JOBS) --work $(5) \
	--simulate '$(call SIMULATE_LIST,{files},{top}) $(SIMULATE_ONE_THREAD)' \
	--reference $(6)=$(7) --reference-models $(addprefix $(8)/,$(CELL_MODELS)) \
	--candidate $(2)=$(3) --candidate-models $(addprefix $(4)/,$(CELL_MODELS))

# The same against the row width 8 grade
# $(call compare_grades,NAME,CANDIDATE_LABEL,CANDIDATE_DESIGN,CANDIDATE_SRC,WORK_DIR)
compare_grades = $(call compare_against,$(1),$(2),$(3),$(4),$(5),w8,$(W8_DIR)/design.json,$(W8_SRC))

.PHONY: lp-compare lp-compare-fault

lp-compare: $(W8_DIR)/design.json $(LP_DIR)/design.json $(COMPARE_SCRIPT)
	@mkdir -p $(COMPARE_DIR)
	$(call compare_grades,lp-compare,w8_lp,$(LP_DIR)/design.json,$(LP_SRC),$(COMPARE_DIR))

# The comparison must fail, with its first-mismatch message on a pred port,
# on a copy of the grade's sources in which the first prediction beat after
# each reset reaches the pins one cycle late
LP_FAULT_PATCH := tests/faults/lp_pred_late.patch
LP_FAULT_DIR := $(COMPARE_DIR)/fault

lp-compare-fault: $(W8_DIR)/design.json $(LP_DIR)/design.json $(COMPARE_SCRIPT) $(LP_FAULT_PATCH)
	rm -rf $(LP_FAULT_DIR) && mkdir -p $(LP_FAULT_DIR)
	cp -r $(LP_SRC) $(LP_FAULT_DIR)/src
	patch -s -p1 -d $(LP_FAULT_DIR)/src < $(LP_FAULT_PATCH)
	sed 's#$(LP_SRC)/#$(LP_FAULT_DIR)/src/#g' $(LP_DIR)/design.json > $(LP_FAULT_DIR)/design.json
	! grep -q '$(LP_SRC)/' $(LP_FAULT_DIR)/design.json
	! $(call compare_grades,lp-compare-fault,w8_lp_fault,$(LP_FAULT_DIR)/design.json,$(LP_FAULT_DIR)/src,$(LP_FAULT_DIR)/work) \
		> $(LP_FAULT_DIR)/compare.log 2>&1
	@cat $(LP_FAULT_DIR)/compare.log
	grep -q '^FAIL lp-compare-fault: first mismatch in run .* port pred_' $(LP_FAULT_DIR)/compare.log
	@echo "PASS lp-compare-fault: the comparison failed on the late prediction beat in" \
		"$$(grep -c '^FAIL lp-compare-fault: first mismatch in run .* port pred_' $(LP_FAULT_DIR)/compare.log) runs"
