# ============================================================================
# view_check_top.tcl : top port slack in its own session
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(TOP_RESULTS)
set corner   $::env(VIEW_CORNER)
set work     $::env(VIEW_CHECK_WORK)
set patterns [expr {[info exists ::env(VIEW_CHECK_PORTS)] ? $::env(VIEW_CHECK_PORTS) : {}}]
set_thread_count $::env(TOP_THREADS)
file mkdir $work

# ----------------------------------------------------------------------------
# Final database of one corner, as sign-off reads it
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
foreach group {AO_LVT_%_nldm_211120 INVBUF_LVT_%_nldm_220122 OA_LVT_%_nldm_211120
               SIMPLE_LVT_%_nldm_211120 SEQ_LVT_%_nldm_220123 INVBUF_RVT_%_nldm_220122
               AO_SLVT_%_nldm_211120 INVBUF_SLVT_%_nldm_220122 OA_SLVT_%_nldm_211120
               SIMPLE_SLVT_%_nldm_211120 SEQ_SLVT_%_nldm_220123} {
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list % $corner] $group].lib*] 0]
}
read_liberty $::env(TOP_PART_VIEWS)/tm_part_$corner.lib

read_db $results/11_final.odb
source scripts/flat_spef.tcl
flat_spef_read $results/lairg_tm.spef

# The views are written with 10 ps at the clock ports and no driving cell.
# In the first session the constraints are read that way, and the arrival
# at each clock tree's first buffer is kept for the second, which reads them
# as sign-off does.
set first_buffers [dict create]
set block [ord::get_db_block]
set clock_file $work/clock_$corner.txt
if {$::env(VIEW_CHECK_STEP) eq "clock"} {
  rename set_driving_cell view_check_set_driving_cell
  proc set_driving_cell {args} {
    incr ::view_check_drivers
  }
  set view_check_drivers 0
}
set ::clock_tree_built 1
read_sdc constraints/lairg_tm/func.sdc
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set loads [lmap iterm [[[$block findBTerm $source] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "view_check: the clock port $source has [llength $loads] loads, not one"
  }
  set outputs [lmap iterm [[[lindex $loads 0] getInst] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getName] : [continue]}}]
  dict set first_buffers [get_name $clock] [lindex $outputs 0]
  if {$::env(VIEW_CHECK_STEP) eq "clock"} {
    set_input_transition 10 [get_ports $source]
  }
}

if {$::env(VIEW_CHECK_STEP) eq "clock"} {
  if {$view_check_drivers == 0} {
    error "view_check: the constraints set no driving cell"
  }
  set handle [open $clock_file w]
  dict for {clock pin} $first_buffers {
    puts $handle [format "%s %s %.4f %.4f" $clock $pin \
                    [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] arrival_min_rise]]
  }
  close $handle
  puts "view_check: clock tree arrivals without the driving cells in $clock_file"
  exit
}

set view_arrivals [dict create]
set handle [open $clock_file r]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> clock pin late early]
      || ![dict exists $first_buffers $clock] || [dict get $first_buffers $clock] ne $pin} {
    error "view_check: $clock_file: unexpected line '$line'"
  }
  dict set view_arrivals $clock [dict create max $late min $early]
}
close $handle
if {[dict size $view_arrivals] != [dict size $first_buffers]} {
  error "view_check: $clock_file gives [dict size $view_arrivals] clocks, not [dict size $first_buffers]"
}

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------

# The port budgets count from the clock pin of one top register
# (at_mean_arrival), which the view hides. Its arrival is read where an
# output path captures on it: late on a setup path and early on a hold path,
# as OpenSTA takes it for input and output delays alike. The view counts
# from its clock pin with neither the port's driving cell nor its slower
# transition, so what they add at the first buffer of the tree is taken off.
set table [open $work/top_$corner.txt w]
foreach {clock port} {core_clk cap_valid apb_clk apb_pready} {
  set arrivals {}
  foreach kind {max min} {
    foreach end [find_timing_paths -to [get_ports $port] -path_delay $kind -group_path_count 8 -endpoint_path_count 8] {
      set target [$end target_clk]
      if {[$end is_output_delay] && $target ne "NULL" && [get_name $target] eq $clock} {
        set reference [sta::time_sta_ui [$end target_clk_delay]]
        set pin [dict get $first_buffers $clock]
        set driver [expr {[get_property [get_pins $pin] arrival_${kind}_rise] - [dict get $view_arrivals $clock $kind]}]
        lappend arrivals [expr {$reference - $driver}]
        puts [format "reference %s %s: %.2f ps, of which %.2f ps at %s from the port's driving cell" $clock $kind $reference $driver $pin]
        break
      }
    }
  }
  if {[llength $arrivals] != 2} {
    error "view_check: no output path of $port captures on $clock"
  }
  puts $table [format "reference %s %.4f %.4f" $clock {*}$arrivals]
  puts [format "reference %-10s late %7.2f ps, early %7.2f ps from the clock port" $clock {*}$arrivals]
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

set count 0
foreach pattern $patterns {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "view_check: $pattern matches no port"
  }
  foreach port $ports {
    set slacks {}
    foreach kind {max min} {
      set slack [get_property $port slack_$kind]
      lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}]
    }
    puts $table "port [get_full_name $port] [get_property $port direction] [join $slacks]"
    incr count
  }
}
close $table
puts "view_check: $count ports timed at $corner in $work/top_$corner.txt"

# ----------------------------------------------------------------------------
# Wrapper netlist
# ----------------------------------------------------------------------------

# Every signal port of the top, one bus a port as in the view
set block [ord::get_db_block]
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set index {}
  regexp {^(.+)\[([0-9]+)\]$} $name -> name index
  dict lappend buses $name [list [string tolower [$bterm getIoType]] $index]
}
set netlist [open $work/wrapper.v w]
puts $netlist "module lairg_tm_wrapper ([join [lsort [dict keys $buses]] {, }]);"
set connections {}
foreach name [lsort [dict keys $buses]] {
  set bits [dict get $buses $name]
  set direction [lindex $bits 0 0]
  set indices [lsearch -all -inline -not [lmap bit $bits {lindex $bit 1}] {}]
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $netlist "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
puts $netlist "  lairg_tm u_top ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
puts "view_check: [dict size $buses] ports in $work/wrapper.v"
