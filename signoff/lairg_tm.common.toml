# ============================================================================
# lairg_tm.common.toml : modes, macros, crossings and ports of the top
# ============================================================================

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
