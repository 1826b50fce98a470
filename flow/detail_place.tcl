# ============================================================================
# detail_place.tcl : tm_part repair and detailed placement
# ============================================================================

set stage_input $::env(BUILD)/6_stitch.odb
source flow/load.tcl

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_cell_usage

# New buffers take their supplies from the rules stored with the grid
global_connect

write_db $build/7_place.odb
