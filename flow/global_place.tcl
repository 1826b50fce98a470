# ============================================================================
# global_place.tcl : tm_part port buffers and global placement
# ============================================================================

set stage_input $::env(BUILD)/4_pdn.odb
source flow/load.tcl

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over inputs under case analysis
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_input_buffer
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set density 0.60
global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_worst_slack -max
report_tns

# New buffers take their supplies from the rules stored with the grid
global_connect

write_db $build/5_gplace.odb
