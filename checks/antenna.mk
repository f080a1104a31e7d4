# STRICT ANTENNA
# The kit's antenna deck, edited so that a diode counts only from the metal level where it is
# joined to the gate, on the filled and sealed GDS.
KLAYOUT             ?= klayout -b
ANTENNA_THREADS     ?= 4
ANTENNA_TIMEOUT     ?= 7200
ANTENNA_METAL_FLOOR ?= 50
ANTENNA_VIA_FLOOR   ?= 1
ANTENNA_KIT         ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT         := $(CHECKS)/antenna_strict

# $(call antenna_run,GDS,OUTDIR,DEF,KIT_DECK,EXTRA)
antenna_run = $(KLAYOUT_PYTHON) checks/antenna_strict.py --gds $(1) --top $(TOP) --def $(or $(3),$(FINAL_DEF)) \
    --lef $(LAYOUT_LEFS) --kit-deck $(or $(4),$(ANTENNA_KIT)/antenna.drc) \
    --kit-rules $(ANTENNA_KIT)/sg13g2_tech_default.json --out $(2) \
    --metal-floor $(ANTENNA_METAL_FLOOR) --via-floor $(ANTENNA_VIA_FLOOR) \
    --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT) --klayout "$(KLAYOUT)" $(5)

.PHONY: check-antenna-strict check-antenna-strict-bad

check-antenna-strict:
	@$(call antenna_run,$(FINAL_GDS),$(ANTENNA_OUT))

# A 150 x 300 um clip of the final GDS over the south ring gap and the logic north of it. The
# planted inverter stands in the ring gap, where no DEF component is, with its A input on a
# 2000 x 0.2 um Metal2 wire. It has no diode in one copy, and in the other a diode that joins the
# wire only through Metal3, which the kit's own deck lets pass. The clip without it must pass.
ANTENNA_BAD      := $(ANTENNA_OUT)/bad
ANTENNA_WINDOW   := 600,300,750,600
ANTENNA_PLANT_X  := 620
ANTENNA_PLANT_Y  := 335
ANTENNA_PLANTED  := sg13g2_inv_1@$(ANTENNA_PLANT_X).00,$(ANTENNA_PLANT_Y).00

antenna_plant = $(KLAYOUT_PYTHON) checks/antenna_clip.py $(FINAL_GDS) $(ANTENNA_BAD)/$(1).gds --top $(TOP) \
    --window $(ANTENNA_WINDOW) --plant-cell sg13g2_inv_1 --plant-at $(ANTENNA_PLANT_X),$(ANTENNA_PLANT_Y) \
    --plant-length 2000 $(2)

check-antenna-strict-bad:
	@rm -rf $(ANTENNA_BAD) && mkdir -p $(ANTENNA_BAD)
	$(KLAYOUT_PYTHON) checks/antenna_clip.py $(FINAL_GDS) $(ANTENNA_BAD)/clip.gds --top $(TOP) --window $(ANTENNA_WINDOW)
	$(call antenna_plant,planted)
	$(call antenna_plant,bridged,--plant-diode sg13g2_antennanp)
	@$(call antenna_run,$(ANTENNA_BAD)/clip.gds,$(ANTENNA_BAD)/clip) > $(ANTENNA_BAD)/clip.out \
	    || { cat $(ANTENNA_BAD)/clip.out; echo "the clip without the planted wire failed"; exit 1; }
	@$(call expect_fail,$(call antenna_run,$(ANTENNA_BAD)/planted.gds,$(ANTENNA_BAD)/planted) > $(ANTENNA_BAD)/planted.out,2000 um Metal2 wire on an inverter input)
	@$(call expect_fail,$(call antenna_run,$(ANTENNA_BAD)/bridged.gds,$(ANTENNA_BAD)/bridged) > $(ANTENNA_BAD)/bridged.out,the same wire with its diode joined through Metal3)
	@for run in planted bridged; do grep -q "^  FAIL .* $(ANTENNA_PLANTED) " $(ANTENNA_BAD)/$$run/report.txt \
	    || { echo "the planted inverter is not what failed in $$run"; exit 1; }; done

# The kit deck without its diode flag line, so that one edit cannot apply
	@sed "/put('has_diode'/d" $(ANTENNA_KIT)/antenna.drc > $(ANTENNA_BAD)/damaged.drc
	@! cmp -s $(ANTENNA_KIT)/antenna.drc $(ANTENNA_BAD)/damaged.drc || { echo "damage did not apply to the kit deck"; exit 1; }
	@$(call expect_fail,$(call antenna_run,$(ANTENNA_BAD)/clip.gds,$(ANTENNA_BAD)/damaged,,$(ANTENNA_BAD)/damaged.drc) > $(ANTENNA_BAD)/damaged.out,kit deck that no longer matches the edits)
	@grep -q "deck not generated" $(ANTENNA_BAD)/damaged.out || { cat $(ANTENNA_BAD)/damaged.out; exit 1; }

	@$(call expect_fail,$(call antenna_run,$(ANTENNA_BAD)/missing.gds,$(ANTENNA_BAD)/missing) > $(ANTENNA_BAD)/missing.out,missing GDS)
	@$(call expect_fail,$(call antenna_run,$(ANTENNA_BAD)/clip.gds,$(ANTENNA_BAD)/exit,,,--klayout false) > $(ANTENNA_BAD)/exit.out,KLayout exiting with 1)
	@$(call expect_fail,$(call antenna_run,$(ANTENNA_BAD)/clip.gds,$(ANTENNA_BAD)/timeout,,,--timeout 1) > $(ANTENNA_BAD)/timeout.out,KLayout past its time-out)

# Report databases cut short, without one rule's section, and read against a die that does
# not hold the markers
	@mkdir -p $(ANTENNA_BAD)/truncated $(ANTENNA_BAD)/section $(ANTENNA_BAD)/small_die
	@head -c $$(($$(wc -c < $(ANTENNA_BAD)/planted/antenna.lyrdb) / 2)) $(ANTENNA_BAD)/planted/antenna.lyrdb \
	    > $(ANTENNA_BAD)/truncated/antenna.lyrdb
	@$(call expect_fail,$(call antenna_run,$(ANTENNA_BAD)/planted.gds,$(ANTENNA_BAD)/truncated,,,--reuse) > $(ANTENNA_BAD)/truncated.out,report database cut short)
	@sed "s/Ant.d_TopVia2/Ant.d_TopVia9/" $(ANTENNA_BAD)/planted/antenna.lyrdb > $(ANTENNA_BAD)/section/antenna.lyrdb
	@$(call expect_fail,$(call antenna_run,$(ANTENNA_BAD)/planted.gds,$(ANTENNA_BAD)/section,,,--reuse) > $(ANTENNA_BAD)/section.out,report database without Ant.d_TopVia2)
	@cp $(ANTENNA_BAD)/clip/antenna.lyrdb $(ANTENNA_BAD)/small_die/antenna.lyrdb
	@$(call expect_fail,$(call antenna_run,$(ANTENNA_BAD)/clip.gds,$(ANTENNA_BAD)/small_die,tests/cases/antenna_small_die.def,,--reuse) > $(ANTENNA_BAD)/small_die.out,markers outside a 500 um die)
	@cd $(ANTENNA_BAD) && grep "ANTENNA STRICT FAIL" *.out
