# ============================================================================
# cts.tcl : lairg_tm clock trees, then timing repair on them
# ============================================================================

set stage_input $::env(TOP_RESULTS)/7_place.odb
source flow/top/load.tcl
source flow/top/hold_nets.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Sinks by partition
# ----------------------------------------------------------------------------

# The clock runs down a balanced tree from the partitions' middle to each
# partition clock pin, and the top registers above each partition hang on
# that partition's leaf through a delay chain. A register and the partition
# below it then share the whole trunk, and every leaf has the same cells and
# wire, so the trunk needs no balancing and drifts alike between corners.
proc port_buffer_output {port} {
  set buffer [lindex [[[$::block findBTerm $port] getNet] getITerms] 0]
  return [[[$buffer getInst] findITerm Y] getNet]
}

proc clock_buffer {name master location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc inst_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set core_root [port_buffer_output core_clk]
set apb_root  [port_buffer_output apb_pclk]

# Partition clock pins off the net, west to east
set part_clocks {}
set pin_xs {}
foreach part [partitions] {
  set iterm [$part findITerm core_clk]
  lassign [$iterm getAvgXY] found x y
  lappend part_clocks $iterm
  lappend pin_xs $x
  set pin_y $y
  $iterm disconnect
}
set leaf_count [llength $part_clocks]
if {$leaf_count != 8} {
  error "cts: [llength $part_clocks] partitions, the tree is built for 8"
}

# Each top register goes with the partition whose clock pin is nearest in x
proc nearest_leaf {x} {
  set best 0
  for {set index 1} {$index < $::leaf_count} {incr index} {
    if {abs($x - [lindex $::pin_xs $index]) < abs($x - [lindex $::pin_xs $best])} {
      set best $index
    }
  }
  return $best
}

set lockups [dict create]
set sinks   [dict create]
foreach iterm [$core_root getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  if {[regexp {^scan_lockup_([0-9]+)_[0-9]+$} [$inst getName] -> index]} {
    dict lappend lockups $index $iterm
    continue
  }
  dict lappend sinks [nearest_leaf [inst_x $inst]] $iterm
}
foreach iterm [concat {*}[dict values $lockups]] {
  $iterm disconnect
}

# A driver for each group at the centroid of its sinks, on the root for now
set group_nets {}
set group_driver [dict create]
for {set index 0} {$index < $leaf_count} {incr index} {
  if {![dict exists $sinks $index]} continue
  set members [dict get $sinks $index]
  set driver [clock_buffer clock_group_$index BUFx12_ASAP7_75t_L [centroid $members]]
  set net [clock_net clock_group_$index]
  [$driver findITerm A] connect $core_root
  [$driver findITerm Y] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  dict set group_driver $index $driver
  puts [format "cts: group %d, %d sinks" $index [llength $members]]
  lappend group_nets clock_group_$index
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Small clusters keep the leaf wires short. Larger ones left two capture
# registers at 76 ps of clock slew at TT, over the kit's 60 ps.
clock_tree_synthesis -clk_nets [concat $group_nets [$apb_root getName]] \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30
set_propagated_clock [all_clocks]

# The clustering can leave a leaf whose sinks spread well past its diameter:
# on the run of commit a5af184, clkbuf_leaf_48_clock_group_3 stood at the
# centroid of eleven sinks spread over 100 um, and the two farthest
# (cfg_req_valid[1:0], 60 to 70 um away) saw 61 ps of clock slew at TT
# against 60 ps. The flow times only SS and FF, where the kit's clock limit
# is not set, so no repair sees it. Sinks farther than the radius from their
# leaf buffer get sibling buffers of the same cell, fed from the same parent
# net, so that their latency stays that of the leaf. The far sinks are cut
# west to east into clusters no wider than the radius, with a sibling at the
# centroid of each. A single sibling at the centroid of all of them left
# u_readout.current[0] 66 um from it, at 47.19 ps in A and 58.65 ps in B
# (release build of commit 146a4ce).
proc split_far_leaves {radius} {
  set limit [to_dbu $radius]
  set count 0
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set total 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr total
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far [list $x $y $iterm]
      }
    }
    if {![llength $far] || [llength $far] == $total} continue

    set clusters {}
    set cluster {}
    foreach entry [lsort -integer -index 0 $far] {
      lassign $entry x y iterm
      if {[llength $cluster] && abs($x - $first_x) + abs($y - $first_y) > $limit} {
        lappend clusters $cluster
        set cluster {}
      }
      if {![llength $cluster]} {
        set first_x $x
        set first_y $y
      }
      lappend cluster $iterm
    }
    lappend clusters $cluster

    set leaf [$driver getInst]
    set index 0
    foreach cluster $clusters {
      set suffix [expr {$index ? "_far$index" : "_far"}]
      set sibling [clock_buffer [$leaf getName]$suffix [[$leaf getMaster] getName] [centroid $cluster]]
      [$sibling findITerm A] connect [[$leaf findITerm A] getNet]
      set out [clock_net [$net getName]$suffix]
      [$sibling findITerm Y] connect $out
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $out
      }
      incr index
    }
    puts [format "cts: leaf %s, %d of %d sinks past %.0f um to %d siblings" \
      [$net getName] [llength $far] $total $radius [llength $clusters]]
    incr count
  }
  return $count
}
puts "cts: [split_far_leaves 35.0] leaves split"
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk to the partition clock pins
# ----------------------------------------------------------------------------

# An H-tree over the eight pins: the root at their middle, a branch point at
# the middle of each half and each quarter, and a leaf buffer right above
# each pin. Every edge of a level is equally long and is cut into equal
# segments of at most 90 um, so every pin sees the same sequence of cells
# and wire lengths. The trunk runs one row above the partitions' north edge.
set trunk_buffer BUFx12_ASAP7_75t_L
set segment_max  [to_dbu 90.0]
set trunk_y      [expr {$pin_y + [to_dbu 1.0]}]
set stage_count  0

proc trunk_stage {name net x} {
  set buffer [clock_buffer $name $::trunk_buffer [list [expr {round($x)}] $::trunk_y]]
  [$buffer findITerm A] connect $net
  set out [clock_net $name]
  [$buffer findITerm Y] connect $out
  incr ::stage_count
  return $out
}

# Builds the subtree over pins first to last, driven from net at x, and
# returns the leaf nets in pin order
proc subtree {net x first last name} {
  if {$first == $last} {
    return [list [trunk_stage clock_leaf_$first $net [lindex $::pin_xs $first]]]
  }
  set middle [expr {($first + $last + 1) / 2}]
  set leaves {}
  foreach range [list [list $first [expr {$middle - 1}]] [list $middle $last]] side {w e} {
    lassign $range low high
    set target [expr {([lindex $::pin_xs $low] + [lindex $::pin_xs $high]) / 2.0}]
    set length [expr {abs($target - $x)}]
    set segments [expr {max(1, int(ceil($length / double($::segment_max) - 1e-9)))}]
    set branch $net
    for {set step 1} {$step < $segments} {incr step} {
      set branch [trunk_stage ${name}${side}_$step $branch [expr {$x + ($target - $x) * $step / $segments}]]
    }
    if {$low == $high} {
      lappend leaves {*}[subtree $branch $target $low $high ${name}${side}]
    } else {
      set node [trunk_stage ${name}${side} $branch $target]
      lappend leaves {*}[subtree $node $target $low $high ${name}${side}]
    }
  }
  return $leaves
}

# The clock port's buffer drives the trunk's root, 40 um away
set port_buffer [[$core_root getFirstOutput] getInst]
$port_buffer swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set centre_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2.0}]
set trunk_root [trunk_stage clock_trunk $core_root $centre_x]
set leaf_nets [subtree $trunk_root $centre_x 0 [expr {$leaf_count - 1}] clock_trunk_]
puts "cts: trunk of $stage_count buffers to $leaf_count leaves"

# Trunk nets take double spacing. Double width is not in the width tables
# of M4 to M7, and the router left rect-only markers where such wires met
# their vias.
create_ndr -name clock_trunk -spacing {*2}
foreach net [$block getNets] {
  if {[string match clock_trunk* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

foreach iterm $part_clocks net $leaf_nets {
  $iterm connect $net
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register groups against the partitions
# ----------------------------------------------------------------------------

# A partition's registers lie the view's mean internal latency behind its
# clock pin.
proc view_latency {} {
  set handle [open $::env(TOP_PART_VIEWS)/tm_part_SS.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    if {![regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\)} $kind] $text -> value]} {
      error "cts: no $kind clock tree path in the partition view"
    }
    lappend values $value
  }
  puts "partition view clock tree paths: $values ps"
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set internal [view_latency]

# Chains of BUFx4 stages, placed beside the input they feed
set stage_delay 28.0
set chain_count 0
proc delay_chain {name net stages location} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [clock_buffer ${name}_[incr ::chain_count] BUFx4_ASAP7_75t_L $location]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $::block [$delay getName]]
    [$delay findITerm Y] connect $net
  }
  return $net
}

# Adds stages ahead of an input, or takes off stages of its chain. Every
# sink of a removed stage moves to its input.
proc retime {iterm name change} {
  if {$change > 0} {
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [delay_chain $name $net $change [list $x [expr {$y + [to_dbu 1.0]}]]]
  }
  for {set stage 0} {$stage < -$change} {incr stage} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} break
    set delay  [$driver getInst]
    set input  [[$delay findITerm A] getNet]
    set output [$iterm getNet]
    set loads  {}
    foreach load [$output getITerms] {
      if {[$load getInst] ne $delay} {
        lappend loads $load
      }
    }
    foreach load $loads {
      $load disconnect
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    foreach load $loads {
      $load connect $input
    }
  }
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Arrivals at a group's register clock pins, found through the timer's
# register list since the registers' names need escaping in a pattern
proc group_arrivals {group} {
  set members [dict create]
  foreach iterm [dict get $::sinks $group] {
    dict set members $iterm 1
  }
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[dict exists $members [sta::sta_to_db_pin $pin]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] != [dict size $members]} {
    error "cts: [llength $arrivals] arrivals for [dict size $members] sinks of group $group"
  }
  return [lsort -real $arrivals]
}

proc group_arrival {group} {
  set arrivals [group_arrivals $group]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc group_spread {group} {
  set arrivals [group_arrivals $group]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc mean_pin {} {
  set sum 0.0
  foreach iterm $::part_clocks {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / [llength $::part_clocks]}]
}

# Each group's root moves from the core clock to its leaf, and its chain is
# then set so that its registers sit the partitions' internal latency behind
# their mean pin arrival
dict for {group driver} $group_driver {
  set input [$driver findITerm A]
  $input disconnect
  $input connect [lindex $leaf_nets $group]
}

# repair_clock_nets buffered the core clock's wire while all eight group
# drivers hung on it. With the drivers on their leaves, the branches of that
# chain toward them drive nothing, and they are taken out. Left in, two
# BUFx12 ended each top without a load (wire6994 and wire6998 in A, wire1
# and wire5 in B, release build of commit 146a4ce).
proc remove_dead_buffers {} {
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$::block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }
      if {$loads == 0} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}
puts "cts: [remove_dead_buffers] buffers without a load removed"
estimate_parasitics -placement

proc tune_groups {} {
  set target [expr {[mean_pin] + $::internal}]
  dict for {group driver} $::group_driver {
    set arrival [group_arrival $group]
    set change [expr {int(round(($target - $arrival) / $::stage_delay))}]
    retime [$driver findITerm A] clock_delay_group_$group $change
    puts [format "group %d: %.0f ps against a target of %.0f ps, %+d stages" $group $arrival $target $change]
  }
  estimate_parasitics -placement
}
tune_groups

# The chain's first stage is then sized to take up what is left of a stage.
# Sizing the group's driver as well gained 0.1 ps in a trial on one group.
proc fine_tune {} {
  set target [expr {[mean_pin] + $::internal}]
  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
             BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  dict for {group driver} $::group_driver {
    set stage [$driver findITerm A]
    while {1} {
      set source [[$stage getNet] getFirstOutput]
      if {$source eq "NULL" || ![string match clock_delay_* [[$source getInst] getName]]} break
      set first [$source getInst]
      set stage [$first findITerm A]
    }
    if {![info exists first]} continue
    set best {}
    foreach size $sizes {
      $first swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set error [expr {abs([group_arrival $group] - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $size $error]
      }
    }
    $first swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "group %d: first delay stage %s, %.1f ps from the target" $group {*}$best]
    unset first
  }
  estimate_parasitics -placement
}

# Lockup latches on a short net from their source partition's leaf. A latch
# open while its clock is low passes the partition's last scan bit half a
# cycle after the pin's edge, well after the partition's registers and
# before the next segment's registers capture.
dict for {index members} $lockups {
  lassign [centroid $members] x y
  set driver [clock_buffer clock_lockup_$index BUFx4_ASAP7_75t_L [list $x [expr {$y + [to_dbu 1.0]}]]]
  [$driver findITerm A] connect [lindex $leaf_nets $index]
  set net [clock_net clock_lockup_$index]
  [$driver findITerm Y] connect $net
  foreach iterm $members {
    $iterm connect $net
  }
}

global_connect
detailed_placement
estimate_parasitics -placement

# Legalisation moves the stacked delay cells, so each group is trimmed
# toward the target once more
tune_groups
fine_tune
global_connect
detailed_placement
estimate_parasitics -placement

foreach iterm $part_clocks {
  puts [format "%s clock pin at %.0f ps" [[$iterm getInst] getName] [pin_arrival $iterm]]
}
dict for {group driver} $group_driver {
  lassign [group_spread $group] low high
  puts [format "group %d: %.0f ps mean, %.0f to %.0f ps" $group [group_arrival $group] $low $high]
}
puts [format "target %.0f ps" [expr {[mean_pin] + $internal}]]

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------

# The registers behind cap_ready take their clock one BUFx2 late. The
# capture port's setup then gains that delay, its hold has about 60 ps to
# spare, and the registers stay within the port skew bound of the mean.
proc capture_registers {} {
  set found [dict create]
  set seen  [dict create]
  set nets  [list [[$::block findBTerm cap_ready] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

set by_net [dict create]
foreach inst [capture_registers] {
  set clock [$inst findITerm CLK]
  dict lappend by_net [[$clock getNet] getName] [get_pins [$inst getName]/CLK]
}
set index 0
dict for {net pins} $by_net {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pins \
    -buffer_name clock_capture_$index -net_name clock_capture_$index
  incr index
}
puts "cts: [tcl::mathop::+ {*}[lmap pins [dict values $by_net] {llength $pins}]] capture registers on $index delayed leaves"
detailed_placement
estimate_parasitics -placement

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
# where the partitions' north ports carry only a 30 ps hold budget, and the
# few picoseconds by which flat timing reads hold inside a partition worse
# than its view.
repair_timing -setup -setup_margin 0.0

# Hold repair may use the kit's delay cells. Most hold paths end at the
# partitions' lane inputs, which lie behind the 5% derates on both the trunk
# and the port reference's tree, and a delay cell covers several buffers.
# Hold repair must leave setup met: the capture port's paths have a window
# of about 110 to 340 ps between the two, and a delay cell at cap_ready
# pushed all its branches out of it.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set capture_hold_stage cts
puts "cts: [capture_hold_fix 20.0 60.0 0] capture hold buffers"
set port_nets [input_port_nets]
set_dont_touch $port_nets
repair_hold -hold_margin 20 -max_buffer_percent 60
repair_timing -setup -setup_margin 0.0

# Shift paths, lockup latches included, get their own hold repair
read_mode shift
estimate_parasitics -placement
repair_hold -hold_margin 20 -max_buffer_percent 60
read_mode func
unset_dont_touch $port_nets
repair_timing -setup -setup_margin 0.0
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

if {[set dead [remove_dead_buffers]]} {
  error "cts: repair left $dead buffers without a load"
}
global_connect
write_db $results/8_cts.odb
