# ============================================================================
# eco_trial.tcl : trial change and timing around the ECO route
# ============================================================================

# ECO_TRIAL_STEP is "timing" (extracted timing of ECO_TRIAL_DB, and the
# change to make if ECO_TRIAL_TARGET does not exist yet) or "change" (the
# change of ECO_TRIAL_TARGET made on ECO_TRIAL_DB, written to
# ECO_TRIAL_OUTPUT with its nets in ECO_TRIAL_NETS). The level is the top
# when TOP_RESULTS is set.

set stage_input $::env(ECO_TRIAL_DB)
if {[info exists ::env(TOP_RESULTS)]} {
  set ::clock_tree_built 1
  source flow/top/load.tcl
  set level top
  set_routing_layers -signal M2-M7 -clock M4-M7
  set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
} else {
  source flow/load.tcl
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set level partition
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set fill_masters {}
  foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target_file $::env(ECO_TRIAL_TARGET)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

proc worst_slack {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "eco trial: no $kind path at $corner $args"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# A larger drive of the same cell, or nothing
proc larger_drive {master} {
  if {![regexp {^([A-Z][A-Z0-9]*)x(\d+)(f?)_ASAP7_75t_(L|SL)$} $master -> family size fast flavour]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|HB|TAP|FILLER|DECAP)} $family]} {
    return ""
  }
  for {set larger [expr {$size + 1}]} {$larger <= 16} {incr larger} {
    set name ${family}x${larger}${fast}_ASAP7_75t_$flavour
    if {[llength [get_lib_cells -quiet */$name]]} {
      return $name
    }
  }
  return ""
}

# On the worst setup paths, the first driver with a larger drive whose net
# has loads off the path: those loads go behind a BUFx2 and the driver is
# upsized, the usual repair of a loaded net on a critical path
proc choose_change {} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set points [get_property $path points]
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
      set pin [get_property [lindex $points $index] pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[string match clock* $name] || [string match clk* $name]} continue
      set larger [larger_drive [get_property $cell ref_name]]
      if {$larger eq ""} continue
      set next [get_property [lindex $points [expr {$index + 1}]] pin]
      set net [get_nets -of_objects $pin]
      set others {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name $load] ne [get_full_name $next]} {
          lappend others [get_full_name $load]
        }
      }
      if {[llength $others] == 0} continue
      return [list [get_full_name $pin] [get_full_name $next] $name [get_property $cell ref_name] $larger $others]
    }
  }
  error "eco trial: no driver with a larger drive and loads off the path on the 50 worst setup paths"
}

proc path_slack {kind corner pin} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -through [get_pins $pin] -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# The router's checker on a box, ahead of any extraction, which rewrites the
# wires that it reads
proc count_markers {box} {
  drt::check_drc -output_file $::env(ECO_TRIAL_DRC) -box $box
  set handle [open $::env(ECO_TRIAL_DRC)]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts [format "eco trial %s %s: %d markers in the box %.2f %.2f %.2f %.2f um" $::level $::env(ECO_TRIAL_LABEL) \
          $markers {*}[lmap value $box {expr {$value / double($::dbu)}}]]
}

# The same box on another database, the one before the change
if {$::env(ECO_TRIAL_STEP) eq "markers"} {
  set handle [open $::env(ECO_TRIAL_BOX)]
  count_markers [string trim [read $handle]]
  close $handle
  exit
}

if {$::env(ECO_TRIAL_STEP) eq "timing"} {
  # Markers around the rerouted wires, 5 um beyond them
  if {[info exists ::env(ECO_TRIAL_REROUTED)]} {
    source flow/reroute.tcl
    set handle [open $::env(ECO_TRIAL_REROUTED)]
    set box {}
    foreach line [split [read $handle] \n] {
      set net [$block findNet [lindex [split $line \t] 0]]
      if {$line eq "" || $net eq "NULL"} continue
      foreach shape [reroute_wire_shapes $net] {
        lassign $shape layer x0 y0 x1 y1
        if {$box eq ""} {
          set box [list $x0 $y0 $x1 $y1]
        }
        set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
                   [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
      }
    }
    close $handle
    set margin [expr {round(5.0 * $dbu)}]
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set handle [open [file rootname $::env(ECO_TRIAL_DRC)].box w]
    puts $handle $box
    close $handle
    count_markers $box
  }

  set spef $::env(ECO_TRIAL_SPEF)
  if {$level eq "top"} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  if {$level eq "top"} {
    source scripts/flat_spef.tcl
    flat_spef_write $spef
    foreach corner [dict keys $corners] {
      flat_spef_read $spef -corner $corner
    }
  } else {
    write_spef $spef
    foreach corner [dict keys $corner_tags] {
      read_spef -corner $corner $spef
    }
  }

  if {![file exists $target_file]} {
    set handle [open $target_file w]
    puts $handle [choose_change]
    close $handle
  }
  set handle [open $target_file]
  lassign [read $handle] driver_pin path_pin cell from to loads
  close $handle

  set label $::env(ECO_TRIAL_LABEL)
  puts [format "eco trial %s %s: setup %.1f ps (SS), hold %.1f ps (FF)" $level $label \
          [worst_slack max slow] [worst_slack min fast]]
  puts "eco trial $level $label: path through $path_pin setup [path_slack max slow $path_pin] ps (SS),\
        hold [path_slack min fast $path_pin] ps (FF)"
  puts "eco trial $level $label: cell $cell is [get_property [get_cells $cell] ref_name]"
  report_checks -path_delay max -corner slow -through [get_pins $path_pin] -fields {slew cap fanout} -digits 1 \
    > $::env(ECO_TRIAL_REPORT)
  report_checks -path_delay min -corner fast -through [get_pins $path_pin] -digits 1 >> $::env(ECO_TRIAL_REPORT)
  exit
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

set handle [open $target_file]
lassign [read $handle] driver_pin path_pin cell from to loads
close $handle
puts "eco trial $level change: $cell $from to $to, [llength $loads] loads of [get_full_name [get_nets -of_objects [get_pins $driver_pin]]] behind a BUFx2"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set net [get_full_name [get_nets -of_objects [get_pins $driver_pin]]]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins [get_pins $loads] \
  -buffer_name eco_trial_buffer -net_name eco_trial_net
replace_cell [get_cells $cell] $to

# Only the new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
filler_placement $fill_masters
global_connect

set nets [dict create]
foreach inst $changed {
  puts "eco trial $level change: [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
set handle [open $::env(ECO_TRIAL_NETS) w]
puts $handle [join [dict keys $nets] \n]
close $handle
puts "eco trial $level change: [llength $changed] cells new or resized, [dict size $nets] nets changed"

write_db $::env(ECO_TRIAL_OUTPUT)
