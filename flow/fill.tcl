# Filler cells

source flow/corners.tcl
source flow/settings/fill.tcl

# Fill the gaps in the rows and tie the fillers to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage
