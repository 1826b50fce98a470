# ============================================================================
# view_arcs.tcl : derated check and clock-to-output arcs of a timing view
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
# block's neighbour delivers to its inputs, or, where view_setup_driver names
# a driving cell, behind that cell on each input with its delay taken off;
# hold at zero transition, where the input path is fastest. Both are the
# worst over the rise or fall of the pin, as the arc names them.
#
# Each input is measured on the clock that its arcs name (related_pin), with
# its input delay on that clock, so that the period and the endpoints are
# that clock's. Given no view, every input is measured on the session's one
# clock. A measured value stands only where every worst path of the pin ends
# at a check on the rising edge of that clock; a path bounded by
# set_max_delay (the top's reset inputs) has no period to count from. Such a
# pin, and a pin whose arcs name two clocks, keeps the model's values, and
# both are counted in the log.

set view_setup_slew   120
set view_setup_driver {}

proc view_arcs_measure {{lib {}}} {
    global view_setup_slew view_setup_driver

    # Clocks by source pin
    set clocks [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] $clock
        }
    }

    # Clocks named by each input's arcs
    set related [dict create]
    if {$lib eq {}} {
        if {[dict size $clocks] != 1} {
            error "view_arcs: [dict size $clocks] clock sources, so the view must be named to tell each input's clock"
        }
        foreach port [all_inputs -no_clocks] {
            dict set related [get_full_name $port] [dict keys $clocks]
        }
    } else {
        set handle [open $lib r]
        set pin {}
        set source {}
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                set source {}
            } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> source]} {
            } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_\w+\s*;} $line] && $source ne {}} {
                if {![dict exists $related $pin] || $source ni [dict get $related $pin]} {
                    dict lappend related $pin $source
                }
            }
        }
        close $handle
        dict for {pin sources} $related {
            foreach source $sources {
                if {![dict exists $clocks $source]} {
                    error "view_arcs: $lib: $pin has an arc on $source, which no clock of the session starts from"
                }
            }
        }
    }

    # Only register endpoints: a path to an output is a delay arc of the view
    unset_output_delay [all_outputs]
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup 0 $clock
        set_clock_uncertainty -hold 0 $clock
    }

    set arcs [dict create]
    set shared {}
    set bounded {}
    dict for {source clock} $clocks {
        set period [get_property $clock period]
        set inputs {}
        foreach port [all_inputs -no_clocks] {
            set name [get_full_name $port]
            if {![dict exists $related $name] || $source ni [dict get $related $name]} {
                continue
            }
            if {[llength [dict get $related $name]] > 1} {
                lappend shared $name
                continue
            }
            lappend inputs $port
        }
        if {[llength $inputs] == 0} {
            continue
        }
        set_input_delay 0 -clock $clock $inputs

        # Hold at zero transition. Setup at one transition, or behind the
        # driving cell with its delay taken off, which is measured at the
        # pin's loads against zero transition, so hold goes first there.
        set drives [dict create]
        set steps [expr {$view_setup_driver eq {} ? {setup hold} : {hold setup}}]
        foreach step $steps {
            if {$step eq "hold"} {
                set_input_transition 0 $inputs
                foreach port $inputs {
                    set name [get_full_name $port]
                    foreach edge {rise fall} {
                        set slack [get_property $port slack_min_$edge]
                        if {[string is double -strict $slack] && abs($slack) < 1e6} {
                            dict set arcs $name $source hold_rising $edge [expr {-$slack}]
                        }
                    }
                }
                continue
            }

            if {$view_setup_driver eq {}} {
                set_input_transition $view_setup_slew $inputs
            } else {
                set block [ord::get_db_block]
                foreach port $inputs {
                    set name [get_full_name $port]
                    set loads [lmap iterm [[[$block findBTerm $name] getNet] getITerms] {
                        expr {[$iterm isInputSignal] ? [get_pins [$iterm getName]] : [continue]}
                    }]
                    dict set drives $name loads $loads
                    foreach edge {rise fall} {
                        dict set drives $name $edge [tcl::mathfunc::max 0 {*}[lmap pin $loads {get_property $pin arrival_max_$edge}]]
                    }
                }
                set_driving_cell {*}$view_setup_driver $inputs
            }
            foreach port $inputs {
                set name [get_full_name $port]
                foreach edge {rise fall} {
                    set slack [get_property $port slack_max_$edge]
                    if {[string is double -strict $slack] && abs($slack) < 1e6} {
                        set drive 0.0
                        if {[dict exists $drives $name]} {
                            set loads [dict get $drives $name loads]
                            set drive [expr {[tcl::mathfunc::max 0 {*}[lmap pin $loads {get_property $pin arrival_max_$edge}]]
                                             - [dict get $drives $name $edge]}]
                        }
                        dict set arcs $name $source setup_rising $edge [expr {$period - $slack - $drive}]
                    }
                }
            }
        }

        # Worst paths of each measured pin: a check on the rising edge, or
        # the model's values stay
        foreach port $inputs {
            set name [get_full_name $port]
            if {![dict exists $arcs $name $source]} {
                continue
            }
            foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
                set type [dict get {max setup_rising min hold_rising} [$end min_max]]
                if {![dict exists $arcs $name $source $type]} {
                    continue
                }
                set target [$end target_clk]
                if {![$end is_check] || $target eq "NULL" || [get_name $target] ne [get_name $clock]
                    || [[$end target_clk_edge] transition] ne "^"} {
                    dict unset arcs $name $source $type
                    lappend bounded "$name $type"
                }
            }
        }
    }

    if {[llength $shared] > 0} {
        puts "view_arcs: [llength $shared] pins with arcs on more than one clock keep the model's values: $shared"
    }
    if {[llength $bounded] > 0} {
        puts "view_arcs: [llength $bounded] arcs whose worst path is no plain check keep the model's values: [join $bounded {, }]"
    }
    return $arcs
}

# Rewrite the scalar constraint values of the Liberty view in place. An arc
# without a measured value keeps the written one; the count of replaced and
# kept values goes to the log, and a view whose arcs could not be parsed
# stops the stage.
proc view_arcs_patch {lib arcs} {
    set in [open $lib r]
    set lines [split [read $in] "\n"]
    close $in

    set pin {}
    set source {}
    set type {}
    set edge {}
    set replaced 0
    set kept 0
    set worst 0.0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set source {}
            set type {}
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> value]} {
            set source $value
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> value]} {
            set type $value
        } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> value]} {
            set edge $value
        } elseif {$edge ne {} && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head old tail]} {
            if {[dict exists $arcs $pin $source $type $edge]} {
                set new [dict get $arcs $pin $source $type $edge]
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
    puts [format "view_arcs: %d constraint values replaced, %d kept, largest increase %.1f ps" \
              $replaced $kept $worst]
}

# ----------------------------------------------------------------------------
# Clock-to-output arcs
# ----------------------------------------------------------------------------

# write_timing_model gives an output one clock-to-output table per clock,
# taken on the latest path without the derates, and a reader derates that
# one table both ways, so its hold check runs on the late path. Here each
# output's late and early arrival on both edges is measured with the
# derates loaded, at the port's own load and from the rising edge of the
# clock that its table names, and divided by the cell derate that a reader
# applies to the view.
proc view_outputs_measure {lib late_derate early_derate} {
    set clocks [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] $clock
        }
    }

    # Timing groups of the outputs
    set groups [dict create]
    set handle [open $lib r]
    set pin {}
    set direction {}
    set source {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set direction {}
            set source {}
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> source]} {
        } elseif {$direction eq "output" && [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            dict lappend groups $pin [list $source $type]
        }
    }
    close $handle

    # Output delays on each group's clock alone, with no reference pin, so
    # that the worst path to a port is its latest or earliest arrival
    unset_output_delay [all_outputs]
    dict for {pin list} $groups {
        foreach group $list {
            lassign $group source type
            if {$type eq "rising_edge" && [dict exists $clocks $source]} {
                set_output_delay -clock [dict get $clocks $source] -add_delay 0 [get_ports $pin]
            }
        }
    }

    set arcs [dict create]
    set kept {}
    dict for {pin list} $groups {
        foreach group $list {
            lassign $group source type
            if {$type ne "rising_edge"} {
                lappend kept "$pin $source $type (no rising_edge group)"
                continue
            }
            if {![dict exists $clocks $source]} {
                lappend kept "$pin $source (no clock of the session)"
                continue
            }
            set clock [dict get $clocks $source]
            set port [get_ports $pin]
            set edge_time [sta::time_sta_ui [$clock time rise]]
            set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
            set values [dict create load $load]
            foreach kind {max min} derate [list $late_derate $early_derate] {
                foreach edge {rise fall} {
                    set end [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $kind \
                                 -group_path_count 1 -endpoint_path_count 1]
                    if {[llength $end] != 1 || ![$end is_output_delay]} {
                        continue
                    }
                    set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] - $edge_time}]
                    dict set values $kind $edge [expr {$arrival / $derate}]
                }
            }
            set missing {}
            foreach kind {max min} {
                foreach edge {rise fall} {
                    if {![dict exists $values $kind $edge]} {
                        lappend missing $kind/$edge
                    }
                }
            }
            if {[llength $missing] > 0} {
                lappend kept "$pin $source (no [join $missing {, }] path)"
                continue
            }
            if {[dict get $values min rise] > [dict get $values max rise]
                || [dict get $values min fall] > [dict get $values max fall]} {
                lappend kept "$pin $source (early table above the late one)"
                continue
            }
            dict set arcs $pin $source $values
        }
    }
    unset_output_delay [all_outputs]

    if {[llength $kept] > 0} {
        puts "view_arcs: [llength $kept] clock-to-output groups keep the model's table alone: [join $kept {, }]"
    }
    return $arcs
}

# Value of a table at one index by linear interpolation, as the reader takes it
proc view_table_at {indices values index} {
    set count [llength $indices]
    set upper 1
    while {$upper < $count - 1 && [lindex $indices $upper] < $index} {
        incr upper
    }
    set x0 [lindex $indices [expr {$upper - 1}]]
    set x1 [lindex $indices $upper]
    set y0 [lindex $values [expr {$upper - 1}]]
    set y1 [lindex $values $upper]
    return [expr {$y0 + ($y1 - $y0) * ($index - $x0) / ($x1 - $x0)}]
}

# Shift each measured clock-to-output table to the late value at the port's
# load and follow it with a copy shifted to the early value. OpenSTA keeps
# only the first of two groups with the same pin, related pin, type and
# conditions, so the copy carries an sdf_cond label, which changes no
# timing. With both groups kept, a max path takes the later table and a min
# path the earlier.
proc view_outputs_patch {lib arcs} {
    set in [open $lib r]
    set lines [split [read $in] "\n"]
    close $in

    set out {}
    set pin {}
    set direction {}
    set block {}
    set depth 0
    set patched 0
    set kept 0
    set worst [dict create max 0.0 min 0.0]
    foreach line $lines {
        if {$depth == 0} {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                set direction {}
            } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
            } elseif {$direction eq "output" && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
                set block [list $line]
                set depth 1
                continue
            }
            lappend out $line
            continue
        }

        # One timing group of an output, collected whole
        lappend block $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth > 0} {
            continue
        }
        set source {}
        set type {}
        foreach text $block {
            regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $text -> source
            regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $text -> type
        }
        if {$type ne "rising_edge" || ![dict exists $arcs $pin $source]} {
            lappend out {*}$block
            incr kept
            continue
        }
        set values [dict get $arcs $pin $source]
        set load [dict get $values load]
        foreach kind {max min} {
            set copy {}
            set table {}
            set indices {}
            set shifted 0
            foreach text $block {
                if {[regexp {^\s*cell_(rise|fall)\(} $text -> table]} {
                } elseif {[regexp {^\s*(rise|fall)_transition\(} $text]} {
                    set table {}
                } elseif {$table ne {} && [regexp {^\s*index_1\("([^"]+)"\);} $text -> list]} {
                    set indices [split [string map {" " ""} $list] ,]
                } elseif {$table ne {} && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $text -> head list tail]} {
                    set entries [split [string map {" " ""} $list] ,]
                    if {[llength $indices] != [llength $entries] || [llength $entries] < 2} {
                        error "view_arcs: $lib: $pin cell_$table table of [llength $entries] values on [llength $indices] loads"
                    }
                    set shift [expr {[dict get $values $kind $table] - [view_table_at $indices $entries $load]}]
                    if {abs($shift) > abs([dict get $worst $kind])} {
                        dict set worst $kind $shift
                    }
                    set text "$head[join [lmap entry $entries {format %.5f [expr {$entry + $shift}]}] ,]$tail"
                    set table {}
                    set indices {}
                    incr shifted
                }
                lappend copy $text
                if {$kind eq "min" && [regexp {^(\s*)timing_type\s*:} $text -> indent]} {
                    lappend copy "${indent}sdf_cond : \"early\";"
                }
            }
            if {$shifted != 2} {
                error "view_arcs: $lib: $pin has $shifted cell tables on $source, not a rise and a fall"
            }
            lappend out {*}$copy
        }
        incr patched
    }
    if {$depth != 0} {
        error "view_arcs: $lib ends inside a timing group of $pin"
    }
    if {$patched == 0} {
        error "view_arcs: no clock-to-output table re-anchored in $lib"
    }

    set handle [open $lib w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    puts [format "view_arcs: %d clock-to-output groups re-anchored late with an early copy, %d kept, largest shift %+.1f ps late and %+.1f ps early" \
              $patched $kept [dict get $worst max] [dict get $worst min]]
}
