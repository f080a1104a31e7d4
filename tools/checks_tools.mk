# Tool commands of the project's own checks, beside tools.mk.

# Gate-level simulation from an unknown start, cell delays and timing checks off:
# $(call gate_sim_run,FILELIST,TOP,PLUSARGS,LOG)
gate_sim_run = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) $(3) > $(4) 2>&1
