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

ROOT = Path(__file__).resolve().parent.parent
DUT = "subband_equalizer_tb.dut"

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
parser.add_argument("--instances", default=None, help="sign-off's power/instances.tsv of the layout, for the energies")
parser.add_argument("--build", default="build/power")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--lanes", type=int, default=2)
parser.add_argument("--plusargs", default="+test=workload")
parser.add_argument("--out", default="build/power/duty.txt")
args = parser.parse_args()

build = (ROOT / args.build).resolve()
build.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"power-duty: FAIL {message}", flush=True)
    sys.exit(1)


# registers from the netlist's flop names, with the clock that reaches each
print(f"power-duty: reading {args.netlist}", flush=True)
try:
    instances, inputs = cell_netlist.read_netlist(ROOT / args.netlist)
except cell_netlist.NetlistError as error:
    fail(str(error))
driven = cell_netlist.drivers(instances)

registers = collections.OrderedDict()
flop_register = {}
for name, (cell, pins) in sorted(instances.items()):
    if cell_netlist.cell_kind(cell) != "flop":
        continue
    key = re.sub(r"\[\d+\]$", "", name.split("$")[0])
    port, gates = cell_netlist.clock_source(pins.get("CLK", ""), instances, driven, inputs)
    if port is None:
        fail(f"flop {name}: no clock port found behind its CLK pin")
    entry = registers.setdefault(key, {"flops": 0, "clocks": collections.Counter(), "instances": []})
    entry["flops"] += 1
    entry["clocks"][(port, gates[0] if gates else "")] += 1
    entry["instances"].append(name)
    flop_register[name] = key
if not registers:
    fail("no flops in the netlist")
print(f"power-duty: {len(flop_register)} flops in {len(registers)} registers", flush=True)

# change counters, one for each register, on the clock that reaches it
lines = ["// Register change counts, written by scripts/power_duty.py from the netlist's flop names", "",
         "module register_activity;", ""]
for index, (key, entry) in enumerate(registers.items()):
    (port, gate), _count = entry["clocks"].most_common(1)[0]
    entry["port"] = port
    entry["gate"] = gate
    if gate:
        if not gate.endswith(".u_cell"):
            fail(f"clock gate {gate} is not a clock_gate wrapper's cell")
        clock = f"{DUT}.{gate[:-len('.u_cell')]}.clock_out"
    else:
        clock = f"{DUT}.{port}"
    value = f"{DUT}.{key}"
    lines += [f"    // {key}, {entry['flops']} flops",
              f"    var type({value}) previous_{index};",
              f"    longint edges_{index} = 0;",
              f"    longint changes_{index} = 0;",
              f"    always @(posedge {clock}) begin",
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

# build the locked testbench with both monitors
design = json.loads((ROOT / "design.json").read_text())
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
files = design["files"] + bench["files"] + ["tb/rls_start_probe.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
                                            "tb/models/sky130_fd_sc_hd__sdlclkp_4.v", "tb/power/power_monitor.sv",
                                            str(generated)]
command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", bench["top"],
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(build / "obj"), f"-GLANES={args.lanes}",
           "-DSET_DESIGN_LANES", "-o", "bench", "--timescale", bench.get("timescale", "1ns/1ps")] + files
print(f"power-duty: building the testbench with the monitors at LANES = {args.lanes}", flush=True)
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
for line in output.splitlines():
    if not line.startswith("POWER "):
        continue
    words = line.split()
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
netlist_gates = sorted(name[:-len(".u_cell")] for name, (cell, _pins) in instances.items()
                       if cell_netlist.cell_kind(cell) == "gate")
if sorted(gates) != netlist_gates:
    fail(f"clock gates reported {sorted(gates)}, netlist has {netlist_gates}")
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
text += ["", "Clock gates: cycles in which each gate passes the clock today",
         f"{'gate':48s} {'open':>7s}"]
for gate, (edges, open_edges) in sorted(gates.items()):
    text.append(f"{gate:48s} {open_edges / core_cycles:7.4f}")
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
    for row in rows:
        writer.writerow(["register", row["register"], row["flops"], f"{row['clock_duty']:.5f}", f"{row['load_duty']:.5f}",
                         row["source"], "" if row["clock_mw"] is None else f"{row['clock_mw']:.4f}", f"{row['saving_mw']:.4f}"])
print(f"power-duty: wrote {out} and {out.with_suffix('.csv')}", flush=True)
print("\n".join(text[:40]))
