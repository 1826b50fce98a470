# ============================================================================
# check_reroute.tcl : only the rerouted nets changed their wires
# ============================================================================

# tclsh scripts/check_reroute.tcl BEFORE AFTER NETS
# BEFORE and AFTER hold one "net signature" line a net (reroute.tcl), NETS
# one "net<TAB>reason" line a rerouted net. Lines whose reason is "moved by
# the router" name nets that the ECO did not touch, so they do not count.

proc read_lines {path pattern} {
  if {![file exists $path]} {
    puts "FAIL rerouted nets: no file $path"
    exit 1
  }
  set entries [dict create]
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    if {![regexp $pattern $line -> name value]} {
      puts "FAIL rerouted nets: $path line $number not understood: $line"
      exit 1
    }
    dict set entries $name $value
  }
  close $handle
  return $entries
}

lassign $argv before_path after_path nets_path
set before [read_lines $before_path {^(\S+) (\d+:\d+)$}]
set after  [read_lines $after_path  {^(\S+) (\d+:\d+)$}]
set nets   [read_lines $nets_path   {^(\S+)\t(.+)$}]

set rerouted [dict create]
dict for {name reason} $nets {
  if {$reason ne "moved by the router"} {
    dict set rerouted $name 1
  }
}
if {[dict size $before] == 0 || [dict size $after] == 0 || [dict size $rerouted] == 0} {
  puts "FAIL rerouted nets: empty input ([dict size $before] nets before, [dict size $after] after,\
        [dict size $rerouted] rerouted)"
  exit 1
}

set changed {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : "none"}]
  set new [expr {[dict exists $after $name] ? [dict get $after $name] : "none"}]
  if {$old ne $new} {
    lappend changed $name
  }
}
set others [lmap name $changed {expr {[dict exists $rerouted $name] ? [continue] : $name}}]

if {[llength $others]} {
  puts "FAIL rerouted nets: [llength $others] of [llength $changed] changed wires belong to nets that\
        were not rerouted: [lrange $others 0 9]"
  exit 1
}
puts "PASS rerouted nets: [llength $changed] of [dict size $after] wires changed, all on the\
      [dict size $rerouted] rerouted nets"
