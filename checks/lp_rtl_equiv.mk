.PHONY: check-lp-rtl-equiv check-lp-rtl-equiv-bad

# LOW-POWER RTL AGAINST RELEASE 1.1
# Release 1.3's RTL, with every clk_gate taken as a wire, against release 1.1's RTL: each register's
# next state and each output, register by register, with scan_en and test_mode at 0, with test_mode
# at 1, and with every input free. The run fails if the registers left out of the pairing are not
# exactly those listed below.
LP_RTL_EQUIV_OUT          ?= build/lp_rtl_equiv
LP_RTL_EQUIV_RELEASE_F    ?= build/pfp_chip_lp/src/rtl.f
LP_RTL_EQUIV_BASE_PATCHES ?= $(ECO_PATCHES)
LP_RTL_EQUIV_PATCHES      ?= $(or $(LOWPOWER_PATCHES),$(ECO_PATCHES) lp/rtl.patch)
LP_RTL_EQUIV_GATE_MODEL   ?= checks/clk_gate_wire.sv
LP_RTL_EQUIV_BAD_PATCH    ?= checks/lp_load_change.patch
LP_RTL_EQUIV_BAD_REGISTER ?= u_core.u_reg_file.op_addr_q_reg

# The SRAM read flags and the BIST idle count drive only gate enables, so with the gates taken as
# wires nothing reads them and the reference leaves them out. The gate proofs cover them.
LP_RTL_EQUIV_GATE_ONLY := u_core.u_bank_count.a_read_q u_core.u_bank_count.b_read_q \
    u_core.u_bank_env_sq.a_read_q u_core.u_bank_env_sq.b_read_q u_core.u_bank_env_sum.a_read_q \
    u_core.u_bank_env_sum.b_read_q u_core.u_bank_res_sq.a_read_q u_core.u_bank_res_sq.b_read_q \
    u_core.u_bank_res_sum.a_read_q u_core.u_bank_res_sum.b_read_q u_core.u_edge0.read_q \
    u_core.u_edge1.read_q u_core.u_mbist.idle_count_q u_core.u_ring.read_q

# Bits that no logic reads in either release. They pair by name between the releases, but the
# proofs of the lowered copies against their references leave them unpaired.
LP_RTL_EQUIV_UNREAD := u_core.u_lsq_solver.n_square_q_reg[19] \
    u_core.u_lsq_solver.u_div_period.quot_minus_q_reg[36] u_core.u_lsq_solver.u_div_period.quot_q_reg[36]

LP_RTL_EQUIV_PROOF = $(LP_RTL_EQUIV_OUT)/proof

# Release 1.1's copy, which both targets read
$(LP_RTL_EQUIV_OUT)/base/design.json: $(LP_RTL_EQUIV_BASE_PATCHES) eco/source_copy.py design.json $(wildcard rtl/*.sv) \
		$(wildcard tb/*.sv) FORCE
	python3 eco/source_copy.py $(addprefix --patch ,$(LP_RTL_EQUIV_BASE_PATCHES)) --out $(LP_RTL_EQUIV_OUT)/base \
	    --stamp $(LP_RTL_EQUIV_OUT)/base.sha --inputs $(filter-out FORCE,$^)

# The copy's design file is the target that makes the copy
check-lp-rtl-equiv: $(dir $(LP_RTL_EQUIV_RELEASE_F))design.json $(LP_RTL_EQUIV_OUT)/base/design.json
	$(call rtl_equiv_run,$(TOP),$(LP_RTL_EQUIV_OUT)/base/rtl.f,$(LP_RTL_EQUIV_RELEASE_F),$(LP_RTL_EQUIV_GATE_MODEL),$(LP_RTL_EQUIV_PROOF))
	@set -f; printf '%s\n' $(LP_RTL_EQUIV_GATE_ONLY) | diff - $(LP_RTL_EQUIV_PROOF)/gate_only.txt \
	    || { echo "LP RTL EQUIV FAIL: the registers read only by clock gates are not those listed"; exit 1; }
	@set -f; for side in base release; do printf '%s\n' $(LP_RTL_EQUIV_UNREAD) | diff - $(LP_RTL_EQUIV_PROOF)/unread_$$side.txt \
	    || { echo "LP RTL EQUIV FAIL: the unread registers of the $$side are not those listed"; exit 1; }; done
	@test ! -s $(LP_RTL_EQUIV_PROOF)/unnamed.txt \
	    || { echo "LP RTL EQUIV FAIL: registers without a partner of the same name"; cat $(LP_RTL_EQUIV_PROOF)/unnamed.txt; exit 1; }
	@test "$$(grep -c 'EQUIVALENT	paired [0-9]*	unpaired \[0, 0\]' $(LP_RTL_EQUIV_PROOF)/summary.txt)" -eq 3 \
	    || { echo "LP RTL EQUIV FAIL: a proof between the releases left registers unpaired"; exit 1; }
	@awk -F'\t' '$$1 == "func" { sub(/stores \[/, "", $$6); sub(/,.*/, "", $$6); sub(/paired /, "", $$4); \
	    printf "LP RTL EQUIV PASS: %s of %s register bits paired in func, test and free, ", $$4, $$6 }' $(LP_RTL_EQUIV_PROOF)/summary.txt
	@echo "$(words $(LP_RTL_EQUIV_GATE_ONLY)) registers read only by clock gates, $(words $(LP_RTL_EQUIV_UNREAD)) bits unread in both"

# One gated register loads on fewer cycles than in release 1.1 and still holds while its gate is
# closed, so the gate proofs pass on it. The proof must end with a difference at that register.
check-lp-rtl-equiv-bad: $(LP_RTL_EQUIV_OUT)/base/design.json
	python3 eco/source_copy.py $(addprefix --patch ,$(LP_RTL_EQUIV_PATCHES) $(LP_RTL_EQUIV_BAD_PATCH)) \
	    --out $(LP_RTL_EQUIV_OUT)/changed/src
	@status=0; $(call rtl_equiv_run,$(TOP),$(LP_RTL_EQUIV_OUT)/base/rtl.f,$(LP_RTL_EQUIV_OUT)/changed/src/rtl.f,$(LP_RTL_EQUIV_GATE_MODEL),$(LP_RTL_EQUIV_OUT)/changed/proof) \
	    || status=$$?; \
	test $$status -eq 1 || { echo "BAD INPUT NOT CAUGHT: the proof ended with status $$status, not with a difference"; exit 1; }; \
	grep -q "^func	exit 1	NOT-EQUIVALENT	.*first $(LP_RTL_EQUIV_BAD_REGISTER)\[[0-9]*\]:data, counterexample" \
	    $(LP_RTL_EQUIV_OUT)/changed/proof/summary.txt \
	    || { echo "BAD INPUT NOT CAUGHT: no counterexample at $(LP_RTL_EQUIV_BAD_REGISTER) in functional mode"; exit 1; }; \
	echo "failed as it must: the narrowed load condition of $(LP_RTL_EQUIV_BAD_REGISTER)"
