# ============================================================================
# func.sdc : tm_part functional mode
# ============================================================================

set mode func

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan controls are static low in functional mode
set_case_analysis 0 [get_ports test_mode]
# Clock gates and scan flip-flops run in their functional state
set_case_analysis 0 [get_ports scan_en]

source constraints/tm_part/drivers.sdc
source constraints/tm_part/derates.sdc

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source constraints/tm_part/lanes.sdc
source constraints/tm_part/north.sdc
