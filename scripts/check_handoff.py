#!/usr/bin/env python3
"""Hand-off views of the block"""

import argparse
import collections
import hashlib
import itertools
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

import klayout.db as kdb

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import stage_settings as settings  # noqa: E402

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of the hand-off views")
parser.add_argument("--top", default="subband_equalizer", help="cell that every view names")
parser.add_argument("--module", help="the RTL top that the cell was built from, where its name differs")
parser.add_argument("--corners", default="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
parser.add_argument("--cell-libs", default=str(KIT / "sky130_fd_sc_hd/lib"),
                    help="folder of the cell library's corners, for the constraints' sessions")
parser.add_argument("--project-sdc", default="constraints/{mode}.sdc",
                    help="the project's own constraints of a mode, which the delivered ones must agree with")
parser.add_argument("--macro-lib", default=str(KIT / "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"),
                    help="the SRAM's timing view, for the constraints' session")
parser.add_argument("--chains", required=True, help="stitching report that the scan description must agree with")
parser.add_argument("--signed-def", help="signed-off DEF, which the delivered DEF must equal but for its name")
parser.add_argument("--signed-gds", help="signed-off GDS, which the delivered GDS must equal but for its top's name")
parser.add_argument("--signed-netlist", help="signed-off netlist, which the delivered one must equal but for its name")
parser.add_argument("--lef", help="abstract to check in place of the one in the folder")
parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                    help="timing view of a corner to check in place of the one in the folder")
parser.add_argument("--sdc", action="append", default=[], metavar="MODE.CORNER=FILE",
                    help="constraints of a mode and corner to check, and time, in place of the ones in the folder")
parser.add_argument("--manifest", help="manifest to check in place of the one in the folder")
parser.add_argument("--spares", help="spare list to check in place of the one in the folder")
parser.add_argument("--layout", help="layout that the manifest must name")
parser.add_argument("--revision", help="metal revision that the manifest must name")
parser.add_argument("--base-def", help="routed DEF of the revision's base, for the spares' marks and the manifest")
parser.add_argument("--base-gds", help="GDS of the revision's base, which the masks file must compare against")
parser.add_argument("--masks", help="masks file to check in place of the one in the folder")
parser.add_argument("--signoff-report", help="sign-off report of the revision, which must pass on the signed-off DEF")
args = parser.parse_args()

setup = settings.read("setup")
floorplan = settings.read("floorplan")
handoff = settings.read("handoff")
supplies = {setup["power_net"]: "POWER", setup["ground_net"]: "GROUND"}
track_layer = handoff["open_track_layer"]
pin_layers = set(handoff["pin_only_layers"].split())
folder = pathlib.Path(args.dir)
corners = args.corners.split()
modes = args.modes.split()
failures = []


def result(name, ok, detail):
    print(f"check: {'ok  ' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def compare(name, found, ports):
    """Compare a view's signal pins and their directions with the netlist's ports."""
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    turned = sorted(pin for pin in set(found) & set(ports) if found[pin] and found[pin] != ports[pin])
    faults = []
    if missing:
        faults.append(f"missing {' '.join(missing[:8])}" + (" ..." if len(missing) > 8 else ""))
    if extra:
        faults.append(f"not in the netlist {' '.join(extra[:8])}" + (" ..." if len(extra) > 8 else ""))
    if turned:
        faults.append(f"direction differs on {' '.join(turned[:8])}")
    result(name, not faults, "; ".join(faults) or f"{len(found)} ports, as the netlist")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


# Views: present and not empty
given_sdc = dict(item.split("=", 1) for item in args.sdc)
given_liberty = dict(item.split("=", 1) for item in args.liberty)
module = args.module or args.top
views = {"database": folder / f"{args.top}.odb",
         "def": folder / f"{args.top}.def",
         "gds": folder / f"{args.top}.gds",
         "lef": pathlib.Path(args.lef) if args.lef else folder / f"{args.top}.lef",
         "netlist": folder / f"{args.top}.v",
         "power netlist": folder / f"{args.top}.pwr.v",
         "rules": folder / f"{args.top}.rules.txt",
         "scan": folder / f"{args.top}.scan.txt",
         "spares": pathlib.Path(args.spares) if args.spares else folder / f"{args.top}.spares.txt",
         "manifest": pathlib.Path(args.manifest) if args.manifest else folder / f"{args.top}.manifest.txt"}
if args.revision:
    views["masks"] = pathlib.Path(args.masks) if args.masks else folder / f"{args.top}.masks.txt"
for mode in modes:
    for corner in corners:
        views[f"{mode} {corner} constraints"] = pathlib.Path(given_sdc.get(f"{mode}.{corner}",
                                                                          folder / f"{args.top}.{mode}.{corner}.sdc"))
for corner in corners:
    views[f"{corner} timing"] = pathlib.Path(given_liberty.get(corner, folder / f"{args.top}.{corner}.lib"))
    views[f"{corner} parasitics"] = folder / f"{args.top}.{corner}.spef"
own_names = [f"{args.top}.{end}" for end in ["odb", "def", "gds", "lef", "v", "pwr.v", "rules.txt", "scan.txt", "spares.txt"]
             + (["masks.txt"] if args.revision else [])
             + [f"{mode}.{corner}.sdc" for mode in modes for corner in corners] + [f"{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]]
present = {}
for kind, path in views.items():
    size = path.stat().st_size if path.is_file() else None
    present[kind] = bool(size)
    result(f"view {path.name}", bool(size), "missing" if size is None else f"{size:,} bytes")


# Ports of the netlist's top module
def verilog_ports(path):
    text = path.read_text()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);(.*?)(?=^\s*(?:wire|reg|assign|\w+\s+\S+\s*\())",
                       text, re.S | re.M)
    if not header:
        return None
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 header.group(2), re.M):
        for name in names.replace(",", " ").split():
            for bit in bits(name.lstrip("\\"), msb or None, lsb or None):
                ports[bit] = direction
    return ports


ports = verilog_ports(views["netlist"]) if present["netlist"] else None
if present["netlist"]:
    result("netlist ports", bool(ports), f"{len(ports)} ports of {args.top}" if ports else f"no module {args.top}")
if present["power netlist"] and ports:
    powered = verilog_ports(views["power netlist"])
    if powered is None:
        result("power netlist ports", False, f"no module {args.top}")
    else:
        lacking = sorted(set(supplies) - set(powered))
        result("power netlist supplies", not lacking,
               f"lacks {' '.join(lacking)}" if lacking else f"{' and '.join(supplies)} present")
        compare("power netlist ports", {name: direction for name, direction in powered.items() if name not in supplies},
                ports)


# Abstract: signal pins, supply pins on the grid's layer, the reserved tracks left open
def read_lef(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(args.top)}\n(.*?)^END {re.escape(args.top)}", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1) if use else "SIGNAL",
                      "layers": set(re.findall(r"LAYER (\S+)", pin_body))}
    obstructions = {}
    obstruction_text = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
    layer = None
    for line in (obstruction_text.group(1) if obstruction_text else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructions": obstructions}


if present["lef"]:
    abstract = read_lef(views["lef"])
    if abstract is None:
        result("LEF macro", False, f"no MACRO {args.top}")
    else:
        signal = {name: pin["direction"] for name, pin in abstract["pins"].items() if name not in supplies}
        if ports:
            compare("LEF pins", signal, ports)
        for net, use in supplies.items():
            pin = abstract["pins"].get(net)
            ok = bool(pin) and pin["use"] == use and bool(pin["layers"] & pin_layers)
            result(f"LEF supply pin {net}", ok, "missing" if not pin else
                   f"USE {pin['use']} on {' '.join(sorted(pin['layers']))}")

        # Obstructions on the pin layers, and reserved tracks covered over the block's height
        on_pin_layers = sum(len(abstract["obstructions"].get(layer, [])) for layer in pin_layers)
        result("LEF pin layers", not on_pin_layers,
               f"{on_pin_layers} obstructions on {' '.join(sorted(pin_layers))}" if on_pin_layers
               else f"only pins on {' '.join(sorted(pin_layers))}")
        width, height = abstract["size"]
        offset = float(floorplan["reserved_offset"])
        pitch = float(floorplan["reserved_pitch"])
        half = float(floorplan["reserved_width"]) / 2
        covers = abstract["obstructions"].get(track_layer, [])
        tracks = closed = 0
        centre = offset
        while centre + half <= width:
            spans = sorted((y0, y1) for x0, y0, x1, y1 in covers if x0 < centre + half and x1 > centre - half)
            reach = 0.0
            for y0, y1 in spans:
                if y0 > reach:
                    break
                reach = max(reach, y1)
            tracks += 1
            closed += reach >= height
            centre += pitch
        result("LEF reserved tracks", bool(covers) and tracks > 0 and not closed,
               f"no {track_layer} obstructions" if not covers else
               f"{tracks - closed} of {tracks} reserved {track_layer} tracks open over part of the block")


# Timing views: the same ports, and the cell library's corner
def read_liberty(path):
    text = path.read_text()
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(args.top)}\"?\s*\)\s*\{{", text)
    if not cell:
        return None
    found = {}
    for name, pin_body in re.findall(r"\bpin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{([^{}]*)", text[cell.end():]):
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        for bit in bits(*ranged.groups()) if ranged else [name]:
            found[bit] = direction.group(1) if direction else ""
    nominal = {key: float(value) for key, value in
               re.findall(r"\bnom_(temperature|voltage)\s*:\s*(-?[\d.]+)", text[:cell.start()])}
    supply = set(re.findall(r"\bpg_pin\s*\(\s*\"?(\w+)\"?\s*\)", text[cell.end():]))
    return found, nominal, supply


for corner in corners:
    if not present[f"{corner} timing"]:
        continue
    view = read_liberty(views[f"{corner} timing"])
    if view is None:
        result(f"{corner} timing cell", False, f"no cell {args.top}")
        continue
    found, nominal, supply = view
    if ports:
        compare(f"{corner} timing pins", found, ports)
    parts = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if parts:
        temperature = float(parts.group(2)) * (-1 if parts.group(1) else 1)
        voltage = float(f"{parts.group(3)}.{parts.group(4)}")
        ok = nominal.get("temperature") == temperature and nominal.get("voltage") == voltage
        result(f"{corner} timing corner", ok,
               f"nominal {nominal.get('temperature')} C and {nominal.get('voltage')} V")
    lacking = sorted(set(supplies) - supply)
    result(f"{corner} timing supplies", not lacking, f"lacks {' '.join(lacking)}" if lacking else "present")


# Parasitics: the design and its ports
def spef_ports(path):
    design = None
    names = {}
    found = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and not words[0][1:].isdigit():
                section = None
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                found[names.get(words[0], words[0]).replace("\\", "")] = \
                    {"I": "input", "O": "output", "B": "inout"}.get(words[1], "")
    return design, found


for corner in corners:
    if not present[f"{corner} parasitics"]:
        continue
    design, found = spef_ports(views[f"{corner} parasitics"])
    result(f"{corner} parasitics design", design == args.top, f"design {design}")
    if ports:
        compare(f"{corner} parasitics ports", found, ports)


# Routed DEF: the design, its outline as the abstract's, and whole
if present["def"]:
    head = []
    with open(views["def"]) as layout:
        for line in layout:
            head.append(line)
            if line.startswith("DIEAREA") or len(head) > 200:
                break
        layout.seek(max(0, os.path.getsize(views["def"]) - 200))
        tail = layout.read()
    text = "".join(head)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    faults = []
    if not design or design.group(1) != args.top:
        faults.append(f"design {design.group(1) if design else 'not named'}")
    if "END DESIGN" not in tail:
        faults.append("cut short, without END DESIGN")
    size = None
    if units and die:
        scale = int(units.group(1))
        x0, y0, x1, y1 = (int(value) for value in die.groups())
        size = ((x1 - x0) / scale, (y1 - y0) / scale)
        if present["lef"] and abstract and any(abs(a - b) > 0.001 for a, b in zip(size, abstract["size"])):
            faults.append(f"die {size[0]} x {size[1]} um, the abstract {abstract['size'][0]} x {abstract['size'][1]} um")
    else:
        faults.append("no units or die area")
    result("DEF", not faults, "; ".join(faults) or f"design {args.top}, die {size[0]:.2f} x {size[1]:.2f} um, whole")


# Product rule report: a clean verdict and the rule table
if present["rules"]:
    text = views["rules"].read_text()
    clean = re.search(r"reserved tracks 0, clock trunks 0, padding 0 violations", text)
    table = "Rules applied" in text and "Cells held to the padding rule" in text
    result("rule report", bool(clean) and table,
           "reserved tracks 0, clock trunks 0, padding 0, with the rule table" if clean and table
           else ("no clean verdict" if not clean else "no rule table"))


# Scan description: the stitched chains and their lengths
if present["scan"]:
    described = {int(number): int(length) for number, length in
                 re.findall(r"^\s*(\d+)\s+(\d+)\s+scan_in\[", views["scan"].read_text(), re.M)}
    try:
        stitched = {int(number): int(length) for number, length in
                    re.findall(r"^chain (\d+) (\d+)$", pathlib.Path(args.chains).read_text(), re.M)}
    except OSError as error:
        stitched = {}
        result("scan chains", False, f"cannot read the stitching report: {error}")
    if stitched:
        result("scan chains", described == stitched,
               f"{len(described)} chains, {sum(described.values())} flops, as stitched" if described == stitched
               else f"described {described}, stitched {stitched}")


# Constraints: each mode and corner alone in a fresh session with the netlist, that corner's
# cells and the SRAM's view. A sourced file, an unknown command or a name that matches nothing
# fails. The session then reads the corner's parasitics and times the ports, and a second
# session times them under the project's own constraints, which must agree.
SESSION = r"""
# Constraints alone
read_liberty {liberty}
read_liberty {macro_lib}
read_verilog {netlist}
link_design {top}

# Refuse any file that the constraints source
rename source handoff_source
proc source {{args}} {{ error "handoff-sdc: sources [lindex $args end]" }}

# Read the constraints
puts "handoff-sdc: reading {sdc}"
if {{[catch {{read_sdc {sdc}}} message]}} {{
    puts "handoff-sdc: stopped: $message"
    exit 1
}}
puts "handoff-sdc: read, clocks [lmap clock [all_clocks] {{get_name $clock}}]"
rename source {{}}
rename handoff_source source

# Time the ports on the corner's parasitics
read_spef {spef}
{measure}
"""

REFERENCE = r"""
# Project's own constraints
read_liberty {liberty}
read_liberty {macro_lib}
read_verilog {netlist}
link_design {top}
read_spef {spef}

# Constrain the mode on the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
{measure}
"""

MEASURE = r"""
foreach {{group direction patterns}} {{{groups}}} {{
    foreach port [get_ports $patterns] {{
        foreach side {{max min}} {{
            set worst ""
            foreach path [find_timing_paths -$direction $port -path_delay $side -group_path_count 1] {{
                set slack [get_property $path slack]
                if {{$worst eq "" || $slack < $worst}} {{
                    set worst $slack
                }}
            }}
            puts "handoff-slack: $group [get_full_name $port] $side [expr {{$worst eq "" ? "none" : $worst}}]"
        }}
    }}
}}
"""

# Port groups compared in each mode
PORT_GROUPS = {
    "func": [("s_axis_in", "from", "s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid"),
             ("s_axis_tready", "to", "s_axis_tready"),
             ("m_axis_out", "to", "m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid"),
             ("m_axis_tready", "from", "m_axis_tready")],
    "shift": [("scan_in", "from", "scan_in[*]"),
              ("scan_en", "from", "scan_en"),
              ("scan_out", "to", "scan_out[*]")],
}
tolerance = float(handoff["sdc_agreement"])


def run_session(template, script, log, **fields):
    """Run one timing session, and return its exit status and its log's lines."""
    script.write_text(template.format(**fields))
    with open(log, "w") as output:
        status = subprocess.call(shlex.split(args.timer) + [str(script)], stdout=output, stderr=subprocess.STDOUT,
                                 cwd=ROOT)
    return status, log.read_text().splitlines()


def slacks(lines):
    """Worst slack of each port and side, by port group."""
    found = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["handoff-slack:"] and len(words) == 5:
            group, port, side, value = words[1:]
            found.setdefault((group, side), {})[port] = value
    return found


agreement_rows = []
timed = 0
for mode in modes:
    for corner in corners:
        kind = f"{mode} {corner} constraints"
        if not present[kind] or (given_sdc and f"{mode}.{corner}" not in given_sdc):
            continue
        path = views[kind]
        name = f"{mode} {corner}"
        text = path.read_text()
        sourced = [f"{words.split()[-1]} at line {number}" for number, line in enumerate(text.splitlines(), start=1)
                   for words in re.findall(r"(?:^|[;\[{])\s*(source\s+\S+)", line) if not line.lstrip().startswith("#")]
        helper = re.findall(r"at_mean_arrival|mean_clock_arrival", text)
        clocks = re.findall(r"^\s*create_clock\s.*-name\s+(\S+)", text, re.M)
        stated = re.search(rf"^# Clock arrival of \S+ at {re.escape(corner)},", text, re.M)
        faults = [f"sources {item}" for item in sourced] + (["calls sign-off's helper"] if helper else []) \
            + ([] if stated else [f"no comment giving the clock arrival at {corner}"])
        result(f"{name} constraints text", bool(clocks) and not faults,
               "; ".join(faults) or (f"clocks {' '.join(clocks)}, no source" if clocks else "no clock"))
        if not present["netlist"] or not present[f"{corner} parasitics"]:
            continue

        # Read the delivered constraints alone, then time them
        work = folder / "work" / "constraints" if not args.sdc else pathlib.Path(path).parent
        work.mkdir(parents=True, exist_ok=True)
        liberty = pathlib.Path(args.cell_libs).resolve() / f"sky130_fd_sc_hd__{corner}.lib"
        groups = " ".join(f"{group} {direction} {{{patterns}}}" for group, direction, patterns in PORT_GROUPS[mode])
        common = dict(liberty=liberty, macro_lib=pathlib.Path(args.macro_lib).resolve(),
                      netlist=views["netlist"].resolve(), top=args.top,
                      spef=views[f"{corner} parasitics"].resolve(), measure=MEASURE.format(groups=groups))
        print(f"check: timing {name} delivered constraints", flush=True)
        log = work / f"{mode}.{corner}.alone.log"
        status, lines = run_session(SESSION, work / f"{mode}.{corner}.alone.tcl", log, sdc=path.resolve(), **common)
        timed += 1
        started = next((index for index, line in enumerate(lines) if line.startswith("handoff-sdc: reading")), None)
        finished = next((line for line in lines if line.startswith("handoff-sdc: read,")), None)
        stopped = next((line for line in lines if line.startswith("handoff-sdc: stopped:")), None)
        faults = []
        if started is None:
            faults.append(f"the session stopped before the constraints, see {log}")
        else:
            for line in lines[started + 1:]:
                if line.startswith("handoff-sdc: read,"):
                    break
                if re.search(r"\[(WARNING|ERROR) ", line):
                    faults.append(line.strip())
        if stopped:
            unknown = re.search(r'invalid command name "([^"]+)"', stopped)
            refused = re.search(r"handoff-sdc: sources (\S+)", stopped)
            faults.append(f"unknown command {unknown.group(1)}" if unknown else
                          f"sources {refused.group(1)}" if refused else stopped)
        if status != 0 and not faults:
            faults.append(f"the session ended with status {status}, see {log}")
        if finished is None and not faults:
            faults.append(f"the constraints were not read to the end, see {log}")
        result(f"{name} constraints alone", not faults,
               "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "") if faults
               else f"{finished.split(', ', 1)[1]}, no warning, in a session with only the netlist and Liberty")
        if faults:
            continue
        delivered = slacks(lines)

        # Time the project's own constraints in the same setting
        print(f"check: timing {name} with the project's constraints", flush=True)
        project = (ROOT / args.project_sdc.format(mode=mode)).resolve()
        log = work / f"{mode}.{corner}.project.log"
        status, lines = run_session(REFERENCE, work / f"{mode}.{corner}.project.tcl", log, sdc=project, **common)
        reference = slacks(lines)
        if status != 0 or not reference:
            result(f"{name} agreement", False, f"the session with the project's constraints failed, see {log}")
            continue

        # Compare the worst slack of every port, and print each group's worst
        faults = []
        compared = 0
        for group, _, _ in PORT_GROUPS[mode]:
            for side, check in (("max", "setup"), ("min", "hold")):
                ours = delivered.get((group, side), {})
                theirs = reference.get((group, side), {})
                ports = sorted(set(ours) | set(theirs))
                timed_ports = [port for port in ports if ours.get(port, "none") != "none"
                               and theirs.get(port, "none") != "none"]
                if not timed_ports:
                    faults.append(f"{group} {check} not timed")
                    continue
                for port in ports:
                    if port not in timed_ports and (ours.get(port, "none") != "none" or theirs.get(port, "none") != "none"):
                        faults.append(f"{port} {check} timed under one set of constraints only "
                                      f"({ours.get(port)}, {theirs.get(port)})")
                widest = None
                for port in timed_ports:
                    difference = float(ours[port]) - float(theirs[port])
                    agreement_rows.append((corner, mode, port, check, float(ours[port]), float(theirs[port]), difference))
                    compared += 1
                    if widest is None or abs(difference) > abs(widest[1]):
                        widest = (port, difference)
                    if abs(difference) > tolerance:
                        faults.append(f"{port} {check} {float(ours[port]):.3f} ns against {float(theirs[port]):.3f} ns")
                worst_ours = min(float(ours[port]) for port in timed_ports)
                worst_theirs = min(float(theirs[port]) for port in timed_ports)
                print(f"agreement: {corner} {mode} {group} {check} delivered {worst_ours:.3f} ns, "
                      f"project {worst_theirs:.3f} ns, {len(timed_ports)} ports, widest port difference "
                      f"{widest[1] * 1000:+.1f} ps at {widest[0]}", flush=True)
        result(f"{name} agreement", not faults, "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4
               else "") if faults else
               f"{compared} port slacks within {tolerance * 1000:.0f} ps of the project's constraints")
if given_sdc and not timed:
    result("constraints given", False, f"none of {', '.join(given_sdc)} is a mode and corner of the hand-off")
if agreement_rows:
    widest = max(abs(row[6]) for row in agreement_rows)
    print(f"agreement: {len(agreement_rows)} port slacks compared, largest difference {widest * 1000:.1f} ps")


# Cell name: every view names the delivered cell alone. Where the cell is renamed from the RTL
# top, no view keeps the old name, so that a chip library can hold both grades.
def named(kind, names, what):
    ok = names == [args.top]
    result(f"{kind} cell name", ok, f"{what} {', '.join(names) or 'none'}"
           + ("" if ok else f", where the cell is {args.top}"))


def module_lines(path):
    names = []
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s*module\s+\\?([^\s(;]+)", line)
            if found:
                names.append(found.group(1))
    return names


if present["lef"]:
    named("LEF", re.findall(r"^MACRO\s+(\S+)", views["lef"].read_text(), re.M), "MACRO")
for kind in ("netlist", "power netlist"):
    if present[kind]:
        named(kind, module_lines(views[kind]), "module")
for corner in corners:
    if present[f"{corner} timing"]:
        text = views[f"{corner} timing"].read_text()
        library = re.search(r"\blibrary\s*\(\s*\"?([^\"\)\s]+)", text)
        named(f"{corner} timing", re.findall(r"\bcell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", text), "cell")
        expected = f"{args.top}_{corner}"
        result(f"{corner} timing library name", bool(library) and library.group(1) == expected,
               f"library {library.group(1) if library else 'not named'}"
               + ("" if library and library.group(1) == expected else f", where {expected} is delivered"))
for mode in modes:
    for corner in corners:
        kind = f"{mode} {corner} constraints"
        if not present[kind]:
            continue
        text = views[kind].read_text()
        designs = re.findall(r"^\s*current_design\s+(\S+)", text, re.M)
        kept = module != args.top and re.search(rf"(?<![\w/.$]){re.escape(module)}(?!\w)", text)
        faults = [f"current_design {name}" for name in designs if name != args.top] + (
            [f"names {module} at line {text.count(chr(10), 0, kept.start()) + 1}"] if kept else [])
        result(f"{kind} cell name", not faults, "; ".join(faults) or
               (f"current_design {args.top}" if designs else f"names no design other than {args.top}"))


# DEF: equal to the signed-off DEF line by line, but for the DESIGN statement
if present["def"] and args.signed_def:
    fault = None
    renamed = False
    with open(views["def"]) as ours, open(args.signed_def) as theirs:
        for number, (line, reference) in enumerate(itertools.zip_longest(ours, theirs), start=1):
            if line == reference:
                continue
            if not renamed and module != args.top and reference == f"DESIGN {module} ;\n" and line == f"DESIGN {args.top} ;\n":
                renamed = True
                continue
            fault = (f"differs from {args.signed_def} at line {number}: '{(line or 'end of file').strip()[:80]}' "
                     f"against '{(reference or 'end of file').strip()[:80]}'")
            break
    result("DEF against the signed-off one", fault is None, fault or f"equal to {args.signed_def}"
           + (f" but for its name, {args.top} for {module}" if renamed else ""))


# Netlist: the same statements as the signed-off netlist, but for the module's name. The order
# is not compared, because a database read back from a DEF declares its wires in another order.
def statements(path, rename=False):
    text = pathlib.Path(path).read_text()
    if rename and module != args.top:
        text = re.sub(rf"^module {re.escape(module)} \(", f"module {args.top} (", text, count=1, flags=re.M)
    return collections.Counter(" ".join(statement.split()) for statement in text.split(";"))


if present["netlist"] and args.signed_netlist:
    ours = statements(views["netlist"])
    theirs = statements(args.signed_netlist, rename=True)
    extra = ours - theirs
    lacking = theirs - ours
    faults = ([f"{sum(extra.values())} statements not in {args.signed_netlist}, such as '{next(iter(extra))[:60]}'"]
              if extra else []) + \
             ([f"{sum(lacking.values())} of its statements missing, such as '{next(iter(lacking))[:60]}'"] if lacking else [])
    result("netlist against the signed-off one", not faults, "; ".join(faults) or f"the statements of {args.signed_netlist}"
           + (f" but for its name, {args.top} for {module}" if module != args.top else ""))

# GDS: the top cell's name, and the same layout as the signed-off GDS
if present["gds"]:
    delivered = kdb.Layout()
    delivered.read(str(views["gds"]))
    tops = sorted(cell.name for cell in delivered.top_cells())
    named("GDS", tops, "top cell")
    if module != args.top and delivered.cell(module) is not None:
        result("GDS old name", False, f"holds a cell {module}")
    if args.signed_gds and tops == [args.top]:
        signed = kdb.Layout()
        signed.read(args.signed_gds)
        signed_tops = sorted(cell.name for cell in signed.top_cells())
        if signed_tops != [module]:
            result("GDS against the signed-off one", False, f"{args.signed_gds} has top {' '.join(signed_tops)}, not {module}")
        else:
            delivered.top_cell().name = module
            same = kdb.LayoutDiff().compare(delivered, signed, kdb.LayoutDiff.Silent)
            result("GDS against the signed-off one", same,
                   (f"same layout as {args.signed_gds}, {delivered.cells()} cells, top {args.top} for {module}"
                    if module != args.top else f"same layout as {args.signed_gds}, {delivered.cells()} cells")
                   if same else f"layout differs from {args.signed_gds}")

# Database: its block's name, and the DEF that it writes equal to the delivered DEF
DATABASE = r"""
read_db {database}
puts "handoff-db: block [[ord::get_db_block] getName]"
write_def {written}
puts "handoff-db: written"
"""
if present["database"]:
    work = folder / "work" / "database"
    work.mkdir(parents=True, exist_ok=True)
    written = work / f"{args.top}.def"
    print("check: reading the database", flush=True)
    status, lines = run_session(DATABASE, work / "database.tcl", work / "database.log",
                                database=views["database"].resolve(), written=written.resolve())
    block = next((line.split()[2] for line in lines if line.startswith("handoff-db: block ")), None)
    if block is None or status != 0:
        result("database cell name", False, f"the session did not read the database, see {work / 'database.log'}")
    else:
        named("database", [block], "block")
        if present["def"] and "handoff-db: written" in lines:
            same = subprocess.call(["cmp", "-s", str(written), str(views["def"])]) == 0
            result("database against the delivered DEF", same,
                   f"writes the delivered DEF exactly" if same else f"writes {written}, which differs from the delivered DEF")
        elif present["def"]:
            result("database against the delivered DEF", False, f"wrote no DEF, see {work / 'database.log'}")


# Spare list: every spare of the delivered DEF with its master, place and orientation
if present["spares"] and present["def"]:
    def_text = views["def"].read_text()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
    placed = {name: (master, f"{int(x) / unit:.3f}", f"{int(y) / unit:.3f}", orient) for name, master, x, y, orient
              in re.findall(r"-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                            def_text)}
    listed_spares = {}
    for line in views["spares"].read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            result("spare list", False, f"unreadable line '{line}'")
            continue
        listed_spares[fields[0]] = (fields[2], fields[3], fields[4], fields[5])
    missing = [name for name in placed if listed_spares.get(name) != placed[name]]
    extra = [name for name in listed_spares if name not in placed]
    result("spare list", bool(placed) and not missing and not extra,
           f"{len(placed)} spares of the DEF listed with their places" if placed and not missing and not extra else
           f"{len(missing)} spares of the DEF missing or elsewhere, {len(extra)} listed that the DEF lacks")

# Spare marks: each spare's state as the delivered DEF wires it. In a revision, a spare that the
# change uses is marked used, and one that the base used already is marked used-in-base.
def spare_states(path):
    text = pathlib.Path(path).read_text()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
    names = re.findall(r"-\s+(spare_\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)", text)
    if nets is None or not names:
        return None
    pins = {name: {} for name in names}
    net = None
    for match in re.finditer(r"^\s*-\s+(\S+)|\(\s*(spare_\S+)\s+(\S+)\s*\)", nets.group(1), re.M):
        if match.group(1):
            net = match.group(1)
        elif match.group(2) in pins:
            pins[match.group(2)][match.group(3)] = net
    states = {}
    for name, connected in pins.items():
        function = re.match(r"spare_(x\d+y\d+)_([a-z]+)_\d+$", name)
        cluster, kind = function.groups() if function else ("", "")
        if kind == "tie":
            states[name] = "tie"
        elif kind in ("flop", "rflop"):
            states[name] = "unused" if connected.get("D") == f"spare_{cluster}_low" else "used"
        elif kind == "diode":
            states[name] = "used" if connected else "unused"
        else:
            states[name] = "used" if {"X", "Y", "Q", "LO", "HI"} & set(connected) else "unused"
    return states


if present["spares"] and present["def"]:
    wired = spare_states(views["def"])
    base_wired = spare_states(args.base_def) if args.base_def else {}
    if wired is None or base_wired is None:
        result("spare marks", False, f"no nets or spares in {views['def'] if wired is None else args.base_def}")
    else:
        expected = {name: ("used-in-base" if value == "used" and base_wired.get(name) == "used" else value)
                    for name, value in wired.items()}
        marked = {line.split()[0]: line.split()[-1] for line in views["spares"].read_text().splitlines()
                  if line.strip() and not line.startswith("#") and len(line.split()) == 7}
        wrong = sorted(name for name in expected if name in marked and marked[name] != expected[name])
        used = sum(value == "used" for value in expected.values())
        result("spare marks", not wrong,
               f"{len(wrong)} spares marked otherwise than the DEF wires them, such as {wrong[0]} marked "
               f"{marked[wrong[0]]}, {expected[wrong[0]]} in the DEF" if wrong else
               f"{used} used" + (" by the change" if args.base_def else "") + f", {len(expected) - used} others, as wired")
        if args.base_def:
            stated = re.search(r"^# metal revision of \S+: (\d+) spares used by the change$",
                               views["spares"].read_text(), re.M)
            result("spare list revision", bool(stated) and int(stated.group(1)) == used,
                   f"states {stated.group(1)} spares used by the change, {used} in the DEF" if stated
                   else "names no base")


# Masks: the comparison of the delivered GDS with the base's, with no base layer changed
def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for piece in iter(lambda: stream.read(1 << 22), b""):
            digest.update(piece)
    return digest.hexdigest()


if args.revision and present["masks"]:
    text = views["masks"].read_text()
    compared = {side: re.search(rf"^# {side} (\S+) top (\S+) sha256 ([0-9a-f]{{64}})$", text, re.M)
                for side in ("base", "revision")}
    faults = []
    if not compared["revision"]:
        faults.append("names no revision GDS")
    elif present["gds"] and compared["revision"].group(3) != file_sha256(views["gds"]):
        faults.append(f"compares a revision GDS of sha256 {compared['revision'].group(3)[:16]}, not the delivered GDS")
    if not compared["base"]:
        faults.append("names no base GDS")
    elif args.base_gds and compared["base"].group(3) != file_sha256(args.base_gds):
        faults.append(f"compares against {compared['base'].group(1)}, not the base GDS {args.base_gds}")
    layers = []
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 8 or not re.fullmatch(r"\d+/\d+", fields[0]) or fields[3] not in ("same", "changed"):
            faults.append(f"unreadable line '{line}'")
            continue
        layers.append(fields)
    fixed = [f"{fields[1]} {fields[0]}" for fields in layers if fields[2] in ("base", "other") and fields[3] == "changed"]
    if fixed:
        faults.append(f"base layer {', '.join(fixed)} changed")
    if not layers:
        faults.append("no layer compared")
    changed = [f"{fields[1]} {fields[0]}" for fields in layers if fields[3] == "changed"]
    result("masks", not faults, "; ".join(faults[:4]) if faults else
           f"{len(changed)} of {len(layers)} layers change against {compared['base'].group(1)}: {', '.join(changed)}")


# Manifest: every view with its size and checksum, the commit and the run
if present["manifest"]:
    text = views["manifest"].read_text()
    commit = re.search(r"^# commit ([0-9a-f]{40})$", text, re.M)
    tree = re.search(r"^# tree (.+)$", text, re.M)
    run = re.search(r"^# run (\S.*)$", text, re.M)
    listed = {}
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split(None, 3)
        if len(fields) < 4 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            result("manifest", False, f"unreadable line '{line}'")
            continue
        listed[fields[0]] = (int(fields[1]), fields[2])
    result("manifest record", bool(commit and tree and run),
           f"commit {commit.group(1)[:12]}, tree {tree.group(1)}, run {run.group(1)}" if commit and tree and run
           else "lacks the commit, the tree's state or the run")
    if module != args.top:
        stated = re.search(r"^# cell (\S+), built from the RTL module (\S+)$", text, re.M)
        result("manifest cell", bool(stated) and stated.groups() == (args.top, module),
               f"cell {stated.group(1)} from module {stated.group(2)}" if stated else "names no cell")
    if args.layout:
        named = re.search(r"^# layout (.+)$", text, re.M)
        result("manifest layout", bool(named) and named.group(1) == args.layout,
               f"names {named.group(1) if named else 'no layout'}, where {args.layout} is delivered")
    if args.revision:
        stated = re.search(r"^# revision (.+), base DEF (\S+) sha256 ([0-9a-f]{64})$", text, re.M)
        faults = []
        if not stated:
            faults.append("names no revision")
        else:
            if stated.group(1) != args.revision:
                faults.append(f"names {stated.group(1)}, where {args.revision} is delivered")
            if args.base_def and stated.group(3) != file_sha256(args.base_def):
                faults.append(f"base DEF checksum {stated.group(3)[:16]} is not that of {args.base_def}")
        result("manifest revision", not faults, "; ".join(faults) or
               f"{stated.group(1)}, base DEF sha256 {stated.group(3)[:16]}")
    if args.signoff_report:
        stated = re.search(r"^# signed off (\S+): (\S+), verdict (\S+)", text, re.M)
        result("manifest sign-off", bool(stated) and stated.group(1) == args.signoff_report,
               f"names {stated.group(1)}, verdict {stated.group(3)}" if stated else "names no sign-off report")
    delivered = {name: folder / name for name in own_names}
    for name, path in sorted(delivered.items()):
        if name not in listed:
            result(f"manifest {name}", False, "not listed")
            continue
        if not path.is_file():
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as view:
            for piece in iter(lambda: view.read(1 << 22), b""):
                digest.update(piece)
        size, checksum = listed[name]
        ok = size == path.stat().st_size and checksum == digest.hexdigest()
        result(f"manifest {name}", ok, f"{size:,} bytes, sha256 {checksum[:16]}" if ok else
               f"checksum or size differs from the view ({size} bytes listed, {path.stat().st_size} found)")
    for name in sorted(set(listed) - set(delivered)):
        result(f"manifest {name}", False, "listed, but no view of the hand-off")

# Sign-off of the revision: a pass on the very DEF that the views were made from
if args.signoff_report:
    try:
        report = json.loads(pathlib.Path(args.signoff_report).read_text())
    except (OSError, ValueError) as error:
        report = None
        result("sign-off report", False, f"cannot read {args.signoff_report}: {error}")
    if report is not None:
        judged = {str((ROOT / name).resolve()): checksum for name, checksum in report.get("inputs", {}).items()}
        source = str(pathlib.Path(args.signed_def).resolve()) if args.signed_def else None
        faults = []
        if report.get("verdict") != "PASS":
            faults.append(f"verdict {report.get('verdict')}")
        if source is None or source not in judged:
            faults.append(f"did not judge {args.signed_def}")
        elif judged[source] != file_sha256(source):
            faults.append(f"judged another {args.signed_def} (sha256 {judged[source][:16]})")
        result("sign-off report", not faults, "; ".join(faults) or
               f"{report.get('name')}, verdict PASS on {args.signed_def}")

if failures:
    print(f"handoff check: FAIL, {len(failures)} checks: {', '.join(failures)}")
    sys.exit(1)
print("handoff check: PASS")
