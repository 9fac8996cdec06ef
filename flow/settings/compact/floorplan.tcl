# Floorplan settings of the compact block

# Core of the compact outline, in rows and sites: four SRAM columns with three 80 um column
# channels and 60 um at the west and east edges, and 40 um outer channels at an aspect of 1.6
# (specification, section Compact outline): die 2,290.34 x 1,436.16 um.
set core_rows 524
set core_sites 4955
set core_margin_x 5.52
set core_margin_y 5.44

# Macro rows, west to east in data-flow order
set north_row {u_mem_analysis_0 u_mem_fft_analysis u_mem_weights u_mem_synthesis_0}
set south_row {u_mem_analysis_1 u_mem_covariance u_mem_fft_synthesis u_mem_synthesis_1}
set north_orient MX
set south_orient R0

# Macro channels and grid
set column_channel 80.0
set outer_channel 40.0
set macro_origin_pitch 2.76
set macro_origin_offset 0.29
set macro_top_pitch 6.9
set macro_top_offset 0.8
set macro_halo_x 3.0
set macro_halo_y 3.0

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Pins
set west_pins {s_axis_*}
set east_pins {m_axis_*}
set south_core_pins {clk_core rst_core_n scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set south_fe_pins {clk_fe rst_fe_n scan_in[0] scan_out[0]}
set edge_pin_layer met3
set south_pin_layer met2

# Reserved met4 tracks, from the die's west edge
set reserved_layer met4
set reserved_offset 0.46
set reserved_pitch 2.76
set reserved_width 0.30
set reserved_pin_access 2.0
set reserved_exempt_from 7.0
set reserved_exempt_to 473.0

# Drivers of the SRAM address and mask pins
set sram_driver_master sky130_fd_sc_hd__clkinv_8
set sram_driven_pins {addr0* addr1* wmask0*}
