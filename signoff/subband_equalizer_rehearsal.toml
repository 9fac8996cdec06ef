# Sign-off configuration of the rehearsal of a metal-only change on the design of record
include = ["signoff/subband_equalizer.limits.toml", "signoff/feed_points.toml"]
design = "eco/rehearsal/design.json"

# The patched sources' synthesis, and the patched layout
[files]
synth = "build/rehearsal/synth/subband_equalizer.v"
def = "build/rehearsal/metal/subband_equalizer.def"
gds = "build/rehearsal/metal/subband_equalizer.gds"

# Metal and vias alone may change: every cell, fill and tap of the routed DEF of record stays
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
