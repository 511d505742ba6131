# The 1.25 GHz grade against the block's ECO: the transfers of every
# streaming port and of the AXI slave, in order, on every run of the bench
# that the design files list, with each transfer's extra cycles in the grade.
# Both levels' runs go three at a time on our pinned cores, one thread each.

G25_COMPARE_GRADE := build/1g25
G25_COMPARE_DIR := $(G25_COMPARE_GRADE)/compare
G25_COMPARE_SCRIPT := scripts/compare_transfers.py

# The grade's revision field instantiates the kit's tie cells, whose models
# its sources carry. The grade fills strips earlier, so when the core reset
# run's second reset comes its sources stand a picture further on, and the
# transfers after that reset are left out.
# $(call compare_transfers,NAME,CANDIDATE_LABEL,CANDIDATE_DESIGN,CANDIDATE_SRC,WORK_DIR)
compare_transfers = $(PIN) python3 $(G25_COMPARE_SCRIPT) --name $(1) --jobs $(COMPARE_JOBS) --work $(5) \
	--restart-apart test=core_reset \
	--simulate '$(call SIMULATE_LIST,{files},{top}) $(SIMULATE_ONE_THREAD)' \
	--reference block_eco=$(ECO_DIR)/design.json --reference-models $(addprefix $(ECO_SRC)/,$(CELL_MODELS)) \
	--candidate $(2)=$(3) --candidate-models $(addprefix $(4)/,$(LP_MODELS))

.PHONY: g25-compare g25-compare-fault

g25-compare: $(ECO_DIR)/design.json $(G25_COMPARE_GRADE)/design.json $(G25_COMPARE_SCRIPT) scripts/compare_grades.py
	@mkdir -p $(G25_COMPARE_DIR)
	$(call compare_transfers,g25-compare,1g25,$(G25_COMPARE_GRADE)/design.json,$(G25_COMPARE_GRADE)/src,$(G25_COMPARE_DIR)) \
		--latency $(G25_COMPARE_DIR)/latency.txt

# The comparison must fail on each of two copies of the grade's sources, with
# its first mismatch on the port that the fault breaks: beats 5 and 6 of the
# third prediction swapped (pred), and the second beat of the third decision
# dropped (dec). The whole set of runs takes seconds, so the copies run all
# of it.
G25_FAULT_DIR := $(G25_COMPARE_DIR)/fault

# $(call g25_fault_run,FAULT,PORT) in a recipe
define g25_fault_run
	rm -rf $(G25_FAULT_DIR)/$(1) && mkdir -p $(G25_FAULT_DIR)/$(1)
	cp -r $(G25_COMPARE_GRADE)/src $(G25_FAULT_DIR)/$(1)/src
	patch -s -p1 -d $(G25_FAULT_DIR)/$(1)/src < tests/faults/g25_$(1).patch
	sed 's#$(G25_COMPARE_GRADE)/src/#$(G25_FAULT_DIR)/$(1)/src/#g' $(G25_COMPARE_GRADE)/design.json > $(G25_FAULT_DIR)/$(1)/design.json
	! grep -q '$(G25_COMPARE_GRADE)/src/' $(G25_FAULT_DIR)/$(1)/design.json
	! $(call compare_transfers,g25-compare,1g25_$(1),$(G25_FAULT_DIR)/$(1)/design.json,$(G25_FAULT_DIR)/$(1)/src,$(G25_FAULT_DIR)/$(1)/work) > $(G25_FAULT_DIR)/$(1)/compare.log 2>&1
	@grep -E '^FAIL g25-compare: (first mismatch|[0-9]+ of [0-9]+ runs failed)' $(G25_FAULT_DIR)/$(1)/compare.log
	grep -q '^FAIL g25-compare: first mismatch in run .* port $(2) transfer ' $(G25_FAULT_DIR)/$(1)/compare.log
	grep -qE '^FAIL g25-compare: [0-9]+ of [0-9]+ runs failed$$' $(G25_FAULT_DIR)/$(1)/compare.log
endef

g25-compare-fault: $(ECO_DIR)/design.json $(G25_COMPARE_GRADE)/design.json $(G25_COMPARE_SCRIPT) scripts/compare_grades.py \
		tests/faults/g25_pred_swap.patch tests/faults/g25_dec_drop.patch
	$(call g25_fault_run,pred_swap,pred)
	$(call g25_fault_run,dec_drop,dec)
	@echo "PASS g25-compare-fault: the comparison failed on both fault copies of the grade," \
		"first on pred with two prediction beats swapped and on dec with a decision beat dropped"
