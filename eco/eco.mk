# RELEASE 1.1: ECO 1 AND ECO 2
# The released RTL and flow stay as they are. The ECO patches go into a copy of the RTL, testbench
# and design.json, and the copy is laid out anew with release 1.0's flow and settings, in its
# outline, pad ring and pin order, with the gate latency bound. ECO 2 adds registers, which a
# functional ECO on the routed database cannot place and stitch, so the ECO stage that made
# release 1.1 on release 1.0's database up to release 1.6 (eco_netlist.py, scan_form.py,
# flow/functional_eco.tcl) is out of the build.

RELEASE_RUN   := build/$(TOP)
ECO_NAME      := $(TOP)_eco1
ECO_RUN       := build/$(ECO_NAME)
ECO_SRC       := $(ECO_RUN)/src
ECO_CONFIG    := signoff/$(ECO_NAME).toml
ECO_SIGNOFF   := build/signoff/$(ECO_NAME)
ECO_CHECKS    := build/checks_eco1
ECO_SETTINGS  := flow/settings.tcl flow/settings_eco1.tcl flow/settings_trunk.tcl

.PHONY: eco eco-source eco-synth eco-place eco-check-place eco-equiv eco-early eco-route eco-gds eco-views \
    eco-bench eco-equiv-final eco-equiv-bad eco-signoff eco-handover eco-ci

# PATCHED COPY
$(ECO_SRC)/design.json: $(ECO_PATCHES) eco/source_copy.py design.json $(RTL_FILES) $(wildcard tb/*.sv) FORCE
	python3 eco/source_copy.py $(addprefix --patch ,$(ECO_PATCHES)) --out $(ECO_SRC) \
	    --stamp $(ECO_RUN)/source.sha --inputs $(filter-out FORCE,$^)

eco-source: $(ECO_SRC)/design.json

# LAYOUT
# The release's stages, views and GDS rules on the release's folder, with the gate latency bound
ECO_MAKE = $(MAKE) --no-print-directory RUN=$(ECO_RUN) DESIGN_FILE=$(ECO_SRC)/design.json \
    FLOW_OVERRIDES=flow/settings_eco1.tcl SETTINGS="$(ECO_SETTINGS)" FLOW_SDC=constraints/flow_latency.sdc \
    FLOW_SDCS="$(LATENCY_FLOW_SDCS)"

$(eval $(call layout_targets,eco,eco-source,$$(ECO_MAKE),$(ECO_CONFIG),$(ECO_RUN),early_eco1))

eco-check-place: eco-place
	$(ECO_MAKE) check-place

# GDS, VIEWS AND PICTURE
# The picture script names its output placed.png, whatever stage it draws.
$(ECO_RUN)/routed.png: $(ECO_RUN)/final/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RUN_DIR=$(ECO_RUN) FLOW_OVERRIDES=flow/settings_eco1.tcl PICTURE_STAGE=final/$(TOP) \
	    openroad -no_splash -exit flow/picture.tcl > $(ECO_RUN)/logs/picture_routed.log 2>&1
	mv $(ECO_RUN)/placed.png $@

eco: eco-gds eco-views $(ECO_RUN)/routed.png

# EQUIVALENCE
# The project's own proof of the final netlist against the patched RTL
eco-equiv-final: eco-views
	$(call equiv_run,$(TOP),$(ECO_SRC)/rtl.f,$(ECO_RUN)/views/$(TOP).v,$(ECO_RUN)/synth/stages,$(ECO_RUN)/equiv_final)

# The same netlist against the release's RTL must fail
eco-equiv-bad: eco-views $(RELEASE_RUN)/rtl.f
	@$(call expect_fail,$(call equiv_run,$(TOP),$(RELEASE_RUN)/rtl.f,$(ECO_RUN)/views/$(TOP).v,$(RELEASE_RUN)/synth/stages,$(ECO_RUN)/equiv_bad),release 1.1's final netlist against release 1.0's RTL)

# SIGN-OFF
# The command with the release's configuration, then every own check on its layout, with the
# IR and EM items at 1.25 times peak power
ECO_CHECK_VARS = SIGNOFF_OUT=$(ECO_SIGNOFF) SIGNOFF_CONFIG=$(ECO_CONFIG) CHECKS=$(ECO_CHECKS) \
    FINAL_DEF=$(ECO_RUN)/final/$(TOP).def FINAL_GDS=$(ECO_RUN)/final/$(TOP).gds \
    FINAL_NETLIST=$(ECO_RUN)/views/$(TOP).v SYNTH_NETLIST=$(ECO_RUN)/synth/$(TOP).v \
    SCAN_CHAINS=$(ECO_RUN)/scan_chains.txt CHECK_RTL="$$(tr '\n' ' ' < $(ECO_SRC)/rtl.f)"

eco-signoff: eco
	verdict=0; signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) || verdict=1; \
	$(MAKE) eco-equiv-final || verdict=1; \
	$(MAKE) -k checks FINAL_GIVEN=1 $(ECO_CHECK_VARS) || verdict=1; \
	$(MAKE) eco-handover || verdict=1; \
	exit $$verdict

eco-handover:
	$(MAKE) handover RUN=$(ECO_RUN) FINAL_GIVEN=1 $(ECO_CHECK_VARS)

# LANDING CHECK
# The bench of the patched RTL, and the flow to a placed and globally routed database with the
# placed checks, the equivalence proof and the early sign-off
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1-bench

eco-ci: eco-bench eco-check-place eco-equiv eco-early
