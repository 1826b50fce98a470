# ============================================================================
# floorplan.tcl : lairg_tm outline, partitions, pins and port buffers
# ============================================================================

set stage_input $::env(TOP_RESULTS)/synth.v
source flow/top/load.tcl

set site        asap7sc7p5t
set site_width  0.054
set row_height  0.270

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Partition origins on a 0.432 um grid, common to the M5 tracks (0.048) and
# the sites (0.054), so that every partition pin lands on a top M5 track. The
# channel is the narrowest of at least 2 um that keeps the partition pitch on
# that grid.
set part_master  [[lindex [partitions] 0] getMaster]
set part_width   [expr {[$part_master getWidth] / double($dbu)}]
set part_height  [expr {[$part_master getHeight] / double($dbu)}]
set grid_step    0.432
set part_gap     [expr {ceil((2.0 + $part_width) / $grid_step - 1e-6) * $grid_step - $part_width}]
set edge_margin  0.432
set strip_rows   4
set band_rows    96

# One empty row height at the south and north edges keeps the outer rails
# inside the die, where they can take vias.
set rail_margin  $row_height
set strip_height [expr {$rail_margin + $strip_rows * $row_height}]

# The partitions stand 54 nm above the strip, because the strip's top rail
# lies on the row edge and would otherwise touch their M2 obstruction. The
# band starts on the first row edge above them.
set part_lift    0.054
set part_rows    [expr {int(ceil(($part_lift + $part_height) / $row_height - 1e-6))}]
set band_bottom  [expr {$strip_height + $part_rows * $row_height}]
set band_top     [expr {$band_bottom + $band_rows * $row_height}]
set die_width    [expr {2 * $edge_margin + 8 * $part_width + 7 * $part_gap}]
set die_height   [expr {$band_top + $rail_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $rail_margin $die_width $band_top]
source $platform/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, channel %.3f um, strip %.3f um, band %.3f um" \
  $die_width $die_height $part_gap [expr {$strip_rows * $row_height}] [expr {$band_top - $band_bottom}]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# West to east by instance number, all unmirrored so that lane order runs
# west to east in every partition
set index 0
foreach inst [partitions] {
  set x [expr {$edge_margin + $index * ($part_width + $part_gap)}]
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu [expr {$strip_height + $part_lift}]]
  $inst setPlacementStatus FIRM
  incr index
}

# No top cell sits beside the partitions, so the 2.376 um channels stay empty
foreach row [$block getRows] {
  set bottom [[$row getBBox] yMin]
  if {$bottom >= [to_dbu $strip_height] && $bottom < [to_dbu $band_bottom]} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# No halo, so the strip rows that touch the partitions' south edge survive
tapcell -distance 25 -halo_width_x 0 -halo_width_y 0 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

set port_buffer BUFx2_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports skips inputs under case analysis, clocks, and inputs whose only
# loads are partition pins, which have no timing view yet
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer} continue
  set label [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer \
    -buffer_name input_$label -net_name ${label}_buffered
}

# ----------------------------------------------------------------------------
# Lane pins and their buffers
# ----------------------------------------------------------------------------

# Each lane port sits at exactly the x of the partition pin that it feeds or
# is fed by, and its buffer stands under that pin in one of the strip's four
# rows, taken in turn along the edge.
proc other_iterm {net inst} {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      return $iterm
    }
  }
  return ""
}

set buffer_master [[ord::get_db] findMaster $port_buffer]
set buffer_width  [$buffer_master getWidth]
set strip_lanes   {}
foreach bterm [$block getBTerms] {
  if {![string match lane_* [$bterm getName]]} continue
  set buffer  [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set inner   ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne [$bterm getNet] && [$iterm getNet] ne "NULL"} {
      set inner [other_iterm [$iterm getNet] $buffer]
    }
  }
  set part_pin [lindex [[$inner getMTerm] getMPins] 0]
  set pin_box  [lindex [$part_pin getGeometry] 0]
  set pin_x    [expr {[lindex [[$inner getInst] getLocation] 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
  lappend strip_lanes [list $pin_x [$bterm getName] $buffer]
}
set strip_lanes [lsort -integer -index 0 $strip_lanes]

set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

set site_dbu   [to_dbu $site_width]
set row_dbu    [to_dbu $row_height]
set occupied   [dict create]
foreach inst [$block getInsts] {
  if {![string match TAP* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {row_y left right} {
  if {![dict exists $::occupied $row_y]} {
    return 1
  }
  foreach span [dict get $::occupied $row_y] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

set index 0
foreach lane $strip_lanes {
  lassign $lane pin_x name buffer
  place_pin -pin_name $name -layer M5 \
    -location [list [expr {$pin_x / double($dbu)}] 0.120] -pin_size {0.024 0.240}

  # Nearest free sites to the pin in the lane's row
  set row_y   [expr {[to_dbu $rail_margin] + ($index % $strip_rows) * $row_dbu}]
  set desired [expr {round(($pin_x - $buffer_width / 2.0) / $site_dbu) * $site_dbu}]
  for {set step 0} {$step < 40} {incr step} {
    set left [expr {$desired + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_dbu}]
    if {[free_at $row_y $left [expr {$left + $buffer_width}]]} break
  }
  dict lappend occupied $row_y [list $left [expr {$left + $buffer_width}]]
  $buffer setOrient [dict get $row_orients $row_y]
  $buffer setLocation $left $row_y
  $buffer setPlacementStatus FIRM
  incr index
}
puts "lane pins and buffers: $index"

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------

# APB to the west of the centre, clocks and resets at the centre, then the
# capture port and the test pins to the east, on every third M5 track
proc bits {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit [expr {[regexp {\[(\d+)\]$} $name -> number] ? $number : 0}]
      lappend found [list $bit $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set north {}
foreach pattern {apb_paddr* apb_pwdata* apb_pstrb* apb_psel apb_penable apb_pwrite
                 apb_prdata* apb_pready apb_pslverr apb_presetn apb_pclk
                 core_clk core_rst_n
                 cap_ready cap_valid cap_data* test_mode scan_en scan_in* scan_out*} {
  lappend north {*}[bits $pattern]
}

# Each north port's buffer stands under its pin in one of the band's four
# top rows, fixed before global placement, which would otherwise pull it
# toward its loads and leave a long unbuffered wire at the port.
set north_pitch 0.144
set north_start [expr {round(($die_width / 2 - ([llength $north] - 1) * $north_pitch / 2) / 0.048) * 0.048 + 0.012}]
set index 0
foreach name $north {
  set pin_x [expr {$north_start + $index * $north_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $pin_x [expr {$die_height - 0.120}]] -pin_size {0.024 0.240}

  set buffer  [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
  set row_y   [expr {[to_dbu $band_top] - ($index % $strip_rows + 1) * $row_dbu}]
  set desired [expr {round(([to_dbu $pin_x] - $buffer_width / 2.0) / $site_dbu) * $site_dbu}]
  for {set step 0} {$step < 40} {incr step} {
    set left [expr {$desired + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_dbu}]
    if {[free_at $row_y $left [expr {$left + $buffer_width}]]} break
  }
  dict lappend occupied $row_y [list $left [expr {$left + $buffer_width}]]
  $buffer setOrient [dict get $row_orients $row_y]
  $buffer setLocation $left $row_y
  $buffer setPlacementStatus FIRM
  incr index
}
puts [format "north pins: %d from x = %.3f um" $index $north_start]

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Every lane port on an M5 track, exactly under its partition pin
set track_dbu  [to_dbu 0.048]
set offset_dbu [to_dbu 0.012]
foreach lane $strip_lanes {
  lassign $lane pin_x name
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$port_x != $pin_x || ($port_x - $offset_dbu) % $track_dbu != 0} {
    error "lane port $name at x = [expr {$port_x / double($dbu)}] um, partition pin at [expr {$pin_x / double($dbu)}] um"
  }
}
puts "lane ports: [llength $strip_lanes] on M5 tracks under their partition pins"

report_design_area
write_db $::env(TOP_RESULTS)/2_floorplan.odb
