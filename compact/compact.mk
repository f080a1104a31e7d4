# COMPACT RELEASE
# The low-power release's RTL and synthesis, laid out anew in a die of at most 5.48 mm2 with the
# same pads, pad edges and pin order. The release's rules run on their own folder, with the
# low-power release's design file and the compact settings.

COMPACT          := $(TOP)_compact
COMPACT_RUN      := build/$(COMPACT)
COMPACT_CONFIG   := signoff/$(COMPACT).toml
COMPACT_SIGNOFF  := build/signoff/$(COMPACT)
COMPACT_CHECKS   := build/checks_compact
COMPACT_SETTINGS := flow/settings.tcl flow/settings_lp.tcl flow/settings_compact.tcl flow/settings_trunk.tcl

.PHONY: compact compact-synth compact-place compact-check-place compact-equiv compact-early compact-route \
    compact-gds compact-views compact-bench compact-equiv-final compact-signoff compact-handover \
    compact-antenna-strict compact-ci

# LAYOUT
COMPACT_MAKE = $(MAKE) --no-print-directory RUN=$(COMPACT_RUN) DESIGN_FILE=$(LOWPOWER_SRC)/design.json \
    FLOW_OVERRIDES=flow/settings_compact.tcl SETTINGS="$(COMPACT_SETTINGS)" FLOW_SDC=constraints/flow_latency.sdc \
    FLOW_SDCS="$(LATENCY_FLOW_SDCS)"

$(eval $(call layout_targets,compact,lp-source,$$(COMPACT_MAKE),$(COMPACT_CONFIG),$(COMPACT_RUN),early_compact))

# The placed design against the compact outline and its band, and against the band of the release
# outline, which it must fail
compact-check-place: compact-place
	$(COMPACT_MAKE) check-place
	python3 flow/check_floorplan.py --def $(COMPACT_RUN)/6_detail_place.def --json $(COMPACT_RUN)/floorplan.json \
	    --chains $(COMPACT_RUN)/scan_chains.txt --settings flow/settings.tcl --negative-band release

$(COMPACT_RUN)/routed.png: $(COMPACT_RUN)/final/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RUN_DIR=$(COMPACT_RUN) FLOW_OVERRIDES=flow/settings_compact.tcl \
	    PICTURE_STAGE=final/$(TOP) openroad -no_splash -exit flow/picture.tcl > $(COMPACT_RUN)/logs/picture_routed.log 2>&1
	mv $(COMPACT_RUN)/placed.png $@

compact: compact-gds compact-views $(COMPACT_RUN)/routed.png

# BENCH
# The low-power release's RTL and bench, run under the compact configuration
compact-bench: lp-source
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out build/signoff/bench_compact

# SIGN-OFF
# The command with the release's configuration, the proof of the final netlist against the RTL,
# every own check on the release's layout, the hand-off items at 1.25 times its peak power, and the
# final netlist with extracted delays at the slow and fast corners
COMPACT_CHECK_VARS = SIGNOFF_OUT=$(COMPACT_SIGNOFF) SIGNOFF_CONFIG=$(COMPACT_CONFIG) CHECKS=$(COMPACT_CHECKS) \
    FINAL_DEF=$(COMPACT_RUN)/final/$(TOP).def FINAL_GDS=$(COMPACT_RUN)/final/$(TOP).gds \
    FINAL_NETLIST=$(COMPACT_RUN)/views/$(TOP).v SYNTH_NETLIST=$(COMPACT_RUN)/synth/$(TOP).v \
    SCAN_CHAINS=$(COMPACT_RUN)/scan_chains.txt CHECK_RTL="$$(tr '\n' ' ' < $(LOWPOWER_SRC)/rtl.f)"
COMPACT_SDF_VARS = SDF_NETLIST=$(COMPACT_RUN)/views/$(TOP).v SDF_OUT=$(COMPACT_RUN)/sdf_sim \
    SDF_SPEF_SLOW=$(COMPACT_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
    SDF_SPEF_FAST=$(COMPACT_SIGNOFF)/parasitics/fast_1p32V_m40C.spef SDF_SIGNOFF_CONFIG=$(COMPACT_CONFIG)

# The tree stage's gate copies are checked and folded into their gates first, as in the low-power
# release.
compact-equiv-final: compact-views
	python3 checks/gate_copies.py $(COMPACT_RUN)/views/$(TOP).v --out $(COMPACT_RUN)/views/$(TOP).folded.v
	$(call equiv_run,$(TOP),$(LOWPOWER_SRC)/rtl.f,$(COMPACT_RUN)/views/$(TOP).folded.v,$(COMPACT_RUN)/synth/stages,$(COMPACT_RUN)/equiv_final)

compact-signoff: compact
	verdict=0; signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF) || verdict=1; \
	$(MAKE) compact-equiv-final || verdict=1; \
	$(MAKE) -k checks FINAL_GIVEN=1 $(COMPACT_CHECK_VARS) || verdict=1; \
	$(MAKE) compact-handover || verdict=1; \
	$(MAKE) check-sdf-sim $(COMPACT_SDF_VARS) || verdict=1; \
	exit $$verdict

compact-handover:
	$(MAKE) handover RUN=$(COMPACT_RUN) FINAL_GIVEN=1 $(COMPACT_CHECK_VARS)

# The stricter antenna deck on the release's filled GDS, over half an hour, so run on its own
compact-antenna-strict: compact-gds
	$(MAKE) check-antenna-strict FINAL_GIVEN=1 $(COMPACT_CHECK_VARS)

# LANDING CHECK
# The release's bench, and the flow to a placed and globally routed database with the placed
# checks, the equivalence proof and the early sign-off
compact-ci: compact-bench compact-check-place compact-equiv compact-early
