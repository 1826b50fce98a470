# ============================================================================
# detail_place.tcl : lairg_tm repair and detailed placement
# ============================================================================

set stage_input $::env(TOP_RESULTS)/6_stitch.odb
source flow/top/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers were fixed for global placement. Repair may size them up, so
# legalisation is allowed to shift them along their rows.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# scan_en and test_mode are freed here, so that their nets to the partitions
# and the scan flip-flops get buffer trees.
estimate_parasitics -placement
free_test_inputs
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
read_mode func

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement

# The fences are removed once every cell is legal, because check_placement
# stops with a range error on a design whose regions leave rows uncovered.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# No mirroring pass. On one stitched database of B, two runs of this stage
# mirrored 9,009 and 9,008 cells (u_west_quarter/time_out[2] S against FS,
# HPWL 482,663.8 against 482,663.7 um), so every later stage started from a
# different database.
# Mirroring gained 0.7% of HPWL.
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $results/place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect
write_db $results/7_place.odb
