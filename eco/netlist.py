"""Reading of flat gate-level Verilog, as synthesis and the layout tool write it."""
import re

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}
OUTPUTS = {"Q", "X", "Y", "L_HI", "L_LO", "p2c", "Q_N", "A_DOUT", "B_DOUT", "DOUT"}

# Numbered gate names belong to one synthesis run and never pair across netlists.
GENERATED = re.compile(r"_\d+_$")


def unescape(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*|1'b[01]|[A-Za-z_][\w$]*\[\d+\]", name):
        return name
    return "\\" + name + " "


def is_output(pin):
    return pin in OUTPUTS or pin.endswith("DOUT")


class Netlist:
    """The first module of a file: its cells, the driver of each net, and its ports."""

    def __init__(self, path):
        self.text = open(path).read()
        self.top = self.text.index("module ")
        self.end = self.text.index("endmodule", self.top)
        self.cells = {}
        for match in STATEMENT.finditer(self.text, self.top, self.end):
            master, name = match.group(1), unescape(match.group(2))
            if master in KEYWORDS:
                continue
            pins = {pin: unescape(net) for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = {"master": master, "pins": pins, "span": (match.start(), match.end())}
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if is_output(pin):
                    self.drivers[net] = (name, pin)
        self.ports = set()
        body = self.text[self.top:self.end]
        for kind in ("input", "output", "inout"):
            for match in re.finditer(r"^\s*%s\s+(\[[^\]]*\]\s*)?([^;]+);" % kind, body, re.M):
                self.ports.update(unescape(port) for port in match.group(2).split(","))

    def is_port(self, net):
        return net in self.ports or re.sub(r"\[\d+\]$", "", net) in self.ports

    def rewrite(self, edits, wires, cells):
        """The text with statement spans replaced, wires declared after the header and cells appended."""
        pieces = [self.text[:self.top]]
        last = self.top
        for start, stop, statement in sorted(edits):
            pieces.append(self.text[last:start])
            pieces.append(statement)
            last = stop
        pieces.append(self.text[last:self.end])
        module = "".join(pieces)
        header_end = module.index(";", self.top) + 1
        declarations = "".join(f"\n wire {escape(net)};" for net in wires)
        return module[:header_end] + declarations + module[header_end:] + "\n".join(cells) + "\n" + self.text[self.end:]
