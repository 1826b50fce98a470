# ============================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ============================================================================

source flow/settings.tcl

set build $::env(BUILD)
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures 0

proc verdict {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and taps plus SRAMs over the whole core, fill and decap left out.
# The routed target is 50%, so a placed figure above it leaves no room for
# the tree and the hold buffers.
set area 0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict "utilization" [expr {$utilization <= 50.0}] \
    [format "%.1f%% of %.0f um2 (routed target 50%%)" $utilization [expr {$core_area / $dbu / $dbu}]]

set ratio [expr {double([$core dx]) / [$core dy]}]
verdict "aspect" [expr {abs($ratio - 5.0 / 3.0) < 0.01}] [format "core %s x %s um, %.3f" [microns [$core dx]] [microns [$core dy]] $ratio]

# ----------------------------------------------------------------------------
# North strip
# ----------------------------------------------------------------------------

set row_dbu      [expr {round($row_height * $dbu)}]
set strip_rows   [expr {int(ceil(0.06 * [$core dy] / $row_dbu))}]
set strip_bottom [expr {[$core yMax] - $strip_rows * $row_dbu}]
# Before detailed placement the cells are not on rows, so only rows and
# SRAMs are held to the strip and the halos
set legal [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
set placed [expr {$legal ? $cells : {}}]

set intruders {}
foreach inst [concat $placed $macros] {
    if {[[$inst getBBox] yMax] > $strip_bottom} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $strip_bottom} {
        lappend intruders "row [$row getName]"
    }
}
verdict "north strip" [expr {![llength $intruders]}] \
    "$strip_rows rows above y = [microns $strip_bottom] um, [llength $intruders] objects in it [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

set halo [expr {round($sram_halo * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    foreach cell $placed {
        if {[overlap $keepout [$cell getBBox]]} {
            lappend intruders [$cell getName]
        }
    }
    foreach row [$block getRows] {
        if {[overlap $keepout [$row getBBox]] && [overlap $box [$row getBBox]]} {
            lappend intruders "row [$row getName]"
        }
    }
}
verdict "halos" [expr {![llength $intruders]}] \
    "[llength $intruders] objects within $sram_halo um of an SRAM [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# SRAM pairs
# ----------------------------------------------------------------------------

proc find_sram {pattern} {
    foreach macro $::macros {
        if {[string match $pattern [string map {\\ {}} [$macro getName]]]} {
            return $macro
        }
    }
    return NULL
}

# Mean x of a macro's signal pins relative to its centre: below 0 for pins
# on the west edge
proc pin_side {macro} {
    set box [$macro getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0 - $centre}]
        incr count
    }
    return [expr {$sum / $count}]
}

set problems {}
set previous_east -1
set gaps {}
foreach pair {{*u_count0.u_sram_a.* *u_count0.u_sram_b.*}
              {*u_hist.u_sram0.*    *u_hist.u_sram1.*}
              {*u_count1.u_sram_a.* *u_count1.u_sram_b.*}} {
    lassign $pair west_pattern east_pattern
    set west [find_sram $west_pattern]
    set east [find_sram $east_pattern]
    if {$west eq "NULL" || $east eq "NULL"} {
        lappend problems "pair $pair not found"
        continue
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west_box xMax] > [$east_box xMin]} {
        lappend problems "[$west getName] is not west of [$east getName]"
    }
    if {[pin_side $west] <= 0 || [pin_side $east] >= 0} {
        lappend problems "pin edges of [$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) do not face each other"
    }
    if {[$west_box yMin] != [$east_box yMin]} {
        lappend problems "[$west getName] and [$east getName] are not level"
    }
    if {2 * [$west_box yMin] < [$core yMin] + [$core yMax]} {
        lappend problems "[$west getName] is not in the north half"
    }
    if {$previous_east >= 0} {
        if {[$west_box xMin] < $previous_east} {
            lappend problems "pairs are out of order at [$west getName]"
        }
        lappend gaps [list $previous_east [$west_box xMin]]
    }
    set previous_east [$east_box xMax]
}
verdict "sram pairs" [expr {![llength $problems] && [llength $macros] == 6}] \
    [expr {[llength $problems] ? [join $problems "; "] : "three mirrored pairs, pin edges facing, west to east"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc bus_bits {name width} {
    set bits {}
    for {set index 0} {$index < $width} {incr index} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

set south {}
foreach lane {0 1} {
    for {set byte 0} {$byte < 8} {incr byte} {
        set low [expr {$lane * 64 + $byte * 8}]
        foreach bit {0 1 2 3 4 5 6 7} {
            lappend south "lane_rx_data\[[expr {$low + $bit}]\]"
        }
        lappend south "lane_rx_be\[[expr {$lane * 8 + $byte}]\]"
        foreach bit {0 1 2 3 4 5 6 7} {
            lappend south "lane_tx_data\[[expr {$low + $bit}]\]"
        }
        lappend south "lane_tx_be\[[expr {$lane * 8 + $byte}]\]"
    }
    lappend south "lane_rx_valid\[$lane\]" "lane_tx_valid\[$lane\]"
}

set problems {}
set last_x -1
foreach name $south {
    set boxes [pin_box $name]
    if {[llength $boxes] != 1} {
        lappend problems "$name has [llength $boxes] shapes"
        continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    if {$layer ne $south_layer || $y0 != [$die yMin]} {
        lappend problems "$name is on $layer at y [microns $y0], not on the south edge on $south_layer"
    }
    if {$x0 <= $last_x} {
        lappend problems "$name at x [microns $x0] is out of order"
    }
    set last_x $x0
}
verdict "south pins" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $south] lane pins in byte order on $south_layer"}]

set problems {}
set north 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match lane_* $name] || [$bterm getSigType] in {POWER GROUND}} continue
    incr north
    set boxes [pin_box $name]
    if {[llength $boxes] != 1} {
        lappend problems "$name has [llength $boxes] shapes"
        continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    if {$layer ne $north_layer || $y1 != [$die yMax]} {
        lappend problems "$name is on $layer at y [microns $y1], not on the north edge on $north_layer"
    }
    set inside 0
    foreach gap $gaps {
        if {$x0 >= [lindex $gap 0] && $x1 <= [lindex $gap 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend problems "$name at x [microns $x0] is outside the gaps between SRAM pairs"
    }
}
verdict "north pins" [expr {![llength $problems] && $north}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$north pins on $north_layer between the SRAM pairs"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Nets reached from a net through the buffers that repair may insert
proc buffered {net} {
    set reached [list $net]
    set queue   [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL" && $next ni $reached} {
                lappend reached $next
                lappend queue $next
            }
        }
    }
    return $reached
}

proc scan_load {net} {
    foreach reached [buffered $net] {
        foreach iterm [$reached getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
    }
    return NULL
}

set flops {}
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        dict set flops [$cell getName] $master
    }
}

set problems {}
set lengths  {}
set visited  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set target [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {[set flop [scan_load $net]] ne "NULL"} {
        if {[dict exists $visited [$flop getName]]} {
            lappend problems "chain $chain meets [$flop getName] twice"
            break
        }
        dict set visited [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$net eq "NULL" || $target ni [buffered $net]} {
        lappend problems "chain $chain does not end on scan_out\[$chain\]"
    }
    lappend lengths $length
}
set missing [expr {[dict size $flops] - [dict size $visited]}]
if {$missing} {
    lappend problems "$missing flip-flops are on no chain"
}
set plain [llength [lsearch -all -not [dict values $flops] $scan_flop]]
if {$plain} {
    lappend problems "$plain flip-flops are not $scan_flop"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
    lappend problems "chain lengths $lengths differ by $spread"
}
verdict "scan chains" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "$chain_count chains of $lengths, [dict size $flops] flip-flops"}]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_level [[[$block getTech] findLayer $max_layer] getRoutingLevel]
set problems {}
if {$max_layer ne "M6"} {
    lappend problems "flow routes to $max_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend problems "[$net getName] strap on [$layer getName]"
                break
            }
        }
    }
}
verdict "layers" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "pins, grid and routing at $max_layer and below"}]

puts "check_floorplan: $failures failures"
if {$failures} {
    exit 1
}
