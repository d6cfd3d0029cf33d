# Written by flow/power.tcl: the met5 strap ends on the west and east die edges.
[power]
sources.VDD = [
    ["met5", 0.000, 34.030],
    ["met5", 0.000, 61.630],
    ["met5", 0.000, 89.230],
    ["met5", 0.000, 116.830],
    ["met5", 0.000, 144.430],
    ["met5", 0.000, 172.030],
    ["met5", 0.000, 199.630],
    ["met5", 0.000, 227.230],
    ["met5", 0.000, 254.830],
    ["met5", 0.000, 282.430],
    ["met5", 0.000, 310.030],
    ["met5", 0.000, 337.630],
    ["met5", 0.000, 365.230],
    ["met5", 0.000, 392.830],
    ["met5", 0.000, 420.430],
    ["met5", 0.000, 448.030],
    ["met5", 0.000, 475.630],
    ["met5", 0.000, 503.230],
    ["met5", 0.000, 530.830],
    ["met5", 0.000, 558.430],
    ["met5", 0.000, 586.030],
    ["met5", 0.000, 613.630],
    ["met5", 0.000, 641.230],
    ["met5", 0.000, 668.830],
    ["met5", 0.000, 696.430],
    ["met5", 0.000, 724.030],
    ["met5", 0.000, 751.630],
    ["met5", 0.000, 779.230],
    ["met5", 0.000, 806.830],
    ["met5", 0.000, 834.430],
    ["met5", 0.000, 862.030],
    ["met5", 0.000, 889.630],
    ["met5", 0.000, 917.230],
    ["met5", 0.000, 944.830],
    ["met5", 0.000, 972.430],
    ["met5", 0.000, 1000.030],
    ["met5", 0.000, 1027.630],
    ["met5", 0.000, 1055.230],
    ["met5", 0.000, 1082.830],
    ["met5", 0.000, 1110.430],
    ["met5", 0.000, 1138.030],
    ["met5", 0.000, 1165.630],
    ["met5", 0.000, 1193.230],
    ["met5", 0.000, 1220.830],
    ["met5", 0.000, 1248.430],
    ["met5", 0.000, 1276.030],
    ["met5", 0.000, 1303.630],
    ["met5", 0.000, 1331.230],
    ["met5", 0.000, 1358.830],
    ["met5", 0.000, 1386.430],
    ["met5", 0.000, 1414.030],
    ["met5", 0.000, 1441.630],
    ["met5", 0.000, 1469.230],
    ["met5", 0.000, 1496.830],
    ["met5", 0.000, 1524.430],
    ["met5", 0.000, 1552.030],
    ["met5", 0.000, 1579.630],
    ["met5", 0.000, 1607.230],
    ["met5", 0.000, 1634.830],
    ["met5", 0.000, 1662.430],
    ["met5", 0.000, 1690.030],
    ["met5", 0.000, 1717.630],
    ["met5", 0.000, 1745.230],
    ["met5", 0.000, 1772.830],
    ["met5", 0.000, 1800.430],
    ["met5", 0.000, 1828.030],
    ["met5", 2601.300, 34.030],
    ["met5", 2601.300, 61.630],
    ["met5", 2601.300, 89.230],
    ["met5", 2601.300, 116.830],
    ["met5", 2601.300, 144.430],
    ["met5", 2601.300, 172.030],
    ["met5", 2601.300, 199.630],
    ["met5", 2601.300, 227.230],
    ["met5", 2601.300, 254.830],
    ["met5", 2601.300, 282.430],
    ["met5", 2601.300, 310.030],
    ["met5", 2601.300, 337.630],
    ["met5", 2601.300, 365.230],
    ["met5", 2601.300, 392.830],
    ["met5", 2601.300, 420.430],
    ["met5", 2601.300, 448.030],
    ["met5", 2601.300, 475.630],
    ["met5", 2601.300, 503.230],
    ["met5", 2601.300, 530.830],
    ["met5", 2601.300, 558.430],
    ["met5", 2601.300, 586.030],
    ["met5", 2601.300, 613.630],
    ["met5", 2601.300, 641.230],
    ["met5", 2601.300, 668.830],
    ["met5", 2601.300, 696.430],
    ["met5", 2601.300, 724.030],
    ["met5", 2601.300, 751.630],
    ["met5", 2601.300, 779.230],
    ["met5", 2601.300, 806.830],
    ["met5", 2601.300, 834.430],
    ["met5", 2601.300, 862.030],
    ["met5", 2601.300, 889.630],
    ["met5", 2601.300, 917.230],
    ["met5", 2601.300, 944.830],
    ["met5", 2601.300, 972.430],
    ["met5", 2601.300, 1000.030],
    ["met5", 2601.300, 1027.630],
    ["met5", 2601.300, 1055.230],
    ["met5", 2601.300, 1082.830],
    ["met5", 2601.300, 1110.430],
    ["met5", 2601.300, 1138.030],
    ["met5", 2601.300, 1165.630],
    ["met5", 2601.300, 1193.230],
    ["met5", 2601.300, 1220.830],
    ["met5", 2601.300, 1248.430],
    ["met5", 2601.300, 1276.030],
    ["met5", 2601.300, 1303.630],
    ["met5", 2601.300, 1331.230],
    ["met5", 2601.300, 1358.830],
    ["met5", 2601.300, 1386.430],
    ["met5", 2601.300, 1414.030],
    ["met5", 2601.300, 1441.630],
    ["met5", 2601.300, 1469.230],
    ["met5", 2601.300, 1496.830],
    ["met5", 2601.300, 1524.430],
    ["met5", 2601.300, 1552.030],
    ["met5", 2601.300, 1579.630],
    ["met5", 2601.300, 1607.230],
    ["met5", 2601.300, 1634.830],
    ["met5", 2601.300, 1662.430],
    ["met5", 2601.300, 1690.030],
    ["met5", 2601.300, 1717.630],
    ["met5", 2601.300, 1745.230],
    ["met5", 2601.300, 1772.830],
    ["met5", 2601.300, 1800.430],
    ["met5", 2601.300, 1828.030],
]
sources.VSS = [
    ["met5", 0.000, 30.630],
    ["met5", 0.000, 58.230],
    ["met5", 0.000, 85.830],
    ["met5", 0.000, 113.430],
    ["met5", 0.000, 141.030],
    ["met5", 0.000, 168.630],
    ["met5", 0.000, 196.230],
    ["met5", 0.000, 223.830],
    ["met5", 0.000, 251.430],
    ["met5", 0.000, 279.030],
    ["met5", 0.000, 306.630],
    ["met5", 0.000, 334.230],
    ["met5", 0.000, 361.830],
    ["met5", 0.000, 389.430],
    ["met5", 0.000, 417.030],
    ["met5", 0.000, 444.630],
    ["met5", 0.000, 472.230],
    ["met5", 0.000, 499.830],
    ["met5", 0.000, 527.430],
    ["met5", 0.000, 555.030],
    ["met5", 0.000, 582.630],
    ["met5", 0.000, 610.230],
    ["met5", 0.000, 637.830],
    ["met5", 0.000, 665.430],
    ["met5", 0.000, 693.030],
    ["met5", 0.000, 720.630],
    ["met5", 0.000, 748.230],
    ["met5", 0.000, 775.830],
    ["met5", 0.000, 803.430],
    ["met5", 0.000, 831.030],
    ["met5", 0.000, 858.630],
    ["met5", 0.000, 886.230],
    ["met5", 0.000, 913.830],
    ["met5", 0.000, 941.430],
    ["met5", 0.000, 969.030],
    ["met5", 0.000, 996.630],
    ["met5", 0.000, 1024.230],
    ["met5", 0.000, 1051.830],
    ["met5", 0.000, 1079.430],
    ["met5", 0.000, 1107.030],
    ["met5", 0.000, 1134.630],
    ["met5", 0.000, 1162.230],
    ["met5", 0.000, 1189.830],
    ["met5", 0.000, 1217.430],
    ["met5", 0.000, 1245.030],
    ["met5", 0.000, 1272.630],
    ["met5", 0.000, 1300.230],
    ["met5", 0.000, 1327.830],
    ["met5", 0.000, 1355.430],
    ["met5", 0.000, 1383.030],
    ["met5", 0.000, 1410.630],
    ["met5", 0.000, 1438.230],
    ["met5", 0.000, 1465.830],
    ["met5", 0.000, 1493.430],
    ["met5", 0.000, 1521.030],
    ["met5", 0.000, 1548.630],
    ["met5", 0.000, 1576.230],
    ["met5", 0.000, 1603.830],
    ["met5", 0.000, 1631.430],
    ["met5", 0.000, 1659.030],
    ["met5", 0.000, 1686.630],
    ["met5", 0.000, 1714.230],
    ["met5", 0.000, 1741.830],
    ["met5", 0.000, 1769.430],
    ["met5", 0.000, 1797.030],
    ["met5", 0.000, 1824.630],
    ["met5", 0.000, 1852.230],
    ["met5", 2601.300, 30.630],
    ["met5", 2601.300, 58.230],
    ["met5", 2601.300, 85.830],
    ["met5", 2601.300, 113.430],
    ["met5", 2601.300, 141.030],
    ["met5", 2601.300, 168.630],
    ["met5", 2601.300, 196.230],
    ["met5", 2601.300, 223.830],
    ["met5", 2601.300, 251.430],
    ["met5", 2601.300, 279.030],
    ["met5", 2601.300, 306.630],
    ["met5", 2601.300, 334.230],
    ["met5", 2601.300, 361.830],
    ["met5", 2601.300, 389.430],
    ["met5", 2601.300, 417.030],
    ["met5", 2601.300, 444.630],
    ["met5", 2601.300, 472.230],
    ["met5", 2601.300, 499.830],
    ["met5", 2601.300, 527.430],
    ["met5", 2601.300, 555.030],
    ["met5", 2601.300, 582.630],
    ["met5", 2601.300, 610.230],
    ["met5", 2601.300, 637.830],
    ["met5", 2601.300, 665.430],
    ["met5", 2601.300, 693.030],
    ["met5", 2601.300, 720.630],
    ["met5", 2601.300, 748.230],
    ["met5", 2601.300, 775.830],
    ["met5", 2601.300, 803.430],
    ["met5", 2601.300, 831.030],
    ["met5", 2601.300, 858.630],
    ["met5", 2601.300, 886.230],
    ["met5", 2601.300, 913.830],
    ["met5", 2601.300, 941.430],
    ["met5", 2601.300, 969.030],
    ["met5", 2601.300, 996.630],
    ["met5", 2601.300, 1024.230],
    ["met5", 2601.300, 1051.830],
    ["met5", 2601.300, 1079.430],
    ["met5", 2601.300, 1107.030],
    ["met5", 2601.300, 1134.630],
    ["met5", 2601.300, 1162.230],
    ["met5", 2601.300, 1189.830],
    ["met5", 2601.300, 1217.430],
    ["met5", 2601.300, 1245.030],
    ["met5", 2601.300, 1272.630],
    ["met5", 2601.300, 1300.230],
    ["met5", 2601.300, 1327.830],
    ["met5", 2601.300, 1355.430],
    ["met5", 2601.300, 1383.030],
    ["met5", 2601.300, 1410.630],
    ["met5", 2601.300, 1438.230],
    ["met5", 2601.300, 1465.830],
    ["met5", 2601.300, 1493.430],
    ["met5", 2601.300, 1521.030],
    ["met5", 2601.300, 1548.630],
    ["met5", 2601.300, 1576.230],
    ["met5", 2601.300, 1603.830],
    ["met5", 2601.300, 1631.430],
    ["met5", 2601.300, 1659.030],
    ["met5", 2601.300, 1686.630],
    ["met5", 2601.300, 1714.230],
    ["met5", 2601.300, 1741.830],
    ["met5", 2601.300, 1769.430],
    ["met5", 2601.300, 1797.030],
    ["met5", 2601.300, 1824.630],
    ["met5", 2601.300, 1852.230],
]
