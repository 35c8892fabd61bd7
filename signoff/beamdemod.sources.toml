# Written by flow/power_sources.tcl from the power grid: both ends of every met5 strap

[power]
sources.VPWR = [
  ["met5", 17.100, 2105.280],
  ["met5", 3161.040, 2105.280],
  ["met5", 17.100, 2078.080],
  ["met5", 3161.040, 2078.080],
  ["met5", 17.100, 2050.880],
  ["met5", 3161.040, 2050.880],
  ["met5", 17.100, 2023.680],
  ["met5", 3161.040, 2023.680],
  ["met5", 17.100, 1996.480],
  ["met5", 3161.040, 1996.480],
  ["met5", 17.100, 1969.280],
  ["met5", 3161.040, 1969.280],
  ["met5", 17.100, 1942.080],
  ["met5", 3161.040, 1942.080],
  ["met5", 17.100, 1914.880],
  ["met5", 3161.040, 1914.880],
  ["met5", 17.100, 1887.680],
  ["met5", 3161.040, 1887.680],
  ["met5", 17.100, 1860.480],
  ["met5", 3161.040, 1860.480],
  ["met5", 17.100, 1833.280],
  ["met5", 3161.040, 1833.280],
  ["met5", 17.100, 1806.080],
  ["met5", 3161.040, 1806.080],
  ["met5", 17.100, 1778.880],
  ["met5", 3161.040, 1778.880],
  ["met5", 17.100, 1751.680],
  ["met5", 3161.040, 1751.680],
  ["met5", 17.100, 1724.480],
  ["met5", 3161.040, 1724.480],
  ["met5", 17.100, 1697.280],
  ["met5", 3161.040, 1697.280],
  ["met5", 17.100, 1670.080],
  ["met5", 3161.040, 1670.080],
  ["met5", 17.100, 1642.880],
  ["met5", 3161.040, 1642.880],
  ["met5", 17.100, 1615.680],
  ["met5", 3161.040, 1615.680],
  ["met5", 17.100, 1588.480],
  ["met5", 3161.040, 1588.480],
  ["met5", 17.100, 1561.280],
  ["met5", 3161.040, 1561.280],
  ["met5", 17.100, 1534.080],
  ["met5", 3161.040, 1534.080],
  ["met5", 17.100, 1506.880],
  ["met5", 3161.040, 1506.880],
  ["met5", 17.100, 1479.680],
  ["met5", 3161.040, 1479.680],
  ["met5", 17.100, 1452.480],
  ["met5", 3161.040, 1452.480],
  ["met5", 17.100, 1425.280],
  ["met5", 3161.040, 1425.280],
  ["met5", 17.100, 1398.080],
  ["met5", 3161.040, 1398.080],
  ["met5", 17.100, 1370.880],
  ["met5", 3161.040, 1370.880],
  ["met5", 17.100, 1343.680],
  ["met5", 3161.040, 1343.680],
  ["met5", 17.100, 1316.480],
  ["met5", 3161.040, 1316.480],
  ["met5", 17.100, 1289.280],
  ["met5", 3161.040, 1289.280],
  ["met5", 17.100, 1262.080],
  ["met5", 3161.040, 1262.080],
  ["met5", 17.100, 1234.880],
  ["met5", 3161.040, 1234.880],
  ["met5", 17.100, 1207.680],
  ["met5", 3161.040, 1207.680],
  ["met5", 17.100, 1180.480],
  ["met5", 3161.040, 1180.480],
  ["met5", 17.100, 1153.280],
  ["met5", 3161.040, 1153.280],
  ["met5", 17.100, 1126.080],
  ["met5", 3161.040, 1126.080],
  ["met5", 17.100, 1098.880],
  ["met5", 3161.040, 1098.880],
  ["met5", 17.100, 1071.680],
  ["met5", 3161.040, 1071.680],
  ["met5", 17.100, 1044.480],
  ["met5", 3161.040, 1044.480],
  ["met5", 17.100, 1017.280],
  ["met5", 3161.040, 1017.280],
  ["met5", 17.100, 990.080],
  ["met5", 3161.040, 990.080],
  ["met5", 17.100, 962.880],
  ["met5", 3161.040, 962.880],
  ["met5", 17.100, 935.680],
  ["met5", 3161.040, 935.680],
  ["met5", 17.100, 908.480],
  ["met5", 3161.040, 908.480],
  ["met5", 17.100, 881.280],
  ["met5", 3161.040, 881.280],
  ["met5", 17.100, 854.080],
  ["met5", 3161.040, 854.080],
  ["met5", 17.100, 826.880],
  ["met5", 3161.040, 826.880],
  ["met5", 17.100, 799.680],
  ["met5", 3161.040, 799.680],
  ["met5", 17.100, 772.480],
  ["met5", 3161.040, 772.480],
  ["met5", 17.100, 745.280],
  ["met5", 3161.040, 745.280],
  ["met5", 17.100, 718.080],
  ["met5", 3161.040, 718.080],
  ["met5", 17.100, 690.880],
  ["met5", 3161.040, 690.880],
  ["met5", 17.100, 663.680],
  ["met5", 3161.040, 663.680],
  ["met5", 17.100, 636.480],
  ["met5", 3161.040, 636.480],
  ["met5", 17.100, 609.280],
  ["met5", 3161.040, 609.280],
  ["met5", 17.100, 582.080],
  ["met5", 3161.040, 582.080],
  ["met5", 17.100, 554.880],
  ["met5", 3161.040, 554.880],
  ["met5", 17.100, 527.680],
  ["met5", 3161.040, 527.680],
  ["met5", 17.100, 500.480],
  ["met5", 3161.040, 500.480],
  ["met5", 17.100, 473.280],
  ["met5", 3161.040, 473.280],
  ["met5", 17.100, 446.080],
  ["met5", 3161.040, 446.080],
  ["met5", 17.100, 418.880],
  ["met5", 3161.040, 418.880],
  ["met5", 17.100, 391.680],
  ["met5", 3161.040, 391.680],
  ["met5", 17.100, 364.480],
  ["met5", 3161.040, 364.480],
  ["met5", 17.100, 337.280],
  ["met5", 3161.040, 337.280],
  ["met5", 17.100, 310.080],
  ["met5", 3161.040, 310.080],
  ["met5", 17.100, 282.880],
  ["met5", 3161.040, 282.880],
  ["met5", 17.100, 255.680],
  ["met5", 3161.040, 255.680],
  ["met5", 17.100, 228.480],
  ["met5", 3161.040, 228.480],
  ["met5", 17.100, 201.280],
  ["met5", 3161.040, 201.280],
  ["met5", 17.100, 174.080],
  ["met5", 3161.040, 174.080],
  ["met5", 17.100, 146.880],
  ["met5", 3161.040, 146.880],
  ["met5", 17.100, 119.680],
  ["met5", 3161.040, 119.680],
  ["met5", 17.100, 92.480],
  ["met5", 3161.040, 92.480],
  ["met5", 17.100, 65.280],
  ["met5", 3161.040, 65.280],
  ["met5", 17.100, 38.080],
  ["met5", 3161.040, 38.080],
]
sources.VGND = [
  ["met5", 17.100, 2091.680],
  ["met5", 3161.040, 2091.680],
  ["met5", 17.100, 2064.480],
  ["met5", 3161.040, 2064.480],
  ["met5", 17.100, 2037.280],
  ["met5", 3161.040, 2037.280],
  ["met5", 17.100, 2010.080],
  ["met5", 3161.040, 2010.080],
  ["met5", 17.100, 1982.880],
  ["met5", 3161.040, 1982.880],
  ["met5", 17.100, 1955.680],
  ["met5", 3161.040, 1955.680],
  ["met5", 17.100, 1928.480],
  ["met5", 3161.040, 1928.480],
  ["met5", 17.100, 1901.280],
  ["met5", 3161.040, 1901.280],
  ["met5", 17.100, 1874.080],
  ["met5", 3161.040, 1874.080],
  ["met5", 17.100, 1846.880],
  ["met5", 3161.040, 1846.880],
  ["met5", 17.100, 1819.680],
  ["met5", 3161.040, 1819.680],
  ["met5", 17.100, 1792.480],
  ["met5", 3161.040, 1792.480],
  ["met5", 17.100, 1765.280],
  ["met5", 3161.040, 1765.280],
  ["met5", 17.100, 1738.080],
  ["met5", 3161.040, 1738.080],
  ["met5", 17.100, 1710.880],
  ["met5", 3161.040, 1710.880],
  ["met5", 17.100, 1683.680],
  ["met5", 3161.040, 1683.680],
  ["met5", 17.100, 1656.480],
  ["met5", 3161.040, 1656.480],
  ["met5", 17.100, 1629.280],
  ["met5", 3161.040, 1629.280],
  ["met5", 17.100, 1602.080],
  ["met5", 3161.040, 1602.080],
  ["met5", 17.100, 1574.880],
  ["met5", 3161.040, 1574.880],
  ["met5", 17.100, 1547.680],
  ["met5", 3161.040, 1547.680],
  ["met5", 17.100, 1520.480],
  ["met5", 3161.040, 1520.480],
  ["met5", 17.100, 1493.280],
  ["met5", 3161.040, 1493.280],
  ["met5", 17.100, 1466.080],
  ["met5", 3161.040, 1466.080],
  ["met5", 17.100, 1438.880],
  ["met5", 3161.040, 1438.880],
  ["met5", 17.100, 1411.680],
  ["met5", 3161.040, 1411.680],
  ["met5", 17.100, 1384.480],
  ["met5", 3161.040, 1384.480],
  ["met5", 17.100, 1357.280],
  ["met5", 3161.040, 1357.280],
  ["met5", 17.100, 1330.080],
  ["met5", 3161.040, 1330.080],
  ["met5", 17.100, 1302.880],
  ["met5", 3161.040, 1302.880],
  ["met5", 17.100, 1275.680],
  ["met5", 3161.040, 1275.680],
  ["met5", 17.100, 1248.480],
  ["met5", 3161.040, 1248.480],
  ["met5", 17.100, 1221.280],
  ["met5", 3161.040, 1221.280],
  ["met5", 17.100, 1194.080],
  ["met5", 3161.040, 1194.080],
  ["met5", 17.100, 1166.880],
  ["met5", 3161.040, 1166.880],
  ["met5", 17.100, 1139.680],
  ["met5", 3161.040, 1139.680],
  ["met5", 17.100, 1112.480],
  ["met5", 3161.040, 1112.480],
  ["met5", 17.100, 1085.280],
  ["met5", 3161.040, 1085.280],
  ["met5", 17.100, 1058.080],
  ["met5", 3161.040, 1058.080],
  ["met5", 17.100, 1030.880],
  ["met5", 3161.040, 1030.880],
  ["met5", 17.100, 1003.680],
  ["met5", 3161.040, 1003.680],
  ["met5", 17.100, 976.480],
  ["met5", 3161.040, 976.480],
  ["met5", 17.100, 949.280],
  ["met5", 3161.040, 949.280],
  ["met5", 17.100, 922.080],
  ["met5", 3161.040, 922.080],
  ["met5", 17.100, 894.880],
  ["met5", 3161.040, 894.880],
  ["met5", 17.100, 867.680],
  ["met5", 3161.040, 867.680],
  ["met5", 17.100, 840.480],
  ["met5", 3161.040, 840.480],
  ["met5", 17.100, 813.280],
  ["met5", 3161.040, 813.280],
  ["met5", 17.100, 786.080],
  ["met5", 3161.040, 786.080],
  ["met5", 17.100, 758.880],
  ["met5", 3161.040, 758.880],
  ["met5", 17.100, 731.680],
  ["met5", 3161.040, 731.680],
  ["met5", 17.100, 704.480],
  ["met5", 3161.040, 704.480],
  ["met5", 17.100, 677.280],
  ["met5", 3161.040, 677.280],
  ["met5", 17.100, 650.080],
  ["met5", 3161.040, 650.080],
  ["met5", 17.100, 622.880],
  ["met5", 3161.040, 622.880],
  ["met5", 17.100, 595.680],
  ["met5", 3161.040, 595.680],
  ["met5", 17.100, 568.480],
  ["met5", 3161.040, 568.480],
  ["met5", 17.100, 541.280],
  ["met5", 3161.040, 541.280],
  ["met5", 17.100, 514.080],
  ["met5", 3161.040, 514.080],
  ["met5", 17.100, 486.880],
  ["met5", 3161.040, 486.880],
  ["met5", 17.100, 459.680],
  ["met5", 3161.040, 459.680],
  ["met5", 17.100, 432.480],
  ["met5", 3161.040, 432.480],
  ["met5", 17.100, 405.280],
  ["met5", 3161.040, 405.280],
  ["met5", 17.100, 378.080],
  ["met5", 3161.040, 378.080],
  ["met5", 17.100, 350.880],
  ["met5", 3161.040, 350.880],
  ["met5", 17.100, 323.680],
  ["met5", 3161.040, 323.680],
  ["met5", 17.100, 296.480],
  ["met5", 3161.040, 296.480],
  ["met5", 17.100, 269.280],
  ["met5", 3161.040, 269.280],
  ["met5", 17.100, 242.080],
  ["met5", 3161.040, 242.080],
  ["met5", 17.100, 214.880],
  ["met5", 3161.040, 214.880],
  ["met5", 17.100, 187.680],
  ["met5", 3161.040, 187.680],
  ["met5", 17.100, 160.480],
  ["met5", 3161.040, 160.480],
  ["met5", 17.100, 133.280],
  ["met5", 3161.040, 133.280],
  ["met5", 17.100, 106.080],
  ["met5", 3161.040, 106.080],
  ["met5", 17.100, 78.880],
  ["met5", 3161.040, 78.880],
  ["met5", 17.100, 51.680],
  ["met5", 3161.040, 51.680],
  ["met5", 17.100, 24.480],
  ["met5", 3161.040, 24.480],
]
