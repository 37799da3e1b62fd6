# Written by scripts/power_sources.tcl from the power grid: one feed point where each assumed
# TopMetal2 row (151.2 um pitch) crosses a TopMetal1 strap.
[power]
sources.VDD = [
    ["TopMetal1", 61.48, 75.60],
    ["TopMetal1", 61.48, 226.80],
    ["TopMetal1", 61.48, 378.00],
    ["TopMetal1", 61.48, 529.20],
    ["TopMetal1", 61.48, 680.40],
    ["TopMetal1", 61.48, 831.60],
    ["TopMetal1", 61.48, 982.80],
    ["TopMetal1", 61.48, 1134.00],
    ["TopMetal1", 61.48, 1285.20],
    ["TopMetal1", 137.08, 75.60],
    ["TopMetal1", 137.08, 226.80],
    ["TopMetal1", 137.08, 378.00],
    ["TopMetal1", 137.08, 529.20],
    ["TopMetal1", 137.08, 680.40],
    ["TopMetal1", 137.08, 831.60],
    ["TopMetal1", 137.08, 982.80],
    ["TopMetal1", 137.08, 1134.00],
    ["TopMetal1", 137.08, 1285.20],
    ["TopMetal1", 212.68, 75.60],
    ["TopMetal1", 212.68, 226.80],
    ["TopMetal1", 212.68, 378.00],
    ["TopMetal1", 212.68, 529.20],
    ["TopMetal1", 212.68, 680.40],
    ["TopMetal1", 212.68, 831.60],
    ["TopMetal1", 212.68, 982.80],
    ["TopMetal1", 212.68, 1134.00],
    ["TopMetal1", 212.68, 1285.20],
    ["TopMetal1", 288.28, 75.60],
    ["TopMetal1", 288.28, 226.80],
    ["TopMetal1", 288.28, 378.00],
    ["TopMetal1", 288.28, 529.20],
    ["TopMetal1", 288.28, 680.40],
    ["TopMetal1", 288.28, 831.60],
    ["TopMetal1", 288.28, 982.80],
    ["TopMetal1", 288.28, 1134.00],
    ["TopMetal1", 288.28, 1285.20],
    ["TopMetal1", 363.88, 75.60],
    ["TopMetal1", 363.88, 226.80],
    ["TopMetal1", 363.88, 378.00],
    ["TopMetal1", 363.88, 529.20],
    ["TopMetal1", 363.88, 680.40],
    ["TopMetal1", 363.88, 831.60],
    ["TopMetal1", 363.88, 982.80],
    ["TopMetal1", 363.88, 1134.00],
    ["TopMetal1", 363.88, 1285.20],
    ["TopMetal1", 439.48, 75.60],
    ["TopMetal1", 439.48, 226.80],
    ["TopMetal1", 439.48, 378.00],
    ["TopMetal1", 439.48, 529.20],
    ["TopMetal1", 439.48, 680.40],
    ["TopMetal1", 439.48, 831.60],
    ["TopMetal1", 439.48, 982.80],
    ["TopMetal1", 439.48, 1134.00],
    ["TopMetal1", 439.48, 1285.20],
    ["TopMetal1", 515.08, 75.60],
    ["TopMetal1", 515.08, 226.80],
    ["TopMetal1", 515.08, 378.00],
    ["TopMetal1", 515.08, 529.20],
    ["TopMetal1", 515.08, 680.40],
    ["TopMetal1", 515.08, 831.60],
    ["TopMetal1", 515.08, 982.80],
    ["TopMetal1", 515.08, 1134.00],
    ["TopMetal1", 515.08, 1285.20],
    ["TopMetal1", 590.68, 75.60],
    ["TopMetal1", 590.68, 226.80],
    ["TopMetal1", 590.68, 378.00],
    ["TopMetal1", 590.68, 529.20],
    ["TopMetal1", 590.68, 680.40],
    ["TopMetal1", 590.68, 831.60],
    ["TopMetal1", 590.68, 982.80],
    ["TopMetal1", 590.68, 1134.00],
    ["TopMetal1", 590.68, 1285.20],
    ["TopMetal1", 666.28, 75.60],
    ["TopMetal1", 666.28, 226.80],
    ["TopMetal1", 666.28, 378.00],
    ["TopMetal1", 666.28, 529.20],
    ["TopMetal1", 666.28, 680.40],
    ["TopMetal1", 666.28, 831.60],
    ["TopMetal1", 666.28, 982.80],
    ["TopMetal1", 666.28, 1134.00],
    ["TopMetal1", 666.28, 1285.20],
    ["TopMetal1", 741.88, 75.60],
    ["TopMetal1", 741.88, 226.80],
    ["TopMetal1", 741.88, 378.00],
    ["TopMetal1", 741.88, 529.20],
    ["TopMetal1", 741.88, 680.40],
    ["TopMetal1", 741.88, 831.60],
    ["TopMetal1", 741.88, 982.80],
    ["TopMetal1", 741.88, 1134.00],
    ["TopMetal1", 741.88, 1285.20],
    ["TopMetal1", 817.48, 75.60],
    ["TopMetal1", 817.48, 226.80],
    ["TopMetal1", 817.48, 378.00],
    ["TopMetal1", 817.48, 529.20],
    ["TopMetal1", 817.48, 680.40],
    ["TopMetal1", 817.48, 831.60],
    ["TopMetal1", 817.48, 982.80],
    ["TopMetal1", 817.48, 1134.00],
    ["TopMetal1", 817.48, 1285.20],
    ["TopMetal1", 893.08, 75.60],
    ["TopMetal1", 893.08, 226.80],
    ["TopMetal1", 893.08, 378.00],
    ["TopMetal1", 893.08, 529.20],
    ["TopMetal1", 893.08, 680.40],
    ["TopMetal1", 893.08, 831.60],
    ["TopMetal1", 893.08, 982.80],
    ["TopMetal1", 893.08, 1134.00],
    ["TopMetal1", 893.08, 1285.20],
    ["TopMetal1", 968.68, 75.60],
    ["TopMetal1", 968.68, 226.80],
    ["TopMetal1", 968.68, 378.00],
    ["TopMetal1", 968.68, 529.20],
    ["TopMetal1", 968.68, 680.40],
    ["TopMetal1", 968.68, 831.60],
    ["TopMetal1", 968.68, 982.80],
    ["TopMetal1", 968.68, 1134.00],
    ["TopMetal1", 968.68, 1285.20],
    ["TopMetal1", 1044.28, 75.60],
    ["TopMetal1", 1044.28, 226.80],
    ["TopMetal1", 1044.28, 378.00],
    ["TopMetal1", 1044.28, 529.20],
    ["TopMetal1", 1044.28, 680.40],
    ["TopMetal1", 1044.28, 831.60],
    ["TopMetal1", 1044.28, 982.80],
    ["TopMetal1", 1044.28, 1134.00],
    ["TopMetal1", 1044.28, 1285.20],
    ["TopMetal1", 1119.88, 75.60],
    ["TopMetal1", 1119.88, 226.80],
    ["TopMetal1", 1119.88, 378.00],
    ["TopMetal1", 1119.88, 529.20],
    ["TopMetal1", 1119.88, 680.40],
    ["TopMetal1", 1119.88, 831.60],
    ["TopMetal1", 1119.88, 982.80],
    ["TopMetal1", 1119.88, 1134.00],
    ["TopMetal1", 1119.88, 1285.20],
    ["TopMetal1", 1195.48, 75.60],
    ["TopMetal1", 1195.48, 226.80],
    ["TopMetal1", 1195.48, 378.00],
    ["TopMetal1", 1195.48, 529.20],
    ["TopMetal1", 1195.48, 680.40],
    ["TopMetal1", 1195.48, 831.60],
    ["TopMetal1", 1195.48, 982.80],
    ["TopMetal1", 1195.48, 1134.00],
    ["TopMetal1", 1195.48, 1285.20],
    ["TopMetal1", 1271.08, 75.60],
    ["TopMetal1", 1271.08, 226.80],
    ["TopMetal1", 1271.08, 378.00],
    ["TopMetal1", 1271.08, 529.20],
    ["TopMetal1", 1271.08, 680.40],
    ["TopMetal1", 1271.08, 831.60],
    ["TopMetal1", 1271.08, 982.80],
    ["TopMetal1", 1271.08, 1134.00],
    ["TopMetal1", 1271.08, 1285.20],
    ["TopMetal1", 1346.68, 75.60],
    ["TopMetal1", 1346.68, 226.80],
    ["TopMetal1", 1346.68, 378.00],
    ["TopMetal1", 1346.68, 529.20],
    ["TopMetal1", 1346.68, 680.40],
    ["TopMetal1", 1346.68, 831.60],
    ["TopMetal1", 1346.68, 982.80],
    ["TopMetal1", 1346.68, 1134.00],
    ["TopMetal1", 1346.68, 1285.20],
    ["TopMetal1", 1422.28, 75.60],
    ["TopMetal1", 1422.28, 226.80],
    ["TopMetal1", 1422.28, 378.00],
    ["TopMetal1", 1422.28, 529.20],
    ["TopMetal1", 1422.28, 680.40],
    ["TopMetal1", 1422.28, 831.60],
    ["TopMetal1", 1422.28, 982.80],
    ["TopMetal1", 1422.28, 1134.00],
    ["TopMetal1", 1422.28, 1285.20],
    ["TopMetal1", 1497.88, 75.60],
    ["TopMetal1", 1497.88, 226.80],
    ["TopMetal1", 1497.88, 378.00],
    ["TopMetal1", 1497.88, 529.20],
    ["TopMetal1", 1497.88, 680.40],
    ["TopMetal1", 1497.88, 831.60],
    ["TopMetal1", 1497.88, 982.80],
    ["TopMetal1", 1497.88, 1134.00],
    ["TopMetal1", 1497.88, 1285.20],
    ["TopMetal1", 1573.48, 75.60],
    ["TopMetal1", 1573.48, 226.80],
    ["TopMetal1", 1573.48, 378.00],
    ["TopMetal1", 1573.48, 529.20],
    ["TopMetal1", 1573.48, 680.40],
    ["TopMetal1", 1573.48, 831.60],
    ["TopMetal1", 1573.48, 982.80],
    ["TopMetal1", 1573.48, 1134.00],
    ["TopMetal1", 1573.48, 1285.20],
    ["TopMetal1", 1649.08, 75.60],
    ["TopMetal1", 1649.08, 226.80],
    ["TopMetal1", 1649.08, 378.00],
    ["TopMetal1", 1649.08, 529.20],
    ["TopMetal1", 1649.08, 680.40],
    ["TopMetal1", 1649.08, 831.60],
    ["TopMetal1", 1649.08, 982.80],
    ["TopMetal1", 1649.08, 1134.00],
    ["TopMetal1", 1649.08, 1285.20],
    ["TopMetal1", 1724.68, 75.60],
    ["TopMetal1", 1724.68, 226.80],
    ["TopMetal1", 1724.68, 378.00],
    ["TopMetal1", 1724.68, 529.20],
    ["TopMetal1", 1724.68, 680.40],
    ["TopMetal1", 1724.68, 831.60],
    ["TopMetal1", 1724.68, 982.80],
    ["TopMetal1", 1724.68, 1134.00],
    ["TopMetal1", 1724.68, 1285.20],
    ["TopMetal1", 1800.28, 75.60],
    ["TopMetal1", 1800.28, 226.80],
    ["TopMetal1", 1800.28, 378.00],
    ["TopMetal1", 1800.28, 529.20],
    ["TopMetal1", 1800.28, 680.40],
    ["TopMetal1", 1800.28, 831.60],
    ["TopMetal1", 1800.28, 982.80],
    ["TopMetal1", 1800.28, 1134.00],
    ["TopMetal1", 1800.28, 1285.20],
    ["TopMetal1", 1875.88, 75.60],
    ["TopMetal1", 1875.88, 226.80],
    ["TopMetal1", 1875.88, 378.00],
    ["TopMetal1", 1875.88, 529.20],
    ["TopMetal1", 1875.88, 680.40],
    ["TopMetal1", 1875.88, 831.60],
    ["TopMetal1", 1875.88, 982.80],
    ["TopMetal1", 1875.88, 1134.00],
    ["TopMetal1", 1875.88, 1285.20],
    ["TopMetal1", 1951.48, 75.60],
    ["TopMetal1", 1951.48, 226.80],
    ["TopMetal1", 1951.48, 378.00],
    ["TopMetal1", 1951.48, 529.20],
    ["TopMetal1", 1951.48, 680.40],
    ["TopMetal1", 1951.48, 831.60],
    ["TopMetal1", 1951.48, 982.80],
    ["TopMetal1", 1951.48, 1134.00],
    ["TopMetal1", 1951.48, 1285.20],
]
sources.VSS = [
    ["TopMetal1", 23.68, 75.60],
    ["TopMetal1", 23.68, 226.80],
    ["TopMetal1", 23.68, 378.00],
    ["TopMetal1", 23.68, 529.20],
    ["TopMetal1", 23.68, 680.40],
    ["TopMetal1", 23.68, 831.60],
    ["TopMetal1", 23.68, 982.80],
    ["TopMetal1", 23.68, 1134.00],
    ["TopMetal1", 23.68, 1285.20],
    ["TopMetal1", 99.28, 75.60],
    ["TopMetal1", 99.28, 226.80],
    ["TopMetal1", 99.28, 378.00],
    ["TopMetal1", 99.28, 529.20],
    ["TopMetal1", 99.28, 680.40],
    ["TopMetal1", 99.28, 831.60],
    ["TopMetal1", 99.28, 982.80],
    ["TopMetal1", 99.28, 1134.00],
    ["TopMetal1", 99.28, 1285.20],
    ["TopMetal1", 174.88, 75.60],
    ["TopMetal1", 174.88, 226.80],
    ["TopMetal1", 174.88, 378.00],
    ["TopMetal1", 174.88, 529.20],
    ["TopMetal1", 174.88, 680.40],
    ["TopMetal1", 174.88, 831.60],
    ["TopMetal1", 174.88, 982.80],
    ["TopMetal1", 174.88, 1134.00],
    ["TopMetal1", 174.88, 1285.20],
    ["TopMetal1", 250.48, 75.60],
    ["TopMetal1", 250.48, 226.80],
    ["TopMetal1", 250.48, 378.00],
    ["TopMetal1", 250.48, 529.20],
    ["TopMetal1", 250.48, 680.40],
    ["TopMetal1", 250.48, 831.60],
    ["TopMetal1", 250.48, 982.80],
    ["TopMetal1", 250.48, 1134.00],
    ["TopMetal1", 250.48, 1285.20],
    ["TopMetal1", 326.08, 75.60],
    ["TopMetal1", 326.08, 226.80],
    ["TopMetal1", 326.08, 378.00],
    ["TopMetal1", 326.08, 529.20],
    ["TopMetal1", 326.08, 680.40],
    ["TopMetal1", 326.08, 831.60],
    ["TopMetal1", 326.08, 982.80],
    ["TopMetal1", 326.08, 1134.00],
    ["TopMetal1", 326.08, 1285.20],
    ["TopMetal1", 401.68, 75.60],
    ["TopMetal1", 401.68, 226.80],
    ["TopMetal1", 401.68, 378.00],
    ["TopMetal1", 401.68, 529.20],
    ["TopMetal1", 401.68, 680.40],
    ["TopMetal1", 401.68, 831.60],
    ["TopMetal1", 401.68, 982.80],
    ["TopMetal1", 401.68, 1134.00],
    ["TopMetal1", 401.68, 1285.20],
    ["TopMetal1", 477.28, 75.60],
    ["TopMetal1", 477.28, 226.80],
    ["TopMetal1", 477.28, 378.00],
    ["TopMetal1", 477.28, 529.20],
    ["TopMetal1", 477.28, 680.40],
    ["TopMetal1", 477.28, 831.60],
    ["TopMetal1", 477.28, 982.80],
    ["TopMetal1", 477.28, 1134.00],
    ["TopMetal1", 477.28, 1285.20],
    ["TopMetal1", 552.88, 75.60],
    ["TopMetal1", 552.88, 226.80],
    ["TopMetal1", 552.88, 378.00],
    ["TopMetal1", 552.88, 529.20],
    ["TopMetal1", 552.88, 680.40],
    ["TopMetal1", 552.88, 831.60],
    ["TopMetal1", 552.88, 982.80],
    ["TopMetal1", 552.88, 1134.00],
    ["TopMetal1", 552.88, 1285.20],
    ["TopMetal1", 628.48, 75.60],
    ["TopMetal1", 628.48, 226.80],
    ["TopMetal1", 628.48, 378.00],
    ["TopMetal1", 628.48, 529.20],
    ["TopMetal1", 628.48, 680.40],
    ["TopMetal1", 628.48, 831.60],
    ["TopMetal1", 628.48, 982.80],
    ["TopMetal1", 628.48, 1134.00],
    ["TopMetal1", 628.48, 1285.20],
    ["TopMetal1", 704.08, 75.60],
    ["TopMetal1", 704.08, 226.80],
    ["TopMetal1", 704.08, 378.00],
    ["TopMetal1", 704.08, 529.20],
    ["TopMetal1", 704.08, 680.40],
    ["TopMetal1", 704.08, 831.60],
    ["TopMetal1", 704.08, 982.80],
    ["TopMetal1", 704.08, 1134.00],
    ["TopMetal1", 704.08, 1285.20],
    ["TopMetal1", 779.68, 75.60],
    ["TopMetal1", 779.68, 226.80],
    ["TopMetal1", 779.68, 378.00],
    ["TopMetal1", 779.68, 529.20],
    ["TopMetal1", 779.68, 680.40],
    ["TopMetal1", 779.68, 831.60],
    ["TopMetal1", 779.68, 982.80],
    ["TopMetal1", 779.68, 1134.00],
    ["TopMetal1", 779.68, 1285.20],
    ["TopMetal1", 855.28, 75.60],
    ["TopMetal1", 855.28, 226.80],
    ["TopMetal1", 855.28, 378.00],
    ["TopMetal1", 855.28, 529.20],
    ["TopMetal1", 855.28, 680.40],
    ["TopMetal1", 855.28, 831.60],
    ["TopMetal1", 855.28, 982.80],
    ["TopMetal1", 855.28, 1134.00],
    ["TopMetal1", 855.28, 1285.20],
    ["TopMetal1", 930.88, 75.60],
    ["TopMetal1", 930.88, 226.80],
    ["TopMetal1", 930.88, 378.00],
    ["TopMetal1", 930.88, 529.20],
    ["TopMetal1", 930.88, 680.40],
    ["TopMetal1", 930.88, 831.60],
    ["TopMetal1", 930.88, 982.80],
    ["TopMetal1", 930.88, 1134.00],
    ["TopMetal1", 930.88, 1285.20],
    ["TopMetal1", 1006.48, 75.60],
    ["TopMetal1", 1006.48, 226.80],
    ["TopMetal1", 1006.48, 378.00],
    ["TopMetal1", 1006.48, 529.20],
    ["TopMetal1", 1006.48, 680.40],
    ["TopMetal1", 1006.48, 831.60],
    ["TopMetal1", 1006.48, 982.80],
    ["TopMetal1", 1006.48, 1134.00],
    ["TopMetal1", 1006.48, 1285.20],
    ["TopMetal1", 1031.56, 378.00],
    ["TopMetal1", 1031.56, 529.20],
    ["TopMetal1", 1031.56, 75.60],
    ["TopMetal1", 1082.08, 75.60],
    ["TopMetal1", 1082.08, 226.80],
    ["TopMetal1", 1082.08, 378.00],
    ["TopMetal1", 1082.08, 529.20],
    ["TopMetal1", 1082.08, 680.40],
    ["TopMetal1", 1082.08, 831.60],
    ["TopMetal1", 1082.08, 982.80],
    ["TopMetal1", 1082.08, 1134.00],
    ["TopMetal1", 1082.08, 1285.20],
    ["TopMetal1", 1157.68, 75.60],
    ["TopMetal1", 1157.68, 226.80],
    ["TopMetal1", 1157.68, 378.00],
    ["TopMetal1", 1157.68, 529.20],
    ["TopMetal1", 1157.68, 680.40],
    ["TopMetal1", 1157.68, 831.60],
    ["TopMetal1", 1157.68, 982.80],
    ["TopMetal1", 1157.68, 1134.00],
    ["TopMetal1", 1157.68, 1285.20],
    ["TopMetal1", 1233.28, 75.60],
    ["TopMetal1", 1233.28, 226.80],
    ["TopMetal1", 1233.28, 378.00],
    ["TopMetal1", 1233.28, 529.20],
    ["TopMetal1", 1233.28, 680.40],
    ["TopMetal1", 1233.28, 831.60],
    ["TopMetal1", 1233.28, 982.80],
    ["TopMetal1", 1233.28, 1134.00],
    ["TopMetal1", 1233.28, 1285.20],
    ["TopMetal1", 1308.88, 75.60],
    ["TopMetal1", 1308.88, 226.80],
    ["TopMetal1", 1308.88, 378.00],
    ["TopMetal1", 1308.88, 529.20],
    ["TopMetal1", 1308.88, 680.40],
    ["TopMetal1", 1308.88, 831.60],
    ["TopMetal1", 1308.88, 982.80],
    ["TopMetal1", 1308.88, 1134.00],
    ["TopMetal1", 1308.88, 1285.20],
    ["TopMetal1", 1384.48, 75.60],
    ["TopMetal1", 1384.48, 226.80],
    ["TopMetal1", 1384.48, 378.00],
    ["TopMetal1", 1384.48, 529.20],
    ["TopMetal1", 1384.48, 680.40],
    ["TopMetal1", 1384.48, 831.60],
    ["TopMetal1", 1384.48, 982.80],
    ["TopMetal1", 1384.48, 1134.00],
    ["TopMetal1", 1384.48, 1285.20],
    ["TopMetal1", 1460.08, 75.60],
    ["TopMetal1", 1460.08, 226.80],
    ["TopMetal1", 1460.08, 378.00],
    ["TopMetal1", 1460.08, 529.20],
    ["TopMetal1", 1460.08, 680.40],
    ["TopMetal1", 1460.08, 831.60],
    ["TopMetal1", 1460.08, 982.80],
    ["TopMetal1", 1460.08, 1134.00],
    ["TopMetal1", 1460.08, 1285.20],
    ["TopMetal1", 1535.68, 75.60],
    ["TopMetal1", 1535.68, 226.80],
    ["TopMetal1", 1535.68, 378.00],
    ["TopMetal1", 1535.68, 529.20],
    ["TopMetal1", 1535.68, 680.40],
    ["TopMetal1", 1535.68, 831.60],
    ["TopMetal1", 1535.68, 982.80],
    ["TopMetal1", 1535.68, 1134.00],
    ["TopMetal1", 1535.68, 1285.20],
    ["TopMetal1", 1611.28, 75.60],
    ["TopMetal1", 1611.28, 226.80],
    ["TopMetal1", 1611.28, 378.00],
    ["TopMetal1", 1611.28, 529.20],
    ["TopMetal1", 1611.28, 680.40],
    ["TopMetal1", 1611.28, 831.60],
    ["TopMetal1", 1611.28, 982.80],
    ["TopMetal1", 1611.28, 1134.00],
    ["TopMetal1", 1611.28, 1285.20],
    ["TopMetal1", 1686.88, 75.60],
    ["TopMetal1", 1686.88, 226.80],
    ["TopMetal1", 1686.88, 378.00],
    ["TopMetal1", 1686.88, 529.20],
    ["TopMetal1", 1686.88, 680.40],
    ["TopMetal1", 1686.88, 831.60],
    ["TopMetal1", 1686.88, 982.80],
    ["TopMetal1", 1686.88, 1134.00],
    ["TopMetal1", 1686.88, 1285.20],
    ["TopMetal1", 1762.48, 75.60],
    ["TopMetal1", 1762.48, 226.80],
    ["TopMetal1", 1762.48, 378.00],
    ["TopMetal1", 1762.48, 529.20],
    ["TopMetal1", 1762.48, 680.40],
    ["TopMetal1", 1762.48, 831.60],
    ["TopMetal1", 1762.48, 982.80],
    ["TopMetal1", 1762.48, 1134.00],
    ["TopMetal1", 1762.48, 1285.20],
    ["TopMetal1", 1838.08, 75.60],
    ["TopMetal1", 1838.08, 226.80],
    ["TopMetal1", 1838.08, 378.00],
    ["TopMetal1", 1838.08, 529.20],
    ["TopMetal1", 1838.08, 680.40],
    ["TopMetal1", 1838.08, 831.60],
    ["TopMetal1", 1838.08, 982.80],
    ["TopMetal1", 1838.08, 1134.00],
    ["TopMetal1", 1838.08, 1285.20],
    ["TopMetal1", 1913.68, 75.60],
    ["TopMetal1", 1913.68, 226.80],
    ["TopMetal1", 1913.68, 378.00],
    ["TopMetal1", 1913.68, 529.20],
    ["TopMetal1", 1913.68, 680.40],
    ["TopMetal1", 1913.68, 831.60],
    ["TopMetal1", 1913.68, 982.80],
    ["TopMetal1", 1913.68, 1134.00],
    ["TopMetal1", 1913.68, 1285.20],
]
