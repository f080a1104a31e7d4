# 133 MHz GRADE
# The function of release 1.1 (ECO 1 included) and the grade's own RTL patch, laid out anew for a
# 7.5 ns clk in the outline, pad ring and pin order of release 1.1. The release's rules run on the
# grade's folder with the grade's design file, constraints and settings.

GRADE          := $(TOP)_133
GRADE_RUN      := build/$(GRADE)
GRADE_SRC      := $(GRADE_RUN)/src
GRADE_PATCHES  := $(ECO_PATCHES) grade133/rtl.patch
GRADE_CONFIG   := signoff/$(GRADE).toml
GRADE_SIGNOFF  := build/signoff/$(GRADE)
GRADE_CHECKS   := build/checks_133
GRADE_SDCS     := $(addprefix constraints/,flow_133.sdc common.sdc functional_133.sdc outputs_133.sdc)
GRADE_VIEW_SDCS := $(addprefix constraints/,common.sdc functional_133.sdc outputs_133.sdc func_133.sdc shift.sdc \
    bist_133.sdc)
GRADE_PERIOD   := 7.5

.PHONY: grade grade-source grade-synth grade-place grade-check-place grade-equiv grade-early grade-route \
    grade-gds grade-views grade-bench grade-equiv-final grade-signoff grade-handover grade-miso grade-miso-bad \
    grade-finish-phases grade-finish-phases-bad grade-ci grade-antenna-strict \
    grade-checks-bad

# PATCHED COPY
# ECO 1, then the grade's patch, applied to a copy of the RTL, testbench and design.json
$(GRADE_SRC)/design.json: $(GRADE_PATCHES) eco/source_copy.py design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
		FORCE
	python3 eco/source_copy.py $(addprefix --patch ,$(GRADE_PATCHES)) --out $(GRADE_SRC) \
	    --stamp $(GRADE_RUN)/source.sha --inputs $(filter-out FORCE,$^)

grade-source: $(GRADE_SRC)/design.json

# LAYOUT
# The release's stages, views and GDS rules on the grade's folder
GRADE_MAKE = $(MAKE) --no-print-directory RUN=$(GRADE_RUN) DESIGN_FILE=$(GRADE_SRC)/design.json \
    FLOW_SDC=constraints/flow_133.sdc FLOW_SDCS="$(GRADE_SDCS)" FLOW_OVERRIDES=flow/settings_133.tcl \
    VIEW_SDCS="$(GRADE_VIEW_SDCS)"

$(eval $(call layout_targets,grade,grade-source,$$(GRADE_MAKE),$(GRADE_CONFIG),$(GRADE_RUN),early133))

grade-check-place: grade-place
	$(GRADE_MAKE) check-place

# The picture script names its output placed.png, whatever stage it draws.
$(GRADE_RUN)/routed.png: $(GRADE_RUN)/final/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RUN_DIR=$(GRADE_RUN) FLOW_OVERRIDES=flow/settings_133.tcl PICTURE_STAGE=final/$(TOP) \
	    openroad -no_splash -exit flow/picture.tcl > $(GRADE_RUN)/logs/picture_routed.log 2>&1
	mv $(GRADE_RUN)/placed.png $@

grade: grade-gds grade-views $(GRADE_RUN)/routed.png

# BENCH OF THE GRADE'S RTL at 7.5 ns, for the landing check
grade-bench: grade-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/bench133

# FINISH AT EVERY SAMPLE PHASE
# At 7.5 ns the samples fall at three phases of clk, and the bench picks one fe_clk phase for each
# run. Its finish corners (+test=detect +finish, with the one-edge pulses followed at once) are run
# again on the grade's bench with fe_clk shifted across one clk period, each run judged by the
# bench's own verdict. Release 1.0's RTL, which misses N + 40, must fail the same corners on its own
# bench.
GRADE_PHASES := 0.0 0.6 1.2 1.9 2.5 3.1 3.7 4.4 5.0 5.6 6.2 6.9
grade_phase_run = mkdir -p $(GRADE_CHECKS)/finish_phases && \
    printf '%s\n' $(CELL_MODELS) $(FAULT_SRAM_MODELS) $(1) $(4) > $(GRADE_CHECKS)/finish_phases/$(2).f && \
    $(call sim_run,$(GRADE_CHECKS)/finish_phases/$(2).f,pfp_tb,+test=detect +finish $(5) +period_ns=$(GRADE_PERIOD) \
    +fe_phase_ns=$(3),$(GRADE_CHECKS)/finish_phases/$(2).log); \
    python3 checks/sim_verdict.py $(GRADE_CHECKS)/finish_phases/$(2).log "BENCH PASS"

grade-finish-phases: grade-source
	@status=0; $(foreach phase,$(GRADE_PHASES),$(call grade_phase_run,$$(cat $(GRADE_SRC)/rtl.f),phase_$(phase),$(phase),$(GRADE_SRC)/tb/pfp_tb.sv,+one_edge_tail) \
	    || status=1;) grep -h "FIGURE finish_margin_cycles" $(GRADE_CHECKS)/finish_phases/phase_*.log | sort -k3 -n | head -1; \
	exit $$status

grade-finish-phases-bad: rtl
	@$(call expect_fail,$(call grade_phase_run,$$(cat $(RUN)/rtl.f),release_1_0,2.5,tb/pfp_tb.sv,),release 1.0 RTL at 7.5 ns)
	@grep "finish" $(GRADE_CHECKS)/finish_phases/release_1_0.log | grep -m1 -i "fail\|miss\|error"

# SPI_MISO IN TEST MODE
# The grade's RTL must hold spi_miso low in test mode, and the release 1.1 RTL must fail the same run.
GRADE_MISO_VARS = CHECKS=$(GRADE_CHECKS) SPI_MISO_RTL="$$(tr '\n' ' ' < $(GRADE_SRC)/rtl.f)"

grade-miso: grade-source
	$(MAKE) --no-print-directory check-spi-miso-rtl $(GRADE_MISO_VARS)

grade-miso-bad: grade-source eco-source
	$(MAKE) --no-print-directory check-spi-miso-bad $(GRADE_MISO_VARS) \
	    SPI_MISO_BAD_RTL="$$(tr '\n' ' ' < $(ECO_SRC)/rtl.f)"

# The same with release 1.1's final netlist too, once make eco has built it
grade-checks-bad: grade-source eco-source grade-finish-phases-bad
	test -f $(ECO_RUN)/views/$(TOP).v || { echo "no release 1.1 netlist: make eco first"; exit 1; }
	$(MAKE) --no-print-directory check-spi-miso-bad $(GRADE_MISO_VARS) \
	    SPI_MISO_BAD_RTL="$$(tr '\n' ' ' < $(ECO_SRC)/rtl.f)" SPI_MISO_BAD_NETLIST=$(ECO_RUN)/views/$(TOP).v

# SIGN-OFF
# The command with the grade's configuration, the project's own proof of the final netlist against
# the grade's RTL, every own check on the grade's layout with the BIST at 7.5 ns, and the hand-off
# items at 1.25 times the grade's peak power
GRADE_CHECK_VARS = SIGNOFF_OUT=$(GRADE_SIGNOFF) SIGNOFF_CONFIG=$(GRADE_CONFIG) CHECKS=$(GRADE_CHECKS) \
    FINAL_DEF=$(GRADE_RUN)/final/$(TOP).def FINAL_GDS=$(GRADE_RUN)/final/$(TOP).gds \
    FINAL_NETLIST=$(GRADE_RUN)/views/$(TOP).v SYNTH_NETLIST=$(GRADE_RUN)/synth/$(TOP).v \
    SCAN_CHAINS=$(GRADE_RUN)/scan_chains.txt CHECK_RTL="$$(tr '\n' ' ' < $(GRADE_SRC)/rtl.f)" \
    BIST_PLUSARGS=+period_ns=$(GRADE_PERIOD)

grade-equiv-final: grade-views
	$(call equiv_run,$(TOP),$(GRADE_SRC)/rtl.f,$(GRADE_RUN)/views/$(TOP).v,$(GRADE_RUN)/synth/stages,$(GRADE_RUN)/equiv_final)

grade-signoff: grade
	verdict=0; signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF) || verdict=1; \
	$(MAKE) grade-equiv-final || verdict=1; \
	$(MAKE) -k checks check-spi-miso FINAL_GIVEN=1 $(GRADE_CHECK_VARS) SPI_MISO_RTL="$$(tr '\n' ' ' < $(GRADE_SRC)/rtl.f)" \
	    || verdict=1; \
	$(MAKE) grade-handover || verdict=1; \
	exit $$verdict

grade-handover:
	$(MAKE) handover RUN=$(GRADE_RUN) FINAL_GIVEN=1 $(GRADE_CHECK_VARS)

# The stricter antenna deck on the grade's filled GDS, over half an hour, so run on its own as for
# the release
grade-antenna-strict: grade-gds
	$(MAKE) check-antenna-strict FINAL_GIVEN=1 $(GRADE_CHECK_VARS)

# LANDING CHECK
# The grade's bench at 7.5 ns, its checks of the RTL, and its flow to a placed and globally routed
# database with the placed checks, the equivalence proof and the early sign-off
grade-ci: grade-bench grade-miso grade-miso-bad grade-finish-phases grade-finish-phases-bad grade-check-place grade-equiv \
    grade-early
