# ============================================================================
# check_constraints.tcl : constraints, macros and supplies of a placed partition
# ============================================================================

set failures 0

proc verdict {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Unmatched SDC objects
# ----------------------------------------------------------------------------

# Every object query of the SDC is recorded while it is read, and one that
# returns nothing fails the check.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::recorded_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::recorded_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

set stage_input $::env(CHECK_DB)
source flow/load.tcl

verdict "sdc objects" [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? [join $unmatched "; "] : "every query in $sdc_file matches"}]

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------

set report $build/reports/check_setup.rpt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $report
set findings [string trim [read [set handle [open $report]]]]
close $handle
verdict "check_setup" [expr {$findings eq ""}] \
    [expr {$findings eq "" ? "clean" : [lindex [split $findings \n] 0]}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] \
    {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]

proc overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set problems {}
foreach macro $macros {
    set box  [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    foreach other $macros {
        if {$other ne $macro && [overlap $box [$other getBBox]]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        if {[overlap $box [$row getBBox]]} {
            lappend problems "$name lies on row [$row getName]"
            break
        }
    }
}
verdict "macros" [expr {![llength $problems] && [llength $macros]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] placed legally"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
verdict "supply pins" [expr {!$open_supplies}] "$open_supplies supply pins unconnected"

# Cells are not on their rows before detailed placement, so the grid is
# checked for its own shapes and fixed instances, the SRAMs and taps
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        verdict "grid $net" 0 $message
    } else {
        verdict "grid $net" 1 "every shape, SRAM and tap connected"
    }
}

puts "check_constraints: $failures failures"
if {$failures} {
    exit 1
}
