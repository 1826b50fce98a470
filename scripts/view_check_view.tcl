# ============================================================================
# view_check_view.tcl : top port slack through its Liberty view
# ============================================================================

set failures 0
set corner    [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "?"}]

proc verdict {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  puts "view check $::corner: [expr {$::failures ? "FAIL" : "PASS"}] ($::failures failures)"
  exit [expr {$::failures ? 1 : 0}]
}

foreach name {VIEW_CORNER VIEW_CHECK_WORK VIEW_CHECK_LIB VIEW_CHECK_TOLERANCE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict files 0 "$name is not set"
    finish
  }
}
set work      $::env(VIEW_CHECK_WORK)
set view_lib  $::env(VIEW_CHECK_LIB)
set tolerance $::env(VIEW_CHECK_TOLERANCE)
set top_table $work/top_$corner.txt
foreach path [list $view_lib $top_table $work/wrapper.v] {
  if {![file isfile $path]} {
    verdict files 0 "$path is missing"
  }
}
if {$failures} {
  finish
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "note: case $::env(CHECK_CASE) applied"
  source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Top's own slack
# ----------------------------------------------------------------------------

set reference [dict create]
set top       [dict create]
set handle [open $top_table r]
while {[gets $handle line] >= 0} {
  if {[regexp {^reference (\S+) (\S+) (\S+)$} $line -> clock late early]
      && [string is double -strict $late] && [string is double -strict $early]} {
    dict set reference $clock [list $late $early]
  } elseif {[regexp {^port (\S+) (input|output) (\S+) (\S+)$} $line -> port direction setup hold]} {
    dict set top $port [list $direction $setup $hold]
  } else {
    verdict files 0 "$top_table: unparsed line '$line'"
  }
}
close $handle
if {[dict size $reference] != 2 || [dict size $top] == 0} {
  verdict files 0 "$top_table gives [dict size $reference] reference clocks and [dict size $top] ports"
}
if {$failures} {
  finish
}

# ----------------------------------------------------------------------------
# View in a wrapper
# ----------------------------------------------------------------------------

read_liberty [lindex [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib*] 0]
read_liberty $view_lib
read_verilog $work/wrapper.v
link_design lairg_tm_wrapper

# Clocks of the functional mode, then the ports as the top reads them
set clock_lines 0
set handle [open constraints/lairg_tm/func.sdc r]
while {[gets $handle line] >= 0} {
  if {[regexp {^(create_clock|set_clock_uncertainty)\s} $line]} {
    eval $line
    incr clock_lines
  }
}
close $handle
if {$clock_lines != 4} {
  verdict files 0 "func.sdc gave $clock_lines clock lines, not 4"
  finish
}
source constraints/lairg_tm/ports.sdc

# The clocks stay ideal here, so that their latency can stand for the
# reference register's arrival. OpenSTA takes an ideal latency at a macro's
# clock pin for that of its registers and subtracts the view's clock tree
# path, so each clock pin of the view is given that tree path, which puts
# the pin at zero as in the top's own session.
set handle [open $view_lib r]
set pin {}
set type {}
set trees [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type {}
  } elseif {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> type]} {
  } elseif {$type ne {} && [regexp {^\s*cell_rise\(scalar\)} $line]} {
    gets $handle line
    if {![regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
      verdict files 0 "$view_lib: unparsed clock tree path '$line'"
      finish
    }
    dict set trees $pin $type $value
    set type {}
  }
}
close $handle
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set values {}
    foreach kind {min max} {
      set tree [expr {[dict exists $trees $name $kind] ? [dict get $trees $name $kind] : 0.0}]
      set_clock_latency -$kind $tree [get_pins u_top/$name]
      lappend values $tree
    }
    puts "note: view clock pin $name at its clock tree path, min and max [join $values { and }] ps"
  }
}

# ----------------------------------------------------------------------------
# Slack through the view
# ----------------------------------------------------------------------------

# An input launches late on a setup path and early on a hold path; an ideal
# clock captures an output early for setup and late for hold, which the top's
# reference pin does the other way round, so each direction gets its own pass.
proc view_slacks {direction} {
  set slacks [dict create]
  dict for {port row} $::top {
    if {[lindex $row 0] ne $direction} continue
    dict set slacks $port {}
  }
  foreach object [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $object]
    if {![dict exists $slacks $name]} continue
    set values {}
    foreach kind {max min} {
      set slack [get_property $object slack_$kind]
      lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none"}]
    }
    dict set slacks $name $values
  }
  return $slacks
}

dict for {clock arrivals} $reference {
  lassign $arrivals late early
  set_clock_latency -max $late [get_clocks $clock]
  set_clock_latency -min $early [get_clocks $clock]
}
set view [view_slacks input]
dict for {clock arrivals} $reference {
  lassign $arrivals late early
  set_clock_latency -min $late [get_clocks $clock]
  set_clock_latency -max $early [get_clocks $clock]
}
set view [dict merge $view [view_slacks output]]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set report [open $work/compare_$corner.txt w]
puts $report [format "%-24s %-6s %9s %9s %7s %9s %9s %7s" port dir "setup top" "view" diff "hold top" "view" diff]
set worst [dict create]
set misses [dict create inputs {} "output setup" {} "output hold" {}]
dict for {port row} $top {
  lassign $row direction top_setup top_hold
  set values [dict get $view $port]
  set cells [list $port [string range $direction 0 2]]
  foreach check {setup hold} top_slack [list $top_setup $top_hold] view_slack $values {
    set class [expr {$direction eq "input" ? "inputs" : "output $check"}]
    if {$top_slack eq "none" || $view_slack eq "none" || $view_slack eq ""} {
      lappend cells $top_slack [expr {$view_slack eq "" ? "absent" : $view_slack}] [expr {$top_slack eq $view_slack ? "-" : "miss"}]
      if {$top_slack ne $view_slack} {
        dict lappend misses $class "$port $check ($top_slack top, [expr {$view_slack eq "" ? "absent" : $view_slack}] view)"
      }
      continue
    }
    set diff [expr {$view_slack - $top_slack}]
    lappend cells [format %.1f $top_slack] [format %.1f $view_slack] [format %+.1f $diff]
    regsub {\[[0-9]+\]$} $port {} group
    set key "$group $check"
    if {![dict exists $worst $key] || abs($diff) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $diff $port $top_slack $view_slack]
    }
    if {abs($diff) > $tolerance} {
      dict lappend misses $class [format "%s %s %+.1f ps (top %.1f, view %.1f)" $port $check $diff $top_slack $view_slack]
    }
  }
  puts $report [format "%-24s %-6s %9s %9s %7s %9s %9s %7s" {*}$cells]
}
close $report

dict for {key row} $worst {
  lassign $row diff port top_slack view_slack
  puts [format "note: %-22s largest difference %+6.1f ps at %s (top %.1f, view %.1f)" $key $diff $port $top_slack $view_slack]
}
set judged [expr {[info exists ::env(VIEW_CHECK_JUDGE)] ? $::env(VIEW_CHECK_JUDGE) : [dict keys $misses]}]
foreach class $judged {
  if {![dict exists $misses $class]} {
    verdict settings 0 "VIEW_CHECK_JUDGE names '$class', which is none of [join [dict keys $misses] {, }]"
  }
}
dict for {class list} $misses {
  set count [llength [lsearch -all -inline [dict values $top] [expr {$class eq "inputs" ? "input *" : "output *"}]]]
  if {[llength $list] == 0} {
    set detail "$count ports, every check within $tolerance ps of the top's own slack"
  } else {
    set detail "$count ports, [llength $list] checks more than $tolerance ps from the top's own slack: [join [lrange $list 0 5] {; }]"
  }
  if {$class in $judged} {
    verdict $class [expr {[llength $list] == 0}] $detail
  } else {
    puts "note: $class not judged, $detail"
  }
}
puts "note: table in $work/compare_$corner.txt"
finish
