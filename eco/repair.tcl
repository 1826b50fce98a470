# ============================================================================
# repair.tcl : routed hold and setup repair by buffers and sizing
# ============================================================================

# B repairs its cut route; A repairs its routed database after the swaps,
# whose wires and extraction are those of the route
set repair_input  [expr {[info exists ::env(REPAIR_INPUT)]  ? $::env(REPAIR_INPUT)  : "2_route.odb"}]
set repair_spef   [expr {[info exists ::env(REPAIR_SPEF)]   ? $::env(REPAIR_SPEF)   : "2_route.spef"}]
set repair_output [expr {[info exists ::env(REPAIR_OUTPUT)] ? $::env(REPAIR_OUTPUT) : "3_repair.odb"}]

set stage_input $::env(BUILD)/$repair_input
source flow/load.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc constraints/tm_part/flow.sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $::env(BUILD)/$repair_spef
}

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Hold and setup are repaired to these slacks (ps) on the routed parasitics
set hold_margin  5.0
set setup_margin 5.0

proc fill_cell {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
                  || [string match DECAP* [$master getName]]}]
}

proc slack {kind scene} {
    set paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Cells and nets before repair
# ----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
    if {[fill_cell [$inst getMaster]]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
}

set before [list [slack max slow] [slack min slow] [slack min fast]]
puts [format "repair before: setup %.1f ps (slow), hold %.1f ps (slow), %.1f ps (fast)" {*}$before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$max_layer 0.25
global_route -start_incremental

repair_design
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The repair times every net that it has tried without its extracted wire,
# so it can take a short endpoint for mended after a trial on its driver.
# With the extraction read again, each endpoint still under the hold margin
# gets one buffer at its pin, where setup leaves room for it.
foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $::env(BUILD)/$repair_spef
}
set hold_buffer BUFx2_ASAP7_75t_L
set setup_room  100.0
set short [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
               -group_path_count 100 -endpoint_path_count 1]
set pins {}
foreach path $short {
    set pin [get_property $path endpoint]
    lappend pins [list [get_full_name $pin] [get_property $path slack] [get_property $pin slack_max]]
}
unset short
set count 0
foreach entry $pins {
    lassign $entry name hold setup
    if {$setup < $setup_room} {
        puts [format "repair: %s left at %.1f ps of hold, %.1f ps of setup" $name $hold $setup]
        continue
    }
    incr count
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
        -buffer_name hold_pin$count -net_name hold_pin_net$count
    puts [format "repair: %s at %.1f ps of hold takes hold_pin%d" $name $hold $count]
}

# ----------------------------------------------------------------------------
# Legalisation of new and resized cells
# ----------------------------------------------------------------------------

# Every unchanged cell is locked, so that only new and resized cells move
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# Wires go on every net whose pins changed, and on every net of a new or
# resized cell, since its pin shapes may have moved
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt

set handle [open $reports/repair_changes.rpt w]
puts $handle [format "# repair: setup %.1f, hold %.1f (slow), %.1f (fast) ps before" {*}$before]
foreach inst $changed {
    set name [$inst getName]
    set from [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}]
    puts $handle "$name  $from  [[$inst getMaster] getName]"
}
close $handle
puts "repair: [llength $changed] cells new or resized, [dict size $touched] nets rerouted"

detailed_route -output_drc $reports/repair_route_drc.rpt -verbose 1
puts "repair route: [detailed_route_num_drvs] violations"

set open {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    error "repair route: [llength $open] nets left without wires: [lrange $open 0 9]"
}

write_db $build/$repair_output
