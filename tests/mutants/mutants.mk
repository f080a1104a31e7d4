ifndef expect_fail
include checks/checks.mk
endif

# MUTANT PROOFS
# Two mutants that the testbench lets through are proved to change nothing that can be observed.
# Each proof runs with a broken variant that must end in a counterexample of the named assertion.
MUTANT_PROOFS      := build/mutant_proofs
MUTANT_PROOF_NAMES := read_seq solver_schedule div_period

MUTANT_ASSERT_read_seq        := outputs_equal
MUTANT_ASSERT_solver_schedule := read_fresh
MUTANT_ASSERT_div_period      := quotient_equal

MUTANT_CLAIM_read_seq        := rtl/reg_file.sv:300 bank_wait_count_q[2] inverted leaves every output of the read sequencing unchanged
MUTANT_CLAIM_solver_schedule := rtl/div_radix.sv:98 iterate stuck at 1, part 1: the solver reads the period quotient only after a load and unbroken iterations
MUTANT_CLAIM_div_period      := rtl/div_radix.sv:98 iterate stuck at 1, part 2: the period divider gives the same quotient after a load and unbroken iterations

.PHONY: mutant-proofs mutant-proof-sources

# One task of one proof, run in the proof folder: $(call mutant_sby,PROOF,TASK)
mutant_sby = (cd $(MUTANT_PROOFS) && sby -f $(1).sby $(2) > $(1)_$(2).log 2>&1)

# The proof, then its broken variant: $(call mutant_proof,PROOF)
mutant_proof = start=$$(date +%s); \
    $(call mutant_sby,$(1),proof) || { tail -5 $(MUTANT_PROOFS)/$(1)_proof.log; \
        echo "MUTANT PROOF FAIL: $(1): $(MUTANT_CLAIM_$(1))"; exit 1; }; \
    middle=$$(date +%s); \
    $(call expect_fail,$(call mutant_sby,$(1),bad),$(1) broken variant); \
    grep -q "failed assertion .*[.]$(MUTANT_ASSERT_$(1)) " $(MUTANT_PROOFS)/$(1)_bad.log \
        || { echo "MUTANT PROOF FAIL: $(1): the broken variant gave no counterexample of $(MUTANT_ASSERT_$(1))"; exit 1; }; \
    echo "MUTANT PROOF PASS: $(1): $(MUTANT_CLAIM_$(1)) (proof $$((middle - start)) s, broken variant $$(($$(date +%s) - middle)) s)"

# The mutated and instrumented RTL copies are made afresh from rtl/ on every run.
mutant-proof-sources:
	@rm -rf $(MUTANT_PROOFS) && mkdir -p $(MUTANT_PROOFS)
	@python3 tests/mutants/make_copies.py --rtl rtl --out $(MUTANT_PROOFS)
	@cp tests/mutants/*.sv tests/mutants/*.sby $(MUTANT_PROOFS)

mutant-proofs: mutant-proof-sources
	@status=0; $(foreach proof,$(MUTANT_PROOF_NAMES),($(call mutant_proof,$(proof))) || status=1;) exit $$status

# DERIVATIVE MUTANT PROOFS
# Three survivors of the derivative's draw, proved on copies of its patched RTL by the macros above
# in a folder of their own. The gate and reset proofs run multiclock, so that every clk and rst_n
# edge is a step of its own and the gate cell is a latch. The iterate mutant is proved with its step
# gate at scan_en 0, and again with the gates open as for release 1.0. A task that runs past its
# 600 s time-out fails.
LONG_MUTANT_PROOFS      := build/mutant_proofs_1k
LONG_MUTANT_PROOF_NAMES := ring_read_gate_1k bist_enable_reset_1k div_period_gate_1k solver_schedule_1k div_period_1k

MUTANT_ASSERT_ring_read_gate_1k    := read_data_equal
MUTANT_ASSERT_bist_enable_reset_1k := outputs_equal
MUTANT_ASSERT_div_period_gate_1k   := quotient_equal
MUTANT_ASSERT_solver_schedule_1k   := read_fresh
MUTANT_ASSERT_div_period_1k        := quotient_equal

MUTANT_CLAIM_ring_read_gate_1k    := clk_gate.sv:10 scan_en inverted at SCE of u_ring.u_read_gate leaves the ring's read register unchanged while DOUT moves only on a read
MUTANT_CLAIM_bist_enable_reset_1k := mbist.sv:333 seq_bist_en_q never reset leaves every output of the BIST unchanged at scan_en 0
MUTANT_CLAIM_div_period_gate_1k   := div_radix.sv:114 iterate stuck at 1 leaves the period divider unchanged at scan_en 0
MUTANT_CLAIM_solver_schedule_1k   := div_radix.sv:114 iterate stuck at 1 with the gates open, part 1: the solver reads the period quotient only after a load and unbroken iterations
MUTANT_CLAIM_div_period_1k        := div_radix.sv:114 iterate stuck at 1 with the gates open, part 2: the period divider gives the same quotient after a load and unbroken iterations

.PHONY: long-mutant-proofs long-mutant-proof-sources

long-mutant-proof-sources long-mutant-proofs: MUTANT_PROOFS := $(LONG_MUTANT_PROOFS)

# The copies are made afresh from the derivative's patched RTL on every run
long-mutant-proof-sources: long-source
	@rm -rf $(MUTANT_PROOFS) && mkdir -p $(MUTANT_PROOFS)
	@python3 tests/mutants/make_copies_1k.py --rtl $(LONG_SRC)/rtl --out $(MUTANT_PROOFS)
	@cp tests/mutants/*_1k.sv tests/mutants/*_1k.sby tests/mutants/div_fresh.sv tests/mutants/solver_schedule_check.sv \
	    checks/clk_gate_wire.sv $(MUTANT_PROOFS)

long-mutant-proofs: long-mutant-proof-sources
	@status=0; $(foreach proof,$(LONG_MUTANT_PROOF_NAMES),($(call mutant_proof,$(proof))) || status=1;) exit $$status
