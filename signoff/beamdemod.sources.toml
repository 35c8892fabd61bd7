# Written by flow/power_sources.tcl from the power grid: both ends of every met5 strap

[power]
sources.VPWR = [
  ["met5", 17.100, 2105.280],
  ["met5", 3179.440, 2105.280],
  ["met5", 17.100, 2078.080],
  ["met5", 3179.440, 2078.080],
  ["met5", 17.100, 2050.880],
  ["met5", 3179.440, 2050.880],
  ["met5", 17.100, 2023.680],
  ["met5", 3179.440, 2023.680],
  ["met5", 17.100, 1996.480],
  ["met5", 3179.440, 1996.480],
  ["met5", 17.100, 1969.280],
  ["met5", 3179.440, 1969.280],
  ["met5", 17.100, 1942.080],
  ["met5", 3179.440, 1942.080],
  ["met5", 17.100, 1914.880],
  ["met5", 3179.440, 1914.880],
  ["met5", 17.100, 1887.680],
  ["met5", 3179.440, 1887.680],
  ["met5", 17.100, 1860.480],
  ["met5", 3179.440, 1860.480],
  ["met5", 17.100, 1833.280],
  ["met5", 3179.440, 1833.280],
  ["met5", 17.100, 1806.080],
  ["met5", 3179.440, 1806.080],
  ["met5", 17.100, 1778.880],
  ["met5", 3179.440, 1778.880],
  ["met5", 17.100, 1751.680],
  ["met5", 3179.440, 1751.680],
  ["met5", 17.100, 1724.480],
  ["met5", 3179.440, 1724.480],
  ["met5", 17.100, 1697.280],
  ["met5", 3179.440, 1697.280],
  ["met5", 17.100, 1670.080],
  ["met5", 3179.440, 1670.080],
  ["met5", 17.100, 1642.880],
  ["met5", 3179.440, 1642.880],
  ["met5", 17.100, 1615.680],
  ["met5", 3179.440, 1615.680],
  ["met5", 17.100, 1588.480],
  ["met5", 3179.440, 1588.480],
  ["met5", 17.100, 1561.280],
  ["met5", 3179.440, 1561.280],
  ["met5", 17.100, 1534.080],
  ["met5", 3179.440, 1534.080],
  ["met5", 17.100, 1506.880],
  ["met5", 3179.440, 1506.880],
  ["met5", 17.100, 1479.680],
  ["met5", 3179.440, 1479.680],
  ["met5", 17.100, 1452.480],
  ["met5", 3179.440, 1452.480],
  ["met5", 17.100, 1425.280],
  ["met5", 3179.440, 1425.280],
  ["met5", 17.100, 1398.080],
  ["met5", 3179.440, 1398.080],
  ["met5", 17.100, 1370.880],
  ["met5", 3179.440, 1370.880],
  ["met5", 17.100, 1343.680],
  ["met5", 3179.440, 1343.680],
  ["met5", 17.100, 1316.480],
  ["met5", 3179.440, 1316.480],
  ["met5", 17.100, 1289.280],
  ["met5", 3179.440, 1289.280],
  ["met5", 17.100, 1262.080],
  ["met5", 3179.440, 1262.080],
  ["met5", 17.100, 1234.880],
  ["met5", 3179.440, 1234.880],
  ["met5", 17.100, 1207.680],
  ["met5", 3179.440, 1207.680],
  ["met5", 17.100, 1180.480],
  ["met5", 3179.440, 1180.480],
  ["met5", 17.100, 1153.280],
  ["met5", 3179.440, 1153.280],
  ["met5", 17.100, 1126.080],
  ["met5", 3179.440, 1126.080],
  ["met5", 17.100, 1098.880],
  ["met5", 3179.440, 1098.880],
  ["met5", 17.100, 1071.680],
  ["met5", 3179.440, 1071.680],
  ["met5", 17.100, 1044.480],
  ["met5", 3179.440, 1044.480],
  ["met5", 17.100, 1017.280],
  ["met5", 3179.440, 1017.280],
  ["met5", 17.100, 990.080],
  ["met5", 3179.440, 990.080],
  ["met5", 17.100, 962.880],
  ["met5", 3179.440, 962.880],
  ["met5", 17.100, 935.680],
  ["met5", 3179.440, 935.680],
  ["met5", 17.100, 908.480],
  ["met5", 3179.440, 908.480],
  ["met5", 17.100, 881.280],
  ["met5", 3179.440, 881.280],
  ["met5", 17.100, 854.080],
  ["met5", 3179.440, 854.080],
  ["met5", 17.100, 826.880],
  ["met5", 3179.440, 826.880],
  ["met5", 17.100, 799.680],
  ["met5", 3179.440, 799.680],
  ["met5", 17.100, 772.480],
  ["met5", 3179.440, 772.480],
  ["met5", 17.100, 745.280],
  ["met5", 3179.440, 745.280],
  ["met5", 17.100, 718.080],
  ["met5", 3179.440, 718.080],
  ["met5", 17.100, 690.880],
  ["met5", 3179.440, 690.880],
  ["met5", 17.100, 663.680],
  ["met5", 3179.440, 663.680],
  ["met5", 17.100, 636.480],
  ["met5", 3179.440, 636.480],
  ["met5", 17.100, 609.280],
  ["met5", 3179.440, 609.280],
  ["met5", 17.100, 582.080],
  ["met5", 3179.440, 582.080],
  ["met5", 17.100, 554.880],
  ["met5", 3179.440, 554.880],
  ["met5", 17.100, 527.680],
  ["met5", 3179.440, 527.680],
  ["met5", 17.100, 500.480],
  ["met5", 3179.440, 500.480],
  ["met5", 17.100, 473.280],
  ["met5", 3179.440, 473.280],
  ["met5", 17.100, 446.080],
  ["met5", 3179.440, 446.080],
  ["met5", 17.100, 418.880],
  ["met5", 3179.440, 418.880],
  ["met5", 17.100, 391.680],
  ["met5", 3179.440, 391.680],
  ["met5", 17.100, 364.480],
  ["met5", 3179.440, 364.480],
  ["met5", 17.100, 337.280],
  ["met5", 3179.440, 337.280],
  ["met5", 17.100, 310.080],
  ["met5", 3179.440, 310.080],
  ["met5", 17.100, 282.880],
  ["met5", 3179.440, 282.880],
  ["met5", 17.100, 255.680],
  ["met5", 3179.440, 255.680],
  ["met5", 17.100, 228.480],
  ["met5", 3179.440, 228.480],
  ["met5", 17.100, 201.280],
  ["met5", 3179.440, 201.280],
  ["met5", 17.100, 174.080],
  ["met5", 3179.440, 174.080],
  ["met5", 17.100, 146.880],
  ["met5", 3179.440, 146.880],
  ["met5", 17.100, 119.680],
  ["met5", 3179.440, 119.680],
  ["met5", 17.100, 92.480],
  ["met5", 3179.440, 92.480],
  ["met5", 17.100, 65.280],
  ["met5", 3179.440, 65.280],
  ["met5", 17.100, 38.080],
  ["met5", 3179.440, 38.080],
]
sources.VGND = [
  ["met5", 17.100, 2118.880],
  ["met5", 3179.440, 2118.880],
  ["met5", 17.100, 2091.680],
  ["met5", 3179.440, 2091.680],
  ["met5", 17.100, 2064.480],
  ["met5", 3179.440, 2064.480],
  ["met5", 17.100, 2037.280],
  ["met5", 3179.440, 2037.280],
  ["met5", 17.100, 2010.080],
  ["met5", 3179.440, 2010.080],
  ["met5", 17.100, 1982.880],
  ["met5", 3179.440, 1982.880],
  ["met5", 17.100, 1955.680],
  ["met5", 3179.440, 1955.680],
  ["met5", 17.100, 1928.480],
  ["met5", 3179.440, 1928.480],
  ["met5", 17.100, 1901.280],
  ["met5", 3179.440, 1901.280],
  ["met5", 17.100, 1874.080],
  ["met5", 3179.440, 1874.080],
  ["met5", 17.100, 1846.880],
  ["met5", 3179.440, 1846.880],
  ["met5", 17.100, 1819.680],
  ["met5", 3179.440, 1819.680],
  ["met5", 17.100, 1792.480],
  ["met5", 3179.440, 1792.480],
  ["met5", 17.100, 1765.280],
  ["met5", 3179.440, 1765.280],
  ["met5", 17.100, 1738.080],
  ["met5", 3179.440, 1738.080],
  ["met5", 17.100, 1710.880],
  ["met5", 3179.440, 1710.880],
  ["met5", 17.100, 1683.680],
  ["met5", 3179.440, 1683.680],
  ["met5", 17.100, 1656.480],
  ["met5", 3179.440, 1656.480],
  ["met5", 17.100, 1629.280],
  ["met5", 3179.440, 1629.280],
  ["met5", 17.100, 1602.080],
  ["met5", 3179.440, 1602.080],
  ["met5", 17.100, 1574.880],
  ["met5", 3179.440, 1574.880],
  ["met5", 17.100, 1547.680],
  ["met5", 3179.440, 1547.680],
  ["met5", 17.100, 1520.480],
  ["met5", 3179.440, 1520.480],
  ["met5", 17.100, 1493.280],
  ["met5", 3179.440, 1493.280],
  ["met5", 17.100, 1466.080],
  ["met5", 3179.440, 1466.080],
  ["met5", 17.100, 1438.880],
  ["met5", 3179.440, 1438.880],
  ["met5", 17.100, 1411.680],
  ["met5", 3179.440, 1411.680],
  ["met5", 17.100, 1384.480],
  ["met5", 3179.440, 1384.480],
  ["met5", 17.100, 1357.280],
  ["met5", 3179.440, 1357.280],
  ["met5", 17.100, 1330.080],
  ["met5", 3179.440, 1330.080],
  ["met5", 17.100, 1302.880],
  ["met5", 3179.440, 1302.880],
  ["met5", 17.100, 1275.680],
  ["met5", 3179.440, 1275.680],
  ["met5", 17.100, 1248.480],
  ["met5", 3179.440, 1248.480],
  ["met5", 17.100, 1221.280],
  ["met5", 3179.440, 1221.280],
  ["met5", 17.100, 1194.080],
  ["met5", 3179.440, 1194.080],
  ["met5", 17.100, 1166.880],
  ["met5", 3179.440, 1166.880],
  ["met5", 17.100, 1139.680],
  ["met5", 3179.440, 1139.680],
  ["met5", 17.100, 1112.480],
  ["met5", 3179.440, 1112.480],
  ["met5", 17.100, 1085.280],
  ["met5", 3179.440, 1085.280],
  ["met5", 17.100, 1058.080],
  ["met5", 3179.440, 1058.080],
  ["met5", 17.100, 1030.880],
  ["met5", 3179.440, 1030.880],
  ["met5", 17.100, 1003.680],
  ["met5", 3179.440, 1003.680],
  ["met5", 17.100, 976.480],
  ["met5", 3179.440, 976.480],
  ["met5", 17.100, 949.280],
  ["met5", 3179.440, 949.280],
  ["met5", 17.100, 922.080],
  ["met5", 3179.440, 922.080],
  ["met5", 17.100, 894.880],
  ["met5", 3179.440, 894.880],
  ["met5", 17.100, 867.680],
  ["met5", 3179.440, 867.680],
  ["met5", 17.100, 840.480],
  ["met5", 3179.440, 840.480],
  ["met5", 17.100, 813.280],
  ["met5", 3179.440, 813.280],
  ["met5", 17.100, 786.080],
  ["met5", 3179.440, 786.080],
  ["met5", 17.100, 758.880],
  ["met5", 3179.440, 758.880],
  ["met5", 17.100, 731.680],
  ["met5", 3179.440, 731.680],
  ["met5", 17.100, 704.480],
  ["met5", 3179.440, 704.480],
  ["met5", 17.100, 677.280],
  ["met5", 3179.440, 677.280],
  ["met5", 17.100, 650.080],
  ["met5", 3179.440, 650.080],
  ["met5", 17.100, 622.880],
  ["met5", 3179.440, 622.880],
  ["met5", 17.100, 595.680],
  ["met5", 3179.440, 595.680],
  ["met5", 17.100, 568.480],
  ["met5", 3179.440, 568.480],
  ["met5", 17.100, 541.280],
  ["met5", 3179.440, 541.280],
  ["met5", 17.100, 514.080],
  ["met5", 3179.440, 514.080],
  ["met5", 17.100, 486.880],
  ["met5", 3179.440, 486.880],
  ["met5", 17.100, 459.680],
  ["met5", 3179.440, 459.680],
  ["met5", 17.100, 432.480],
  ["met5", 3179.440, 432.480],
  ["met5", 17.100, 405.280],
  ["met5", 3179.440, 405.280],
  ["met5", 17.100, 378.080],
  ["met5", 3179.440, 378.080],
  ["met5", 17.100, 350.880],
  ["met5", 3179.440, 350.880],
  ["met5", 17.100, 323.680],
  ["met5", 3179.440, 323.680],
  ["met5", 17.100, 296.480],
  ["met5", 3179.440, 296.480],
  ["met5", 17.100, 269.280],
  ["met5", 3179.440, 269.280],
  ["met5", 17.100, 242.080],
  ["met5", 3179.440, 242.080],
  ["met5", 17.100, 214.880],
  ["met5", 3179.440, 214.880],
  ["met5", 17.100, 187.680],
  ["met5", 3179.440, 187.680],
  ["met5", 17.100, 160.480],
  ["met5", 3179.440, 160.480],
  ["met5", 17.100, 133.280],
  ["met5", 3179.440, 133.280],
  ["met5", 17.100, 106.080],
  ["met5", 3179.440, 106.080],
  ["met5", 17.100, 78.880],
  ["met5", 3179.440, 78.880],
  ["met5", 17.100, 51.680],
  ["met5", 3179.440, 51.680],
  ["met5", 17.100, 24.480],
  ["met5", 3179.440, 24.480],
]
