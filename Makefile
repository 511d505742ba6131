# Steerage-ME build: synthesis, floorplan and placement, checks

include tools/tools.mk
include flow/config.mk

# A derivative's settings over the block's
ifdef LEVEL_CONFIG
include $(LEVEL_CONFIG)
endif

export FUNC_SDC

BUILD := $(or $(LEVEL_BUILD),build/w$(ROW_WIDTH))
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
REPORT_DIR := $(BUILD)/reports
export PNR_DIR REPORT_DIR

DESIGN ?= design.json
RTL := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN)"))["files"])')
SYNTH_INPUTS ?= $(RTL)
LEVEL_NAME ?= steerage_me
SIGNOFF_CONFIG ?= signoff/$(LEVEL_NAME).toml
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef

.PHONY: synth floorplan global-place place cts route gds final clock-report check-floorplan checks check-faults picture route-pictures early ci-flow ci clean equiv
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/steerage_me.v.sum
floorplan: $(PNR_DIR)/6_scan_swap.def.sum
global-place: $(PNR_DIR)/8_scan_stitch.def.sum
place: $(PNR_DIR)/9_place.def.sum
cts: $(PNR_DIR)/10_cts.def.sum
route: $(PNR_DIR)/11_route.def.sum

# A stage reruns only when the content of what it reads changes. Each output
# gets a sum file, which is rewritten only when the sum differs.
%.sum: %
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(SYNTH_DIR)/steerage_me.v: $(SYNTH_INPUTS) tools/synth.tcl $(FUNC_SDC)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/steerage_me.v $(SYNTH_DIR)/summary.txt && mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(ROW_WIDTH) $(FUNC_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

# Layout stages, each from the database of the one before. A derivative's
# own script of a stage, where it has one, stands in for the block's; the
# first of its folders that holds one wins.
stage_script = $(firstword $(wildcard $(addsuffix /$(1).tcl,$(LEVEL_FLOW))) flow/$(1).tcl)

# A stage must rerun when another script stands in for it, which its date
# does not show, so the name of the script is kept beside the database.
define stage
$(PNR_DIR)/$(1).script: FORCE
	@mkdir -p $(PNR_DIR)
	@echo $(call stage_script,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).def $(PNR_DIR)/$(1).odb &: $(call stage_script,$(2)) $(PNR_DIR)/$(1).script flow/setup.tcl $(3)
	@mkdir -p $(PNR_DIR)
	$$(LAYOUT) $(call stage_script,$(2)) > $(PNR_DIR)/$(1).log 2>&1 || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }
endef

.PHONY: FORCE

$(eval $(call stage,1_floorplan,floorplan,$(SYNTH_DIR)/steerage_me.v.sum $(FUNC_SDC) flow/config.mk $(LEVEL_CONFIG)))
$(eval $(call stage,2_macros,macros,$(PNR_DIR)/1_floorplan.def.sum))
$(eval $(call stage,3_pins,pins,$(PNR_DIR)/2_macros.def.sum flow/pin_order.txt))
$(eval $(call stage,4_taps,taps,$(PNR_DIR)/3_pins.def.sum))
$(eval $(call stage,5_pdn,pdn,$(PNR_DIR)/4_taps.def.sum))
$(eval $(call stage,6_scan_swap,scan_swap,$(PNR_DIR)/5_pdn.def.sum))
$(eval $(call stage,7_global_place,global_place,$(PNR_DIR)/6_scan_swap.def.sum $(FUNC_SDC)))
$(eval $(call stage,8_scan_stitch,scan_stitch,$(PNR_DIR)/7_global_place.def.sum))
$(eval $(call stage,9_place,place,$(PNR_DIR)/8_scan_stitch.def.sum flow/report.tcl $(FUNC_SDC)))
# A level with spare cells places them after placement, and its tree
# starts from that stage
CTS_FROM ?= 9_place
export CTS_FROM
ifdef SPARE_STAGE
$(eval $(call stage,9_spares,spares,$(PNR_DIR)/9_place.def.sum))
endif
$(eval $(call stage,10_cts,cts,$(PNR_DIR)/$(CTS_FROM).def.sum flow/scenes.tcl $(FUNC_SDC)))
$(eval $(call stage,11_route,route,$(PNR_DIR)/10_cts.def.sum flow/scenes.tcl $(FUNC_SDC)))
# A level whose scan enable tree needs it has its slews repaired on the
# routed database
ifdef REPAIR_STAGE
$(eval $(call stage,12_repair,repair,$(PNR_DIR)/11_route.def.sum flow/scenes.tcl $(FUNC_SDC)))
endif

$(PNR_DIR)/1_floorplan.def $(PNR_DIR)/1_floorplan.odb: export NETLIST = $(SYNTH_DIR)/steerage_me.v

# Final views for sign-off: the routed DEF and its GDS, the SRAMs left empty
FINAL_DIR := $(BUILD)/final
PYTHON_EXE ?= python3
final: $(FINAL_DIR)/steerage_me.def $(FINAL_DIR)/steerage_me.gds
gds: $(FINAL_DIR)/steerage_me.gds

FINAL_STAGE ?= 11_route

$(FINAL_DIR)/steerage_me.def: $(PNR_DIR)/$(FINAL_STAGE).def.sum flow/checks/scan_enable.tcl
	@mkdir -p $(FINAL_DIR)
	CHECK_STAGE=$(FINAL_STAGE) $(LAYOUT) flow/checks/scan_enable.tcl > $(PNR_DIR)/check_scan_enable.log 2>&1 \
		|| { grep FAULT $(PNR_DIR)/check_scan_enable.log; exit 1; }
	cp $(PNR_DIR)/$(FINAL_STAGE).def $@

$(FINAL_DIR)/steerage_me.gds: $(FINAL_DIR)/steerage_me.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --lyt $(PLATFORM)/KLayout/asap7.lyt --lef $(LEFS) \
		--gds $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
		--empty fakeram_256x64 fakeram7_128x64 --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { cat $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

# Clock arrivals of the routed layout at each corner
CLOCK_STAGE ?= 11_route
clock-report: runs/clock_tree.txt
runs/clock_tree.txt: $(PNR_DIR)/$(CLOCK_STAGE).def.sum flow/clock_report.tcl flow/scenes.tcl
	@rm -f $@.new
	for corner in slow typical fast; do \
		CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner CLOCK_OUT=$@.new $(LAYOUT) flow/clock_report.tcl \
			> $(PNR_DIR)/clock_report_$$corner.log 2>&1 || { tail -20 $(PNR_DIR)/clock_report_$$corner.log; exit 1; }; \
	done
	mv $@.new $@

# Checks
CHECK_DEF ?= $(PNR_DIR)/9_place.def
check-floorplan: $(CHECK_DEF) $(PNR_DIR)/1_floorplan.def
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --floorplan $(PNR_DIR)/1_floorplan.def --lef $(LEFS) $(OUTLINE_CHECK)

CHECK_STAGE ?= 9_place
export CHECK_STAGE
checks: $(PNR_DIR)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=func $(LAYOUT) flow/checks/constraints.tcl > $(PNR_DIR)/check_func.log 2>&1 \
		|| { grep -E 'FAULT|Error' $(PNR_DIR)/check_func.log; exit 1; }
	CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=shift $(LAYOUT) flow/checks/constraints.tcl > $(PNR_DIR)/check_shift.log 2>&1 \
		|| { grep -E 'FAULT|Error' $(PNR_DIR)/check_shift.log; exit 1; }
	CHECK_STAGE=$(CHECK_STAGE) $(LAYOUT) flow/checks/macros.tcl > $(PNR_DIR)/check_macros.log 2>&1 \
		|| { grep -E 'FAULT|Error' $(PNR_DIR)/check_macros.log; exit 1; }
	CHECK_STAGE=$(CHECK_STAGE) $(LAYOUT) flow/checks/power.tcl > $(PNR_DIR)/check_power.log 2>&1 \
		|| { grep -E 'FAULT|Error' $(PNR_DIR)/check_power.log; exit 1; }
	@grep -h 'faults' $(PNR_DIR)/check_func.log $(PNR_DIR)/check_shift.log $(PNR_DIR)/check_macros.log $(PNR_DIR)/check_power.log

# Each check must catch a fault: a name that matches nothing, resets without
# their bound, a misplaced SRAM, a loose supply pin and a moved pin
FAULT_DIR := $(PNR_DIR)/faults
check-faults: $(PNR_DIR)/$(CHECK_STAGE).odb $(PNR_DIR)/$(CHECK_STAGE).def
	@mkdir -p $(FAULT_DIR)
	sed 's/ dec_\*$$/ dec_dta*/' $(FUNC_SDC) > $(FAULT_DIR)/unmatched.sdc
	sed '/^set_max_delay/d' $(FUNC_SDC) > $(FAULT_DIR)/unbounded.sdc
	CHECK_MODE=func CHECK_SDC=$(FAULT_DIR)/unmatched.sdc $(LAYOUT) flow/checks/constraints.tcl > $(FAULT_DIR)/unmatched.log 2>&1; \
		test $$? = 1 && grep 'FAULT:.*names nothing' $(FAULT_DIR)/unmatched.log
	CHECK_MODE=func CHECK_SDC=$(FAULT_DIR)/unbounded.sdc $(LAYOUT) flow/checks/constraints.tcl > $(FAULT_DIR)/unbounded.log 2>&1; \
		test $$? = 1 && grep 'FAULT: unconstrained endpoint' $(FAULT_DIR)/unbounded.log
	$(LAYOUT) flow/checks/faults.tcl > $(FAULT_DIR)/faults.log 2>&1
	PNR_DIR=$(PNR_DIR) CHECK_STAGE=fault_macros $(LAYOUT) flow/checks/macros.tcl > $(FAULT_DIR)/macros.log 2>&1; \
		test $$? = 1 && grep 'FAULT:.*overlaps' $(FAULT_DIR)/macros.log
	CHECK_STAGE=fault_supply $(LAYOUT) flow/checks/power.tcl > $(FAULT_DIR)/supply.log 2>&1; \
		test $$? = 1 && grep 'FAULT:.*is not on VDD' $(FAULT_DIR)/supply.log
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		print(re.sub(r'(- win_data\[5\] .*?FIXED \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 2000), text, 1, re.S), end='')" \
		$(PNR_DIR)/$(CHECK_STAGE).def > $(FAULT_DIR)/moved_pin.def
	python3 scripts/check_floorplan.py --def $(FAULT_DIR)/moved_pin.def --floorplan $(PNR_DIR)/1_floorplan.def \
		--lef $(LEFS) > $(FAULT_DIR)/moved_pin.log 2>&1; \
		test $$? = 1 && grep 'FAULT: north pins are out of order' $(FAULT_DIR)/moved_pin.log
	CHECK_STAGE=8_scan_stitch $(LAYOUT) flow/checks/scan_enable.tcl > $(FAULT_DIR)/scan_enable.log 2>&1; \
		test $$? = 1 && grep 'FAULT: scan_en net scan_en drives' $(FAULT_DIR)/scan_enable.log

# CI: the flow through global placement and its checks
ci-flow: global-place
	$(MAKE) checks CHECK_STAGE=8_scan_stitch CHECK_UNLEGALIZED=1
	$(MAKE) check-floorplan CHECK_DEF=$(PNR_DIR)/8_scan_stitch.def
	$(MAKE) check-faults CHECK_STAGE=8_scan_stitch CHECK_UNLEGALIZED=1

# The released levels' checks and the derivative's run side by side, each
# with its own threads, and the derivative's log follows the block's
.PHONY: ci-block
ci-block: model-check function ci-flow equiv early warp-unit eco-function eco-warp-unit eco-lookahead-fault eco-clamp-faults

ci:
	@mkdir -p build
	@{ $(MAKE) --no-print-directory w8-ci THREADS=4 && $(MAKE) --no-print-directory g25-ci THREADS=4; } > build/w8_ci.log 2>&1 & derivative=$$!; \
	{ $(MAKE) --no-print-directory lp-ci THREADS=4 && $(MAKE) --no-print-directory lpe-ci THREADS=4; } > build/lp_ci.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-block; block=$$?; \
	wait $$derivative; status=$$?; \
	wait $$grade; lp_status=$$?; \
	echo "== row width 8 grade and the 1.25 GHz grade"; cat build/w8_ci.log; \
	echo "== low-power grade and its metal-only ECO"; cat build/lp_ci.log; \
	if [ $$block != 0 ]; then echo "FAIL ci: the released levels' checks"; fi; \
	if [ $$status != 0 ]; then echo "FAIL ci: the row width 8 grade's or the 1.25 GHz grade's checks"; fi; \
	if [ $$lp_status != 0 ]; then echo "FAIL ci: the low-power grade's or its ECO's checks"; fi; \
	test $$block = 0 -a $$status = 0 -a $$lp_status = 0

# Sign-off's function groups: lock, design, bench, coverage and mutants
.PHONY: function model-check cases
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/function -j $(THREADS)

# The reference model's own checks, and the committed cases against fresh ones
model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# The committed cases, written again by the model
cases:
	python3 model/make_cases.py

# Equivalence of the placed netlist with the RTL
$(PNR_DIR)/9_place.v: flow/write_netlist.tcl flow/setup.tcl $(PNR_DIR)/9_place.def.sum
	$(LAYOUT) flow/write_netlist.tcl > $(PNR_DIR)/write_netlist.log 2>&1 || { tail -20 $(PNR_DIR)/write_netlist.log; exit 1; }

equiv: $(PNR_DIR)/9_place.v
	$(EQUIV) $(BUILD)/equiv $< $(SYNTH_DIR)/stages $(ROW_WIDTH) $(RTL)

# Picture of the placed layout
picture: runs/placed.png
runs/placed.png: $(PNR_DIR)/9_place.def flow/picture.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	pngquant --force --ext .png 16 $@
	test -s $@

# Pictures of the routed layout
route-pictures: runs/routed.png runs/congestion_north.png
runs/routed.png runs/congestion_north.png &: $(PNR_DIR)/11_route.def.sum flow/route_pictures.tcl
	@mkdir -p $(BUILD)/pictures runs
	PICTURE_DIR=$(BUILD)/pictures QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -threads $(THREADS) \
		flow/route_pictures.tcl > $(BUILD)/pictures/route.log 2>&1 || { tail -20 $(BUILD)/pictures/route.log; exit 1; }
	pngquant --force --output runs/routed.png 16 $(BUILD)/pictures/routed.png
	pngquant --force --output runs/congestion_north.png 32 $(BUILD)/pictures/congestion_north.png

# Early sign-off of constraints and taps on the placed layout
early: $(PNR_DIR)/9_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/9_place.def --out $(BUILD)/signoff/early -j $(THREADS)

# Whole sign-off of the frozen block, of the ECO, of the row width 8 grade,
# of the low-power grade and of its metal-only ECO, from the committed files
# to GDS and views, each followed by our own checks on its routed netlist.
# Then the pins and outline of the ECO and of the low-power grade against
# those they replace, the grade's ports against the row width 8 grade's and
# the metal-only ECO's against the grade's on every testbench run, the spare
# reports and the metal-only ECO's change report. Last the speed grade, with
# its pins against the block's and its transfers against the block's ECO.
# The runs go one at a time, since each takes most of the memory.
# Every step runs even when one before has failed.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: views eco-synth w8-gds w8-views-w8 lp-gds lp-views-lp lpe-synth lpe-gds lpe-views-lpe g25-gds g25-views-g25
	@status=0; \
	signoff run signoff/steerage_me.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/steerage_me || status=1; \
	$(MAKE) --no-print-directory own-checks NETLIST_STAGE=11_route || status=1; \
	signoff run signoff/steerage_me_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/steerage_me_eco || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	signoff run signoff/steerage_me_w8.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/w8/signoff/steerage_me_w8 || status=1; \
	$(MAKE) --no-print-directory w8-own-checks NETLIST_STAGE=12_repair || status=1; \
	signoff run signoff/steerage_me_w8_lp.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/w8_lp/signoff/steerage_me_w8_lp || status=1; \
	$(MAKE) --no-print-directory lp-own-checks NETLIST_STAGE=11_route || status=1; \
	$(MAKE) --no-print-directory lp-check-pins || status=1; \
	$(MAKE) --no-print-directory lp-compare || status=1; \
	$(MAKE) --no-print-directory lp-spares || status=1; \
	signoff run signoff/steerage_me_w8_lp_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/w8_lp_eco/signoff/steerage_me_w8_lp_eco || status=1; \
	$(MAKE) --no-print-directory lpe-own-checks NETLIST_STAGE=12_eco || status=1; \
	$(MAKE) --no-print-directory lpe-report || status=1; \
	$(MAKE) --no-print-directory lpe-spares || status=1; \
	$(MAKE) --no-print-directory lpe-compare || status=1; \
	signoff run signoff/steerage_me_1g25.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/1g25/signoff/steerage_me_1g25 || status=1; \
	$(MAKE) --no-print-directory g25-own-checks NETLIST_STAGE=12_repair || status=1; \
	$(MAKE) --no-print-directory g25-check-pins || status=1; \
	$(MAKE) --no-print-directory g25-compare || status=1; \
	$(MAKE) --no-print-directory g25-spares || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

include checks.mk
include eco.mk
include eco_tests.mk
include views.mk
include paths.mk
include wrap.mk
include w8.mk
include w8_lp.mk
include w8_lp_eco.mk
include spares.mk
include compare.mk
include g25_compare.mk
include w8_tests.mk
include clamp_trace.mk
include survivors.mk
include 1g25.mk
include window_extremes.mk

# Further draws of the design-rule windows on the signed-off GDS, and the
# windows that each draw and the whole run judged
DRC_SEEDS ?= 1 2 3 4 5
.PHONY: drc-draws
drc-draws: gds
	for seed in $(DRC_SEEDS); do \
		signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed --out $(BUILD)/signoff/drc_seed$$seed -j $(THREADS) || exit 1; \
	done
	$(PYTHON_EXE) scripts/drc_windows.py --gds $(FINAL_DIR)/steerage_me.gds 0=$(BUILD)/signoff/$(LEVEL_NAME)/drc \
		$(foreach seed,$(DRC_SEEDS),$(seed)=$(BUILD)/signoff/drc_seed$(seed)/drc)

# The draws never pick a window wholly over a black-box SRAM, and pick windows
# with few cells seldom, so the flow's deck runs on every window that no draw
# judged (the closure record gives the cause). A marker fails when its rule
# is none of those that the passing draws show.
DRC_DECK := $(PLATFORM)/drc/asap7.lydrc
DRC_OWN := $(PYTHON_EXE) scripts/drc_own_windows.py --deck $(DRC_DECK) --jobs $(THREADS) \
	--stock $(BUILD)/signoff/$(LEVEL_NAME) $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_seed$(seed))
.PHONY: drc-own drc-own-eco drc-own-fault

drc-own:
	$(DRC_OWN) --gds $(FINAL_DIR)/steerage_me.gds --out $(BUILD)/drc_own/frozen \
		--judged $(BUILD)/signoff/$(LEVEL_NAME)/drc $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_seed$(seed)/drc)

# On the ECO's GDS, the windows that hold a changed cell or net and that the
# ECO's whole sign-off run did not judge
drc-own-eco:
	python3 scripts/eco_windows.py $(FINAL_DIR)/steerage_me.def $(BUILD)/eco/final/steerage_me.def > $(BUILD)/eco/windows.txt
	$(DRC_OWN) --gds $(BUILD)/eco/final/steerage_me.gds --out $(BUILD)/drc_own/eco \
		--judged $(BUILD)/signoff/steerage_me_eco/drc --windows $$(tail -1 $(BUILD)/eco/windows.txt)

# The flow's deck on lone stock flip-flops, in both row orientations: the
# reset synchronizers' DFFHQNx1 and the scan flip-flop
STOCK_CELLS ?= DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
.PHONY: stock-cell-drc
stock-cell-drc:
	$(PYTHON_EXE) scripts/stock_cell_drc.py --deck $(DRC_DECK) --cells $(STOCK_CELLS) --out $(BUILD)/stock_cell_drc \
		--gds $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The check must fail on a 9 nm wide M2 wire drawn into a window over an SRAM
drc-own-fault:
	! $(DRC_OWN) --gds $(FINAL_DIR)/steerage_me.gds --out $(BUILD)/drc_own/fault --windows 4,5 --inject 4,5 \
		> $(BUILD)/drc_own_fault.log 2>&1
	grep 'M2.W.1' $(BUILD)/drc_own_fault.log
	grep '^FAIL drc-own' $(BUILD)/drc_own_fault.log
