# ============================================================================
# ports.sdc : lairg_tm port budgets, derates and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 2.0 [get_ports {lane_tx_data* lane_tx_be* lane_tx_valid*}]
set_load 4.0 [get_ports {cap_valid cap_data*}]
set_load 4.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 4.0 [get_ports {scan_out*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------------
# core_clk : lanes, south edge
# ----------------------------------------------------------------------------

set lane_inputs  [get_ports {lane_rx_data* lane_rx_be* lane_rx_valid*}]
set lane_outputs [get_ports {lane_tx_data* lane_tx_be* lane_tx_valid*}]

set_input_delay  {*}$core_outside -max 330 $lane_inputs
set_input_delay  {*}$core_outside -min 0   $lane_inputs
set_output_delay {*}$core_outside -max 375 $lane_outputs
set_output_delay {*}$core_outside -min 0   $lane_outputs

# ----------------------------------------------------------------------------
# core_clk : capture port, north edge
# ----------------------------------------------------------------------------

set capture_inputs  [get_ports cap_ready]
set capture_outputs [get_ports {cap_valid cap_data*}]

set_input_delay  {*}$core_outside -max 470 $capture_inputs
set_input_delay  {*}$core_outside -min 0   $capture_inputs
set_output_delay {*}$core_outside -max 470 $capture_outputs
set_output_delay {*}$core_outside -min 0   $capture_outputs

# ----------------------------------------------------------------------------
# core_clk : scan ports, north edge
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_input_delay  {*}$core_outside -max 470 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 470 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# apb_clk : APB port, north edge
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asserted without a clock and released through their own
# synchronisers, so the path from each pin is bounded to one core period and
# carries no hold check.
set reset_inputs [get_ports {core_rst_n apb_presetn}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------------

# The bridge hands requests and acknowledges over through two-flop
# synchronisers and holds its data stable while they are raised, so each
# direction is bounded to one core period with clock latency ignored and has
# no hold check. The bound keeps the held data ahead of the synchronised flag.
set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delay is derated by 10% wherever it
# is seen. That is inside the partitions in flat timing, and nowhere at the top
# alone, where the partitions are read from their own views.
set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}
