# Metal-only ECO of the low-power grade: the grade's settings, with its own
# sources, build folder and final stage

include w8_lp/config.mk

LEVEL_NAME := steerage_me_w8_lp_eco
LEVEL_BUILD := build/w8_lp_eco
DESIGN := build/w8_lp_eco/design.json
SYNTH_INPUTS := build/w8_lp_eco/rtl.sum

# The routed database is the ECO stage's, on the grade's routed layout
FINAL_STAGE := 12_eco

# The ECO's nets route no higher than M5, the highest layer that it changes:
# two of the nets that it reconnects already climb to M5 in the base
ECO_TOP_LAYER := M5

# The outline check reads the grade's floorplan, which the ECO keeps
OUTLINE_DEF := build/w8_lp/pnr/1_floorplan.def
