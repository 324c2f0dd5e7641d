"""Reading the flow's gate-level netlists and the cell LEF, for the check scripts."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []
        self.assigns = []
        self.ports = {}
        self.ranges = {}

    def bits(self, expression):
        """The single-bit nets of a connection, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            found = []
            for part in split_concatenation(expression[1:-1]):
                found += self.bits(part)
            return found
        constant = re.match(r"^(\d+)'b([01xz]+)$", expression)
        if constant:
            return [f"1'b{digit}" for digit in constant.group(2).zfill(int(constant.group(1)))]
        part = re.match(r"^([^\s\[]+)\s*\[(\d+):(\d+)\]$", expression)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{part.group(1)}[{index}]" for index in range(high, low + step, step)]
        if expression in self.ranges:
            high, low = self.ranges[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]


def read_modules(path):
    """Modules of a structural netlist: each instance as (master, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        for statement in split_statements(match.group(2)):
            words = statement.split(None, 1)
            if not words or words[0] in KEYWORDS:
                if words and words[0] == "assign":
                    module.assigns.append(statement)
                declared = re.match(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+?)\s*$", statement, re.S)
                if declared:
                    kind, high, low, names = declared.groups()
                    for name in names.split(","):
                        name = name.strip()
                        if kind != "wire":
                            module.ports[name] = kind
                        if high is not None:
                            module.ranges[name] = (int(high), int(low))
                continue
            found = INSTANCE.match(statement)
            if not found:
                continue
            pins = {pin: net for pin, net in CONNECTION.findall(found.group(3))}
            module.instances.append((found.group(1), found.group(2).strip(), pins))
        modules[module.name] = module
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def split_statements(body):
    """Splits on semicolons outside escaped names, which end at white space."""
    statements = []
    start = 0
    index = 0
    length = len(body)
    while index < length:
        character = body[index]
        if character == "\\":
            while index < length and not body[index].isspace():
                index += 1
            continue
        if character == ";":
            statements.append(body[start:index])
            start = index + 1
        index += 1
    return statements


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
        index += 1
    if current.strip():
        parts.append(current.strip())
    return parts


def read_lef_macros(paths):
    """Size and pin names of each macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": set(), "outputs": set()}
                    pin = None
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"].add(pin)
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not macros:
        raise ValueError(f"no macro in {paths}")
    return macros


def area(macros, master):
    width, height = macros[master]["size"]
    return width * height


def scan_masters(macros):
    return {name for name, macro in macros.items() if "SCD" in macro["pins"]}


def plain_flop_masters(macros):
    """Edge-triggered flip-flops without a scan input; clock gates (GCLK) and latches (GATE) are left out."""
    found = set()
    for name, macro in macros.items():
        pins = macro["pins"]
        if ({"CLK", "CLK_N"} & pins) and ({"Q", "Q_N"} & pins) and not ({"SCD", "GCLK", "GATE", "GATE_N"} & pins):
            found.add(name)
    return found


def reference(prefix, net):
    """A hierarchical reference to a net of the netlist below prefix, or the constant itself."""
    if re.match(r"^\d+'[bhd]", net):
        return net
    if net.startswith("\\"):
        return f"{prefix}.{net} "
    return f"{prefix}.{net}"


def run_check(name, main):
    """Runs a check's main function; a missing or unreadable file fails the check like a miss."""
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)
