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
    ["met5", 0.000, 1855.630],
    ["met5", 0.000, 1883.230],
    ["met5", 0.000, 1910.830],
    ["met5", 0.000, 1938.430],
    ["met5", 0.000, 1966.030],
    ["met5", 0.000, 1993.630],
    ["met5", 0.000, 2021.230],
    ["met5", 2871.320, 34.030],
    ["met5", 2871.320, 61.630],
    ["met5", 2871.320, 89.230],
    ["met5", 2871.320, 116.830],
    ["met5", 2871.320, 144.430],
    ["met5", 2871.320, 172.030],
    ["met5", 2871.320, 199.630],
    ["met5", 2871.320, 227.230],
    ["met5", 2871.320, 254.830],
    ["met5", 2871.320, 282.430],
    ["met5", 2871.320, 310.030],
    ["met5", 2871.320, 337.630],
    ["met5", 2871.320, 365.230],
    ["met5", 2871.320, 392.830],
    ["met5", 2871.320, 420.430],
    ["met5", 2871.320, 448.030],
    ["met5", 2871.320, 475.630],
    ["met5", 2871.320, 503.230],
    ["met5", 2871.320, 530.830],
    ["met5", 2871.320, 558.430],
    ["met5", 2871.320, 586.030],
    ["met5", 2871.320, 613.630],
    ["met5", 2871.320, 641.230],
    ["met5", 2871.320, 668.830],
    ["met5", 2871.320, 696.430],
    ["met5", 2871.320, 724.030],
    ["met5", 2871.320, 751.630],
    ["met5", 2871.320, 779.230],
    ["met5", 2871.320, 806.830],
    ["met5", 2871.320, 834.430],
    ["met5", 2871.320, 862.030],
    ["met5", 2871.320, 889.630],
    ["met5", 2871.320, 917.230],
    ["met5", 2871.320, 944.830],
    ["met5", 2871.320, 972.430],
    ["met5", 2871.320, 1000.030],
    ["met5", 2871.320, 1027.630],
    ["met5", 2871.320, 1055.230],
    ["met5", 2871.320, 1082.830],
    ["met5", 2871.320, 1110.430],
    ["met5", 2871.320, 1138.030],
    ["met5", 2871.320, 1165.630],
    ["met5", 2871.320, 1193.230],
    ["met5", 2871.320, 1220.830],
    ["met5", 2871.320, 1248.430],
    ["met5", 2871.320, 1276.030],
    ["met5", 2871.320, 1303.630],
    ["met5", 2871.320, 1331.230],
    ["met5", 2871.320, 1358.830],
    ["met5", 2871.320, 1386.430],
    ["met5", 2871.320, 1414.030],
    ["met5", 2871.320, 1441.630],
    ["met5", 2871.320, 1469.230],
    ["met5", 2871.320, 1496.830],
    ["met5", 2871.320, 1524.430],
    ["met5", 2871.320, 1552.030],
    ["met5", 2871.320, 1579.630],
    ["met5", 2871.320, 1607.230],
    ["met5", 2871.320, 1634.830],
    ["met5", 2871.320, 1662.430],
    ["met5", 2871.320, 1690.030],
    ["met5", 2871.320, 1717.630],
    ["met5", 2871.320, 1745.230],
    ["met5", 2871.320, 1772.830],
    ["met5", 2871.320, 1800.430],
    ["met5", 2871.320, 1828.030],
    ["met5", 2871.320, 1855.630],
    ["met5", 2871.320, 1883.230],
    ["met5", 2871.320, 1910.830],
    ["met5", 2871.320, 1938.430],
    ["met5", 2871.320, 1966.030],
    ["met5", 2871.320, 1993.630],
    ["met5", 2871.320, 2021.230],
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
    ["met5", 0.000, 1879.830],
    ["met5", 0.000, 1907.430],
    ["met5", 0.000, 1935.030],
    ["met5", 0.000, 1962.630],
    ["met5", 0.000, 1990.230],
    ["met5", 0.000, 2017.830],
    ["met5", 0.000, 2045.430],
    ["met5", 2871.320, 30.630],
    ["met5", 2871.320, 58.230],
    ["met5", 2871.320, 85.830],
    ["met5", 2871.320, 113.430],
    ["met5", 2871.320, 141.030],
    ["met5", 2871.320, 168.630],
    ["met5", 2871.320, 196.230],
    ["met5", 2871.320, 223.830],
    ["met5", 2871.320, 251.430],
    ["met5", 2871.320, 279.030],
    ["met5", 2871.320, 306.630],
    ["met5", 2871.320, 334.230],
    ["met5", 2871.320, 361.830],
    ["met5", 2871.320, 389.430],
    ["met5", 2871.320, 417.030],
    ["met5", 2871.320, 444.630],
    ["met5", 2871.320, 472.230],
    ["met5", 2871.320, 499.830],
    ["met5", 2871.320, 527.430],
    ["met5", 2871.320, 555.030],
    ["met5", 2871.320, 582.630],
    ["met5", 2871.320, 610.230],
    ["met5", 2871.320, 637.830],
    ["met5", 2871.320, 665.430],
    ["met5", 2871.320, 693.030],
    ["met5", 2871.320, 720.630],
    ["met5", 2871.320, 748.230],
    ["met5", 2871.320, 775.830],
    ["met5", 2871.320, 803.430],
    ["met5", 2871.320, 831.030],
    ["met5", 2871.320, 858.630],
    ["met5", 2871.320, 886.230],
    ["met5", 2871.320, 913.830],
    ["met5", 2871.320, 941.430],
    ["met5", 2871.320, 969.030],
    ["met5", 2871.320, 996.630],
    ["met5", 2871.320, 1024.230],
    ["met5", 2871.320, 1051.830],
    ["met5", 2871.320, 1079.430],
    ["met5", 2871.320, 1107.030],
    ["met5", 2871.320, 1134.630],
    ["met5", 2871.320, 1162.230],
    ["met5", 2871.320, 1189.830],
    ["met5", 2871.320, 1217.430],
    ["met5", 2871.320, 1245.030],
    ["met5", 2871.320, 1272.630],
    ["met5", 2871.320, 1300.230],
    ["met5", 2871.320, 1327.830],
    ["met5", 2871.320, 1355.430],
    ["met5", 2871.320, 1383.030],
    ["met5", 2871.320, 1410.630],
    ["met5", 2871.320, 1438.230],
    ["met5", 2871.320, 1465.830],
    ["met5", 2871.320, 1493.430],
    ["met5", 2871.320, 1521.030],
    ["met5", 2871.320, 1548.630],
    ["met5", 2871.320, 1576.230],
    ["met5", 2871.320, 1603.830],
    ["met5", 2871.320, 1631.430],
    ["met5", 2871.320, 1659.030],
    ["met5", 2871.320, 1686.630],
    ["met5", 2871.320, 1714.230],
    ["met5", 2871.320, 1741.830],
    ["met5", 2871.320, 1769.430],
    ["met5", 2871.320, 1797.030],
    ["met5", 2871.320, 1824.630],
    ["met5", 2871.320, 1852.230],
    ["met5", 2871.320, 1879.830],
    ["met5", 2871.320, 1907.430],
    ["met5", 2871.320, 1935.030],
    ["met5", 2871.320, 1962.630],
    ["met5", 2871.320, 1990.230],
    ["met5", 2871.320, 2017.830],
    ["met5", 2871.320, 2045.430],
]
