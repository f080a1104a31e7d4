# ONE-EDGE PULSE WITHOUT THE MEND
# The bench of ECO 2 on the RTL of ECO 1 alone, which still adds the edge of a one-edge pulse to
# edge_count. The one_edge run must fail on its count word for bin 0.

ONE_EDGE_BAD     := build/one_edge_bad
ONE_EDGE_PATCHES := eco/eco1.patch eco/eco2_bench.patch

.PHONY: one-edge-bad

$(ONE_EDGE_BAD)/src/design.json: $(ONE_EDGE_PATCHES) eco/source_copy.py design.json $(wildcard rtl/*.sv) \
		$(wildcard tb/*.sv) FORCE
	python3 eco/source_copy.py $(addprefix --patch ,$(ONE_EDGE_PATCHES)) --out $(ONE_EDGE_BAD)/src \
	    --stamp $(ONE_EDGE_BAD)/source.sha --inputs $(filter-out FORCE,$^)

one-edge-bad: $(ONE_EDGE_BAD)/src/design.json
	@rm -f $(ONE_EDGE_BAD)/one_edge.log
	@printf '%s\n' $(CELL_MODELS) $(FAULT_SRAM_MODELS) $$(cat $(ONE_EDGE_BAD)/src/rtl.f) \
	    $(ONE_EDGE_BAD)/src/tb/pfp_tb.sv > $(ONE_EDGE_BAD)/files.f
	@$(call expect_fail,$(call sim_run,$(ONE_EDGE_BAD)/files.f,pfp_tb,+test=one_edge,$(ONE_EDGE_BAD)/one_edge.log); \
	    python3 checks/sim_verdict.py $(ONE_EDGE_BAD)/one_edge.log "BENCH PASS",one_edge run on release 1.1 without the mend)
	@grep "^one_edge: count bin 0 is" $(ONE_EDGE_BAD)/one_edge.log
	@grep "BENCH ERROR.*one_edge count bin 0: got" $(ONE_EDGE_BAD)/one_edge.log
