# Tools of the Steerage-ME flow and their command lines

THREADS ?= 8

# Synthesis: $(SYNTHESIZE) OUT_DIR ROW_WIDTH SDC RTL_FILES..
SYNTHESIZE = gatesyn tools/synth.tcl

# Synthesis of the clamp alone: $(SYNTHESIZE_CLAMP) NETLIST BITS SDC RTL_FILES..
SYNTHESIZE_CLAMP = gatesyn tools/synth_clamp.tcl

# Layout: $(LAYOUT) SCRIPT, with PNR_DIR in the environment
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit

# Simulation and equivalence
# Simulation: $(call SIMULATE_LIST,FILE_LIST,TOP)
SIMULATE = poppy sim
SIMULATE_LIST = poppy sim -f $(1) --top $(2)
# One thread to a simulation and its build, for runs side by side:
# $(call SIMULATE_LIST,FILE_LIST,TOP) $(SIMULATE_ONE_THREAD)
SIMULATE_ONE_THREAD = --threads 1 --build-threads 1
PROVE = eqcheck --config

# Equivalence of a netlist with the RTL: $(EQUIV) WORK_DIR NETLIST STAGES_DIR ROW_WIDTH RTL_FILES..
EQUIV = tools/equiv.sh --threads $(THREADS)

# Settings of the layout tool's repair in the ECO stage
ECO_REPAIR_HOOK = tools/eco_repair.tcl
