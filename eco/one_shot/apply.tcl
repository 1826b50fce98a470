# ============================================================================
# apply.tcl : one-shot gate patch on a routed partition
# ============================================================================

set stage_input $::env(ECO1_INPUT)
source flow/load.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $::env(ECO1_SPEF)
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(ECO1_REPORTS)
file mkdir $reports
source $::env(ECO1_PATCH)

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Worst paths before the change
# ----------------------------------------------------------------------------

# Registers at either end of the worst setup and hold paths, which the new
# registers' clock leaf must not reach
set critical [dict create]
set worst_nets [dict create]
foreach {kind scene} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1] 0]
    if {$kind eq "max"} {
        foreach point [get_property $path points] {
            dict set worst_nets [get_full_name [get_nets -of_objects [get_property $point pin]]] 1
        }
    }
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $pin is_port]} continue
        dict set critical [get_full_name [get_cells -of_objects $pin]] $kind
    }
    puts [format "eco1 before: worst %s path %.1f ps, %s to %s" $kind [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Cells and connections
# ----------------------------------------------------------------------------

remove_fillers

# Names that came from escaped Verilog keep a backslash before each bracket
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [escaped $name]]
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [escaped $name]]
    }
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc patch_net {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

set new_cells {}
foreach entry $patch_cells {
    lassign $entry name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco1: $master_name has no pin $pin"
        }
        $iterm connect [patch_net $net_name]
    }
    lappend new_cells $inst
}

set touched [dict create]
foreach entry $patch_moves {
    lassign $entry inst_name pin old new
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne [find_net $old]} {
        error "eco1: $inst_name/$pin is on [[$iterm getNet] getName], not $old"
    }
    $iterm disconnect
    $iterm connect [patch_net $new]
    dict set touched $old 1
    dict set touched $new 1
}

# ----------------------------------------------------------------------------
# Placement near the fan-in and fan-out
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the existing pins on its nets, then
# is legalised with every other cell locked
proc pin_centre {inst {skip {}}} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $skip [$net getName]]} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {[lsearch -exact $::new_cells $owner] >= 0} continue
            if {[[$owner getMaster] isBlock]} continue
            set box [$owner getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Cells with no placed neighbour yet take the centre of the others
set placed_x {}
set placed_y {}
foreach round {1 2} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} continue
        set centre [pin_centre $inst]
        if {$centre eq "" && $round == 1} continue
        if {$centre eq ""} {
            set centre [list [expr {round([tcl::mathop::+ {*}$placed_x] / double([llength $placed_x]))}] \
                             [expr {round([tcl::mathop::+ {*}$placed_y] / double([llength $placed_y]))}]]
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        lappend placed_x [lindex $centre 0]
        lappend placed_y [lindex $centre 1]
    }
}

# Each tapped net with buffered copies is taken from the copy whose driver
# is nearest the cell, a late one from the net where it arrives first, and
# the cells are placed again from their new nets
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Centre of the new cells on the same nets, for a cell with no other pins
proc new_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [lsearch -exact $::new_cells $owner] < 0} continue
            lappend xs [[$owner getBBox] xMin]
            lappend ys [[$owner getBBox] yMin]
        }
    }
    if {[llength $xs] == 0} {
        return [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set copies 0
foreach inst $new_cells {
    set centre [pin_centre $inst $patch_alternatives]
    if {$centre eq ""} {
        set centre [new_centre $inst]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || ![dict exists $patch_alternatives [$net getName]]} continue
        set best $net
        set best_distance 1e12
        set late [expr {[lsearch -exact $patch_timed [$net getName]] >= 0}]
        foreach name [dict get $patch_alternatives [$net getName]] {
            set driver [driver_of [find_net $name]]
            if {$driver eq ""} continue
            if {$late} {
                # A late signal is taken where it arrives first, off the
                # worst setup path, whose slack a new load would cut
                set pin [get_pins -of_objects [get_nets [list $name]] -filter "direction == output"]
                set distance [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
                if {[dict exists $worst_nets $name]} {
                    set distance [expr {$distance + 1e6}]
                }
            } else {
                set other [$driver getBBox]
                set distance [expr {abs([$other xMin] - [lindex $centre 0]) + abs([$other yMin] - [lindex $centre 1])}]
            }
            if {$distance < $best_distance} {
                set best [find_net $name]
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr copies
        }
    }
}
puts "eco1: $copies pins moved to a nearer copy of their net"
foreach inst $new_cells {
    $inst setPlacementStatus NONE
}
set placed_x {}
set placed_y {}
foreach round {1 2} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} continue
        set centre [pin_centre $inst]
        if {$centre eq "" && $round == 1} continue
        if {$centre eq ""} {
            set centre [list [expr {round([tcl::mathop::+ {*}$placed_x] / double([llength $placed_x]))}] \
                             [expr {round([tcl::mathop::+ {*}$placed_y] / double([llength $placed_y]))}]]
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        lappend placed_x [lindex $centre 0]
        lappend placed_y [lindex $centre 1]
    }
}

set registers [lmap name $patch_registers {find_inst $name}]
set register_x [expr {round(([[[lindex $registers 0] getBBox] xMin] + [[[lindex $registers 1] getBBox] xMin]) / 2.0)}]
set register_y [expr {round(([[[lindex $registers 0] getBBox] yMin] + [[[lindex $registers 1] getBBox] yMin]) / 2.0)}]

# ----------------------------------------------------------------------------
# Clock leaf
# ----------------------------------------------------------------------------

# A leaf whose path from the clock port passes no clock gate, whose sinks
# are on neither worst path, nearest the new registers
proc gated {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
}

set leaf ""
set leaf_distance 1e12
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf* [$net getName]]} continue
    if {[gated $net]} continue
    set reaches_critical 0
    set sinks 0
    set driver_box ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_box [[$iterm getInst] getBBox]
            continue
        }
        incr sinks
        if {[dict exists $critical [[$iterm getInst] getName]]} {
            set reaches_critical 1
        }
    }
    if {$reaches_critical || $driver_box eq ""} continue
    set distance [expr {abs([$driver_box xMin] - $register_x) + abs([$driver_box yMin] - $register_y)}]
    if {$distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
        set leaf_sinks $sinks
    }
}
if {$leaf eq ""} {
    error "eco1: no ungated clock leaf off the worst paths"
}
puts [format "eco1 clock: leaf %s, %d sinks, driver %.1f um from the new registers" \
          [$leaf getName] $leaf_sinks [expr {$leaf_distance / double($dbu)}]]
set handle [open $reports/clock_leaf.txt w]
foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} {
        puts $handle "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
close $handle
foreach inst $registers {
    [$inst findITerm CLK] connect $leaf
}
dict set touched [$leaf getName] 1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains run from scan_in[k] to scan_out[k] through SI and QN. The two new
# flops go one into each of the two chains that are one flop short, after
# the chain's flop nearest to them.
# The next scan input behind a net, through hold buffers and inverters that
# may stand between a flop and its successor
proc scan_next {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set following {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
                    return $iterm
                }
                if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend following $output
                    }
                }
            }
        }
        set nets $following
    }
    return ""
}

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set iterm [scan_next $net]] ne ""} {
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $iterm
        }
        foreach pin {QN Q} {
            if {[set output [$inst findITerm $pin]] ne "NULL"} break
        }
        set net [$output getNet]
        if {$net eq "NULL"} break
    }
    lappend chains $flops
    puts "eco1 scan: chain $chain, [llength $flops] flops"
}
set longest [tcl::mathfunc::max {*}[lmap flops $chains {llength $flops}]]
set short {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[llength [lindex $chains $chain]] == $longest - 1} {
        lappend short $chain
    }
}
if {[llength $short] != [llength $registers]} {
    error "eco1: [llength $short] chains are one short of $longest, for [llength $registers] new flops"
}

foreach inst $registers chain $short {
    set box [$inst getBBox]
    set nearest ""
    set nearest_distance 1e12
    set flops [lindex $chains $chain]
    # The last flop of a chain drives the port, so a flop is placed after a
    # flop that has a successor. The new flop's scan input loads its
    # predecessor's output, so a predecessor whose own paths have less than
    # 50 ps of setup is passed over: the first trial put one after a
    # histogram counter bit on a carry chain, which then missed by 13 ps.
    foreach iterm [lrange $flops 0 end-1] {
        set cell [get_cells -quiet [list [string map {\\ {}} [[$iterm getInst] getName]]]]
        set output [get_pins -quiet -of_objects $cell -filter "name == QN"]
        if {$output eq "" || [get_property $output slack_max] < 50.0} continue
        set other [[$iterm getInst] getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$distance < $nearest_distance} {
            set nearest $iterm
            set nearest_distance $distance
        }
    }
    set previous [$nearest getInst]
    set follower [lindex $flops [expr {[lsearch -exact $flops $nearest] + 1}]]
    set shift_net [$follower getNet]
    $follower disconnect
    [$inst findITerm SI] connect $shift_net
    $follower connect [find_net [dict get $patch_scan_out [$inst getName]]]
    set scan_enable [[$previous findITerm SE] getNet]
    [$inst findITerm SE] connect $scan_enable
    dict set touched [$shift_net getName] 1
    dict set touched [$scan_enable getName] 1
    puts [format "eco1 scan: %s into chain %d after %s, ahead of %s" [$inst getName] $chain \
              [$previous getName] [[$follower getInst] getName]]
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# Four free sites either side of each new cell: abutted new cells left
# end-of-line markers between their own M2 pin wires that the router could
# not clear
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 4 -right 4

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set fill_masters {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters
global_connect

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set handle [open $reports/patch_cells.txt w]
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $handle [format "%-20s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $handle

foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}

set handle [open $::env(ECO1_NETS) w]
foreach name [lsort [dict keys $touched]] {
    set net [find_net $name]
    if {$net ne "NULL"} {
        puts $handle [$net getName]
    }
}
close $handle
puts "eco1: [llength $new_cells] cells added, [llength $patch_moves] pins moved, [dict size $touched] nets to reroute"
write_db $::env(ECO1_OUTPUT)
