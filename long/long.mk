# LONG-BURST DERIVATIVE
# Release 1.3's function with every depth of 512 doubled, on the 1,024-word SRAMs, laid out in a
# die of its own with release 1.3's pads, pad edges and pin order. Its RTL, testbench and design
# file are release 1.3's with patches of its own, applied to a copy, and its rules run on their
# own folder with their own settings and SRAM masters.

LONG          := $(TOP)_1k
LONG_RUN      := build/$(LONG)
LONG_SRC      := $(LONG_RUN)/src
LONG_PATCHES  := $(ECO_PATCHES) lp/rtl.patch long/rtl.patch long/tb.patch long/design.patch
LONG_CONFIG   := signoff/$(LONG).toml
LONG_SIGNOFF  := build/signoff/$(LONG)
LONG_CHECKS   := build/checks_1k
LONG_SETTINGS := flow/settings.tcl flow/settings_lp.tcl flow/settings_1k.tcl flow/settings_trunk.tcl
LONG_SRAMS    := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

.PHONY: long long-source long-synth long-place long-check-place long-equiv long-early long-route long-gds \
    long-views long-bench long-gate-proofs long-equiv-final long-signoff long-handover long-antenna-strict long-ci

# PATCHED COPY
# The testbench's 1,024-word SRAM models are made from its 512-word ones into the copy.
LONG_MODELS := $(addprefix $(LONG_SRC)/tb/models/,$(addsuffix .v,$(LONG_SRAMS)))

$(LONG_SRC)/design.json: $(LONG_PATCHES) eco/source_copy.py long/sram_models.py design.json $(wildcard rtl/*.sv) \
		$(wildcard tb/*.sv) $(wildcard tb/models/*.v) FORCE
	python3 eco/source_copy.py $(addprefix --patch ,$(LONG_PATCHES)) --out $(LONG_SRC) \
	    --stamp $(LONG_RUN)/source.sha --inputs $(filter-out FORCE,$^)
	python3 long/sram_models.py --models tb/models --out $(LONG_SRC)/tb/models

long-source: $(LONG_SRC)/design.json

# LAYOUT
# The macros take 41% of the core and the placer leaves rows empty in the south-west, where the
# fill cells' rails alone gave 21.7% of Metal1 in an 800 um window against the kit's 25%, so
# Metal1 fill also stands inside the fill cells.
LONG_MAKE = $(MAKE) --no-print-directory RUN=$(LONG_RUN) DESIGN_FILE=$(LONG_SRC)/design.json \
    FLOW_OVERRIDES=flow/settings_1k.tcl SETTINGS="$(LONG_SETTINGS)" SRAMS="$(LONG_SRAMS)" \
    FLOW_SDC=constraints/flow_latency.sdc FLOW_SDCS="$(LATENCY_FLOW_SDCS)" \
    FILL_FLAGS=--metal1-in-fill-cells

$(eval $(call layout_targets,long,long-source,$$(LONG_MAKE),$(LONG_CONFIG),$(LONG_RUN),early_1k))

# The placed design against its own outline and band, and against the band of the release
# outline, which it must fail
long-check-place: long-place
	$(LONG_MAKE) check-place
	python3 flow/check_floorplan.py --def $(LONG_RUN)/6_detail_place.def --json $(LONG_RUN)/floorplan.json \
	    --chains $(LONG_RUN)/scan_chains.txt --settings flow/settings.tcl --negative-band compact

$(LONG_RUN)/routed.png: $(LONG_RUN)/final/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RUN_DIR=$(LONG_RUN) FLOW_OVERRIDES=flow/settings_1k.tcl SRAM_MASTERS="$(LONG_SRAMS)" \
	    PICTURE_STAGE=final/$(TOP) openroad -no_splash -exit flow/picture.tcl > $(LONG_RUN)/logs/picture_routed.log 2>&1
	mv $(LONG_RUN)/placed.png $@

long: long-gds long-views $(LONG_RUN)/routed.png

# BENCH
long-bench: long-source
	signoff run $(LONG_CONFIG) --only lock,design,bench --out build/signoff/bench_1k

# CLOCK GATE PROOFS
# Every gate of the derivative's RTL, proved as for release 1.3, and one narrowed enable that must
# fail
# The narrowed enable is release 1.3's, at the line where the derivative's register file has it.
LONG_GATE_VARS = GATE_PROOF_RTL_F=$(LONG_SRC)/rtl.f GATE_PROOF_OUT=build/gate_proofs_1k \
    GATE_PROOF_PATCHES="$(LONG_PATCHES)" GATE_PROOF_BAD_PATCH=checks/gate_narrow_1k.patch

long-gate-proofs: long-source
	$(MAKE) --no-print-directory check-gate-proofs check-gate-proofs-bad $(LONG_GATE_VARS)

# SIGN-OFF
# The command with the derivative's configuration, the proof of the final netlist against its RTL,
# the proofs of the mutants that its bench lets through, every own check on its layout with its own
# bench and SRAM models, the hand-off items at 1.25 times its peak power, and the final netlist with
# extracted delays at the slow and fast corners
LONG_CHECK_VARS = SIGNOFF_OUT=$(LONG_SIGNOFF) SIGNOFF_CONFIG=$(LONG_CONFIG) CHECKS=$(LONG_CHECKS) \
    FINAL_DEF=$(LONG_RUN)/final/$(TOP).def FINAL_GDS=$(LONG_RUN)/final/$(TOP).gds \
    FINAL_NETLIST=$(LONG_RUN)/views/$(TOP).v SYNTH_NETLIST=$(LONG_RUN)/synth/$(TOP).v \
    SCAN_CHAINS=$(LONG_RUN)/scan_chains.txt CHECK_RTL="$$(tr '\n' ' ' < $(LONG_SRC)/rtl.f)" \
    SRAMS="$(LONG_SRAMS)" BENCH_DIR=$(LONG_SRC)/tb FAULT_SRAM_MODELS="$(LONG_MODELS)" BIST_LINE_FAULTS=u_bank_count

long-equiv-final: long-views
	python3 checks/gate_copies.py $(LONG_RUN)/views/$(TOP).v --out $(LONG_RUN)/views/$(TOP).folded.v
	SRAM_MASTERS="$(LONG_SRAMS)" $(call equiv_run,$(TOP),$(LONG_SRC)/rtl.f,$(LONG_RUN)/views/$(TOP).folded.v,$(LONG_RUN)/synth/stages,$(LONG_RUN)/equiv_final)

LONG_SDF_VARS = SDF_NETLIST=$(LONG_RUN)/views/$(TOP).v SDF_OUT=$(LONG_RUN)/sdf_sim \
    SDF_SPEF_SLOW=$(LONG_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
    SDF_SPEF_FAST=$(LONG_SIGNOFF)/parasitics/fast_1p32V_m40C.spef SDF_SIGNOFF_CONFIG=$(LONG_CONFIG) \
    SDF_DEPTH=1024 SRAMS="$(LONG_SRAMS)" FAULT_SRAM_MODELS="$(LONG_MODELS)"

long-signoff: long
	verdict=0; signoff run $(LONG_CONFIG) $(SIGNOFF_FLAGS) --out $(LONG_SIGNOFF) || verdict=1; \
	$(MAKE) long-equiv-final || verdict=1; \
	$(MAKE) long-mutant-proofs || verdict=1; \
	$(MAKE) -k checks FINAL_GIVEN=1 $(LONG_CHECK_VARS) || verdict=1; \
	$(MAKE) long-handover || verdict=1; \
	$(MAKE) check-sdf-sim $(LONG_SDF_VARS) || verdict=1; \
	exit $$verdict

long-handover:
	$(MAKE) handover RUN=$(LONG_RUN) FINAL_GIVEN=1 $(LONG_CHECK_VARS)

# The stricter antenna deck on the derivative's filled GDS, run on its own
long-antenna-strict: long-gds
	$(MAKE) check-antenna-strict FINAL_GIVEN=1 $(LONG_CHECK_VARS)

# LANDING CHECK
# The derivative's bench, its clock gate proofs, its RTL at 512 words against release 1.3's, and
# its flow to a placed and globally routed database with the placed checks, the equivalence proof
# and the early sign-off
long-ci: long-bench long-gate-proofs check-long-depth512 check-long-depth512-bad long-check-place long-equiv long-early
