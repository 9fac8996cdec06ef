# Spare reach check settings of the compact block

# Largest Manhattan distance from a placed logic cell to the nearest unused spare of each
# function: within the central band, where the clusters stand 152 x 135 um apart, and for any cell
set spare_reach 160.0
set spare_reach_all 590.0

# Cluster that the must-fail test takes out, on the band's south edge
set spare_test_cluster x07y00
