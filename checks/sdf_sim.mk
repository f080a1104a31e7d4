# TIMING-ANNOTATED SIMULATION
# The final netlist with cell and wire delays from the extracted parasitics, at the slow corner
# (SDF max column) and the fast corner (min column). Each corner runs the reference case with
# its records and bank words in func mode, and the whole memory BIST in bist mode, which is
# compared with the same run without delays.
SDF_NETLIST        ?= build/pfp_chip_lp/views/pfp_chip.v
SDF_SPEF_SLOW      ?= build/signoff/pfp_chip_lp/parasitics/slow_1p08V_125C.spef
SDF_SPEF_FAST      ?= build/signoff/pfp_chip_lp/parasitics/fast_1p32V_m40C.spef
SDF_OUT            ?= build/pfp_chip_lp/sdf_sim
SDF_SIGNOFF_CONFIG ?= signoff/pfp_chip_lp.toml
SDF_CASE           ?= workload
SDF_CORNERS        := slow_1p08V_125C fast_1p32V_m40C

# The func mode's SDC files, as the sign-off configuration lists them
SDF_SDC ?= $(shell python3 -c "import tomllib; config = tomllib.load(open('$(SDF_SIGNOFF_CONFIG)', 'rb')); \
    print(' '.join(f for mode in config['mode'] if mode['name'] == 'func' for f in mode['sdc']))")

# Per corner: parasitics, SDF column, and the front-end data delay after fe_clk, the latest
# of the interface's window at the slow corner and the earliest at the fast one
SDF_SPEF_slow_1p08V_125C := $(SDF_SPEF_SLOW)
SDF_SPEF_fast_1p32V_m40C := $(SDF_SPEF_FAST)
SDF_MTM_slow_1p08V_125C  := max
SDF_MTM_fast_1p32V_m40C  := min
SDF_FE_slow_1p08V_125C   := +fe_delay_ns=4.5
SDF_FE_fast_1p32V_m40C   := +fe_delay_ns=1.0

SDF_FILES     = $(CELL_MODELS) $(FAULT_SRAM_MODELS) $(SDF_NETLIST) checks/sdf_tb.sv
# Words of each SRAM, 1,024 in the long-burst derivative
SDF_DEPTH     ?= 512
SDF_PLUSARGS  = +case=$(SDF_CASE) +depth=$(SDF_DEPTH)

.PHONY: check-sdf-sim check-sdf-sim-bad sdf-write
.SECONDARY: $(foreach corner,$(SDF_CORNERS),$(SDF_OUT)/$(corner).raw.sdf)

# SDF
# One timer session for each corner, then the scan data checks are left out (checks/sdf_sim.py).
# $(call sdf_write_run,CORNER,SPEF,SDF,LOG)
sdf_write_run = SDF_NETLIST=$(SDF_NETLIST) SDF_SPEF=$(2) SDF_SDC="$(SDF_SDC)" SDF_CORNER=$(1) SDF_FILE=$(3) \
	sta -no_init -no_splash -exit checks/sdf_write.tcl > $(4) 2>&1 || { grep -h "FAIL" $(4) || tail -5 $(4); false; }

$(SDF_OUT)/%.raw.sdf: checks/sdf_write.tcl FORCE
	@mkdir -p $(@D)
	@test -n "$(SDF_SDC)" || { echo "SDF SIM FAIL: no func mode SDC in $(SDF_SIGNOFF_CONFIG)"; exit 1; }
	@$(call sdf_write_run,$*,$(SDF_SPEF_$*),$@,$(SDF_OUT)/$*.sdf.log)
	@grep "^parasitics:\|^SDF WRITTEN" $(SDF_OUT)/$*.sdf.log

$(SDF_OUT)/%.sdf: $(SDF_OUT)/%.raw.sdf checks/sdf_sim.py
	python3 checks/sdf_sim.py prepare $< --out $@ --facts $(SDF_OUT)/$*.facts.json

sdf-write: $(foreach corner,$(SDF_CORNERS),$(SDF_OUT)/$(corner).sdf)

# RUNS
# The runs without delays are the BIST's reference and show that the bench passes on the netlist.
sdf_files_list = mkdir -p $(SDF_OUT) && printf '%s\n' $(SDF_FILES) > $(SDF_OUT)/files.f

sdf_zero_run = $(call gate_sim_run,$(SDF_OUT)/files.f,sdf_tb,+part=$(1) $(SDF_PLUSARGS),$(SDF_OUT)/zero_$(1).log)

# $(call sdf_corner_run,CORNER,PART,SDF,NAME,EXTRA_PLUSARGS)
sdf_corner_run = $(call sdf_sim_run,$(SDF_OUT)/files.f,sdf_tb,$(SDF_MTM_$(1)),sdf_tb.dut,$(3),+part=$(2) \
	    $(SDF_PLUSARGS) $(SDF_FE_$(1)) $(5),$(SDF_OUT)/$(4)); \
	python3 checks/sdf_sim.py verdict --corner $(1) --part $(2) --log $(SDF_OUT)/$(4).log \
	    --annotation $(SDF_OUT)/$(4).annotation --violations $(SDF_OUT)/$(4).violations \
	    --facts $(SDF_OUT)/$(1).facts.json --reference $(SDF_OUT)/zero_$(2).log

check-sdf-sim: sdf-write
	@$(sdf_files_list)
	@status=0; \
	$(call sdf_zero_run,func) || status=1; \
	$(call sdf_zero_run,bist) || status=1; \
	$(foreach corner,$(SDF_CORNERS),$(foreach part,func bist, \
	    $(call sdf_corner_run,$(corner),$(part),$(SDF_OUT)/$(corner).sdf,$(corner)_$(part)) || status=1;)) \
	exit $$status

# BAD INPUTS
# Parasitics with every seventh net left out must stop the SDF, the slow corner with clk cut to
# 6 ns must fail on setup, and the reference case with one record changed must fail on its records.
SDF_BAD_SPEF    = $(SDF_OUT)/bad_parasitics
sdf_bad_write   = $(call sdf_write_run,slow_1p08V_125C,$(SDF_BAD_SPEF).spef,$(SDF_BAD_SPEF).sdf,$(SDF_BAD_SPEF).log)
sdf_bad_period  = $(call sdf_corner_run,slow_1p08V_125C,func,$(SDF_OUT)/slow_1p08V_125C.sdf,bad_period,+period_ns=6.0)
sdf_bad_record  = $(call sdf_corner_run,fast_1p32V_m40C,func,$(SDF_OUT)/fast_1p32V_m40C.sdf,bad_record,+case_dir=$(SDF_OUT)/bad_case)

check-sdf-sim-bad: sdf-write
	@$(sdf_files_list)
	@awk '/^\*D_NET/ { skip = (++nets % 7 == 0) } !skip { print } /^\*END/ { skip = 0 }' $(SDF_SPEF_SLOW) \
	    > $(SDF_BAD_SPEF).spef
	@$(call expect_fail,$(sdf_bad_write),parasitics without every seventh net)
	@grep "^SDF WRITE FAIL: .*nets without extracted wires" $(SDF_BAD_SPEF).log

	@$(call sdf_zero_run,func)
	@$(call expect_fail,$(sdf_bad_period) > $(SDF_OUT)/bad_period.verdict,slow corner with clk at 6 ns)
	@grep "^SDF SIM FAIL: .*timing-check violations" $(SDF_OUT)/bad_period.verdict

	@mkdir -p $(SDF_OUT)/bad_case
	@cp tests/cases/$(SDF_CASE).* $(SDF_OUT)/bad_case/
	@awk '!/^\/\// && !done { $$0 = sprintf("%016x", 0); done = 1 } { print }' tests/cases/$(SDF_CASE).rec.hex \
	    > $(SDF_OUT)/bad_case/$(SDF_CASE).rec.hex
	@! cmp -s tests/cases/$(SDF_CASE).rec.hex $(SDF_OUT)/bad_case/$(SDF_CASE).rec.hex \
	    || { echo "damage did not apply to $(SDF_CASE).rec.hex"; exit 1; }
	@$(call expect_fail,$(sdf_bad_record) > $(SDF_OUT)/bad_record.verdict,reference case with a changed record)
	@grep "^SDF SIM FAIL: .*bench did not pass: .*record 0 is" $(SDF_OUT)/bad_record.verdict
