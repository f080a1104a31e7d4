#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

# Lines named by the sign-off mutant report
READ_SEQ_LINE = 300
ITERATE_LINE = 98

DECLARATION = re.compile(r"^\s*(?:input|output)?\s*logic\s*(\[\d+:\d+\])?\s*(\w+)\s*(?:[;,]|$)")
ASSIGNMENT = re.compile(r"^\s*(\w+)\s*<=")


class CopyError(Exception):
    pass


def expect_line(path, lines, number, expected):
    text = lines[number - 1].strip() if number <= len(lines) else ""
    if text != expected:
        raise CopyError(f"{path}:{number}: expected '{expected}', found '{text}'. "
                        "The mutant report no longer points here, so the proof must be checked again.")


def block_end(lines, first):
    depth = 0
    for index in range(first, len(lines)):
        depth += len(re.findall(r"\bbegin\b", lines[index])) - len(re.findall(r"\bend\b", lines[index]))
        if depth == 0:
            return index
    raise CopyError(f"no end for the block that starts on line {first + 1}")


def width(range_text):
    if not range_text:
        return 1
    high, low = map(int, range_text[1:-1].split(":"))
    return high - low + 1


# READ SEQUENCING
def read_sequencing(rtl, out):
    path = rtl / "reg_file.sv"
    lines = path.read_text().splitlines()
    expect_line(path, lines, READ_SEQ_LINE, "always_ff @(posedge clk or negedge rst_n) begin")
    first = READ_SEQ_LINE - 1
    last = block_end(lines, first)
    block = lines[first:last + 1]

    declarations = {}
    localparams = {}
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            declarations[match.group(2)] = match.group(1) or ""
        match = re.match(r"^\s*localparam\s.*?\b(\w+)\s*=", line)
        if match:
            localparams[match.group(1)] = line.strip()

    # The register must not be read anywhere that the extracted block leaves out
    for number, line in enumerate(lines, 1):
        if first < number <= last + 1 or "bank_wait_count_q" not in line:
            continue
        if not DECLARATION.match(line):
            raise CopyError(f"{path}:{number}: bank_wait_count_q is used outside the read sequencing block")

    names = []
    for line in block:
        for name in re.findall(r"\b[A-Za-z_]\w*\b", line):
            if name not in names:
                names.append(name)
    written = {match.group(1) for match in map(ASSIGNMENT.match, block) if match}
    assigned = [name for name in names if name in written]
    if "bank_wait_count_q" not in assigned:
        raise CopyError(f"{path}:{READ_SEQ_LINE}: the block does not write bank_wait_count_q")
    inputs = [name for name in names if name in declarations and name not in assigned]
    observed = [name for name in assigned if name != "bank_wait_count_q"]
    observed_width = sum(width(declarations[name]) for name in observed)

    def module(flip):
        body = []
        writes = 0
        for line in block:
            if flip:
                line, count = re.subn(r"\bbank_wait_count_q(\s*<=)", r"bank_wait_count_state\1", line)
                writes += count
            body.append(line)
        if flip and writes == 0:
            raise CopyError(f"{path}: no write of bank_wait_count_q to redirect")

        text = [f"// Generated from {path} lines {first + 1}-{last + 1} by tests/mutants/make_copies.py",
                f"module {'read_seq_mutant' if flip else 'read_seq'} ("]
        text += [f"  input  logic {declarations[name]:7} {name}," for name in inputs]
        text += [f"  output logic [{observed_width - 1}:0] observed", ");"]
        text += [f"  {localparams[name]}" for name in names if name in localparams]
        text += [f"  logic {declarations[name]:7} {name};" for name in assigned]
        if flip:
            # The flop keeps its value and the inverted bit is seen by every reader, as at its Q pin
            text.append(f"  logic {declarations['bank_wait_count_q']:7} bank_wait_count_state;")
            text.append(f"  assign bank_wait_count_q = bank_wait_count_state ^ 3'b{flip};")
        text += [""] + body + [""]
        text.append(f"  assign observed = {{{', '.join(observed)}}};")
        text.append("endmodule")
        return "\n".join(text) + "\n"

    (out / "read_seq.sv").write_text(module(None))
    (out / "read_seq_mutant.sv").write_text(module("100"))
    (out / "read_seq_bit0.sv").write_text(module("001"))


# PERIOD DIVIDER
def iterate_branch(path, lines, iterate_line):
    expect_line(path, lines, 2, "module div_radix #(")
    expect_line(path, lines, iterate_line, "end else if (iterate) begin")
    branch = []
    while lines[iterate_line + len(branch)].strip() != "end":
        branch.append(iterate_line + len(branch))
    targets = [ASSIGNMENT.match(lines[index]) for index in branch]
    if not all(targets) or [match.group(1) for match in targets].count("sum_q") != 1:
        raise CopyError(f"{path}:{iterate_line}: expected one assignment a line and one of sum_q in the iterate branch")
    return {index: match.group(1) for index, match in zip(branch, targets)}


# The iterate condition stuck at a value in the logic of sum_q only, as module div_radix_mutant
def iterate_stuck(path, lines, iterate_line, value):
    mutant = list(lines)
    mutant[1] = mutant[1].replace("div_radix", "div_radix_mutant")
    for index, target in iterate_branch(path, lines, iterate_line).items():
        if value == 1 and target != "sum_q":
            mutant[index] = re.sub(r"^(\s*)", r"\1if (iterate) ", lines[index])
        if value == 0 and target == "sum_q":
            mutant[index] = re.sub(r"^(\s*)", r"\1if (1'b0) ", lines[index])
    if value == 1:
        mutant[iterate_line - 1] = mutant[iterate_line - 1].replace("(iterate)", "(1'b1)")
    return "\n".join(mutant) + "\n"


def period_divider(rtl, out):
    path = rtl / "div_radix.sv"
    mutant = iterate_stuck(path, path.read_text().splitlines(), ITERATE_LINE, 1)
    shutil.copy(path, out / "div_radix.sv")
    (out / "div_radix_mutant.sv").write_text(f"// Generated from {path} by tests/mutants/make_copies.py\n" + mutant)


# SOLVER SCHEDULE
# Parameters and port connections of u_div_period
def period_instance(path, text):
    instance = re.search(r"div_radix #\((.*?)\) u_div_period \((.*?)\);", text, re.S)
    if not instance:
        raise CopyError(f"{path}: no instance u_div_period")
    ports = dict(re.findall(r"\.(\w+)\s*\((.*)\),?\s*$", instance.group(2), re.M))
    if "load" not in ports or "iterate" not in ports:
        raise CopyError(f"{path}: u_div_period has no load or iterate connection")
    return instance.group(1), ports


# Every read of the quotient, with the condition that guards it
def quotient_reads(path, lines):
    reads = []
    for number, line in enumerate(lines, 1):
        if not re.search(r"\bquotient_period\b", line) or DECLARATION.match(line) \
                or re.match(r"\s*\.quotient\s*\(quotient_period\)", line):
            continue
        guard = re.fullmatch(r"\s*if \((.*)\) begin", lines[number - 2])
        if not ASSIGNMENT.match(line) or not guard:
            raise CopyError(f"{path}:{number}: quotient_period is read outside a guarded register write")
        reads.append(guard.group(1))
    if not reads:
        raise CopyError(f"{path}: no read of quotient_period found")
    return reads


def schedule_checked(path, lines, ports):
    reads = quotient_reads(path, lines)
    end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    check = ["  // MUTANT PROOF CHECK",
             "  solver_schedule_check u_schedule_check (",
             "    .clk     (clk),",
             "    .rst_n   (rst_n),",
             f"    .load    ({ports['load']}),",
             f"    .iterate ({ports['iterate']}),",
             f"    .read    ({' || '.join(f'({read})' for read in reads)})",
             "  );", ""]
    return "\n".join(lines[:end] + check + lines[end:]) + "\n"


# Instrumented solver and its broken schedule
def schedule_copies(path, lines, ports, out, header):
    (out / "lsq_solver_schedule.sv").write_text(header + schedule_checked(path, lines, ports))

    # Broken schedule: the reciprocal is also taken in the cycle its division is loaded
    bad = [line.replace("(cycle_q == 6'(C_R_DONE))", "(cycle_q == 6'(C_R_DONE) || cycle_q == 6'(C_R_LOAD))")
           if re.fullmatch(r"\s*if \(.*\) begin", line) else line for line in lines]
    if bad == lines:
        raise CopyError(f"{path}: no C_R_DONE read to widen for the broken schedule")
    (out / "lsq_solver_schedule_bad.sv").write_text(header + schedule_checked(path, bad, ports))


def solver_schedule(rtl, out):
    path = rtl / "lsq_solver.sv"
    lines = path.read_text().splitlines()
    text = "\n".join(lines)

    # The divider proof takes the period divider at these sizes
    if not re.search(r"parameter int QUOTIENT_BITS = 4\b", text):
        raise CopyError(f"{path}: QUOTIENT_BITS is no longer 4 by default")
    if not re.search(r"^\s*lsq_solver u_lsq_solver \(", (rtl / "pfp_core.sv").read_text(), re.M):
        raise CopyError(f"{rtl / 'pfp_core.sv'}: lsq_solver is instantiated with parameters")
    parameters, ports = period_instance(path, text)
    sizes = re.sub(r"\s+", "", parameters)
    if sizes != ".QUOTIENT_BITS(QUOTIENT_BITS),.STEPS(DIV_STEPS),.RESULT_W(36)":
        raise CopyError(f"{path}: u_div_period has new parameters: {sizes}")

    schedule_copies(path, lines, ports, out, f"// Instrumented from {path} by tests/mutants/make_copies.py\n")


# COMMAND LINE
def copy_main(description, steps, rtl=None):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--rtl", type=Path, default=rtl, required=rtl is None)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        for step in steps:
            step(args.rtl, args.out)
    except CopyError as error:
        print(f"MUTANT COPY FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(copy_main("Mutated and instrumented RTL copies for the mutant proofs",
                       [read_sequencing, period_divider, solver_schedule], Path("rtl")))
