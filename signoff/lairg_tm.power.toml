# ============================================================================
# lairg_tm.power.toml : bump feed points of the A top
# ============================================================================

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump feed points on the M9 straps under each pad, as written by the power
# grid stage
[power]
sources.VDD = [
  ["M9", 13.932, 13.408],
  ["M9", 19.807, 13.408],
  ["M9", 49.182, 13.408],
  ["M9", 55.057, 13.408],
  ["M9", 84.432, 13.408],
  ["M9", 90.307, 13.408],
  ["M9", 119.682, 13.408],
  ["M9", 125.557, 13.408],
  ["M9", 154.932, 13.408],
  ["M9", 160.807, 13.408],
  ["M9", 190.182, 13.408],
  ["M9", 196.057, 13.408],
  ["M9", 225.432, 13.408],
  ["M9", 231.307, 13.408],
  ["M9", 260.682, 13.408],
  ["M9", 266.557, 13.408],
  ["M9", 295.932, 13.408],
  ["M9", 301.807, 13.408],
  ["M9", 331.182, 13.408],
  ["M9", 337.057, 13.408],
  ["M9", 366.432, 13.408],
  ["M9", 372.307, 13.408],
  ["M9", 401.682, 13.408],
  ["M9", 407.557, 13.408],
  ["M9", 436.932, 13.408],
  ["M9", 442.807, 13.408],
  ["M9", 472.182, 13.408],
  ["M9", 478.057, 13.408],
  ["M9", 507.432, 13.408],
  ["M9", 513.307, 13.408],
  ["M9", 542.682, 13.408],
  ["M9", 548.557, 13.408],
  ["M9", 577.932, 13.408],
  ["M9", 583.807, 13.408],
  ["M9", 613.182, 13.408],
  ["M9", 619.057, 13.408],
  ["M9", 648.432, 13.408],
  ["M9", 654.307, 13.408],
  ["M9", 683.682, 13.408],
  ["M9", 689.557, 13.408],
  ["M9", 718.932, 13.408],
  ["M9", 724.807, 13.408],
  ["M9", 754.182, 13.408],
  ["M9", 760.057, 13.408],
  ["M9", 789.432, 13.408],
  ["M9", 795.307, 13.408],
  ["M9", 824.682, 13.408],
  ["M9", 830.557, 13.408],
  ["M9", 859.932, 13.408],
  ["M9", 865.807, 13.408],
  ["M9", 895.182, 13.408],
  ["M9", 901.057, 13.408],
  ["M9", 930.432, 13.408],
  ["M9", 936.307, 13.408],
  ["M9", 965.682, 13.408],
  ["M9", 971.557, 13.408],
  ["M9", 1000.932, 13.408],
  ["M9", 1006.807, 13.408],
  ["M9", 1036.182, 13.408],
  ["M9", 1042.057, 13.408],
  ["M9", 1071.432, 13.408],
  ["M9", 1077.307, 13.408],
  ["M9", 1106.682, 13.408],
  ["M9", 1112.557, 13.408],
  ["M9", 1141.932, 13.408],
  ["M9", 1147.807, 13.408],
  ["M9", 1177.182, 13.408],
  ["M9", 1183.057, 13.408],
  ["M9", 1212.432, 13.408],
  ["M9", 1218.307, 13.408],
  ["M9", 1247.682, 13.408],
  ["M9", 1253.557, 13.408],
  ["M9", 1282.932, 13.408],
  ["M9", 1288.807, 13.408],
  ["M9", 1318.182, 13.408],
  ["M9", 1324.057, 13.408],
  ["M9", 1353.432, 13.408],
  ["M9", 1359.307, 13.408],
  ["M9", 1388.682, 13.408],
  ["M9", 1394.557, 13.408],
  ["M9", 13.932, 48.659],
  ["M9", 19.807, 48.659],
  ["M9", 49.182, 48.659],
  ["M9", 55.057, 48.659],
  ["M9", 84.432, 48.659],
  ["M9", 90.307, 48.659],
  ["M9", 119.682, 48.659],
  ["M9", 125.557, 48.659],
  ["M9", 154.932, 48.659],
  ["M9", 160.807, 48.659],
  ["M9", 190.182, 48.659],
  ["M9", 196.057, 48.659],
  ["M9", 225.432, 48.659],
  ["M9", 231.307, 48.659],
  ["M9", 260.682, 48.659],
  ["M9", 266.557, 48.659],
  ["M9", 295.932, 48.659],
  ["M9", 301.807, 48.659],
  ["M9", 331.182, 48.659],
  ["M9", 337.057, 48.659],
  ["M9", 366.432, 48.659],
  ["M9", 372.307, 48.659],
  ["M9", 401.682, 48.659],
  ["M9", 407.557, 48.659],
  ["M9", 436.932, 48.659],
  ["M9", 442.807, 48.659],
  ["M9", 472.182, 48.659],
  ["M9", 478.057, 48.659],
  ["M9", 507.432, 48.659],
  ["M9", 513.307, 48.659],
  ["M9", 542.682, 48.659],
  ["M9", 548.557, 48.659],
  ["M9", 577.932, 48.659],
  ["M9", 583.807, 48.659],
  ["M9", 613.182, 48.659],
  ["M9", 619.057, 48.659],
  ["M9", 648.432, 48.659],
  ["M9", 654.307, 48.659],
  ["M9", 683.682, 48.659],
  ["M9", 689.557, 48.659],
  ["M9", 718.932, 48.659],
  ["M9", 724.807, 48.659],
  ["M9", 754.182, 48.659],
  ["M9", 760.057, 48.659],
  ["M9", 789.432, 48.659],
  ["M9", 795.307, 48.659],
  ["M9", 824.682, 48.659],
  ["M9", 830.557, 48.659],
  ["M9", 859.932, 48.659],
  ["M9", 865.807, 48.659],
  ["M9", 895.182, 48.659],
  ["M9", 901.057, 48.659],
  ["M9", 930.432, 48.659],
  ["M9", 936.307, 48.659],
  ["M9", 965.682, 48.659],
  ["M9", 971.557, 48.659],
  ["M9", 1000.932, 48.659],
  ["M9", 1006.807, 48.659],
  ["M9", 1036.182, 48.659],
  ["M9", 1042.057, 48.659],
  ["M9", 1071.432, 48.659],
  ["M9", 1077.307, 48.659],
  ["M9", 1106.682, 48.659],
  ["M9", 1112.557, 48.659],
  ["M9", 1141.932, 48.659],
  ["M9", 1147.807, 48.659],
  ["M9", 1177.182, 48.659],
  ["M9", 1183.057, 48.659],
  ["M9", 1212.432, 48.659],
  ["M9", 1218.307, 48.659],
  ["M9", 1247.682, 48.659],
  ["M9", 1253.557, 48.659],
  ["M9", 1282.932, 48.659],
  ["M9", 1288.807, 48.659],
  ["M9", 1318.182, 48.659],
  ["M9", 1324.057, 48.659],
  ["M9", 1353.432, 48.659],
  ["M9", 1359.307, 48.659],
  ["M9", 1388.682, 48.659],
  ["M9", 1394.557, 48.659],
  ["M9", 13.932, 83.911],
  ["M9", 19.807, 83.911],
  ["M9", 49.182, 83.911],
  ["M9", 55.057, 83.911],
  ["M9", 84.432, 83.911],
  ["M9", 90.307, 83.911],
  ["M9", 119.682, 83.911],
  ["M9", 125.557, 83.911],
  ["M9", 154.932, 83.911],
  ["M9", 160.807, 83.911],
  ["M9", 190.182, 83.911],
  ["M9", 196.057, 83.911],
  ["M9", 225.432, 83.911],
  ["M9", 231.307, 83.911],
  ["M9", 260.682, 83.911],
  ["M9", 266.557, 83.911],
  ["M9", 295.932, 83.911],
  ["M9", 301.807, 83.911],
  ["M9", 331.182, 83.911],
  ["M9", 337.057, 83.911],
  ["M9", 366.432, 83.911],
  ["M9", 372.307, 83.911],
  ["M9", 401.682, 83.911],
  ["M9", 407.557, 83.911],
  ["M9", 436.932, 83.911],
  ["M9", 442.807, 83.911],
  ["M9", 472.182, 83.911],
  ["M9", 478.057, 83.911],
  ["M9", 507.432, 83.911],
  ["M9", 513.307, 83.911],
  ["M9", 542.682, 83.911],
  ["M9", 548.557, 83.911],
  ["M9", 577.932, 83.911],
  ["M9", 583.807, 83.911],
  ["M9", 613.182, 83.911],
  ["M9", 619.057, 83.911],
  ["M9", 648.432, 83.911],
  ["M9", 654.307, 83.911],
  ["M9", 683.682, 83.911],
  ["M9", 689.557, 83.911],
  ["M9", 718.932, 83.911],
  ["M9", 724.807, 83.911],
  ["M9", 754.182, 83.911],
  ["M9", 760.057, 83.911],
  ["M9", 789.432, 83.911],
  ["M9", 795.307, 83.911],
  ["M9", 824.682, 83.911],
  ["M9", 830.557, 83.911],
  ["M9", 859.932, 83.911],
  ["M9", 865.807, 83.911],
  ["M9", 895.182, 83.911],
  ["M9", 901.057, 83.911],
  ["M9", 930.432, 83.911],
  ["M9", 936.307, 83.911],
  ["M9", 965.682, 83.911],
  ["M9", 971.557, 83.911],
  ["M9", 1000.932, 83.911],
  ["M9", 1006.807, 83.911],
  ["M9", 1036.182, 83.911],
  ["M9", 1042.057, 83.911],
  ["M9", 1071.432, 83.911],
  ["M9", 1077.307, 83.911],
  ["M9", 1106.682, 83.911],
  ["M9", 1112.557, 83.911],
  ["M9", 1141.932, 83.911],
  ["M9", 1147.807, 83.911],
  ["M9", 1177.182, 83.911],
  ["M9", 1183.057, 83.911],
  ["M9", 1212.432, 83.911],
  ["M9", 1218.307, 83.911],
  ["M9", 1247.682, 83.911],
  ["M9", 1253.557, 83.911],
  ["M9", 1282.932, 83.911],
  ["M9", 1288.807, 83.911],
  ["M9", 1318.182, 83.911],
  ["M9", 1324.057, 83.911],
  ["M9", 1353.432, 83.911],
  ["M9", 1359.307, 83.911],
  ["M9", 1388.682, 83.911],
  ["M9", 1394.557, 83.911],
  ["M9", 13.932, 119.162],
  ["M9", 19.807, 119.162],
  ["M9", 49.182, 119.162],
  ["M9", 55.057, 119.162],
  ["M9", 84.432, 119.162],
  ["M9", 90.307, 119.162],
  ["M9", 119.682, 119.162],
  ["M9", 125.557, 119.162],
  ["M9", 154.932, 119.162],
  ["M9", 160.807, 119.162],
  ["M9", 190.182, 119.162],
  ["M9", 196.057, 119.162],
  ["M9", 225.432, 119.162],
  ["M9", 231.307, 119.162],
  ["M9", 260.682, 119.162],
  ["M9", 266.557, 119.162],
  ["M9", 295.932, 119.162],
  ["M9", 301.807, 119.162],
  ["M9", 331.182, 119.162],
  ["M9", 337.057, 119.162],
  ["M9", 366.432, 119.162],
  ["M9", 372.307, 119.162],
  ["M9", 401.682, 119.162],
  ["M9", 407.557, 119.162],
  ["M9", 436.932, 119.162],
  ["M9", 442.807, 119.162],
  ["M9", 472.182, 119.162],
  ["M9", 478.057, 119.162],
  ["M9", 507.432, 119.162],
  ["M9", 513.307, 119.162],
  ["M9", 542.682, 119.162],
  ["M9", 548.557, 119.162],
  ["M9", 577.932, 119.162],
  ["M9", 583.807, 119.162],
  ["M9", 613.182, 119.162],
  ["M9", 619.057, 119.162],
  ["M9", 648.432, 119.162],
  ["M9", 654.307, 119.162],
  ["M9", 683.682, 119.162],
  ["M9", 689.557, 119.162],
  ["M9", 718.932, 119.162],
  ["M9", 724.807, 119.162],
  ["M9", 754.182, 119.162],
  ["M9", 760.057, 119.162],
  ["M9", 789.432, 119.162],
  ["M9", 795.307, 119.162],
  ["M9", 824.682, 119.162],
  ["M9", 830.557, 119.162],
  ["M9", 859.932, 119.162],
  ["M9", 865.807, 119.162],
  ["M9", 895.182, 119.162],
  ["M9", 901.057, 119.162],
  ["M9", 930.432, 119.162],
  ["M9", 936.307, 119.162],
  ["M9", 965.682, 119.162],
  ["M9", 971.557, 119.162],
  ["M9", 1000.932, 119.162],
  ["M9", 1006.807, 119.162],
  ["M9", 1036.182, 119.162],
  ["M9", 1042.057, 119.162],
  ["M9", 1071.432, 119.162],
  ["M9", 1077.307, 119.162],
  ["M9", 1106.682, 119.162],
  ["M9", 1112.557, 119.162],
  ["M9", 1141.932, 119.162],
  ["M9", 1147.807, 119.162],
  ["M9", 1177.182, 119.162],
  ["M9", 1183.057, 119.162],
  ["M9", 1212.432, 119.162],
  ["M9", 1218.307, 119.162],
  ["M9", 1247.682, 119.162],
  ["M9", 1253.557, 119.162],
  ["M9", 1282.932, 119.162],
  ["M9", 1288.807, 119.162],
  ["M9", 1318.182, 119.162],
  ["M9", 1324.057, 119.162],
  ["M9", 1353.432, 119.162],
  ["M9", 1359.307, 119.162],
  ["M9", 1388.682, 119.162],
  ["M9", 1394.557, 119.162]
]
sources.VSS = [
  ["M9", 28.619, 31.034],
  ["M9", 34.494, 31.034],
  ["M9", 40.369, 31.034],
  ["M9", 63.869, 31.034],
  ["M9", 69.744, 31.034],
  ["M9", 75.619, 31.034],
  ["M9", 99.119, 31.034],
  ["M9", 104.994, 31.034],
  ["M9", 110.869, 31.034],
  ["M9", 134.369, 31.034],
  ["M9", 140.244, 31.034],
  ["M9", 146.119, 31.034],
  ["M9", 169.619, 31.034],
  ["M9", 175.494, 31.034],
  ["M9", 181.369, 31.034],
  ["M9", 204.869, 31.034],
  ["M9", 210.744, 31.034],
  ["M9", 216.619, 31.034],
  ["M9", 240.119, 31.034],
  ["M9", 245.994, 31.034],
  ["M9", 251.869, 31.034],
  ["M9", 275.369, 31.034],
  ["M9", 281.244, 31.034],
  ["M9", 287.119, 31.034],
  ["M9", 310.619, 31.034],
  ["M9", 316.494, 31.034],
  ["M9", 322.369, 31.034],
  ["M9", 345.869, 31.034],
  ["M9", 351.744, 31.034],
  ["M9", 357.619, 31.034],
  ["M9", 381.119, 31.034],
  ["M9", 386.994, 31.034],
  ["M9", 392.869, 31.034],
  ["M9", 416.369, 31.034],
  ["M9", 422.244, 31.034],
  ["M9", 428.119, 31.034],
  ["M9", 451.619, 31.034],
  ["M9", 457.494, 31.034],
  ["M9", 463.369, 31.034],
  ["M9", 486.869, 31.034],
  ["M9", 492.744, 31.034],
  ["M9", 498.619, 31.034],
  ["M9", 522.119, 31.034],
  ["M9", 527.994, 31.034],
  ["M9", 533.869, 31.034],
  ["M9", 557.369, 31.034],
  ["M9", 563.244, 31.034],
  ["M9", 569.119, 31.034],
  ["M9", 592.619, 31.034],
  ["M9", 598.494, 31.034],
  ["M9", 604.369, 31.034],
  ["M9", 627.869, 31.034],
  ["M9", 633.744, 31.034],
  ["M9", 639.619, 31.034],
  ["M9", 663.119, 31.034],
  ["M9", 668.994, 31.034],
  ["M9", 674.869, 31.034],
  ["M9", 698.369, 31.034],
  ["M9", 704.244, 31.034],
  ["M9", 710.119, 31.034],
  ["M9", 733.619, 31.034],
  ["M9", 739.494, 31.034],
  ["M9", 745.369, 31.034],
  ["M9", 768.869, 31.034],
  ["M9", 774.744, 31.034],
  ["M9", 780.619, 31.034],
  ["M9", 804.119, 31.034],
  ["M9", 809.994, 31.034],
  ["M9", 815.869, 31.034],
  ["M9", 839.369, 31.034],
  ["M9", 845.244, 31.034],
  ["M9", 851.119, 31.034],
  ["M9", 874.619, 31.034],
  ["M9", 880.494, 31.034],
  ["M9", 886.369, 31.034],
  ["M9", 909.869, 31.034],
  ["M9", 915.744, 31.034],
  ["M9", 921.619, 31.034],
  ["M9", 945.119, 31.034],
  ["M9", 950.994, 31.034],
  ["M9", 956.869, 31.034],
  ["M9", 980.369, 31.034],
  ["M9", 986.244, 31.034],
  ["M9", 992.119, 31.034],
  ["M9", 1015.619, 31.034],
  ["M9", 1021.494, 31.034],
  ["M9", 1027.369, 31.034],
  ["M9", 1050.869, 31.034],
  ["M9", 1056.744, 31.034],
  ["M9", 1062.619, 31.034],
  ["M9", 1086.119, 31.034],
  ["M9", 1091.994, 31.034],
  ["M9", 1097.869, 31.034],
  ["M9", 1121.369, 31.034],
  ["M9", 1127.244, 31.034],
  ["M9", 1133.119, 31.034],
  ["M9", 1156.619, 31.034],
  ["M9", 1162.494, 31.034],
  ["M9", 1168.369, 31.034],
  ["M9", 1191.869, 31.034],
  ["M9", 1197.744, 31.034],
  ["M9", 1203.619, 31.034],
  ["M9", 1227.119, 31.034],
  ["M9", 1232.994, 31.034],
  ["M9", 1238.869, 31.034],
  ["M9", 1262.369, 31.034],
  ["M9", 1268.244, 31.034],
  ["M9", 1274.119, 31.034],
  ["M9", 1297.619, 31.034],
  ["M9", 1303.494, 31.034],
  ["M9", 1309.369, 31.034],
  ["M9", 1332.869, 31.034],
  ["M9", 1338.744, 31.034],
  ["M9", 1344.619, 31.034],
  ["M9", 1368.119, 31.034],
  ["M9", 1373.994, 31.034],
  ["M9", 1379.869, 31.034],
  ["M9", 28.619, 66.285],
  ["M9", 34.494, 66.285],
  ["M9", 40.369, 66.285],
  ["M9", 63.869, 66.285],
  ["M9", 69.744, 66.285],
  ["M9", 75.619, 66.285],
  ["M9", 99.119, 66.285],
  ["M9", 104.994, 66.285],
  ["M9", 110.869, 66.285],
  ["M9", 134.369, 66.285],
  ["M9", 140.244, 66.285],
  ["M9", 146.119, 66.285],
  ["M9", 169.619, 66.285],
  ["M9", 175.494, 66.285],
  ["M9", 181.369, 66.285],
  ["M9", 204.869, 66.285],
  ["M9", 210.744, 66.285],
  ["M9", 216.619, 66.285],
  ["M9", 240.119, 66.285],
  ["M9", 245.994, 66.285],
  ["M9", 251.869, 66.285],
  ["M9", 275.369, 66.285],
  ["M9", 281.244, 66.285],
  ["M9", 287.119, 66.285],
  ["M9", 310.619, 66.285],
  ["M9", 316.494, 66.285],
  ["M9", 322.369, 66.285],
  ["M9", 345.869, 66.285],
  ["M9", 351.744, 66.285],
  ["M9", 357.619, 66.285],
  ["M9", 381.119, 66.285],
  ["M9", 386.994, 66.285],
  ["M9", 392.869, 66.285],
  ["M9", 416.369, 66.285],
  ["M9", 422.244, 66.285],
  ["M9", 428.119, 66.285],
  ["M9", 451.619, 66.285],
  ["M9", 457.494, 66.285],
  ["M9", 463.369, 66.285],
  ["M9", 486.869, 66.285],
  ["M9", 492.744, 66.285],
  ["M9", 498.619, 66.285],
  ["M9", 522.119, 66.285],
  ["M9", 527.994, 66.285],
  ["M9", 533.869, 66.285],
  ["M9", 557.369, 66.285],
  ["M9", 563.244, 66.285],
  ["M9", 569.119, 66.285],
  ["M9", 592.619, 66.285],
  ["M9", 598.494, 66.285],
  ["M9", 604.369, 66.285],
  ["M9", 627.869, 66.285],
  ["M9", 633.744, 66.285],
  ["M9", 639.619, 66.285],
  ["M9", 663.119, 66.285],
  ["M9", 668.994, 66.285],
  ["M9", 674.869, 66.285],
  ["M9", 698.369, 66.285],
  ["M9", 704.244, 66.285],
  ["M9", 710.119, 66.285],
  ["M9", 733.619, 66.285],
  ["M9", 739.494, 66.285],
  ["M9", 745.369, 66.285],
  ["M9", 768.869, 66.285],
  ["M9", 774.744, 66.285],
  ["M9", 780.619, 66.285],
  ["M9", 804.119, 66.285],
  ["M9", 809.994, 66.285],
  ["M9", 815.869, 66.285],
  ["M9", 839.369, 66.285],
  ["M9", 845.244, 66.285],
  ["M9", 851.119, 66.285],
  ["M9", 874.619, 66.285],
  ["M9", 880.494, 66.285],
  ["M9", 886.369, 66.285],
  ["M9", 909.869, 66.285],
  ["M9", 915.744, 66.285],
  ["M9", 921.619, 66.285],
  ["M9", 945.119, 66.285],
  ["M9", 950.994, 66.285],
  ["M9", 956.869, 66.285],
  ["M9", 980.369, 66.285],
  ["M9", 986.244, 66.285],
  ["M9", 992.119, 66.285],
  ["M9", 1015.619, 66.285],
  ["M9", 1021.494, 66.285],
  ["M9", 1027.369, 66.285],
  ["M9", 1050.869, 66.285],
  ["M9", 1056.744, 66.285],
  ["M9", 1062.619, 66.285],
  ["M9", 1086.119, 66.285],
  ["M9", 1091.994, 66.285],
  ["M9", 1097.869, 66.285],
  ["M9", 1121.369, 66.285],
  ["M9", 1127.244, 66.285],
  ["M9", 1133.119, 66.285],
  ["M9", 1156.619, 66.285],
  ["M9", 1162.494, 66.285],
  ["M9", 1168.369, 66.285],
  ["M9", 1191.869, 66.285],
  ["M9", 1197.744, 66.285],
  ["M9", 1203.619, 66.285],
  ["M9", 1227.119, 66.285],
  ["M9", 1232.994, 66.285],
  ["M9", 1238.869, 66.285],
  ["M9", 1262.369, 66.285],
  ["M9", 1268.244, 66.285],
  ["M9", 1274.119, 66.285],
  ["M9", 1297.619, 66.285],
  ["M9", 1303.494, 66.285],
  ["M9", 1309.369, 66.285],
  ["M9", 1332.869, 66.285],
  ["M9", 1338.744, 66.285],
  ["M9", 1344.619, 66.285],
  ["M9", 1368.119, 66.285],
  ["M9", 1373.994, 66.285],
  ["M9", 1379.869, 66.285],
  ["M9", 28.619, 101.536],
  ["M9", 34.494, 101.536],
  ["M9", 40.369, 101.536],
  ["M9", 63.869, 101.536],
  ["M9", 69.744, 101.536],
  ["M9", 75.619, 101.536],
  ["M9", 99.119, 101.536],
  ["M9", 104.994, 101.536],
  ["M9", 110.869, 101.536],
  ["M9", 134.369, 101.536],
  ["M9", 140.244, 101.536],
  ["M9", 146.119, 101.536],
  ["M9", 169.619, 101.536],
  ["M9", 175.494, 101.536],
  ["M9", 181.369, 101.536],
  ["M9", 204.869, 101.536],
  ["M9", 210.744, 101.536],
  ["M9", 216.619, 101.536],
  ["M9", 240.119, 101.536],
  ["M9", 245.994, 101.536],
  ["M9", 251.869, 101.536],
  ["M9", 275.369, 101.536],
  ["M9", 281.244, 101.536],
  ["M9", 287.119, 101.536],
  ["M9", 310.619, 101.536],
  ["M9", 316.494, 101.536],
  ["M9", 322.369, 101.536],
  ["M9", 345.869, 101.536],
  ["M9", 351.744, 101.536],
  ["M9", 357.619, 101.536],
  ["M9", 381.119, 101.536],
  ["M9", 386.994, 101.536],
  ["M9", 392.869, 101.536],
  ["M9", 416.369, 101.536],
  ["M9", 422.244, 101.536],
  ["M9", 428.119, 101.536],
  ["M9", 451.619, 101.536],
  ["M9", 457.494, 101.536],
  ["M9", 463.369, 101.536],
  ["M9", 486.869, 101.536],
  ["M9", 492.744, 101.536],
  ["M9", 498.619, 101.536],
  ["M9", 522.119, 101.536],
  ["M9", 527.994, 101.536],
  ["M9", 533.869, 101.536],
  ["M9", 557.369, 101.536],
  ["M9", 563.244, 101.536],
  ["M9", 569.119, 101.536],
  ["M9", 592.619, 101.536],
  ["M9", 598.494, 101.536],
  ["M9", 604.369, 101.536],
  ["M9", 627.869, 101.536],
  ["M9", 633.744, 101.536],
  ["M9", 639.619, 101.536],
  ["M9", 663.119, 101.536],
  ["M9", 668.994, 101.536],
  ["M9", 674.869, 101.536],
  ["M9", 698.369, 101.536],
  ["M9", 704.244, 101.536],
  ["M9", 710.119, 101.536],
  ["M9", 733.619, 101.536],
  ["M9", 739.494, 101.536],
  ["M9", 745.369, 101.536],
  ["M9", 768.869, 101.536],
  ["M9", 774.744, 101.536],
  ["M9", 780.619, 101.536],
  ["M9", 804.119, 101.536],
  ["M9", 809.994, 101.536],
  ["M9", 815.869, 101.536],
  ["M9", 839.369, 101.536],
  ["M9", 845.244, 101.536],
  ["M9", 851.119, 101.536],
  ["M9", 874.619, 101.536],
  ["M9", 880.494, 101.536],
  ["M9", 886.369, 101.536],
  ["M9", 909.869, 101.536],
  ["M9", 915.744, 101.536],
  ["M9", 921.619, 101.536],
  ["M9", 945.119, 101.536],
  ["M9", 950.994, 101.536],
  ["M9", 956.869, 101.536],
  ["M9", 980.369, 101.536],
  ["M9", 986.244, 101.536],
  ["M9", 992.119, 101.536],
  ["M9", 1015.619, 101.536],
  ["M9", 1021.494, 101.536],
  ["M9", 1027.369, 101.536],
  ["M9", 1050.869, 101.536],
  ["M9", 1056.744, 101.536],
  ["M9", 1062.619, 101.536],
  ["M9", 1086.119, 101.536],
  ["M9", 1091.994, 101.536],
  ["M9", 1097.869, 101.536],
  ["M9", 1121.369, 101.536],
  ["M9", 1127.244, 101.536],
  ["M9", 1133.119, 101.536],
  ["M9", 1156.619, 101.536],
  ["M9", 1162.494, 101.536],
  ["M9", 1168.369, 101.536],
  ["M9", 1191.869, 101.536],
  ["M9", 1197.744, 101.536],
  ["M9", 1203.619, 101.536],
  ["M9", 1227.119, 101.536],
  ["M9", 1232.994, 101.536],
  ["M9", 1238.869, 101.536],
  ["M9", 1262.369, 101.536],
  ["M9", 1268.244, 101.536],
  ["M9", 1274.119, 101.536],
  ["M9", 1297.619, 101.536],
  ["M9", 1303.494, 101.536],
  ["M9", 1309.369, 101.536],
  ["M9", 1332.869, 101.536],
  ["M9", 1338.744, 101.536],
  ["M9", 1344.619, 101.536],
  ["M9", 1368.119, 101.536],
  ["M9", 1373.994, 101.536],
  ["M9", 1379.869, 101.536]
]
