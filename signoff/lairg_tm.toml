# ============================================================================
# lairg_tm.toml : sign-off configuration of the top
# ============================================================================
include = "signoff/lairg_tm.limits.toml"
design  = "designs/lairg_tm.json"
patience = 3

# Partition views from the partition flow (the stand-in views of the top flow
# serve with -D part_views=build/top_flow/views until those exist)
[vars]
part_views = "build/tm_part/views"
part_gds   = "build/tm_part/tm_part.gds"

[files]
synth = "build/lairg_tm/synth.v"
odb   = "build/lairg_tm/11_final.odb"
gds   = "build/lairg_tm/lairg_tm.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lairg_tm/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lairg_tm/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "tm_part"
lef  = "$part_views/tm_part.lef"
gds  = "$part_gds"
lib  = { SS = "$part_views/tm_part_SS.lib", TT = "$part_views/tm_part_TT.lib", FF = "$part_views/tm_part_FF.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["req"]
reason = "bridge request, raised in the APB domain and held until its acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["ack"]
reason = "bridge acknowledge, held in the core domain until the request falls"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_q_n"]
reason = "core reset state, read by the APB half before it raises a request"

[[crossing]]
scheme = "qualified"
from   = ["req_write", "req_addr", "req_wdata", "req_strb"]
reason = "access held stable while the request is raised; the core half takes it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["ack_error", "ack_rdata"]
reason = "status and read data held stable while the acknowledge is raised; the APB half takes them only on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "asynchronous resets, asserted without a clock and released through their own two-flop synchronisers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "test_mode passes both reset pins straight to the logic, and the tester holds them steady while the chains shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after the floorplan, and chains with lockup latches are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between scan segments of different clock trees, open while the clock is low"

# ----------------------------------------------------------------------------
# Ports the specification leaves to the project
# ----------------------------------------------------------------------------

# Mode shift keeps the functional budgets of the lane, capture and APB ports
[[timing.port]]
name      = "lane_rx_*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "lane_tx_*"
modes     = ["shift"]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "cap_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Scan ports carry the capture port's budget in both modes
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Clocks, resets and test mode
[[timing.port]]
name      = "core_*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "test_mode"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump feed points on the M9 straps under each pad, as written by the power
# grid stage
[power]
sources.VDD = [
  ["M9", 7.840, 23.970],
  ["M9", 19.520, 23.970],
  ["M9", 42.880, 23.970],
  ["M9", 54.560, 23.970],
  ["M9", 77.920, 23.970],
  ["M9", 89.600, 23.970],
  ["M9", 112.960, 23.970],
  ["M9", 124.640, 23.970],
  ["M9", 148.000, 23.970],
  ["M9", 159.680, 23.970],
  ["M9", 183.040, 23.970],
  ["M9", 194.720, 23.970],
  ["M9", 218.080, 23.970],
  ["M9", 229.760, 23.970],
  ["M9", 253.120, 23.970],
  ["M9", 264.800, 23.970],
  ["M9", 288.160, 23.970],
  ["M9", 299.840, 23.970],
  ["M9", 323.200, 23.970],
  ["M9", 334.880, 23.970],
  ["M9", 358.240, 23.970],
  ["M9", 369.920, 23.970],
  ["M9", 393.280, 23.970],
  ["M9", 404.960, 23.970],
  ["M9", 428.320, 23.970],
  ["M9", 440.000, 23.970],
  ["M9", 463.360, 23.970],
  ["M9", 475.040, 23.970],
  ["M9", 498.400, 23.970],
  ["M9", 510.080, 23.970],
  ["M9", 533.440, 23.970],
  ["M9", 545.120, 23.970],
  ["M9", 568.480, 23.970],
  ["M9", 580.160, 23.970],
  ["M9", 603.520, 23.970],
  ["M9", 615.200, 23.970],
  ["M9", 638.560, 23.970],
  ["M9", 650.240, 23.970],
  ["M9", 673.600, 23.970],
  ["M9", 685.280, 23.970],
  ["M9", 708.640, 23.970],
  ["M9", 720.320, 23.970],
  ["M9", 743.680, 23.970],
  ["M9", 755.360, 23.970],
  ["M9", 778.720, 23.970],
  ["M9", 790.400, 23.970],
  ["M9", 813.760, 23.970],
  ["M9", 825.440, 23.970],
  ["M9", 848.800, 23.970],
  ["M9", 860.480, 23.970],
  ["M9", 883.840, 23.970],
  ["M9", 895.520, 23.970],
  ["M9", 918.880, 23.970],
  ["M9", 930.560, 23.970],
  ["M9", 953.920, 23.970],
  ["M9", 965.600, 23.970],
  ["M9", 988.960, 23.970],
  ["M9", 1000.640, 23.970],
  ["M9", 1024.000, 23.970],
  ["M9", 1035.680, 23.970],
  ["M9", 1059.040, 23.970],
  ["M9", 1070.720, 23.970],
  ["M9", 1094.080, 23.970],
  ["M9", 1105.760, 23.970],
  ["M9", 1129.120, 23.970],
  ["M9", 1140.800, 23.970],
  ["M9", 1164.160, 23.970],
  ["M9", 1175.840, 23.970],
  ["M9", 1199.200, 23.970],
  ["M9", 1210.880, 23.970],
  ["M9", 1234.240, 23.970],
  ["M9", 1245.920, 23.970],
  ["M9", 1269.280, 23.970],
  ["M9", 1280.960, 23.970],
  ["M9", 1304.320, 23.970],
  ["M9", 1316.000, 23.970],
  ["M9", 1339.360, 23.970],
  ["M9", 1351.040, 23.970],
  ["M9", 1374.400, 23.970],
  ["M9", 1386.080, 23.970],
  ["M9", 1409.440, 23.970],
  ["M9", 1421.120, 23.970],
  ["M9", 7.840, 59.010],
  ["M9", 19.520, 59.010],
  ["M9", 42.880, 59.010],
  ["M9", 54.560, 59.010],
  ["M9", 77.920, 59.010],
  ["M9", 89.600, 59.010],
  ["M9", 112.960, 59.010],
  ["M9", 124.640, 59.010],
  ["M9", 148.000, 59.010],
  ["M9", 159.680, 59.010],
  ["M9", 183.040, 59.010],
  ["M9", 194.720, 59.010],
  ["M9", 218.080, 59.010],
  ["M9", 229.760, 59.010],
  ["M9", 253.120, 59.010],
  ["M9", 264.800, 59.010],
  ["M9", 288.160, 59.010],
  ["M9", 299.840, 59.010],
  ["M9", 323.200, 59.010],
  ["M9", 334.880, 59.010],
  ["M9", 358.240, 59.010],
  ["M9", 369.920, 59.010],
  ["M9", 393.280, 59.010],
  ["M9", 404.960, 59.010],
  ["M9", 428.320, 59.010],
  ["M9", 440.000, 59.010],
  ["M9", 463.360, 59.010],
  ["M9", 475.040, 59.010],
  ["M9", 498.400, 59.010],
  ["M9", 510.080, 59.010],
  ["M9", 533.440, 59.010],
  ["M9", 545.120, 59.010],
  ["M9", 568.480, 59.010],
  ["M9", 580.160, 59.010],
  ["M9", 603.520, 59.010],
  ["M9", 615.200, 59.010],
  ["M9", 638.560, 59.010],
  ["M9", 650.240, 59.010],
  ["M9", 673.600, 59.010],
  ["M9", 685.280, 59.010],
  ["M9", 708.640, 59.010],
  ["M9", 720.320, 59.010],
  ["M9", 743.680, 59.010],
  ["M9", 755.360, 59.010],
  ["M9", 778.720, 59.010],
  ["M9", 790.400, 59.010],
  ["M9", 813.760, 59.010],
  ["M9", 825.440, 59.010],
  ["M9", 848.800, 59.010],
  ["M9", 860.480, 59.010],
  ["M9", 883.840, 59.010],
  ["M9", 895.520, 59.010],
  ["M9", 918.880, 59.010],
  ["M9", 930.560, 59.010],
  ["M9", 953.920, 59.010],
  ["M9", 965.600, 59.010],
  ["M9", 988.960, 59.010],
  ["M9", 1000.640, 59.010],
  ["M9", 1024.000, 59.010],
  ["M9", 1035.680, 59.010],
  ["M9", 1059.040, 59.010],
  ["M9", 1070.720, 59.010],
  ["M9", 1094.080, 59.010],
  ["M9", 1105.760, 59.010],
  ["M9", 1129.120, 59.010],
  ["M9", 1140.800, 59.010],
  ["M9", 1164.160, 59.010],
  ["M9", 1175.840, 59.010],
  ["M9", 1199.200, 59.010],
  ["M9", 1210.880, 59.010],
  ["M9", 1234.240, 59.010],
  ["M9", 1245.920, 59.010],
  ["M9", 1269.280, 59.010],
  ["M9", 1280.960, 59.010],
  ["M9", 1304.320, 59.010],
  ["M9", 1316.000, 59.010],
  ["M9", 1339.360, 59.010],
  ["M9", 1351.040, 59.010],
  ["M9", 1374.400, 59.010],
  ["M9", 1386.080, 59.010],
  ["M9", 1409.440, 59.010],
  ["M9", 1421.120, 59.010],
  ["M9", 7.840, 94.050],
  ["M9", 19.520, 94.050],
  ["M9", 42.880, 94.050],
  ["M9", 54.560, 94.050],
  ["M9", 77.920, 94.050],
  ["M9", 89.600, 94.050],
  ["M9", 112.960, 94.050],
  ["M9", 124.640, 94.050],
  ["M9", 148.000, 94.050],
  ["M9", 159.680, 94.050],
  ["M9", 183.040, 94.050],
  ["M9", 194.720, 94.050],
  ["M9", 218.080, 94.050],
  ["M9", 229.760, 94.050],
  ["M9", 253.120, 94.050],
  ["M9", 264.800, 94.050],
  ["M9", 288.160, 94.050],
  ["M9", 299.840, 94.050],
  ["M9", 323.200, 94.050],
  ["M9", 334.880, 94.050],
  ["M9", 358.240, 94.050],
  ["M9", 369.920, 94.050],
  ["M9", 393.280, 94.050],
  ["M9", 404.960, 94.050],
  ["M9", 428.320, 94.050],
  ["M9", 440.000, 94.050],
  ["M9", 463.360, 94.050],
  ["M9", 475.040, 94.050],
  ["M9", 498.400, 94.050],
  ["M9", 510.080, 94.050],
  ["M9", 533.440, 94.050],
  ["M9", 545.120, 94.050],
  ["M9", 568.480, 94.050],
  ["M9", 580.160, 94.050],
  ["M9", 603.520, 94.050],
  ["M9", 615.200, 94.050],
  ["M9", 638.560, 94.050],
  ["M9", 650.240, 94.050],
  ["M9", 673.600, 94.050],
  ["M9", 685.280, 94.050],
  ["M9", 708.640, 94.050],
  ["M9", 720.320, 94.050],
  ["M9", 743.680, 94.050],
  ["M9", 755.360, 94.050],
  ["M9", 778.720, 94.050],
  ["M9", 790.400, 94.050],
  ["M9", 813.760, 94.050],
  ["M9", 825.440, 94.050],
  ["M9", 848.800, 94.050],
  ["M9", 860.480, 94.050],
  ["M9", 883.840, 94.050],
  ["M9", 895.520, 94.050],
  ["M9", 918.880, 94.050],
  ["M9", 930.560, 94.050],
  ["M9", 953.920, 94.050],
  ["M9", 965.600, 94.050],
  ["M9", 988.960, 94.050],
  ["M9", 1000.640, 94.050],
  ["M9", 1024.000, 94.050],
  ["M9", 1035.680, 94.050],
  ["M9", 1059.040, 94.050],
  ["M9", 1070.720, 94.050],
  ["M9", 1094.080, 94.050],
  ["M9", 1105.760, 94.050],
  ["M9", 1129.120, 94.050],
  ["M9", 1140.800, 94.050],
  ["M9", 1164.160, 94.050],
  ["M9", 1175.840, 94.050],
  ["M9", 1199.200, 94.050],
  ["M9", 1210.880, 94.050],
  ["M9", 1234.240, 94.050],
  ["M9", 1245.920, 94.050],
  ["M9", 1269.280, 94.050],
  ["M9", 1280.960, 94.050],
  ["M9", 1304.320, 94.050],
  ["M9", 1316.000, 94.050],
  ["M9", 1339.360, 94.050],
  ["M9", 1351.040, 94.050],
  ["M9", 1374.400, 94.050],
  ["M9", 1386.080, 94.050],
  ["M9", 1409.440, 94.050],
  ["M9", 1421.120, 94.050]
]
sources.VSS = [
  ["M9", 25.360, 41.490],
  ["M9", 37.040, 41.490],
  ["M9", 60.400, 41.490],
  ["M9", 72.080, 41.490],
  ["M9", 95.440, 41.490],
  ["M9", 107.120, 41.490],
  ["M9", 130.480, 41.490],
  ["M9", 142.160, 41.490],
  ["M9", 165.520, 41.490],
  ["M9", 177.200, 41.490],
  ["M9", 200.560, 41.490],
  ["M9", 212.240, 41.490],
  ["M9", 235.600, 41.490],
  ["M9", 247.280, 41.490],
  ["M9", 270.640, 41.490],
  ["M9", 282.320, 41.490],
  ["M9", 305.680, 41.490],
  ["M9", 317.360, 41.490],
  ["M9", 340.720, 41.490],
  ["M9", 352.400, 41.490],
  ["M9", 375.760, 41.490],
  ["M9", 387.440, 41.490],
  ["M9", 410.800, 41.490],
  ["M9", 422.480, 41.490],
  ["M9", 445.840, 41.490],
  ["M9", 457.520, 41.490],
  ["M9", 480.880, 41.490],
  ["M9", 492.560, 41.490],
  ["M9", 515.920, 41.490],
  ["M9", 527.600, 41.490],
  ["M9", 550.960, 41.490],
  ["M9", 562.640, 41.490],
  ["M9", 586.000, 41.490],
  ["M9", 597.680, 41.490],
  ["M9", 621.040, 41.490],
  ["M9", 632.720, 41.490],
  ["M9", 656.080, 41.490],
  ["M9", 667.760, 41.490],
  ["M9", 691.120, 41.490],
  ["M9", 702.800, 41.490],
  ["M9", 726.160, 41.490],
  ["M9", 737.840, 41.490],
  ["M9", 761.200, 41.490],
  ["M9", 772.880, 41.490],
  ["M9", 796.240, 41.490],
  ["M9", 807.920, 41.490],
  ["M9", 831.280, 41.490],
  ["M9", 842.960, 41.490],
  ["M9", 866.320, 41.490],
  ["M9", 878.000, 41.490],
  ["M9", 901.360, 41.490],
  ["M9", 913.040, 41.490],
  ["M9", 936.400, 41.490],
  ["M9", 948.080, 41.490],
  ["M9", 971.440, 41.490],
  ["M9", 983.120, 41.490],
  ["M9", 1006.480, 41.490],
  ["M9", 1018.160, 41.490],
  ["M9", 1041.520, 41.490],
  ["M9", 1053.200, 41.490],
  ["M9", 1076.560, 41.490],
  ["M9", 1088.240, 41.490],
  ["M9", 1111.600, 41.490],
  ["M9", 1123.280, 41.490],
  ["M9", 1146.640, 41.490],
  ["M9", 1158.320, 41.490],
  ["M9", 1181.680, 41.490],
  ["M9", 1193.360, 41.490],
  ["M9", 1216.720, 41.490],
  ["M9", 1228.400, 41.490],
  ["M9", 1251.760, 41.490],
  ["M9", 1263.440, 41.490],
  ["M9", 1286.800, 41.490],
  ["M9", 1298.480, 41.490],
  ["M9", 1321.840, 41.490],
  ["M9", 1333.520, 41.490],
  ["M9", 1356.880, 41.490],
  ["M9", 1368.560, 41.490],
  ["M9", 1391.920, 41.490],
  ["M9", 1403.600, 41.490],
  ["M9", 1426.960, 41.490],
  ["M9", 1438.640, 41.490],
  ["M9", 25.360, 76.530],
  ["M9", 37.040, 76.530],
  ["M9", 60.400, 76.530],
  ["M9", 72.080, 76.530],
  ["M9", 95.440, 76.530],
  ["M9", 107.120, 76.530],
  ["M9", 130.480, 76.530],
  ["M9", 142.160, 76.530],
  ["M9", 165.520, 76.530],
  ["M9", 177.200, 76.530],
  ["M9", 200.560, 76.530],
  ["M9", 212.240, 76.530],
  ["M9", 235.600, 76.530],
  ["M9", 247.280, 76.530],
  ["M9", 270.640, 76.530],
  ["M9", 282.320, 76.530],
  ["M9", 305.680, 76.530],
  ["M9", 317.360, 76.530],
  ["M9", 340.720, 76.530],
  ["M9", 352.400, 76.530],
  ["M9", 375.760, 76.530],
  ["M9", 387.440, 76.530],
  ["M9", 410.800, 76.530],
  ["M9", 422.480, 76.530],
  ["M9", 445.840, 76.530],
  ["M9", 457.520, 76.530],
  ["M9", 480.880, 76.530],
  ["M9", 492.560, 76.530],
  ["M9", 515.920, 76.530],
  ["M9", 527.600, 76.530],
  ["M9", 550.960, 76.530],
  ["M9", 562.640, 76.530],
  ["M9", 586.000, 76.530],
  ["M9", 597.680, 76.530],
  ["M9", 621.040, 76.530],
  ["M9", 632.720, 76.530],
  ["M9", 656.080, 76.530],
  ["M9", 667.760, 76.530],
  ["M9", 691.120, 76.530],
  ["M9", 702.800, 76.530],
  ["M9", 726.160, 76.530],
  ["M9", 737.840, 76.530],
  ["M9", 761.200, 76.530],
  ["M9", 772.880, 76.530],
  ["M9", 796.240, 76.530],
  ["M9", 807.920, 76.530],
  ["M9", 831.280, 76.530],
  ["M9", 842.960, 76.530],
  ["M9", 866.320, 76.530],
  ["M9", 878.000, 76.530],
  ["M9", 901.360, 76.530],
  ["M9", 913.040, 76.530],
  ["M9", 936.400, 76.530],
  ["M9", 948.080, 76.530],
  ["M9", 971.440, 76.530],
  ["M9", 983.120, 76.530],
  ["M9", 1006.480, 76.530],
  ["M9", 1018.160, 76.530],
  ["M9", 1041.520, 76.530],
  ["M9", 1053.200, 76.530],
  ["M9", 1076.560, 76.530],
  ["M9", 1088.240, 76.530],
  ["M9", 1111.600, 76.530],
  ["M9", 1123.280, 76.530],
  ["M9", 1146.640, 76.530],
  ["M9", 1158.320, 76.530],
  ["M9", 1181.680, 76.530],
  ["M9", 1193.360, 76.530],
  ["M9", 1216.720, 76.530],
  ["M9", 1228.400, 76.530],
  ["M9", 1251.760, 76.530],
  ["M9", 1263.440, 76.530],
  ["M9", 1286.800, 76.530],
  ["M9", 1298.480, 76.530],
  ["M9", 1321.840, 76.530],
  ["M9", 1333.520, 76.530],
  ["M9", 1356.880, 76.530],
  ["M9", 1368.560, 76.530],
  ["M9", 1391.920, 76.530],
  ["M9", 1403.600, 76.530],
  ["M9", 1426.960, 76.530],
  ["M9", 1438.640, 76.530],
  ["M9", 25.360, 111.570],
  ["M9", 37.040, 111.570],
  ["M9", 60.400, 111.570],
  ["M9", 72.080, 111.570],
  ["M9", 95.440, 111.570],
  ["M9", 107.120, 111.570],
  ["M9", 130.480, 111.570],
  ["M9", 142.160, 111.570],
  ["M9", 165.520, 111.570],
  ["M9", 177.200, 111.570],
  ["M9", 200.560, 111.570],
  ["M9", 212.240, 111.570],
  ["M9", 235.600, 111.570],
  ["M9", 247.280, 111.570],
  ["M9", 270.640, 111.570],
  ["M9", 282.320, 111.570],
  ["M9", 305.680, 111.570],
  ["M9", 317.360, 111.570],
  ["M9", 340.720, 111.570],
  ["M9", 352.400, 111.570],
  ["M9", 375.760, 111.570],
  ["M9", 387.440, 111.570],
  ["M9", 410.800, 111.570],
  ["M9", 422.480, 111.570],
  ["M9", 445.840, 111.570],
  ["M9", 457.520, 111.570],
  ["M9", 480.880, 111.570],
  ["M9", 492.560, 111.570],
  ["M9", 515.920, 111.570],
  ["M9", 527.600, 111.570],
  ["M9", 550.960, 111.570],
  ["M9", 562.640, 111.570],
  ["M9", 586.000, 111.570],
  ["M9", 597.680, 111.570],
  ["M9", 621.040, 111.570],
  ["M9", 632.720, 111.570],
  ["M9", 656.080, 111.570],
  ["M9", 667.760, 111.570],
  ["M9", 691.120, 111.570],
  ["M9", 702.800, 111.570],
  ["M9", 726.160, 111.570],
  ["M9", 737.840, 111.570],
  ["M9", 761.200, 111.570],
  ["M9", 772.880, 111.570],
  ["M9", 796.240, 111.570],
  ["M9", 807.920, 111.570],
  ["M9", 831.280, 111.570],
  ["M9", 842.960, 111.570],
  ["M9", 866.320, 111.570],
  ["M9", 878.000, 111.570],
  ["M9", 901.360, 111.570],
  ["M9", 913.040, 111.570],
  ["M9", 936.400, 111.570],
  ["M9", 948.080, 111.570],
  ["M9", 971.440, 111.570],
  ["M9", 983.120, 111.570],
  ["M9", 1006.480, 111.570],
  ["M9", 1018.160, 111.570],
  ["M9", 1041.520, 111.570],
  ["M9", 1053.200, 111.570],
  ["M9", 1076.560, 111.570],
  ["M9", 1088.240, 111.570],
  ["M9", 1111.600, 111.570],
  ["M9", 1123.280, 111.570],
  ["M9", 1146.640, 111.570],
  ["M9", 1158.320, 111.570],
  ["M9", 1181.680, 111.570],
  ["M9", 1193.360, 111.570],
  ["M9", 1216.720, 111.570],
  ["M9", 1228.400, 111.570],
  ["M9", 1251.760, 111.570],
  ["M9", 1263.440, 111.570],
  ["M9", 1286.800, 111.570],
  ["M9", 1298.480, 111.570],
  ["M9", 1321.840, 111.570],
  ["M9", 1333.520, 111.570],
  ["M9", 1356.880, 111.570],
  ["M9", 1368.560, 111.570],
  ["M9", 1391.920, 111.570],
  ["M9", 1403.600, 111.570],
  ["M9", 1426.960, 111.570],
  ["M9", 1438.640, 111.570]
]
