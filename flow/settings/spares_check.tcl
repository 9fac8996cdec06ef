# Spare reach check settings

# Largest Manhattan distance from a placed logic cell to the nearest unused spare of each
# function: within the central band, where the clusters stand 148 x 148 um apart, and for any
# cell, port buffers and SRAM pin drivers at the die's edges and in the column channels included
set spare_reach 160.0
set spare_reach_all 620.0

# Cluster that the must-fail test takes out: one on the band's south edge, whose cells then lie
# about 225 um from the next clusters
set spare_test_cluster x09y00
