# Fill settings

# Filler cells for the gaps left in the rows; no decap, which could crowd routed met1
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
