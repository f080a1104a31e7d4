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
