# Tool commands of the flow. Every step of the Makefile that calls a tool goes through these.

SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
SIM_TOOL   ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis: $(call synth_run,TOP,FILELIST,SDC,OUTDIR)
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) > $(4)/synth.log 2>&1

# Place and route stage: $(call pnr_run,SCRIPT,LOG); the script reads its paths from the environment
pnr_run = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Equivalence of a netlist with the RTL: $(call equiv_run,TOP,FILELIST,NETLIST,STAGES,OUTDIR)
equiv_run = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(THREADS)

# Four-state simulation: $(call sim_run,FILELIST,TOP,PLUSARGS,LOG)
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) $(3) > $(4) 2>&1
