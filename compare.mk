# The low-power grade against the row width 8 grade: every port of the top,
# at every rising edge of the clock, on every run of the bench that the
# design files list. Both grades' runs go three at a time on our pinned
# cores, one thread each.

COMPARE_DIR := $(LP_DIR)/compare
COMPARE_JOBS ?= 3
COMPARE_SCRIPT := scripts/compare_grades.py

# Each grade's cell models lie below its sources: CELL_MODELS, or the list
# that the call gives. Each grade's bench is built with the defines of its
# design file.
# $(call compare_against,NAME,CANDIDATE_LABEL,CANDIDATE_DESIGN,CANDIDATE_SRC,WORK_DIR,REFERENCE_LABEL,REFERENCE_DESIGN,REFERENCE_SRC[,CANDIDATE_MODELS[,REFERENCE_MODELS]])
compare_against = $(PIN) python3 $(COMPARE_SCRIPT) --name $(1) --jobs $(COMPARE_JOBS) --work $(5) \
	--simulate '$(call SIMULATE_LIST,{files},{top}) $(SIMULATE_ONE_THREAD)' \
	--reference $(6)=$(7) --reference-models $(addprefix $(8)/,$(or $(10),$(CELL_MODELS))) \
	--candidate $(2)=$(3) --candidate-models $(addprefix $(4)/,$(or $(9),$(CELL_MODELS)))

# The low-power grade's revision field instantiates the kit's tie cells, whose
# models its sources and the ECO's carry
LP_MODELS := $(CELL_MODELS) sim/tie_cells.v

# A copy of the low-power grade against the row width 8 grade
# $(call compare_grades,NAME,CANDIDATE_LABEL,CANDIDATE_DESIGN,CANDIDATE_SRC,WORK_DIR)
compare_grades = $(call compare_against,$(1),$(2),$(3),$(4),$(5),w8,$(W8_DIR)/design.json,$(W8_SRC),$(LP_MODELS))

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

# The low-power grade's metal-only ECO against the grade, on the same ports,
# edges and runs, each bench built with its own design file's defines. The
# ECO reads revision 0x02 in ID and LOW_POWER in CONFIG, so its read data
# may differ from the grade's in those two answers alone: from the edge at
# which s_axi_rdata loads for a read of ID or CONFIG up to its next load.
LPE_COMPARE_DIR := $(LPE_DIR)/compare
LPE_READ_EXCEPTIONS := --read-data s_axi_rdata \
	--read-exception 0x000=0x534D4501:0x534D4502 --read-exception 0x00C=0x00000008:0x00000018

# $(call compare_eco,NAME,CANDIDATE_LABEL,CANDIDATE_DESIGN,CANDIDATE_SRC,WORK_DIR)
compare_eco = $(call compare_against,$(1),$(2),$(3),$(4),$(5),w8_lp,$(LP_DIR)/design.json,$(LP_SRC),$(LP_MODELS),$(LP_MODELS)) \
	$(LPE_READ_EXCEPTIONS)

.PHONY: lpe-compare lpe-compare-fault lpe-bench-defines-fault

lpe-compare: $(LP_DIR)/design.json $(LPE_DIR)/design.json $(COMPARE_SCRIPT)
	@mkdir -p $(LPE_COMPARE_DIR)
	$(call compare_eco,lpe-compare,w8_lp_eco,$(LPE_DIR)/design.json,$(LPE_SRC),$(LPE_COMPARE_DIR))

# The comparison must fail, with its first-mismatch message on s_axi_rdata in
# every run, on each of two copies of the ECO's sources: one whose revision
# is 0x03, and one that also sets LOW_POWER in STATUS
LPE_FAULTS := revision status_low_power
LPE_FAULT_DIR := $(LPE_COMPARE_DIR)/fault
LPE_FAULT_MISMATCH := ^FAIL lpe-compare-fault: first mismatch in run .* output port s_axi_rdata: w8_lp [0-9a-f]*, w8_lp_eco_

# $(call lpe_fault_run,FAULT) in a recipe: the copy made by
# tests/faults/lpe_FAULT.patch and its comparison, which must fail in every
# run with its first mismatch on s_axi_rdata
define lpe_fault_run
	rm -rf $(LPE_FAULT_DIR)/$(1) && mkdir -p $(LPE_FAULT_DIR)/$(1)
	cp -r $(LPE_SRC) $(LPE_FAULT_DIR)/$(1)/src
	patch -s -p1 -d $(LPE_FAULT_DIR)/$(1)/src < tests/faults/lpe_$(1).patch
	sed 's#$(LPE_SRC)/#$(LPE_FAULT_DIR)/$(1)/src/#g' $(LPE_DIR)/design.json > $(LPE_FAULT_DIR)/$(1)/design.json
	! grep -q '$(LPE_SRC)/' $(LPE_FAULT_DIR)/$(1)/design.json
	! $(call compare_eco,lpe-compare-fault,w8_lp_eco_$(1),$(LPE_FAULT_DIR)/$(1)/design.json,$(LPE_FAULT_DIR)/$(1)/src,$(LPE_FAULT_DIR)/$(1)/work) \
		> $(LPE_FAULT_DIR)/$(1)/compare.log 2>&1
	@grep -E '^FAIL lpe-compare-fault: (first mismatch|[0-9]+ of [0-9]+ runs failed)' $(LPE_FAULT_DIR)/$(1)/compare.log
	runs=$$(sed -n 's/^FAIL lpe-compare-fault: \([0-9]*\) of \1 runs failed$$/\1/p' $(LPE_FAULT_DIR)/$(1)/compare.log); \
		test -n "$$runs" && test "$$(grep -c '$(LPE_FAULT_MISMATCH)$(1) [0-9a-f]*' $(LPE_FAULT_DIR)/$(1)/compare.log)" = "$$runs"
endef

lpe-compare-fault: $(LP_DIR)/design.json $(LPE_DIR)/design.json $(COMPARE_SCRIPT) $(LPE_FAULTS:%=tests/faults/lpe_%.patch)
	$(call lpe_fault_run,revision)
	$(call lpe_fault_run,status_low_power)
	@echo "PASS lpe-compare-fault: the comparison failed in every run, with its first mismatch on s_axi_rdata," \
		"on both fault copies of the ECO: $(LPE_FAULTS)"

# The ECO's bench must fail on its first ID read when it is built without
# the ECO's bench defines, so expecting revision 0x01, and pass with them,
# on one short run of the simulator
LPE_DEFINES_DIR := $(LPE_COMPARE_DIR)/bench_defines
LPE_DEFINES_RUN := +test=edges +cases=$(LPE_SRC)/tests/cases/
LPE_ID_MISMATCH := ^ERROR cycle [0-9]*: ID after the power-on reset: register 0x000 reads 0x534d4502, expected 0x534d4501 [(]

lpe-bench-defines-fault: $(LPE_DIR)/design.json
	rm -rf $(LPE_DEFINES_DIR) && mkdir -p $(LPE_DEFINES_DIR)
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
		print(*map(os.path.abspath, sys.argv[2:] + design["files"] + design["bench"]["files"]), sep="\n")' \
		$(LPE_DIR)/design.json $(addprefix $(LPE_SRC)/,$(LP_MODELS)) > $(LPE_DEFINES_DIR)/files.f
	python3 -c 'import json, sys; print(*("-D " + define for define in json.load(open(sys.argv[1]))["bench"]["defines"]))' \
		$(LPE_DIR)/design.json > $(LPE_DEFINES_DIR)/defines.txt
	grep -q -- '-D EXPECT_REVISION=' $(LPE_DEFINES_DIR)/defines.txt
	$(PIN) $(call SIMULATE_LIST,$(LPE_DEFINES_DIR)/files.f,steerage_me_tb) $(SIMULATE_ONE_THREAD) $(LPE_DEFINES_RUN) \
		> $(LPE_DEFINES_DIR)/without.log 2>&1; test $$? = 0
	@grep -m 1 '^ERROR' $(LPE_DEFINES_DIR)/without.log; grep '^BENCH ' $(LPE_DEFINES_DIR)/without.log
	grep -m 1 '^ERROR' $(LPE_DEFINES_DIR)/without.log | grep -q '$(LPE_ID_MISMATCH)'
	grep -qx 'BENCH FAIL' $(LPE_DEFINES_DIR)/without.log && ! grep -q '^BENCH PASS' $(LPE_DEFINES_DIR)/without.log
	$(PIN) $(call SIMULATE_LIST,$(LPE_DEFINES_DIR)/files.f,steerage_me_tb) $(SIMULATE_ONE_THREAD) \
		$$(cat $(LPE_DEFINES_DIR)/defines.txt) $(LPE_DEFINES_RUN) > $(LPE_DEFINES_DIR)/with.log 2>&1; test $$? = 0
	@grep '^BENCH ' $(LPE_DEFINES_DIR)/with.log
	grep -qx 'BENCH PASS' $(LPE_DEFINES_DIR)/with.log && ! grep -q -e '^BENCH FAIL' -e '^ERROR' $(LPE_DEFINES_DIR)/with.log
	@echo "PASS lpe-bench-defines-fault: built without its defines, the ECO's bench failed on its first ID read," \
		"and with $$(cat $(LPE_DEFINES_DIR)/defines.txt) it passed"
