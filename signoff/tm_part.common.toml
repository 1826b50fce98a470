# ============================================================================
# tm_part.common.toml : modes, port budgets, scan and macros of the partition
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tm_part/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tm_part/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived in the physical design document, section 7
# ----------------------------------------------------------------------------

[[timing.port]]                # lane ingress: the top's 330 ps plus its port buffer and wire
name      = "lane_rx_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]                # lane egress: the top's 375 ps plus its port buffer and wire
name      = "lane_tx_*"
modes     = ["func"]
output_ns = [0.0, 0.405]
load_ff   = 2.0

[[timing.port]]                # clock from the top's tree
name      = "core_clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]                # north inputs from the top band registers
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.030, 0.300]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "tb_time*"
modes     = ["func"]
input_ns  = [0.030, 0.300]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "*_req_*"
modes     = ["func"]
input_ns  = [0.030, 0.300]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "trig_*"
modes     = ["func"]
input_ns  = [0.030, 0.300]
output_ns = [-0.030, 0.300]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]                # north outputs to the top band registers
name      = "*_rsp_*"
modes     = ["func"]
output_ns = [-0.030, 0.300]
load_ff   = 4.0

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.030, 0.300]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.030, 0.300]
output_ns = [-0.030, 0.300]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]                # mode shift: 4 ns each way on every port
name      = "lane_rx_*"
modes     = ["shift"]
input_ns  = [0.0, 4.000]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "lane_tx_*"
modes     = ["shift"]
output_ns = [0.0, 4.000]
load_ff   = 2.0

[[timing.port]]
name      = "core_clk"
modes     = ["shift"]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.030, 4.000]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "tb_time*"
modes     = ["shift"]
input_ns  = [0.030, 4.000]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "*_req_*"
modes     = ["shift"]
input_ns  = [0.030, 4.000]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "trig_*"
modes     = ["shift"]
input_ns  = [0.030, 4.000]
output_ns = [-0.030, 4.000]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "*_rsp_*"
modes     = ["shift"]
output_ns = [-0.030, 4.000]
load_ff   = 4.0

[[timing.port]]
name      = "test_mode"
modes     = ["shift"]
input_ns  = [0.030, 4.000]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.030, 4.000]
output_ns = [-0.030, 4.000]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "core_clk"
modes     = ["shift"]
driver    = "BUFx2_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
