ifndef SIM_TOOL
include tools/tools.mk
endif
include tools/checks_tools.mk
THREADS ?= 2

TOP           ?= pfp_chip
CHECKS        := build/checks
KIT           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FINAL_DEF     ?= build/$(TOP)/final/$(TOP).def
FINAL_GDS     ?= build/$(TOP)/final/$(TOP).gds
FINAL_NETLIST ?= build/$(TOP)/final/$(TOP).v
SYNTH_NETLIST ?= build/$(TOP)/synth/$(TOP).v
SCAN_CHAINS   ?= build/$(TOP)/scan_chains.txt
SIGNOFF_OUT   ?= build/signoff/$(TOP)
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

SRAMS        ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
LAYOUT_LEFS  := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
                $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
CELL_MODELS  := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT)/sg13g2_io/verilog/sg13g2_io.v
KIT_SRAM_MODELS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
FAULT_SRAM_MODELS := $(wildcard tb/models/RM_IHPSG13_*.v)
# The testbench, four-state and scan benches, which a derivative takes from its patched copy
BENCH_DIR    ?= tb
# The scripts that read the kit's SRAM views take the same masters.
export SRAM_MASTERS = $(SRAMS)
CHECK_RTL    = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# A mode's SDC files, as the sign-off configuration lists them
mode_sdc = $(shell python3 -c "import tomllib; config = tomllib.load(open('$(SIGNOFF_CONFIG)', 'rb')); \
    print(' '.join(f for mode in config['mode'] if mode['name'] == '$(1)' for f in mode['sdc']))")

# A check fed a bad input must fail: $(call expect_fail,COMMAND,WHAT)
expect_fail = if $(1); then echo "BAD INPUT PASSED: $(2)"; exit 1; else echo "failed as it must: $(2)"; fi

.PHONY: checks checks-bad check-current-density check-current-density-bad check-tm2-spacing \
    check-tm2-spacing-bad check-clock-slew check-clock-slew-bad check-scan-shift check-scan-shift-bad \
    check-reset-x check-reset-x-rtl check-reset-x-synth check-reset-x-bad check-bist check-bist-bad

checks: check-current-density check-tm2-spacing check-clock-slew check-scan-shift check-reset-x check-bist
checks-bad: check-current-density-bad check-tm2-spacing-bad check-clock-slew-bad check-scan-shift-bad \
    check-reset-x-bad check-bist-bad check-antenna-strict-bad

# CURRENT DENSITY
check-current-density:
	python3 checks/current_density.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --ir $(SIGNOFF_OUT)/ir \
	    --config $(SIGNOFF_CONFIG)

# Every current and the power of the run times 200, then the segments that leave the first VDD
# source point at 50 times their current, which must fail on the VDD pad feed row
check-current-density-bad:
	@rm -rf $(CHECKS)/current_density_bad && mkdir -p $(CHECKS)/current_density_bad/times_200 $(CHECKS)/current_density_bad/feed_50
	@ls $(SIGNOFF_OUT)/ir/*.current.csv > /dev/null
	@for file in $(SIGNOFF_OUT)/ir/*.current.csv; do \
	    awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 200 } { print }' $$file > $(CHECKS)/current_density_bad/times_200/$$(basename $$file); \
	    log=$${file%.current.csv}.log; \
	    awk '/^Total power/ { $$4 = $$4 * 200 } { print }' $$log > $(CHECKS)/current_density_bad/times_200/$$(basename $$log); \
	done
	@$(call expect_fail,python3 checks/current_density.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) \
	    --ir $(CHECKS)/current_density_bad/times_200 --config $(SIGNOFF_CONFIG) \
	    > $(CHECKS)/current_density_bad/times_200.log,current 200 times the power run's)
	@grep "^CURRENT DENSITY FAIL: over the limit" $(CHECKS)/current_density_bad/times_200.log

	@cp $(SIGNOFF_OUT)/ir/*.log $(SIGNOFF_OUT)/ir/*.current.csv $(CHECKS)/current_density_bad/feed_50
	@set -- $$(python3 -c "import tomllib; \
	    print(*tomllib.load(open('$(SIGNOFF_CONFIG)', 'rb'))['power']['sources']['VDD'][0])"); \
	test $$# = 3 || { echo "no VDD source in $(SIGNOFF_CONFIG)"; exit 1; }; \
	awk -F, -v OFS=, -v layer=$$1 -v x=$$2 -v y=$$3 'function near(l, px, py) { \
	    return l == layer && px - x <= 10 && x - px <= 10 && py - y <= 10 && y - py <= 10 } \
	    NR > 1 && near($$1, $$2, $$3) != near($$4, $$5, $$6) { $$7 = $$7 * 50 } { print }' \
	    $(SIGNOFF_OUT)/ir/VDD.current.csv > $(CHECKS)/current_density_bad/feed_50/VDD.current.csv
	@! cmp -s $(SIGNOFF_OUT)/ir/VDD.current.csv $(CHECKS)/current_density_bad/feed_50/VDD.current.csv \
	    || { echo "damage did not apply to VDD.current.csv"; exit 1; }
	@$(call expect_fail,python3 checks/current_density.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) \
	    --ir $(CHECKS)/current_density_bad/feed_50 --config $(SIGNOFF_CONFIG) \
	    > $(CHECKS)/current_density_bad/feed_50.log,one VDD feed at 50 times its current)
	@grep "^VDD [A-Za-z0-9]* pad feed  *[1-9][0-9]*\.[0-9]* " $(CHECKS)/current_density_bad/feed_50.log
	@grep "^CURRENT DENSITY FAIL: over the limit: .*VDD [A-Za-z0-9]* pad feed" $(CHECKS)/current_density_bad/feed_50.log

# TOPMETAL2 SPACING
check-tm2-spacing:
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) checks/tm2_spacing.py $(FINAL_GDS) --top $(TOP) --report $(CHECKS)/tm2_spacing.txt

check-tm2-spacing-bad:
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) checks/plant_tm2.py $(FINAL_GDS) $(CHECKS)/tm2_planted.gds
	@$(call expect_fail,$(KLAYOUT_PYTHON) checks/tm2_spacing.py $(CHECKS)/tm2_planted.gds --top $(TOP),two 6 um lines 3 um apart)

# CLOCK-PIN SLEW
# One session for each mode and corner, with the parasitics that sign-off extracted. A mode's SDC
# files come from the sign-off configuration unless CLOCK_SLEW_SDC_<mode> names them.
CLOCK_SLEW_MODES   ?= func shift bist
CLOCK_SLEW_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

clock_slew_run = CLOCK_SLEW_DEF=$(FINAL_DEF) CLOCK_SLEW_LEF="$(LAYOUT_LEFS)" CLOCK_SLEW_SDC="$(or $(CLOCK_SLEW_SDC_$(1)),$(call mode_sdc,$(1))) $(3)" \
    CLOCK_SLEW_MODE=$(1) \
    CLOCK_SLEW_CORNER=$(2) CLOCK_SLEW_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef \
    $(call pnr_run,checks/clock_slew.tcl,$(CHECKS)/clock_slew/$(1)_$(2)$(4).log)

check-clock-slew:
	@mkdir -p $(CHECKS)/clock_slew
	@status=0; $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS), \
	    $(call clock_slew_run,$(mode),$(corner)) || status=1; \
	    grep -h "^CLOCK SLEW\|clock pins checked\|  over:" $(CHECKS)/clock_slew/$(mode)_$(corner).log \
	    || { echo "CLOCK SLEW FAIL: $(mode) $(corner) gave no verdict"; status=1; };)) exit $$status

# A limit of 1 ps on every clock path, at one mode and corner
check-clock-slew-bad:
	@mkdir -p $(CHECKS)/clock_slew
	@$(call expect_fail,$(call clock_slew_run,func,typ_1p20V_25C,tests/cases/clock_slew_tight.sdc,_bad),1 ps clock-path limit)
	@grep -h "^CLOCK SLEW" $(CHECKS)/clock_slew/func_typ_1p20V_25C_bad.log

# SCAN SHIFT
scan_shift_run = mkdir -p $(CHECKS)/scan_shift && rm -f $(CHECKS)/scan_shift/$(3).log && \
    printf '%s\n' $(CELL_MODELS) $(KIT_SRAM_MODELS) $(2) $(BENCH_DIR)/scan_shift_tb.sv > $(CHECKS)/scan_shift/$(3).f && \
    python3 checks/scan_chains.py $(1) --plusargs $(CHECKS)/scan_shift/$(3)_lengths.f && \
    $(call gate_sim_run,$(CHECKS)/scan_shift/$(3).f,scan_shift_tb,-f $(CHECKS)/scan_shift/$(3)_lengths.f,$(CHECKS)/scan_shift/$(3).log); \
    python3 checks/sim_verdict.py $(CHECKS)/scan_shift/$(3).log "SCAN SHIFT PASS"

check-scan-shift:
	@$(call scan_shift_run,$(SCAN_CHAINS),$(FINAL_NETLIST),final)

# A small stand-in netlist with chains of 3 to 10 flops must pass with its own chain file,
# and fail with one flop left out of the file or with a line that does not parse.
check-scan-shift-bad:
	@$(call scan_shift_run,tests/cases/scan_mock_chains.txt,tests/cases/scan_mock_chip.v,mock)
	@$(call expect_fail,$(call scan_shift_run,tests/cases/scan_mock_short.txt,tests/cases/scan_mock_chip.v,mock_short),chain 6 listed one flop short)
	@$(call expect_fail,python3 checks/scan_chains.py tests/cases/scan_chains_unparsed.txt,chain file with a broken line)

# FOUR-STATE RESET
reset_x_run = mkdir -p $(CHECKS)/reset_x && rm -f $(CHECKS)/reset_x/$(2).log && \
    printf '%s\n' $(CELL_MODELS) $(FAULT_SRAM_MODELS) $(1) $(BENCH_DIR)/reset_x_tb.sv > $(CHECKS)/reset_x/$(2).f && \
    $(call gate_sim_run,$(CHECKS)/reset_x/$(2).f,reset_x_tb,,$(CHECKS)/reset_x/$(2).log); \
    python3 checks/sim_verdict.py $(CHECKS)/reset_x/$(2).log "RESET X PASS"

check-reset-x: check-reset-x-rtl check-reset-x-synth
check-reset-x-rtl:
	@$(call reset_x_run,$(CHECK_RTL),rtl)
check-reset-x-synth:
	@$(call reset_x_run,$(SYNTH_NETLIST),synth)

# The sts_err pin flop holds its own value instead of being reset, in a copy of the RTL and in a
# copy of the netlist
check-reset-x-bad:
	@mkdir -p $(CHECKS)/reset_x
	@sed "s/sts_err_q  <= 1'b0;/sts_err_q  <= sts_err_q;/" rtl/status_out.sv > $(CHECKS)/reset_x/status_out_bad.sv
	@! cmp -s rtl/status_out.sv $(CHECKS)/reset_x/status_out_bad.sv || { echo "damage did not apply to rtl/status_out.sv"; exit 1; }
	@$(call expect_fail,$(call reset_x_run,$(filter-out rtl/status_out.sv,$(CHECK_RTL)) $(CHECKS)/reset_x/status_out_bad.sv,rtl_bad),sts_err flop without reset in the RTL)
	@awk '/u_status_out[.\/]sts_err_q.* \($$/ { flop = 1 } \
	    flop && /[.]Q\(/ { match($$0, /[.]Q\(.*\)/); q = substr($$0, RSTART + 3, RLENGTH - 4) } \
	    flop && /[.]D\(/ { sub(/[.]D\(.*\)/, ".D(" q ")") } \
	    flop && /[.]RESET_B\(/ { sub(/[.]RESET_B\(.*\)/, ".RESET_B(1'"'"'b1)"); flop = 0 } { print }' \
	    $(SYNTH_NETLIST) > $(CHECKS)/reset_x/synth_bad.v
	@! cmp -s $(SYNTH_NETLIST) $(CHECKS)/reset_x/synth_bad.v || { echo "damage did not apply to $(SYNTH_NETLIST)"; exit 1; }
	@$(call expect_fail,$(call reset_x_run,$(CHECKS)/reset_x/synth_bad.v,synth_bad),sts_err flop without reset in the netlist)

# MEMORY BIST
# The testbench's bist runs release rst_n at four phases of clk. The fault runs plant a stuck
# bit through the testbench's SRAM models, in one macro of each kind.
BIST_NETLIST ?= $(FINAL_NETLIST)
BIST_FAULTS  ?= u_edge0 u_ring u_bank_res_sq
# Macros whose top address line is held stuck in a further run, where the SRAM models can do it
BIST_LINE_FAULTS ?=
BIST_LINE        ?= 9
# A speed grade runs the BIST at its own clk period (+period_ns=N).
BIST_PLUSARGS ?=

bist_run = mkdir -p $(CHECKS)/bist && rm -f $(CHECKS)/bist/$(2).log && \
    printf '%s\n' $(CELL_MODELS) $(FAULT_SRAM_MODELS) $(BIST_NETLIST) $(BENCH_DIR)/pfp_tb.sv > $(CHECKS)/bist/files.f && \
    $(call gate_sim_run,$(CHECKS)/bist/files.f,pfp_tb,$(1) $(BIST_PLUSARGS),$(CHECKS)/bist/$(2).log); \
    python3 checks/sim_verdict.py $(CHECKS)/bist/$(2).log "BENCH PASS"

check-bist:
	@status=0; $(call bist_run,+test=bist,bist) || status=1; \
	$(foreach fault,$(BIST_FAULTS),$(call bist_run,+test=bist_fault +fault=$(fault),fault_$(fault)) || status=1;) \
	$(foreach fault,$(BIST_LINE_FAULTS),$(call bist_run,+test=bist_fault +fault=$(fault) +fault_line=$(BIST_LINE),line_$(fault)) || status=1;) \
	exit $$status

# The pass run with a stuck bit in the ring
check-bist-bad:
	@$(call expect_fail,$(call bist_run,+test=bist +fault=u_ring,bad_ring),BIST pass run with a stuck bit)

# STRICT ANTENNA
# Over half an hour on the whole chip, so it runs on its own after the sign-off, not in checks.
include checks/antenna.mk
include checks/spi_miso.mk
include checks/sdf_sim.mk
