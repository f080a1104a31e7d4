# HAND-OFF ITEMS
# Read from the last whole sign-off output, the final layout and its views. Nothing here reruns
# the sign-off, the layout or the views.
ifndef bist_run
include checks/checks.mk
endif

# RUN AND SIGN-OFF READ
# checks.mk puts FINAL_DEF and FINAL_GDS under build/$(TOP). Here they follow RUN instead, unless
# they are given on the command line, so that RUN=build/exp1 SIGNOFF_OUT=build/signoff/run005
# points every item at another run.
HANDOVER_RUN     ?= $(or $(RUN),build/$(TOP))
HANDOVER         ?= $(HANDOVER_RUN)/handover
HANDOVER_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOVER_CONFIG  ?= $(SIGNOFF_CONFIG)
HANDOVER_VIEWS   ?= $(HANDOVER_RUN)/views
HANDOVER_NETLIST ?= $(HANDOVER_VIEWS)/$(TOP).v
run_file = $(if $(filter command% environment% override,$(origin $(1))),$($(1)),$(HANDOVER_RUN)/final/$(2))
HANDOVER_DEF     ?= $(call run_file,FINAL_DEF,$(TOP).def)
HANDOVER_GDS     ?= $(call run_file,FINAL_GDS,$(TOP).gds)
HANDOVER_ITEMS   := $(addprefix $(HANDOVER)/,ir_1p25.txt em_1p25.txt bist.txt views.txt)

.PHONY: handover handover-bad handover-inputs

handover: $(HANDOVER)/summary.txt
	@tail -n +2 $<

$(HANDOVER)/summary.txt: $(HANDOVER_ITEMS) handover/summary.py
	python3 handover/summary.py --signoff $(HANDOVER_SIGNOFF)/report.json --def $(HANDOVER_DEF) \
	    --gds $(HANDOVER_GDS) --views $(HANDOVER_VIEWS) --netlist $(HANDOVER_NETLIST) --out $@ $(HANDOVER_ITEMS)

handover-inputs:
	@test -f $(HANDOVER_SIGNOFF)/report.json || { echo "HANDOVER: no sign-off output in $(HANDOVER_SIGNOFF)." \
	    "The hand-off is read from a whole sign-off run (make signoff), which is not started from here."; exit 1; }
	@test -f $(HANDOVER_DEF) || { echo "HANDOVER: no final layout $(HANDOVER_DEF) (make route)."; exit 1; }
	@test -f $(HANDOVER_GDS) || { echo "HANDOVER: no final GDS $(HANDOVER_GDS) (make gds)."; exit 1; }
	@mkdir -p $(HANDOVER)
	@echo "HANDOVER: sign-off $(HANDOVER_SIGNOFF), layout $(HANDOVER_DEF), GDS $(HANDOVER_GDS), views $(HANDOVER_VIEWS)"

# STATIC DROP AT 1.25 TIMES PEAK POWER
$(HANDOVER)/ir_1p25.txt: handover-inputs handover/ir_1p25.py handover/common.py
	python3 handover/ir_1p25.py --signoff $(HANDOVER_SIGNOFF) --out $@

# CURRENT DENSITY
# The project's check, run as check-current-density runs it, with its output kept beside the item
$(HANDOVER)/em_1p25.txt: handover-inputs handover/em_1p25.py handover/common.py
	{ python3 checks/current_density.py --def $(HANDOVER_DEF) --lef $(LAYOUT_LEFS) --ir $(HANDOVER_SIGNOFF)/ir \
	    --config $(HANDOVER_CONFIG); echo $$? > $(HANDOVER)/current_density.status; } 2>&1 \
	    | tee $(HANDOVER)/current_density.log
	python3 handover/em_1p25.py --log $(HANDOVER)/current_density.log \
	    --status $$(cat $(HANDOVER)/current_density.status) --lef $(firstword $(LAYOUT_LEFS)) \
	    --def $(HANDOVER_DEF) --ir $(HANDOVER_SIGNOFF)/ir --out $@

# MEMORY BIST ON THE FINAL NETLIST
# check-bist runs again when a log lacks its verdict, when the pass run lacks the BIST lengths,
# when the logs are of another netlist, or when the netlist, the bench or an SRAM model is newer.
HANDOVER_BIST_LOGS = $(CHECKS)/bist/bist.log $(foreach fault,$(BIST_FAULTS),$(CHECKS)/bist/fault_$(fault).log)
HANDOVER_BIST_SOURCES = $(HANDOVER_NETLIST) $(BENCH_DIR)/pfp_tb.sv $(FAULT_SRAM_MODELS)
handover_stale = { test ! -s $(1) || ! grep -q "^BENCH \(PASS\|FAIL\)" $(1) \
    || test -n "$$(find $(HANDOVER_BIST_SOURCES) -newer $(1))"; }

$(HANDOVER)/bist.txt: handover-inputs handover/bist.py handover/common.py
	@test -f $(HANDOVER_NETLIST) || { echo "HANDOVER: no final netlist $(HANDOVER_NETLIST) (make views THREADS=4)."; exit 1; }
	@if $(foreach log,$(HANDOVER_BIST_LOGS),$(call handover_stale,$(log)) ||) \
	    ! grep -q "^BIST length:" $(CHECKS)/bist/bist.log || ! grep -qxF $(HANDOVER_NETLIST) $(CHECKS)/bist/files.f; then \
	    $(MAKE) --no-print-directory check-bist FINAL_NETLIST=$(HANDOVER_NETLIST) || true; fi
	python3 handover/bist.py --logs $(CHECKS)/bist --faults $(BIST_FAULTS) --bench $(BENCH_DIR)/pfp_tb.sv \
	    --netlist $(HANDOVER_NETLIST) --signoff $(HANDOVER_SIGNOFF)/report.json --out $@

# HAND-OFF VIEWS
$(HANDOVER)/views.txt: handover-inputs handover/views.py handover/common.py
	python3 handover/views.py --views $(HANDOVER_VIEWS) --top $(TOP) --corners $(VIEW_CORNERS) \
	    --modes $(VIEW_MODES) --gds $(HANDOVER_GDS) --netlist $(HANDOVER_NETLIST) \
	    --signoff $(HANDOVER_SIGNOFF)/report.json --out $@

# BAD INPUTS
# Each item must fail on a damaged copy of its input, and for the reason planted.
HANDOVER_BAD := $(HANDOVER)/bad
em_item_bad   = python3 handover/em_1p25.py --log $(HANDOVER_BAD)/$(1).log --status 0 --lef $(firstword $(LAYOUT_LEFS)) \
    --def $(HANDOVER_DEF) --ir $(HANDOVER_SIGNOFF)/ir --out $(HANDOVER_BAD)/$(1).txt
bist_item_bad = python3 handover/bist.py --logs $(HANDOVER_BAD)/$(1) --faults $(BIST_FAULTS) --bench $(BENCH_DIR)/pfp_tb.sv \
    --netlist $(HANDOVER_NETLIST) --signoff $(HANDOVER_SIGNOFF)/report.json --out $(HANDOVER_BAD)/$(1).txt
bist_logs_copy = mkdir -p $(HANDOVER_BAD)/$(1) && cp $(CHECKS)/bist/*.log $(CHECKS)/bist/files.f $(HANDOVER_BAD)/$(1)

handover-bad: handover-inputs $(HANDOVER)/em_1p25.txt $(HANDOVER)/bist.txt
	@rm -rf $(HANDOVER_BAD) && mkdir -p $(HANDOVER_BAD)/ir $(HANDOVER_BAD)/views
	@cp $(HANDOVER_SIGNOFF)/ir/VDD.log $(HANDOVER_SIGNOFF)/ir/VSS.log $(HANDOVER_SIGNOFF)/ir/VSS.voltage.csv $(HANDOVER_BAD)/ir
	@awk -F, -v OFS=, 'NR == 2 { $$6 = "1.000000" } { print }' $(HANDOVER_SIGNOFF)/ir/VDD.voltage.csv \
	    > $(HANDOVER_BAD)/ir/VDD.voltage.csv
	@$(call expect_fail,python3 handover/ir_1p25.py --signoff $(HANDOVER_SIGNOFF) --ir $(HANDOVER_BAD)/ir \
	    --out $(HANDOVER_BAD)/ir_1p25.txt,one VDD node at 1.0 V)
	@grep "^IR 1.25 FAIL: scaled drop over 2%: VDD" $(HANDOVER_BAD)/ir_1p25.txt

	@sed 's/^Metal1  *0\.[0-9]*  /Metal1                   1.200  /' $(HANDOVER)/current_density.log \
	    > $(HANDOVER_BAD)/em_metal1.log
	@! cmp -s $(HANDOVER)/current_density.log $(HANDOVER_BAD)/em_metal1.log \
	    || { echo "damage did not apply to the current-density log"; exit 1; }
	@$(call expect_fail,$(call em_item_bad,em_metal1),Metal1 at 1.2 of the allowed current)
	@grep "^EM 1.25 FAIL: over the limit: Metal1" $(HANDOVER_BAD)/em_metal1.txt
	@grep -v "^Metal3 " $(HANDOVER)/current_density.log > $(HANDOVER_BAD)/em_no_metal3.log
	@! cmp -s $(HANDOVER)/current_density.log $(HANDOVER_BAD)/em_no_metal3.log \
	    || { echo "damage did not apply to the current-density log"; exit 1; }
	@$(call expect_fail,$(call em_item_bad,em_no_metal3),check output without its Metal3 row)
	@grep "^EM 1.25 FAIL: no row for Metal3" $(HANDOVER_BAD)/em_no_metal3.txt
	@sed '0,/^  u_pad_.* ratio [0-9.]*$$/s/ ratio [0-9.]*$$/ ratio 1.200/' $(HANDOVER)/current_density.log \
	    > $(HANDOVER_BAD)/em_pad.log
	@! cmp -s $(HANDOVER)/current_density.log $(HANDOVER_BAD)/em_pad.log \
	    || { echo "damage did not apply to the current-density log"; exit 1; }
	@$(call expect_fail,$(call em_item_bad,em_pad),first pad at 1.2 of the allowed current beside its row)
	@grep "^EM 1.25 FAIL: the .* pad feed row reads" $(HANDOVER_BAD)/em_pad.txt

	@$(call bist_logs_copy,bist_no_length)
	@grep -v "^BIST length" $(CHECKS)/bist/bist.log > $(HANDOVER_BAD)/bist_no_length/bist.log || true
	@$(call expect_fail,$(call bist_item_bad,bist_no_length),pass run without its BIST lengths)
	@grep "^BIST FAIL: .*bist.log has no 'BIST length' line" $(HANDOVER_BAD)/bist_no_length.txt
	@$(call bist_logs_copy,bist_short)
	@awk '/^BIST length/ && !dropped++ { next } { print }' $(CHECKS)/bist/bist.log \
	    > $(HANDOVER_BAD)/bist_short/bist.log
	@$(call expect_fail,$(call bist_item_bad,bist_short),pass run with one BIST length left out)
	@grep "^BIST FAIL: .*BIST lengths for [0-9]* of the bench's [0-9]* release phases" $(HANDOVER_BAD)/bist_short.txt
	@$(call bist_logs_copy,bist_spread)
	@awk '/^BIST length/ && !done++ { $$3 = $$3 + 5 } { print }' $(CHECKS)/bist/bist.log \
	    > $(HANDOVER_BAD)/bist_spread/bist.log
	@$(call expect_fail,$(call bist_item_bad,bist_spread),one BIST length 5 cycles longer)
	@grep "^BIST FAIL: .*differ by" $(HANDOVER_BAD)/bist_spread.txt
	@$(call bist_logs_copy,bist_fault)
	@grep -v "^BENCH PASS" $(CHECKS)/bist/fault_u_ring.log > $(HANDOVER_BAD)/bist_fault/fault_u_ring.log || true
	@$(call expect_fail,$(call bist_item_bad,bist_fault),fault run without its verdict)
	@grep "^BIST FAIL: .*fault_u_ring.log has no verdict" $(HANDOVER_BAD)/bist_fault.txt

	@for view in $(HANDOVER_VIEWS)/*; do ln -s $$(readlink -f $$view) $(HANDOVER_BAD)/views/; done
	@rm $(HANDOVER_BAD)/views/$(TOP)_slow_1p08V_125C.spef
	@$(call expect_fail,python3 handover/views.py --views $(HANDOVER_BAD)/views --top $(TOP) --corners $(VIEW_CORNERS) \
	    --modes $(VIEW_MODES) --gds $(HANDOVER_GDS) --netlist $(HANDOVER_NETLIST) \
	    --signoff $(HANDOVER_SIGNOFF)/report.json --out $(HANDOVER_BAD)/views.txt,views without the slow SPEF)
	@grep "^VIEWS FAIL: missing" $(HANDOVER_BAD)/views.txt
