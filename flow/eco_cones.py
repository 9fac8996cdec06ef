#!/usr/bin/env python3
"""Changed cones of the readback ECO"""

import argparse
import collections
import fnmatch
import hashlib
import json
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import liberty  # noqa: E402
import stage_settings  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"cones: FAIL {message}")
    sys.exit(1)


# Cell library: pin directions, clock pins, output functions and the kind of each cell
def read_library(paths):
    cells = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = liberty.block(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                group = liberty.block(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', group)
                function = re.search(r'(?<!\w)function\s*:\s*"([^"]*)"', group)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "internal",
                    "clock": bool(re.search(r'\bclock\s*:\s*"?true', group)),
                    "function": function.group(1) if function else None,
                }
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                group = liberty.block(body, bus.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', group)
                clock = bool(re.search(r'\bclock\s*:\s*"?true', group))
                for high, low in re.findall(r'\bpin\s*\(\s*"?\w+\[(\d+):(\d+)\]"?\s*\)', group):
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        pins[f"{bus.group(1)}[{bit}]"] = {"direction": direction.group(1) if direction else "input",
                                                          "clock": clock, "function": None}
            outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body):
                kind = "register"
            elif outputs and all(pins[pin]["function"] for pin in outputs):
                kind = "logic"
            else:
                kind = "macro"
            cells[match.group(1)] = {"pins": pins, "kind": kind}
    for cell in cells.values():
        if cell["kind"] != "logic":
            continue
        cell["eval"] = {}
        for pin, info in cell["pins"].items():
            if info["direction"] != "output":
                continue
            expression = info["function"].replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "MASK", expression)
            cell["eval"][pin] = compile(expression, pin, "eval")
    return cells


# Flat gate-level Verilog: ports, and each instance's master and pin connections
WORD = re.compile(r"\\\S+\s|\d+'[bh][0-9a-fA-F]+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|[{}(),.;]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(3)
    ports = {}
    widths = {}
    for kind, width, names in re.findall(r"\b(input|output|wire)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = net_name(name)
            bits = [name]
            if width:
                high, low = (int(bit) for bit in width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(max(high, low), min(high, low) - 1, -1)]
                widths[name] = bits
            if kind != "wire":
                for bit in bits:
                    ports[bit] = kind
    instances = {}
    words = [word.strip() if not word.startswith("\\") else word for word in WORD.findall(body + " ")]
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("input", "output", "wire", "assign"):
            if word == "assign":
                fail(f"{path} has an assign statement, which this reader does not take")
            while words[index] != ";":
                index += 1
            index += 1
            continue
        master, name = net_name(word), net_name(words[index + 1])
        if words[index + 2] != "(":
            fail(f"{path}: cannot read the instance {name}")
        index += 3
        connections = {}
        while words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                fail(f"{path}: cannot read a pin of {name}")
            pin = words[index + 1]
            index += 3
            nets = []
            while words[index] != ")":
                if words[index] not in "{},":
                    nets.append(net_name(words[index]))
                index += 1
            index += 1
            if len(nets) == 1 and nets[0] in widths:
                nets = widths[nets[0]]
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
        if words[index + 1] != ";":
            fail(f"{path}: no semicolon after {name}")
        index += 2
        instances[name] = (master, connections)
    return ports, instances


def constant(name):
    match = re.fullmatch(r"\d+'[bh]([01])", name)
    return int(match.group(1)) if match else None


class Design:
    """One netlist with the drivers and loads of its nets"""

    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.instances.items():
            if master not in cells:
                fail(f"{path}: {name} is a {master}, which no library holds")
            for pin, net in connections.items():
                info = cells[master]["pins"].get(pin)
                if info is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if info["direction"] == "output":
                    if net in self.driver:
                        fail(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, connections) in self.instances.items():
            if cells[master]["kind"] == "register":
                base = SUFFIX.sub("", name)
                if base in self.registers:
                    fail(f"{path}: two registers named {base}")
                self.registers[base] = name

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]

    def leaf(self, net):
        """The name of a cone's leaf for a net that no logic cell drives, else None."""
        value = constant(net)
        if value is not None:
            return f"const:{value}"
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return f"port:{net}"
            return "undriven"
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "register":
            return f"reg:{SUFFIX.sub('', name)}:{pin}"
        if kind == "gate":
            return f"gate:{name}"
        if kind == "macro":
            return f"macro:{name}:{pin}"
        master = self.instances[name][0]
        if not any(info["direction"] == "input" for info in self.cells[master]["pins"].values()):
            value = self.cells[master]["pins"][pin]["function"].strip()
            return f"const:{value}"
        return None

    def simulate(self, nets, values):
        """Bit-parallel values of nets, from random values of the leaves."""
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, ready = stack.pop()
                if net in values:
                    continue
                if ready:
                    name, pin = self.driver[net]
                    master, connections = self.instances[name]
                    inputs = {input_pin: values[connections[input_pin]] if input_pin in connections else 0
                              for input_pin, info in self.cells[master]["pins"].items()
                              if info["direction"] == "input"}
                    inputs["MASK"] = MASK
                    for output, code in self.cells[master]["eval"].items():
                        if output in connections:
                            values[connections[output]] = eval(code, {}, inputs) & MASK
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    values[net] = leaf_value(leaf)
                    continue
                stack.append((net, True))
                master, connections = self.instances[self.driver[net][0]]
                for input_pin, info in self.cells[master]["pins"].items():
                    if info["direction"] == "input" and input_pin in connections:
                        stack.append((connections[input_pin], False))
        return {net: values[net] for net in nets}

    def clock_source(self, net):
        """Follow a clock net back through buffers and inverters to a port or clock gate."""
        inverted = 0
        for _ in range(64):
            leaf = self.leaf(net)
            if leaf is not None:
                return f"{leaf}{'/inverted' if inverted else ''}"
            name, pin = self.driver[net]
            master, connections = self.instances[name]
            inputs = [input_pin for input_pin, info in self.cells[master]["pins"].items()
                      if info["direction"] == "input"]
            function = self.cells[master]["pins"][pin]["function"].replace(" ", "")
            if len(inputs) != 1 or function.strip("()!") != inputs[0]:
                return f"logic:{net}"
            inverted ^= function.startswith("(!") or function.startswith("!")
            net = connections[inputs[0]]
        return f"logic:{net}"

    def sinks(self):
        """Every point that the ECO compares: {key: ("data", net) or ("clock", net)}."""
        found = {}
        for name, (master, connections) in self.instances.items():
            kind = self.cells[master]["kind"]
            if kind == "logic":
                continue
            owner = {"register": f"reg:{SUFFIX.sub('', name)}", "gate": f"gate:{name}", "macro": f"macro:{name}"}[kind]
            for pin, info in self.cells[master]["pins"].items():
                if info["direction"] != "input" or pin not in connections:
                    continue
                found[f"{owner}/{pin}"] = ("clock" if info["clock"] else "data", connections[pin])
        for port, direction in self.ports.items():
            if direction == "output":
                found[f"port:{port}"] = ("data", port)
        return found

    def cone(self, nets):
        """Logic cells and nets behind the given nets, down to the leaves."""
        cells = set()
        inner = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in inner or self.leaf(net) is not None:
                continue
            inner.add(net)
            name = self.driver[net][0]
            cells.add(name)
            master, connections = self.instances[name]
            for pin, info in self.cells[master]["pins"].items():
                if info["direction"] == "input" and pin in connections:
                    pending.append(connections[pin])
        return cells, inner


LEAF_VALUES = {}


def leaf_value(leaf):
    if leaf.startswith("const:"):
        return MASK if leaf.endswith("1") else 0
    if leaf not in LEAF_VALUES:
        seed = int.from_bytes(hashlib.sha256(leaf.encode()).digest()[:8], "big")
        LEAF_VALUES[leaf] = random.Random(seed).getrandbits(WIDTH)
    return LEAF_VALUES[leaf]


def eco_name(name):
    return "eco_" + re.sub(r"[^\w]", "_", name).strip("_")


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells and the macros")
    parser.add_argument("--out", required=True, help="folder for the patch and its report")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells = read_library(args.lib)
    release = Design(args.release, cells)
    patched = Design(args.patched, cells)
    print(f"cones: release {len(release.instances)} cells, {len(release.registers)} registers")
    print(f"cones: patched {len(patched.instances)} cells, {len(patched.registers)} registers")

    # Registers that the resynthesis leaves out, or whose kind of flop changes. Synthesis may drop
    # a register that it proves nothing needs; the layout keeps it, with the logic that it drives,
    # as release 1.0 has it.
    removed = sorted(set(release.registers) - set(patched.registers))
    for base in set(patched.registers) & set(release.registers):
        old_pins = set(cells[release.instances[release.registers[base]][0]]["pins"])
        new_pins = set(cells[patched.instances[patched.registers[base]][0]]["pins"])
        if old_pins != new_pins:
            fail(f"{base} changes its kind of flop ({release.instances[release.registers[base]][0]} to "
                 f"{patched.instances[patched.registers[base]][0]})")
    old_gates = {name for name in release.instances if release.kind(name) == "gate"}
    new_gates = {name for name in patched.instances if patched.kind(name) == "gate"}
    if old_gates - new_gates:
        fail(f"the patch removes clock gates {sorted(old_gates - new_gates)}")
    old_macros = {name: master for name, (master, _) in release.instances.items() if release.kind(name) == "macro"}
    new_macros = {name: master for name, (master, _) in patched.instances.items() if patched.kind(name) == "macro"}
    if old_macros != new_macros:
        fail("the patch adds, removes or changes macros")
    if release.ports != patched.ports:
        fail("the patch changes the ports")

    # Compare every sink: data pins by their values from the same random leaves, clock pins by source
    old_sinks = release.sinks()
    new_sinks = patched.sinks()
    old_values = release.simulate([net for kind, net in old_sinks.values() if kind == "data"], {})
    new_values = patched.simulate([net for kind, net in new_sinks.values() if kind == "data"], {})
    changed = []
    for key, (kind, net) in sorted(new_sinks.items()):
        if key not in old_sinks:
            changed.append(key)
            continue
        old_kind, old_net = old_sinks[key]
        if kind == "clock":
            if release.clock_source(old_net) != patched.clock_source(net):
                changed.append(key)
        elif old_values[old_net] != new_values[net]:
            changed.append(key)
    for key in old_sinks:
        if key not in new_sinks and key.split("/")[0][4:] not in removed:
            fail(f"{key} has no counterpart in the patched netlist")

    # Carry the registers that the settings name although their function is the same, because
    # synthesis built their cones anew in a form that the proof against the resynthesized
    # netlist cannot match with release 1.0's
    carried = []
    for pattern in stage_settings.read("eco_edit").get("eco_carry_registers", "").split():
        found = [key for key, (kind, net) in new_sinks.items() if kind == "data" and key.startswith("reg:")
                 and fnmatch.fnmatchcase(key[4:].split("/")[0], pattern)]
        if not found:
            fail(f"eco_carry_registers names {pattern}, which matches no register")
        carried += [key for key in found if key not in changed]
    changed += sorted(carried)

    # The new logic: every changed data pin's cone in the patched netlist, with new registers and gates
    data_nets = [new_sinks[key][1] for key in changed if new_sinks[key][0] == "data"]
    cone_cells, cone_nets = patched.cone(data_nets)
    new_owners = sorted({key.split("/")[0] for key in changed
                         if key.split("/")[0].startswith(("reg:", "gate:")) and key.split("/")[0] not in
                         {sink.split("/")[0] for sink in old_sinks}})

    def token(net):
        if net in cone_nets:
            return eco_name(net)
        leaf = patched.leaf(net)
        if leaf == "undriven":
            fail(f"{net} in a changed cone has no driver")
        return leaf

    # Release cells left without loads once the changed pins leave their old nets
    cut = collections.Counter()
    for key in changed:
        if key in old_sinks and old_sinks[key][0] == "data" and "/" in key:
            cut[old_sinks[key][1]] += 1
    remaining = {net: len(loads) + (release.ports.get(net) == "output") for net, loads in release.loads.items()}
    for net, count in cut.items():
        remaining[net] = remaining.get(net, 0) - count
    dead = set()
    pending = [net for net, count in cut.items() if remaining[net] == 0]
    while pending:
        net = pending.pop()
        if net not in release.driver or release.leaf(net) is not None:
            continue
        name = release.driver[net][0]
        master, connections = release.instances[name]
        outputs = [connections[pin] for pin, info in cells[master]["pins"].items()
                   if info["direction"] == "output" and pin in connections]
        if name in dead or any(remaining.get(output, 0) > 0 for output in outputs):
            continue
        dead.add(name)
        for pin, info in cells[master]["pins"].items():
            if info["direction"] == "input" and pin in connections:
                remaining[connections[pin]] = remaining.get(connections[pin], 0) - 1
                if remaining[connections[pin]] == 0:
                    pending.append(connections[pin])

    # Nets whose pins the patch changes: its own, the leaves that it loads and the changed pins' old nets
    leaf_nets = {patched.leaf(net) for name in cone_cells for pin, net in patched.instances[name][1].items()
                 if net not in cone_nets and cells[patched.instances[name][0]]["pins"][pin]["direction"] == "input"}
    leaf_nets |= {patched.leaf(new_sinks[key][1]) for key in changed if new_sinks[key][1] not in cone_nets}
    old_nets = {old_sinks[key][1] for key in changed if key in old_sinks}

    # Write the patch: new cells and registers, then the pins that change their net
    lines = []
    for owner in new_owners:
        kind, name = owner.split(":", 1)
        instance = patched.registers[name] if kind == "reg" else name
        lines.append(f"eco_instance {kind} {tcl_word(instance)} {patched.instances[instance][0]}")
    for name in sorted(cone_cells):
        master, connections = patched.instances[name]
        pins = []
        for pin, net in sorted(connections.items()):
            pins += [pin, tcl_word(token(net))]
        lines.append(f"eco_cell {tcl_word(eco_name(name))} {master} {{{' '.join(pins)}}}")
    for key in changed:
        owner, pin = key.split("/") if "/" in key else (key, "")
        kind, net = new_sinks[key]
        if kind == "clock":
            source = patched.clock_source(net)
            lines.append(f"eco_clock {tcl_word(owner)} {pin} {tcl_word(source)}")
        else:
            lines.append(f"eco_connect {tcl_word(owner)} {pin or '-'} {tcl_word(token(net))}")
    (out / "patch.tcl").write_text("".join(line + "\n" for line in lines))

    # Report the changed points by owner, and the size of the new logic
    masters = collections.Counter(patched.instances[name][0] for name in cone_cells)
    groups = collections.Counter(re.sub(r"\[\d+\]", "[]", key.split("/")[0]) + "/" + re.sub(r"\[\d+\]", "[]",
                                 key.split("/")[-1]) for key in changed)
    report = {
        "added_registers": [owner for owner in new_owners if owner.startswith("reg:")],
        "kept_registers": removed,
        "added_gates": [owner for owner in new_owners if owner.startswith("gate:")],
        "changed_pins": changed,
        "carried_pins": carried,
        "cone_cells": len(cone_cells),
        "dead_release_cells": len(dead),
        "leaf_nets": len(leaf_nets),
        "old_nets": len(old_nets),
        "cone_nets": len(cone_nets),
        "cone_masters": dict(masters.most_common()),
    }
    (out / "cones.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"cones: {len(new_owners)} new registers and clock gates, {len(changed)} changed pins, "
          f"{len(cone_cells)} cells in their cones")
    print(f"cones: {len(removed)} registers that the resynthesis leaves out and the layout keeps: "
          f"{' '.join(removed[:4])}")
    print(f"cones: {len(carried)} pins carried with an unchanged function, as the settings ask")
    print(f"cones: {len(dead)} release cells drive only the changed pins' old cones and fall away")
    print(f"cones: {len(cone_nets)} new nets, {len(leaf_nets)} leaf nets that they load, {len(old_nets)} old nets of changed pins")
    for group, count in sorted(groups.items()):
        print(f"cones:   {count:5d}  {group}")
    print(f"cones: wrote {out / 'patch.tcl'}")


if __name__ == "__main__":
    main()
