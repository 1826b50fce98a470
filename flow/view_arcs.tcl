# ============================================================================
# view_arcs.tcl : derated setup and hold arcs for a partition's timing view
# ============================================================================
#
# write_timing_model leaves the on-chip variation derates out of the setup
# and hold arcs that it writes for the input pins: the arc of cfg_req_addr[1]
# read 267.3 ps at SS, which is the path's underated data delay plus setup
# less its underated clock latency (452.5 + 23.2 - 208.4), against 300.3 ps
# with the derates of derates.sdc. The top's sign-off applies its derates to
# the top's own cells and to the view's delay arcs, but not to a constraint
# arc, so the view read a partition input path 33 ps faster than flat timing
# did, and a further 16 ps came from the arc being written at zero input
# transition. This file replaces each input pin's setup and hold values by
# what this session measures with the derates loaded:
#
#   setup = period - slack_max   (input delay 0, no uncertainty, setup slew)
#   hold  = -slack_min           (input delay 0, no uncertainty, no slew)
#
# Setup is measured at view_setup_slew, above the worst transition that the
# top delivers to a partition input; hold at zero transition, where the
# input path is fastest. Both are the worst over the rise or fall of the
# pin, as the arc names them.

set view_setup_slew 120

proc view_arcs_measure {} {
    global view_setup_slew
    set clock  [get_clocks core_clk]
    set period [get_property $clock period]
    set inputs [all_inputs -no_clocks]

    # Only register endpoints: a path to an output is a delay arc of the view
    unset_output_delay [all_outputs]
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
    set_input_delay 0 -clock $clock $inputs

    set arcs [dict create]
    set_input_transition $view_setup_slew $inputs
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set slack [get_property $port slack_max_$edge]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                dict set arcs $name setup_rising $edge [expr {$period - $slack}]
            }
        }
    }
    set_input_transition 0 $inputs
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set slack [get_property $port slack_min_$edge]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                dict set arcs $name hold_rising $edge [expr {-$slack}]
            }
        }
    }
    return $arcs
}

# Rewrite the scalar constraint values of the Liberty view in place. A pin
# whose arc has no measured path keeps the written value; the count of
# replaced and kept values goes to the log, and a view whose arcs could not
# be parsed stops the stage.
proc view_arcs_patch {lib arcs} {
    set in [open $lib r]
    set lines [split [read $in] "\n"]
    close $in

    set pin {}
    set type {}
    set edge {}
    set replaced 0
    set kept 0
    set worst 0.0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set type {}
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> value]} {
            set type $value
        } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> value]} {
            set edge $value
        } elseif {$type in {setup_rising hold_rising} && $edge ne {} \
                      && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head old tail]} {
            if {[dict exists $arcs $pin $type $edge]} {
                set new [dict get $arcs $pin $type $edge]
                set worst [expr {max($worst, $new - $old)}]
                set line [format "%s%.5f%s" $head $new $tail]
                incr replaced
            } else {
                incr kept
            }
            set edge {}
        } elseif {[regexp {^\s*\}} $line]} {
            set edge {}
        }
        lappend out $line
    }
    if {$replaced == 0} {
        error "view_arcs: no setup or hold arc replaced in $lib"
    }
    set handle [open $lib w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    puts [format "view_arcs: %d constraint values replaced, %d kept without a measured path, largest increase %.1f ps" \
              $replaced $kept $worst]
}
