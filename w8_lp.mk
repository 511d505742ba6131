# Low-power grade: its sources, and every block target on them

LP_DIR := build/w8_lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(W8_PATCHES) $(sort $(wildcard w8_lp/*.patch))

.PHONY: lp-src

# The row width 8 grade's sources with the grade's power changes on top. The
# cases are written again by the patched model, as for the row width 8 grade.
lp-src: $(LP_DIR)/rtl.sum

$(LP_DIR)/design.json: $(LP_PATCHES) $(W8_INPUTS) eco/design_paths.py
	$(call patched_copy,$(LP_SRC),$(LP_PATCHES))
	python3 eco/design_paths.py $(LP_SRC) > $(LP_SRC)/design.json.new
	mv $(LP_SRC)/design.json.new $(LP_SRC)/design.json
	cp $(LP_SRC)/design.json $@

# Content of the grade's RTL alone, which its synthesis reads
$(LP_DIR)/rtl.sum: $(LP_DIR)/design.json
	@cat $$(python3 -c 'import json; print(*json.load(open("$<"))["files"])') | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Any block target on the grade: make lp-synth, make lp-route, ..
lp-%: lp-src
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8_lp/config.mk $*

# CI of the grade: the lock, design and bench groups, the flow through
# global placement with its checks, and early sign-off on the placement.
# Coverage, mutants, equivalence, the port comparison and the whole sign-off
# run are left to make signoff.
.PHONY: lp-ci
lp-ci: lp-src
	signoff run signoff/steerage_me_w8_lp.toml --only lock,design,bench --out $(LP_DIR)/signoff/ci -j $(THREADS)
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8_lp/config.mk global-place
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8_lp/config.mk checks CHECK_STAGE=8_scan_stitch CHECK_UNLEGALIZED=1
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8_lp/config.mk check-floorplan CHECK_DEF=$(LP_DIR)/pnr/8_scan_stitch.def
	$(MAKE) --no-print-directory LEVEL_CONFIG=w8_lp/config.mk early
