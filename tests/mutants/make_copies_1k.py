#!/usr/bin/env python3
import re
import shutil
import sys

from make_copies import (ASSIGNMENT, CopyError, block_end, copy_main, expect_line, iterate_stuck, period_instance,
                         schedule_copies)

# Lines named by the sign-off mutant report of the derivative
GATE_CELL_LINE = 10
BIST_ENABLE_LINE = 333
ITERATE_LINE = 114

# Sizes of u_div_period that the divider miters are written for
DIVIDER_SIZES = {"STEPS": 36, "DIVISOR_BITS": 37, "RESULT_W": 36}

INTEGER_EXPRESSION = re.compile(r"[\w\s()+\-*/]+")


def generated(path, text):
    return f"// Generated from {path} by tests/mutants/make_copies_1k.py\n" + text


def replace_once(path, text, old, new):
    if text.count(old) != 1:
        raise CopyError(f"{path}: expected '{old.strip()}' once, found it {text.count(old)} times")
    return text.replace(old, new)


def connections(path, text, instance):
    match = re.search(rf"^\s*\w+\s+{instance} \((.*?)\);", text, re.S | re.M)
    if not match:
        raise CopyError(f"{path}: no instance {instance}")
    return dict(re.findall(r"\.(\w+)\s*\((.*?)\),?\s*$", match.group(1), re.M))


def evaluate(path, expression, values):
    unknown = set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - set(values)
    if unknown or not INTEGER_EXPRESSION.fullmatch(expression):
        raise CopyError(f"{path}: can not evaluate '{expression}'")
    numbers = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: str(values[match.group(0)]), expression)
    return eval(numbers.replace("/", "//"))


def core_depth(rtl):
    chip = (rtl / "pfp_chip.sv").read_text()
    if not re.search(r"^\s*pfp_core u_core \(", chip, re.M):
        raise CopyError(f"{rtl / 'pfp_chip.sv'}: pfp_core is instantiated with parameters")
    match = re.search(r"^\s*parameter int DEPTH_BITS = (\d+)", (rtl / "pfp_core.sv").read_text(), re.M)
    if not match:
        raise CopyError(f"{rtl / 'pfp_core.sv'}: no DEPTH_BITS parameter")
    return int(match.group(1))


def passes_depth(rtl, module, instance):
    core = (rtl / "pfp_core.sv").read_text()
    if not re.search(rf"^\s*{module} #\(\s*\.DEPTH_BITS \(DEPTH_BITS\)\s*\) {instance} \(", core, re.M):
        raise CopyError(f"{rtl / 'pfp_core.sv'}: {instance} no longer takes the core's DEPTH_BITS alone")


# RING READ GATE
def ring_read_gate(rtl, out):
    gate = rtl / "clk_gate.sv"
    lines = gate.read_text().splitlines()
    expect_line(gate, lines, GATE_CELL_LINE, "sg13g2_slgcp_1 u_icg (")
    if connections(gate, gate.read_text(), "u_icg").get("SCE") != "scan_en":
        raise CopyError(f"{gate}: the cell's SCE pin no longer takes scan_en")
    shutil.copy(gate, out / "clk_gate.sv")

    core = rtl / "pfp_core.sv"
    if re.findall(r"^\s*sram_sp_1024x64\s+(\w+)\s*\(", core.read_text(), re.M) != ["u_ring"]:
        raise CopyError(f"{core}: sram_sp_1024x64 is no longer the ring alone")

    path = rtl / "sram_sp_1024x64.sv"
    text = path.read_text()
    if re.findall(r"^\s*output\s+logic\s*(\[\d+:\d+\])?\s*(\w+)", text, re.M) != [("[63:0]", "dout_q")]:
        raise CopyError(f"{path}: the wrapper's outputs are no longer dout_q[63:0] alone")
    gate_pins = connections(path, text, "u_read_gate")
    if gate_pins.get("scan_en") != "scan_en" or gate_pins.get("enable") != "read_q":
        raise CopyError(f"{path}: u_read_gate no longer takes read_q and scan_en")

    # The gated clock must reach the read register and nothing else
    lines = text.splitlines()
    users = [index for index, line in enumerate(lines) if re.search(rf"\b{gate_pins['gclk']}\b", line)]
    clocked = [index for index in users if lines[index].strip() == f"always_ff @(posedge {gate_pins['gclk']}) begin"]
    if len(users) != 3 or len(clocked) != 1:
        raise CopyError(f"{path}: {gate_pins['gclk']} is used outside the gate and the read register")
    written = {match.group(1) for match in map(ASSIGNMENT.match, lines[clocked[0]:block_end(lines, clocked[0]) + 1])
               if match}
    if written != {"dout_q"}:
        raise CopyError(f"{path}: the read register block writes {sorted(written)}")

    # Both copies read the same free data through the macro stand-in
    text = replace_once(path, text, "module sram_sp_1024x64 (\n",
                        "module sram_sp_1024x64 (\n  input  logic [63:0] read_data,\n")
    text = replace_once(path, text, "RM_IHPSG13_1P_1024x64_c2_bm_bist u_mem (\n",
                        "RM_IHPSG13_1P_1024x64_c2_bm_bist u_mem (\n    .READ_DATA   (read_data),\n")

    def variant(pin, value):
        gate_text = re.search(r"clk_gate u_read_gate \(.*?\);", text, re.S).group(0)
        changed = re.sub(rf"(\.{pin}\s*\(){gate_pins[pin]}\)", rf"\g<1>{value})", gate_text)
        mutant = text.replace(gate_text, changed).replace("module sram_sp_1024x64 (", "module sram_sp_1024x64_mutant (")
        return generated(path, mutant)

    (out / "ring.sv").write_text(generated(path, text))
    (out / "ring_mutant.sv").write_text(variant("scan_en", "!scan_en"))
    (out / "ring_bad.sv").write_text(variant("enable", "!read_q"))


# BIST ENABLE RESET
def never_reset(path, lines, first, register, module):
    header = re.fullmatch(r"\s*always_ff @\(posedge (\w+) or negedge \w+\) begin", lines[first])
    if not header:
        raise CopyError(f"{path}:{first + 1}: expected a register block with an asynchronous reset")
    last = block_end(lines, first)
    writes = [index for index in range(first, last + 1) if re.match(rf"^\s*{register}\s*<=", lines[index])]
    if len(writes) != 2 or not all(lines[index].endswith(";") for index in writes) \
            or len({len(lines[index]) - len(lines[index].lstrip()) for index in writes}) != 1:
        raise CopyError(f"{path}:{first + 1}: expected one reset and one plain load of {register}")

    # As at the register's reset pin: it loads on every edge of its clock, in reset too
    mutant = [line for index, line in enumerate(lines) if index not in writes]
    mutant[first:first] = [f"  always_ff @(posedge {header.group(1)}) begin",
                           f"    {lines[writes[1]].strip()}",
                           "  end",
                           ""]
    mutant[1] = re.sub(r"^module \w+", f"module {module}", mutant[1])
    return generated(path, "\n".join(mutant) + "\n")


def observed_wrapper(path, text, module, depth):
    start = text.index("module mbist #(")
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", text[start:text.index(");", start)], re.M)

    def width(range_text):
        if not range_text:
            return 1
        high, low = range_text[1:-1].split(":")
        return evaluate(path, high, {"DEPTH_BITS": depth}) - evaluate(path, low, {"DEPTH_BITS": depth}) + 1

    inputs = [(range_text, name) for direction, range_text, name in ports if direction == "input"]
    outputs = [(range_text, name) for direction, range_text, name in ports if direction == "output"]
    observed = sum(width(range_text) for range_text, _ in outputs)
    lines = [f"module {module}_observed ("]
    lines += [f"  input  logic {range_text:7} {name}," for range_text, name in inputs]
    lines += [f"  output logic [{observed - 1}:0] observed", ");", f"  localparam int DEPTH_BITS = {depth};", ""]
    lines += [f"  logic {range_text:22} {name};" for range_text, name in outputs]
    lines += ["", f"  {module} #(.DEPTH_BITS(DEPTH_BITS)) u_unit (.*);", ""]
    lines += [f"  assign observed = {{{', '.join(name for _, name in outputs)}}};", "endmodule"]
    return generated(path, "\n".join(lines) + "\n")


def bist_enable_reset(rtl, out):
    depth = core_depth(rtl)
    passes_depth(rtl, "mbist", "u_mbist")
    path = rtl / "mbist.sv"
    text = path.read_text()
    lines = text.splitlines()
    expect_line(path, lines, 2, "module mbist #(")
    expect_line(path, lines, BIST_ENABLE_LINE, "always_ff @(posedge bist_clk or negedge bist_rst_n) begin")
    shutil.copy(path, out / "mbist.sv")
    (out / "mbist_mutant.sv").write_text(never_reset(path, lines, BIST_ENABLE_LINE - 1, "seq_bist_en_q", "mbist_mutant"))

    # Broken variant: the second stage of the BIST's reset synchronizer loses its reset, so the
    # sequencer takes one more clk edge after rst_n falls
    synchronizer = rtl / "rst_sync.sv"
    sync_lines = synchronizer.read_text().splitlines()
    expect_line(synchronizer, sync_lines, 2, "module rst_sync (")
    shutil.copy(synchronizer, out / "rst_sync.sv")
    first = [index for index, line in enumerate(sync_lines) if line.strip().startswith("always_ff")]
    if len(first) != 1:
        raise CopyError(f"{synchronizer}: expected one register block")
    (out / "rst_sync_bad.sv").write_text(never_reset(synchronizer, sync_lines, first[0], "stage2_q", "rst_sync_mutant"))
    bad = re.sub(r"^module \w+", "module mbist_mutant", text, count=1, flags=re.M)
    bad = replace_once(path, bad, "  rst_sync u_rst_sync (\n", "  rst_sync_mutant u_rst_sync (\n")
    (out / "mbist_bad.sv").write_text(generated(path, bad))

    (out / "mbist_observed.sv").write_text(observed_wrapper(path, text, "mbist", depth))
    (out / "mbist_mutant_observed.sv").write_text(observed_wrapper(path, text, "mbist_mutant", depth))


# PERIOD DIVIDER
def divider_sizes(rtl):
    depth = core_depth(rtl)
    passes_depth(rtl, "lsq_solver", "u_lsq_solver")
    path = rtl / "lsq_solver.sv"
    text = path.read_text()
    values = {"DEPTH_BITS": depth}
    match = re.search(r"^\s*parameter int QUOTIENT_BITS = (\d+)", text, re.M)
    if not match:
        raise CopyError(f"{path}: no QUOTIENT_BITS parameter")
    values["QUOTIENT_BITS"] = int(match.group(1))
    for name, expression in re.findall(r"^\s*localparam int (\w+)\s*=\s*([^;]*);", text, re.M):
        try:
            values[name] = evaluate(path, expression, values)
        except CopyError:
            continue

    parameters, _ = period_instance(path, text)
    sizes = dict(re.findall(r"\.(\w+)\s*\((\w+)\)", parameters))
    if sizes.get("QUOTIENT_BITS") != "QUOTIENT_BITS" or values["QUOTIENT_BITS"] != 4:
        raise CopyError(f"{path}: u_div_period no longer takes four quotient bits a step")
    found = {name: int(sizes[name]) if sizes.get(name, "").isdigit() else values.get(sizes.get(name))
             for name in DIVIDER_SIZES}
    if found != DIVIDER_SIZES:
        raise CopyError(f"{path}: u_div_period has the sizes {found}, the miters are written for {DIVIDER_SIZES}")
    return text


def period_divider(rtl, out):
    divider_sizes(rtl)
    path = rtl / "div_radix.sv"
    lines = path.read_text().splitlines()
    mutant = iterate_stuck(path, lines, ITERATE_LINE, 1)
    bad = iterate_stuck(path, lines, ITERATE_LINE, 0)
    shutil.copy(path, out / "div_radix.sv")
    (out / "div_radix_mutant.sv").write_text(generated(path, mutant))
    (out / "div_radix_bad.sv").write_text(generated(path, bad))


# SOLVER SCHEDULE
def solver_schedule(rtl, out):
    path = rtl / "lsq_solver.sv"
    text = divider_sizes(rtl)
    _, ports = period_instance(path, text)
    schedule_copies(path, text.splitlines(), ports, out, generated(path, ""))


if __name__ == "__main__":
    sys.exit(copy_main("Mutated and instrumented copies of the derivative's RTL for its mutant proofs",
                       [ring_read_gate, bist_enable_reset, period_divider, solver_schedule]))
