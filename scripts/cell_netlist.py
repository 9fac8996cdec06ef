"""Flat cell netlist reader for the power scripts"""

import re
from pathlib import Path

KIT = "sky130_fd_sc_hd__"

# cell kinds by the kit's base names
FLOP_PREFIXES = ("df", "sdf", "edf", "sedf")
LATCH_PREFIXES = ("dl", "sdl")
GATE_CELLS = ("dlclkp", "sdlclkp")
CLOCK_BUFFERS = ("clkbuf", "clkinv", "clkinvlp", "clkdlybuf4s", "buf", "inv")
FILL_PREFIXES = ("fill", "decap", "tapvpwrvgnd", "tap", "diode")
DELAY_PREFIXES = ("dlygate", "dlymetal")
OUTPUT_PINS = ("X", "Y", "Z", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]+\]\s*)?([\w\s,]+);", re.M)


class NetlistError(Exception):
    pass


def plain(name):
    """An escaped Verilog name without its backslash and closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_cell(cell):
    """The kit cell's base name without library prefix and drive strength (dfxtp_1 -> dfxtp)."""
    if not cell.startswith(KIT):
        return cell
    return re.sub(r"_\d+$", "", cell[len(KIT):])


def cell_kind(cell):
    """flop, latch, gate, buffer, fill, macro or logic, from the cell name alone."""
    if not cell.startswith(KIT):
        return "macro"
    base = base_cell(cell)
    if base in GATE_CELLS:
        return "gate"
    if base.startswith(FILL_PREFIXES):
        return "fill"
    if base.startswith(FLOP_PREFIXES):
        return "flop"
    if base.startswith(LATCH_PREFIXES) and not base.startswith(DELAY_PREFIXES):
        return "latch"
    return "logic"


def read_netlist(path):
    """Instances of the netlist's top module as {name: (cell, {pin: net})}, and its input ports."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no netlist at {path}")
    text = path.read_text()
    modules = text.count("\nmodule ") + text.startswith("module ")
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, a flat netlist has one")
    body = text[text.index(";", text.index("module ")) + 1:]
    inputs = set()
    for group in INPUT.findall(body):
        inputs.update(name.strip() for name in group.split(",") if name.strip())
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "module", "endmodule", "inout"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                # number a concatenation's bits from its last, the bus's bit 0
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for number, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{number}]"] = bit
            else:
                connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    if not instances:
        raise NetlistError(f"{path}: no cell instances read")
    return instances, inputs


def drivers(instances):
    """The instance and output pin that drive each net."""
    driven = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driven[net] = (name, pin)
    return driven


def clock_source(net, instances, driven, inputs, limit=64):
    """Follow a clock net back through buffers, inverters and gates to its port.

    Returns the port and the gates passed, nearest first."""
    gates = []
    for _ in range(limit):
        if net in inputs:
            return net, gates
        if net not in driven:
            return None, gates
        name, _pin = driven[net]
        cell, pins = instances[name]
        kind = cell_kind(cell)
        base = base_cell(cell)
        if kind == "gate":
            gates.append(name)
            net = pins.get("CLK")
        elif base.startswith(CLOCK_BUFFERS):
            net = pins.get("A")
        else:
            return None, gates
    return None, gates


def loads(instances):
    """The instances and input pins that each net feeds."""
    fed = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                fed.setdefault(net, []).append((name, pin))
    return fed


def constant(net):
    """0 or 1 for a constant net such as 1'b0 or 1'h1, else None."""
    match = re.fullmatch(r"1'[bh]([01])", net.strip())
    return int(match.group(1)) if match else None


def _block(text, start):
    """The text from start to the brace that closes the group opened just before it."""
    depth = 1
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise NetlistError("a Liberty group is not closed")


def liberty_functions(path, cells):
    """{cell: {output pin: function}} from a Liberty file, for the cells named."""
    wanted = set(cells)
    functions = {}
    text = Path(path).read_text()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        cell = match.group(1)
        if cell not in wanted:
            continue
        body = _block(text, match.end())
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            block = _block(body, pin.end())
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block)
            if function and re.search(r'\bdirection\s*:\s*"?output', block):
                pins[pin.group(1)] = function.group(1)
        functions[cell] = pins
    missing = wanted - set(functions)
    if missing:
        raise NetlistError(f"{path}: no Liberty cell for {sorted(missing)[:4]}")
    return functions


def function_expression(function, operands):
    """A Liberty pin function as a SystemVerilog expression, with each input pin replaced by operands[pin]."""
    if "'" in function:
        raise NetlistError(f"postfix negation in the Liberty function '{function}' is not read")
    tokens = re.findall(r"\w+|[!&|^*+()]|\S", function.replace(" ", ""))
    # juxtaposed operands mean AND in Liberty
    if re.search(r"(\w|\))\s+(\w|\(|!)", function.strip()):
        raise NetlistError(f"implicit AND in the Liberty function '{function}' is not read")
    out = []
    for token in tokens:
        if token in ("0", "1"):
            out.append(f"1'b{token}")
        elif re.fullmatch(r"\w+", token):
            if token not in operands:
                raise NetlistError(f"pin {token} of the function '{function}' is not connected")
            out.append(f"({operands[token]})")
        elif token in "!":
            out.append("~")
        elif token in "&*":
            out.append(" & ")
        elif token in "|+":
            out.append(" | ")
        elif token in "^()":
            out.append(token)
        else:
            raise NetlistError(f"token '{token}' of the Liberty function '{function}' is not read")
    return "".join(out)
