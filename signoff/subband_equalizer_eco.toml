# Sign-off configuration of the readback ECO of release 1.1
# The ECO's edit stage writes the frozen check's except list (see [frozen] below)
include = ["signoff/subband_equalizer.limits.toml", "signoff/feed_points.toml", "build/readback/edit/frozen.toml"]
name = "subband_equalizer_eco"
design = "build/readback/src/design.json"

# The ECO netlist is compared with the patched copy resynthesized with the settings of record
[files]
synth = "build/readback/synth/subband_equalizer.v"
def = "build/readback/final/subband_equalizer.def"
gds = "build/readback/final/subband_equalizer.gds"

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

# Scan is stitched after placement, and the ECO's new flops join the chains in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, and the ECO's new flops are scan flops joined to the nearest chain gap"

# Crossings between clk_fe and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.u_write.write_gray", "u_input_fifo.u_read.read_gray", "u_input_fifo.u_read.clear_request", "u_input_fifo.u_write.clear_ack", "u_sequencer.core_ready"]
reason = "Gray-coded FIFO pointers, the clk_fe reset request and its acknowledge, and the core's ready status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.u_write.storage"]
reason = "FIFO words, read on clk_core only below the synchronized write pointer, by the datapath and by the stall reader's starvation test"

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

# Release 1.0's routed layout is the start. The ECO keeps its ports, pins, outline, supply grid
# (met5 and via4 carry nothing else), the place of every cell that it keeps, and its clock tree.
# The except list comes from the edit stage, which names exactly what it changed:
#   - the new weights read gate, the buffer that feeds it beside the frame gate and the buffers
#     that balance its branch, because the weights memory's read clock needs a gate of its own
#   - the weights memory's clk1 pin and the 32 weight_capture flops, which move to that branch
#   - the frame gate's three leaf buffers that drove only those pins, removed with them
#   - the stall reader's 60 flops, and the leaf buffers that clock them, each a twin of the
#     release leaf buffer nearest to its flops and fed from the same net
#   - the release gates and buffers that only the old cones of the changed pins loaded, the
#     synthesis FFT's twiddle product among them (eco_carry_registers in the ECO settings)
[frozen]
start = "build/flow/eco/subband_equalizer.def"
keep = ["ports", "pin_order", "pins", "outline", "placement", "clock_tree"]
layers = ["met5", "via4"]
reason = "the readback ECO adds a read clock gate of its own for the weights memory, the stall reader's flops on the ungated clock and the changed cones, and removes the gates that only the old cones used"

# Size of the ECO, bounded from the patch before the layout is run. make eco-cones gives
# 2,474 cells in the changed and carried cones, 60 new flops and 1 gate, 1,989 release cells
# left dead, 2,576 new nets, 1,369 leaf nets that they load and 1,106 old nets of changed pins.
#   - cells added: the 2,535 cells of the patch, 9 branch buffers at most (the feed and
#     eco_balance_limit), a leaf buffer at most for each of the 60 new flops, and repair buffers
#     and antenna cells up to a quarter of the cones: 3,222
#   - cells removed: the 1,989 dead cells, the 3 leaf buffers, and 5% for buffers and diodes that
#     the release flow put on the dead nets: 2,091
#   - cells moved and resized: none, since every release cell is locked and held
#   - nets rerouted: the 5,051 nets of the patch with the 69 clock nets that its buffers add,
#     and half as many again for neighbours that the router moves to make way: 7,680
[[goal]]
figure = "cells_added"
max = 3222

[[goal]]
figure = "cells_removed"
max = 2091

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7680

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
