# Low-power grade: the row width 8 grade's settings, with its own sources and
# build folder

include w8/config.mk

LEVEL_NAME := steerage_me_w8_lp
LEVEL_BUILD := build/w8_lp
DESIGN := build/w8_lp/design.json
SYNTH_INPUTS := build/w8_lp/rtl.sum

# The outline is the row width 8 grade's, frozen with that grade's netlist,
# so the floorplan check holds its sites and rows, not the utilization
OUTLINE_CHECK := --frozen-outline $(FROZEN_SITES) $(FROZEN_ROWS)

# Eight further draws of the design-rule windows. The first two never reached
# the four reset synchronizer flip-flops (DFFHQNx1), whose stock layout breaks
# V1.S.4; draws 5 to 8 do, and show that rule among those that stock blocks
# break, so the flow's deck on the windows left over judges it likewise.
DRC_SEEDS := 1 2 3 4 5 6 7 8

# Stage scripts of its own ahead of the row width 8 grade's
LEVEL_FLOW := flow/w8_lp flow/w8

# Its scan enable tree keeps its slews without the row width 8 grade's
# repair stage, so its layout ends with the route
REPAIR_STAGE :=
FINAL_STAGE := 11_route
ROUTED_STAGE := 11_route

# Spare cell groups, placed after placement; the tree starts from them
SPARE_STAGE := 1
CTS_FROM := 9_spares

# Port buffers stay through repair
KEEP_PORT_BUFFERS := 1
export KEEP_PORT_BUFFERS

# Its RTL instantiates tie cells, whose models its sources carry
RTL_MODELS = $(CELL_MODELS) $(BUILD)/src/sim/tie_cells.v
