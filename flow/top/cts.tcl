# ============================================================================
# cts.tcl : lairg_tm clock trees, then timing repair on them
# ============================================================================

set stage_input $::env(TOP_RESULTS)/7_place.odb
source flow/top/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The partition clock pins are taken off the net while the trees are built.
# Left on, the tree builder gives them a macro tree of their own whose
# latency spread 370 ps between the partitions, and then delays the whole
# register tree by 350 ps to balance it.
set part_clocks {}
foreach part [partitions] {
  set iterm [$part findITerm core_clk]
  lappend part_clocks $iterm
  $iterm disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# A partition's registers lie the view's mean internal latency behind its
# clock pin, so the pins are fed by a spine of their own from the clock root
# and each is delayed to arrive that much ahead of the median top register.
proc view_latency {} {
  set handle [open $::env(TOP_PART_VIEWS)/tm_part_SS.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\)} $kind] $text -> value
    lappend values $value
  }
  puts "partition view clock tree paths: $values ps"
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set arrivals {}
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set median   [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set internal [view_latency]
puts [format "top registers: median clock arrival %.0f ps, partition internal %.0f ps" $median $internal]

proc clock_buffer {name master location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Spine along the band's bottom edge, from the clock root down to the centre
# and out both ways, with a repeater every 30 um. Each partition pin joins
# the spine segment that passes over it. Repeaters 90 um apart made the
# spine wire-bound, so that it sped up less than the register tree at the
# fast corner and the partitions were clocked 140 ps late there.
set root_buffer [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set root_net    [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] root_x root_y
set spine_y     [expr {[[[[lindex $part_clocks 0] getInst] getBBox] yMax] + [to_dbu 1.0]}]
set spacing     [to_dbu 30.0]

set centre [clock_buffer clock_spine_centre BUFx12_ASAP7_75t_L [list $root_x $spine_y]]
[$centre findITerm A] connect $root_net
set centre_net [odb::dbNet_create $block clock_spine_centre]
[$centre findITerm Y] connect $centre_net

set die_width [[$block getDieArea] dx]
foreach side {west east} direction {-1 1} {
  set net $centre_net
  set x   $root_x
  set segments [list [list $x $net]]
  for {set index 0} {1} {incr index} {
    set x [expr {$x + $direction * $spacing}]
    if {$x < 0 || $x > $die_width} break
    set repeater [clock_buffer clock_spine_${side}_$index BUFx12_ASAP7_75t_L [list $x $spine_y]]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block clock_spine_${side}_$index]
    [$repeater findITerm Y] connect $net
    lappend segments [list $x $net]
  }
  dict set spines $side $segments
}

# Each pin takes the segment driven from the nearest repeater on its way out
foreach iterm $part_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set side [expr {$pin_x < $root_x ? "west" : "east"}]
  set chosen ""
  foreach segment [dict get $spines $side] {
    lassign $segment x net
    if {abs($x - $root_x) <= abs($pin_x - $root_x)} {
      set chosen $net
    }
  }
  $iterm connect $chosen
}
estimate_parasitics -placement

# Delay chains of BUFx4 stages, placed beside the pin they feed
proc delay_chain {name net stages location} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [clock_buffer ${name}_$stage BUFx4_ASAP7_75t_L $location]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_$stage]
    [$delay findITerm Y] connect $net
  }
  return $net
}

# The far partitions cannot be reached sooner than the spine allows, so every
# pin is delayed to the latest one.
set stage_delay 28.0
set latest 0.0
foreach iterm $part_clocks {
  set latest [expr {max($latest, [get_property [get_pins [[$iterm getInst] getName]/core_clk] arrival_max_rise])}]
}
foreach iterm $part_clocks {
  set name    [[$iterm getInst] getName]
  set arrival [get_property [get_pins $name/core_clk] arrival_max_rise]
  set stages  [expr {int(round(($latest - $arrival) / $stage_delay))}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [delay_chain clock_delay_$name $net $stages [list [expr {$pin_x - [to_dbu 2.0]}] [expr {$pin_y + [to_dbu 1.0]}]]]
  puts [format "%s clock pin: %.0f ps on the spine, %d delay stages" $name $arrival $stages]
}
estimate_parasitics -placement

# The register tree then starts late enough that its median register sits
# the partitions' internal latency behind their mean pin arrival.
set pins 0.0
foreach iterm $part_clocks {
  set pins [expr {$pins + [get_property [get_pins [[$iterm getInst] getName]/core_clk] arrival_max_rise] / 8.0}]
}
set stages [expr {max(0, int(round(($pins + $internal - $median) / $stage_delay)))}]
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $centre} continue
  set tree_root $iterm
}
lassign [$tree_root getAvgXY] found root_pin_x root_pin_y
$tree_root disconnect
$tree_root connect [delay_chain clock_delay_registers $root_net $stages [list $root_pin_x $root_pin_y]]
puts [format "partition pins at %.0f ps on average, %d delay stages ahead of the register tree" $pins $stages]

global_connect
detailed_placement
estimate_parasitics -placement

# Legalisation moves the stacked delay cells, so each pin is tuned once more
# toward the partitions' mean arrival by adding or removing stages.
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/core_clk] arrival_max_rise]
}
set mean 0.0
foreach iterm $part_clocks {
  set mean [expr {$mean + [pin_arrival $iterm] / 8.0}]
}
foreach iterm $part_clocks {
  set name   [[$iterm getInst] getName]
  set change [expr {int(round(($mean - [pin_arrival $iterm]) / $stage_delay))}]
  set net    [$iterm getNet]
  if {$change > 0} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    $iterm disconnect
    $iterm connect [delay_chain clock_trim_$name $net $change [list $pin_x [expr {$pin_y + [to_dbu 1.0]}]]]
  }
  for {set stage 0} {$stage < -$change} {incr stage} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_*delay* [[$driver getInst] getName]]} break
    set delay  [$driver getInst]
    set input  [[$delay findITerm A] getNet]
    set output [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    $iterm connect $input
  }
  puts [format "%s clock pin trimmed by %d stages" $name $change]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach part [partitions] {
  puts [format "%s clock pin at %.0f ps" [$part getName] [get_property [get_pins [$part getName]/core_clk] arrival_max_rise]]
}

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

report_clock_latency -clock core_clk -include_internal_latency
report_clock_latency -clock apb_clk
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# The hold margin covers the error of the partition views at the boundary,
# where the partitions' north ports carry only a 30 ps hold budget.
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 60

# Shift paths, lockup latches included, get their own hold repair
read_mode shift
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
read_mode func
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $results/cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 >> $reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect
write_db $results/8_cts.odb
