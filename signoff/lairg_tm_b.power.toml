# ============================================================================
# lairg_tm_b.power.toml : bump feed points of the B top
# ============================================================================

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump feed points on the M9 straps under each pad, as written by the power
# grid stage
[power]
sources.VDD = [
  ["M9", 13.932, 8.008],
  ["M9", 19.807, 8.008],
  ["M9", 49.182, 8.008],
  ["M9", 55.057, 8.008],
  ["M9", 84.432, 8.008],
  ["M9", 90.307, 8.008],
  ["M9", 119.682, 8.008],
  ["M9", 125.557, 8.008],
  ["M9", 154.932, 8.008],
  ["M9", 160.807, 8.008],
  ["M9", 190.182, 8.008],
  ["M9", 196.057, 8.008],
  ["M9", 225.432, 8.008],
  ["M9", 231.307, 8.008],
  ["M9", 260.682, 8.008],
  ["M9", 266.557, 8.008],
  ["M9", 295.932, 8.008],
  ["M9", 301.807, 8.008],
  ["M9", 331.182, 8.008],
  ["M9", 337.057, 8.008],
  ["M9", 366.432, 8.008],
  ["M9", 372.307, 8.008],
  ["M9", 401.682, 8.008],
  ["M9", 407.557, 8.008],
  ["M9", 436.932, 8.008],
  ["M9", 442.807, 8.008],
  ["M9", 472.182, 8.008],
  ["M9", 478.057, 8.008],
  ["M9", 507.432, 8.008],
  ["M9", 513.307, 8.008],
  ["M9", 542.682, 8.008],
  ["M9", 548.557, 8.008],
  ["M9", 577.932, 8.008],
  ["M9", 583.807, 8.008],
  ["M9", 613.182, 8.008],
  ["M9", 619.057, 8.008],
  ["M9", 648.432, 8.008],
  ["M9", 654.307, 8.008],
  ["M9", 683.682, 8.008],
  ["M9", 689.557, 8.008],
  ["M9", 718.932, 8.008],
  ["M9", 724.807, 8.008],
  ["M9", 754.182, 8.008],
  ["M9", 760.057, 8.008],
  ["M9", 789.432, 8.008],
  ["M9", 795.307, 8.008],
  ["M9", 824.682, 8.008],
  ["M9", 830.557, 8.008],
  ["M9", 859.932, 8.008],
  ["M9", 865.807, 8.008],
  ["M9", 895.182, 8.008],
  ["M9", 901.057, 8.008],
  ["M9", 930.432, 8.008],
  ["M9", 936.307, 8.008],
  ["M9", 965.682, 8.008],
  ["M9", 971.557, 8.008],
  ["M9", 1000.932, 8.008],
  ["M9", 1006.807, 8.008],
  ["M9", 1036.182, 8.008],
  ["M9", 1042.057, 8.008],
  ["M9", 1071.432, 8.008],
  ["M9", 1077.307, 8.008],
  ["M9", 1106.682, 8.008],
  ["M9", 1112.557, 8.008],
  ["M9", 1141.932, 8.008],
  ["M9", 1147.807, 8.008],
  ["M9", 1177.182, 8.008],
  ["M9", 1183.057, 8.008],
  ["M9", 1212.432, 8.008],
  ["M9", 1218.307, 8.008],
  ["M9", 1247.682, 8.008],
  ["M9", 1253.557, 8.008],
  ["M9", 1282.932, 8.008],
  ["M9", 1288.807, 8.008],
  ["M9", 1318.182, 8.008],
  ["M9", 1324.057, 8.008],
  ["M9", 1353.432, 8.008],
  ["M9", 1359.307, 8.008],
  ["M9", 1388.682, 8.008],
  ["M9", 1394.557, 8.008],
  ["M9", 13.932, 43.259],
  ["M9", 19.807, 43.259],
  ["M9", 49.182, 43.259],
  ["M9", 55.057, 43.259],
  ["M9", 84.432, 43.259],
  ["M9", 90.307, 43.259],
  ["M9", 119.682, 43.259],
  ["M9", 125.557, 43.259],
  ["M9", 154.932, 43.259],
  ["M9", 160.807, 43.259],
  ["M9", 190.182, 43.259],
  ["M9", 196.057, 43.259],
  ["M9", 225.432, 43.259],
  ["M9", 231.307, 43.259],
  ["M9", 260.682, 43.259],
  ["M9", 266.557, 43.259],
  ["M9", 295.932, 43.259],
  ["M9", 301.807, 43.259],
  ["M9", 331.182, 43.259],
  ["M9", 337.057, 43.259],
  ["M9", 366.432, 43.259],
  ["M9", 372.307, 43.259],
  ["M9", 401.682, 43.259],
  ["M9", 407.557, 43.259],
  ["M9", 436.932, 43.259],
  ["M9", 442.807, 43.259],
  ["M9", 472.182, 43.259],
  ["M9", 478.057, 43.259],
  ["M9", 507.432, 43.259],
  ["M9", 513.307, 43.259],
  ["M9", 542.682, 43.259],
  ["M9", 548.557, 43.259],
  ["M9", 577.932, 43.259],
  ["M9", 583.807, 43.259],
  ["M9", 613.182, 43.259],
  ["M9", 619.057, 43.259],
  ["M9", 648.432, 43.259],
  ["M9", 654.307, 43.259],
  ["M9", 683.682, 43.259],
  ["M9", 689.557, 43.259],
  ["M9", 718.932, 43.259],
  ["M9", 724.807, 43.259],
  ["M9", 754.182, 43.259],
  ["M9", 760.057, 43.259],
  ["M9", 789.432, 43.259],
  ["M9", 795.307, 43.259],
  ["M9", 824.682, 43.259],
  ["M9", 830.557, 43.259],
  ["M9", 859.932, 43.259],
  ["M9", 865.807, 43.259],
  ["M9", 895.182, 43.259],
  ["M9", 901.057, 43.259],
  ["M9", 930.432, 43.259],
  ["M9", 936.307, 43.259],
  ["M9", 965.682, 43.259],
  ["M9", 971.557, 43.259],
  ["M9", 1000.932, 43.259],
  ["M9", 1006.807, 43.259],
  ["M9", 1036.182, 43.259],
  ["M9", 1042.057, 43.259],
  ["M9", 1071.432, 43.259],
  ["M9", 1077.307, 43.259],
  ["M9", 1106.682, 43.259],
  ["M9", 1112.557, 43.259],
  ["M9", 1141.932, 43.259],
  ["M9", 1147.807, 43.259],
  ["M9", 1177.182, 43.259],
  ["M9", 1183.057, 43.259],
  ["M9", 1212.432, 43.259],
  ["M9", 1218.307, 43.259],
  ["M9", 1247.682, 43.259],
  ["M9", 1253.557, 43.259],
  ["M9", 1282.932, 43.259],
  ["M9", 1288.807, 43.259],
  ["M9", 1318.182, 43.259],
  ["M9", 1324.057, 43.259],
  ["M9", 1353.432, 43.259],
  ["M9", 1359.307, 43.259],
  ["M9", 1388.682, 43.259],
  ["M9", 1394.557, 43.259],
  ["M9", 13.932, 78.511],
  ["M9", 19.807, 78.511],
  ["M9", 49.182, 78.511],
  ["M9", 55.057, 78.511],
  ["M9", 84.432, 78.511],
  ["M9", 90.307, 78.511],
  ["M9", 119.682, 78.511],
  ["M9", 125.557, 78.511],
  ["M9", 154.932, 78.511],
  ["M9", 160.807, 78.511],
  ["M9", 190.182, 78.511],
  ["M9", 196.057, 78.511],
  ["M9", 225.432, 78.511],
  ["M9", 231.307, 78.511],
  ["M9", 260.682, 78.511],
  ["M9", 266.557, 78.511],
  ["M9", 295.932, 78.511],
  ["M9", 301.807, 78.511],
  ["M9", 331.182, 78.511],
  ["M9", 337.057, 78.511],
  ["M9", 366.432, 78.511],
  ["M9", 372.307, 78.511],
  ["M9", 401.682, 78.511],
  ["M9", 407.557, 78.511],
  ["M9", 436.932, 78.511],
  ["M9", 442.807, 78.511],
  ["M9", 472.182, 78.511],
  ["M9", 478.057, 78.511],
  ["M9", 507.432, 78.511],
  ["M9", 513.307, 78.511],
  ["M9", 542.682, 78.511],
  ["M9", 548.557, 78.511],
  ["M9", 577.932, 78.511],
  ["M9", 583.807, 78.511],
  ["M9", 613.182, 78.511],
  ["M9", 619.057, 78.511],
  ["M9", 648.432, 78.511],
  ["M9", 654.307, 78.511],
  ["M9", 683.682, 78.511],
  ["M9", 689.557, 78.511],
  ["M9", 718.932, 78.511],
  ["M9", 724.807, 78.511],
  ["M9", 754.182, 78.511],
  ["M9", 760.057, 78.511],
  ["M9", 789.432, 78.511],
  ["M9", 795.307, 78.511],
  ["M9", 824.682, 78.511],
  ["M9", 830.557, 78.511],
  ["M9", 859.932, 78.511],
  ["M9", 865.807, 78.511],
  ["M9", 895.182, 78.511],
  ["M9", 901.057, 78.511],
  ["M9", 930.432, 78.511],
  ["M9", 936.307, 78.511],
  ["M9", 965.682, 78.511],
  ["M9", 971.557, 78.511],
  ["M9", 1000.932, 78.511],
  ["M9", 1006.807, 78.511],
  ["M9", 1036.182, 78.511],
  ["M9", 1042.057, 78.511],
  ["M9", 1071.432, 78.511],
  ["M9", 1077.307, 78.511],
  ["M9", 1106.682, 78.511],
  ["M9", 1112.557, 78.511],
  ["M9", 1141.932, 78.511],
  ["M9", 1147.807, 78.511],
  ["M9", 1177.182, 78.511],
  ["M9", 1183.057, 78.511],
  ["M9", 1212.432, 78.511],
  ["M9", 1218.307, 78.511],
  ["M9", 1247.682, 78.511],
  ["M9", 1253.557, 78.511],
  ["M9", 1282.932, 78.511],
  ["M9", 1288.807, 78.511],
  ["M9", 1318.182, 78.511],
  ["M9", 1324.057, 78.511],
  ["M9", 1353.432, 78.511],
  ["M9", 1359.307, 78.511],
  ["M9", 1388.682, 78.511],
  ["M9", 1394.557, 78.511],
  ["M9", 13.932, 113.762],
  ["M9", 19.807, 113.762],
  ["M9", 49.182, 113.762],
  ["M9", 55.057, 113.762],
  ["M9", 84.432, 113.762],
  ["M9", 90.307, 113.762],
  ["M9", 119.682, 113.762],
  ["M9", 125.557, 113.762],
  ["M9", 154.932, 113.762],
  ["M9", 160.807, 113.762],
  ["M9", 190.182, 113.762],
  ["M9", 196.057, 113.762],
  ["M9", 225.432, 113.762],
  ["M9", 231.307, 113.762],
  ["M9", 260.682, 113.762],
  ["M9", 266.557, 113.762],
  ["M9", 295.932, 113.762],
  ["M9", 301.807, 113.762],
  ["M9", 331.182, 113.762],
  ["M9", 337.057, 113.762],
  ["M9", 366.432, 113.762],
  ["M9", 372.307, 113.762],
  ["M9", 401.682, 113.762],
  ["M9", 407.557, 113.762],
  ["M9", 436.932, 113.762],
  ["M9", 442.807, 113.762],
  ["M9", 472.182, 113.762],
  ["M9", 478.057, 113.762],
  ["M9", 507.432, 113.762],
  ["M9", 513.307, 113.762],
  ["M9", 542.682, 113.762],
  ["M9", 548.557, 113.762],
  ["M9", 577.932, 113.762],
  ["M9", 583.807, 113.762],
  ["M9", 613.182, 113.762],
  ["M9", 619.057, 113.762],
  ["M9", 648.432, 113.762],
  ["M9", 654.307, 113.762],
  ["M9", 683.682, 113.762],
  ["M9", 689.557, 113.762],
  ["M9", 718.932, 113.762],
  ["M9", 724.807, 113.762],
  ["M9", 754.182, 113.762],
  ["M9", 760.057, 113.762],
  ["M9", 789.432, 113.762],
  ["M9", 795.307, 113.762],
  ["M9", 824.682, 113.762],
  ["M9", 830.557, 113.762],
  ["M9", 859.932, 113.762],
  ["M9", 865.807, 113.762],
  ["M9", 895.182, 113.762],
  ["M9", 901.057, 113.762],
  ["M9", 930.432, 113.762],
  ["M9", 936.307, 113.762],
  ["M9", 965.682, 113.762],
  ["M9", 971.557, 113.762],
  ["M9", 1000.932, 113.762],
  ["M9", 1006.807, 113.762],
  ["M9", 1036.182, 113.762],
  ["M9", 1042.057, 113.762],
  ["M9", 1071.432, 113.762],
  ["M9", 1077.307, 113.762],
  ["M9", 1106.682, 113.762],
  ["M9", 1112.557, 113.762],
  ["M9", 1141.932, 113.762],
  ["M9", 1147.807, 113.762],
  ["M9", 1177.182, 113.762],
  ["M9", 1183.057, 113.762],
  ["M9", 1212.432, 113.762],
  ["M9", 1218.307, 113.762],
  ["M9", 1247.682, 113.762],
  ["M9", 1253.557, 113.762],
  ["M9", 1282.932, 113.762],
  ["M9", 1288.807, 113.762],
  ["M9", 1318.182, 113.762],
  ["M9", 1324.057, 113.762],
  ["M9", 1353.432, 113.762],
  ["M9", 1359.307, 113.762],
  ["M9", 1388.682, 113.762],
  ["M9", 1394.557, 113.762]
]
sources.VSS = [
  ["M9", 28.619, 25.634],
  ["M9", 34.494, 25.634],
  ["M9", 40.369, 25.634],
  ["M9", 63.869, 25.634],
  ["M9", 69.744, 25.634],
  ["M9", 75.619, 25.634],
  ["M9", 99.119, 25.634],
  ["M9", 104.994, 25.634],
  ["M9", 110.869, 25.634],
  ["M9", 134.369, 25.634],
  ["M9", 140.244, 25.634],
  ["M9", 146.119, 25.634],
  ["M9", 169.619, 25.634],
  ["M9", 175.494, 25.634],
  ["M9", 181.369, 25.634],
  ["M9", 204.869, 25.634],
  ["M9", 210.744, 25.634],
  ["M9", 216.619, 25.634],
  ["M9", 240.119, 25.634],
  ["M9", 245.994, 25.634],
  ["M9", 251.869, 25.634],
  ["M9", 275.369, 25.634],
  ["M9", 281.244, 25.634],
  ["M9", 287.119, 25.634],
  ["M9", 310.619, 25.634],
  ["M9", 316.494, 25.634],
  ["M9", 322.369, 25.634],
  ["M9", 345.869, 25.634],
  ["M9", 351.744, 25.634],
  ["M9", 357.619, 25.634],
  ["M9", 381.119, 25.634],
  ["M9", 386.994, 25.634],
  ["M9", 392.869, 25.634],
  ["M9", 416.369, 25.634],
  ["M9", 422.244, 25.634],
  ["M9", 428.119, 25.634],
  ["M9", 451.619, 25.634],
  ["M9", 457.494, 25.634],
  ["M9", 463.369, 25.634],
  ["M9", 486.869, 25.634],
  ["M9", 492.744, 25.634],
  ["M9", 498.619, 25.634],
  ["M9", 522.119, 25.634],
  ["M9", 527.994, 25.634],
  ["M9", 533.869, 25.634],
  ["M9", 557.369, 25.634],
  ["M9", 563.244, 25.634],
  ["M9", 569.119, 25.634],
  ["M9", 592.619, 25.634],
  ["M9", 598.494, 25.634],
  ["M9", 604.369, 25.634],
  ["M9", 627.869, 25.634],
  ["M9", 633.744, 25.634],
  ["M9", 639.619, 25.634],
  ["M9", 663.119, 25.634],
  ["M9", 668.994, 25.634],
  ["M9", 674.869, 25.634],
  ["M9", 698.369, 25.634],
  ["M9", 704.244, 25.634],
  ["M9", 710.119, 25.634],
  ["M9", 733.619, 25.634],
  ["M9", 739.494, 25.634],
  ["M9", 745.369, 25.634],
  ["M9", 768.869, 25.634],
  ["M9", 774.744, 25.634],
  ["M9", 780.619, 25.634],
  ["M9", 804.119, 25.634],
  ["M9", 809.994, 25.634],
  ["M9", 815.869, 25.634],
  ["M9", 839.369, 25.634],
  ["M9", 845.244, 25.634],
  ["M9", 851.119, 25.634],
  ["M9", 874.619, 25.634],
  ["M9", 880.494, 25.634],
  ["M9", 886.369, 25.634],
  ["M9", 909.869, 25.634],
  ["M9", 915.744, 25.634],
  ["M9", 921.619, 25.634],
  ["M9", 945.119, 25.634],
  ["M9", 950.994, 25.634],
  ["M9", 956.869, 25.634],
  ["M9", 980.369, 25.634],
  ["M9", 986.244, 25.634],
  ["M9", 992.119, 25.634],
  ["M9", 1015.619, 25.634],
  ["M9", 1021.494, 25.634],
  ["M9", 1027.369, 25.634],
  ["M9", 1050.869, 25.634],
  ["M9", 1056.744, 25.634],
  ["M9", 1062.619, 25.634],
  ["M9", 1086.119, 25.634],
  ["M9", 1091.994, 25.634],
  ["M9", 1097.869, 25.634],
  ["M9", 1121.369, 25.634],
  ["M9", 1127.244, 25.634],
  ["M9", 1133.119, 25.634],
  ["M9", 1156.619, 25.634],
  ["M9", 1162.494, 25.634],
  ["M9", 1168.369, 25.634],
  ["M9", 1191.869, 25.634],
  ["M9", 1197.744, 25.634],
  ["M9", 1203.619, 25.634],
  ["M9", 1227.119, 25.634],
  ["M9", 1232.994, 25.634],
  ["M9", 1238.869, 25.634],
  ["M9", 1262.369, 25.634],
  ["M9", 1268.244, 25.634],
  ["M9", 1274.119, 25.634],
  ["M9", 1297.619, 25.634],
  ["M9", 1303.494, 25.634],
  ["M9", 1309.369, 25.634],
  ["M9", 1332.869, 25.634],
  ["M9", 1338.744, 25.634],
  ["M9", 1344.619, 25.634],
  ["M9", 1368.119, 25.634],
  ["M9", 1373.994, 25.634],
  ["M9", 1379.869, 25.634],
  ["M9", 28.619, 60.885],
  ["M9", 34.494, 60.885],
  ["M9", 40.369, 60.885],
  ["M9", 63.869, 60.885],
  ["M9", 69.744, 60.885],
  ["M9", 75.619, 60.885],
  ["M9", 99.119, 60.885],
  ["M9", 104.994, 60.885],
  ["M9", 110.869, 60.885],
  ["M9", 134.369, 60.885],
  ["M9", 140.244, 60.885],
  ["M9", 146.119, 60.885],
  ["M9", 169.619, 60.885],
  ["M9", 175.494, 60.885],
  ["M9", 181.369, 60.885],
  ["M9", 204.869, 60.885],
  ["M9", 210.744, 60.885],
  ["M9", 216.619, 60.885],
  ["M9", 240.119, 60.885],
  ["M9", 245.994, 60.885],
  ["M9", 251.869, 60.885],
  ["M9", 275.369, 60.885],
  ["M9", 281.244, 60.885],
  ["M9", 287.119, 60.885],
  ["M9", 310.619, 60.885],
  ["M9", 316.494, 60.885],
  ["M9", 322.369, 60.885],
  ["M9", 345.869, 60.885],
  ["M9", 351.744, 60.885],
  ["M9", 357.619, 60.885],
  ["M9", 381.119, 60.885],
  ["M9", 386.994, 60.885],
  ["M9", 392.869, 60.885],
  ["M9", 416.369, 60.885],
  ["M9", 422.244, 60.885],
  ["M9", 428.119, 60.885],
  ["M9", 451.619, 60.885],
  ["M9", 457.494, 60.885],
  ["M9", 463.369, 60.885],
  ["M9", 486.869, 60.885],
  ["M9", 492.744, 60.885],
  ["M9", 498.619, 60.885],
  ["M9", 522.119, 60.885],
  ["M9", 527.994, 60.885],
  ["M9", 533.869, 60.885],
  ["M9", 557.369, 60.885],
  ["M9", 563.244, 60.885],
  ["M9", 569.119, 60.885],
  ["M9", 592.619, 60.885],
  ["M9", 598.494, 60.885],
  ["M9", 604.369, 60.885],
  ["M9", 627.869, 60.885],
  ["M9", 633.744, 60.885],
  ["M9", 639.619, 60.885],
  ["M9", 663.119, 60.885],
  ["M9", 668.994, 60.885],
  ["M9", 674.869, 60.885],
  ["M9", 698.369, 60.885],
  ["M9", 704.244, 60.885],
  ["M9", 710.119, 60.885],
  ["M9", 733.619, 60.885],
  ["M9", 739.494, 60.885],
  ["M9", 745.369, 60.885],
  ["M9", 768.869, 60.885],
  ["M9", 774.744, 60.885],
  ["M9", 780.619, 60.885],
  ["M9", 804.119, 60.885],
  ["M9", 809.994, 60.885],
  ["M9", 815.869, 60.885],
  ["M9", 839.369, 60.885],
  ["M9", 845.244, 60.885],
  ["M9", 851.119, 60.885],
  ["M9", 874.619, 60.885],
  ["M9", 880.494, 60.885],
  ["M9", 886.369, 60.885],
  ["M9", 909.869, 60.885],
  ["M9", 915.744, 60.885],
  ["M9", 921.619, 60.885],
  ["M9", 945.119, 60.885],
  ["M9", 950.994, 60.885],
  ["M9", 956.869, 60.885],
  ["M9", 980.369, 60.885],
  ["M9", 986.244, 60.885],
  ["M9", 992.119, 60.885],
  ["M9", 1015.619, 60.885],
  ["M9", 1021.494, 60.885],
  ["M9", 1027.369, 60.885],
  ["M9", 1050.869, 60.885],
  ["M9", 1056.744, 60.885],
  ["M9", 1062.619, 60.885],
  ["M9", 1086.119, 60.885],
  ["M9", 1091.994, 60.885],
  ["M9", 1097.869, 60.885],
  ["M9", 1121.369, 60.885],
  ["M9", 1127.244, 60.885],
  ["M9", 1133.119, 60.885],
  ["M9", 1156.619, 60.885],
  ["M9", 1162.494, 60.885],
  ["M9", 1168.369, 60.885],
  ["M9", 1191.869, 60.885],
  ["M9", 1197.744, 60.885],
  ["M9", 1203.619, 60.885],
  ["M9", 1227.119, 60.885],
  ["M9", 1232.994, 60.885],
  ["M9", 1238.869, 60.885],
  ["M9", 1262.369, 60.885],
  ["M9", 1268.244, 60.885],
  ["M9", 1274.119, 60.885],
  ["M9", 1297.619, 60.885],
  ["M9", 1303.494, 60.885],
  ["M9", 1309.369, 60.885],
  ["M9", 1332.869, 60.885],
  ["M9", 1338.744, 60.885],
  ["M9", 1344.619, 60.885],
  ["M9", 1368.119, 60.885],
  ["M9", 1373.994, 60.885],
  ["M9", 1379.869, 60.885],
  ["M9", 28.619, 96.136],
  ["M9", 34.494, 96.136],
  ["M9", 40.369, 96.136],
  ["M9", 63.869, 96.136],
  ["M9", 69.744, 96.136],
  ["M9", 75.619, 96.136],
  ["M9", 99.119, 96.136],
  ["M9", 104.994, 96.136],
  ["M9", 110.869, 96.136],
  ["M9", 134.369, 96.136],
  ["M9", 140.244, 96.136],
  ["M9", 146.119, 96.136],
  ["M9", 169.619, 96.136],
  ["M9", 175.494, 96.136],
  ["M9", 181.369, 96.136],
  ["M9", 204.869, 96.136],
  ["M9", 210.744, 96.136],
  ["M9", 216.619, 96.136],
  ["M9", 240.119, 96.136],
  ["M9", 245.994, 96.136],
  ["M9", 251.869, 96.136],
  ["M9", 275.369, 96.136],
  ["M9", 281.244, 96.136],
  ["M9", 287.119, 96.136],
  ["M9", 310.619, 96.136],
  ["M9", 316.494, 96.136],
  ["M9", 322.369, 96.136],
  ["M9", 345.869, 96.136],
  ["M9", 351.744, 96.136],
  ["M9", 357.619, 96.136],
  ["M9", 381.119, 96.136],
  ["M9", 386.994, 96.136],
  ["M9", 392.869, 96.136],
  ["M9", 416.369, 96.136],
  ["M9", 422.244, 96.136],
  ["M9", 428.119, 96.136],
  ["M9", 451.619, 96.136],
  ["M9", 457.494, 96.136],
  ["M9", 463.369, 96.136],
  ["M9", 486.869, 96.136],
  ["M9", 492.744, 96.136],
  ["M9", 498.619, 96.136],
  ["M9", 522.119, 96.136],
  ["M9", 527.994, 96.136],
  ["M9", 533.869, 96.136],
  ["M9", 557.369, 96.136],
  ["M9", 563.244, 96.136],
  ["M9", 569.119, 96.136],
  ["M9", 592.619, 96.136],
  ["M9", 598.494, 96.136],
  ["M9", 604.369, 96.136],
  ["M9", 627.869, 96.136],
  ["M9", 633.744, 96.136],
  ["M9", 639.619, 96.136],
  ["M9", 663.119, 96.136],
  ["M9", 668.994, 96.136],
  ["M9", 674.869, 96.136],
  ["M9", 698.369, 96.136],
  ["M9", 704.244, 96.136],
  ["M9", 710.119, 96.136],
  ["M9", 733.619, 96.136],
  ["M9", 739.494, 96.136],
  ["M9", 745.369, 96.136],
  ["M9", 768.869, 96.136],
  ["M9", 774.744, 96.136],
  ["M9", 780.619, 96.136],
  ["M9", 804.119, 96.136],
  ["M9", 809.994, 96.136],
  ["M9", 815.869, 96.136],
  ["M9", 839.369, 96.136],
  ["M9", 845.244, 96.136],
  ["M9", 851.119, 96.136],
  ["M9", 874.619, 96.136],
  ["M9", 880.494, 96.136],
  ["M9", 886.369, 96.136],
  ["M9", 909.869, 96.136],
  ["M9", 915.744, 96.136],
  ["M9", 921.619, 96.136],
  ["M9", 945.119, 96.136],
  ["M9", 950.994, 96.136],
  ["M9", 956.869, 96.136],
  ["M9", 980.369, 96.136],
  ["M9", 986.244, 96.136],
  ["M9", 992.119, 96.136],
  ["M9", 1015.619, 96.136],
  ["M9", 1021.494, 96.136],
  ["M9", 1027.369, 96.136],
  ["M9", 1050.869, 96.136],
  ["M9", 1056.744, 96.136],
  ["M9", 1062.619, 96.136],
  ["M9", 1086.119, 96.136],
  ["M9", 1091.994, 96.136],
  ["M9", 1097.869, 96.136],
  ["M9", 1121.369, 96.136],
  ["M9", 1127.244, 96.136],
  ["M9", 1133.119, 96.136],
  ["M9", 1156.619, 96.136],
  ["M9", 1162.494, 96.136],
  ["M9", 1168.369, 96.136],
  ["M9", 1191.869, 96.136],
  ["M9", 1197.744, 96.136],
  ["M9", 1203.619, 96.136],
  ["M9", 1227.119, 96.136],
  ["M9", 1232.994, 96.136],
  ["M9", 1238.869, 96.136],
  ["M9", 1262.369, 96.136],
  ["M9", 1268.244, 96.136],
  ["M9", 1274.119, 96.136],
  ["M9", 1297.619, 96.136],
  ["M9", 1303.494, 96.136],
  ["M9", 1309.369, 96.136],
  ["M9", 1332.869, 96.136],
  ["M9", 1338.744, 96.136],
  ["M9", 1344.619, 96.136],
  ["M9", 1368.119, 96.136],
  ["M9", 1373.994, 96.136],
  ["M9", 1379.869, 96.136]
]
