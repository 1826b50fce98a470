# ============================================================================
# clock_tree.tcl : tm_part scan enable tree, clock tree and repair
# ============================================================================

set stage_input $::env(BUILD)/7_place.odb
source flow/load.tcl

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable and test mode trees
# ----------------------------------------------------------------------------

# With scan_en and test_mode free, repair_design buffers their nets like any
# other, which it skips under case analysis
read_sdc constraints/tm_part/flow.sdc
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their flip-flops, so their clock pins are taken off here and
# joined to the register tree once it is built
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One buffer size for every level keeps the branches alike. BUFx12 drives a
# 20-sink cluster and the M5 wire between levels with slews under 30 ps.
# The 34 clock gates hang near the root, so their branches are balanced by
# level against the free tree.
set clock_buffer BUFx12_ASAP7_75t_L
set root_buffer  BUFx24_ASAP7_75t_L

clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -balance_levels -apply_ndr none
repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaf nets of the ungated tree: reached from the clock port through tree
# buffers alone, and driving flip-flop clock pins
set leaves {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $scan_flop} {
            lappend leaves $net
            break
        }
        if {$master ni [list $clock_buffer $root_buffer]} continue
        # Dummy loads from balancing have no output net
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend pending $output
        }
    }
}
set leaves [lsort -unique $leaves]

# Each SRAM gets a clock buffer of its own beside its clock pins, driven from
# the net above its nearest leaf buffer, so it is clocked at the level of the
# flip-flops around it. Its two pins (50 fF) would slow a shared leaf net.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pins [lmap pin {rclk wclk} {$inst findITerm $pin}]
    set spot [centre [[lindex $pins 0] getBBox]]
    set best ""
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set span [distance $spot [centre [[$driver getInst] getBBox]]]
            if {$best eq "" || $span < [lindex $best 0]} {
                set best [list $span [$driver getInst]]
            }
        }
    }
    set parent [[[lindex $best 1] findITerm A] getNet]

    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
    $buffer setLocation {*}$spot
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    puts "[$inst getName]: clock buffer on [$parent getName], beside leaf buffer [[lindex $best 1] getName]"
}
detailed_placement

# An SRAM's clock buffer draws the most current of its row. Left at the end
# of a row segment beside the SRAM, 1.7 um of rail from the last strap via,
# one read 0.53% of static drop on VSS against the partition's 0.5%. Each is
# moved across the nearest VSS strap that lands on its row segment.
set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set vss_straps {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
            lappend vss_straps $box
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} continue
    set box [$inst getBBox]
    lassign [centre $box] x y
    set width [$box getDX]
    set segment ""
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span yMin] <= $y && $y < [$span yMax] && [$span xMin] <= $x && $x < [$span xMax]} {
            set segment $span
        }
    }
    set best ""
    foreach strap $vss_straps {
        if {[$strap yMin] > $y || [$strap yMax] < $y} continue
        set left [expr {([$strap xMin] + [$strap xMax] - $width) / 2}]
        set left [expr {[$segment xMin] + round(double($left - [$segment xMin]) / $site_dbu) * $site_dbu}]
        if {$left < [$segment xMin] || $left + $width > [$segment xMax]} continue
        set shift [expr {abs($left - [$box xMin])}]
        if {$best eq "" || $shift < [lindex $best 0]} {
            set best [list $shift $left]
        }
    }
    if {$best eq ""} {
        error "[$inst getName]: no VSS strap on its row segment"
    }
    $inst setLocation [lindex $best 1] [$box yMin]
    puts [format "%s: moved %.3f um onto a VSS strap" [$inst getName] \
              [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc constraints/tm_part/flow.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold keeps 10 ps in hand, since the block's hold reads a few ps worse in
# flat timing than alone
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers take their supplies from the rules stored with the grid
global_connect
write_db $build/8_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
foreach corner {slow fast} {
    puts "$corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_design_area
report_cell_usage
