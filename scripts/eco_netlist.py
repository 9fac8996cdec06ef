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
args = parser.parse_args()

IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def log(text):
    print(f"eco netlist: {text}", flush=True)


# Gates of a netlist: name, clock output net and the registers on it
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
    return {name: (net, frozenset(registers)) for net, (name, registers) in found.items()}


record_text = open(args.record).read()
patched_text = open(args.patched).read()
record = gates(record_text)
patched = gates(patched_text)
if not record or not patched:
    sys.exit(f"eco netlist: FAIL no clock gates read ({len(record)} of record, {len(patched)} patched)")
by_registers = {registers: (name, net) for name, (net, registers) in record.items() if registers}

# Pair gates that clock the same registers, by plain names only
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
renames = {}
paired = 0
for name, (net, registers) in patched.items():
    if registers in by_registers:
        record_name, record_net = by_registers[registers]
        if all(PLAIN.match(word) for word in (name, net, record_name, record_net)):
            renames[name] = record_name
            renames[net] = record_net
            paired += 1

# Move any other object that holds a name of record out of the way
present = set(IDENTIFIER.findall(patched_text))
for target in set(renames.values()):
    if target in present and target not in renames:
        renames[target] = f"{target}eco"
        if renames[target] in present:
            sys.exit(f"eco netlist: FAIL {renames[target]} is taken too")

text = IDENTIFIER.sub(lambda match: renames.get(match.group(0), match.group(0)), patched_text)
open(args.out, "w").write(text)
log(f"{len(record)} clock gates of record, {len(patched)} patched, {paired} paired by their registers, "
    f"{len(patched) - paired} new")
