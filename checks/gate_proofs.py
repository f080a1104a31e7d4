import argparse
import collections
import concurrent.futures
import copy
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

CHECKS = pathlib.Path(__file__).resolve().parent
MODELS = [CHECKS / "gate_models.v", CHECKS / "gate_sram_models.v"]
HOLD = CHECKS / "gate_hold.v"

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}
OTHER_STATE = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2"}
ASYNC_PIN = {"$adff": "ARST", "$adffe": "ARST", "$aldff": "ALOAD", "$aldffe": "ALOAD"}
VARIANTS = ("reset", "noreset")


class CheckError(Exception):
    pass


def number(value):
    if isinstance(value, int):
        return value
    text = value.strip()
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    raise CheckError(f"parameter value {value!r} is not a number")


def binary(value, width=32):
    return format(value, f"0{width}b")


# ELABORATION
# The RTL's clk_gate gives way to the formal model, and the kit cells and SRAM macros to the
# models beside this script.
def elaborate(rtl_list, top, out, threads):
    if not pathlib.Path(rtl_list).is_file():
        raise CheckError(f"no file list {rtl_list}")
    files = [line.strip() for line in pathlib.Path(rtl_list).read_text().splitlines() if line.strip()]
    kept = []
    for name in files:
        if not pathlib.Path(name).is_file():
            raise CheckError(f"{rtl_list} names {name}, which does not exist")
        if not re.search(r"^\s*module\s+clk_gate\b", pathlib.Path(name).read_text(), re.M):
            kept.append(name)
    if len(kept) != len(files) - 1:
        raise CheckError(f"{rtl_list} must define module clk_gate exactly once")
    (out / "rtl.f").write_text("\n".join(kept) + "\n")

    # Registers that feed only SRAM write data, which the SRAM models leave unread, must stay, so
    # every cell is kept through the clean-up that joins each net's aliases into one.
    script = [
        "read_verilog -formal -noblackbox " + " ".join(str(model) for model in MODELS),
        f"read_slang --threads {threads} --ignore-assertions --no-implicit-memories -f {out / 'rtl.f'} --top {top}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "memory_collect",
        "memory_map",
        "setattr -set keep 1 t:* t:$buf %d",
        "opt_clean",
        "setattr -unset keep t:*",
        f"write_json {out / 'design.json'}",
    ]
    (out / "elaborate.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "elaborate.log"), "-s", str(out / "elaborate.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise CheckError(f"elaboration failed, see {out / 'elaborate.log'}")
    return json.loads((out / "design.json").read_text())


# NETLIST
def bit_names(netnames, order):
    names = {}
    for name, net in sorted(netnames.items(), key=order):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
    return names


class Netlist:
    def __init__(self, design, top, ties):
        self.design = design
        self.module = design["modules"][top]
        self.cells = self.module["cells"]
        self.ties = ties
        self.values = {}
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise CheckError(f"cell {name} of type {cell['type']} has no direction for port {port}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers[bit].append((name, port, index))
        self.port_bits = {bit: name for name, port in self.module["ports"].items() for bit in port["bits"]}

        # A register is named where it is declared, the deepest of its names, and a clock by the
        # shallowest
        netnames = self.module["netnames"]
        self.register_names = bit_names(netnames, lambda item: (item[1]["hide_name"], -item[0].count("."), len(item[0])))
        self.net_names = bit_names(netnames, lambda item: (item[1]["hide_name"], len(item[0])))

    def register_name(self, bit):
        return self.register_names.get(bit, f"net {bit}")

    def net_name(self, bit):
        return self.net_names.get(bit, f"net {bit}")

    def pin(self, cell, port, index=0):
        return self.cells[cell]["connections"][port][index]

    def gates(self):
        return sorted(name for name, cell in self.cells.items() if cell["type"] == "clk_gate")

    def clock_of(self, flop):
        cell = self.cells[flop]
        return cell["connections"]["CLK"][0], number(cell["parameters"]["CLK_POLARITY"])

    # Constant value of a bit with the tied ports, or None
    def value(self, bit, depth=0):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        if bit in self.ties:
            return self.ties[bit]
        if bit in self.values:
            return self.values[bit]
        if depth > 200 or bit not in self.driver:
            return None
        self.values[bit] = None
        name, port, index = self.driver[bit]
        kind = self.cells[name]["type"]
        pins = self.cells[name]["connections"]
        value = None
        if kind == "clk_gate":
            value = self.value(pins["clk"][0], depth + 1)
        elif kind in ("$buf", "$pos") and len(pins["A"]) == len(pins["Y"]):
            value = self.value(pins["A"][index], depth + 1)
        elif kind == "$mux":
            select = self.value(pins["S"][0], depth + 1)
            if select is not None:
                value = self.value(pins["B" if select else "A"][index], depth + 1)
        elif kind == "$not" and len(pins["A"]) == len(pins["Y"]):
            operand = self.value(pins["A"][index], depth + 1)
            value = None if operand is None else 1 - operand
        elif kind in ("$and", "$or", "$xor") and len(pins["A"]) == len(pins["B"]) == len(pins["Y"]):
            left = self.value(pins["A"][index], depth + 1)
            right = self.value(pins["B"][index], depth + 1)
            if kind == "$and" and 0 in (left, right):
                value = 0
            elif kind == "$or" and 1 in (left, right):
                value = 1
            elif None not in (left, right):
                value = {"$and": left & right, "$or": left | right, "$xor": left ^ right}[kind]
        elif kind in ("$logic_not", "$reduce_bool", "$reduce_or", "$reduce_and") and index == 0:
            operands = [self.value(bit, depth + 1) for bit in pins["A"]]
            if kind == "$reduce_and":
                value = 0 if 0 in operands else (1 if None not in operands else None)
            else:
                any_one = 1 if 1 in operands else (0 if None not in operands else None)
                value = 1 - any_one if kind == "$logic_not" and any_one is not None else any_one
        elif kind in ("$logic_and", "$logic_or") and index == 0:
            sides = []
            for side in ("A", "B"):
                operands = [self.value(bit, depth + 1) for bit in pins[side]]
                sides.append(1 if 1 in operands else (0 if None not in operands else None))
            if kind == "$logic_and":
                value = 0 if 0 in sides else (1 if None not in sides else None)
            else:
                value = 1 if 1 in sides else (0 if None not in sides else None)
        elif index > 0 and kind.startswith(("$logic_", "$reduce_")):
            value = 0
        self.values[bit] = value
        return value

    # Clock that a bit carries in the ungated design, traced through gates, buffers and clock
    # muxes whose select is tied or whose inputs carry one clock
    def clock_root(self, bit, depth=0):
        constant = self.value(bit)
        if constant is not None:
            return ("const", constant)
        if depth > 200 or bit not in self.driver:
            return ("net", bit)
        name, port, index = self.driver[bit]
        kind = self.cells[name]["type"]
        pins = self.cells[name]["connections"]
        if kind == "clk_gate":
            return self.clock_root(pins["clk"][0], depth + 1)
        if kind in ("$buf", "$pos") and len(pins["A"]) == len(pins["Y"]):
            return self.clock_root(pins["A"][index], depth + 1)
        if kind == "$mux":
            select = self.value(pins["S"][0])
            if select is not None:
                return self.clock_root(pins["B" if select else "A"][index], depth + 1)
            left = self.clock_root(pins["A"][index], depth + 1)
            right = self.clock_root(pins["B"][index], depth + 1)
            return left if left == right else None
        return ("net", bit)

    # Registers reached by a gate's gclk, through clock muxes, buffers and further gates
    def behind(self, gate):
        registers, problems = set(), []
        todo, seen = [self.pin(gate, "gclk")], set()
        while todo:
            bit = todo.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_bits:
                problems.append(f"{self.net_name(bit)} leaves the design at port {self.port_bits[bit]}")
            for name, port, index in self.readers[bit]:
                kind = self.cells[name]["type"]
                if kind in FLOPS and port == "CLK":
                    registers.add(name)
                elif kind == "clk_gate" and port == "clk":
                    todo.append(self.pin(name, "gclk"))
                elif kind == "$mux" and port in ("A", "B") or kind in ("$buf", "$pos"):
                    todo.append(self.pin(name, "Y", index))
                else:
                    problems.append(f"{self.net_name(bit)} reaches port {port} of {kind} {name}")
        return sorted(registers), problems


# GATE TABLE
# Each register bit behind a gate, with its asynchronous reset and that reset's active level
def gate_table(netlist):
    table = []
    for gate in netlist.gates():
        registers, problems = netlist.behind(gate)
        bits, names, labels = [], [], []
        for flop in registers:
            cell = netlist.cells[flop]
            q = cell["connections"]["Q"]
            if flop.startswith("$driver$"):
                name = flop[len("$driver$"):]
            else:
                name = netlist.register_name(q[0])
                name = name.rsplit("[", 1)[0] if len(q) > 1 else name
            names.append(name)
            if cell["type"] in ("$dffsr", "$dffsre"):
                problems.append(f"register {name} has a set and a clear per bit, which the check does not model")
                continue
            if cell["type"] in ASYNC_PIN:
                pin = ASYNC_PIN[cell["type"]]
                reset, active = cell["connections"][pin][0], number(cell["parameters"][f"{pin}_POLARITY"])
            else:
                reset, active = "0", 1
            for index, bit in enumerate(q):
                bits.append((bit, reset, active))
                labels.append(f"{name}[{index}]" if len(q) > 1 else name)
        if not registers:
            problems.append("no register is clocked by its gclk")
        table.append({"gate": gate, "registers": registers, "names": sorted(set(names)), "bits": bits,
                      "labels": labels, "problems": problems, "enable": netlist.pin(gate, "enable"),
                      "scan_en": netlist.pin(gate, "scan_en"), "clk": netlist.pin(gate, "clk")})
    return table


# PROOF DESIGN
# One design per test_mode value and gate clock, in which the gates become pass-throughs and
# test_mode and scan_en are tied. Every register on another clock, on the falling edge or of
# another kind is cut to a free value. Cutting only widens what the design can do, so a proof
# still holds for the real design. Each gate gets one property cell per variant, and a job
# deletes all but its own.
def proof_design(netlist, table, top, reset_port, root):
    module = copy.deepcopy(netlist.module)
    cells = module["cells"]

    substitute = {bit: str(value) for bit, value in netlist.ties.items()}
    for gate in netlist.gates():
        substitute[netlist.pin(gate, "gclk")] = netlist.pin(gate, "clk")
        del cells[gate]

    def resolve(bit):
        while isinstance(bit, int) and bit in substitute:
            bit = substitute[bit]
        return bit

    cut = []
    for name in list(cells):
        cell = cells[name]
        if cell["type"] in FLOPS:
            clock, polarity = netlist.clock_of(name)
            if netlist.clock_root(clock) == root and polarity == 1:
                continue
        elif cell["type"] not in OTHER_STATE:
            continue
        outputs = [port for port, direction in cell["port_directions"].items() if direction == "output"]
        bits = [bit for port in outputs for bit in cell["connections"][port]]
        cut.append(name)
        cells[name] = {"hide_name": 1, "type": "$anyseq", "parameters": {"WIDTH": binary(len(bits))},
                       "attributes": {}, "port_directions": {"Y": "output"}, "connections": {"Y": bits}}

    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                cell["connections"][port] = [resolve(bit) for bit in bits]

    reset_bit = module["ports"][reset_port]["bits"][0]
    for index, entry in enumerate(table):
        if entry["problems"]:
            continue
        width = len(entry["bits"])
        for variant in VARIANTS:
            if variant == "reset":
                resets = [resolve(reset) for _, reset, _ in entry["bits"]]
                active = "".join(str(level) for _, _, level in reversed(entry["bits"]))
            else:
                resets, active = ["0"] * width, "1" * width
            cells[f"hold_{index}_{variant}"] = {
                "hide_name": 0, "type": "gate_hold", "attributes": {},
                "parameters": {"WIDTH": binary(width), "RESET_ON": active},
                "port_directions": {port: "input" for port in ("clk", "rst_n", "enable", "scan_en", "q", "reset")},
                "connections": {"clk": [root[1]], "rst_n": [reset_bit], "enable": [resolve(entry["enable"])],
                                "scan_en": [resolve(entry["scan_en"])], "q": [bit for bit, _, _ in entry["bits"]],
                                "reset": resets},
            }

    design = {"creator": netlist.design.get("creator", ""), "modules": {}}
    for name, other in netlist.design["modules"].items():
        if name != top:
            design["modules"][name] = other
    module["attributes"] = {}
    design["modules"]["gate_job"] = module
    return design, cut


def cut_summary(netlist, cut, root):
    counts = collections.Counter()
    for name in cut:
        if netlist.cells[name]["type"] not in FLOPS:
            counts[netlist.cells[name]["type"]] += 1
            continue
        clock, polarity = netlist.clock_of(name)
        other = netlist.clock_root(clock)
        if other == root:
            counts["falling edge"] += 1
        else:
            counts[netlist.net_name(other[1]) if other and other[0] == "net" else "no single clock"] += 1
    return ", ".join(f"{count} {what}" for what, count in sorted(counts.items())) or "none"


# JOBS
# Every proof is abc pdr, so the installed Yices, which can pass a false property on the 64-bit
# sums, decides nothing. A counterexample of a proof is replayed on z3.
PROOF = {"mode": "prove", "engine": "abc pdr", "options": ["aigsmt z3"]}

# A bounded search finds a deep counterexample in seconds where pdr can take many minutes.
# Without the reset condition most gates fail only after a pulse has gone through, 30 to 40
# cycles from reset, so the search goes first there. With the reset condition it runs only
# after a proof that ended without an answer. Its traces come from the witness alone, since
# their replay on z3 takes minutes. A search that finds nothing proves nothing.
SEARCH = {"mode": "bmc", "engine": "abc bmc3", "options": ["depth 80", "vcd_sim on"]}


# A proof whose shortest counterexample lies hundreds of edges deep gets a further search that
# solves only the frames from a given one on, since the plain search slows with every frame it
# clears. CaDiCaL is used there because MiniSat had not decided the same frame in three times as
# long.
def deep_search(frame):
    return {"mode": "bmc", "engine": f"abc bmc3 -c -S {frame}", "options": [f"depth {frame + 20}", "vcd_sim on"]}


def sby_text(design_file, cell, stage, timeout):
    return "\n".join([
        "[options]",
        f"mode {stage['mode']}",
        *stage["options"],
        f"timeout {timeout}",
        "",
        "[engines]",
        stage["engine"],
        "",
        "[script]",
        f"read_verilog -formal {HOLD}",
        f"read_json {design_file}",
        f"delete gate_job/c:hold_* gate_job/c:{cell} %d",
        "hierarchy -check -top gate_job",
        "proc",
        "flatten",
        "chformal -lower",
        "select -assert-count 1 t:$assert",
        "select -assert-count 1 t:$assume",
        "prep -top gate_job",
        "",
    ])


def run_stage(job, stage, folder, timeout):
    if folder.exists():
        shutil.rmtree(folder)
    folder.parent.mkdir(parents=True, exist_ok=True)
    sby_file = folder.parent / f"{folder.name}.sby"
    sby_file.write_text(sby_text(job["design"], job["cell"], stage, timeout))
    try:
        result = subprocess.run(["sby", "-f", str(sby_file)], capture_output=True, text=True, timeout=timeout + 300)
        log, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        log, code = "sby did not end", None
    (folder.parent / f"{folder.name}.out").write_text(log)

    statuses = [name for name in ("PASS", "FAIL", "UNKNOWN", "ERROR", "TIMEOUT") if (folder / name).exists()]
    engine = f"engine_0 ({stage['engine']}) returned"
    if code == 0 and statuses == ["PASS"] and "DONE (PASS, rc=0)" in log and f"{engine} PASS" in log:
        # A passed job's models take about 2 MB each, and nothing reads them again
        shutil.rmtree(folder / "model", ignore_errors=True)
        return "PASS"
    if code == 2 and statuses == ["FAIL"] and f"{engine} FAIL" in log:
        return "FAIL"
    return statuses[0] if statuses and statuses[0] != "PASS" else "ERROR"


def run_job(job, timeout, search_first):
    start = time.monotonic()
    search = [(SEARCH, job["folder"].with_name(job["folder"].name + "_search"))]
    if job["deep"] is not None:
        search.append((deep_search(job["deep"]), job["folder"].with_name(job["folder"].name + "_deep")))
    proof = (PROOF, job["folder"])
    outcome = None
    for stage, folder in search + [proof] if search_first else [proof] + search:
        verdict = run_stage(job, stage, folder, timeout)
        if verdict == "FAIL" or stage is PROOF:
            outcome = (verdict, folder, stage)
        if verdict == "FAIL" or (stage is PROOF and verdict == "PASS"):
            break
    verdict, folder, stage = outcome
    return {"verdict": verdict, "seconds": time.monotonic() - start, "folder": folder, "engine": stage["engine"]}


# Register bits that moved across the counterexample's last edge
def moved_bits(job, folder):
    trace = folder / "engine_0" / "trace.vcd"
    if not trace.exists():
        return []
    wanted = {"q", "q_past", "idle", "idle_past"}
    codes, values, scope = {}, {}, []
    for line in trace.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and words[4] in wanted and ".".join(scope + [words[4]]).endswith(f"{job['cell']}.{words[4]}"):
            codes[words[3]] = words[4]
        elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
            values[codes[words[1]]] = words[0][1:]
        elif words[0][0] in "01" and words[0][1:] in codes:
            values[codes[words[0][1:]]] = words[0][0]
    if set(values) != wanted:
        return []
    value = {key: int(text.replace("x", "0"), 2) for key, text in values.items()}
    moved = (value["q"] ^ value["q_past"]) & value["idle"] & value["idle_past"]
    labels = job["entry"]["labels"]
    return [labels[index] for index in range(len(labels)) if moved >> index & 1]


def read_expected(path):
    expected = set()
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or words[1] not in ("0", "1"):
            raise CheckError(f"{path}: '{line}' is not 'gate test_mode'")
        expected.add((words[0], int(words[1])))
    return expected


def folder_name(gate):
    return re.sub(r"[^A-Za-z0-9_.]", "_", gate)


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-f", required=True, help="file list of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="pfp_chip")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--reset", default="rst_n", help="active-low reset port")
    parser.add_argument("--variant", choices=VARIANTS, default="reset")
    parser.add_argument("--expect-fails", help="file of 'gate test_mode' lines that must fail, all others pass")
    parser.add_argument("--expect-fail-gate", help="the run must fail on this gate and on no other")
    parser.add_argument("--gate", help="prove this gate alone")
    parser.add_argument("--deep-search", action="append", default=[], metavar="GATE:TEST_MODE:FRAME",
                        help="also search this proof for a counterexample from FRAME on")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=180)
    args = parser.parse_args()

    start = time.monotonic()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line=""):
        print(line, flush=True)
        report.append(line)

    for tool in ("sby", "yosys", "yosys-abc", "yosys-smtbmc", "z3"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    design = elaborate(args.rtl_f, args.top, out, args.threads)
    top = design["modules"][args.top]
    for port in (args.test_mode, args.scan_en, args.reset):
        if port not in top["ports"] or len(top["ports"][port]["bits"]) != 1:
            raise CheckError(f"{args.top} has no one-bit port {port}")
    ties = {top["ports"][args.scan_en]["bits"][0]: 0}

    deep = {}
    for text in args.deep_search:
        match = re.fullmatch(r"([^:\s]+):([01]):(\d+)", text)
        if match is None:
            raise CheckError(f"--deep-search {text} is not GATE:TEST_MODE:FRAME")
        deep[(match[1], int(match[2]))] = int(match[3])

    # PROOF DESIGNS AND JOBS
    jobs, tables, netlists, cuts = [], {}, {}, []
    for test_mode in (0, 1):
        netlist = Netlist(design, args.top, {**ties, top["ports"][args.test_mode]["bits"][0]: test_mode})
        table = gate_table(netlist)
        if not table:
            raise CheckError(f"{args.top} holds no clk_gate instance")
        if args.gate is not None:
            table = [entry for entry in table if entry["gate"] == args.gate]
            if not table:
                raise CheckError(f"{args.top} has no clk_gate instance {args.gate}")
        netlists[test_mode], tables[test_mode] = netlist, table

        domains = collections.defaultdict(list)
        for index, entry in enumerate(table):
            root = netlist.clock_root(entry["clk"])
            if root is None or root[0] != "net":
                entry["problems"].append(f"its clk has no single clock at test_mode {test_mode}")
                continue
            for flop in entry["registers"]:
                clock, polarity = netlist.clock_of(flop)
                if netlist.clock_root(clock) != root or polarity != 1:
                    entry["problems"].append(f"register {flop} is not on the rising edge of "
                                             f"{netlist.net_name(root[1])} at test_mode {test_mode}")
            domains[root].append(index)

        for root, members in domains.items():
            proof, cut = proof_design(netlist, table, args.top, args.reset, root)
            clock = netlist.net_name(root[1])
            cuts.append(f"test_mode {test_mode}, clock {clock}: {len(cut)} registers cut to free values, "
                        f"{cut_summary(netlist, cut, root)}")
            design_file = out / f"test_mode_{test_mode}_{folder_name(clock)}.json"
            design_file.write_text(json.dumps(proof))
            for index in members:
                entry = table[index]
                if not entry["problems"]:
                    jobs.append({"gate": entry["gate"], "test_mode": test_mode, "entry": entry,
                                 "design": design_file.resolve(), "cell": f"hold_{index}_{args.variant}",
                                 "deep": deep.pop((entry["gate"], test_mode), None),
                                 "folder": out / args.variant / f"{folder_name(entry['gate'])}_tm{test_mode}"})

    for gate, test_mode in sorted(deep):
        if args.gate in (None, gate):
            raise CheckError(f"--deep-search names {gate} test_mode {test_mode}, which has no proof")

    say(f"CLOCK GATE PROOFS, {args.variant} variant: the registers behind each gate hold across every "
        f"clk edge with the gate closed, in the ungated design")
    say(f"RTL {args.rtl_f}, top {args.top}, scan_en 0, start from reset, asynchronous resets "
        + ("inactive on both sides of the edge" if args.variant == "reset" else "free"))
    say()
    for entry in tables[0]:
        say(f"{entry['gate']}: enable {netlists[0].net_name(entry['enable'])}, {len(entry['bits'])} register bits, "
            f"{' '.join(entry['names'])}")
    say()
    for line in cuts:
        say(line)
    say()

    # PROOFS
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_job, job, args.timeout, args.variant == "noreset"): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            job, result = futures[future], future.result()
            results[(job["gate"], job["test_mode"])] = result
            print(f"  {result['verdict']:7} {job['gate']} test_mode {job['test_mode']} ({result['seconds']:.1f} s)",
                  flush=True)
            if result["verdict"] == "FAIL":
                result["moved"] = moved_bits(job, result["folder"])

    failed, unsure = set(), []
    for test_mode in (0, 1):
        for entry in tables[test_mode]:
            key = (entry["gate"], test_mode)
            if entry["problems"]:
                for problem in entry["problems"]:
                    say(f"ERROR   {entry['gate']} test_mode {test_mode}: {problem}")
                unsure.append(key)
                continue
            result = results[key]
            line = f"{result['verdict']:7} {entry['gate']} test_mode {test_mode} ({result['seconds']:.1f} s, {result['engine']})"
            tied = netlists[test_mode].value(entry["enable"])
            if tied is not None:
                line += f", enable tied to {tied}"
            if result["verdict"] == "FAIL":
                failed.add(key)
                moved = result["moved"] or ["(see the trace)"]
                line += f": with the gate closed, {', '.join(moved[:8])}{' ...' if len(moved) > 8 else ''} changed; " \
                        f"trace {result['folder'] / 'engine_0' / 'trace.vcd'}"
            elif result["verdict"] != "PASS":
                unsure.append(key)
                line += f": no complete proof, see {result['folder']}"
            say(line)
    say()

    # VERDICT
    proofs = sum(len(table) for table in tables.values())
    minutes = (time.monotonic() - start) / 60
    passed = False
    if unsure:
        say(f"GATE PROOFS FAIL: {len(unsure)} of {proofs} proofs ended without an answer")
    elif args.expect_fails is not None:
        expected = {key for key in read_expected(args.expect_fails) if args.gate in (None, key[0])}
        for gate, test_mode in sorted(failed - expected):
            say(f"unexpected failure: {gate} test_mode {test_mode}")
        for gate, test_mode in sorted(expected - failed):
            say(f"expected to fail but did not: {gate} test_mode {test_mode}")
        passed = failed == expected
        say(f"GATE PROOFS {'PASS' if passed else 'FAIL'}: {len(failed)} failures against {len(expected)} expected, "
            f"{proofs - len(failed)} of {proofs} proofs holding, in {minutes:.1f} minutes")
    elif args.expect_fail_gate is not None:
        failed_gates = {gate for gate, _ in failed}
        passed = failed_gates == {args.expect_fail_gate}
        say(f"GATE PROOFS {'FAIL as it must' if passed else 'BAD INPUT NOT CAUGHT'}: failing gates "
            f"{', '.join(sorted(failed_gates)) or 'none'}, expected {args.expect_fail_gate} alone")
    else:
        passed = not failed
        say(f"GATE PROOFS {'PASS' if passed else 'FAIL'}: {proofs - len(failed)} of {proofs} proofs complete and "
            f"holding, {len(tables[0])} {'gate' if len(tables[0]) == 1 else 'gates'} at test_mode 0 and 1, "
            f"in {minutes:.1f} minutes")
    (out / f"{args.variant}.txt").write_text("\n".join(report) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"GATE PROOFS FAIL: {error}", file=sys.stderr)
        sys.exit(1)
