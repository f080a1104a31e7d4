# Rupert-PFP: RTL to placed database, checks and sign-off

TOP      := pfp_chip
THREADS  ?= 8
RUN      := build/$(TOP)
SIGNOFF  := signoff run signoff/$(TOP).toml

include tools/tools.mk
include tools/checks_tools.mk
include checks/checks.mk

.PHONY: all rtl synth place picture check-place equiv model-check bench early ci signoff clean FORCE
all: place picture

# INPUT DIGESTS
# A stage depends on a digest of its inputs, which changes only when their content does.
define digest
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

$(RUN)/rtl.f: design.json FORCE
	@mkdir -p $(@D)
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC  = constraints/flow.sdc

# SYNTHESIS
$(RUN)/synth/inputs.sha: $(RUN)/rtl.f $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl FORCE
	$(digest)

$(RUN)/synth/$(TOP).v: $(RUN)/synth/inputs.sha
	@mkdir -p $(@D)
	$(call synth_run,$(TOP),$(RUN)/rtl.f,$(FLOW_SDC),$(RUN)/synth)

synth: $(RUN)/synth/$(TOP).v
rtl: $(RUN)/rtl.f


# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, N_stage.odb and .def.
PNR_ENV  = RUN_DIR=$(RUN) NETLIST=$(RUN)/synth/$(TOP).v
SETTINGS = flow/settings.tcl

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
$(eval $(call stage,4_global_place,$(RUN)/3_pdn.odb,global_place,$(FLOW_SDC)))
$(eval $(call stage,5_scan_stitch,$(RUN)/4_global_place.odb,scan_stitch,))
$(eval $(call stage,6_detail_place,$(RUN)/5_scan_stitch.odb,detail_place,$(FLOW_SDC) flow/timing_report.tcl))
$(eval $(call stage,7_global_route,$(RUN)/6_detail_place.odb,global_route,flow/column_crossings.py))

place: $(RUN)/7_global_route.odb

# Layout picture and congestion map, drawn by the open tool from the placed DEF
$(RUN)/placed.png: $(RUN)/6_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) PICTURE_CONGESTION=1 openroad -no_splash -exit flow/picture.tcl \
		> $(RUN)/logs/picture.log 2>&1

picture: $(RUN)/placed.png

# PLACEMENT CHECKS
# The placed design against the floorplan and scan targets, and the tool's own checks of
# placement, supplies, clocks and constraints.
check-place: $(RUN)/7_global_route.odb $(RUN)/6_detail_place.v
	python3 flow/check_floorplan.py --def $(RUN)/6_detail_place.def --json $(RUN)/floorplan.json --chains $(RUN)/scan_chains.txt
	python3 flow/check_floorplan.py --def $(RUN)/6_detail_place.def --json $(RUN)/floorplan.json --chains $(RUN)/scan_chains.txt --negative
	$(PNR_ENV) STAGE=6_detail_place $(call pnr_checks,flow/placed_checks.tcl,$(RUN)/logs/placed_checks)
	$(PNR_ENV) STAGE=6_detail_place $(call pnr_checks,flow/netlist_checks.tcl,$(RUN)/logs/netlist_checks)

$(RUN)/6_detail_place.v: $(RUN)/6_detail_place.odb flow/write_netlist.tcl
	$(PNR_ENV) STAGE=6_detail_place $(call pnr_run,flow/write_netlist.tcl,$(RUN)/logs/write_netlist.log)

# EQUIVALENCE of the last netlist of the flow with the RTL
EQUIV_NETLIST ?= $(RUN)/6_detail_place.v
equiv: $(EQUIV_NETLIST)
	$(call equiv_run,$(TOP),$(RUN)/rtl.f,$(EQUIV_NETLIST),$(RUN)/synth/stages,$(RUN)/equiv)

# MODEL
model-check:
	python3 model/test_pfp_model.py
	python3 model/gen_cases.py --check

# SIGN-OFF GROUPS
# Each run gets its own folder, since a run empties the one it writes.
bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/bench

early: $(RUN)/6_detail_place.odb
	$(SIGNOFF) --early $(RUN)/6_detail_place.def --out build/signoff/early

# LANDING CHECK (README, Checks)
ci: model-check bench place check-place equiv early

FORCE:
clean:
	rm -rf $(RUN) build/signoff
