# Supply feed points at both ends of every met5 strap, where the chip's grid joins the
# block at its west and east edges. Written by scripts/feed_points.py from the routed DEF.
[power]
sources.VDD = [
    ["met5", 6.52, 32.64],
    ["met5", 2657.34, 32.64],
    ["met5", 6.52, 59.84],
    ["met5", 2657.34, 59.84],
    ["met5", 6.52, 87.04],
    ["met5", 2657.34, 87.04],
    ["met5", 6.52, 114.24],
    ["met5", 2657.34, 114.24],
    ["met5", 6.52, 141.44],
    ["met5", 2657.34, 141.44],
    ["met5", 6.52, 168.64],
    ["met5", 2657.34, 168.64],
    ["met5", 6.52, 195.84],
    ["met5", 2657.34, 195.84],
    ["met5", 6.52, 223.04],
    ["met5", 2657.34, 223.04],
    ["met5", 6.52, 250.24],
    ["met5", 2657.34, 250.24],
    ["met5", 6.52, 277.44],
    ["met5", 2657.34, 277.44],
    ["met5", 6.52, 304.64],
    ["met5", 2657.34, 304.64],
    ["met5", 6.52, 331.84],
    ["met5", 2657.34, 331.84],
    ["met5", 6.52, 359.04],
    ["met5", 2657.34, 359.04],
    ["met5", 6.52, 386.24],
    ["met5", 2657.34, 386.24],
    ["met5", 6.52, 413.44],
    ["met5", 2657.34, 413.44],
    ["met5", 6.52, 440.64],
    ["met5", 2657.34, 440.64],
    ["met5", 6.52, 467.84],
    ["met5", 2657.34, 467.84],
    ["met5", 6.52, 495.04],
    ["met5", 2657.34, 495.04],
    ["met5", 6.52, 522.24],
    ["met5", 2657.34, 522.24],
    ["met5", 6.52, 549.44],
    ["met5", 2657.34, 549.44],
    ["met5", 6.52, 576.64],
    ["met5", 2657.34, 576.64],
    ["met5", 6.52, 603.84],
    ["met5", 2657.34, 603.84],
    ["met5", 6.52, 631.04],
    ["met5", 2657.34, 631.04],
    ["met5", 6.52, 658.24],
    ["met5", 2657.34, 658.24],
    ["met5", 6.52, 685.44],
    ["met5", 2657.34, 685.44],
    ["met5", 6.52, 712.64],
    ["met5", 2657.34, 712.64],
    ["met5", 6.52, 739.84],
    ["met5", 2657.34, 739.84],
    ["met5", 6.52, 767.04],
    ["met5", 2657.34, 767.04],
    ["met5", 6.52, 794.24],
    ["met5", 2657.34, 794.24],
    ["met5", 6.52, 821.44],
    ["met5", 2657.34, 821.44],
    ["met5", 6.52, 848.64],
    ["met5", 2657.34, 848.64],
    ["met5", 6.52, 875.84],
    ["met5", 2657.34, 875.84],
    ["met5", 6.52, 903.04],
    ["met5", 2657.34, 903.04],
    ["met5", 6.52, 930.24],
    ["met5", 2657.34, 930.24],
    ["met5", 6.52, 957.44],
    ["met5", 2657.34, 957.44],
    ["met5", 6.52, 984.64],
    ["met5", 2657.34, 984.64],
    ["met5", 6.52, 1011.84],
    ["met5", 2657.34, 1011.84],
    ["met5", 6.52, 1039.04],
    ["met5", 2657.34, 1039.04],
    ["met5", 6.52, 1066.24],
    ["met5", 2657.34, 1066.24],
    ["met5", 6.52, 1093.44],
    ["met5", 2657.34, 1093.44],
    ["met5", 6.52, 1120.64],
    ["met5", 2657.34, 1120.64],
    ["met5", 6.52, 1147.84],
    ["met5", 2657.34, 1147.84],
    ["met5", 6.52, 1175.04],
    ["met5", 2657.34, 1175.04],
    ["met5", 6.52, 1202.24],
    ["met5", 2657.34, 1202.24],
    ["met5", 6.52, 1229.44],
    ["met5", 2657.34, 1229.44],
    ["met5", 6.52, 1256.64],
    ["met5", 2657.34, 1256.64],
    ["met5", 6.52, 1283.84],
    ["met5", 2657.34, 1283.84],
    ["met5", 6.52, 1311.04],
    ["met5", 2657.34, 1311.04],
    ["met5", 6.52, 1338.24],
    ["met5", 2657.34, 1338.24],
    ["met5", 6.52, 1365.44],
    ["met5", 2657.34, 1365.44],
    ["met5", 6.52, 1392.64],
    ["met5", 2657.34, 1392.64],
    ["met5", 6.52, 1419.84],
    ["met5", 2657.34, 1419.84],
    ["met5", 6.52, 1447.04],
    ["met5", 2657.34, 1447.04],
    ["met5", 6.52, 1474.24],
    ["met5", 2657.34, 1474.24],
    ["met5", 6.52, 1501.44],
    ["met5", 2657.34, 1501.44],
    ["met5", 6.52, 1528.64],
    ["met5", 2657.34, 1528.64],
    ["met5", 6.52, 1555.84],
    ["met5", 2657.34, 1555.84],
    ["met5", 6.52, 1583.04],
    ["met5", 2657.34, 1583.04],
    ["met5", 6.52, 1610.24],
    ["met5", 2657.34, 1610.24],
    ["met5", 6.52, 1637.44],
    ["met5", 2657.34, 1637.44],
    ["met5", 6.52, 1664.64],
    ["met5", 2657.34, 1664.64],
]
sources.VSS = [
    ["met5", 6.52, 19.04],
    ["met5", 2657.34, 19.04],
    ["met5", 6.52, 46.24],
    ["met5", 2657.34, 46.24],
    ["met5", 6.52, 73.44],
    ["met5", 2657.34, 73.44],
    ["met5", 6.52, 100.64],
    ["met5", 2657.34, 100.64],
    ["met5", 6.52, 127.84],
    ["met5", 2657.34, 127.84],
    ["met5", 6.52, 155.04],
    ["met5", 2657.34, 155.04],
    ["met5", 6.52, 182.24],
    ["met5", 2657.34, 182.24],
    ["met5", 6.52, 209.44],
    ["met5", 2657.34, 209.44],
    ["met5", 6.52, 236.64],
    ["met5", 2657.34, 236.64],
    ["met5", 6.52, 263.84],
    ["met5", 2657.34, 263.84],
    ["met5", 6.52, 291.04],
    ["met5", 2657.34, 291.04],
    ["met5", 6.52, 318.24],
    ["met5", 2657.34, 318.24],
    ["met5", 6.52, 345.44],
    ["met5", 2657.34, 345.44],
    ["met5", 6.52, 372.64],
    ["met5", 2657.34, 372.64],
    ["met5", 6.52, 399.84],
    ["met5", 2657.34, 399.84],
    ["met5", 6.52, 427.04],
    ["met5", 2657.34, 427.04],
    ["met5", 6.52, 454.24],
    ["met5", 2657.34, 454.24],
    ["met5", 6.52, 481.44],
    ["met5", 2657.34, 481.44],
    ["met5", 6.52, 508.64],
    ["met5", 2657.34, 508.64],
    ["met5", 6.52, 535.84],
    ["met5", 2657.34, 535.84],
    ["met5", 6.52, 563.04],
    ["met5", 2657.34, 563.04],
    ["met5", 6.52, 590.24],
    ["met5", 2657.34, 590.24],
    ["met5", 6.52, 617.44],
    ["met5", 2657.34, 617.44],
    ["met5", 6.52, 644.64],
    ["met5", 2657.34, 644.64],
    ["met5", 6.52, 671.84],
    ["met5", 2657.34, 671.84],
    ["met5", 6.52, 699.04],
    ["met5", 2657.34, 699.04],
    ["met5", 6.52, 726.24],
    ["met5", 2657.34, 726.24],
    ["met5", 6.52, 753.44],
    ["met5", 2657.34, 753.44],
    ["met5", 6.52, 780.64],
    ["met5", 2657.34, 780.64],
    ["met5", 6.52, 807.84],
    ["met5", 2657.34, 807.84],
    ["met5", 6.52, 835.04],
    ["met5", 2657.34, 835.04],
    ["met5", 6.52, 862.24],
    ["met5", 2657.34, 862.24],
    ["met5", 6.52, 889.44],
    ["met5", 2657.34, 889.44],
    ["met5", 6.52, 916.64],
    ["met5", 2657.34, 916.64],
    ["met5", 6.52, 943.84],
    ["met5", 2657.34, 943.84],
    ["met5", 6.52, 971.04],
    ["met5", 2657.34, 971.04],
    ["met5", 6.52, 998.24],
    ["met5", 2657.34, 998.24],
    ["met5", 6.52, 1025.44],
    ["met5", 2657.34, 1025.44],
    ["met5", 6.52, 1052.64],
    ["met5", 2657.34, 1052.64],
    ["met5", 6.52, 1079.84],
    ["met5", 2657.34, 1079.84],
    ["met5", 6.52, 1107.04],
    ["met5", 2657.34, 1107.04],
    ["met5", 6.52, 1134.24],
    ["met5", 2657.34, 1134.24],
    ["met5", 6.52, 1161.44],
    ["met5", 2657.34, 1161.44],
    ["met5", 6.52, 1188.64],
    ["met5", 2657.34, 1188.64],
    ["met5", 6.52, 1215.84],
    ["met5", 2657.34, 1215.84],
    ["met5", 6.52, 1243.04],
    ["met5", 2657.34, 1243.04],
    ["met5", 6.52, 1270.24],
    ["met5", 2657.34, 1270.24],
    ["met5", 6.52, 1297.44],
    ["met5", 2657.34, 1297.44],
    ["met5", 6.52, 1324.64],
    ["met5", 2657.34, 1324.64],
    ["met5", 6.52, 1351.84],
    ["met5", 2657.34, 1351.84],
    ["met5", 6.52, 1379.04],
    ["met5", 2657.34, 1379.04],
    ["met5", 6.52, 1406.24],
    ["met5", 2657.34, 1406.24],
    ["met5", 6.52, 1433.44],
    ["met5", 2657.34, 1433.44],
    ["met5", 6.52, 1460.64],
    ["met5", 2657.34, 1460.64],
    ["met5", 6.52, 1487.84],
    ["met5", 2657.34, 1487.84],
    ["met5", 6.52, 1515.04],
    ["met5", 2657.34, 1515.04],
    ["met5", 6.52, 1542.24],
    ["met5", 2657.34, 1542.24],
    ["met5", 6.52, 1569.44],
    ["met5", 2657.34, 1569.44],
    ["met5", 6.52, 1596.64],
    ["met5", 2657.34, 1596.64],
    ["met5", 6.52, 1623.84],
    ["met5", 2657.34, 1623.84],
    ["met5", 6.52, 1651.04],
    ["met5", 2657.34, 1651.04],
]
