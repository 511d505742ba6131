# Design settings of the Steerage-ME flow

# Row width of the build: 4 gives the cell count nearest the planned 50,000
ROW_WIDTH ?= 4

FUNC_SDC := constraints/steerage_me_func.sdc

# The kit's platform, from the open flow's installation
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
