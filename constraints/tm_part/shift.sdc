# ============================================================================
# shift.sdc : tm_part scan shift mode
# ============================================================================

set mode shift

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test mode is static high while the chains shift
set_case_analysis 1 [get_ports test_mode]
# Every scan flip-flop takes SI and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]

source constraints/tm_part/drivers.sdc
source constraints/tm_part/derates.sdc

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source constraints/tm_part/lanes.sdc
source constraints/tm_part/north.sdc
