# Sign-off configuration of the subband equalizer
include = "signoff/subband_equalizer.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/subband_equalizer.v"
def = "build/flow/final/subband_equalizer.def"
gds = "build/flow/final/subband_equalizer.gds"

# SRAM model for simulation, with the kit's read timing and no messages
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
