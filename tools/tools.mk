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

# Checks of a layout by the tool's own run record: $(call pnr_checks,SCRIPT,PREFIX)
# STA-3438: the specification's gate and status budget gives -min 0 over -max -11.667.
# STA-3582: a crossing's bound ends at a scan lockup latch, which passes data only in shift.
pnr_checks = $(PNR_TOOL) -threads $(THREADS) -no_splash --run-record $(2).json --no-guess \
	--allow STA-3438,STA-3582 -exit $(1) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# Commands of the functional ECO stage, sourced by flow/functional_eco.tcl, which the build no longer runs
ECO_HOOKS := tools/eco_hooks.tcl
