#!/usr/bin/env python3
"""Spare mapping of a metal-only change"""

import argparse
import itertools
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("pathlib").Path(__file__).resolve().parent.parent.joinpath("flow").as_posix())
import stage_settings  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--difference", required=True, help="difference.txt of the difference stage")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of record")
parser.add_argument("--lib", required=True, help="Liberty of the cells")
parser.add_argument("--record-netlist", required=True, help="synthesized netlist of record")
parser.add_argument("--edits", required=True, help="edit list for the metal-only stage")
parser.add_argument("--report", required=True, help="spares used by function")
args = parser.parse_args()

settings = stage_settings.read("spares")
eco_settings = stage_settings.read("metal_eco")
search = float(eco_settings["eco_search_distance"])
search_flop = float(eco_settings["eco_search_distance_flop"])
spare_masters = {}
for function, master, _count in re.findall(r"(\w+)\s+(\S+)\s+(\d+)", settings["spare_cells"]):
    spare_masters[function] = master

# Spare functions by pins: output, inputs and truth table over the inputs in order
SPARE_GATES = {
    "inv": ("Y", ("A",), lambda a: not a),
    "buf": ("X", ("A",), lambda a: a),
    "nand": ("Y", ("A", "B"), lambda a, b: not (a and b)),
    "nor": ("Y", ("A", "B"), lambda a, b: not (a or b)),
    "xor": ("X", ("A", "B"), lambda a, b: a != b),
    "aoi": ("Y", ("A1", "A2", "B1"), lambda a1, a2, b1: not ((a1 and a2) or b1)),
    "oai": ("Y", ("A1", "A2", "B1"), lambda a1, a2, b1: not ((a1 or a2) and b1)),
    "mux": ("X", ("A0", "A1", "S"), lambda a0, a1, s: a1 if s else a0),
}


def log(text):
    print(f"eco map: {text}", flush=True)


# Difference: cells that come and go, their pins, kept pins that change nets, drivers
added, removed, pins, changed, drivers, base_drivers = {}, {}, defaultdict(dict), [], {}, {}
record_gates = {}
with open(args.difference) as text:
    for number, line in enumerate(text, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "added" and len(fields) == 3:
            added[fields[1]] = fields[2]
        elif kind == "removed" and len(fields) == 3:
            removed[fields[1]] = fields[2]
        elif kind == "pin" and len(fields) == 4:
            pins[fields[1]][fields[2]] = fields[3]
        elif kind == "changed" and len(fields) == 5:
            changed.append(fields[1:])
        elif kind == "gate" and len(fields) == 5:
            record_gates[fields[1]] = tuple(fields[2:])
        elif kind in ("driver", "base_driver") and len(fields) >= 3:
            (drivers if kind == "driver" else base_drivers)[fields[1]] = fields[2:]
        else:
            sys.exit(f"eco map: FAIL cannot read line {number} of {args.difference}: {line.strip()}")
log(f"{len(added)} cells come, {len(removed)} go, {len(changed)} kept pins change nets")
if not record_gates:
    sys.exit(f"eco map: FAIL {args.difference} lists no clock gate of record")

# Stop before any spare is taken where the change would touch a clock net of record: a kept
# register or gate whose clock pin moves, or a gate of record that goes
GATE = re.compile(r"__s?dlclkp_\d+$")
clock_pins = [entry for entry in changed if entry[1] in ("CLK", "GCLK")]
retired_gates = [inst for inst, master in removed.items() if GATE.search(master)]
for inst, pin, old, new in clock_pins[:10]:
    log(f"  {inst}/{pin} would move from {old} to {new}")
for inst in retired_gates[:10]:
    log(f"  clock gate of record {inst} would go")
if clock_pins or retired_gates:
    sys.exit(f"eco map: FAIL stop: the change would rewire {len(clock_pins)} clock pins of kept cells "
             f"and retire {len(retired_gates)} clock gates of record")
gate_changes = {(inst, pin): new for inst, pin, _old, new in changed if inst in record_gates}
gate_by_output = {gclk: inst for inst, (_clock, _enable, gclk) in record_gates.items() if gclk != "-"}
spare_clock = eco_settings["eco_spare_clock"]

# Functions of the cells, from Liberty
functions = {}
with open(args.lib) as text:
    cell = None
    pin = None
    for line in text:
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        if cell is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)

# Places of the routed layout's cells, and its spares with what each pin meets
places = {}
masters = {}
spares = defaultdict(list)
spare_used = set()
layout_buffers = set()
pin_nets = {}
net_pins = defaultdict(list)
listing = False
with open(args.def_file) as text:
    section = None
    for line in text:
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS") or line.startswith("SPECIALNETS"):
            section = line.split()[0].lower()
            net_name = None
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1)
                places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
                masters[name] = match.group(2)
                spare = re.match(r"spare_(x\d+y\d+)_([a-z]+)_\d+$", name)
                if spare and spare.group(2) != "tie":
                    spares[spare.group(2)].append(name)
                if "SOURCE TIMING" in line and re.search(r"__(clk)?buf_\d+$", masters[name]) \
                        and not name.startswith("hold"):
                    layout_buffers.add(name)
        elif section == "nets":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net_name = match.group(1)
                listing = True
            if listing:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                    pin_nets[(inst, pin)] = net_name
                    net_pins[net_name].append((inst, pin))
                listing = "+" not in line and ";" not in line
            for inst, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", line):
                if net_name and not net_name.startswith("spare_"):
                    function = inst.split("_")[2]
                    if pin in ("Y", "X", "DIODE") or (function in ("flop", "rflop") and pin == "D"):
                        spare_used.add(inst)
capacity = {function: [s for s in names if s not in spare_used] for function, names in spares.items()}
log(f"{len(places)} cells placed, {sum(len(v) for v in capacity.values())} unused spares")


# Nets are the patched netlist's names, with LOW and HIGH for constants
LOW, HIGH = "<low>", "<high>"


class Cell:
    def __init__(self, function, inputs, output, origin):
        self.function = function
        self.inputs = inputs
        self.output = output
        self.origin = origin
        self.spare = None


cells = []
serial = itertools.count()


def emit(function, inputs, origin, output=None):
    output = output or f"eco_map_{next(serial)}"
    cells.append(Cell(function, dict(inputs), output, origin))
    return output


# Liberty function to a tree
def parse(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^()'*+]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = negation()
        while peek() is not None and (peek() in ("&", "*", "(", "!") or re.match(r"\w", peek())):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, negation())
        return node

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        node = atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def atom():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(expression)
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        return ("var", token)

    node = either()
    if position != len(tokens):
        raise ValueError(expression)
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def variables(node, found):
    if node[0] == "var" and node[1] not in found:
        found.append(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


# One spare gate where the function is a spare's, or its complement with an inverter
def match_spare(node, names, connect, origin, output):
    combinations = list(itertools.product((False, True), repeat=len(names)))
    want = tuple(evaluate(node, dict(zip(names, bits))) for bits in combinations)
    for function, (_out, spare_pins, logic) in SPARE_GATES.items():
        if len(spare_pins) != len(names):
            continue
        for order in itertools.permutations(range(len(names))):
            got = tuple(bool(logic(*[bits[i] for i in order])) for bits in combinations)
            inputs = {pin: connect[names[i]] for pin, i in zip(spare_pins, order)}
            if got == want:
                return emit(function, inputs, origin, output)
            if tuple(not value for value in got) == want and function not in ("inv", "buf"):
                return emit("inv", {"A": emit(function, inputs, origin)}, origin, output)
    return None


# Any other function: NAND and NOR with the polarity carried along, XOR, and inverters
def build(node, connect, origin):
    kind = node[0]
    if kind == "var":
        return connect[node[1]], False
    if kind == "const":
        return (HIGH if node[1] else LOW), False
    if kind == "not":
        net, inverted = build(node[1], connect, origin)
        return net, not inverted
    (left, left_inverted), (right, right_inverted) = build(node[1], connect, origin), build(node[2], connect, origin)
    if kind == "xor":
        return emit("xor", {"A": left, "B": right}, origin), left_inverted != right_inverted
    if left_inverted and right_inverted:
        return emit("nor" if kind == "and" else "nand", {"A": left, "B": right}, origin), False
    left = emit("inv", {"A": left}, origin) if left_inverted else left
    right = emit("inv", {"A": right}, origin) if right_inverted else right
    return emit("nand" if kind == "and" else "nor", {"A": left, "B": right}, origin), True


def net_of(cell_pins, pin):
    net = cell_pins.get(pin, "-")
    return LOW if net == "-" else net


# Logic of record in use of the change. Synthesis of the patched sources may rebuild a function
# that cells of record already give, and the router then retires a cell of record and brings new
# ones (the core reset's multiplexer, for one). Each net that the new logic drives from at most
# six other nets is compared with the nets that the logic of record builds from the same ones,
# a few cells deep. An equal net of record is read in its place, and a cell of record that the
# change would retire stays where the new logic gives its output the same function.
def odb_name(word):
    if word.startswith("\\"):
        word = word[1:].replace("[", "\\[").replace("]", "\\]")
    return word


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def logic_of(cell_pins, master):
    """Each output of a combinational cell: its net, pin, function and input nets"""
    found = []
    for pin, expression in functions.get(master, {}).items():
        node = parse(expression)
        names = variables(node, [])
        if cell_pins.get(pin, "-") == "-" or not names or any(cell_pins.get(name, "-") == "-" for name in names):
            continue
        found.append((cell_pins[pin], pin, node, [cell_pins[name] for name in names], names))
    return found


changed_cells = {inst for inst, _pin, _old, _new in changed}
record_outputs = {}
record_readers = defaultdict(list)
for master, name, body in INSTANCE.findall(open(args.record_netlist).read()):
    name = odb_name(name)
    if name in changed_cells:
        continue
    cell_pins = {pin: odb_name(net.strip()) for pin, net in CONNECTION.findall(body)}
    for net, pin, node, sources, names in logic_of(cell_pins, master):
        record_outputs[net] = (name, pin, node, sources, names)
        for source in sources:
            record_readers[source].append(net)
if not record_outputs:
    sys.exit(f"eco map: FAIL no logic read from {args.record_netlist}")
new_logic = {}
for inst, master in added.items():
    for net, pin, node, sources, names in logic_of(pins[inst], master):
        new_logic[net] = (inst, pin, node, sources, names)


def leaves_of(net, found, depth=0):
    if net not in new_logic or depth > 12:
        found.add(net)
    else:
        for source in new_logic[net][3]:
            leaves_of(source, found, depth + 1)
    return found


def table(net, leaves, logic, cache):
    """Truth table of a net over the leaves through the given logic, or None"""
    if net not in cache:
        cache[net] = None
        if net in leaves:
            index = leaves.index(net)
            cache[net] = tuple(bool(bits >> index & 1) for bits in range(1 << len(leaves)))
        elif net in logic:
            _inst, _pin, node, sources, names = logic[net]
            inputs = [table(source, leaves, logic, cache) for source in sources]
            if all(value is not None for value in inputs):
                cache[net] = tuple(evaluate(node, {name: inputs[i][bits] for i, name in enumerate(names)})
                                   for bits in range(1 << len(leaves)))
    return cache[net]


reuse = {}
kept_cells = set()
for net in sorted(new_logic):
    leaves = sorted(leaves_of(net, set()))
    if len(leaves) > 6:
        continue
    want = table(net, leaves, new_logic, {})
    if want is None:
        continue
    record_cache = {}
    front = list(leaves)
    seen = set()
    match = None
    for _depth in range(4):
        following = []
        for source in front:
            for output in record_readers.get(source, []):
                if output in seen:
                    continue
                seen.add(output)
                following.append(output)
                equal = table(output, leaves, record_outputs, record_cache) == want
                if equal and record_outputs[output][0] in places and (match is None or output == net):
                    match = output
        front = following
    if match is None or (net in base_drivers and match != net):
        continue
    reuse[net] = match
    if record_outputs[match][0] in removed:
        kept_cells.add(record_outputs[match][0])

# Read the nets of record in place of the new ones, and keep the cells of record that give them
for net, match in reuse.items():
    base_drivers[match] = ["inst", record_outputs[match][0], record_outputs[match][1]]
for inst in kept_cells:
    del removed[inst]
for inst in list(added):
    outputs = [net for net, *_rest in logic_of(pins[inst], added[inst])]
    if outputs and all(net in reuse for net in outputs):
        del added[inst]
        del pins[inst]
for inst in pins:
    pins[inst] = {pin: reuse.get(net, net) for pin, net in pins[inst].items()}
changed = [(inst, pin, old, reuse.get(new, new)) for inst, pin, old, new in changed if reuse.get(new, new) != old]

# Drop new logic that nothing reads any more
dropped = 0
while True:
    outputs_of = {inst: {net for net, *_rest in logic_of(pins[inst], added[inst])} for inst in added}
    read = {new for _inst, _pin, _old, new in changed}
    for inst in added:
        read |= {net for net in pins[inst].values() if net not in outputs_of[inst]}
    idle = [inst for inst, outputs in outputs_of.items()
            if outputs and not (outputs & read) and not any(net in base_drivers for net in outputs)]
    if not idle:
        break
    for inst in idle:
        del added[inst]
        del pins[inst]
        dropped += 1
log(f"{len(reuse)} nets of the change read from logic of record, {len(kept_cells)} cells of record kept, "
    f"{dropped} new cells left unread")

# Inputs that are the complement of other inputs of the same cell, by an inverter of record or of
# the change, are read as such: a register's hold of D = en & d | !en & q is then one spare
# multiplexer, not three NAND gates with both enable polarities carried to each register
def complement_of(net):
    for logic in (new_logic, record_outputs):
        if net in logic and logic[net][2] == ("not", ("var", logic[net][4][0])) and len(logic[net][3]) == 1:
            return logic[net][3][0]
    return None


def substitute(node, name, replacement):
    if node == ("var", name):
        return replacement
    return tuple(substitute(child, name, replacement) if isinstance(child, tuple) else child for child in node)


def fold_complements(node, names, connect):
    names = list(names)
    for name in list(names):
        source = complement_of(connect[name])
        other = next((other for other in names if other != name and connect[other] == source), None)
        if other is not None:
            node = substitute(node, name, ("not", ("var", other)))
            names.remove(name)
    return node, names


# Map each cell that comes; clock gates and registers after the logic
clock_gates = {}
registers = []
shortages = defaultdict(int)
for inst, master in sorted(added.items()):
    cell_pins = pins[inst]
    if re.search(r"__s?dlclkp_\d+$", master):
        clock_gates[cell_pins.get("GCLK", "-")] = (inst, cell_pins)
    elif re.search(r"__dfxtp_\d+$", master):
        registers.append(("flop", inst, cell_pins))
    elif re.search(r"__dfrtp_\d+$", master):
        registers.append(("rflop", inst, cell_pins))
    elif re.search(r"__conb_\d+$", master):
        for pin, value in (("LO", LOW), ("HI", HIGH)):
            if cell_pins.get(pin, "-") != "-":
                emit("alias", {"A": value}, inst, cell_pins[pin])
    elif master in functions:
        for pin, expression in functions[master].items():
            if cell_pins.get(pin, "-") == "-":
                continue
            node = parse(expression)
            names = variables(node, [])
            connect = {name: net_of(cell_pins, name) for name in names}
            node, names = fold_complements(node, names, connect)
            if len(names) <= 3 and match_spare(node, names, connect, inst, cell_pins[pin]):
                continue
            net, inverted = build(node, connect, inst)
            emit("inv" if inverted else "alias", {"A": net}, inst, cell_pins[pin])
    else:
        shortages[f"cell {master} has no spare function"] += 1

# Enables from a register's clock pin up to the root of its clock: new gates first, then the
# gates of record, each gate's enable as it stands after the change
def enables(clock):
    found = []
    for _step in range(8):
        if clock in clock_gates:
            _gate_inst, gate_pins = clock_gates[clock]
            found.append(net_of(gate_pins, "GATE"))
            clock = gate_pins.get("CLK", "-")
        elif clock in gate_by_output:
            gate_inst = gate_by_output[clock]
            clock_net, enable, _gclk = record_gates[gate_inst]
            found.append(gate_changes.get((gate_inst, "GATE"), enable))
            record_enables[found[-1]] = gate_inst
            clock = clock_net
        else:
            break
    return found, clock


# A new register holds through a spare multiplexer for each clock gate above it, since its spare
# flop runs on the ungated clock and a metal-only change adds no clock gate and touches no clock
# net. A register that joins a gate of record takes that gate's enable net, and the gate and its
# own registers stay as they are.
gated_nets = set()
record_enables = {}
placements = defaultdict(int)
for function, inst, cell_pins in registers:
    data = net_of(cell_pins, "D")
    output = cell_pins.get("Q", "-")
    clock = cell_pins.get("CLK", "-")
    found, root = enables(clock)
    if root != spare_clock:
        shortages[f"register {inst} on clock {root}, not the spare flops' {spare_clock}"] += 1
    for enable in found:
        data = emit("mux", {"A0": output, "A1": data, "S": enable}, inst)
    if clock in clock_gates:
        gated_nets.add(clock)
        placements["behind a new clock gate"] += 1
    elif clock in gate_by_output:
        placements[f"on the kept clock gate {gate_by_output[clock]}"] += 1
    else:
        placements[f"on {clock}"] += 1
    inputs = {"D": data}
    if function == "rflop":
        inputs["RESET_B"] = net_of(cell_pins, "RESET_B")
    emit(function, inputs, inst, output)
for clock, (inst, _gate_pins) in clock_gates.items():
    if clock not in gated_nets:
        shortages[f"clock gate {inst} for kept registers"] += 1
for where, count in sorted(placements.items()):
    log(f"{count} added registers {where}")

# Aliases and buffers onto new nets are wires: their loads take the driving net
aliases = {}
# A net of record that a retired gate drove keeps its loads of record, which no alias reaches:
# the new gate that forms its function drives it under its own name, or a spare buffer does
writers = {cell.output: cell for cell in cells if cell.function != "alias"}
for cell in list(cells):
    if cell.function != "alias" or cell.output not in base_drivers:
        continue
    target = cell.inputs["A"]
    writer = writers.get(target)
    if writer is not None and target not in base_drivers:
        writer.output = cell.output
        writers[cell.output] = writer
        for reader in cells:
            reader.inputs = {pin: cell.output if net == target else net for pin, net in reader.inputs.items()}
        changed = [(inst, pin, old, cell.output if new == target else new) for inst, pin, old, new in changed]
        cells.remove(cell)
    else:
        cell.function = "buf"

for cell in cells:
    new_output = cell.output not in base_drivers
    if cell.function == "alias" or (cell.function == "buf" and new_output):
        aliases[cell.output] = cell.inputs["A"]


def resolve(net):
    for _step in range(100):
        if net not in aliases:
            return net
        net = aliases[net]
    sys.exit(f"eco map: FAIL aliases loop at {net}")


cells = [cell for cell in cells if cell.output not in aliases]
for cell in cells:
    cell.inputs = {pin: resolve(net) for pin, net in cell.inputs.items()}
changed = [(inst, pin, old, resolve(new) if new != "-" else new) for inst, pin, old, new in changed]
kept_changes = [entry for entry in changed if entry[0] not in {i for i, _p in clock_gates.values()}]

# Repair swaps like pins of a kept gate, so the pin that reads the old net in the layout is found
# by its net, traced back through the layout's buffers, and not by its name in the netlist of
# record: the commit flags' gates of the design of record read the hold setting on A2, not A1.
layout_driver = {}
for layout_net, layout_pins in net_pins.items():
    for inst, pin in layout_pins:
        if pin in ("X", "Y", "Q"):
            layout_driver[layout_net] = inst


def layout_root(layout_net):
    for _step in range(50):
        inst = layout_driver.get(layout_net)
        if inst is None or inst not in layout_buffers:
            return layout_net
        layout_net = pin_nets.get((inst, "A"), layout_net)
    return layout_net


swapped = 0
for number, (inst, pin, old, new) in enumerate(kept_changes):
    if old in ("-", LOW, HIGH) or (inst, pin) not in pin_nets or layout_root(pin_nets[(inst, pin)]) == old:
        continue
    same = [other for (name, other), net in pin_nets.items() if name == inst and other != pin and layout_root(net) == old]
    if len(same) != 1:
        sys.exit(f"eco map: FAIL {inst}/{pin} reads {pin_nets[(inst, pin)]} in the layout, not {old}, and no one other pin does")
    kept_changes[number] = (inst, same[0], old, new)
    changed = [(i, same[0] if (i, q) == (inst, pin) else q, o, n) for i, q, o, n in changed]
    swapped += 1
log(f"{swapped} kept pins found under another name in the layout, where repair swapped like pins")

# Drop gates that nothing reads once complements are folded
unread = 0
while True:
    read = {net for cell in cells for net in cell.inputs.values()} | {new for _inst, _pin, _old, new in kept_changes}
    idle = [cell for cell in cells if cell.function not in ("flop", "rflop") and cell.output not in read
            and cell.output not in base_drivers]
    if not idle:
        break
    cells = [cell for cell in cells if cell not in idle]
    unread += len(idle)
log(f"{unread} gates of the mapping left unread")

# Places of the kept pins that each net of the change meets, and of the drivers of record
load_points = defaultdict(list)
for inst, _pin, _old, new in kept_changes:
    if inst in places and new not in ("-", LOW, HIGH):
        load_points[new].append(places[inst])
driver_points = {}
for net, driver in base_drivers.items():
    if driver[0] == "inst" and driver[1] in places:
        driver_points[net] = places[driver[1]]


def median(points):
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return xs[len(xs) // 2], ys[len(ys) // 2]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Place from the loads back towards the drivers: each cell takes the nearest unused spare of its
# function to the loads of its output once they are placed, so that a chain of new gates stands
# together beside what it drives. A gate that reads only nets of record, two or more, stands
# beside their drivers instead, so that one net rather than several runs far, on repeaters
# where it needs them. Where a loop of a register and its hold multiplexer leaves no cell
# ready, the one with most loads placed goes first.
readers = defaultdict(list)
for cell in cells:
    for net in cell.inputs.values():
        readers[net].append(cell)
position = {}
writer_of = {cell.output: cell for cell in cells}
deferred = set()
free = {function: list(names) for function, names in capacity.items()}
reach = defaultdict(float)
pending = list(cells)
while pending:
    ready = [cell for cell in pending if all(reader.spare or reader is cell for reader in readers[cell.output])]
    if not ready:
        ready = [max(pending, key=lambda cell: sum(1 for reader in readers[cell.output] if reader.spare))]
    for cell in ready:
        pending.remove(cell)
        points = load_points[cell.output] + [position[reader] for reader in readers[cell.output] if reader.spare]
        sources = [driver_points[net] for net in cell.inputs.values() if net in driver_points]
        if not points or (len(sources) >= 2 and len(sources) == len(cell.inputs)):
            points = sources
        if not points and cell.output in base_drivers and base_drivers[cell.output][0] == "inst":
            # A gate that takes over a net of record from a retired gate stands by that net's loads
            driver = tuple(base_drivers[cell.output][1:3])
            layout_net = pin_nets.get(driver)
            if layout_net is not None:
                points = [places[inst] for inst, pin in net_pins[layout_net] if (inst, pin) != driver and inst in places]
        if not points:
            # A cell taken first to open a loop of new cells, or one whose loads wait on it: beside
            # the new cells that drive it, else once more after the others
            points = [position[writer_of[net]] for net in cell.inputs.values()
                      if net in writer_of and writer_of[net] in position]
        if not points and cell not in deferred:
            deferred.add(cell)
            pending.append(cell)
            continue
        if not points:
            shortages[f"{cell.function} without a place"] += 1
            continue
        want = median(points)
        kinds = ("flop", "rflop") if cell.function == "flop" else (cell.function,)
        choices = [spare for kind in kinds for spare in free.get(kind, [])]
        if not choices:
            shortages[cell.function] += 1
            continue
        best = min(choices, key=lambda spare: manhattan(places[spare], want))
        distance = manhattan(places[best], want)
        if distance > (search_flop if cell.function in ("flop", "rflop") else search):
            shortages[cell.function] += 1
            continue
        free[best.split("_")[2]].remove(best)
        cell.spare = best
        reach[cell.function] = max(reach[cell.function], distance)
        position[cell] = places[best]

# Placement refinement: the loads-first pass sets a gate beside its loads before the cells that
# drive it stand anywhere, so a chain of new gates can run out and back across the band (an
# opcode decode of the compact block crossed five cluster columns twice). Each new cell moves,
# in a few passes, to the unused spare of its function nearest the median of all the pins that
# it meets, its drivers' as well as its loads', where that shortens its wires.
def record_loads(net):
    """Places of the loads of record that a net keeps when a new gate takes it over from a retired one"""
    if net not in base_drivers or base_drivers[net][0] != "inst":
        return []
    driver = tuple(base_drivers[net][1:3])
    layout_net = pin_nets.get(driver)
    if layout_net is None:
        return []
    return [places[inst] for inst, pin in net_pins[layout_net] if (inst, pin) != driver and inst in places]


# A gate that takes over a net of record counts that net's loads too. Without them the four-lane
# grade's starved term moved beside its two new drivers, 460 um from its 11 loads of record, and
# its spare NAND missed the slew limit by 0.41 ns.
def neighbours(cell):
    points = []
    for net in cell.inputs.values():
        writer = writer_of.get(net)
        if writer is not None and writer.spare:
            points.append(position[writer])
        elif net in driver_points:
            points.append(driver_points[net])
    points += load_points[cell.output] + [position[reader] for reader in readers[cell.output] if reader.spare]
    points += record_loads(cell.output)
    return points


moved = 0
for _round in range(int(eco_settings["eco_refine_rounds"])):
    for cell in cells:
        if not cell.spare:
            continue
        points = neighbours(cell)
        if not points:
            continue
        want = median(points)
        kinds = ("flop", "rflop") if cell.function == "flop" else (cell.function,)
        choices = [spare for kind in kinds for spare in free.get(kind, [])]
        best = min(choices, key=lambda spare: manhattan(places[spare], want), default=None)
        if best is None:
            continue
        cost = sum(manhattan(places[cell.spare], point) for point in points)
        if sum(manhattan(places[best], point) for point in points) >= cost:
            continue
        free[cell.spare.split("_")[2]].append(cell.spare)
        free[best.split("_")[2]].remove(best)
        cell.spare = best
        position[cell] = places[best]
        moved += 1
reach = defaultdict(float)
for cell in cells:
    if cell.spare:
        points = neighbours(cell)
        if points:
            reach[cell.function] = max(reach[cell.function], manhattan(places[cell.spare], median(points)))
log(f"{moved} moves of new cells to spares nearer the pins that they meet")

# Spare buffers where a net would load its driver beyond a share of its Liberty load limit, with
# wire at a fixed capacitance per um of Manhattan length and a detour factor and each pin at a
# fixed load. A driver of record takes the change's loads at most that far, a repeater chain
# then carries them on, and a new net whose loads are too many or too wide gets buffers amid
# them, split in two where one would not do.
wire_ff = float(eco_settings["eco_wire_ff_per_um"]) * float(eco_settings["eco_wire_detour"])
pin_ff = float(eco_settings["eco_pin_ff"])
load_share = float(eco_settings["eco_load_share"])
limits = {}
with open(args.lib) as text:
    cell = None
    output = False
    for line in text:
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, output = match.group(1), False
            continue
        if re.search(r'direction\s*:\s*"?output', line):
            output = True
        match = re.search(r"max_capacitance\s*:\s*([\d.]+)", line)
        if match and cell and output and cell not in limits:
            limits[cell] = float(match.group(1)) * 1000.0


def budget(master):
    return load_share * limits.get(master, 0.0)


def load(source, sinks):
    points = [source] + sinks
    span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
    return span * wire_ff + len(sinks) * pin_ff


buffer_master = spare_masters["buf"]
buffered = 0
stand_ins = defaultdict(int)
short_nets = set()


def take_buffer(near, within=None, kind="buf"):
    choices = [spare for spare in free.get(kind, []) if within is None or manhattan(places[spare], within[0]) <= within[1]]
    if not choices:
        return None
    best = min(choices, key=lambda spare: manhattan(places[spare], near))
    free[kind].remove(best)
    return best


def take_toward(target, source, kind="buf"):
    """The unused spare within the search distance of a driver that is nearest to it among those
    nearer the target than the driver. Taking the one nearest the driver alone let a repeater
    chain turn back on itself where the spares ahead were taken: 13 repeaters that ran west and
    back east carried one read of the four-lane grade's sequencer."""
    ahead = manhattan(source, target)
    choices = [spare for spare in free.get(kind, []) if manhattan(places[spare], source) <= search
               and manhattan(places[spare], target) < ahead]
    if not choices:
        return None
    best = min(choices, key=lambda spare: (manhattan(places[spare], source) + manhattan(places[spare], target),
                                           manhattan(places[spare], source)))
    free[kind].remove(best)
    return best


def take_stand_in(target, source):
    """Where no spare buffer is left within the search distance: a spare multiplexer with its
    select and other input tied low, or two spare inverters of one cluster, nearest the target"""
    options = []
    mux = take_buffer(target, (source, search), "mux")
    if mux:
        options.append((mux,))
    first = take_buffer(target, (source, search), "inv")
    second = take_buffer(places[first], (places[first], 20.0), "inv") if first else None
    if second:
        options.append((first, second))
    elif first:
        free["inv"].append(first)
    best = min(options, key=lambda spares: (manhattan(places[spares[-1]], target), len(spares)), default=None)
    for spares in options:
        if spares is not best:
            for spare in spares:
                free[spare.split("_")[2]].append(spare)
    return best


def drive(net, source, master, sinks, depth=0, fixed=()):
    """Give a net's sinks (cell, pin place) buffers until its driver carries no more than its share,
    with the fixed places of the loads that the net keeps from the layout of record"""
    global buffered
    places_of = [place for _reader, place in sinks]
    if not sinks or load(source, places_of + list(fixed)) <= budget(master) or depth > 12:
        return
    centre = median(places_of)
    if load(centre, places_of) > budget(buffer_master) and len(sinks) > 1:
        axis = 0 if max(p[0] for p in places_of) - min(p[0] for p in places_of) >= \
            max(p[1] for p in places_of) - min(p[1] for p in places_of) else 1
        ordered = sorted(sinks, key=lambda sink: sink[1][axis])
        groups = [ordered[:len(ordered) // 2], ordered[len(ordered) // 2:]]
    else:
        groups = [sinks]

    # Reach of the driver towards each repeater, shared among them and among the loads of record
    # that the net keeps. Unshared, two repeaters on either side of a driver put 1.37 mm of wire
    # on one spare buffer of the four-lane grade, 269 fF against its 199 fF limit.
    length = max(0.0, (budget(master) - pin_ff * len(groups)) / wire_ff / len(groups))
    if fixed:
        available = budget(master) - load(source, list(fixed)) - pin_ff * len(groups)
        length = max(0.0, available / wire_ff / len(groups))
    # Split a group that lies within reach but that no free buffer within reach can drive alone.
    # One repeater after another around such a group met no budget: 13 in a chain carried the
    # sequencer's eq_reference to the RLS engine's spares, 7 ns beyond the clock period.
    if len(groups) == 1 and len(sinks) > 1 and manhattan(source, centre) <= length:
        nearest = min((spare for spare in free.get("buf", []) if manhattan(places[spare], source) <= length),
                      key=lambda spare: manhattan(places[spare], centre), default=None)
        if nearest is None or load(places[nearest], places_of) > budget(buffer_master):
            axis = 0 if max(p[0] for p in places_of) - min(p[0] for p in places_of) >= \
                max(p[1] for p in places_of) - min(p[1] for p in places_of) else 1
            ordered = sorted(sinks, key=lambda sink: sink[1][axis])
            groups = [ordered[:len(ordered) // 2], ordered[len(ordered) // 2:]]
            length = max(0.0, (budget(master) - pin_ff * len(groups)) / wire_ff / len(groups))
            if fixed:
                available = budget(master) - load(source, list(fixed)) - pin_ff * len(groups)
                length = max(0.0, available / wire_ff / len(groups))

    for group in groups:
        group_places = [place for _reader, place in group]
        target = median(group_places)
        distance = manhattan(source, target)
        if distance > length:
            share = length / distance
            target = (source[0] + (target[0] - source[0]) * share, source[1] + (target[1] - source[1]) * share)
        spare = take_buffer(target, (source, length)) or take_toward(target, source)
        spares = (spare,) if spare else take_stand_in(target, source)
        if spares is None:
            shortages["buf"] += 1
            short_nets.add(net)
            return
        output = f"{net}_eco_repeat{buffered}"
        buffered += 1
        if len(spares) == 2:
            first = Cell("inv", {"A": net}, f"{output}_inverted", "repeater")
            repeater = Cell("inv", {"A": first.output}, output, "repeater")
            first.spare = spares[0]
            cells.append(first)
            stand_ins["inverter pairs"] += 1
        elif spares[0].split("_")[2] == "mux":
            repeater = Cell("mux", {"A0": net, "A1": LOW, "S": LOW}, output, "repeater")
            stand_ins["multiplexers"] += 1
        else:
            repeater = Cell("buf", {"A": net}, output, "repeater")
        repeater.spare = spares[-1]
        cells.append(repeater)
        for reader, _place in group:
            move_reader(reader, net, output)
        drive(output, places[spares[-1]], masters[spares[-1]], group, depth + 1)


def layout_loads(net, writer):
    """Places of the pins that a net already meets in the layout of record: the scan chain on a
    spare flop's output, or the loads of record on a net of record"""
    if writer is not None:
        pin = ("Q" if writer.function in ("flop", "rflop") else None)
        driver = (writer.spare, pin) if pin else None
    else:
        driver = tuple(base_drivers[net][1:3]) if net in base_drivers and base_drivers[net][0] == "inst" else None
    layout_net = pin_nets.get(driver) if driver else None
    if layout_net is None:
        return []
    return [places[inst] for inst, pin in net_pins[layout_net] if (inst, pin) != driver and inst in places]


def move_reader(reader, net, tap):
    if isinstance(reader, Cell):
        reader.inputs = {pin: tap if source_net == net else source_net for pin, source_net in reader.inputs.items()}
    else:
        moved_loads[tap].append(reader)
        moved_loads[net].remove(reader)


# Kept pins that move onto a net are loads too, named by instance
moved_loads = defaultdict(list)
for inst, pin, _old, new in kept_changes:
    if inst in places and new not in ("-", LOW, HIGH):
        moved_loads[new].append((inst, pin))


# Nets of a net of record's buffer tree in the layout, each with the buffer that drives it
def taps_of(net):
    driver = base_drivers.get(net)
    root = pin_nets.get((driver[1], driver[2])) if driver and driver[0] == "inst" and len(driver) > 2 else None
    found = []
    front = [root] if root else []
    seen = set(front)
    while front:
        following = []
        for layout_net in front:
            for inst, pin in net_pins.get(layout_net, []):
                tap = pin_nets.get((inst, "X"))
                if inst in layout_buffers and pin == "A" and tap and tap not in seen:
                    seen.add(tap)
                    following.append(tap)
                    if tap not in base_drivers and tap not in drivers:
                        found.append((tap, inst))
        front = following
    return found


# A load of a net of record that the layout buffered reads the net of the buffer tree nearest it
tapped = 0
for net in sorted({cell.output for cell in cells} | {net for cell in cells for net in cell.inputs.values()}):
    if net in (LOW, HIGH):
        continue
    writer = next((cell for cell in cells if cell.output == net and cell.spare), None)
    if writer:
        source, master = places[writer.spare], masters[writer.spare]
    elif net in driver_points:
        source, master = driver_points[net], masters.get(base_drivers[net][1], "")
    else:
        continue
    sinks = [(cell, places[cell.spare]) for cell in cells if cell.spare and net in cell.inputs.values()]
    sinks += [(load, places[load[0]]) for load in moved_loads.get(net, [])]
    groups = {net: (source, master, [])}
    taps = taps_of(net) if not writer else []
    for tap, buffer in taps:
        groups[tap] = (places[buffer], masters[buffer], [])
    for reader, place in sinks:
        nearest = min(groups, key=lambda name: manhattan(groups[name][0], place))
        groups[nearest][2].append((reader, place))
    for tap, buffer in taps:
        if groups[tap][2]:
            base_drivers[tap] = ["inst", buffer, "X"]
            driver_points[tap] = places[buffer]
            for reader, _place in groups[tap][2]:
                move_reader(reader, net, tap)
            tapped += len(groups[tap][2])
    for name, (place, driver_master, group) in groups.items():
        drive(name, place, driver_master, group, fixed=layout_loads(name, writer))
kept_changes = [(inst, pin, old, next((net for net, loads in moved_loads.items() if (inst, pin) in loads), new))
                for inst, pin, old, new in kept_changes]
log(f"{tapped} loads read nets of record at a buffer of the layout nearer them than the driver")

# Report the nets of the change that still load their driver beyond its share. The estimate is
# rough on nets of many loads, so the layout's own slew and load check judges them.
for net in sorted({cell.output for cell in cells} | {net for cell in cells for net in cell.inputs.values()}):
    writer = next((cell for cell in cells if cell.output == net and cell.spare), None)
    source, master = (places[writer.spare], masters[writer.spare]) if writer else \
        (driver_points.get(net), masters.get(base_drivers.get(net, ["", ""])[1], ""))
    if source is None or net in short_nets:
        continue
    sinks = [places[cell.spare] for cell in cells if cell.spare and net in cell.inputs.values()]
    sinks += [places[load[0]] for load in moved_loads.get(net, [])]
    if sinks and load(source, sinks) > budget(master):
        log(f"  {net} loads its driver with about {load(source, sinks):.0f} fF, "
            f"beyond its share of {budget(master):.0f} fF")
log(f"{buffered} repeaters drive far or heavy loads, standing in for buffers: "
    f"{stand_ins['multiplexers']} multiplexers, {stand_ins['inverter pairs']} pairs of inverters")

with open(args.report, "w") as report:
    report.write(f"{'function':10} {'used':>6} {'capacity':>9} {'farthest um':>12}\n")
    for function in sorted(set(capacity) | {cell.function for cell in cells}):
        used = sum(1 for cell in cells if cell.function == function and cell.spare)
        report.write(f"{function:10} {used:6d} {len(capacity.get(function, [])):9d} {reach.get(function, 0.0):12.1f}\n")
    for what, count in sorted(shortages.items()):
        report.write(f"short {what}: {count}\n")
print(open(args.report).read(), end="", flush=True)
if shortages:
    sys.exit(f"eco map: FAIL {sum(shortages.values())} short: cells with no spare of their function within "
             f"{search:.0f} um, or nets beyond their driver's share")


# Edit list for the metal-only stage: routed nets by name, then pins
def cluster(spare):
    return spare.split("_")[1]


new_nets = {cell.output for cell in cells}
named = set(new_nets)
for cell in cells:
    named.update(net for net in cell.inputs.values() if net not in (LOW, HIGH))
for _inst, _pin, _old, new in kept_changes:
    if new not in ("-", LOW, HIGH):
        named.add(new)
flop_outputs = {cell.output: cell.spare for cell in cells if cell.function in ("flop", "rflop")}
with open(args.edits, "w") as edits:
    for net in sorted(named):
        if net in record_enables:
            edits.write(f"net {net} base {record_enables[net]} GATE\n")
        elif net in flop_outputs:
            edits.write(f"net {net} base {flop_outputs[net]} Q\n")
        elif net in base_drivers and base_drivers[net][0] != "none":
            edits.write(f"net {net} base {' '.join(base_drivers[net][1:])}\n" if base_drivers[net][0] == "inst"
                        else f"net {net} port {base_drivers[net][1]}\n")
        elif net in new_nets or net in drivers:
            edits.write(f"net {net} new\n")
        else:
            sys.exit(f"eco map: FAIL net {net} has no driver of record and none that comes")
    for cell in cells:
        output_pin = "Q" if cell.function in ("flop", "rflop") else SPARE_GATES[cell.function][0]
        for pin, net in cell.inputs.items():
            if net in (LOW, HIGH):
                edits.write(f"tie {cell.spare} {pin} {'low' if net == LOW else 'high'} {cluster(cell.spare)}\n")
            else:
                edits.write(f"connect {cell.spare} {pin} {net}\n")
        if output_pin != "Q":
            edits.write(f"connect {cell.spare} {output_pin} {cell.output}\n")
    for inst, pin, _old, new in kept_changes:
        if new == "-":
            edits.write(f"disconnect {inst} {pin}\n")
        elif new in (LOW, HIGH):
            edits.write(f"tie {inst} {pin} {'low' if new == LOW else 'high'} nearest\n")
        else:
            edits.write(f"connect {inst} {pin} {new}\n")
    for inst in sorted(removed):
        edits.write(f"retire {inst}\n")
log(f"{sum(1 for cell in cells if cell.spare)} spares used; edits in {args.edits}")
