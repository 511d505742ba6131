# Row width 8 grade: its sources, and every block target on them

W8_DIR := build/w8
W8_SRC := $(W8_DIR)/src
W8_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard w8/*.patch))
W8_INPUTS := $(wildcard rtl/*.v model/*.py tb/*.sv sim/*.v tests/unit/warp_unit/*) design.json

.PHONY: w8-src

# The released sources with the clamp, the model and bench changes of the
# ECO, and the derivative's own changes on top. The cases are written again
# by the patched model.
w8-src: $(W8_DIR)/rtl.sum

$(W8_DIR)/design.json: $(W8_PATCHES) $(W8_INPUTS) eco/design_paths.py
	$(call patched_copy,$(W8_SRC),$(W8_PATCHES))
	python3 eco/design_paths.py $(W8_SRC) > $(W8_SRC)/design.json.new
	mv $(W8_SRC)/design.json.new $(W8_SRC)/design.json
	cp $(W8_SRC)/design.json $@

# Content of the derivative's RTL alone, which its synthesis reads
$(W8_DIR)/rtl.sum: $(W8_DIR)/design.json
	@cat $$(python3 -c 'import json; print(*json.load(open("$<"))["files"])') | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Any block target on the derivative: make w8-synth, make w8-route, ..
w8-%: w8-src
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8/config.mk $*

# CI of the derivative: the lock, design and bench groups, the flow through
# global placement with its checks, and early sign-off on the placement.
# Coverage, mutants, equivalence and the whole sign-off run are left to
# make signoff.
.PHONY: w8-ci
w8-ci: w8-src
	signoff run signoff/steerage_me_w8.toml --only lock,design,bench --out $(W8_DIR)/signoff/ci -j $(THREADS)
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8/config.mk global-place
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8/config.mk checks CHECK_STAGE=8_scan_stitch CHECK_UNLEGALIZED=1
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8/config.mk check-floorplan CHECK_DEF=$(W8_DIR)/pnr/8_scan_stitch.def
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8/config.mk early

# Pictures of the derivative's placed and routed layout. The placed
# picture's script writes into runs/ below its working folder.
W8_PICTURES := $(W8_DIR)/pictures
.PHONY: w8-picture w8-route-pictures

w8-picture: runs/w8_placed.png
runs/w8_placed.png: $(W8_DIR)/pnr/9_place.def flow/picture.tcl
	@mkdir -p $(W8_PICTURES)/runs
	cd $(W8_PICTURES) && PNR_DIR=$(abspath $(W8_DIR)/pnr) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads $(THREADS) -exit $(abspath flow/picture.tcl) > picture.log 2>&1 \
		|| { tail -20 picture.log; exit 1; }
	pngquant --force --output $@ 16 $(W8_PICTURES)/runs/placed.png

w8-route-pictures: runs/w8_routed.png runs/w8_congestion_north.png
# Routed layout and north-edge congestion of a grade
# $(call route_pictures,BUILD_DIR,PREFIX)
define route_pictures
runs/$(2)_routed.png runs/$(2)_congestion_north.png &: $(1)/pnr/11_route.def.sum flow/route_pictures.tcl
	@mkdir -p $(1)/pictures
	PNR_DIR=$(1)/pnr PICTURE_DIR=$(1)/pictures QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -threads $$(THREADS) \
		flow/route_pictures.tcl > $(1)/pictures/route.log 2>&1 || { tail -20 $(1)/pictures/route.log; exit 1; }
	pngquant --force --output runs/$(2)_routed.png 16 $(1)/pictures/routed.png
	pngquant --force --output runs/$(2)_congestion_north.png 32 $(1)/pictures/congestion_north.png
endef
$(eval $(call route_pictures,$(W8_DIR),w8))

# Inside the derivative's make: its hand-off views under its own name, from
# a copy of the routed database whose block is renamed
ifeq ($(LEVEL_NAME),steerage_me_w8)
$(eval $(call renamed_views,steerage_me_w8,w8))
endif

# The derivative's views join the released ones
views: w8-views-w8
views-copy: w8-views-copy-w8
