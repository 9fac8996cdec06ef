# Power grid settings

# Rails on met1 along the rows
set rail_width 0.48

# Vertical met4 straps, centred between reserved tracks: centres at 1.84 + 2.76 i um from
# the die's west edge, every tenth gap for a pair, and the ground strap five gaps on
set met4_width 1.6
set met4_first_centre 1.84
set met4_gap 2.76
set met4_pitch_gaps 10
set met4_pair_gaps 5

# Horizontal met5 straps across the block and over the SRAMs
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6

# SRAM supply pins
set macro_power_pin vccd1
set macro_ground_pin vssd1
