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

reroute $names $::env(ECO_ROUTE_REPORTS) -scan

write_db $::env(ECO_ROUTE_OUTPUT)
