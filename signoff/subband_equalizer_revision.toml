# Sign-off configuration of the metal revision of the design of record
include = ["signoff/subband_equalizer.limits.toml", "signoff/feed_points.toml"]
design = "eco/revision/designs/subband_equalizer.json"

# The patched sources' synthesis, and the patched layout
[files]
synth = "build/revision/synth/subband_equalizer.v"
def = "build/revision/metal/subband_equalizer.def"
gds = "build/revision/metal/subband_equalizer.gds"

# Metal and vias alone may change: every cell, fill and tap of release 1.5's routed DEF stays.
# make holds the base DEF to release 1.5's DEF of record before this run.
[frozen]
start = "build/flow/eco/subband_equalizer.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]

# SRAM: simulation model with the kit's read timing, and the layout's LEF copy with antenna areas
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The macro's 0.04 ns slew limit on address and mask pins is the edge of its own tables;
# no library cell meets it, so an inverter pair beside each pin drives it as sharply as the kit allows.
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM's 0.04 ns input slew limit lies at the edge of its tables and no sky130hd cell meets it"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Crossings between clk_fe and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.u_write.write_gray", "u_input_fifo.u_read.read_gray", "u_input_fifo.u_read.clear_request", "u_input_fifo.u_write.clear_ack", "u_sequencer.core_ready"]
reason = "Gray-coded FIFO pointers, the clk_fe reset request and its acknowledge, and the core's ready status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.u_write.storage"]
reason = "FIFO words, read on clk_core only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func"]
reason = "each reset is released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset pins straight through, and the tester holds both pins high while shifting"

[[crossing]]
scheme = "other"
from = ["s_axis_*", "m_axis_tready"]
modes = ["shift"]
reason = "the stream ports are idle in scan shift, and the tester holds them constant while the chains shift"

# Outline, frozen with the two-lane RTL: die 2,663.86 x 1,670.08 um
[[goal]]
figure = "die_width_um"
min = 2663.85
max = 2663.87

[[goal]]
figure = "die_height_um"
min = 1670.07
max = 1670.09

[[goal]]
figure = "die_area_um2"
max = 4448860

# Power on the workload run, at most 20 mW below release 1.1's 108.0 mW
[[goal]]
figure = "power_mw"
max = 88

# Targets of the change: setup within 0.1 ns and power within 0.5 mW of release 1.5's sign-off
[[goal]]
figure = "setup_slack_ns"
min = 1.128
max = 1.328

# Nets rerouted: at most twice the 204 nets that the stage routed again in run 96. The stage
# that holds the nets of record while it routes counted 231 in run 101, and 274 in run 108 with
# the stall readback mend; twice either would allow more, so this bound stands
[[goal]]
figure = "nets_rerouted"
max = 408

[[goal]]
figure = "power_mw"
min = 76.74
max = 77.74

# The change's own testbench: no locked vector sends 0x08, and the mutants drawn over the
# whole design seldom fall in the change's gates
[[extra_bench]]
top = "channel_hold_tb"
files = ["eco/channel_hold/channel_hold_tb.sv"]
plusargs = [
    "+case=hold_one +reset_in_hold",
    "+case=hold_reference +reset_in_hold",
    "+case=hold_all +reset_in_hold",
    "+case=reference_change +reset_in_hold",
    "+case=restart_held +reset_in_hold",
    "+case=with_hold +reset_in_hold",
    "+case=boundary_before +reset_in_hold",
    "+case=boundary_after +reset_in_hold",
    "+case=multi_beat +reset_in_hold"
]

# The stall readback mend's own testbench: no locked vector pulses the front-end reset during a
# stall or sends a request while another is pending during a stall
[[extra_bench]]
top = "stall_readback_tb"
files = ["eco/stall_readback/stall_readback_tb.sv"]
plusargs = [
    "+case=ignored_in_stall",
    "+case=ignored_in_wait",
    "+case=ignored_flowing",
    "+case=marker_wait",
    "+case=marker_stall"
]

# Mutant of the patch: the started pair's channel taken from the wrong slot
[[fault]]
name = "channel_hold_wrong_slot"
build = "python3 eco/channel_hold/faults/mutate.py wrong_slot"
command = "bash eco/channel_hold/run_test.sh --lanes 2"
says = "runs fail on the patched sources"
release = true

# Mutant of the patch: a stage of the setting dropped
[[fault]]
name = "channel_hold_stage_dropped"
build = "python3 eco/channel_hold/faults/mutate.py stage_dropped"
command = "bash eco/channel_hold/run_test.sh --lanes 2"
says = "runs fail on the patched sources"
release = true

# Mutant of the patch: one bit of the opcode wrong
[[fault]]
name = "channel_hold_opcode_bit"
build = "python3 eco/channel_hold/faults/mutate.py opcode_bit"
command = "bash eco/channel_hold/run_test.sh --lanes 2"
says = "runs fail on the patched sources"
release = true

# Mutant of the patch: the decoder's setting register without its core reset, as a spare reset flop left on its tie
[[fault]]
name = "channel_hold_reset_on_tie"
build = "python3 eco/channel_hold/faults/mutate.py reset_on_tie"
command = "bash eco/channel_hold/run_test.sh --lanes 2"
says = "runs fail on the patched sources"
release = true

# Mutant of the stall readback patch: the decoder's pending term dropped
[[fault]]
name = "stall_readback_decoder_term"
build = "python3 eco/stall_readback/faults/mutate.py decoder_term"
command = "bash eco/stall_readback/run_test.sh --own-only --lanes 2"
says = "cases fail on the patched sources"
release = true

# Mutant of the stall readback patch: the marker term dropped from the starved count
[[fault]]
name = "stall_readback_marker_term"
build = "python3 eco/stall_readback/faults/mutate.py marker_term"
command = "bash eco/stall_readback/run_test.sh --own-only --lanes 2"
says = "cases fail on the patched sources"
release = true

# Mutant of the stall readback patch: the decoder's pending input tied low at the top level
[[fault]]
name = "stall_readback_queued_tied"
build = "python3 eco/stall_readback/faults/mutate.py queued_tied"
command = "bash eco/stall_readback/run_test.sh --own-only --lanes 2"
says = "cases fail on the patched sources"
release = true

# Mutant of the stall readback patch: the stall reader's last bit taken from the control bit
[[fault]]
name = "stall_readback_last_bit"
build = "python3 eco/stall_readback/faults/mutate.py last_bit"
command = "bash eco/stall_readback/run_test.sh --own-only --lanes 2"
says = "cases fail on the patched sources"
release = true
