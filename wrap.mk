# Long run outside CI: one picture of 4,160 macroblocks, so that the dec
# beat's macroblock index wraps from 4095 to 0, against the model

WRAP_DIR := $(BUILD)/index_wrap
WRAP_RUN_DIR := $(WRAP_DIR)/run
WRAP_FAULT_DIR := $(WRAP_DIR)/fault
WRAP_BENCH := tb/steerage_me_tb.sv tb/index_wrap_tb.sv

# Macroblock whose expected dec beat the fault run corrupts, 4 after the wrap
WRAP_FAULT_MB ?= 4100

.PHONY: index-wrap index-wrap-fault index-wrap-case index-wrap-plain index-wrap-plain-fault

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

# The plain run first, then the back-pressure and core reset runs below
index-wrap: index-wrap-plain index-wrap-stalls index-wrap-reset index-wrap-reset-stalls index-wrap-twice

index-wrap-fault: index-wrap-plain-fault index-wrap-stalls-fault index-wrap-reset-fault index-wrap-reset-stalls-fault \
	index-wrap-twice-fault

index-wrap-plain: $(WRAP_DIR)/case.log
	@cat $<
	$(call index_wrap_run,$(WRAP_RUN_DIR),index_wrap)

# The run must fail on one expected dec beat with a flipped bit in its frame
# vector, and on the workload case, whose index never wraps.
index-wrap-plain-fault: $(WRAP_DIR)/case.log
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

# Back-pressure and core reset runs
# The same picture with a testbench of its own: once with gaps and stalls on
# every port, denser around the wrap, and once with a core reset during the
# refinement of macroblock 4,095, after which the picture is fed again as the
# next picture and wraps a second time.

WRAP_STRESS_DIR := $(WRAP_DIR)/stress
WRAP_STRESS_BENCH := tb/wrap_stress_tb.sv

# Macroblocks that a passing run has compared: the whole picture, and with the
# reset at least 4,090 before the cut and the whole picture after it
WRAP_STALLS_MINIMUM := 4160
WRAP_RESET_MINIMUM := 8250
WRAP_TWICE_MINIMUM := 8320

# Bad inputs: the sink drops beat 7 of a pred or beat 1 of a dec near the wrap
WRAP_STALLS_DROP := +drop=pred +drop_picture=0 +drop_mb=4096 +drop_beat=7
WRAP_RESET_DROP := +drop=dec +drop_picture=1 +drop_mb=4096 +drop_beat=1

.PHONY: index-wrap-stalls index-wrap-reset index-wrap-stalls-fault index-wrap-reset-fault wrap-stress-case
.PHONY: index-wrap-reset-stalls index-wrap-reset-stalls-fault index-wrap-twice index-wrap-twice-fault

# Expected beats of both pictures and of the model whose index wraps at 4095,
# derived from the case above
$(WRAP_STRESS_DIR)/cases.log: $(WRAP_DIR)/case.log model/make_wrap_cases.py
	@mkdir -p $(WRAP_STRESS_DIR)
	$(PIN) python3 model/make_wrap_cases.py --case $(WRAP_RUN_DIR)/tests/cases/index_wrap \
		--out $(WRAP_STRESS_DIR)/cases > $@.new
	mv $@.new $@

# $(call wrap_stress_run,WORK_DIR,CASE_DIR,TEST,ROW_WIDTH,MINIMUM,PLUSARGS):
# the run passes only with exit status 0, the bench's WRAP STRESS PASS and at
# least MINIMUM macroblocks compared.
define wrap_stress_run
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(abspath $(CELL_MODELS) $(RTL) $(WRAP_STRESS_BENCH)) > $(1)/files.f
	cd $(1) || exit 1; start=$$(date +%s); \
		$(PIN) $(call SIMULATE_LIST,files.f,wrap_stress_tb) +test=$(3) +cases=$(abspath $(2)) +row_width=$(4) $(6) \
			> simulation.log 2>&1; \
		status=$$?; echo "simulation ended with status $$status after $$(( $$(date +%s) - start )) s"; \
		grep -m 5 '^ERROR' simulation.log; \
		grep -E '^(cycle [0-9]+: (reset|core|first|stale|STATUS|COMMIT|picture fed|picture . macroblock 409[3-7] )|stalls|reset run|index wraps|wrap stress|test |WRAP STRESS )' \
			simulation.log; \
		compared=$$(sed -n 's/^wrap stress: \([0-9]*\) macroblocks compared.*/\1/p' simulation.log); \
		failed=0; \
		if [ $$status != 0 ]; then echo "FAIL index-wrap-$(3): the simulation ended with status $$status"; failed=1; fi; \
		if ! grep -qx 'WRAP STRESS PASS' simulation.log; then echo "FAIL index-wrap-$(3): no WRAP STRESS PASS"; failed=1; fi; \
		if [ "$${compared:-0}" -lt $(5) ]; then \
			echo "FAIL index-wrap-$(3): $${compared:-no} macroblocks compared, fewer than $(5)"; failed=1; fi; \
		if [ $$failed = 0 ]; then echo "PASS index-wrap-$(3): $$compared macroblocks compared at row width $(4)"; fi; \
		exit $$failed
endef

# $(call wrap_stress_fault,STRESS_DIR,TEST,ROW_WIDTH,MINIMUM,DROP,PICTURE,SINK):
# passes only if the run fails on the index that wraps at 4095 with a
# mismatch at macroblock 4,095 of PICTURE, and on the dropped beat with a
# missing beat of SINK.
define wrap_stress_fault
	rm -rf $(1)/fault/$(2) && mkdir -p $(1)/fault/$(2)
	! $(MAKE) --no-print-directory wrap-stress-case RTL="$(RTL)" WRAP_STRESS_BENCH="$(WRAP_STRESS_BENCH)" \
		STRESS_WORK=$(1)/fault/$(2)/wrap4095 STRESS_CASE=$(1)/cases/wrap4095 STRESS_TEST=$(2) \
		STRESS_WIDTH=$(3) STRESS_MINIMUM=$(4) > $(1)/fault/$(2)/wrap4095.log 2>&1
	grep -m 1 -E '^ERROR cycle [0-9]+: picture $(6) macroblock 4095 dec macroblock index: expected 0, got 4095' \
		$(1)/fault/$(2)/wrap4095.log
	grep 'FAIL index-wrap-$(2): no WRAP STRESS PASS' $(1)/fault/$(2)/wrap4095.log
	! $(MAKE) --no-print-directory wrap-stress-case RTL="$(RTL)" WRAP_STRESS_BENCH="$(WRAP_STRESS_BENCH)" \
		STRESS_WORK=$(1)/fault/$(2)/drop STRESS_CASE=$(1)/cases/good STRESS_TEST=$(2) \
		STRESS_WIDTH=$(3) STRESS_MINIMUM=$(4) STRESS_ARGS="$(5)" > $(1)/fault/$(2)/drop.log 2>&1
	grep -E '^ERROR cycle [0-9]+: missing beat: $(7) of picture $(6) macroblock 4096 ' $(1)/fault/$(2)/drop.log
	grep 'FAIL index-wrap-$(2): no WRAP STRESS PASS' $(1)/fault/$(2)/drop.log
endef

index-wrap-stalls: $(WRAP_STRESS_DIR)/cases.log
	@cat $<
	$(call wrap_stress_run,$(WRAP_STRESS_DIR)/stalls,$(WRAP_STRESS_DIR)/cases/good,stalls,$(ROW_WIDTH),$(WRAP_STALLS_MINIMUM))

index-wrap-reset: $(WRAP_STRESS_DIR)/cases.log
	@cat $<
	$(call wrap_stress_run,$(WRAP_STRESS_DIR)/reset,$(WRAP_STRESS_DIR)/cases/good,reset,$(ROW_WIDTH),$(WRAP_RESET_MINIMUM))

# The core reset run again with the back-pressure run's gaps and stalls
index-wrap-reset-stalls: $(WRAP_STRESS_DIR)/cases.log
	@cat $<
	$(call wrap_stress_run,$(WRAP_STRESS_DIR)/reset_stalls,$(WRAP_STRESS_DIR)/cases/good,reset_stalls,$(ROW_WIDTH),$(WRAP_RESET_MINIMUM))

# The picture twice back to back, with prompt ports and with the gaps and
# stalls, so that a picture follows one that went across the wrap
index-wrap-twice: $(WRAP_STRESS_DIR)/cases.log
	@cat $<
	$(call wrap_stress_run,$(WRAP_STRESS_DIR)/twice,$(WRAP_STRESS_DIR)/cases/good,twice,$(ROW_WIDTH),$(WRAP_TWICE_MINIMUM))
	$(call wrap_stress_run,$(WRAP_STRESS_DIR)/twice_stalls,$(WRAP_STRESS_DIR)/cases/good,twice_stalls,$(ROW_WIDTH),$(WRAP_TWICE_MINIMUM))

index-wrap-stalls-fault: $(WRAP_STRESS_DIR)/cases.log
	$(call wrap_stress_fault,$(WRAP_STRESS_DIR),stalls,$(ROW_WIDTH),$(WRAP_STALLS_MINIMUM),$(WRAP_STALLS_DROP),0,pred)

index-wrap-reset-fault: $(WRAP_STRESS_DIR)/cases.log
	$(call wrap_stress_fault,$(WRAP_STRESS_DIR),reset,$(ROW_WIDTH),$(WRAP_RESET_MINIMUM),$(WRAP_RESET_DROP),1,dec)

index-wrap-reset-stalls-fault: $(WRAP_STRESS_DIR)/cases.log
	$(call wrap_stress_fault,$(WRAP_STRESS_DIR),reset_stalls,$(ROW_WIDTH),$(WRAP_RESET_MINIMUM),$(WRAP_RESET_DROP),1,dec)

index-wrap-twice-fault: $(WRAP_STRESS_DIR)/cases.log
	$(call wrap_stress_fault,$(WRAP_STRESS_DIR),twice,$(ROW_WIDTH),$(WRAP_TWICE_MINIMUM),$(WRAP_STALLS_DROP),0,pred)
	$(call wrap_stress_fault,$(WRAP_STRESS_DIR),twice_stalls,$(ROW_WIDTH),$(WRAP_TWICE_MINIMUM),$(WRAP_STALLS_DROP),0,pred)

# One run of the stress bench, for the fault runs
wrap-stress-case:
	$(call wrap_stress_run,$(STRESS_WORK),$(STRESS_CASE),$(STRESS_TEST),$(STRESS_WIDTH),$(STRESS_MINIMUM),$(STRESS_ARGS))

# Fault runs of the checks that neither the model whose index wraps at 4,095
# nor a dropped beat reaches. Each run upsets, in one cycle, what the checks
# see of the block's pins or of a register read (+upset), or holds the sinks,
# spends a small cycle budget, resets late, names no case or expects another
# row width, and must fail with that check's message as its first error.
WRAP_CHECK_FAULTS := changed extra unknown reset_valid reset_ready quiet budget first_last no_last no_first \
	pred_first pred_row status rresp reset_late nocase width
# Runs whose fault is not an upset, so they print no fault line
WRAP_CHECK_PLAIN := budget reset_late nocase width
WRAP_CHECK_TEST_changed := stalls
WRAP_CHECK_ARGS_changed := +upset=changed +upset_mb=100
WRAP_CHECK_ERROR_changed := dec beat withdrawn or changed while its ready was low
WRAP_CHECK_TEST_extra := stalls
WRAP_CHECK_ARGS_extra := +upset=extra
WRAP_CHECK_ERROR_extra := extra dec beat after the last macroblock
WRAP_CHECK_TEST_unknown := stalls
WRAP_CHECK_ARGS_unknown := +upset=unknown +upset_mb=100
WRAP_CHECK_ERROR_unknown := X or Z on the readies of win, cur, ivec or the valids of dec, pred:
WRAP_CHECK_TEST_reset_valid := reset
WRAP_CHECK_ARGS_reset_valid := +upset=reset_valid
WRAP_CHECK_ERROR_reset_valid := synchronized core reset asserted, but the readies of win, cur, ivec and valids of dec, pred are 00001
WRAP_CHECK_TEST_reset_ready := reset
WRAP_CHECK_ARGS_reset_ready := +upset=reset_ready
WRAP_CHECK_ERROR_reset_ready := an input port is not ready in the first cycle after the core reset
WRAP_CHECK_TEST_quiet := stalls
WRAP_CHECK_ARGS_quiet := +upset=quiet +upset_mb=100
WRAP_CHECK_ERROR_quiet := time-out: no output beat for 100000 cycles
WRAP_CHECK_TEST_budget := reset
WRAP_CHECK_ARGS_budget := +budget=200000
WRAP_CHECK_ERROR_budget := time-out: cycle budget of 200000 cycles spent
WRAP_CHECK_TEST_first_last := stalls
WRAP_CHECK_ARGS_first_last := +upset=first_last +upset_mb=100
WRAP_CHECK_ERROR_first_last := dec_first and dec_last on one beat
WRAP_CHECK_TEST_no_last := stalls
WRAP_CHECK_ARGS_no_last := +upset=no_last +upset_mb=100
WRAP_CHECK_ERROR_no_last := second dec beat without dec_last
WRAP_CHECK_TEST_no_first := stalls
WRAP_CHECK_ARGS_no_first := +upset=no_first +upset_mb=100
WRAP_CHECK_ERROR_no_first := has no first beat
WRAP_CHECK_TEST_pred_first := stalls
WRAP_CHECK_ARGS_pred_first := +upset=pred_first +upset_mb=100
WRAP_CHECK_ERROR_pred_first := extra pred beat: pred beat without pred_first
WRAP_CHECK_TEST_pred_row := stalls
WRAP_CHECK_ARGS_pred_row := +upset=pred_row +upset_mb=100
WRAP_CHECK_ERROR_pred_row := pred row 0: expected
WRAP_CHECK_TEST_status := stalls
WRAP_CHECK_ARGS_status := +upset=status
WRAP_CHECK_ERROR_status := STATUS at the end reads 0x00000001, expected 0x00000000 under mask 0x00000001
WRAP_CHECK_TEST_rresp := reset
WRAP_CHECK_ARGS_rresp := +upset=rresp
WRAP_CHECK_ERROR_rresp := answered with 10
WRAP_CHECK_TEST_reset_late := reset
WRAP_CHECK_ARGS_reset_late := +reset_delay=1000
WRAP_CHECK_ERROR_reset_late := macroblock 4095's dec beats were already offered at the reset
WRAP_CHECK_TEST_nocase := stalls
WRAP_CHECK_CASE_nocase := none
WRAP_CHECK_ERROR_nocase := cases/none/win.hex not found
WRAP_CHECK_TEST_width := stalls
WRAP_CHECK_WIDTH_width := 2
WRAP_CHECK_ERROR_width := CONFIG.ROW_WIDTH reads

# $(call wrap_check_fault,STRESS_DIR,ROW_WIDTH,NAME)
define wrap_check_fault
	rm -rf $(1)/checks/$(3) && mkdir -p $(1)/checks
	! $(MAKE) --no-print-directory wrap-stress-case RTL="$(RTL)" WRAP_STRESS_BENCH="$(WRAP_STRESS_BENCH)" \
		STRESS_WORK=$(1)/checks/$(3) STRESS_CASE=$(1)/cases/$(or $(WRAP_CHECK_CASE_$(3)),good) STRESS_TEST=$(WRAP_CHECK_TEST_$(3)) \
		STRESS_WIDTH=$(or $(WRAP_CHECK_WIDTH_$(3)),$(2)) STRESS_MINIMUM=1 STRESS_ARGS="$(WRAP_CHECK_ARGS_$(3))" \
		> $(1)/checks/$(3).log 2>&1
	$(if $(filter $(3),$(WRAP_CHECK_PLAIN)),true,grep -m 1 '^cycle [0-9]*: fault: ' $(1)/checks/$(3)/simulation.log)
	grep -m 1 '^ERROR' $(1)/checks/$(3)/simulation.log | grep -F "$(WRAP_CHECK_ERROR_$(3))"
	grep 'FAIL index-wrap-$(WRAP_CHECK_TEST_$(3)): no WRAP STRESS PASS' $(1)/checks/$(3).log
endef

.PHONY: index-wrap-check-faults $(addprefix index-wrap-check-fault-,$(WRAP_CHECK_FAULTS))
index-wrap-check-faults: $(addprefix index-wrap-check-fault-,$(WRAP_CHECK_FAULTS))

$(addprefix index-wrap-check-fault-,$(WRAP_CHECK_FAULTS)): index-wrap-check-fault-%: $(WRAP_STRESS_DIR)/cases.log
	$(call wrap_check_fault,$(WRAP_STRESS_DIR),$(ROW_WIDTH),$*)
