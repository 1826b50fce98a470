# ============================================================================
# view_arcs_lowered.tcl : view check and output delays lowered by 10 ps
# ============================================================================

set handle [open $view_lib r]
set lines [split [read $handle] "\n"]
close $handle

set type {}
set table {}
set lowered [dict create checks 0 outputs 0]
set out {}
foreach line $lines {
    if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        set table {}
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
        set table delay
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set table {}
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head list tail]} {
        if {$type in {setup_rising hold_rising}} {
            set line [format "%s%.5f%s" $head [expr {$list - 10.0}] $tail]
            dict incr lowered checks
        } elseif {$type eq "rising_edge" && $table eq "delay"} {
            set values [lmap value [split [string map {" " ""} $list] ,] {format %.5f [expr {$value - 10.0}]}]
            set line "$head[join $values ,]$tail"
            dict incr lowered outputs
        }
    }
    lappend out $line
}

set view_lib $work/view_arcs_lowered.lib
set handle [open $view_lib w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts "case: [dict get $lowered checks] setup and hold values and [dict get $lowered outputs] clock-to-output tables lowered by 10 ps in $view_lib"
