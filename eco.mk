# Tile-edge clamp ECO: the patched copy, its synthesis and the layout change

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(wildcard rtl/*.v model/*.py tb/*.sv sim/*.v) design.json

.PHONY: eco-src eco-synth

# Patched copy of the RTL, model and bench. The cases are written again by
# the patched model, and the copy's design file names the copy's files.
eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_PATCHES) $(ECO_INPUTS) eco/design_paths.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb sim design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/make_cases.py > make_cases.log
	python3 eco/design_paths.py $(ECO_SRC) > $@

ECO_RTL = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DIR)/design.json"))["files"])' 2>/dev/null)

# Content of the patched RTL alone, so that a change of the model or bench
# patches does not synthesize and lay out the ECO again
$(ECO_DIR)/rtl.sum: $(ECO_DIR)/design.json
	@cat $(ECO_RTL) | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched RTL, as the frozen block's
eco-synth: $(ECO_DIR)/synth/steerage_me.v

$(ECO_DIR)/synth/steerage_me.v: $(ECO_DIR)/rtl.sum tools/synth.tcl $(FUNC_SDC)
	rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth
	$(SYNTHESIZE) $(ECO_DIR)/synth $(ROW_WIDTH) $(FUNC_SDC) $(ECO_RTL) > $(ECO_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	cat $(ECO_DIR)/synth/summary.txt

# The clamp alone, once for columns and once for rows
ECO_CLAMP_DIR := $(ECO_DIR)/clamp
ECO_CLAMP_INPUTS := $(ECO_DIR)/rtl.sum eco/tile_clamp_qn.v eco/tile_clamp.sdc tools/synth_clamp.tcl

$(ECO_CLAMP_DIR)/clamp_%.v: $(ECO_CLAMP_INPUTS)
	@mkdir -p $(ECO_CLAMP_DIR)
	$(SYNTHESIZE_CLAMP) $@ $* eco/tile_clamp.sdc $(ECO_SRC)/rtl/me_tile_clamp.v eco/tile_clamp_qn.v \
		> $(ECO_CLAMP_DIR)/clamp_$*.log 2>&1 || { tail -20 $(ECO_CLAMP_DIR)/clamp_$*.log; exit 1; }

# The layout change on the signed-off routed database
ECO_PNR := $(ECO_DIR)/pnr
ECO_FINAL := $(ECO_DIR)/final
.PHONY: eco-layout eco-final eco-gds

eco-layout: $(ECO_PNR)/12_eco.def.sum

$(ECO_PNR)/12_eco.def $(ECO_PNR)/12_eco.odb &: $(PNR_DIR)/11_route.def.sum flow/eco_clamp.tcl flow/scenes.tcl \
		$(ECO_CLAMP_DIR)/clamp_6.v $(ECO_CLAMP_DIR)/clamp_5.v $(FUNC_SDC)
	@mkdir -p $(ECO_PNR)
	ECO_START=$(PNR_DIR)/11_route.odb ECO_START_SPEF=$(PNR_DIR)/11_route.spef ECO_PNR_DIR=$(ECO_PNR) ECO_REPORT_DIR=$(ECO_DIR)/reports \
	ECO_CLAMP_COLUMN=$(ECO_CLAMP_DIR)/clamp_6.v ECO_CLAMP_ROW=$(ECO_CLAMP_DIR)/clamp_5.v \
		$(LAYOUT) flow/eco_clamp.tcl > $(ECO_PNR)/12_eco.log 2>&1 || { grep -E 'FAULT|ERROR' $(ECO_PNR)/12_eco.log; tail -20 $(ECO_PNR)/12_eco.log; exit 1; }
	@grep '^eco:' $(ECO_PNR)/12_eco.log

# Sign-off views of the ECO: its routed DEF and GDS, and its database
eco-final: $(ECO_FINAL)/steerage_me.def $(ECO_FINAL)/steerage_me.odb $(ECO_FINAL)/steerage_me.v
eco-gds: $(ECO_FINAL)/steerage_me.gds

$(ECO_FINAL)/steerage_me.def $(ECO_FINAL)/steerage_me.odb $(ECO_FINAL)/steerage_me.v &: $(ECO_PNR)/12_eco.def.sum
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_PNR)/12_eco.def $(ECO_FINAL)/steerage_me.def
	cp $(ECO_PNR)/12_eco.odb $(ECO_FINAL)/steerage_me.odb
	cp $(ECO_PNR)/12_eco.v $(ECO_FINAL)/steerage_me.v

$(ECO_FINAL)/steerage_me.gds: $(ECO_FINAL)/steerage_me.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --lyt $(PLATFORM)/KLayout/asap7.lyt --lef $(LEFS) \
		--gds $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
		--empty fakeram_256x64 fakeram7_128x64 --out $@ > $(ECO_FINAL)/gds.log 2>&1 || { cat $(ECO_FINAL)/gds.log; exit 1; }
	@tail -1 $(ECO_FINAL)/gds.log

# Trial of the clamp beside the tile macros, for the ECO's run record
.PHONY: eco-trial-beside-tiles
eco-trial-beside-tiles: $(ECO_CLAMP_DIR)/clamp_6.v $(ECO_CLAMP_DIR)/clamp_5.v $(PNR_DIR)/11_route.def.sum
	@mkdir -p $(ECO_DIR)/trial/pnr
	ECO_BESIDE_TILES=1 ECO_START=$(PNR_DIR)/11_route.odb ECO_START_SPEF=$(PNR_DIR)/11_route.spef \
	ECO_PNR_DIR=$(ECO_DIR)/trial/pnr ECO_REPORT_DIR=$(ECO_DIR)/trial/reports \
	ECO_CLAMP_COLUMN=$(ECO_CLAMP_DIR)/clamp_6.v ECO_CLAMP_ROW=$(ECO_CLAMP_DIR)/clamp_5.v \
		$(LAYOUT) flow/eco_clamp.tcl > $(ECO_DIR)/trial/eco.log 2>&1 || { grep -E 'FAULT|ERROR' $(ECO_DIR)/trial/eco.log; exit 1; }
	@grep '^eco:' $(ECO_DIR)/trial/eco.log
	@grep -h 'slack' $(ECO_DIR)/trial/reports/eco_position_to_fetch.txt $(ECO_DIR)/trial/reports/eco_setup.txt

# Our own checks on the ECO's routed netlist. The outline is the frozen
# floorplan's, which check-pins holds the ECO to. PNR_DIR stays the frozen
# block's, whose routed database the ECO stage starts from.
.PHONY: own-checks-eco eco-function
own-checks-eco: eco-final
	$(MAKE) --no-print-directory own-checks STAGE_DEF=$(ECO_PNR)/12_eco.def NETLIST_STAGE=12_eco \
		OWN_DIR=$(ECO_DIR)/own OUTLINE_DEF=$(PNR_DIR)/1_floorplan.def CHECK_RTL="$(ECO_RTL)"

# CI: the ECO configuration's lock, design and bench on the patched copy
eco-function: eco-src
	signoff run signoff/steerage_me_eco.toml --only lock,design,bench \
		--out $(BUILD)/signoff/eco_function -j $(THREADS)

# Picture of the clamp cells among the lane registers and the fetch queue
.PHONY: eco-picture
eco-picture: runs/eco_clamp.png
runs/eco_clamp.png: $(ECO_FINAL)/steerage_me.def flow/eco_picture.tcl
	@mkdir -p $(BUILD)/pictures
	PICTURE_DIR=$(BUILD)/pictures ECO_DEF=$< QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -threads $(THREADS) \
		flow/eco_picture.tcl > $(BUILD)/pictures/eco.log 2>&1 || { tail -20 $(BUILD)/pictures/eco.log; exit 1; }
	pngquant --force --output $@ 16 $(BUILD)/pictures/eco_clamp.png
