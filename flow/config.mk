# Design settings of the Steerage-ME flow

# Row width of the build: 4 gives the cell count nearest the planned 50,000
ROW_WIDTH ?= 4

FUNC_SDC := constraints/steerage_me_func.sdc

# The kit's platform, from the open flow's installation
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Outline frozen with the RTL: a core of 4,400 sites by 522 rows (237.60 x
# 140.94 um) in a die of 241.92 x 145.26 um, 35,141 um2, as 52% utilization of
# the first width-4 netlist's cells and SRAMs gave it
FROZEN_SITES ?= 4400
FROZEN_ROWS ?= 522
export FROZEN_SITES FROZEN_ROWS
