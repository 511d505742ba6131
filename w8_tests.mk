# Row width 8 grade: its warp unit bench and index wrap run

W8_RTL = $(shell python3 -c 'import json; print(*json.load(open("$(W8_DIR)/design.json"))["files"])' 2>/dev/null)

.PHONY: w8-warp-unit w8-index-wrap-run w8-index-wrap w8-index-wrap-fault w8-index-wrap-plain-fault

# The bench takes the clamp from the tree that it runs from, so it runs from
# the derivative's copy
w8-warp-unit: w8-src
	bash $(W8_SRC)/tests/unit/warp_unit/run.sh $(abspath $(W8_DIR))/warp_unit > $(W8_DIR)/warp_unit.log 2>&1 \
		|| { grep -E 'ERROR|left out|failed' $(W8_DIR)/warp_unit.log | head -20; exit 1; }
	@grep -E 'left out|releases checked|passed' $(W8_DIR)/warp_unit.log

# Index wrap
# The generic w8-index-wrap would write the case with the released model and
# run the released bench. Here both come from the derivative's copy, in a
# folder of their own.
W8_WRAP_DIR := $(W8_DIR)/wrap
W8_WRAP_RUN_DIR := $(W8_WRAP_DIR)/run
W8_WRAP_BENCH := $(W8_SRC)/tb/steerage_me_tb.sv $(W8_SRC)/tb/index_wrap_tb.sv

$(W8_WRAP_DIR)/case.log: model/make_cases.py model/me_model.py $(filter %model.patch,$(W8_PATCHES)) | w8-src
	@mkdir -p $(W8_WRAP_RUN_DIR)
	$(PIN) python3 $(W8_SRC)/model/make_cases.py --long index_wrap --out $(W8_WRAP_RUN_DIR)/tests/cases > $@.new
	mv $@.new $@

w8-index-wrap-run: RTL = $(W8_RTL)
w8-index-wrap-run: WRAP_BENCH = $(W8_WRAP_BENCH)
w8-index-wrap-run: $(W8_WRAP_DIR)/case.log
	@cat $<
	$(call index_wrap_run,$(W8_WRAP_RUN_DIR),index_wrap)

w8-index-wrap: w8-index-wrap-run w8-index-wrap-stalls w8-index-wrap-reset w8-index-wrap-reset-stalls \
	w8-index-wrap-twice

w8-index-wrap-fault: w8-index-wrap-plain-fault w8-index-wrap-stalls-fault w8-index-wrap-reset-fault \
	w8-index-wrap-reset-stalls-fault w8-index-wrap-twice-fault

# The same two bad inputs as the block's fault run, on the derivative. The
# inner make must not write the case again with the released model.
w8-index-wrap-plain-fault: $(W8_WRAP_DIR)/case.log
	$(MAKE) --no-print-directory -o $< index-wrap-plain-fault WRAP_DIR=$(W8_WRAP_DIR) WRAP_BENCH="$(W8_WRAP_BENCH)" RTL="$(W8_RTL)"

# Back-pressure and core reset runs on the derivative's RTL. Their cases come
# from the derivative's case and model. No patch touches the stress bench, so
# it runs from the tree.
W8_WRAP_STRESS_DIR := $(W8_WRAP_DIR)/stress
W8_STRESS_TARGETS := w8-index-wrap-stalls w8-index-wrap-reset w8-index-wrap-stalls-fault w8-index-wrap-reset-fault \
	w8-index-wrap-reset-stalls w8-index-wrap-reset-stalls-fault w8-index-wrap-twice w8-index-wrap-twice-fault

.PHONY: $(W8_STRESS_TARGETS)

$(W8_WRAP_STRESS_DIR)/cases.log: $(W8_WRAP_DIR)/case.log model/make_wrap_cases.py | w8-src
	@mkdir -p $(W8_WRAP_STRESS_DIR)
	$(PIN) python3 model/make_wrap_cases.py --model-dir $(W8_SRC)/model --case $(W8_WRAP_RUN_DIR)/tests/cases/index_wrap \
		--out $(W8_WRAP_STRESS_DIR)/cases > $@.new
	mv $@.new $@

$(W8_STRESS_TARGETS): RTL = $(W8_RTL)
$(W8_STRESS_TARGETS): $(W8_WRAP_STRESS_DIR)/cases.log

w8-index-wrap-stalls:
	@cat $<
	$(call wrap_stress_run,$(W8_WRAP_STRESS_DIR)/stalls,$(W8_WRAP_STRESS_DIR)/cases/good,stalls,8,$(WRAP_STALLS_MINIMUM))

w8-index-wrap-reset:
	@cat $<
	$(call wrap_stress_run,$(W8_WRAP_STRESS_DIR)/reset,$(W8_WRAP_STRESS_DIR)/cases/good,reset,8,$(WRAP_RESET_MINIMUM))

w8-index-wrap-stalls-fault:
	$(call wrap_stress_fault,$(W8_WRAP_STRESS_DIR),stalls,8,$(WRAP_STALLS_MINIMUM),$(WRAP_STALLS_DROP),0,pred)

w8-index-wrap-reset-fault:
	$(call wrap_stress_fault,$(W8_WRAP_STRESS_DIR),reset,8,$(WRAP_RESET_MINIMUM),$(WRAP_RESET_DROP),1,dec)

w8-index-wrap-reset-stalls:
	@cat $<
	$(call wrap_stress_run,$(W8_WRAP_STRESS_DIR)/reset_stalls,$(W8_WRAP_STRESS_DIR)/cases/good,reset_stalls,8,$(WRAP_RESET_MINIMUM))

w8-index-wrap-reset-stalls-fault:
	$(call wrap_stress_fault,$(W8_WRAP_STRESS_DIR),reset_stalls,8,$(WRAP_RESET_MINIMUM),$(WRAP_RESET_DROP),1,dec)

w8-index-wrap-twice:
	@cat $<
	$(call wrap_stress_run,$(W8_WRAP_STRESS_DIR)/twice,$(W8_WRAP_STRESS_DIR)/cases/good,twice,8,$(WRAP_TWICE_MINIMUM))
	$(call wrap_stress_run,$(W8_WRAP_STRESS_DIR)/twice_stalls,$(W8_WRAP_STRESS_DIR)/cases/good,twice_stalls,8,$(WRAP_TWICE_MINIMUM))

w8-index-wrap-twice-fault:
	$(call wrap_stress_fault,$(W8_WRAP_STRESS_DIR),twice,8,$(WRAP_TWICE_MINIMUM),$(WRAP_STALLS_DROP),0,pred)
	$(call wrap_stress_fault,$(W8_WRAP_STRESS_DIR),twice_stalls,8,$(WRAP_TWICE_MINIMUM),$(WRAP_STALLS_DROP),0,pred)

# The fault runs of the stress bench's other checks, on the derivative
W8_CHECK_TARGETS := $(addprefix w8-index-wrap-check-fault-,$(WRAP_CHECK_FAULTS))

.PHONY: w8-index-wrap-check-faults $(W8_CHECK_TARGETS)
w8-index-wrap-check-faults: $(W8_CHECK_TARGETS)

$(W8_CHECK_TARGETS): RTL = $(W8_RTL)
$(W8_CHECK_TARGETS): w8-index-wrap-check-fault-%: $(W8_WRAP_STRESS_DIR)/cases.log
	$(call wrap_check_fault,$(W8_WRAP_STRESS_DIR),8,$*)

# Proof of sign-off mutant 105 against the design at the search engine's
# outputs, after mutant 5, which the same set-up must find different
W8_MUTANT_DIR := $(W8_DIR)/mutant_105
W8_ENGINE_RTL = $(addprefix $(W8_SRC)/rtl/,me_search_engine.v me_pass_control.v me_row_select.v \
	me_half_filter.v me_quarter_stage.v me_vertical_select.v me_candidate_engine.v me_sad_row.v me_clock_gate.v)
W8_MUTANT_ARGS = tests/mutants/me_search_engine_read.v $(W8_ENGINE_RTL)

.PHONY: w8-mutant-105-proof
w8-mutant-105-proof: w8-src
	bash tools/mutant_proof.sh --threads 4 --wall 1200 --expect different $(W8_MUTANT_DIR)/fault tests/mutants/w8_pass_control_5.patch $(W8_MUTANT_ARGS)
	bash tools/mutant_proof.sh --threads 4 --wall 2700 $(W8_MUTANT_DIR)/proof tests/mutants/w8_pass_control_105.patch $(W8_MUTANT_ARGS)

# The same two mutants in a miter of the open tools, by pdr. The
# k-induction runs take --engine "smtbmc yices" and --depth 64, above the
# longest pass of 56 cycles from start to result.
.PHONY: w8-mutant-105-miter
w8-mutant-105-miter: w8-src
	bash scripts/mutant_miter.sh --engine "abc pdr" --timeout 900 --expect fail $(W8_MUTANT_DIR)/miter_pdr_fault tests/mutants/w8_pass_control_5.patch $(W8_MUTANT_ARGS)
	bash scripts/mutant_miter.sh --engine "abc pdr" --timeout 2700 $(W8_MUTANT_DIR)/miter_pdr tests/mutants/w8_pass_control_105.patch $(W8_MUTANT_ARGS)

# One output of the same miter at a time, by pdr. The six outputs that the
# whole run left open each get a run of their own, side by side under -j.
W8_MUTANT_OPEN_OUTPUTS := pred_wr_data res_part res_step res_center res_sad res_best
W8_MUTANT_OUTPUT_TIMEOUT ?= 4800

.PHONY: w8-mutant-105-outputs w8-mutant-105-output-fault
w8-mutant-105-outputs: $(addprefix w8-mutant-105-output-,$(W8_MUTANT_OPEN_OUTPUTS))

w8-mutant-105-output-%: w8-src
	bash scripts/mutant_miter.sh --engine "abc pdr" --timeout $(W8_MUTANT_OUTPUT_TIMEOUT) --output $* \
		$(W8_MUTANT_DIR)/output_$* tests/mutants/w8_pass_control_105.patch $(W8_MUTANT_ARGS)

# Mutant 5 must fail on the current-row address alone
w8-mutant-105-output-fault: w8-src
	bash scripts/mutant_miter.sh --engine "abc pdr" --timeout 900 --expect fail --output cur_rd_word \
		$(W8_MUTANT_DIR)/output_fault tests/mutants/w8_pass_control_5.patch $(W8_MUTANT_ARGS)

# Every output of the same miter, one at a time, by ABC's sequential
# equivalence check on the model that SymbiYosys writes; mutant 5 must fail
# on the current-row address alone.
W8_MUTANT_OUTPUTS := pass_ready win_rd_en win_rd_group win_rd_row cur_rd_en cur_rd_buf cur_rd_word pred_wr_en \
	pred_wr_buf pred_wr_word pred_wr_data res_valid res_part res_step res_center res_sad res_best busy
W8_MUTANT_DPROVE_SECONDS ?= 3600

.PHONY: w8-mutant-105-dprove w8-mutant-105-dprove-fault
w8-mutant-105-dprove: $(addprefix w8-mutant-105-dprove-,$(W8_MUTANT_OUTPUTS))

w8-mutant-105-dprove-%: w8-src
	bash scripts/mutant_miter.sh --dprove $(W8_MUTANT_DPROVE_SECONDS) --output $* \
		$(W8_MUTANT_DIR)/dprove_$* tests/mutants/w8_pass_control_105.patch $(W8_MUTANT_ARGS)

w8-mutant-105-dprove-fault: w8-src
	bash scripts/mutant_miter.sh --dprove 600 --expect fail --output cur_rd_word \
		$(W8_MUTANT_DIR)/dprove_fault tests/mutants/w8_pass_control_5.patch $(W8_MUTANT_ARGS)
