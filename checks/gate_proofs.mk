.PHONY: check-gate-proofs check-gate-proofs-noreset check-gate-proofs-bad

# CLOCK GATE PROOFS
# For every clk_gate instance and both values of test_mode, a complete proof that the registers
# behind the gate hold in the ungated design across each clk edge with the gate closed. The
# landing check runs the proofs with the asynchronous resets inactive across the edge. Without
# that condition a register that a reset clears while its gate is closed fails, and the gates
# expected to fail so are listed in GATE_PROOF_NORESET_FAILS.
GATE_PROOF_RTL_F           ?= build/pfp_chip_lp/src/rtl.f
GATE_PROOF_OUT             ?= build/gate_proofs
GATE_PROOF_PATCHES         ?= $(or $(LOWPOWER_PATCHES),$(ECO_PATCHES) lp/rtl.patch)
GATE_PROOF_NORESET_FAILS   ?= checks/gate_noreset_fails.txt
GATE_PROOF_BAD_PATCH       ?= checks/gate_narrow.patch
GATE_PROOF_BAD_GATE        ?= u_core.u_reg_file.u_read_gate
GATE_PROOF_JOBS            ?= 8
GATE_PROOF_TIMEOUT         ?= 180
GATE_PROOF_NORESET_TIMEOUT ?= 1800

# At test_mode 1 the SPI frame counter stops after one frame until the next reset, so a run can
# start once per reset, and the register file's run gate first closes on a running register
# after the 48-bit frame and the 512-address clear sweep, 565 edges from reset. Its search
# starts at frame 580.
GATE_PROOF_NORESET_DEEP    ?= u_core.u_reg_file.u_run_gate:1:580

# The copy's design file is the target that makes the copy
GATE_PROOF_SOURCE = $(dir $(GATE_PROOF_RTL_F))design.json
GATE_PROOF_RUN    = python3 checks/gate_proofs.py --jobs $(GATE_PROOF_JOBS)

check-gate-proofs: $(GATE_PROOF_SOURCE)
	$(GATE_PROOF_RUN) --timeout $(GATE_PROOF_TIMEOUT) --rtl-f $(GATE_PROOF_RTL_F) --out $(GATE_PROOF_OUT)/reset \
	    --variant reset

# The proofs of the dividers' low words took 10 to 30 minutes each, hence the longer time-out
check-gate-proofs-noreset: $(GATE_PROOF_SOURCE)
	$(GATE_PROOF_RUN) --timeout $(GATE_PROOF_NORESET_TIMEOUT) --rtl-f $(GATE_PROOF_RTL_F) --out $(GATE_PROOF_OUT)/noreset \
	    --variant noreset --expect-fails $(GATE_PROOF_NORESET_FAILS) $(addprefix --deep-search ,$(GATE_PROOF_NORESET_DEEP))

# One gate's enable without one of its terms. The gate must prove on the release's RTL and fail
# on the narrowed copy, with a counterexample and not for want of an answer.
check-gate-proofs-bad: $(GATE_PROOF_SOURCE)
	python3 eco/source_copy.py $(addprefix --patch ,$(GATE_PROOF_PATCHES) $(GATE_PROOF_BAD_PATCH)) \
	    --out $(GATE_PROOF_OUT)/narrowed/src
	$(GATE_PROOF_RUN) --timeout $(GATE_PROOF_TIMEOUT) --rtl-f $(GATE_PROOF_RTL_F) \
	    --out $(GATE_PROOF_OUT)/narrowed/release --gate $(GATE_PROOF_BAD_GATE)
	$(GATE_PROOF_RUN) --timeout $(GATE_PROOF_TIMEOUT) --rtl-f $(GATE_PROOF_OUT)/narrowed/src/rtl.f \
	    --out $(GATE_PROOF_OUT)/narrowed/narrowed --gate $(GATE_PROOF_BAD_GATE) --expect-fail-gate $(GATE_PROOF_BAD_GATE)
