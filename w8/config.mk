# Row width 8 grade: the derivative's settings over the block's

ROW_WIDTH := 8
LEVEL_NAME := steerage_me_w8
DESIGN := build/w8/design.json
SYNTH_INPUTS := build/w8/rtl.sum

# Outline frozen with the derivative's RTL: a core of 4,833 sites by 574 rows
# (260.98 x 154.98 um) in a die of 265.30 x 159.30 um, 42,263 um2, as 52%
# utilization of its first netlist's cells and SRAMs gave it
FROZEN_SITES := 4833
FROZEN_ROWS := 574

# Stage scripts of its own
LEVEL_FLOW := flow/w8

# The scan enable tree's slews are repaired on the routed database, which is
# then the level's layout
REPAIR_STAGE := 1
FINAL_STAGE := 12_repair
ROUTED_STAGE := 12_repair

# Two further draws of the design-rule windows; the flow's deck judges the
# windows that no draw reached
DRC_SEEDS := 1 2
