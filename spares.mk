# Spare cells of the low-power grade: their report, and the report's own check

LP_DIR ?= build/w8_lp
SPARE_DIR := $(LP_DIR)/spares
SPARE_DEF ?= $(wildcard $(LP_DIR)/final/steerage_me.def)
SPARE_FAULT_DIR := $(SPARE_DIR)/fault

spare_report = python3 scripts/spare_report.py --def $(1) --lef $(LEFS)

.PHONY: lp-spares lp-spares-fault spare-def

spare-def:
	@test -n "$(SPARE_DEF)" || { echo "FAIL spare-report: no $(LP_DIR)/final/steerage_me.def yet, give SPARE_DEF=<layout DEF>"; exit 1; }
	@test -f "$(SPARE_DEF)" || { echo "FAIL spare-report: no $(SPARE_DEF)"; exit 1; }

lp-spares: spare-def
	@mkdir -p $(SPARE_DIR)
	$(call spare_report,$(SPARE_DEF)) --out $(SPARE_DIR)/report.txt

# North-east window (um) whose groups the first bad copy loses. Its middle
# lies more than 15 um from any group outside it.
SPARE_CUT := 160 95 230 150
SPARE_FLOP := spare_g40_tiehi_0

# Copy of a DEF without every group that has a cell in the window: their
# components, their tie nets and any pin of theirs on another net. Both
# section counts are lowered to match. Components are taken as one line each,
# as the layout tool writes them.
define spare_cut
BEGIN { split(window, box, " ") }

FNR == 1 && NR > 1 {
    for (group in gone) {
        cut_groups++
        cut_cells += cells[group]
        pattern = pattern (pattern == "" ? "" : "|") group
    }
}

$$1 == "UNITS" { dbu = $$4 }
$$1 == "COMPONENTS" || $$1 == "NETS" { section = $$1 }
$$1 == "END" { section = "" }

NR == FNR {
    if (section == "COMPONENTS" && $$1 == "-" && match($$2, /^spare_g[0-9]+/)) {
        group = substr($$2, 1, RLENGTH)
        cells[group]++
        for (i = 3; i < NF; i++) {
            if ($$i != "PLACED" && $$i != "FIXED") continue
            x = $$(i + 2) / dbu
            y = $$(i + 3) / dbu
            if (x >= box[1] && y >= box[2] && x <= box[3] && y <= box[4]) gone[group] = 1
        }
    }
    if (section == "NETS" && $$1 == "-" && $$2 ~ /^spare_g[0-9]+_inputs$$/ && (substr($$2, 1, length($$2) - 7) in gone)) cut_nets++
    next
}

$$1 == "COMPONENTS" { print "COMPONENTS", $$2 - cut_cells, ";"; next }
$$1 == "NETS" { print "NETS", $$2 - cut_nets, ";"; next }

skipping { if ($$0 ~ /;[ \t]*$$/) skipping = 0; next }

section == "COMPONENTS" && $$1 == "-" && match($$2, /^spare_g[0-9]+/) && (substr($$2, 1, RLENGTH) in gone) { next }

section == "NETS" && $$1 == "-" && $$2 ~ /^spare_g[0-9]+_inputs$$/ && (substr($$2, 1, length($$2) - 7) in gone) {
    if ($$0 !~ /;[ \t]*$$/) skipping = 1
    next
}

section == "NETS" && pattern != "" { gsub("[(] (" pattern ")_[a-z0-9_]+ [A-Za-z0-9]+ [)] ?", "") }

{ print }

END {
    printf "spare cut: %d groups, %d cells and %d tie nets removed\n", cut_groups, cut_cells, cut_nets > "/dev/stderr"
    exit cut_groups == 0
}
endef
export spare_cut

lp-spares-fault: spare-def
	@rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	awk -v window="$(SPARE_CUT)" "$$spare_cut" $(SPARE_DEF) $(SPARE_DEF) > $(SPARE_FAULT_DIR)/north_east_cut.def
	$(call spare_report,$(SPARE_FAULT_DIR)/north_east_cut.def) > $(SPARE_FAULT_DIR)/north_east_cut.log; test $$? = 1
	grep '^FAIL spare-report: .* at ([0-9.]*, [0-9.]*) is [0-9.]* um from the nearest group .*, more than 15.0 um' \
		$(SPARE_FAULT_DIR)/north_east_cut.log > $(SPARE_FAULT_DIR)/north_east_cut.fail
	@cat $(SPARE_FAULT_DIR)/north_east_cut.fail
	@sed 's/.* at (\([0-9.]*\), \([0-9.]*\)) is .*/\1 \2 $(SPARE_CUT)/' $(SPARE_FAULT_DIR)/north_east_cut.fail \
		| awk '$$1 < $$3 || $$2 < $$4 || $$1 > $$5 || $$2 > $$6 { print "worst cell outside the cut window"; exit 1 }'
	sed 's/^\(    - $(SPARE_FLOP) \)TIEHIx1_ASAP7_75t_R /\1DFFHQNx1_ASAP7_75t_L /' $(SPARE_DEF) > $(SPARE_FAULT_DIR)/flop_spare.def
	@test "$$(grep -c '^    - $(SPARE_FLOP) DFFHQNx1_ASAP7_75t_L ' $(SPARE_FAULT_DIR)/flop_spare.def)" = 1
	$(call spare_report,$(SPARE_FAULT_DIR)/flop_spare.def) > $(SPARE_FAULT_DIR)/flop_spare.log; test $$? = 1
	grep '^FAIL spare-report: $(SPARE_FLOP) is a sequential cell (DFFHQNx1_ASAP7_75t_L)' $(SPARE_FAULT_DIR)/flop_spare.log
	@echo "PASS lp-spares-fault: the spare report fails a copy without the north-east groups and one with a flip-flop spare"
