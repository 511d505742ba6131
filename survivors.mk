# Sign-off mutants of the low-power grade against the grade itself

SURVIVOR_DIR := $(LP_DIR)/survivors
SURVIVOR_DRAWS := default seed1
MUTANTS_default ?= $(LP_DIR)/signoff/steerage_me_w8_lp/mutants
MUTANTS_seed1 ?= $(LP_DIR)/signoff/mutants_seed1/mutants

# Survivors as DRAW-NUMBER, from the survived rows of each draw's table
survivor_numbers = $(shell awk -F, '$$3 == "survived" { print $$1 }' $(MUTANTS_$(1))/mutants.csv 2>/dev/null)
SURVIVORS = $(foreach draw,$(SURVIVOR_DRAWS),$(addprefix $(draw)-,$(call survivor_numbers,$(draw))))

# The mutated netlist ties s_axi_rdata[31] to 0, where the RTL register
# holds X until the first read loads it, so a digit of that port which the
# grade holds unknown matches any value.
# $(call compare_mutant,NAME,LABEL,DESIGN,NUMBER,WORK_DIR)
compare_mutant = $(call compare_against,$(1),$(2),$(3),$(LP_SRC),$(5),w8_lp,$(LP_DIR)/design.json,$(LP_SRC),$(LP_MODELS),$(LP_MODELS)) \
	--candidate-plusargs +signoff_mutant=$(4) --unknown-reference s_axi_rdata

.PHONY: lp-survivors lp-survivors-fault

# One mutant of one draw: make lp-mutant-default-1, make lp-mutant-seed1-26.
# The mutated design holds every mutant of its draw, and a number that
# selects none leaves it unmutated, so the number must be a row of the table.
lp-mutant-%: MUTANT_DRAW = $(firstword $(subst -, ,$*))
lp-mutant-%: MUTANT_NUMBER = $(lastword $(subst -, ,$*))
lp-mutant-%: MUTANT_FOLDER = $(MUTANTS_$(MUTANT_DRAW))
lp-mutant-%: MUTANT_WORK = $(SURVIVOR_DIR)/$(MUTANT_DRAW)_$(MUTANT_NUMBER)

lp-mutant-%: $(LP_DIR)/design.json $(COMPARE_SCRIPT)
	@test -n "$(MUTANT_FOLDER)" -a $(words $(subst -, ,$*)) = 2 || { echo "FAIL $@: no draw $(MUTANT_DRAW)"; exit 1; }
	@test -f $(MUTANT_FOLDER)/mutated.v || { echo "FAIL $@: no mutated design $(MUTANT_FOLDER)/mutated.v"; exit 1; }
	@grep -q 'plusargs("signoff_mutant=%d"' $(MUTANT_FOLDER)/mutated.v \
		|| { echo "FAIL $@: $(MUTANT_FOLDER)/mutated.v selects no mutant by +signoff_mutant"; exit 1; }
	@grep '^$(MUTANT_NUMBER),' $(MUTANT_FOLDER)/mutants.csv \
		|| { echo "FAIL $@: mutant $(MUTANT_NUMBER) is not in $(MUTANT_FOLDER)/mutants.csv"; exit 1; }
	rm -rf $(MUTANT_WORK) && mkdir -p $(MUTANT_WORK)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["files"] = sys.argv[2:]; \
		print(json.dumps(design, indent=2))' $(LP_DIR)/design.json $(MUTANT_FOLDER)/nets.v $(MUTANT_FOLDER)/mutated.v \
		> $(MUTANT_WORK)/design.json
	$(call compare_mutant,$@,$(MUTANT_DRAW)_mutant_$(MUTANT_NUMBER),$(MUTANT_WORK)/design.json,$(MUTANT_NUMBER),$(MUTANT_WORK)) \
		> $(MUTANT_WORK)/compare.log 2>&1; status=$$?; \
		grep -m 1 'first mismatch' $(MUTANT_WORK)/compare.log; tail -1 $(MUTANT_WORK)/compare.log; exit $$status

# Every survivor of both draws, one after another, each with its own three
# simulations at a time. Every survivor runs, even after one has failed.
lp-survivors:
	@mkdir -p $(SURVIVOR_DIR)
	@missing=; for table in $(foreach draw,$(SURVIVOR_DRAWS),$(MUTANTS_$(draw))/mutants.csv); do \
		test -f $$table || missing="$$missing $$table"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL lp-survivors: no mutant table$$missing"; exit 1; fi
	@test -n "$(SURVIVORS)" || { echo "FAIL lp-survivors: the tables list no survivor"; exit 1; }
	@echo "lp-survivors: $(SURVIVORS)"
	@failed=; for mutant in $(SURVIVORS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory lp-mutant-$$mutant > $(SURVIVOR_DIR)/$$mutant.log 2>&1 || failed="$$failed $$mutant"; \
		verdict=$$(grep -E "^(PASS|FAIL) lp-mutant-$$mutant: " $(SURVIVOR_DIR)/$$mutant.log | tail -1); \
		echo "$${verdict:-FAIL lp-mutant-$$mutant: no verdict (log $(SURVIVOR_DIR)/$$mutant.log)} ($$(( $$(date +%s) - start )) s)"; \
		grep -m 1 "^FAIL lp-mutant-$$mutant: first mismatch" $(SURVIVOR_DIR)/$$mutant.log; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL lp-survivors: ports differ or were not compared for$$failed"; exit 1; fi; \
	echo "PASS lp-survivors: $(words $(SURVIVORS)) survivors, each alike with the grade in every port at every edge of all runs"

# The comparison must fail with a first mismatch on mutant 0 of each draw,
# which the bench caught, and must fail on a number that the table does not
# list and on a draw whose mutated design is missing
SURVIVOR_FAULT_DIR := $(SURVIVOR_DIR)/fault
CAUGHT_MUTANTS := default-0 seed1-0

lp-survivors-fault:
	rm -rf $(SURVIVOR_FAULT_DIR) && mkdir -p $(SURVIVOR_FAULT_DIR)/no_design
	@for mutant in $(CAUGHT_MUTANTS); do \
		$(MAKE) --no-print-directory lp-mutant-$$mutant > $(SURVIVOR_FAULT_DIR)/$$mutant.log 2>&1 \
			&& { echo "FAIL lp-survivors-fault: caught mutant $$mutant passed"; exit 1; }; \
		grep -m 1 "^FAIL lp-mutant-$$mutant: first mismatch in run .* port " $(SURVIVOR_FAULT_DIR)/$$mutant.log \
			|| { echo "FAIL lp-survivors-fault: no first mismatch for mutant $$mutant"; exit 1; }; \
		grep -E "^FAIL lp-mutant-$$mutant: [0-9]+ of [0-9]+ runs failed" $(SURVIVOR_FAULT_DIR)/$$mutant.log \
			|| { echo "FAIL lp-survivors-fault: no verdict for mutant $$mutant"; exit 1; }; \
	done
	! $(MAKE) --no-print-directory lp-mutant-default-150 > $(SURVIVOR_FAULT_DIR)/unlisted.log 2>&1
	grep '^FAIL lp-mutant-default-150: mutant 150 is not in ' $(SURVIVOR_FAULT_DIR)/unlisted.log
	cp $(MUTANTS_default)/mutants.csv $(SURVIVOR_FAULT_DIR)/no_design/
	! $(MAKE) --no-print-directory lp-mutant-default-1 MUTANTS_default=$(SURVIVOR_FAULT_DIR)/no_design \
		> $(SURVIVOR_FAULT_DIR)/no_design.log 2>&1
	grep '^FAIL lp-mutant-default-1: no mutated design ' $(SURVIVOR_FAULT_DIR)/no_design.log
	@echo "PASS lp-survivors-fault: the comparison failed on caught mutants $(CAUGHT_MUTANTS)," \
		"on an unlisted number and without the mutated design"
