# Metal-only ECO of the low-power grade, steerage_me_w8_lp_eco: its sources,
# the ECO stage on the grade's routed database, and its checks

LPE_DIR := build/w8_lp_eco
LPE_SRC := $(LPE_DIR)/src
LPE_PATCHES := $(LP_PATCHES) $(sort $(wildcard w8_lp/eco/*.patch))

.PHONY: lpe-src

# The grade's sources with the ECO's register change on top
lpe-src: $(LPE_DIR)/rtl.sum

$(LPE_DIR)/design.json: $(LPE_PATCHES) $(W8_INPUTS) eco/design_paths.py
	$(call patched_copy,$(LPE_SRC),$(LPE_PATCHES))
	python3 eco/design_paths.py $(LPE_SRC) > $(LPE_SRC)/design.json.new
	mv $(LPE_SRC)/design.json.new $(LPE_SRC)/design.json
	cp $(LPE_SRC)/design.json $@

$(LPE_DIR)/rtl.sum: $(LPE_DIR)/design.json
	@cat $$(python3 -c 'import json; print(*json.load(open("$<"))["files"])') | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Any block target on the ECO level: make lpe-synth, make lpe-final, ..
lpe-%: lpe-src
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8_lp_eco/config.mk $*

# Its layout starts from the grade's routed database
.PHONY: lpe-final lpe-gds
lpe-final lpe-gds: lpe-src lp-final
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8_lp_eco/config.mk $(subst lpe-,,$@)

# Inside the ECO level's make: the ECO stage
ifeq ($(LEVEL_NAME),steerage_me_w8_lp_eco)
BASE_PNR := $(LP_DIR)/pnr

# The two nets of the grade's address decode whose AND is word 0x003
SS_LIBS := $(foreach flavour,LVT RVT SLVT,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*))

$(PNR_DIR)/base.v: $(BASE_PNR)/$(ROUTED_STAGE).def.sum flow/write_stage_netlist.tcl
	@mkdir -p $(PNR_DIR)
	PNR_DIR=$(BASE_PNR) NETLIST_STAGE=$(ROUTED_STAGE) NETLIST_OUT=$@ $(LAYOUT) flow/write_stage_netlist.tcl \
		> $(PNR_DIR)/base_netlist.log 2>&1 || { tail -20 $(PNR_DIR)/base_netlist.log; exit 1; }

$(PNR_DIR)/decode.txt: $(PNR_DIR)/base.v scripts/eco_decode.py
	python3 scripts/eco_decode.py --netlist $< --def $(BASE_PNR)/$(ROUTED_STAGE).def --liberty $(SS_LIBS) --word 0x003 > $@.new \
		|| { cat $@.new; exit 1; }
	mv $@.new $@
	@head -1 $@

# The loads that synthesis put on revision bits 0 and 1
$(PNR_DIR)/revision_loads.txt: $(LP_DIR)/synth/steerage_me.v scripts/revision_loads.py
	@mkdir -p $(PNR_DIR)
	python3 scripts/revision_loads.py $< --bits 0 1 > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# Connections on the grade's routed database; the changed nets lose their
# wires and are listed
$(PNR_DIR)/12_patched.def $(PNR_DIR)/12_patched.odb $(PNR_DIR)/eco_nets.txt &: \
		flow/w8_lp_eco/eco.tcl flow/setup.tcl $(BASE_PNR)/$(ROUTED_STAGE).def.sum $(PNR_DIR)/decode.txt \
		$(PNR_DIR)/revision_loads.txt
	@mkdir -p $(PNR_DIR)
	PNR_DIR=$(PNR_DIR) BASE_DB=$(BASE_PNR)/$(ROUTED_STAGE).odb ECO_DECODE=$(PNR_DIR)/decode.txt \
		ECO_REVISION_LOADS=$(PNR_DIR)/revision_loads.txt $(LAYOUT) flow/w8_lp_eco/eco.tcl \
		> $(PNR_DIR)/12_patched.log 2>&1 || { tail -20 $(PNR_DIR)/12_patched.log; exit 1; }
	@grep '^eco:' $(PNR_DIR)/12_patched.log

# Their routes, with every other net held
$(PNR_DIR)/12_eco_wiring.def: $(PNR_DIR)/12_patched.def.sum flow/w8_lp_eco/eco_route.tcl
	PNR_DIR=$(PNR_DIR) ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(LAYOUT) flow/w8_lp_eco/eco_route.tcl \
		> $(PNR_DIR)/12_eco_route.log 2>&1 || { tail -20 $(PNR_DIR)/12_eco_route.log; exit 1; }
	@grep '^eco_route:' $(PNR_DIR)/12_eco_route.log

# The routes put into the patched layout, and its database
$(PNR_DIR)/12_eco.def: $(PNR_DIR)/12_eco_wiring.def.sum scripts/splice_def.py
	python3 scripts/splice_def.py --patched $(PNR_DIR)/12_patched.def --wiring $(PNR_DIR)/12_eco_wiring.def \
		--nets $(PNR_DIR)/eco_nets.txt --out $@

$(PNR_DIR)/12_eco.odb: $(PNR_DIR)/12_eco.def flow/w8/rename.tcl
	RENAME_DEF=$(PNR_DIR)/12_eco.def RENAME_DB=$@ $(LAYOUT) flow/w8/rename.tcl > $(PNR_DIR)/12_eco_db.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/12_eco_db.log; exit 1; }

$(FINAL_DIR)/steerage_me.def: $(PNR_DIR)/12_eco.odb
endif

# What the ECO changed against the grade's routed layout: no cell, and no
# wiring on the layers that its sign-off keeps
LPE_KEPT := V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
LPE_FAULT_DIR := $(LPE_DIR)/report_fault
eco_report = python3 scripts/eco_report.py --base $(LP_DIR)/final/steerage_me.def

.PHONY: lpe-report lpe-report-fault lpe-spares
lpe-report:
	$(eco_report) --eco $(LPE_DIR)/final/steerage_me.def --kept $(LPE_KEPT) --out $(LPE_DIR)/eco_report.txt

# The report must fail on a copy with one spare moved by a site, and on the
# ECO itself when M5 is taken as kept
lpe-report-fault:
	@mkdir -p $(LPE_FAULT_DIR)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		print(re.sub(r'(- spare_g00_nand2_0 \S+ \+ FIXED \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 54), text, 1), end='')" \
		$(LPE_DIR)/final/steerage_me.def > $(LPE_FAULT_DIR)/moved.def
	$(eco_report) --eco $(LPE_FAULT_DIR)/moved.def --kept $(LPE_KEPT) > $(LPE_FAULT_DIR)/moved.log; \
		test $$? = 1 && grep '^FAIL eco-report: 1 cells moved, such as spare_g00_nand2_0' $(LPE_FAULT_DIR)/moved.log
	$(eco_report) --eco $(LPE_DIR)/final/steerage_me.def --kept M5 $(LPE_KEPT) > $(LPE_FAULT_DIR)/kept.log; \
		test $$? = 1 && grep '^FAIL eco-report: wiring changed on kept layers M5' $(LPE_FAULT_DIR)/kept.log
	@echo "PASS lpe-report-fault: the report fails on a moved spare and on a changed layer taken as kept"

# The spare report on the ECO: six spare pins in use and revision 0x02
lpe-spares:
	@mkdir -p $(LPE_DIR)/spares
	python3 scripts/spare_report.py --def $(LPE_DIR)/final/steerage_me.def --lef $(LEFS) --revision 0x02 \
		--out $(LPE_DIR)/spares/report.txt

# Inside the ECO level's make: its hand-off views under its own name
ifeq ($(LEVEL_NAME),steerage_me_w8_lp_eco)
$(eval $(call renamed_views,steerage_me_w8_lp_eco,lpe))
endif

# The ECO's views join the others
views: lpe-views-lpe
views-copy: lpe-views-copy-lpe

# CI of the ECO: the lock, design and bench groups on its sources, its port
# comparison with the grade and the faults that must fail it
.PHONY: lpe-ci
lpe-ci: lpe-src
	signoff run signoff/steerage_me_w8_lp_eco.toml --only lock,design,bench --out $(LPE_DIR)/signoff/ci -j $(THREADS)
	$(MAKE) --no-print-directory lpe-compare
	$(MAKE) --no-print-directory lpe-compare-fault
	$(MAKE) --no-print-directory lpe-bench-defines-fault

# The flow's deck on the windows that hold a changed net and that the ECO's
# sign-off draw did not judge. Stock rules are those that the grade's passing
# draws show.
.PHONY: lpe-drc-own
lpe-drc-own:
	python3 scripts/eco_windows.py $(LP_DIR)/final/steerage_me.def $(LPE_DIR)/final/steerage_me.def > $(LPE_DIR)/windows.txt
	$(PYTHON_EXE) scripts/drc_own_windows.py --deck $(DRC_DECK) --jobs $(THREADS) \
		--stock $(LP_DIR)/signoff/steerage_me_w8_lp $(foreach seed,$(DRC_SEEDS),$(LP_DIR)/signoff/drc_seed$(seed)) \
		--gds $(LPE_DIR)/final/steerage_me.gds --out $(LPE_DIR)/drc_own \
		--judged $(LPE_DIR)/signoff/steerage_me_w8_lp_eco/drc --windows $$(tail -1 $(LPE_DIR)/windows.txt)

# Picture of the ECO's routed layout around the nets that it routed, taken
# from the ECO report and held to the ECO stage's list. The viewer runs with
# -exit, so an error ends it. The picture keeps 64 colours, because 16 merge
# the highlights.
.PHONY: lpe-nets-picture
lpe-nets-picture: lpe-report
	@mkdir -p $(LPE_DIR)/pictures
	ECO_DEF=$(LPE_DIR)/final/steerage_me.def ECO_REPORT=$(LPE_DIR)/eco_report.txt ECO_NETS=$(LPE_DIR)/pnr/eco_nets.txt \
		PICTURE_DIR=$(LPE_DIR)/pictures \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads $(THREADS) flow/lp_eco_picture.tcl \
		> $(LPE_DIR)/pictures/eco_nets.log 2>&1 || { tail -20 $(LPE_DIR)/pictures/eco_nets.log; exit 1; }
	@grep '^lp_eco_picture:' $(LPE_DIR)/pictures/eco_nets.log
	pngquant --force --output runs/lp_eco_nets.png 64 $(LPE_DIR)/pictures/eco_nets.png
