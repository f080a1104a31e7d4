# LOW-POWER RELEASE
# The function of release 1.1 (ECO 1 included) with clock gates from the release's RTL patch, laid
# out anew at 8.333 ns in the outline, pad ring and pin order of release 1.1. The release's rules
# run on its own folder with its own design file and settings.

LOWPOWER          := $(TOP)_lp
LOWPOWER_RUN      := build/$(LOWPOWER)
LOWPOWER_SRC      := $(LOWPOWER_RUN)/src
LOWPOWER_PATCHES  := $(ECO_PATCHES) lp/rtl.patch
LOWPOWER_CONFIG   := signoff/$(LOWPOWER).toml
LOWPOWER_SIGNOFF  := build/signoff/$(LOWPOWER)
LOWPOWER_CHECKS   := build/checks_lp

.PHONY: lp lp-source lp-synth lp-place lp-check-place lp-equiv lp-early lp-route lp-gds lp-views lp-bench \
    lp-equiv-final lp-gate-copies-bad lp-signoff lp-handover lp-antenna-strict lp-ci

# PATCHED COPY
# ECO 1, then the release's clock gates, applied to a copy of the RTL, testbench and design.json
$(LOWPOWER_SRC)/design.json: $(LOWPOWER_PATCHES) eco/source_copy.py design.json $(wildcard rtl/*.sv) \
		$(wildcard tb/*.sv) FORCE
	python3 eco/source_copy.py $(addprefix --patch ,$(LOWPOWER_PATCHES)) --out $(LOWPOWER_SRC) \
	    --stamp $(LOWPOWER_RUN)/source.sha --inputs $(filter-out FORCE,$^)

lp-source: $(LOWPOWER_SRC)/design.json

# LAYOUT
LOWPOWER_MAKE = $(MAKE) --no-print-directory RUN=$(LOWPOWER_RUN) DESIGN_FILE=$(LOWPOWER_SRC)/design.json \
    FLOW_OVERRIDES=flow/settings_lp.tcl FLOW_SDC=constraints/flow_latency.sdc FLOW_SDCS="$(LATENCY_FLOW_SDCS)"

$(eval $(call layout_targets,lp,lp-source,$$(LOWPOWER_MAKE),$(LOWPOWER_CONFIG),$(LOWPOWER_RUN),early_lp))

lp-check-place: lp-place
	$(LOWPOWER_MAKE) check-place

# The picture script names its output placed.png, whatever stage it draws.
$(LOWPOWER_RUN)/routed.png: $(LOWPOWER_RUN)/final/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RUN_DIR=$(LOWPOWER_RUN) FLOW_OVERRIDES=flow/settings_lp.tcl \
	    PICTURE_STAGE=final/$(TOP) openroad -no_splash -exit flow/picture.tcl > $(LOWPOWER_RUN)/logs/picture_routed.log 2>&1
	mv $(LOWPOWER_RUN)/placed.png $@

lp: lp-gds lp-views $(LOWPOWER_RUN)/routed.png

# BENCH OF THE RELEASE'S RTL
lp-bench: lp-source
	signoff run $(LOWPOWER_CONFIG) --only lock,design,bench --out build/signoff/bench_lp

# SIGN-OFF
# The command with the release's configuration, the project's own proof of the final netlist
# against the release's RTL, every own check on the release's layout, the hand-off items at 1.25
# times the release's peak power, and the final netlist with extracted delays at the slow and fast
# corners
LOWPOWER_CHECK_VARS = SIGNOFF_OUT=$(LOWPOWER_SIGNOFF) SIGNOFF_CONFIG=$(LOWPOWER_CONFIG) CHECKS=$(LOWPOWER_CHECKS) \
    FINAL_DEF=$(LOWPOWER_RUN)/final/$(TOP).def FINAL_GDS=$(LOWPOWER_RUN)/final/$(TOP).gds \
    FINAL_NETLIST=$(LOWPOWER_RUN)/views/$(TOP).v SYNTH_NETLIST=$(LOWPOWER_RUN)/synth/$(TOP).v \
    SCAN_CHAINS=$(LOWPOWER_RUN)/scan_chains.txt CHECK_RTL="$$(tr '\n' ' ' < $(LOWPOWER_SRC)/rtl.f)"

# The tree stage's gate copies hold latches of their own, which the equivalence checker finds no
# partner for, so each copy is first checked to share its gate's enable and test enable and then
# folded into the gate. The sign-off command proves every register's clock on the netlist as laid out.
lp-equiv-final: lp-views
	python3 checks/gate_copies.py $(LOWPOWER_RUN)/views/$(TOP).v --out $(LOWPOWER_RUN)/views/$(TOP).folded.v
	$(call equiv_run,$(TOP),$(LOWPOWER_SRC)/rtl.f,$(LOWPOWER_RUN)/views/$(TOP).folded.v,$(LOWPOWER_RUN)/synth/stages,$(LOWPOWER_RUN)/equiv_final)

# A copy moved onto another gate's enable must stop the folding
lp-gate-copies-bad:
	test -f $(LOWPOWER_RUN)/views/$(TOP).v || { echo "no final netlist of the low-power release"; exit 1; }
	mkdir -p $(LOWPOWER_CHECKS)
	python3 checks/gate_copies.py $(LOWPOWER_RUN)/views/$(TOP).v --move-copy --out $(LOWPOWER_CHECKS)/copy_moved.v
	@$(call expect_fail,python3 checks/gate_copies.py $(LOWPOWER_CHECKS)/copy_moved.v --out $(LOWPOWER_CHECKS)/copy_moved.folded.v,a gate copy on another enable)

lp-signoff: lp
	verdict=0; signoff run $(LOWPOWER_CONFIG) $(SIGNOFF_FLAGS) --out $(LOWPOWER_SIGNOFF) || verdict=1; \
	$(MAKE) lp-equiv-final || verdict=1; \
	$(MAKE) -k checks FINAL_GIVEN=1 $(LOWPOWER_CHECK_VARS) || verdict=1; \
	$(MAKE) lp-handover || verdict=1; \
	$(MAKE) check-sdf-sim || verdict=1; \
	exit $$verdict

lp-handover:
	$(MAKE) handover RUN=$(LOWPOWER_RUN) FINAL_GIVEN=1 $(LOWPOWER_CHECK_VARS)

# The stricter antenna deck on the release's filled GDS, over half an hour, so run on its own
lp-antenna-strict: lp-gds
	$(MAKE) check-antenna-strict FINAL_GIVEN=1 $(LOWPOWER_CHECK_VARS)

# LANDING CHECK
# The release's bench, the proof of each clock gate and its failure on a narrowed enable, the proof
# of the release's RTL against release 1.1's and its failure on a narrowed load condition, and the
# flow to a placed and globally routed database with the placed checks, the equivalence proof and
# the early sign-off
lp-ci: lp-bench check-gate-proofs check-gate-proofs-bad check-lp-rtl-equiv check-lp-rtl-equiv-bad lp-check-place \
    lp-equiv lp-early
