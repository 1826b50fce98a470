# ============================================================================
# views.sdc : tm_part functional mode for the top's timing views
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

# No driving cell here: the view would count it into every arc, and the top
# times its own drivers
source constraints/tm_part/derates.sdc

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source constraints/tm_part/lanes.sdc
source constraints/tm_part/north.sdc
