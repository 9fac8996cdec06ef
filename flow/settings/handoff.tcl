# Hand-off settings

# Cell library of each timing view; the SRAM has its typical view at every corner
set view_lib(ss_100C_1v60) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set view_lib(tt_025C_1v80) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set view_lib(ff_n40C_1v95) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Extraction rules of each view: maximum RC with the slow cells, nominal with the typical and
# minimum with the fast, as the routed stages and sign-off extract. The platform's single
# rules file is a nominal model and is not used.
set view_rules(ss_100C_1v60) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set view_rules(tt_025C_1v80) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set view_rules(ff_n40C_1v95) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Resistance of one cut of each via layer in ohms, the kit's figures, as sign-off sets them
# before it extracts
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Mode of the timing views, and the lines left out of its constraints. The chip drives the
# ports with its own cells, and a driver kept here would be counted into every arc.
set view_mode func
set view_dropped_lines {^\s*set_driving_cell\s}

# Layers of the abstract that keep the reserved tracks open, and those that hold only pins
set open_track_layer met4
set pin_only_layers {met5}

# Sign-off's helper, which the project's port constraints source for the mean clock arrival.
# The hand-off constraints carry its figures as numbers and leave the line out.
set arrival_helper /opt/signoff/sdc.tcl

# Largest difference in worst slack, in ns, between a port timed under the delivered constraints
# and under the project's own
set sdc_agreement 0.005
