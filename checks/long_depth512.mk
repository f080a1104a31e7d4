.PHONY: check-long-depth512 check-long-depth512-bad

# DERIVATIVE AT 512 WORDS AGAINST RELEASE 1.3
# The long-burst derivative's RTL with its depth set back to 512 and its 512-word wrappers
# (long/depth512.patch) against release 1.3's RTL, register by register, with test_mode at 0, at 1
# and free. Both sides keep their clock gates, which the derivative leaves as they are, so the
# release's own gate cell stands in for the gate model. Every width that the derivative widens
# is derived from its depth, so at 512 nothing may be left unpaired.
LONG_DEPTH512_OUT     ?= build/long_depth512
LONG_DEPTH512_BASE    := $(ECO_PATCHES) lp/rtl.patch
LONG_DEPTH512_PATCHES := $(ECO_PATCHES) lp/rtl.patch long/rtl.patch long/depth512.patch
LONG_DEPTH512_BAD     ?= checks/long_ring_drop.patch
LONG_DEPTH512_BAD_REGISTER ?= u_core.u_record_ring.ring_drop_reg

$(LONG_DEPTH512_OUT)/base/design.json: $(LONG_DEPTH512_BASE) eco/source_copy.py design.json $(wildcard rtl/*.sv) \
		$(wildcard tb/*.sv) FORCE
	python3 eco/source_copy.py $(addprefix --patch ,$(LONG_DEPTH512_BASE)) --out $(LONG_DEPTH512_OUT)/base \
	    --stamp $(LONG_DEPTH512_OUT)/base.sha --inputs $(filter-out FORCE,$^)

$(LONG_DEPTH512_OUT)/depth512/design.json: $(LONG_DEPTH512_PATCHES) eco/source_copy.py design.json \
		$(wildcard rtl/*.sv) $(wildcard tb/*.sv) FORCE
	python3 eco/source_copy.py $(addprefix --patch ,$(LONG_DEPTH512_PATCHES)) --out $(LONG_DEPTH512_OUT)/depth512 \
	    --stamp $(LONG_DEPTH512_OUT)/depth512.sha --inputs $(filter-out FORCE,$^)

# $(call long_depth512_verdict,PROOF) passes only on three complete proofs with every register paired
long_depth512_verdict = test ! -s $(1)/unnamed.txt \
	    || { echo "LONG DEPTH512 FAIL: registers without a partner of the same name"; cat $(1)/unnamed.txt; exit 1; }; \
	test "$$(grep -c 'EQUIVALENT	paired [0-9]*	unpaired \[0, 0\]' $(1)/summary.txt)" -eq 3 \
	    || { echo "LONG DEPTH512 FAIL: a proof left registers unpaired or did not hold"; cat $(1)/summary.txt; exit 1; }; \
	awk -F'\t' '$$1 == "func" { sub(/paired /, "", $$4); \
	    printf "LONG DEPTH512 PASS: %s register bits paired in func, test and free\n", $$4 }' $(1)/summary.txt

check-long-depth512: $(LONG_DEPTH512_OUT)/base/design.json $(LONG_DEPTH512_OUT)/depth512/design.json
	$(call rtl_equiv_run,$(TOP),$(LONG_DEPTH512_OUT)/base/rtl.f,$(LONG_DEPTH512_OUT)/depth512/rtl.f,$(LONG_DEPTH512_OUT)/base/rtl/clk_gate.sv,$(LONG_DEPTH512_OUT)/proof)
	@$(call long_depth512_verdict,$(LONG_DEPTH512_OUT)/proof)

# The ring's drop taken from the wrong bit of its level, which only the depth decides, must end
# the proof with a difference at the drop register.
check-long-depth512-bad: $(LONG_DEPTH512_OUT)/base/design.json
	python3 eco/source_copy.py $(addprefix --patch ,$(LONG_DEPTH512_PATCHES) $(LONG_DEPTH512_BAD)) \
	    --out $(LONG_DEPTH512_OUT)/changed/src
	@status=0; $(call rtl_equiv_run,$(TOP),$(LONG_DEPTH512_OUT)/base/rtl.f,$(LONG_DEPTH512_OUT)/changed/src/rtl.f,$(LONG_DEPTH512_OUT)/base/rtl/clk_gate.sv,$(LONG_DEPTH512_OUT)/changed/proof) \
	    || status=$$?; \
	test $$status -eq 1 || { echo "BAD INPUT NOT CAUGHT: the proof ended with status $$status, not with a difference"; exit 1; }; \
	grep -q "^func	exit 1	NOT-EQUIVALENT	.*first $(LONG_DEPTH512_BAD_REGISTER)" $(LONG_DEPTH512_OUT)/changed/proof/summary.txt \
	    || { echo "BAD INPUT NOT CAUGHT: no difference at $(LONG_DEPTH512_BAD_REGISTER)"; cat $(LONG_DEPTH512_OUT)/changed/proof/summary.txt; exit 1; }
	@echo "failed as it must: the ring's drop on the wrong bit of its level"
