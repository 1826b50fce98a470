# ============================================================================
# route_fix.tcl : lairg_tm reroute of the nets at router markers
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(TOP_RESULTS)/10_route.odb
source flow/top/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------

# Every signal net at a router marker is routed again. So are the trunk
# nets if their rule gives them more than the default width: double width
# is not in the width tables of M4 to M7, and M4.W.3 bars an even multiple of
# the minimum width. They are routed again at double spacing alone.
set markers 0
set nets [dict create]
set handle [open $results/route_drc.rpt]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        dict set nets $name 1
      }
    }
  }
}
close $handle
puts "route_fix: $markers markers on [dict size $nets] signal nets"

# The router's report escapes the brackets of a bus net (west_cfg_req_wdata\[13\]),
# as the database names it; a name is looked up as written and then with its
# escapes removed or added. B's first route left its one marker on such a net.
proc find_net {name} {
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return "NULL"
}

proc wide_rule {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 0
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      return 1
    }
  }
  return 0
}

create_ndr -name clock_trunk_spacing -spacing {*2}
foreach net [$block getNets] {
  if {[string match clock_trunk* [$net getName]] && [wide_rule $net]} {
    assign_ndr -ndr clock_trunk_spacing -net [$net getName]
    dict set nets [$net getName] 1
  }
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# A net named as an instance keeps its extracted parasitics from the timer.
# The swap session of the run of commit a5af184 read a path from
# u_east_quarter into u_part7 (cfg_req_addr[5]) at +43.5 ps, where sign-off
# and a session on the final database, whose nets are renamed, read -2.9 ps.
# The nets are therefore renamed here, before the first extraction.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "route_fix: $renamed nets renamed apart from their drivers"

# ----------------------------------------------------------------------------
# Slew on the routed wires
# ----------------------------------------------------------------------------

# The slew repair after global routing works on estimated wires. Once routed
# and extracted, two wires from partition outputs to the east quarter's OR
# stages reached 358 and 345 ps at SS against the 320 ps limit, and a fork to
# a partition input 342 ps, where the partition's view is measured at 120 ps
# (run of commit a5af184). Every input pin over the threshold below at SS
# gets a buffer near the driver, one a net for all its pins over it, which is
# legalised; the nets of
# the buffer and of any cell that legalisation moved are routed again.
set slew_threshold 300.0
set slew_buffer    BUFx12f_ASAP7_75t_L

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route_fix.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/route_fix.spef
}

set slow_pins {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew ne "INF" && $slew > $slew_threshold} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [string match clock* [get_full_name $net]] || [string match clk* [get_full_name $net]]} continue
    lappend slow_pins [list [get_full_name $pin] $slew]
  }
}
puts "route_fix: [llength $slow_pins] input pins over $slew_threshold ps at SS"

proc pin_xy {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    error "route_fix: no pin $name"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

proc unroute_all {names} {
  set count 0
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "route_fix: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set slew_nets [dict create]
if {[llength $slow_pins]} {
  global_route -start_incremental
  set by_net [dict create]
  foreach entry $slow_pins {
    lassign $entry name slew
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $name]]] $entry
  }
  set index 0
  dict for {net_name entries} $by_net {
    set net [get_nets $net_name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "route_fix: net $net_name has [llength $drivers] drivers"
    }
    lassign [pin_xy [get_full_name $drivers]] dx dy
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach entry $entries {
      lassign [pin_xy [lindex $entry 0]] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
      lappend pins [get_pins [lindex $entry 0]]
    }
    set lx [expr {$sx / [llength $entries]}]
    set ly [expr {$sy / [llength $entries]}]
    set x [expr {($dx + 0.1 * ($lx - $dx)) / double($dbu)}]
    set y [expr {($dy + 0.1 * ($ly - $dy)) / double($dbu)}]
    insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location [list $x $y] -buffer_name eco_slew_$index
    set added {}
    foreach inst [$block getInsts] {
      if {![dict exists $places [$inst getName]]} {
        lappend added $inst
        dict set places [$inst getName] [$inst getLocation]
      }
    }
    if {[llength $added] != 1} {
      error "route_fix: insert_buffer on $net_name added [llength $added] instances"
    }
    set buffer [lindex $added 0]
    foreach iterm [$buffer getITerms] {
      set buffer_net [$iterm getNet]
      if {$buffer_net ne "NULL" && [$buffer_net getSigType] ni {POWER GROUND}} {
        dict set slew_nets [$buffer_net getName] 1
      }
    }
    puts [format "route_fix: net %s, %d loads over the threshold (worst %.1f ps), buffer %s at (%.2f, %.2f) um" \
            $net_name [llength $entries] [tcl::mathfunc::max {*}[lmap e $entries {lindex $e 1}]] [$buffer getName] $x $y]
    incr index
  }
  detailed_placement
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set slew_nets [$net getName] 1
        }
      }
    }
  }
  if {$moved > 200} {
    error "route_fix: legalisation moved $moved cells"
  }
  puts "route_fix: legalisation moved $moved placed cells"
  puts "route_fix: [unroute_all [dict keys $slew_nets]] nets unrouted for the slew buffers"
  global_route -end_incremental
}
foreach name [dict keys $slew_nets] {
  dict set nets $name 1
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

proc unroute {names} {
  global_route -start_incremental
  set count 0
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "route_fix: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  global_route -end_incremental
  puts "route_fix: $count nets unrouted"
}

# The router can stop on a pin that it finds no access to (DRT-1231), on a
# net that was not touched. That net is unrouted too and the router run
# again.
if {[dict size $nets]} {
  unroute [dict keys $nets]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $results/route_fix_drc.rpt -verbose 1} message]} break
    if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      error "route_fix: $message"
    }
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route_fix: $message"
    }
    puts "route_fix: attempt $attempt stopped at $pin, its net [[$iterm getNet] getName] is unrouted too"
    unroute [list [[$iterm getNet] getName]]
  }
} else {
  puts "route_fix: nothing to reroute"
}

write_db $results/10_fix.odb
