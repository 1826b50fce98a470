# ============================================================================
# lanes.sdc : tm_part lane ports at the south edge
# ============================================================================

set lane_inputs  [get_ports {lane_rx_data[*] lane_rx_be[*] lane_rx_valid[*]}]
set lane_outputs [get_ports {lane_tx_data[*] lane_tx_be[*] lane_tx_valid[*]}]

set_load 2.0 $lane_outputs

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set lane_input_max  360
    set lane_output_max 405
} else {
    set lane_input_max  4000
    set lane_output_max 4000
}

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max $lane_input_max  $lane_inputs
set_input_delay  {*}$outside -min 0                $lane_inputs
set_output_delay {*}$outside -max $lane_output_max $lane_outputs
set_output_delay {*}$outside -min 0                $lane_outputs
