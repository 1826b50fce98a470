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
source flow/top/names.tcl
puts "route_fix: [rename_nets] nets renamed apart from their drivers"

# ----------------------------------------------------------------------------
# Slew on the routed wires
# ----------------------------------------------------------------------------

# Two routed wires from partition outputs to the east quarter reach 358 and
# 345 ps at SS against the 320 ps limit (run of commit a5af184). Buffering
# them here, with the touched nets routed again in this session, was tried
# on a copy of that database: the router then reported over 400,000
# violations in its first iteration, as it did on B's copy with a single
# net to route, because every net kept its stored guides (reroute.tcl).
# The buffers are not inserted, and the wires are cut at 100 um in the
# global route stage instead.

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# A marker net named as an instance carries the suffix of names.tcl by now
source flow/reroute.tcl
set names {}
foreach name [dict keys $nets] {
  if {[$block findInst [string map {\\ {}} $name]] ne "NULL"} {
    append name _net
  }
  lappend names $name
}
reroute $names $results/route_fix

write_db $results/10_fix.odb
