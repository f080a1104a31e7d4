import argparse
import csv
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_units import DEFAULT_LIBERTY, read_liberty, read_netlist, unit_of_name

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCOPE = "pfp_tb.dut"
CLOCK = "pfp_tb.dut.u_core.clk"
CELL_MODELS = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v",
]
PERIOD_SLACK = 0.02   # cycles counted against the window over the period, as a share
AGREEMENT_PCT = 0.1   # mean share against the power run's flop activity, in points


def fail(message):
    print(f"LOAD SHARE FAIL: {message}")
    sys.exit(1)


def registers(netlist, liberty_paths):
    library = read_liberty(liberty_paths)
    _, instances, _ = read_netlist(netlist)
    by_unit = defaultdict(list)
    for name, (cell, _) in instances.items():
        if cell not in library:
            fail(f"no Liberty for {cell}")
        if not library[cell]["sequential"] or library[cell]["gate"]:
            continue
        unit = unit_of_name(name)
        if unit is None:
            continue
        # Synthesis names a register after the RTL bit, with a suffix for its kind of flop.
        signal = name.split("$")[0]
        if not re.fullmatch(r"[\w.]+(\[\d+\][\w.]*)*", signal):
            fail(f"register {name} does not name an RTL bit")
        by_unit[unit].append(signal)
    if not by_unit:
        fail(f"{netlist} has no register under the core")
    return {unit: sorted(bits) for unit, bits in sorted(by_unit.items())}


def write_probe(path, units, counts_path, from_ns, to_ns):
    names = list(units)
    # Synthesis numbers the bits of a packed array as one vector from 0, so each register is read
    # through a flat copy of its RTL signal rather than by a hierarchical bit select.
    signals = {}
    for bits in units.values():
        for bit in bits:
            base, index = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", bit).groups()
            signals[base] = max(signals.get(base, 0), int(index or 0))
    number_of = {base: number for number, base in enumerate(sorted(signals))}
    lines = ["`timescale 1ns / 1ps", "", "module load_share_probe;", "  integer file;"]
    for base, number in number_of.items():
        lines.append(f"  wire [{signals[base]}:0] signal_{number} = {SCOPE}.{base};")
    lines.append("")

    def select(bit):
        base, index = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", bit).groups()
        return f"signal_{number_of[base]}[{index or 0}]"

    for number, unit in enumerate(names):
        lines.append(f"  wire [{len(units[unit]) - 1}:0] now_{number} = {{{', '.join(select(bit) for bit in units[unit])}}};")
        lines.append(f"  logic [{len(units[unit]) - 1}:0] was_{number};")
    lines += ["", "  initial begin", f'    file = $fopen("{counts_path}", "w");',
              f'    $fwrite(file, "time_ns {" ".join(name.replace(" ", "_") for name in names)}\\n");', "  end", ""]
    # The design's registers take their new value later in the same time step, so a sample on the
    # clock edge holds the values of the cycle that ends.
    lines.append(f"  always @(posedge {CLOCK}) begin")
    lines.append(f"    if ($realtime > {from_ns} && $realtime <= {to_ns})")
    fields = " ".join(["%0.3f"] + ["%0d"] * len(names))
    changes = ", ".join(f"$countones(now_{number} ^ was_{number})" for number in range(len(names)))
    lines.append(f'      $fwrite(file, "{fields}\\n", $realtime, {changes});')
    for number in range(len(names)):
        lines.append(f"    was_{number} <= now_{number};")
    lines += ["  end", "", "  final $fclose(file);", "endmodule", "",
              "bind pfp_tb load_share_probe u_load_share_probe();", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def simulate(out, rtl_list, root, bench, probe, plusargs):
    files = []
    for pattern in CELL_MODELS:
        matched = glob.glob(os.path.expandvars(pattern))
        if not matched:
            fail(f"no cell model at {pattern}")
        files += matched
    models = sorted(glob.glob(os.path.join(os.path.dirname(bench), "models", "RM_IHPSG13_*.v")))
    if not models:
        fail(f"no SRAM models beside {bench}")
    with open(rtl_list) as handle:
        sources = [os.path.join(root, line.strip()) for line in handle if line.strip()]
    for source in sources:
        if not os.path.exists(source):
            fail(f"{rtl_list} names {source}, which does not exist")
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files + models + sources + [bench, probe]) + "\n")
    log = os.path.join(out, "sim.log")
    rule = f"load-share-sim:\n\t$(call sim_run,{file_list},pfp_tb,{plusargs},{log})\n"
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "load-share-sim"],
                            input=rule, text=True, cwd=REPO, capture_output=True)
    text = open(log).read() if os.path.exists(log) else ""
    if result.returncode != 0:
        fail(f"the simulation ended with an error; see {log}\n{result.stderr[-2000:]}")
    if "BENCH PASS" not in text:
        fail(f"the bench did not pass; see {log}")
    return log


def compare_activity(path, units, rows, window_ns, cycles):
    # The power run counts each flop's Q toggles on the final netlist over the same window.
    toggles = defaultdict(float)
    flops = defaultdict(int)
    wanted = {bit: unit for unit, bits in units.items() for bit in bits}
    with open(path) as handle:
        for line in handle:
            found = re.match(r'set "::so::activity\((\S+)\.Q\)" \{(\S+) \S+\}', line)
            bit = found[1].replace("\\", "").split("$")[0] if found else None
            if bit in wanted:
                toggles[wanted[bit]] += float(found[2]) * window_ns * 1e-9
                flops[wanted[bit]] += 1
    if not flops:
        fail(f"{path} holds no activity of a register's output")
    worst = 0.0
    for unit, size, _, mean, _ in rows:
        if unit not in units:
            continue
        if flops[unit] != size:
            fail(f"{path} has activity for {flops[unit]} of the {size} registers of {unit}")
        theirs = 100 * toggles[unit] / (size * cycles)
        worst = max(worst, abs(theirs - mean))
        print(f"ACTIVITY {unit}: {mean:.2f}% here, {theirs:.2f}% in the power run")
    if worst > AGREEMENT_PCT:
        fail(f"the mean shares differ from the power run's activity by up to {worst:.2f} points")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the final netlist, whose registers are counted")
    parser.add_argument("--rtl-list", help="file list of the RTL, one path a line")
    parser.add_argument("--root", default=".", help="where the list's relative paths start")
    parser.add_argument("--bench", help="the testbench (default: tb/pfp_tb.sv beside the RTL list)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--from-ns", type=float, default=30000.0)
    parser.add_argument("--to-ns", type=float, default=55000.0)
    parser.add_argument("--period-ns", type=float, default=8.333)
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--counts", help="use the counts of an earlier run instead of simulating")
    parser.add_argument("--activity", help="a power run's activity script, whose flop outputs the mean shares must meet")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--title", default="Register load by unit")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    liberty_paths = []
    for pattern in args.liberty or DEFAULT_LIBERTY:
        matched = sorted(glob.glob(os.path.expandvars(pattern)))
        if not matched:
            fail(f"no Liberty file matches {pattern}")
        liberty_paths += matched
    units = registers(args.netlist, liberty_paths)

    counts_path = args.counts or os.path.join(out, "counts.txt")
    if not args.counts:
        if not args.rtl_list:
            fail("give --rtl-list to simulate, or --counts of an earlier run")
        bench = args.bench or os.path.join(os.path.dirname(os.path.abspath(args.rtl_list)), "tb", "pfp_tb.sv")
        if not os.path.exists(bench):
            fail(f"no testbench at {bench}")
        probe = os.path.join(out, "load_share_probe.sv")
        write_probe(probe, units, counts_path, args.from_ns, args.to_ns)
        if os.path.exists(counts_path):
            os.remove(counts_path)
        plusargs = f"{args.plusargs} +period_ns={args.period_ns}"
        simulate(out, args.rtl_list, os.path.abspath(args.root), bench, probe, plusargs)

    # Per-cycle counts
    if not os.path.exists(counts_path):
        fail(f"the run wrote no counts at {counts_path}")
    lines = open(counts_path).read().splitlines()
    if not lines or lines[0].split()[1:] != [unit.replace(" ", "_") for unit in units]:
        fail(f"{counts_path} does not count the netlist's units")
    cycles = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(units) + 1 or not all(field.isdigit() for field in fields[1:]):
            fail(f"{counts_path} line {number} is not a row of counts: {line[:80]}")
        cycles.append([int(field) for field in fields[1:]])
    expected = (args.to_ns - args.from_ns) / args.period_ns
    if abs(len(cycles) - expected) > PERIOD_SLACK * expected:
        fail(f"{len(cycles)} clk cycles counted in the window, against {expected:.0f} expected")

    # Shares
    rows = []
    sizes = [len(bits) for bits in units.values()]
    for column, unit in enumerate(units):
        active = sum(1 for counts in cycles if counts[column])
        mean = sum(counts[column] for counts in cycles) / (len(cycles) * sizes[column])
        peak = max(counts[column] for counts in cycles)
        rows.append([unit, sizes[column], 100 * active / len(cycles), 100 * mean, peak])
    total_bits = sum(sizes)
    any_active = sum(1 for counts in cycles if any(counts))
    all_mean = sum(sum(counts) for counts in cycles) / (len(cycles) * total_bits)
    rows.sort(key=lambda row: -row[2])
    rows.append(["all core registers", total_bits, 100 * any_active / len(cycles), 100 * all_mean,
                 max(sum(counts) for counts in cycles)])

    if args.activity:
        compare_activity(args.activity, units, rows, args.to_ns - args.from_ns, len(cycles))

    header = ["unit", "registers", "active_cycles_pct", "mean_toggling_pct", "peak_changed"]
    records = [[row[0], str(row[1]), f"{row[2]:.1f}", f"{row[3]:.2f}", str(row[4])] for row in rows]
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(records)
    titles = ["unit", "registers", "cycles with a change %", "registers changing %", "most in a cycle"]
    widths = [max(len(titles[column]), *(len(record[column]) for record in records)) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    text = [args.title, "=" * len(args.title), "",
            f"The {len(cycles)} rising edges of clk from {args.from_ns:.0f} to {args.to_ns:.0f} ns of the run "
            f"{args.plusargs}, on the RTL. A unit's registers are the flops of the final netlist named under it. "
            "A cycle counts as active for a unit when at least one of its registers holds a new value at its end, "
            "and the mean share is that of its registers which change, over all cycles.", "",
            rule, line(titles), rule]
    text += [line(record) for record in records]
    text += [rule, ""]
    output = "\n".join(text)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(output)
    print(output)


if __name__ == "__main__":
    main()
