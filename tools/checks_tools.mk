# Tool commands of the project's own checks, beside tools.mk.

# Gate-level simulation from an unknown start, cell delays and timing checks off:
# $(call gate_sim_run,FILELIST,TOP,PLUSARGS,LOG)
gate_sim_run = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) $(3) > $(4) 2>&1

# Gate-level simulation with cell and wire delays from an SDF file, the MTM column MTM (min or
# max) annotated on SCOPE, negative check limits kept and every timing-check violation written to
# a report instead of acting on the model. The simulator's annotation summary and its report are
# rewritten for checks/sdf_sim.py as NAME.annotation (name and counts a line) and
# NAME.violations (time in ps, instance, cell and check, tab-separated).
# $(call sdf_sim_run,FILELIST,TOP,MTM,SCOPE,SDF,PLUSARGS,NAME)
SDF_SIM_THREADS ?= 4
sdf_sim_run = rm -f $(7).log $(7).tchk $(7).annotation $(7).violations; \
	$(SIM_TOOL) sim --threads $(SDF_SIM_THREADS) -f $(1) --top $(2) -sdf $(3):$(4)=$(5) +neg_tchk \
	    -tchk_report $(7).tchk $(6) > $(7).log 2>&1; sim_status=$$?; \
	perl -ne 'if (/^\[sdf\]/) { \
	    print "cells $$2 $$1\n" if m{cells (\d+)/(\d+) matched}; \
	    print "iopath $$1 $$2\n" if m{IOPATH (\d+) \((\d+) applied}; \
	    print "interconnect $$1 $$2\n" if m{INTERCONNECT/PORT (\d+) \((\d+) applied}; \
	    print "timingcheck $$1 $$2\n" if m{TIMINGCHECK (\d+) \((\d+) applied}; \
	    print "parse_errors $$1\n" if m{parse errors (\d+)}; \
	    print "instances $$2 $$1 $$3 $$4\n" if m{coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not}; \
	    print "macros $$2 $$1 $$3 $$4\n" if m{macro shells: (\d+)/(\d+) matched \(IOPATH (\d+) applied, TIMINGCHECK (\d+)}; } \
	    if (/^\[tchk\] .*unit (\d+)(fs|ps|ns)\): (\d+) violation/) { \
	    print "violations $$3 ", $$1 * {fs => 0.001, ps => 1, ns => 1000}->{$$2}, "\n"; }' $(7).log > $(7).annotation; \
	test -f $(7).tchk && awk -F'\t' -v OFS='\t' 'NR > 1 { print $$1, $$2, $$3, $$4 }' $(7).tchk > $(7).violations; \
	test $$sim_status -eq 0

# Equivalence of two RTL designs, register by register, the second with its clock gates replaced
# by GATE_MODEL: $(call rtl_equiv_run,TOP,BASE_FILELIST,RELEASE_FILELIST,GATE_MODEL,OUTDIR).
# Exit 0 when every proof holds, 1 when one finds a difference, 2 for any other end.
RTL_EQUIV_THREADS ?= 4
rtl_equiv_run = tools/rtl_equiv.sh $(1) $(2) $(3) $(4) $(5) $(RTL_EQUIV_THREADS)
