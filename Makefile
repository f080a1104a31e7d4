# Rupert-PFP: RTL to placed database, checks and sign-off

TOP      := pfp_chip
THREADS  ?= 8
RUN      := build/$(TOP)
SIGNOFF  := signoff run signoff/$(TOP).toml

include tools/tools.mk
include tools/checks_tools.mk
include checks/checks.mk
include handover/handover.mk
include tests/mutants/mutants.mk

.PHONY: all rtl synth place route gds views picture check-place equiv model-check bench early ci release-ci signoff signoff-release clean FORCE
# The included files define targets of their own, so the default is named.
.DEFAULT_GOAL := all
all: place picture

# INPUT DIGESTS
# A stage depends on a digest of its inputs, which changes only when their content does.
# Runs side by side may check the same digest, so each writes its own temporary file.
define digest
	@mkdir -p $(@D); new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; cmp -s $$new $@ || mv $$new $@; rm -f $$new
endef

# DESIGN_FILE names another design file, such as that of a speed grade.
DESIGN_FILE ?= design.json

$(RUN)/rtl.f: $(DESIGN_FILE) FORCE
	@mkdir -p $(@D); new=$@.new.$$$$; \
	python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_FILE)'))['files']))" > $$new; \
	cmp -s $$new $@ || mv $$new $@; rm -f $$new

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
FLOW_SDC ?= constraints/flow.sdc
FLOW_SDCS ?= $(FLOW_SDC) constraints/common.sdc constraints/functional.sdc constraints/outputs.sdc
# Every layout but release 1.0's reads the flow's constraints with the gate latency bound.
LATENCY_FLOW_SDCS := constraints/flow_latency.sdc constraints/gate_latency.sdc $(FLOW_SDCS)

# SYNTHESIS
$(RUN)/synth/inputs.sha: $(RUN)/rtl.f $(RTL_FILES) $(FLOW_SDCS) tools/synth.tcl FORCE
	$(digest)

$(RUN)/synth/$(TOP).v: $(RUN)/synth/inputs.sha
	@mkdir -p $(@D)
	$(call synth_run,$(TOP),$(RUN)/rtl.f,$(FLOW_SDC),$(RUN)/synth)

synth: $(RUN)/synth/$(TOP).v
rtl: $(RUN)/rtl.f


# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, N_stage.odb and .def.
# FLOW_OVERRIDES names a file of settings that replace some of flow/settings.tcl.
FLOW_OVERRIDES ?=
PNR_ENV  = RUN_DIR=$(RUN) NETLIST=$(RUN)/synth/$(TOP).v $(if $(FLOW_OVERRIDES),FLOW_OVERRIDES=$(FLOW_OVERRIDES))
SETTINGS = flow/settings.tcl $(FLOW_OVERRIDES)

define stage
$(RUN)/$(1).sha: $(2) flow/$(3).tcl $(SETTINGS) $(4) FORCE
	$$(digest)

$(RUN)/$(1).odb: $(RUN)/$(1).sha
	@mkdir -p $(RUN)/logs
	$(PNR_ENV) $$(call pnr_run,flow/$(3).tcl,$(RUN)/logs/$(1).log)
endef


$(eval $(call stage,1_floorplan,$(RUN)/synth/$(TOP).v,floorplan,flow/floorplan.py))
$(eval $(call stage,2_scan_swap,$(RUN)/1_floorplan.odb,scan_insert,))
$(eval $(call stage,3_pdn,$(RUN)/2_scan_swap.odb,pdn,))
$(eval $(call stage,4_global_place,$(RUN)/3_pdn.odb,global_place,$(FLOW_SDCS)))
$(eval $(call stage,5_scan_stitch,$(RUN)/4_global_place.odb,scan_stitch,))
$(eval $(call stage,6_detail_place,$(RUN)/5_scan_stitch.odb,detail_place,$(FLOW_SDCS) flow/timing_report.tcl))
$(eval $(call stage,6_congestion,$(RUN)/6_detail_place.odb,global_route,flow/column_crossings.py))
$(eval $(call stage,7_cts,$(RUN)/6_detail_place.odb,cts,$(FLOW_SDCS) flow/timing_report.tcl flow/clock_trunk.tcl))
$(eval $(call stage,8_global_route,$(RUN)/7_cts.odb,route_global,$(FLOW_SDCS) flow/timing_report.tcl))
$(eval $(call stage,9_detail_route,$(RUN)/8_global_route.odb,route_detail,flow/timing_report.tcl))
$(eval $(call stage,10_eco,$(RUN)/9_detail_route.odb,eco,$(FLOW_SDCS) flow/timing_report.tcl))

# The ECO stage hands its database on as the final layout. With FINAL_GIVEN, the final database
# of RUN was made outside these stages (eco/eco.mk) and is taken as it is.
ifeq ($(FINAL_GIVEN),)
$(RUN)/final/$(TOP).odb $(RUN)/final/$(TOP).def: $(RUN)/10_eco.odb
	@test -f $@
else
$(RUN)/final/$(TOP).odb $(RUN)/final/$(TOP).def:
	@test -f $@
endif

# LAYOUT TARGETS OF A CONFIGURATION
# $(call layout_targets,NAME,SOURCE,MAKE,CONFIG,RUN,EARLY) gives a configuration that runs the
# release's rules in its own folder (RUN, through the command MAKE) the targets NAME-synth, -place,
# -equiv, -early, -route, -gds, -views and -pointer-slack. SOURCE makes its patched copy, CONFIG is
# its sign-off configuration and EARLY the folder of its early sign-off.
define layout_targets
$(1)-synth: $(2)
	$(3) synth

$(1)-place: $(2)
	$(3) place picture

$(1)-equiv: $(1)-place
	$(3) equiv

$(1)-early: $(1)-place
	signoff run $(4) --early $(5)/6_detail_place.def --out build/signoff/$(6)

$(1)-route: $(2)
	$(3) route

$(1)-gds: $(1)-route
	$(3) gds

$(1)-views: $(1)-route
	$(3) views

$(1)-pointer-slack: $(1)-route
	$(3) pointer-slack
endef

# The placed netlist too, so that the checks that read it can run side by side.
place: $(RUN)/6_congestion.odb $(RUN)/6_detail_place.v
route: $(RUN)/final/$(TOP).def

# Layout picture and congestion map, drawn by the open tool from the placed DEF
$(RUN)/placed.png: $(RUN)/6_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) PICTURE_CONGESTION=1 openroad -no_splash -exit flow/picture.tcl \
		> $(RUN)/logs/picture.log 2>&1

picture: $(RUN)/placed.png

# PLACEMENT CHECKS
# The placed design against the floorplan and scan targets, and the tool's own checks of
# placement, supplies, clocks and constraints.
check-place: $(RUN)/6_congestion.odb $(RUN)/6_detail_place.v
	python3 flow/check_floorplan.py --def $(RUN)/6_detail_place.def --json $(RUN)/floorplan.json --chains $(RUN)/scan_chains.txt \
	    --pending signoff/pending --configuration $(notdir $(RUN))
	python3 flow/check_floorplan.py --def $(RUN)/6_detail_place.def --json $(RUN)/floorplan.json --chains $(RUN)/scan_chains.txt --negative
	$(PNR_ENV) STAGE=6_detail_place $(call pnr_checks,flow/placed_checks.tcl,$(RUN)/logs/placed_checks)
	$(PNR_ENV) STAGE=6_detail_place $(call pnr_checks,flow/netlist_checks.tcl,$(RUN)/logs/netlist_checks)

$(RUN)/6_detail_place.v: $(RUN)/6_detail_place.odb flow/write_netlist.tcl
	$(PNR_ENV) STAGE=6_detail_place $(call pnr_run,flow/write_netlist.tcl,$(RUN)/logs/write_netlist.log)

# EQUIVALENCE of the last netlist of the flow with the RTL
EQUIV_NETLIST ?= $(RUN)/6_detail_place.v
equiv: $(EQUIV_NETLIST)
	$(call equiv_run,$(TOP),$(RUN)/rtl.f,$(EQUIV_NETLIST),$(RUN)/synth/stages,$(RUN)/equiv)

# HAND-OFF VIEWS
# Built from the final layout into $(RUN)/views and read back by the open tools
VIEWS        := $(RUN)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift bist
VIEW_DB      := $(RUN)/final/$(TOP).odb
VIEW_SDCS    ?= $(addprefix constraints/,common.sdc functional.sdc gate_latency.sdc outputs.sdc func.sdc shift.sdc bist.sdc)
VIEW_INPUTS  := $(VIEW_DB) flow/views_setup.tcl $(SETTINGS) $(VIEW_SDCS)
VIEW_FILES   := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)

$(VIEWS)/$(TOP).gds: $(RUN)/final/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc) &: \
		flow/views_layout.tcl $(VIEW_INPUTS)
	@mkdir -p $(RUN)/logs
	$(PNR_ENV) $(call pnr_run,flow/views_layout.tcl,$(RUN)/logs/views_layout.log)

# One session for each corner
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: flow/views.tcl $(VIEW_INPUTS)
	@mkdir -p $(RUN)/logs
	$(PNR_ENV) VIEW_CORNER=$* $(call pnr_run,flow/views.tcl,$(RUN)/logs/views_$*.log)

views: $(VIEW_FILES) flow/views_check.tcl flow/views_check_lef.tcl
	$(PNR_ENV) sta -no_init -no_splash -exit flow/views_check.tcl > $(RUN)/logs/views_check.log 2>&1 \
		|| { tail -20 $(RUN)/logs/views_check.log; exit 1; }
	$(PNR_ENV) openroad -no_splash -exit flow/views_check_lef.tcl > $(RUN)/logs/views_check_lef.log 2>&1 \
		|| { tail -20 $(RUN)/logs/views_check_lef.log; exit 1; }
	@grep -h "^PASS" $(RUN)/logs/views_check.log $(RUN)/logs/views_check_lef.log

# The Gray pointer's slack against the gate latency bound, on the views
pointer-slack: $(VIEW_FILES) flow/pointer_slack.tcl
	$(PNR_ENV) sta -no_init -no_splash -exit flow/pointer_slack.tcl > $(RUN)/logs/pointer_slack.log 2>&1 \
		|| { tail -20 $(RUN)/logs/pointer_slack.log; exit 1; }
	@grep -h "^pointer flight" $(RUN)/logs/pointer_slack.log

# GDS
# Streamed from the final DEF with the kit's cell, pad, SRAM and bond-pad layouts, then the seal
# ring and the fill are added to the top cell.
$(RUN)/final/$(TOP).stream.gds: $(RUN)/final/$(TOP).def flow/gds_stream.py
	@mkdir -p $(RUN)/logs
	klayout -zz -r flow/gds_stream.py -rd def_file=$< -rd gds_file=$@ -rd work_dir=$(RUN)/final/klayout \
		> $(RUN)/logs/gds_stream.log 2>&1
$(RUN)/final/sealring.gds: $(RUN)/final/$(TOP).def flow/seal_ring.py
	python3 flow/seal_ring.py --def $< --out $@ > $(RUN)/logs/seal_ring.log 2>&1
# FILL_FLAGS passes options of a release's own to the fill, see flow/fill.py.
FILL_FLAGS ?=
$(RUN)/final/$(TOP).gds: $(RUN)/final/$(TOP).stream.gds $(RUN)/final/sealring.gds flow/fill.py
	python3 flow/fill.py --gds $< --seal $(RUN)/final/sealring.gds --out $@ $(FILL_FLAGS) > $(RUN)/logs/fill.log 2>&1

gds: $(RUN)/final/$(TOP).gds

# SIGN-OFF
# The whole command on the final layout, then the project's own checks of what it does not measure.
# Both run to the end, and either one's failure fails the target.
# SIGNOFF_FLAGS passes further options to the command, --record or --release.
SIGNOFF_FLAGS ?=
# The release is signed off first, then the ECO made on its database (eco/eco.mk), then the
# 133 MHz grade (grade133/grade133.mk), the low-power release (lp/lp.mk), the compact release
# (compact/compact.mk) and the long-burst derivative (long/long.mk).
# The releases run side by side, SIGNOFF_JOBS at a time, each part one step at a time. ECO 1 is made
# on release 1.0's database, so those two go in turn, the ECO's layout first. The grade's and the
# low-power release's frozen checks start from ECO 1's routed DEF, and the compact release's from the
# low-power release's, and so does the derivative's, so those parts lay out their own release and then
# wait for the layout they start from, which its part marks as done or failed in build/ready. The
# two longest parts, release 1.0 with ECO 1 and the derivative, start first, and the grade, the
# shortest, takes the last slot that comes free. Three parts run at a time: four sign-off runs took
# up to 37 GB of the machine's 47 GB with the main DRC rules alone (run 020), and the extra rules
# add about 4 GB to each while they run (run 021).
SIGNOFF_JOBS ?= 3
signoff:
	@rm -rf build/ready && mkdir -p build/ready
	$(MAKE) -k -j$(SIGNOFF_JOBS) $(addprefix signoff-part-,release-eco long lp compact grade)

# $(call mark_layout,NAME,TARGET) makes the layout and marks it; $(call wait_layout,NAME) waits for the mark
mark_layout = if $(MAKE) -j1 $(2); then echo done > build/ready/$(1); else echo failed > build/ready/$(1); false; fi
wait_layout = while ! test -f build/ready/$(1); do sleep 20; done; grep -q done build/ready/$(1)
# $(call drop_scratch,RUNS) removes what no later stage reads once a part is done: the ECO stage's
# own extractions, about 220 MB a layout. Every file that make tracks stays.
drop_scratch = rm -f $(foreach run,$(1),$(run)/eco_nominal.spef $(run)/eco_slow.spef $(run)/eco_typ.spef $(run)/eco_fast.spef)

signoff-part-release-eco:
	verdict=0; $(call mark_layout,eco1,eco) || verdict=1; \
	$(MAKE) -j1 signoff-release || verdict=1; $(MAKE) -j1 eco-signoff || verdict=1; \
	$(call drop_scratch,$(RUN) build/$(TOP)_eco1); exit $$verdict

signoff-part-grade:
	verdict=0; { $(MAKE) -j1 grade && $(call wait_layout,eco1) && $(MAKE) -j1 grade-signoff; } || verdict=1; \
	$(call drop_scratch,build/$(TOP)_133); exit $$verdict

signoff-part-lp:
	verdict=0; { $(call mark_layout,lp,lp) && $(call wait_layout,eco1) && $(MAKE) -j1 lp-signoff; } || verdict=1; \
	$(call drop_scratch,$(LOWPOWER_RUN)); exit $$verdict

signoff-part-compact:
	verdict=0; { $(MAKE) -j1 compact && $(call wait_layout,lp) && $(MAKE) -j1 compact-signoff; } || verdict=1; \
	$(call drop_scratch,$(COMPACT_RUN)); exit $$verdict

signoff-part-long:
	verdict=0; { $(MAKE) -j1 long && $(call wait_layout,lp) && $(MAKE) -j1 long-signoff; } || verdict=1; \
	$(call drop_scratch,$(LONG_RUN)); exit $$verdict

signoff-release: $(RUN)/final/$(TOP).gds views
	verdict=0; $(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) || verdict=1; \
	$(MAKE) -k checks SIGNOFF_OUT=build/signoff/$(TOP) FINAL_NETLIST=$(RUN)/views/$(TOP).v || verdict=1; \
	$(MAKE) handover SIGNOFF_OUT=build/signoff/$(TOP) || verdict=1; \
	exit $$verdict

# MODEL
model-check:
	python3 model/test_pfp_model.py
	python3 model/gen_cases.py --check

# SIGN-OFF GROUPS
# Each run gets its own folder, since a run empties the one it writes.
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: $(RUN)/6_detail_place.odb
	$(SIGNOFF) --early $(RUN)/6_detail_place.def --out build/signoff/early

# LANDING CHECK (Rupert-PFP releases, Checks)
# The parts run side by side, CI_JOBS at a time, each tool at THREADS threads, and each part's wall
# time is printed at the end.
CI_JOBS  ?= 4
CI_PARTS := model-check bench eco-ci one-edge-bad release-ci grade-ci lp-ci compact-ci long-ci
ci:
	@rm -rf build/ci && mkdir -p build/ci
	@start=$$(date +%s); status=0; \
	$(MAKE) -k -j$(CI_JOBS) --output-sync=target $(addprefix ci-part-,$(CI_PARTS)) || status=1; \
	echo "landing check, $(CI_JOBS) parts at a time, $(THREADS) threads each:"; \
	cat $(addprefix build/ci/,$(addsuffix .time,$(CI_PARTS))) 2>/dev/null; \
	echo "all parts: $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-part-%:
	@start=$$(date +%s); status=0; $(MAKE) --no-print-directory $* || status=$$?; \
	echo "  $* $$(( $$(date +%s) - start )) s$$(test $$status -eq 0 || echo ', FAILED')" > build/ci/$*.time; \
	exit $$status

release-ci: place check-place equiv early

FORCE:
clean:
	rm -rf $(RUN) build/$(TOP)_eco1 build/signoff

# ECO 1 and ECO 2, release 1.1. Every later configuration starts from their patches. The ECO's own
# rules stay out of the runs that make its GDS and views.
ECO_PATCHES := eco/eco1.patch eco/eco2_rtl.patch eco/eco2_bench.patch
ifeq ($(FINAL_GIVEN),)
include eco/eco.mk
endif
include eco/one_edge.mk

# The 133 MHz grade, laid out anew from the release 1.1 function
include grade133/grade133.mk

# The low-power release, laid out anew from the release 1.1 function with clock gates
include lp/lp.mk
include checks/gate_proofs.mk
include checks/lp_rtl_equiv.mk

# The compact release, the low-power release laid out anew in a smaller die
include compact/compact.mk

# The long-burst derivative, release 1.3's function at twice the depth on the 1,024-word SRAMs
include long/long.mk
include checks/long_depth512.mk
