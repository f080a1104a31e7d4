# ECO 1 and ECO 2 (release 1.1) on the released routed database
# The released RTL and flow stay as they are. The patches go into a copy of the RTL, testbench and
# design.json, the copy is synthesized, and the changed registers' cones come into the routed
# database of build/$(TOP) by a scripted stage. GDS and views are then made as for the release.

RELEASE_RUN   := build/$(TOP)
ECO_NAME      := $(TOP)_eco1
ECO_RUN       := build/$(ECO_NAME)
ECO_SRC       := $(ECO_RUN)/src
ECO_CONFIG    := signoff/$(ECO_NAME).toml
ECO_SIGNOFF   := build/signoff/$(ECO_NAME)
ECO_CHECKS    := build/checks_eco1

# The patches change env_detect and the count bank's increment. Every output of env_detect that
# another unit reads through logic is registered, and the increment goes straight into the count
# bank's request register, so only these registers take new cones.
ECO_REGISTERS := u_core.u_env_detect.* u_core.u_profile_count.req_inc*

.PHONY: eco eco-source eco-synth eco-route eco-gds eco-views eco-bench eco-equiv eco-equiv-bad eco-signoff eco-handover

# PATCHED COPY
$(ECO_SRC)/design.json: $(ECO_PATCHES) eco/source_copy.py design.json $(RTL_FILES) $(wildcard tb/*.sv) FORCE
	python3 eco/source_copy.py $(addprefix --patch ,$(ECO_PATCHES)) --out $(ECO_SRC) \
	    --stamp $(ECO_RUN)/source.sha --inputs $(filter-out FORCE,$^)

eco-source: $(ECO_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the release
$(ECO_RUN)/synth/patched.sha: $(ECO_SRC)/design.json $(FLOW_SDC) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(ECO_SRC)/rtl.f $$(cat $(ECO_SRC)/rtl.f) $(FLOW_SDC) tools/synth.tcl > $$new; \
	cmp -s $$new $@ || mv $$new $@; rm -f $$new

$(ECO_RUN)/synth/$(TOP).v: $(ECO_RUN)/synth/patched.sha
	$(call synth_run,$(TOP),$(ECO_SRC)/rtl.f,$(FLOW_SDC),$(ECO_RUN)/synth)

eco-synth: $(ECO_RUN)/synth/$(TOP).v

# ECO NETLIST
# The released synthesis in the scan form of the routed database, with the patched cones of the
# changed registers
$(ECO_RUN)/released_scan_form.v: $(RELEASE_RUN)/synth/$(TOP).v $(RELEASE_RUN)/views/$(TOP).v eco/scan_form.py eco/netlist.py
	@mkdir -p $(@D)
	python3 eco/scan_form.py --routed $(RELEASE_RUN)/views/$(TOP).v --synth $(RELEASE_RUN)/synth/$(TOP).v --out $@

$(ECO_RUN)/eco_netlist.v: $(ECO_RUN)/released_scan_form.v $(ECO_RUN)/synth/$(TOP).v eco/eco_netlist.py eco/netlist.py
	python3 eco/eco_netlist.py --released $(ECO_RUN)/released_scan_form.v --patched $(ECO_RUN)/synth/$(TOP).v \
	    --registers '$(ECO_REGISTERS)' --out $@

# ECO STAGE
# On the released routed database, by content of its inputs
$(ECO_RUN)/eco.sha: $(RELEASE_RUN)/final/$(TOP).odb $(ECO_RUN)/eco_netlist.v flow/functional_eco.tcl $(SETTINGS) \
		flow/timing_report.tcl $(ECO_HOOKS) $(FLOW_SDCS) FORCE
	$(digest)

$(ECO_RUN)/final/$(TOP).odb: $(ECO_RUN)/eco.sha
	@mkdir -p $(ECO_RUN)/logs
	RUN_DIR=$(ECO_RUN) ECO_START_DB=$(RELEASE_RUN)/final/$(TOP).odb ECO_NETLIST=$(ECO_RUN)/eco_netlist.v ECO_HOOKS=$(ECO_HOOKS) \
	    $(call pnr_run,flow/functional_eco.tcl,$(ECO_RUN)/logs/functional_eco.log)

$(ECO_RUN)/final/$(TOP).def: $(ECO_RUN)/final/$(TOP).odb
	@test -f $@

eco-route: $(ECO_RUN)/final/$(TOP).def

# GDS, VIEWS AND PICTURE
# The release's own rules, run on the ECO's folder, where the final database is the one made here
ECO_MAKE = $(MAKE) --no-print-directory RUN=$(ECO_RUN) FINAL_GIVEN=1

eco-gds: eco-route
	$(ECO_MAKE) gds

eco-views: eco-route
	$(ECO_MAKE) views

# The picture script names its output placed.png, whatever stage it draws.
$(ECO_RUN)/routed.png: $(ECO_RUN)/final/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RUN_DIR=$(ECO_RUN) PICTURE_STAGE=final/$(TOP) \
	    openroad -no_splash -exit flow/picture.tcl > $(ECO_RUN)/logs/picture.log 2>&1
	mv $(ECO_RUN)/placed.png $@

eco: eco-gds eco-views $(ECO_RUN)/routed.png

# EQUIVALENCE
# The project's own proof of the ECO's final netlist against the patched RTL
eco-equiv: eco-views
	$(call equiv_run,$(TOP),$(ECO_SRC)/rtl.f,$(ECO_RUN)/views/$(TOP).v,$(ECO_RUN)/synth/stages,$(ECO_RUN)/equiv)

# The same netlist against the release's RTL must fail
eco-equiv-bad: eco-views $(RELEASE_RUN)/rtl.f
	@$(call expect_fail,$(call equiv_run,$(TOP),$(RELEASE_RUN)/rtl.f,$(ECO_RUN)/views/$(TOP).v,$(RELEASE_RUN)/synth/stages,$(ECO_RUN)/equiv_bad),the ECO netlist against the release RTL)

# SIGN-OFF
# The command with the ECO's configuration, then every own check on the ECO's layout, with the
# IR and EM items at 1.25 times peak power
ECO_CHECK_VARS = SIGNOFF_OUT=$(ECO_SIGNOFF) SIGNOFF_CONFIG=$(ECO_CONFIG) CHECKS=$(ECO_CHECKS) \
    FINAL_DEF=$(ECO_RUN)/final/$(TOP).def FINAL_GDS=$(ECO_RUN)/final/$(TOP).gds \
    FINAL_NETLIST=$(ECO_RUN)/views/$(TOP).v SYNTH_NETLIST=$(ECO_RUN)/synth/$(TOP).v \
    SCAN_CHAINS=$(ECO_RUN)/scan_chains.txt CHECK_RTL="$$(tr '\n' ' ' < $(ECO_SRC)/rtl.f)"

eco-signoff: eco
	verdict=0; signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) || verdict=1; \
	$(MAKE) eco-equiv || verdict=1; \
	$(MAKE) -k checks FINAL_GIVEN=1 $(ECO_CHECK_VARS) || verdict=1; \
	$(MAKE) eco-handover || verdict=1; \
	exit $$verdict

eco-handover:
	$(MAKE) handover RUN=$(ECO_RUN) FINAL_GIVEN=1 $(ECO_CHECK_VARS)

# BENCH OF THE PATCHED RTL, for the landing check
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1-bench
