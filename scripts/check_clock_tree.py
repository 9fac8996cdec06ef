#!/usr/bin/env python3
"""Clock skew and insertion delay of clk_core at the sign-off corners"""

import argparse
import fnmatch
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

KIT_LIB = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
RC_RULES = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.tech/openlane"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd"

# The sign-off corners of sky130hd, each with its extraction rules
CORNERS = [
    ("slow", "ss_100C_1v60", "max"),
    ("typical", "tt_025C_1v80", "nom"),
    ("fast", "ff_n40C_1v95", "min"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
parser.add_argument("--db", required=True, help="database after the clock tree")
parser.add_argument("--clock", default="clk_core")
parser.add_argument("--limit", type=float, default=0.6, help="largest skew, ns")
parser.add_argument("--sdc", default=str(ROOT / "constraints/func.sdc"))
parser.add_argument("--macro-lib", default=str(ROOT / "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"))
parser.add_argument("--build", required=True)
parser.add_argument("--branch", action="append", default=[], metavar="PATTERN",
                    help="sinks of one branch of the tree, such as '*.u_mem_weights.u_macro/clk1', to report at "
                         "each corner; a pattern that matches no sink fails")
args = parser.parse_args()

started = time.time()
build = pathlib.Path(args.build)
build.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"clock: FAIL {message}")
    sys.exit(1)


layout = args.db
for path in (layout, args.sdc, args.macro_lib):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")

# Same tree cells as the flow and the product rule check: buffers, inverters and clock gates
sys.path.insert(0, str(ROOT / "flow"))
import stage_settings  # noqa: E402

TREE_MASTER = stage_settings.read("corners")["tree_cell_pattern"]
GATE_MASTER = stage_settings.read("corners")["clock_gate_pattern"]

SESSION = r"""
# Clock tree at one corner
read_liberty {cell_lib}
read_liberty {macro_lib}
read_db {layout}
read_sdc {sdc}
set_propagated_clock [all_clocks]
source {platform}/setRC.tcl

# Count the buffers between the port and the sinks
set block [ord::get_db_block]
set port [$block findBTerm {clock}]
if {{$port eq "NULL" || [$port getNet] eq "NULL"}} {{
    puts "clock: no net on port {clock}"
    exit 1
}}
set pending [list [$port getNet]]
set seen [dict create]
set buffers 0
set gates 0
set wired 0
while {{[llength $pending]}} {{
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {{[dict exists $seen [$net getName]]}} continue
    dict set seen [$net getName] 1
    if {{[$net getWire] ne "NULL"}} {{ incr wired }}
    foreach iterm [$net getITerms] {{
        if {{![$iterm isInputSignal]}} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set buffer [regexp {{{tree}}} $master]
        set gate [expr {{[regexp {{{gate}}} $master] && [[$iterm getMTerm] getName] eq "CLK"}}]
        if {{!$buffer && !$gate}} continue
        incr buffers $buffer
        incr gates $gate
        foreach output [$inst getITerms] {{
            if {{[$output isOutputSignal] && [$output getNet] ne "NULL"}} {{ lappend pending [$output getNet] }}
        }}
    }}
}}
puts "clock: tree of {clock}: [dict size $seen] nets, $wired with wires, $buffers buffers and inverters, $gates clock gates"

# Count the sinks below each clock gate, through the gate's own buffers
set counts {{}}
foreach name [dict keys $seen] {{
    foreach driver [[[ord::get_db_block] findNet $name] getITerms] {{
        if {{![$driver isOutputSignal] || ![regexp {{{gate}}} [[[$driver getInst] getMaster] getName]]}} continue
        set below [list [$driver getNet]]
        set sinks 0
        while {{[llength $below]}} {{
            set net [lindex $below end]
            set below [lrange $below 0 end-1]
            foreach iterm [$net getITerms] {{
                if {{![$iterm isInputSignal]}} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {{[regexp {{{tree}}} $master]}} {{
                    foreach output [[$iterm getInst] getITerms] {{
                        if {{[$output isOutputSignal] && [$output getNet] ne "NULL"}} {{ lappend below [$output getNet] }}
                    }}
                }} elseif {{![regexp {{{gate}}} $master]}} {{
                    incr sinks
                }}
            }}
        }}
        lappend counts $sinks
    }}
}}
if {{[llength $counts]}} {{
    set counts [lsort -integer $counts]
    set total [tcl::mathop::+ {{*}}$counts]
    puts [format "clock: %d clock gates drive %d sinks, %d to %d a gate, median %d, mean %.1f" [llength $counts] $total \
        [lindex $counts 0] [lindex $counts end] [lindex $counts [expr {{[llength $counts] / 2}}]] \
        [expr {{double($total) / [llength $counts]}}]]
}}

# Parasitics: extracted from routed wires, else estimated from the placement. The extraction
# goes to the timer through a SPEF file, because some timers do not see it otherwise.
if {{$wired == [dict size $seen]}} {{
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file {rc_rules}
    write_spef {spef}
    read_spef {spef}
    puts "clock: parasitics extracted with {rc_name}"
}} else {{
    estimate_parasitics -placement
    puts "clock: parasitics estimated from the placement"
}}

# Sum the wire capacitance of the tree, which shows that the parasitics reached the timer
set wire_cap 0.0
foreach name [dict keys $seen] {{
    with_output_to_variable text [list report_net -digits 6 [get_nets $name]]
    if {{[regexp {{Wire capacitance: ([-\d.eE+]+)}} $text -> cap]}} {{
        set wire_cap [expr {{$wire_cap + $cap}}]
    }}
}}
puts [format "clock: wire capacitance of the tree %.4f pF" $wire_cap]

# Clock arrival at every sink: flop clock pins and SRAM clocks
set sinks [all_registers -clock {clock} -edge_triggered -clock_pins]
set out [open {sink_file} w]
foreach pin $sinks {{
    puts $out "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin arrival_max_rise]"
}}
close $out
puts "clock: [llength $sinks] sinks written"
"""

figures = {}
for corner, library, rc in CORNERS:
    cell_lib = KIT_LIB / f"sky130_fd_sc_hd__{library}.lib"
    rc_rules = RC_RULES / f"rules.openrcx.sky130A.{rc}.calibre"
    sink_file = build / f"{corner}_sinks.txt"
    script = build / f"{corner}.tcl"
    if sink_file.exists():
        sink_file.unlink()
    script.write_text(SESSION.format(cell_lib=cell_lib, macro_lib=args.macro_lib, layout=layout, sdc=args.sdc,
                                     platform=PLATFORM, clock=args.clock, tree=TREE_MASTER, gate=GATE_MASTER,
                                     rc_rules=rc_rules, rc_name=rc_rules.name, sink_file=sink_file,
                                     spef=build / f"{corner}.spef"))
    print(f"clock: {corner} corner ({library}) on {layout}")
    log = build / f"{corner}.log"
    with open(log, "w") as output:
        status = subprocess.call(shlex.split(args.timer) + [str(script)], stdout=output, stderr=subprocess.STDOUT,
                                 cwd=ROOT)
    lines = [line for line in log.read_text().splitlines() if line.startswith("clock: ")]
    for line in lines:
        print(line)
    if status != 0 or not sink_file.exists():
        print("\n".join(log.read_text().splitlines()[-15:]))
        fail(f"the timer session at the {corner} corner ended with status {status}, see {log}")
    tree = re.search(r"(\d+) buffers and inverters", "\n".join(lines))
    if tree is None:
        fail(f"no tree count in {log}")
    if int(tree.group(1)) == 0:
        fail(f"no tree: {args.clock} reaches its sinks through no buffer or inverter in {layout}")

    capacitance = re.search(r"wire capacitance of the tree ([\d.]+) pF", "\n".join(lines))
    if capacitance is None or float(capacitance.group(1)) <= 0:
        fail(f"no wire parasitics on the tree at the {corner} corner, see {log}")
    arrivals = []
    for line in sink_file.read_text().splitlines():
        fields = line.split()
        try:
            arrivals.append((float(fields[2]), fields[0], fields[1]))
        except (IndexError, ValueError):
            fail(f"{sink_file}: unreadable line '{line}'")
    flops = sum(1 for arrival in arrivals if "__" in arrival[2])
    macros = len(arrivals) - flops
    if flops == 0 or macros == 0:
        fail(f"{corner}: {flops} flop and {macros} SRAM clock pins among the sinks")
    arrivals.sort()
    early, late = arrivals[0], arrivals[-1]
    mean = sum(arrival[0] for arrival in arrivals) / len(arrivals)
    skew = late[0] - early[0]
    figures[corner] = (skew, early[0], mean, late[0])
    print(f"clock: {corner}: {len(arrivals)} sinks ({flops} flops, {macros} SRAM clocks), insertion delay "
          f"{early[0]:.3f} to {late[0]:.3f} ns, mean {mean:.3f} ns, skew {skew:.3f} ns")
    print(f"clock: {corner}:   earliest {early[1]} ({early[2]}), latest {late[1]} ({late[2]})")
    for pattern in args.branch:
        branch = [arrival[0] for arrival in arrivals if fnmatch.fnmatchcase(arrival[1], pattern)]
        if not branch:
            fail(f"{corner}: no sink of {args.clock} matches the branch {pattern}")
        print(f"clock: {corner}:   branch {pattern}: {len(branch)} sinks at {min(branch):.3f} to {max(branch):.3f} ns, "
              f"{min(branch) - mean:+.3f} to {max(branch) - mean:+.3f} ns from the mean")

worst = max(figures, key=lambda corner: figures[corner][0])
summary = ", ".join(f"{corner} {figures[corner][0]:.3f}" for corner in figures)
delays = ", ".join(f"{corner} {figures[corner][3]:.3f}" for corner in figures)
verdict = "FAIL " if figures[worst][0] > args.limit else ""
print(f"clock: {verdict}{args.clock} skew {summary} ns against {args.limit} ns; largest insertion delay {delays} ns "
      f"({time.time() - started:.0f} s)")
sys.exit(1 if verdict else 0)
