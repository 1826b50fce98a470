# ============================================================================
# flat_func_tight.sdc : mode func with core_clk tightened to 850 ps
# ============================================================================

source constraints/lairg_tm/func.sdc

create_clock -name core_clk -period 850 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
