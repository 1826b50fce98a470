# ============================================================================
# shift.sdc : lairg_tm scan shift mode clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode is strapped on during shift, so the reset synchronisers pass the
# reset pins straight through and reset is controlled by the tester.
set_case_analysis 1 [get_ports test_mode]

# Scan enable is held high so that every scan flip-flop takes its chain input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source constraints/lairg_tm/ports.sdc
