# ============================================================================
# eco.tcl : lairg_tm threshold-voltage repair on the routed database
# ============================================================================

# The last setup misses after routing are closed by swapping cells on the
# failing paths from LVT to SLVT, which share outline and pins, so no wire
# changes. This script finds the swaps on extracted parasitics and
# eco_apply.tcl makes them on a fresh copy of the database.
set ::clock_tree_built 1
set stage_input $::env(TOP_RESULTS)/10_fix.odb
source flow/top/load.tcl
source flow/top/slvt.tcl
read_mode func

# Setup is repaired to this slack (ps) at SS, and a cell is swapped only
# while the worst hold slack through it at FF stays above the guard (ps).
# The target is wide because this session loads both corners, and its port
# reference register, the one nearest the mean at both, is not sign-off's:
# a 10 ps target left sign-off's worst capture path at -3.1 ps untouched.
set setup_target 25.0
set port_target  1000.0
set hold_guard   10.0
set max_rounds   40

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# The SPEF is written and read as the views read the final one
# (flat_spef.tcl): read with the divider "/", B's database, which knows no
# modules, lost the wires of 2,254 nets, and this stage then read B's setup
# at +28.2 ps where sign-off read +10.3 ps (build of commit 3417396).
source scripts/flat_spef.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
flat_spef_write $results/eco_before.spef
foreach corner [dict keys $corners] {
  flat_spef_read $results/eco_before.spef -corner $corner
}

proc worst {kind corner} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "eco: no $kind path at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set setup_before [worst max slow]
set hold_before  [worst min fast]
puts [format "eco before: setup %.1f ps (SS), hold %.1f ps (FF)" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

proc twin {master} {
  if {![string match *_ASAP7_75t_L $master]} {
    return ""
  }
  set name [regsub {_75t_L$} $master {_75t_SL}]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# Cells on a path with their own delay, the slowest first. Clock cells
# never change, so the tree keeps its balance.
proc path_cells {path} {
  set cells {}
  set last_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $last_arrival ne ""} {
      set cell [get_cells -of_objects $pin]
      if {![string match clock* [get_full_name $cell]] && ![string match clk* [get_full_name $cell]]} {
        lappend cells [list [expr {$arrival - $last_arrival}] $cell]
      }
    }
    set last_arrival $arrival
  }
  return [lsort -real -decreasing -index 0 $cells]
}

proc hold_through {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swaps {}
set tried [dict create]

# One round swaps the slowest LVT cell of each path under the target
proc swap_rounds {target args} {
  for {set round 1} {$round <= $::max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                 -endpoint_path_count 1 -slack_max $target {*}$args]
    if {[llength $paths] == 0} {
      break
    }
    set candidates {}
    foreach path $paths {
      set names {}
      foreach entry [path_cells $path] {
        lappend names [list [get_full_name [lindex $entry 1]] [lindex $entry 0]]
      }
      lappend candidates $names
    }
    set path_count [llength $paths]
    unset paths
    set changed 0
    foreach names $candidates {
      foreach entry $names {
        lassign $entry name delay
        if {[dict exists $::tried $name]} continue
        dict set ::tried $name 1
        set cell [sta::find_instance $name]
        set master [get_property $cell ref_name]
        set to [twin $master]
        if {$to eq "" || [hold_through $cell] < $::hold_guard} continue
        replace_cell $cell $to
        lappend ::swaps [list $name $master $to [format %.1f $delay]]
        incr changed
        break
      }
    }
    puts [format "eco round %d: %d paths under %.1f ps, %d swaps, setup %.1f ps" \
            $round $path_count $target $changed [worst max slow]]
    if {$changed == 0} break
  }
}

# ----------------------------------------------------------------------------
# Capture clock buffers
# ----------------------------------------------------------------------------

# The registers behind cap_ready take their clock through one BUFx2 for each
# leaf (cts.tcl), whose delay grows with its registers and wire. In the
# build of commit 244f968 the BUFx2 of six such registers clocked them 51.1 ps
# after sign-off's reference register at SS (the register nearest the mean
# of all), against a port skew bound of 47.05 ps, and 22 ps after the mean
# of the capture registers. A capture buffer whose registers arrive more
# than the target (ps) after the mean of all core_clk registers at SS takes
# its SLVT twin, which has the same outline and pins. This runs before the
# setup swaps, which then see the earlier clock.
set capture_skew_target 37.0
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set register_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [mean_of $register_arrivals]
set capture_buffers {}
set capture_arrivals {}
foreach inst [get_cells clock_capture_*] {
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set arrivals {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "eco: [get_full_name $inst] clocks no register"
  }
  lappend capture_buffers [list $inst [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  lappend capture_arrivals {*}$arrivals
}
if {![llength $capture_buffers]} {
  error "eco: no capture clock buffer clock_capture_*"
}
puts [format "eco capture: %d registers on %d buffers, %.1f to %.1f ps after the mean of %d registers (SS)" \
        [llength $capture_arrivals] [llength $capture_buffers] \
        [expr {[tcl::mathfunc::min {*}$capture_arrivals] - $register_mean}] \
        [expr {[tcl::mathfunc::max {*}$capture_arrivals] - $register_mean}] [llength $register_arrivals]]
foreach entry $capture_buffers {
  lassign $entry inst latest count
  if {$latest - $register_mean <= $capture_skew_target} continue
  set name   [get_full_name $inst]
  set master [get_property $inst ref_name]
  set to     [twin $master]
  if {$to eq ""} {
    error "eco: capture buffer $name ($master) has no SLVT twin"
  }
  replace_cell $inst $to
  dict set tried $name 1
  lappend swaps [list $name $master $to [format %.1f [expr {$latest - $register_mean}]]]
  puts [format "eco capture: %s (%d registers, %.1f ps after the mean) %s to %s" $name $count \
          [expr {$latest - $register_mean}] $master $to]
}
set capture_after {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins clock_capture_*/Y]] -filter "direction == input"] {
  lappend capture_after [get_property $pin arrival_max_rise]
}
puts [format "eco capture: after the swaps %.1f to %.1f ps after the mean (SS)" \
        [expr {[tcl::mathfunc::min {*}$capture_after] - $register_mean}] \
        [expr {[tcl::mathfunc::max {*}$capture_after] - $register_mean}]]

swap_rounds $setup_target

# The capture port's paths are held to sign-off's reference register, which
# this session does not pick: its worst capture path read over 45 ps where
# sign-off read -3.1 ps. Every path from cap_ready therefore takes three
# rounds of swaps whatever its slack here.
set max_rounds 3
swap_rounds $port_target -from [get_ports cap_ready]

set setup_after [worst max slow]
set hold_after  [worst min fast]
puts [format "eco after: setup %.1f ps (SS), hold %.1f ps (FF), %d cells swapped" \
        $setup_after $hold_after [llength $swaps]]

set handle [open $results/eco_swaps.txt w]
foreach swap $swaps {
  puts $handle [lrange $swap 0 2]
}
close $handle
