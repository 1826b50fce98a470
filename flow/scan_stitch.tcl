# ============================================================================
# scan_stitch.tcl : stitch the scan chains by location
# ============================================================================

set stage_input $::env(BUILD)/5_gplace.odb
source flow/load.tcl

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_buffer {name location} {
    set buffer [odb::dbInst_create $::block $::buffer_master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc release_constant {net} {
    set output [driver $net]
    if {$output eq "NULL"} return
    set inst   [$output getInst]
    set master [[$inst getMaster] getName]
    if {$master ne $::tie_low && ![string match BUF* $master]} {
        error "[$net getName] is driven by [$inst getName] ($master), not by a constant"
    }
    set upstream NULL
    if {$master ne $::tie_low} {
        set upstream [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1} {
        release_constant $upstream
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The core is cut into as many columns as chains, each holding an equal share
# of the flip-flops. A chain runs south along the west half of its column and
# back north along the east half, so it starts and ends near the north pins.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

set chains {}
set first  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set column [lrange $flops $first [expr {$first + $length - 1}]]
    set half   [expr {$length / 2}]
    set south  [lsort -integer -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set north  [lsort -integer -increasing -index 1 [lrange $column $half end]]
    lappend chains [lmap flop [concat $south $north] {lindex $flop 2}]
    incr first $length
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set listing [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    # Chain input through its own port buffer
    set head [lindex $members 0]
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [port_buffer scan_in_buffer_$chain [centre $head]]
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $net
    [$head findITerm SI] connect $net

    # Each SI takes the previous QN, so the chain inverts at every stage
    set previous $head
    foreach flop [lrange $members 1 end] {
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$previous getName]_scan]
            [$previous findITerm QN] connect $net
        }
        [$flop findITerm SI] connect $net
        set previous $flop
    }

    # The RTL ties scan_out low: the tie cell, and any buffer that synthesis
    # put after it, gives way to the chain's end
    release_constant [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail_net [[$previous findITerm QN] getNet]
    if {$tail_net eq "NULL"} {
        set tail_net [odb::dbNet_create $block [$previous getName]_scan]
        [$previous findITerm QN] connect $tail_net
    }
    set buffer [port_buffer scan_out_buffer_$chain [centre $previous]]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $output_net

    puts $listing "chain $chain [llength $members]"
    foreach flop $members {
        puts $listing "  [$flop getName]"
    }
    puts "scan: chain $chain holds [llength $members] flip-flops"
}
close $listing

# New buffers take their supplies from the rules stored with the grid
global_connect

write_db $build/6_stitch.odb
