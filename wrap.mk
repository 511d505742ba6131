# Long run outside CI: one picture of 4,160 macroblocks, so that the dec
# beat's macroblock index wraps from 4095 to 0, against the model

WRAP_DIR := $(BUILD)/index_wrap
WRAP_RUN_DIR := $(WRAP_DIR)/run
WRAP_FAULT_DIR := $(WRAP_DIR)/fault
WRAP_BENCH := tb/steerage_me_tb.sv tb/index_wrap_tb.sv

# Macroblock whose expected dec beat the fault run corrupts, 4 after the wrap
WRAP_FAULT_MB ?= 4100

.PHONY: index-wrap index-wrap-fault index-wrap-case

# The case is about 40 MB and takes the model some ten minutes, so it is
# written again only when the model changes.
$(WRAP_DIR)/case.log: model/make_cases.py model/me_model.py
	@mkdir -p $(WRAP_RUN_DIR)
	$(PIN) python3 model/make_cases.py --long index_wrap --out $(WRAP_RUN_DIR)/tests/cases > $@.new
	mv $@.new $@

# $(call index_wrap_run,WORK_DIR,CASE): the bench reads tests/cases/CASE
# below the work folder. The run passes only with the bench's own verdict and
# more than 4,096 macroblocks compared.
define index_wrap_run
	printf '%s\n' $(abspath $(CELL_MODELS) $(RTL) $(WRAP_BENCH)) > $(1)/files.f
	cd $(1) || exit 1; start=$$(date +%s); \
		$(PIN) $(call SIMULATE_LIST,files.f,index_wrap_tb) +test=index_wrap +case=$(2) > simulation.log 2>&1; \
		status=$$?; echo "simulation ended with status $$status after $$(( $$(date +%s) - start )) s"; \
		grep -m 5 '^ERROR' simulation.log; \
		grep -E '^(cycle .* index [0-9]+|index wrap: |test |BENCH )' simulation.log; \
		compared=$$(sed -n 's/^index wrap: \([0-9]*\) macroblocks compared.*/\1/p' simulation.log); \
		failed=0; \
		if [ $$status != 0 ]; then echo "FAIL index-wrap: the simulation ended with status $$status"; failed=1; fi; \
		if ! grep -qx 'BENCH PASS' simulation.log; then echo "FAIL index-wrap: no BENCH PASS"; failed=1; fi; \
		if [ "$${compared:-0}" -le 4096 ]; then \
			echo "FAIL index-wrap: $${compared:-no} macroblocks compared, not more than 4096"; failed=1; fi; \
		if [ $$failed = 0 ]; then echo "PASS index-wrap: $$compared macroblocks compared across the index wrap"; fi; \
		exit $$failed
endef

index-wrap: $(WRAP_DIR)/case.log
	@cat $<
	$(call index_wrap_run,$(WRAP_RUN_DIR),index_wrap)

# The run must fail on one expected dec beat with a flipped bit in its frame
# vector, and on the workload case, whose index never wraps.
index-wrap-fault: $(WRAP_DIR)/case.log
	rm -rf $(WRAP_FAULT_DIR) && mkdir -p $(WRAP_FAULT_DIR)/corrupt/tests/cases/index_wrap $(WRAP_FAULT_DIR)/short/tests/cases
	ln -s $(abspath $(WRAP_RUN_DIR)/tests/cases/index_wrap)/*.hex $(WRAP_FAULT_DIR)/corrupt/tests/cases/index_wrap/
	rm $(WRAP_FAULT_DIR)/corrupt/tests/cases/index_wrap/dec.hex
	python3 -c "import sys; lines = open(sys.argv[1]).read().splitlines(); at = 1 + 2 * int(sys.argv[2]); \
		lines[at] = f'{int(lines[at], 16) ^ 1 << 16:032x}'; print(*lines, sep='\n')" \
		$(WRAP_RUN_DIR)/tests/cases/index_wrap/dec.hex $(WRAP_FAULT_MB) > $(WRAP_FAULT_DIR)/corrupt/tests/cases/index_wrap/dec.hex
	! $(MAKE) --no-print-directory index-wrap-case WRAP_CASE_DIR=$(WRAP_FAULT_DIR)/corrupt WRAP_CASE=index_wrap \
		> $(WRAP_FAULT_DIR)/corrupt.log 2>&1
	grep -E 'ERROR .*picture 0 macroblock $(WRAP_FAULT_MB) .*dec frame vector' $(WRAP_FAULT_DIR)/corrupt.log
	grep 'FAIL index-wrap: no BENCH PASS' $(WRAP_FAULT_DIR)/corrupt.log
	ln -s $(abspath tests/cases/workload) $(WRAP_FAULT_DIR)/short/tests/cases/workload
	! $(MAKE) --no-print-directory index-wrap-case WRAP_CASE_DIR=$(WRAP_FAULT_DIR)/short WRAP_CASE=workload \
		> $(WRAP_FAULT_DIR)/short.log 2>&1
	grep 'ERROR .*no compared macroblock index wrapped' $(WRAP_FAULT_DIR)/short.log
	grep 'FAIL index-wrap: .* not more than 4096' $(WRAP_FAULT_DIR)/short.log

# One run of the bench on the case WRAP_CASE below WRAP_CASE_DIR
index-wrap-case:
	$(call index_wrap_run,$(WRAP_CASE_DIR),$(WRAP_CASE))
