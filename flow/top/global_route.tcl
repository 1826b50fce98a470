# ============================================================================
# global_route.tcl : lairg_tm global routing and repair on its parasitics
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(TOP_RESULTS)/8_cts.odb
source flow/top/load.tcl
source flow/top/hold_nets.tcl

# Signals on M2 to M7, clocks from M4. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Band above the partitions
# ----------------------------------------------------------------------------

# The partition's abstract blocks M3 up to its north edge, and a via from
# the first M2 track above that edge to M3 stands 13 nm from it, under the
# M3 spacing. B's first route (run of commit a5af184) kept one such marker
# on west_cfg_req_wdata[13] above u_part2 from its 21st iteration to its
# 30th. A strip of M3 blockage 30 nm high along each partition's north edge
# keeps M3 off that track; the partitions' pins are on M5 and M6.
set band [to_dbu 0.03]
set m3 [[ord::get_db_tech] findLayer M3]
foreach part [partitions] {
  set box [$part getBBox]
  odb::dbObstruction_create $block $m3 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

global_route -congestion_iterations 50 -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# Setup keeps 10 ps in hand, as at the partition, for the change between
# the routed estimate and extraction. Slew keeps 20%, since three long
# wires of the quarter-point stages at 10% came out over the limit once
# extracted. The estimate leaves out the coupling of the buses between
# the partitions and the quarter stages: on the run of commit a5af184,
# partition outputs estimated at 188 to 196 ps at their loads read 345 and
# 358 ps once extracted, on wires of 123 and 126 um, and one of 115 um read
# 299 ps. Wires are therefore cut at 100 um.
free_test_inputs
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 100
read_mode func
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set capture_hold_stage groute
puts "groute: [capture_hold_fix 20.0 60.0 1] capture hold buffers"
set port_nets [input_port_nets]
set_dont_touch $port_nets
repair_hold -hold_margin 20 -max_buffer_percent 60
repair_timing -setup -setup_margin 10 -skip_buffer_removal
read_mode shift
repair_hold -hold_margin 20 -max_buffer_percent 60
read_mode func
unset_dont_touch $port_nets
repair_timing -setup -setup_margin 10 -skip_buffer_removal

# Hold is repaired last. With buffer removal allowed, the last setup pass
# took buffers off cap_ready's cone and left the capture registers at
# -5.4 ps of hold in the first run that cut wires at 100 um. No stage after
# routing repairs hold, while setup is closed there by cell swaps.
puts "groute: [capture_hold_fix 20.0 60.0 1] capture hold buffers"
set_dont_touch $port_nets
repair_hold -hold_margin 20 -max_buffer_percent 60
read_mode shift
repair_hold -hold_margin 20 -max_buffer_percent 60
read_mode func
unset_dont_touch $port_nets
detailed_placement
check_placement -verbose

# The repaired netlist is routed again from scratch, because the incremental
# router gave up on congestion that the full router clears
global_route -congestion_iterations 50 -congestion_report_file $results/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set reports $results/groute_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 >> $reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect
write_guides $results/route.guide
write_db $results/9_groute.odb
