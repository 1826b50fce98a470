# ============================================================================
# detail_route.tcl : tm_part detailed routing
# ============================================================================

set stage_input $::env(BUILD)/9_groute.odb
source flow/load.tcl

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"

write_db $build/10_route.odb
