# Supply feed points at both ends of every met5 strap, where the chip's grid joins the
# block at its west and east edges. Written by scripts/feed_points.py from the routed DEF.
[power]
sources.VDD = [
    ["met5", 6.52, 32.64],
    ["met5", 2284.16, 32.64],
    ["met5", 6.52, 59.84],
    ["met5", 2284.16, 59.84],
    ["met5", 6.52, 87.04],
    ["met5", 2284.16, 87.04],
    ["met5", 6.52, 114.24],
    ["met5", 2284.16, 114.24],
    ["met5", 6.52, 141.44],
    ["met5", 2284.16, 141.44],
    ["met5", 6.52, 168.64],
    ["met5", 2284.16, 168.64],
    ["met5", 6.52, 195.84],
    ["met5", 2284.16, 195.84],
    ["met5", 6.52, 223.04],
    ["met5", 2284.16, 223.04],
    ["met5", 6.52, 250.24],
    ["met5", 2284.16, 250.24],
    ["met5", 6.52, 277.44],
    ["met5", 2284.16, 277.44],
    ["met5", 6.52, 304.64],
    ["met5", 2284.16, 304.64],
    ["met5", 6.52, 331.84],
    ["met5", 2284.16, 331.84],
    ["met5", 6.52, 359.04],
    ["met5", 2284.16, 359.04],
    ["met5", 6.52, 386.24],
    ["met5", 2284.16, 386.24],
    ["met5", 6.52, 413.44],
    ["met5", 2284.16, 413.44],
    ["met5", 6.52, 440.64],
    ["met5", 2284.16, 440.64],
    ["met5", 6.52, 467.84],
    ["met5", 2284.16, 467.84],
    ["met5", 6.52, 495.04],
    ["met5", 2284.16, 495.04],
    ["met5", 6.52, 522.24],
    ["met5", 2284.16, 522.24],
    ["met5", 6.52, 549.44],
    ["met5", 2284.16, 549.44],
    ["met5", 6.52, 576.64],
    ["met5", 2284.16, 576.64],
    ["met5", 6.52, 603.84],
    ["met5", 2284.16, 603.84],
    ["met5", 6.52, 631.04],
    ["met5", 2284.16, 631.04],
    ["met5", 6.52, 658.24],
    ["met5", 2284.16, 658.24],
    ["met5", 6.52, 685.44],
    ["met5", 2284.16, 685.44],
    ["met5", 6.52, 712.64],
    ["met5", 2284.16, 712.64],
    ["met5", 6.52, 739.84],
    ["met5", 2284.16, 739.84],
    ["met5", 6.52, 767.04],
    ["met5", 2284.16, 767.04],
    ["met5", 6.52, 794.24],
    ["met5", 2284.16, 794.24],
    ["met5", 6.52, 821.44],
    ["met5", 2284.16, 821.44],
    ["met5", 6.52, 848.64],
    ["met5", 2284.16, 848.64],
    ["met5", 6.52, 875.84],
    ["met5", 2284.16, 875.84],
    ["met5", 6.52, 903.04],
    ["met5", 2284.16, 903.04],
    ["met5", 6.52, 930.24],
    ["met5", 2284.16, 930.24],
    ["met5", 6.52, 957.44],
    ["met5", 2284.16, 957.44],
    ["met5", 6.52, 984.64],
    ["met5", 2284.16, 984.64],
    ["met5", 6.52, 1011.84],
    ["met5", 2284.16, 1011.84],
    ["met5", 6.52, 1039.04],
    ["met5", 2284.16, 1039.04],
    ["met5", 6.52, 1066.24],
    ["met5", 2284.16, 1066.24],
    ["met5", 6.52, 1093.44],
    ["met5", 2284.16, 1093.44],
    ["met5", 6.52, 1120.64],
    ["met5", 2284.16, 1120.64],
    ["met5", 6.52, 1147.84],
    ["met5", 2284.16, 1147.84],
    ["met5", 6.52, 1175.04],
    ["met5", 2284.16, 1175.04],
    ["met5", 6.52, 1202.24],
    ["met5", 2284.16, 1202.24],
    ["met5", 6.52, 1229.44],
    ["met5", 2284.16, 1229.44],
    ["met5", 6.52, 1256.64],
    ["met5", 2284.16, 1256.64],
    ["met5", 6.52, 1283.84],
    ["met5", 2284.16, 1283.84],
    ["met5", 6.52, 1311.04],
    ["met5", 2284.16, 1311.04],
    ["met5", 6.52, 1338.24],
    ["met5", 2284.16, 1338.24],
    ["met5", 6.52, 1365.44],
    ["met5", 2284.16, 1365.44],
    ["met5", 6.52, 1392.64],
    ["met5", 2284.16, 1392.64],
    ["met5", 6.52, 1419.84],
    ["met5", 2284.16, 1419.84],
]
sources.VSS = [
    ["met5", 6.52, 19.04],
    ["met5", 2283.82, 19.04],
    ["met5", 6.52, 46.24],
    ["met5", 2283.82, 46.24],
    ["met5", 6.52, 73.44],
    ["met5", 2283.82, 73.44],
    ["met5", 6.52, 100.64],
    ["met5", 2283.82, 100.64],
    ["met5", 6.52, 127.84],
    ["met5", 2283.82, 127.84],
    ["met5", 6.52, 155.04],
    ["met5", 2283.82, 155.04],
    ["met5", 6.52, 182.24],
    ["met5", 2283.82, 182.24],
    ["met5", 6.52, 209.44],
    ["met5", 2283.82, 209.44],
    ["met5", 6.52, 236.64],
    ["met5", 2283.82, 236.64],
    ["met5", 6.52, 263.84],
    ["met5", 2283.82, 263.84],
    ["met5", 6.52, 291.04],
    ["met5", 2283.82, 291.04],
    ["met5", 6.52, 318.24],
    ["met5", 2283.82, 318.24],
    ["met5", 6.52, 345.44],
    ["met5", 2283.82, 345.44],
    ["met5", 6.52, 372.64],
    ["met5", 2283.82, 372.64],
    ["met5", 6.52, 399.84],
    ["met5", 2283.82, 399.84],
    ["met5", 6.52, 427.04],
    ["met5", 2283.82, 427.04],
    ["met5", 6.52, 454.24],
    ["met5", 2283.82, 454.24],
    ["met5", 6.52, 481.44],
    ["met5", 2283.82, 481.44],
    ["met5", 6.52, 508.64],
    ["met5", 2283.82, 508.64],
    ["met5", 6.52, 535.84],
    ["met5", 2283.82, 535.84],
    ["met5", 6.52, 563.04],
    ["met5", 2283.82, 563.04],
    ["met5", 6.52, 590.24],
    ["met5", 2283.82, 590.24],
    ["met5", 6.52, 617.44],
    ["met5", 2283.82, 617.44],
    ["met5", 6.52, 644.64],
    ["met5", 2283.82, 644.64],
    ["met5", 6.52, 671.84],
    ["met5", 2283.82, 671.84],
    ["met5", 6.52, 699.04],
    ["met5", 2283.82, 699.04],
    ["met5", 6.52, 726.24],
    ["met5", 2283.82, 726.24],
    ["met5", 6.52, 753.44],
    ["met5", 2283.82, 753.44],
    ["met5", 6.52, 780.64],
    ["met5", 2283.82, 780.64],
    ["met5", 6.52, 807.84],
    ["met5", 2283.82, 807.84],
    ["met5", 6.52, 835.04],
    ["met5", 2283.82, 835.04],
    ["met5", 6.52, 862.24],
    ["met5", 2283.82, 862.24],
    ["met5", 6.52, 889.44],
    ["met5", 2283.82, 889.44],
    ["met5", 6.52, 916.64],
    ["met5", 2283.82, 916.64],
    ["met5", 6.52, 943.84],
    ["met5", 2283.82, 943.84],
    ["met5", 6.52, 971.04],
    ["met5", 2283.82, 971.04],
    ["met5", 6.52, 998.24],
    ["met5", 2283.82, 998.24],
    ["met5", 6.52, 1025.44],
    ["met5", 2283.82, 1025.44],
    ["met5", 6.52, 1052.64],
    ["met5", 2283.82, 1052.64],
    ["met5", 6.52, 1079.84],
    ["met5", 2283.82, 1079.84],
    ["met5", 6.52, 1107.04],
    ["met5", 2283.82, 1107.04],
    ["met5", 6.52, 1134.24],
    ["met5", 2283.82, 1134.24],
    ["met5", 6.52, 1161.44],
    ["met5", 2283.82, 1161.44],
    ["met5", 6.52, 1188.64],
    ["met5", 2283.82, 1188.64],
    ["met5", 6.52, 1215.84],
    ["met5", 2283.82, 1215.84],
    ["met5", 6.52, 1243.04],
    ["met5", 2283.82, 1243.04],
    ["met5", 6.52, 1270.24],
    ["met5", 2283.82, 1270.24],
    ["met5", 6.52, 1297.44],
    ["met5", 2283.82, 1297.44],
    ["met5", 6.52, 1324.64],
    ["met5", 2283.82, 1324.64],
    ["met5", 6.52, 1351.84],
    ["met5", 2283.82, 1351.84],
    ["met5", 6.52, 1379.04],
    ["met5", 2283.82, 1379.04],
    ["met5", 6.52, 1406.24],
    ["met5", 2283.82, 1406.24],
]
