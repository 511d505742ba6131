# Speed grade at 1.25 GHz: the block's settings with its own clock, sources
# and build folder

LEVEL_NAME := steerage_me_1g25
LEVEL_BUILD ?= build/1g25
DESIGN ?= build/1g25/design.json
SYNTH_INPUTS ?= build/1g25/rtl.sum
FUNC_SDC := constraints/steerage_me_1g25_func.sdc

# The block's outline, sites and rows, frozen with the block's RTL, so the
# floorplan check holds them rather than the utilization
OUTLINE_CHECK := --frozen-outline $(FROZEN_SITES) $(FROZEN_ROWS)

# Sizing and SLVT at placement, on the paths that the clock leaves short
PLACE_SETUP_REPAIR := 1
export PLACE_SETUP_REPAIR

# Spare cell groups and revision ties as on the low-power grade, placed by
# its stage after placement; the tree starts from them
LEVEL_FLOW := flow/w8_lp
SPARE_STAGE := 1
CTS_FROM := 9_spares

# Its cells fill the core's edge rows, which the spare stage's 2 um grid of
# row points leaves out, so the placed cells count as row points too
SPARE_COVER_CELLS := 1
export SPARE_COVER_CELLS

# The scan enable tree's slews are repaired on the routed database, which is
# then the grade's layout
REPAIR_STAGE := 1
FINAL_STAGE := 12_repair
ROUTED_STAGE := 12_repair

# The kit's AO211x2 cells break GATE.ACTIVE.S.4 in a layout of their own
# (make stock-cell-drc). Repair here never picks the LVT one, which a layout
# of this grade held in a window that no sign-off draw of it reached
REPAIR_DONT_USE_MORE := AO211x2_ASAP7_75t_L
export REPAIR_DONT_USE_MORE

# Port buffers stay through repair
KEEP_PORT_BUFFERS := 1
export KEEP_PORT_BUFFERS

# Its RTL instantiates tie cells, whose models its sources carry
RTL_MODELS = $(CELL_MODELS) $(BUILD)/src/sim/tie_cells.v

# Its decision unit and that unit's bench are its own
RATE_LOOP_ROOT = $(BUILD)/src
