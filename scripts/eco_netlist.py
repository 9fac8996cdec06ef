#!/usr/bin/env python3
"""Clock gates of a patched netlist under the names of record"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--record", required=True, help="synthesized netlist of record")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched sources")
parser.add_argument("--out", required=True, help="patched netlist with its clock gates renamed")
parser.add_argument("--gate-pattern", default=r"__s?dlclkp_\d+$")
parser.add_argument("--pairing", choices=("contain", "equal"), default="contain",
                    help="pair a patched gate with the gate of record whose registers it contains, "
                         "or only with one that clocks exactly the same registers")
args = parser.parse_args()

IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
NUMBERED = re.compile(r"_\d+_$")


def log(text):
    print(f"eco netlist: {text}", flush=True)


# Gates of a netlist with their clock output nets and registers, and the netlist's instance names
def gates(text):
    instances = []
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances.append((master, name, pins))
    found = {}
    for master, name, pins in instances:
        if re.search(args.gate_pattern, master) and "GCLK" in pins:
            found[pins["GCLK"]] = [name, set()]
    for master, name, pins in instances:
        clock = pins.get("CLK")
        if clock in found and not re.search(args.gate_pattern, master):
            found[clock][1].add(name)
    names = {name for _master, name, _pins in instances}
    return {name: (net, frozenset(registers)) for net, (name, registers) in found.items()}, names


record_text = open(args.record).read()
patched_text = open(args.patched).read()
record, record_instances = gates(record_text)
patched, _patched_instances = gates(patched_text)
if not record or not patched:
    sys.exit(f"eco netlist: FAIL no clock gates read ({len(record)} of record, {len(patched)} patched)")
by_registers = {registers: (name, net) for name, (net, registers) in record.items() if registers}
by_register = {}
for name, (net, registers) in record.items():
    for register in registers:
        by_register[register] = name


# Gate of record for a patched gate: the one with the same registers, or, where containment is
# allowed, the one whose registers the patched gate holds beside registers that come with the
# change
def record_gate(registers):
    if registers in by_registers:
        return by_registers[registers], 0
    if args.pairing != "contain":
        return None, 0
    candidates = {by_register[register] for register in registers if register in by_register}
    if len(candidates) != 1:
        return None, 0
    name = candidates.pop()
    net, record_registers = record[name]
    added = registers - record_registers
    if record_registers < registers and not (added & record_instances):
        return (name, net), len(added)
    return None, 0


# Pair gates, by plain names only
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
renames = {}
kept_names = set()
paired = 0
contained = []
for name, (net, registers) in patched.items():
    match, added = record_gate(registers)
    if match is None:
        continue
    record_name, record_net = match
    if (name, net) == (record_name, record_net):
        kept_names.add(name)
        paired += 1
        if added:
            contained.append((record_name, len(record[record_name][1]), added))
    elif all(PLAIN.match(word) for word in (name, net, record_name, record_net)):
        renames[name] = record_name
        renames[net] = record_net
        paired += 1
        if added:
            contained.append((record_name, len(record[record_name][1]), added))

# A gate left unpaired takes a name of its own where synthesis happened to give it the name of a
# gate of record with other registers, which the router would otherwise pair with it by name
unpaired = 0
for name, (net, registers) in patched.items():
    if name in renames or name in kept_names or name not in record or record[name][1] == registers:
        continue
    if not PLAIN.match(name):
        sys.exit(f"eco netlist: FAIL gate {name} shares its name with a gate of record of other registers")
    renames[name] = f"{name}_patched"
    unpaired += 1

# Give the patched netlist's numbered cells and nets names of their own. The router pairs cells by
# name, and synthesis numbers afresh, so a numbered cell of record would otherwise take on the
# function of an unrelated patched cell of the same number.
present = set(IDENTIFIER.findall(patched_text))
taken = present | set(IDENTIFIER.findall(record_text))
for name, new_name in renames.items():
    if new_name.endswith("_patched") and new_name in taken:
        sys.exit(f"eco netlist: FAIL {new_name} is taken too")
targets = set(renames.values())
numbered = 0
for word in present:
    if word in renames or not NUMBERED.match(word):
        continue
    renames[word] = f"_patched{word}"
    numbered += 1
    if renames[word] in taken:
        sys.exit(f"eco netlist: FAIL {renames[word]} is taken too")

# Move any other object that holds a name of record out of the way
for target in targets:
    if target in present and target not in renames:
        renames[target] = f"{target}eco"
        if renames[target] in present:
            sys.exit(f"eco netlist: FAIL {renames[target]} is taken too")

text = IDENTIFIER.sub(lambda match: renames.get(match.group(0), match.group(0)), patched_text)
open(args.out, "w").write(text)
by_name = sum(1 for name in patched if name not in renames and name in record)
log(f"{len(record)} clock gates of record, {len(patched)} patched, {paired} paired by their registers "
    f"({args.pairing} rule), {by_name} by their own names, {len(patched) - paired - by_name} new")
for record_name, count, added in sorted(contained):
    log(f"{record_name} kept: its {count} registers and {added} added ones")
log(f"{len(contained)} gates of record kept with added registers; {unpaired} unpaired gates and {numbered} numbered "
    f"names of the patched netlist renamed")
