#!/usr/bin/env python3
"""Clock and load duties of the SRAM ports and register banks over the workload run"""

import argparse
import collections
import csv
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_netlist  # noqa: E402
import rtl_declarations  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DUT = "subband_equalizer_tb.dut"
INFERRED = re.compile(r"clockgate\$_\d+")

# Named load enables of tb/power/power_monitor.sv and the registers each one loads.
# A register that no probe names is judged by the cycles in which it changes.
ENABLES = {
    ("u_output", "queue"): ["u_output.queue"],
    ("u_output", "readback_buffer"): ["u_output.readback_buffer"],
    ("u_output", "m_axis_tdata"): ["u_output.m_axis_tdata"],
    ("u_equalizer.u_rls", "u_multiplier.a b"): ["u_equalizer.u_rls.u_multiplier.a", "u_equalizer.u_rls.u_multiplier.b"],
    ("u_equalizer.u_rls", "p"): ["u_equalizer.u_rls.p"],
    ("u_equalizer.u_rls", "accumulator"): ["u_equalizer.u_rls.accumulator"],
    ("u_equalizer.u_rls", "pi"): ["u_equalizer.u_rls.pi"],
    ("u_equalizer.u_rls", "gain"): ["u_equalizer.u_rls.gain"],
    ("u_equalizer.u_rls", "q"): ["u_equalizer.u_rls.q"],
    ("u_equalizer.u_rls", "weight_new"): ["u_equalizer.u_rls.weight_new"],
    ("u_equalizer.u_rls.u_reciprocal", "divisor"): ["u_equalizer.u_rls.u_reciprocal.divisor"],
    ("u_equalizer.u_rls.u_reciprocal", "divisor_triple remainder"): ["u_equalizer.u_rls.u_reciprocal.divisor_triple",
                                                                     "u_equalizer.u_rls.u_reciprocal.remainder"],
    ("u_equalizer.u_rls.u_queue", "entries"): ["u_equalizer.u_rls.u_queue.u1_entry", "u_equalizer.u_rls.u_queue.u2_entry",
                                               "u_equalizer.u_rls.u_queue.w0_entry", "u_equalizer.u_rls.u_queue.w1_entry",
                                               "u_equalizer.u_rls.u_queue.error_entry"],
    ("u_equalizer", "tag_read tag_filter"): ["u_equalizer.tag_read", "u_equalizer.tag_filter", "u_equalizer.read_readback",
                                             "u_equalizer.read_weights_valid", "u_equalizer.output_group",
                                             "u_equalizer.output_slot"],
    ("u_equalizer", "tap_hold history_data"): ["u_equalizer.tap_hold", "u_equalizer.history_data"],
    ("u_analysis", "samples"): [f"u_analysis.samples[{c}]" for c in range(4)],
    ("u_synthesis", "u_value"): ["u_synthesis.u_value"],
    ("u_config", "set_samples"): ["u_config.set_samples"],
    ("u_config", "lambda_pending"): ["u_config.lambda_pending"],
    ("u_input_fifo.u_write", "storage"): ["u_input_fifo.u_write.storage"],
}

# probes that report without standing for a register: the RLS engine's update window
UNIT_ENABLES = {("u_equalizer.u_rls", "update"): "u_equalizer.u_rls."}

# Candidate banks by register prefix, the first match wins. Port registers of
# both streams stay ungated.
BANKS = [
    ("output queue entries", ["u_output.queue"]),
    ("output readback buffer", ["u_output.readback_buffer"]),
    ("output port registers (stay ungated)", ["u_output.m_axis_"]),
    ("output control", ["u_output."]),
    ("RLS input queue", ["u_equalizer.u_rls.u_queue."]),
    ("RLS multiplier", ["u_equalizer.u_rls.u_multiplier."]),
    ("RLS reciprocal", ["u_equalizer.u_rls.u_reciprocal."]),
    ("RLS stage registers", ["u_equalizer.u_rls."]),
    ("equalizer pipeline", ["u_equalizer."]),
    ("analysis bank pipeline", ["u_analysis."]),
    ("synthesis bank pipeline", ["u_synthesis."]),
    ("analysis FFT", ["u_analysis_fft."]),
    ("synthesis FFT", ["u_synthesis_fft."]),
    ("coefficient store (gated)", ["u_coefficients."]),
    ("configuration registers", ["u_config.", "u_sequencer.current_", "u_sequencer.previous_", "u_sequencer.eq_"]),
    ("sequencer", ["u_sequencer."]),
    ("input FIFO storage", ["u_input_fifo.u_write.storage"]),
    ("input FIFO and framer control", ["u_input_fifo.", "u_framer."]),
    ("reset synchronizers", ["u_core_reset.", "u_fe_reset."]),
    ("stall reader", ["u_stall_reader."]),
]

# the smallest bank that a gate of its own may serve
MIN_GATED_FLOPS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="flat netlist whose flop names give the registers and their clocks")
parser.add_argument("--liberty", required=True, help="Liberty of the netlist's cells, for the functions of the gate enables")
parser.add_argument("--instances", default=None, help="sign-off's power/instances.tsv of the layout, for the energies")
parser.add_argument("--build", default="build/power")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--design", default="design.json", help="design file of the block, from the root")
parser.add_argument("--plusargs", default="+test=workload")
parser.add_argument("--out", default="build/power/duty.txt")
args = parser.parse_args()

build = (ROOT / args.build).resolve()
build.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"power-duty: FAIL {message}", flush=True)
    sys.exit(1)


# read the netlist
print(f"power-duty: reading {args.netlist}", flush=True)
try:
    instances, inputs = cell_netlist.read_netlist(ROOT / args.netlist)
except cell_netlist.NetlistError as error:
    fail(str(error))
driven = cell_netlist.drivers(instances)



def rtl_clock(port, chain, where):
    """The RTL clock of a netlist clock: the nearest instantiated gate's output, else the port."""
    for gate in chain:
        if gate.endswith(".u_cell"):
            return f"{DUT}.{gate[:-len('.u_cell')]}.clock_out"
        if not INFERRED.fullmatch(gate):
            fail(f"{where}: clock gate {gate} is neither a clock_gate wrapper's cell nor an inferred gate")
    return f"{DUT}.{port}"


# clock gates: instantiated ones in a clock_gate wrapper, inferred ones named clockgate$_N
clock_gates = {}
for name, (cell, pins) in sorted(instances.items()):
    if cell_netlist.cell_kind(cell) != "gate":
        continue
    if name.endswith(".u_cell"):
        kind = "rtl"
    elif INFERRED.fullmatch(name):
        kind = "inferred"
    else:
        fail(f"clock gate {name} is neither a clock_gate wrapper's cell nor an inferred gate")
    port, chain = cell_netlist.clock_source(pins.get("CLK", ""), instances, driven, inputs)
    if port is None:
        fail(f"clock gate {name}: no clock port found behind its CLK pin")
    if kind == "inferred" and any(INFERRED.fullmatch(gate) for gate in chain):
        fail(f"inferred gate {name} is clocked through another inferred gate {chain[0]}")
    clock_gates[name] = {"kind": kind, "port": port, "chain": chain, "clock": rtl_clock(port, chain, name),
                         "flops": [], "sram_pins": [], "gates": []}
inferred = [name for name, gate in clock_gates.items() if gate["kind"] == "inferred"]
print(f"power-duty: {len(clock_gates)} clock gates, {len(clock_gates) - len(inferred)} instantiated "
      f"and {len(inferred)} inferred", flush=True)

# sinks of each gate through the clock buffers
fed = cell_netlist.loads(instances)
for name, gate in clock_gates.items():
    stack = [instances[name][1].get("GCLK", "")]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in fed.get(net, []):
            cell, pins = instances[load]
            kind = cell_netlist.cell_kind(cell)
            if kind == "flop" and pin == "CLK":
                gate["flops"].append(load)
            elif kind == "macro" and pin in ("clk0", "clk1"):
                gate["sram_pins"].append(f"{load}/{pin}")
            elif kind == "gate" and pin == "CLK":
                gate["gates"].append(load)
            elif kind == "logic" and cell_netlist.base_cell(cell).startswith(cell_netlist.CLOCK_BUFFERS) and pin == "A":
                stack.append(next(net for out, net in pins.items() if out in cell_netlist.OUTPUT_PINS))
            else:
                fail(f"clock gate {name}: its clock reaches {load} ({cell}) pin {pin}, which is not read")

# registers from the netlist's flop names, with the clock that reaches each
registers = collections.OrderedDict()
flop_register = {}
for name, (cell, pins) in sorted(instances.items()):
    if cell_netlist.cell_kind(cell) != "flop":
        continue
    key = re.sub(r"\[\d+\]$", "", name.split("$")[0])
    port, chain = cell_netlist.clock_source(pins.get("CLK", ""), instances, driven, inputs)
    if port is None:
        fail(f"flop {name}: no clock port found behind its CLK pin")
    entry = registers.setdefault(key, {"flops": 0, "clocks": collections.Counter(), "instances": [],
                                       "rtl_clocks": set(), "inferred": collections.Counter(), "ungated": 0})
    entry["flops"] += 1
    entry["clocks"][(port, chain[0] if chain else "")] += 1
    entry["instances"].append(name)
    entry["rtl_clocks"].add(rtl_clock(port, chain, f"flop {name}"))
    if chain and INFERRED.fullmatch(chain[0]):
        entry["inferred"][chain[0]] += 1
    else:
        entry["ungated"] += 1
    flop_register[name] = key
if not registers:
    fail("no flops in the netlist")
print(f"power-duty: {len(flop_register)} flops in {len(registers)} registers", flush=True)
for key, entry in registers.items():
    if len(entry["rtl_clocks"]) != 1:
        fail(f"register {key} has flops on {len(entry['rtl_clocks'])} RTL clocks: {sorted(entry['rtl_clocks'])}")
    entry["rtl_clock"] = next(iter(entry["rtl_clocks"]))

# change counters, one for each register, on the clock that reaches it in the RTL
lines = ["// Register change counts, written by scripts/power_duty.py from the netlist's flop names", "",
         "module register_activity;", ""]
for index, (key, entry) in enumerate(registers.items()):
    (port, gate), _count = entry["clocks"].most_common(1)[0]
    entry["port"] = port
    entry["gate"] = gate
    entry["index"] = index
    value = f"{DUT}.{key}"
    lines += [f"    // {key}, {entry['flops']} flops",
              f"    var type({value}) previous_{index};",
              f"    longint edges_{index} = 0;",
              f"    longint changes_{index} = 0;",
              f"    always @(posedge {entry['rtl_clock']}) begin",
              f"        edges_{index}++;",
              f"        if ({value} != previous_{index}) changes_{index}++;",
              f"        previous_{index} = {value};",
              "    end", ""]
lines.append("    final begin")
for index, key in enumerate(registers):
    lines.append(f'        $display("POWER change {key} %0d %0d", edges_{index}, changes_{index});')
lines += ["    end", "", "endmodule", "", "bind subband_equalizer_tb register_activity power_register_activity ();", ""]
generated = build / "register_activity.sv"
generated.write_text("\n".join(lines))

# Inferred gate enables: each GATE and SCE pin's cone, back to flops, ports and SRAM outputs, as
# RTL expressions. The flops keep their RTL names and polarity, so the cone reads the RTL registers.
design_rtl = rtl_declarations.Design([ROOT / path for path in json.loads((ROOT / "design.json").read_text())["files"]],
                                     "subband_equalizer")
cone_cells = {}
leaf_values = {}
flat_vectors = {}


def leaf(net):
    """The RTL expression of a cone's leaf net, or None where a logic cell drives it."""
    value = cell_netlist.constant(net)
    if value is not None:
        return f"1'b{value}"
    base = re.sub(r"\[\d+\]$", "", net)
    if net in inputs or base in inputs:
        return f"{DUT}.{net}"
    if net not in driven:
        fail(f"net {net} in a gate enable's cone has no driver")
    name, pin = driven[net]
    cell, _pins = instances[name]
    kind = cell_netlist.cell_kind(cell)
    if kind == "logic":
        return None
    if kind == "macro":
        return f"{DUT}.{name}.{pin}"
    if kind != "flop" or pin not in ("Q", "Q_N"):
        fail(f"net {net} in a gate enable's cone comes from {name} ({cell}) pin {pin}, which is not read")
    path = name.split("$")[0]
    match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", path)
    register, indices = match.group(1), re.findall(r"\d+", match.group(2))
    try:
        packed, unpacked = design_rtl.shape(register)
    except rtl_declarations.DeclarationError as error:
        fail(f"flop {name} in a gate enable's cone: {error}")
    if not indices and not unpacked:
        value = f"{DUT}.{register}"
    elif len(indices) == 1 and unpacked and not packed and len(unpacked) == 1:
        value = f"{DUT}.{register}[{indices[0]}]"
    elif len(indices) == 1 and not unpacked and all(re.search(r":\s*0\s*\]$", dim) for dim in packed):
        flat = flat_vectors.setdefault(register, f"flat_{len(flat_vectors)}")
        value = f"{flat}[{indices[0]}]"
    else:
        fail(f"flop {name} in a gate enable's cone: its register {register} {packed} {unpacked} is not read")
    return f"~{value}" if pin == "Q_N" else value


def wire(net):
    return "cone_" + re.sub(r"\W", "_", net)


def cone(net):
    """The expression of a net, with the logic cells behind it added to cone_cells."""
    value = leaf(net)
    if value is not None:
        return value
    stack = [net]
    while stack:
        current = stack.pop()
        if current in cone_cells or leaf(current) is not None:
            continue
        name, pin = driven[current]
        cell, pins = instances[name]
        cone_cells[current] = (name, cell, pin, pins)
        stack += [input_net for input_pin, input_net in pins.items() if input_pin not in cell_netlist.OUTPUT_PINS]
    return wire(net)


for name in inferred:
    pins = instances[name][1]
    clock_gates[name]["enable"] = cone(pins.get("GATE", ""))
    clock_gates[name]["test_enable"] = cone(pins.get("SCE", ""))
try:
    functions = cell_netlist.liberty_functions(args.liberty, {cell for _name, cell, _pin, _pins in cone_cells.values()})
except cell_netlist.NetlistError as error:
    fail(str(error))
print(f"power-duty: {len(cone_cells)} cells in the enables of the inferred gates", flush=True)

lines = ["// Inferred clock gate enables, written by scripts/power_duty.py from the netlist", "",
         "module inferred_gate_activity;", ""]
for register, flat in flat_vectors.items():
    lines += [f"    logic [$bits({DUT}.{register})-1:0] {flat};",
              f"    assign {flat} = {DUT}.{register};"]
lines.append("")
for net, (name, cell, pin, pins) in sorted(cone_cells.items()):
    function = functions[cell].get(pin)
    if function is None:
        fail(f"{cell} pin {pin} has no function in {args.liberty}")
    operands = {input_pin: (leaf(input_net) or wire(input_net)) for input_pin, input_net in pins.items()
                if input_pin not in cell_netlist.OUTPUT_PINS}
    try:
        expression = cell_netlist.function_expression(function, operands)
    except cell_netlist.NetlistError as error:
        fail(f"{name}: {error}")
    lines.append(f"    wire {wire(net)} = {expression};")
lines.append("")

# Count each inferred gate's open edges on its RTL clock, and check every register behind inferred
# gates: one that changes after an edge at which all of its gates were shut means a wrong cone.
checked = [key for key, entry in registers.items() if entry["inferred"] and not entry["ungated"]]
by_clock = collections.defaultdict(lambda: {"gates": [], "registers": []})
for number, name in enumerate(inferred):
    clock_gates[name]["number"] = number
    by_clock[clock_gates[name]["clock"]]["gates"].append(name)
for key in checked:
    by_clock[registers[key]["rtl_clock"]]["registers"].append(key)
for number, name in enumerate(inferred):
    lines += [f"    longint gate_edges_{number} = 0;", f"    longint gate_open_{number} = 0;",
              f"    longint gate_unknown_{number} = 0;", f"    logic gate_was_open_{number} = 1'b1;"]
for key in checked:
    index = registers[key]["index"]
    lines += [f"    var type({DUT}.{key}) held_{index};", f"    longint shut_changes_{index} = 0;"]
for clock_number, (clock, members) in enumerate(sorted(by_clock.items())):
    lines += ["", f"    int reset_window_{clock_number} = 4;", f"    always @(posedge {clock}) begin"]
    # asynchronous resets and their synchronizers move registers without a clock edge
    lines += [f"        if ({DUT}.rst_core_n !== 1'b1 || {DUT}.rst_fe_n !== 1'b1) reset_window_{clock_number} = 4;",
              f"        else if (reset_window_{clock_number} > 0) reset_window_{clock_number}--;"]
    for key in members["registers"]:
        index = registers[key]["index"]
        shut = " && ".join(f"!gate_was_open_{clock_gates[gate]['number']}" for gate in sorted(registers[key]["inferred"]))
        lines += [f"        if (reset_window_{clock_number} == 0 && {DUT}.{key} !== held_{index} && {shut}) "
                  f"shut_changes_{index}++;",
                  f"        held_{index} = {DUT}.{key};"]
    for name in members["gates"]:
        number = clock_gates[name]["number"]
        open_value = f"({clock_gates[name]['enable']}) | ({clock_gates[name]['test_enable']})"
        lines += [f"        gate_edges_{number}++;",
                  f"        if ({open_value} === 1'b1) gate_open_{number}++;",
                  f"        else if ({open_value} !== 1'b0) gate_unknown_{number}++;",
                  f"        gate_was_open_{number} = ({open_value}) !== 1'b0;"]
    lines.append("    end")
lines += ["", "    final begin"]
for name in inferred:
    number = clock_gates[name]["number"]
    lines.append(f'        $display("POWER inferred {name} %0d %0d %0d", gate_edges_{number}, gate_open_{number}, '
                 f'gate_unknown_{number});')
for key in checked:
    lines.append(f'        $display("POWER shut {key} %0d", shut_changes_{registers[key]["index"]});')
lines += ["    end", "", "endmodule", "",
          "bind subband_equalizer_tb inferred_gate_activity power_inferred_gate_activity ();", ""]
generated_gates = build / "inferred_gate_activity.sv"
generated_gates.write_text("\n".join(lines))

# build the locked testbench with both monitors
sys.path.insert(0, str(ROOT / "scripts"))
import design_files  # noqa: E402

design = design_files.load(args.design)
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
files = design["files"] + bench["files"] + ["tb/rls_start_probe.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
                                            "tb/models/sky130_fd_sc_hd__sdlclkp_4.v", "tb/power/power_monitor.sv",
                                            str(generated), str(generated_gates)]
command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", bench["top"],
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(build / "obj"),
           *design_files.define_flags(design), "-o", "bench", "--timescale", bench.get("timescale", "1ns/1ps")] + files
print(f"power-duty: building the testbench with the monitors at LANES = {design_files.lanes(design)}", flush=True)
started = time.time()
result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
(build / "build.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print(result.stderr[-3000:])
    fail(f"the build stopped, see {build / 'build.log'}")
print(f"power-duty: built in {time.time() - started:.0f} s", flush=True)

# run the workload
run_command = [str(build / "obj" / "bench"), "+verilator+seed+1", "+verilator+rand+reset+0"] + args.plusargs.split() + \
              [f"+period_ns={period}"]
print("power-duty: running", " ".join(run_command[3:]), flush=True)
run = subprocess.run(run_command, cwd=ROOT, capture_output=True, text=True)
output = run.stdout + run.stderr
(build / "run.log").write_text(output)
# the monitors' counts and the simulator's report follow the bench's last line
own = [line for line in output.splitlines() if not line.startswith(("- ", "POWER "))]
if run.returncode != 0 or not own or own[-1].strip() != "BENCH PASS" or "BENCH FAIL" in output:
    fail(f"the workload run did not pass, see {build / 'run.log'}")

# read the counts
core_cycles = fe_cycles = None
ports = {}
gates = {}
enables = {}
changes = {}
inferred_counts = {}
shut_changes = {}
for line in output.splitlines():
    if not line.startswith("POWER "):
        continue
    words = line.split()
    # A block's own testbench top puts the locked testbench one level down
    if len(words) > 2 and ".dut." in words[2]:
        words[2] = DUT + "." + words[2].split(".dut.", 1)[1]
    try:
        if words[1] == "cycles":
            core_cycles, fe_cycles = int(words[3]), int(words[5])
        elif words[1] == "port":
            macro = words[2].replace(DUT + ".", "").replace(".u_macro.power_port_probe", "")
            ports[(macro, words[3])] = (int(words[4]), int(words[5]))
        elif words[1] == "gate":
            gate = words[2].replace(DUT + ".", "").replace(".power_gate_probe", "")
            gates[gate] = (int(words[3]), int(words[4]))
        elif words[1] == "enable":
            unit = words[2].replace(DUT + ".", "").rsplit(".", 1)[0]
            label = " ".join(words[3:-4])
            enables[(unit, label)] = tuple(int(word) for word in words[-4:])
        elif words[1] == "change":
            changes[words[2]] = (int(words[3]), int(words[4]))
        elif words[1] == "inferred":
            inferred_counts[words[2]] = (int(words[3]), int(words[4]), int(words[5]))
        elif words[1] == "shut":
            shut_changes[words[2]] = int(words[3])
        else:
            raise ValueError(words[1])
    except (IndexError, ValueError):
        fail(f"cannot read the monitor's line: {line}")

# every probe must have reported
if not core_cycles or not fe_cycles:
    fail("no clock cycle counts")
macros = sorted({name.removesuffix(".u_macro") for name, (cell, _pins) in instances.items()
                 if cell_netlist.cell_kind(cell) == "macro"})
expected_ports = {(macro, port) for macro in macros for port in ("clk0", "clk1")}
if set(ports) != expected_ports:
    fail(f"SRAM ports reported {len(ports)}, netlist has {len(expected_ports)}: "
         f"missing {sorted(expected_ports - set(ports))[:4]}")
netlist_gates = sorted(name[:-len(".u_cell")] for name, gate in clock_gates.items() if gate["kind"] == "rtl")
if sorted(gates) != netlist_gates:
    fail(f"clock gates reported {sorted(gates)}, netlist has {netlist_gates}")
if sorted(inferred_counts) != sorted(inferred):
    fail(f"inferred gates reported {len(inferred_counts)}, netlist has {len(inferred)}")
if sorted(shut_changes) != sorted(checked):
    fail(f"registers behind inferred gates reported {len(shut_changes)}, netlist has {len(checked)}")
for name, (edges, open_edges, unknown) in inferred_counts.items():
    if unknown > 4:
        fail(f"inferred gate {name}: its enable is unknown at {unknown} edges")
wrong = {key: count for key, count in shut_changes.items() if count > 0}
if wrong:
    key = max(wrong, key=wrong.get)
    fail(f"{len(wrong)} registers change after an edge at which every inferred gate in front of them was shut, "
         f"worst {key} ({wrong[key]} times): an enable cone is read wrongly")
for key in list(ENABLES) + list(UNIT_ENABLES):
    if key not in enables:
        fail(f"no count from the load enable probe {key[0]} {key[1]}")
missing = [key for key in registers if key not in changes]
if missing:
    fail(f"{len(missing)} registers without change counts, first {missing[0]}")


def domain_cycles(entry):
    return core_cycles if entry["port"] == "clk_core" else fe_cycles


# per-register duties; a named enable replaces the change count
covered = {}
for key, names in ENABLES.items():
    for name in names:
        if name not in registers:
            fail(f"probe {key[0]} {key[1]} names {name}, which the netlist does not hold")
        covered[name] = key
rows = []
for key, entry in registers.items():
    cycles = domain_cycles(entry)
    edges, changed = changes[key]
    clock_duty = edges / cycles
    change_duty = changed / cycles
    source = "change"
    load_duty = change_duty
    probe = covered.get(key)
    if probe is not None:
        entries, _edges, entry_loads, any_loads = enables[probe]
        enable_duty = entry_loads / (entries * cycles)
        any_duty = any_loads / cycles
        # A register never changes in more cycles than its entries' enables are high.
        if change_duty > any_duty + 2.0 / cycles:
            fail(f"{key} changes in {change_duty:.4f} of the cycles, more than its enable "
                 f"{probe[0]} {probe[1]} ({any_duty:.4f}): the probe names the wrong enable")
        load_duty = enable_duty
        source = "enable"
    bank = next((label for label, prefixes in BANKS if any(key.startswith(p) for p in prefixes)), "other")
    rows.append({"register": key, "bank": bank, "flops": entry["flops"], "clock": entry["port"],
                 "gate": entry["gate"].replace(".u_cell", ""), "clock_duty": clock_duty,
                 "change_duty": change_duty, "load_duty": load_duty, "source": source})

# energies from the release's power report, where given
flop_mw = {}
port_mw = {}
energy_note = "no power report given: savings in flop-equivalents at full clock"
if args.instances:
    import power_split
    try:
        report = power_split.read_instances(ROOT / args.instances)
    except power_split.SplitError as error:
        fail(str(error))
    for row in report:
        if row["instance"] in flop_register:
            flop_mw[row["instance"]] = row["internal_mw"]
    absent = [name for name in flop_register if name not in flop_mw]
    if absent:
        fail(f"{len(absent)} netlist flops are not in {args.instances}, first {absent[0]}")
    for macro in macros:
        row = next((row for row in report if row["instance"] == macro + ".u_macro"), None)
        if row is None:
            fail(f"{macro}.u_macro is not in {args.instances}")
        port_mw[macro] = power_split.sram_clock_mw(row)
    energy_note = f"energies from {args.instances}"

for row in rows:
    entry = registers[row["register"]]
    idle = max(0.0, 1.0 - row["load_duty"] / row["clock_duty"]) if row["clock_duty"] > 0 else 0.0
    row["idle"] = idle
    if flop_mw:
        row["clock_mw"] = sum(flop_mw[name] for name in entry["instances"])
        row["saving_mw"] = row["clock_mw"] * idle
    else:
        row["clock_mw"] = None
        row["saving_mw"] = row["flops"] * row["clock_duty"] * idle

# SRAM ports
port_rows = []
for (macro, port), (edges, selected) in sorted(ports.items()):
    hold_duty = edges / core_cycles
    select_duty = selected / core_cycles
    idle = 1.0 - select_duty / hold_duty if edges else 0.0
    # both pins take the same energy per edge, so the macro's row divides by edges
    both = ports[(macro, "clk0")][0] + ports[(macro, "clk1")][0]
    power = port_mw[macro] * edges / both if port_mw and both else None
    port_rows.append({"macro": macro, "port": port, "select_duty": select_duty, "hold_duty": hold_duty,
                      "clock_mw": power, "saving_mw": power * idle if power is not None else None})

# banks
bank_rows = collections.OrderedDict()
for row in rows:
    bank = bank_rows.setdefault(row["bank"], {"bank": row["bank"], "flops": 0, "registers": 0, "clock_flops": 0.0,
                                              "load_flops": 0.0, "clock_mw": 0.0, "saving_mw": 0.0,
                                              "sources": collections.Counter()})
    bank["flops"] += row["flops"]
    bank["registers"] += 1
    bank["clock_flops"] += row["flops"] * row["clock_duty"]
    bank["load_flops"] += row["flops"] * row["load_duty"]
    bank["clock_mw"] += row["clock_mw"] or 0.0
    bank["saving_mw"] += row["saving_mw"]
    bank["sources"][row["source"]] += row["flops"]

# write the tables
out = ROOT / args.out
out.parent.mkdir(parents=True, exist_ok=True)
unit = "mW" if flop_mw else "flops"
text = [f"Duties over the {args.plusargs.replace('+', '')} run: {core_cycles} clk_core and {fe_cycles} clk_fe cycles, "
        f"netlist {args.netlist}, {energy_note}.", "",
        "SRAM ports: select = cycles in which the port is selected, clock = cycles in which its clock pulses today",
        f"{'macro':34s} {'port':4s} {'select':>7s} {'clock':>7s} {'clock mW':>9s} {'saving mW':>10s}"]
for row in port_rows:
    text.append(f"{row['macro']:34s} {row['port']:4s} {row['select_duty']:7.4f} {row['hold_duty']:7.4f} "
                + (f"{row['clock_mw']:9.3f} {row['saving_mw']:10.3f}" if row["clock_mw"] is not None else f"{'-':>9s} {'-':>10s}"))


def behind(name):
    """Flops and SRAM clock pins behind a gate, through the gates that it clocks."""
    gate = clock_gates[name]
    flops, pins = len(gate["flops"]), len(gate["sram_pins"])
    for child in gate["gates"]:
        more = behind(child)
        flops, pins = flops + more[0], pins + more[1]
    return flops, pins


def root_cycles(gate):
    return fe_cycles if gate["port"] == "clk_fe" else core_cycles


# open duty of every gate: edges passed over its root clock's cycles, and over its input clock's edges
gate_rows = []
for name, gate in clock_gates.items():
    if gate["kind"] == "rtl":
        edges, open_edges = gates[name[:-len(".u_cell")]]
        label = name[:-len(".u_cell")]
    else:
        edges, open_edges, _unknown = inferred_counts[name]
        label = name
    flops, pins = behind(name)
    units = collections.Counter(flop_register[flop].rpartition(".")[0] or "top" for flop in gate["flops"])
    gate_rows.append({"gate": label, "kind": gate["kind"], "clock": gate["port"],
                      "input": gate["chain"][0].replace(".u_cell", "") if gate["chain"] else gate["port"],
                      "flops": len(gate["flops"]), "sram_pins": len(gate["sram_pins"]), "gates": len(gate["gates"]),
                      "all_flops": flops, "all_pins": pins, "edges": edges, "open_edges": open_edges,
                      "open": open_edges / root_cycles(gate), "of_input": open_edges / edges if edges else 0.0,
                      "unit": units.most_common(1)[0][0] if units else "none"})

text += ["", "Instantiated clock gates: open = edges passed / cycles of the root clock; of input = edges passed / "
         "edges of the gate's own input clock; sinks are direct, and behind counts through the gates that it clocks",
         f"{'gate':48s} {'clock':8s} {'flops':>6s} {'SRAM':>4s} {'gates':>5s} {'behind':>7s} {'open':>7s} {'of input':>8s}"]
for row in sorted((row for row in gate_rows if row["kind"] == "rtl"), key=lambda row: row["gate"]):
    text.append(f"{row['gate']:48s} {row['clock']:8s} {row['flops']:6d} {row['sram_pins']:4d} {row['gates']:5d} "
                f"{row['all_flops']:7d} {row['open']:7.4f} {row['of_input']:8.4f}")
text += ["", "Inferred clock gates by unit: mean and flop-weighted open duty over the root clock's cycles, "
         "and the flop-weighted duty over the gates' input clock edges",
         f"{'unit':36s} {'input clock':44s} {'gates':>5s} {'flops':>6s} {'mean':>7s} {'weighted':>8s} {'of input':>8s}"]
groups = collections.defaultdict(list)
for row in gate_rows:
    if row["kind"] == "inferred":
        groups[(row["unit"], row["input"])].append(row)
inferred_total = {"gates": 0, "flops": 0, "open_flops": 0.0}
for (unit_name, input_clock), members in sorted(groups.items()):
    flops = sum(row["flops"] for row in members)
    mean = sum(row["open"] for row in members) / len(members)
    weighted = sum(row["open"] * row["flops"] for row in members) / flops if flops else 0.0
    of_input = sum(row["of_input"] * row["flops"] for row in members) / flops if flops else 0.0
    inferred_total["gates"] += len(members)
    inferred_total["flops"] += flops
    inferred_total["open_flops"] += weighted * flops
    text.append(f"{unit_name:36s} {input_clock:44s} {len(members):5d} {flops:6d} {mean:7.4f} {weighted:8.4f} {of_input:8.4f}")
text.append(f"{'all inferred gates':36s} {'':44s} {inferred_total['gates']:5d} {inferred_total['flops']:6d} {'':7s} "
            f"{inferred_total['open_flops'] / max(1, inferred_total['flops']):8.4f}")
text.append(f"{len(checked)} registers behind inferred gates alone were checked at every edge: none changed after an "
            "edge at which its gates were shut.")
text += ["", "Named load enables: mean duty of one entry, and cycles in which any entry loads",
         f"{'unit':28s} {'enable':24s} {'entries':>7s} {'entry':>7s} {'any':>7s}"]
for (unit_name, label), (entries, edges, entry_loads, any_loads) in sorted(enables.items()):
    cycles = fe_cycles if unit_name.startswith("u_input_fifo.u_write") else core_cycles
    text.append(f"{unit_name:28s} {label:24s} {entries:7d} {entry_loads / (entries * cycles):7.4f} {any_loads / cycles:7.4f}")
text += ["", f"Banks ranked by saving ({unit}): load duty from a named enable, "
         "or else the cycles in which a register changes, a lower bound that overstates the saving",
         f"{'bank':40s} {'flops':>6s} {'clock':>7s} {'load':>7s} {'clock ' + unit:>12s} {'saving ' + unit:>12s}  load from"]
for bank in sorted(bank_rows.values(), key=lambda bank: -bank["saving_mw"]):
    sources = ", ".join(f"{source} {flops}" for source, flops in bank["sources"].most_common())
    clock_figure = f"{bank['clock_mw']:12.3f}" if flop_mw else f"{bank['clock_flops']:12.1f}"
    text.append(f"{bank['bank']:40s} {bank['flops']:6d} {bank['clock_flops'] / bank['flops']:7.4f} "
                f"{bank['load_flops'] / bank['flops']:7.4f} {clock_figure} {bank['saving_mw']:12.3f}  {sources}")
text += ["", f"Registers of at least {MIN_GATED_FLOPS} flops ranked by saving ({unit})",
         f"{'register':48s} {'flops':>6s} {'gate today':30s} {'clock':>7s} {'load':>7s} {'from':6s} {'saving':>9s}"]
for row in sorted(rows, key=lambda row: -row["saving_mw"]):
    if row["flops"] < MIN_GATED_FLOPS:
        continue
    text.append(f"{row['register']:48s} {row['flops']:6d} {row['gate'] or row['clock']:30s} {row['clock_duty']:7.4f} "
                f"{row['load_duty']:7.4f} {row['source']:6s} {row['saving_mw']:9.3f}")
small = [row for row in rows if row["flops"] < MIN_GATED_FLOPS]
text.append(f"{len(small)} registers below {MIN_GATED_FLOPS} flops ({sum(row['flops'] for row in small)} flops) are left out of this list.")
out.write_text("\n".join(text) + "\n")

with open(out.with_suffix(".csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["kind", "name", "flops", "clock_duty", "load_duty", "load_from", "clock_mw", "saving"])
    for row in port_rows:
        writer.writerow(["sram_port", f"{row['macro']}/{row['port']}", "", f"{row['hold_duty']:.5f}",
                         f"{row['select_duty']:.5f}", "select", "" if row["clock_mw"] is None else f"{row['clock_mw']:.4f}",
                         "" if row["saving_mw"] is None else f"{row['saving_mw']:.4f}"])
    for row in gate_rows:
        writer.writerow([f"{row['kind']}_gate", row["gate"], row["all_flops"], "", f"{row['open']:.5f}", "gate",
                         "", ""])
    for row in rows:
        writer.writerow(["register", row["register"], row["flops"], f"{row['clock_duty']:.5f}", f"{row['load_duty']:.5f}",
                         row["source"], "" if row["clock_mw"] is None else f"{row['clock_mw']:.4f}", f"{row['saving_mw']:.4f}"])
print(f"power-duty: wrote {out} and {out.with_suffix('.csv')}", flush=True)
print("\n".join(text[:60]))
