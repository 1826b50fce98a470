# ============================================================================
# eco_route.tcl : reroute of the nets that an ECO changed
# ============================================================================

# Either level: the top when TOP_RESULTS is set. ECO_ROUTE_INPUT is the
# routed database, ECO_ROUTE_OUTPUT the rerouted one, and ECO_ROUTE_NETS a
# file of nets to reroute, one a line. Nets without a wire or with a
# terminal off their wire are found and rerouted as well.

set stage_input $::env(ECO_ROUTE_INPUT)
if {[info exists ::env(TOP_RESULTS)]} {
  set ::clock_tree_built 1
  source flow/top/load.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  source flow/load.tcl
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
source flow/reroute.tcl

set names {}
if {[info exists ::env(ECO_ROUTE_NETS)]} {
  set handle [open $::env(ECO_ROUTE_NETS)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Check of an earlier run
# ----------------------------------------------------------------------------

# With ECO_ROUTE_CHECK set, nothing is routed. ECO_ROUTE_NETS is then the
# list of nets that an earlier run rerouted (first column), the router's
# checker reads the box of their wires and 1 um beyond, and the signal nets
# of every marker that touches one of them go to ECO_ROUTE_CHECK, for a
# further run to reroute. The router cannot move a held wire, so a marker
# against one stays (a new hold buffer's net against a held M2 wire in the
# trial's repair). The check runs in a session of its own, because the
# router keeps its own copy of the design between commands of one session.
if {[info exists ::env(ECO_ROUTE_CHECK)]} {
  set block [ord::get_db_block]
  set rerouted [dict create]
  set box {}
  foreach name $names {
    set net [reroute_find_net $block [lindex [split $name \t] 0]]
    if {$net eq "NULL"} continue
    dict set rerouted [$net getName] 1
    foreach shape [reroute_wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$box eq ""} {
        set box [list $x0 $y0 $x1 $y1]
      }
      set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
                 [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
    }
  }
  set margin [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  drt::check_drc -output_file $::env(ECO_ROUTE_CHECK).rpt \
    -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

  set markers 0
  set touched 0
  set found [dict create]
  set handle [open $::env(ECO_ROUTE_CHECK).rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set marker_nets {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [reroute_find_net $block $name]
        if {$net ne "NULL" && [reroute_routable $net]} {
          lappend marker_nets [$net getName]
        }
      }
    }
    if {[llength [lmap name $marker_nets {expr {[dict exists $rerouted $name] ? $name : [continue]}}]]} {
      incr touched
      foreach name $marker_nets {
        dict set found $name 1
      }
    }
  }
  close $handle

  set handle [open $::env(ECO_ROUTE_CHECK) w]
  foreach name [dict keys $found] {
    puts $handle $name
  }
  close $handle
  puts "eco route check: $markers markers in the box, $touched at rerouted wires, [dict size $found] nets to reroute"
  exit
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

reroute $names $::env(ECO_ROUTE_REPORTS) -scan

write_db $::env(ECO_ROUTE_OUTPUT)
