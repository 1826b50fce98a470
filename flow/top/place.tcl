# ============================================================================
# place.tcl : lairg_tm global placement of the band logic
# ============================================================================

set stage_input $::env(TOP_RESULTS)/4_pdn.odb
source flow/top/load.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

set die        [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]

# Band rows are the rows above the partitions
set band_bottom 1e9
set band_top    0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [to_dbu 10.0]} {
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
    set band_top    [expr {max($band_top, [$box yMax])}]
  }
}

# ----------------------------------------------------------------------------
# Fences at the quarter points and the centre
# ----------------------------------------------------------------------------

# The equal-depth pipelines of timebase, trigger and reset have their quarter
# point registers fenced at a quarter and three quarters of the width, and the
# timebase, the trigger matrix and the reset synchronisers at the centre. The
# fences are exclusive and span the band height.
set fence_width 24.0
set fences [list \
  west   [expr {$die_width / 4}]     {u_west_quarter/*} \
  east   [expr {3 * $die_width / 4}] {u_east_quarter/*} \
  centre [expr {$die_width / 2}]     {u_timebase/* u_trig_matrix/* u_core_reset_sync/* u_apb_reset_sync/*}]

foreach {name centre patterns} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [to_dbu [expr {$centre - $fence_width / 2}]] $band_bottom \
    [to_dbu [expr {$centre + $fence_width / 2}]] $band_top
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "fence $name holds no cell"
  }
  puts [format "fence %-6s at x = %7.2f um: %d cells" $name $centre $count]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The band is sparsely used, so a high target density keeps each unit close
# to its pins instead of spreading it along the whole band.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -skip_io

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(TOP_RESULTS)/5_gplace.odb
