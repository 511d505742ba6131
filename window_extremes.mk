# Long run outside CI and sign-off: the window_rate run of the speed grade on
# the case window_extremes, whose integer vectors lie at the ends of their range

# At most 612 cycles a macroblock, the grade's floor of 2.04 million a second at 800 ps
EXTREMES_LIMIT := 612

# The grade's step before the strip-reach change, on which the run must fail
EXTREMES_FAULT_STEP := 17
EXTREMES_FAULT_DIR := build/1g25_step$(EXTREMES_FAULT_STEP)

.PHONY: g25-window-extremes g25-window-extremes-fault window-extremes-level

# $(call window_extremes_run,LEVEL_DIR): the case is written by the level's
# own model into LEVEL_DIR/window_extremes/tests/cases, and the level's bench
# runs there at the level's clock. The run passes only with exit status 0,
# the bench's own verdict, an interval for every picture and a worst figure
# within the limit.
define window_extremes_run
	rm -rf $(1)/window_extremes && mkdir -p $(1)/window_extremes/tests/cases
	$(PIN) python3 $(1)/src/model/make_cases.py --long window_extremes --out $(1)/window_extremes/tests/cases \
		> $(1)/window_extremes/case.log 2>&1 \
		|| { tail -5 $(1)/window_extremes/case.log; echo "FAIL g25-window-extremes: the case was not written"; exit 1; }
	@cat $(1)/window_extremes/case.log
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
		sys.exit("the bench of " + sys.argv[1] + " has defines, which this run does not pass") if design["bench"].get("defines") else None; \
		print(*map(os.path.abspath, sys.argv[2:] + design["files"] + design["bench"]["files"]), sep="\n")' \
		$(1)/design.json $(addprefix $(1)/src/,$(LP_MODELS)) > $(1)/window_extremes/files.f \
		|| { echo "FAIL g25-window-extremes: no file list from $(1)/design.json"; exit 1; }
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1)/design.json); \
		pictures=$$(sed -n 's/^window_extremes: \([0-9]*\) pictures.*/\1/p' $(1)/window_extremes/case.log); \
		cd $(1)/window_extremes || exit 1; start=$$(date +%s); \
		$(PIN) $(call SIMULATE_LIST,files.f,steerage_me_tb) $(SIMULATE_ONE_THREAD) \
			+test=window_rate +case=window_extremes +period_ns=$$period > simulation.log 2>&1; \
		status=$$?; echo "simulation ended with status $$status after $$(( $$(date +%s) - start )) s"; \
		grep -m 5 '^ERROR' simulation.log; \
		grep -E '^(modes decided|picture [0-9]+, |FIGURE window_extremes|test |BENCH )' simulation.log; \
		measured=$$(grep -cE '^picture [0-9]+, .*: [0-9]+ cycles a macroblock from macroblock 3 to 13$$' simulation.log); \
		worst=$$(sed -n 's/^FIGURE window_extremes_cycles_per_mb \([0-9][0-9]*\)$$/\1/p' simulation.log); \
		failed=0; \
		if [ $$status != 0 ]; then echo "FAIL g25-window-extremes: the simulation ended with status $$status"; failed=1; fi; \
		if ! grep -qx 'BENCH PASS' simulation.log; then echo "FAIL g25-window-extremes: no BENCH PASS"; failed=1; fi; \
		if [ -z "$$pictures" ] || [ "$$measured" != "$$pictures" ]; then \
			echo "FAIL g25-window-extremes: $$measured of $${pictures:-the} pictures measured"; failed=1; fi; \
		if [ -z "$$worst" ]; then echo "FAIL g25-window-extremes: no FIGURE window_extremes_cycles_per_mb"; exit 1; fi; \
		rate=$$(awk -v cycles=$$worst -v period=$$period 'BEGIN { printf "%.2f", 1000 / (period * cycles) }'); \
		picoseconds=$$(awk -v period=$$period 'BEGIN { printf "%d", 1000 * period + 0.5 }'); \
		result="worst $$worst cycles a macroblock ($$rate million a second at $$picoseconds ps)"; \
		if [ $$worst -gt $(EXTREMES_LIMIT) ]; then \
			echo "FAIL g25-window-extremes: $$result, above $(EXTREMES_LIMIT)"; failed=1; fi; \
		if [ $$failed = 0 ]; then echo "PASS g25-window-extremes: $$result"; fi; \
		exit $$failed
endef

g25-window-extremes: $(G25_DIR)/design.json
	$(call window_extremes_run,$(G25_DIR))

# One run on the sources below EXTREMES_LEVEL, for the fault target
window-extremes-level:
	$(call window_extremes_run,$(EXTREMES_LEVEL))

# The check must fail on the step's sources for the rate alone, with every
# picture measured and the bench passing
g25-window-extremes-fault: $(EXTREMES_FAULT_DIR)/design.json
	! $(MAKE) --no-print-directory window-extremes-level EXTREMES_LEVEL=$(EXTREMES_FAULT_DIR) \
		> $(EXTREMES_FAULT_DIR)/window_extremes.log 2>&1
	@cat $(EXTREMES_FAULT_DIR)/window_extremes.log
	grep -qE '^FAIL g25-window-extremes: worst [0-9]+ cycles a macroblock .*, above $(EXTREMES_LIMIT)$$' \
		$(EXTREMES_FAULT_DIR)/window_extremes.log
	test $$(grep -c '^FAIL ' $(EXTREMES_FAULT_DIR)/window_extremes.log) = 1
	@echo "PASS g25-window-extremes-fault: on the sources of step $(EXTREMES_FAULT_STEP) the check failed with" \
		"$$(sed -n 's/^FAIL g25-window-extremes: //p' $(EXTREMES_FAULT_DIR)/window_extremes.log)"
