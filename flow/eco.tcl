# ============================================================================
# eco.tcl : tm_part repair on the routed database
# ============================================================================

set stage_input $::env(BUILD)/10_route.odb
source flow/load.tcl

set ::clock_tree_built 1
read_sdc constraints/tm_part/flow.sdc
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $build/eco_before.spef
}
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators > $reports/eco_slew_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Masters before repair, so that only new and resized cells are legalised
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] new or resized cells"

# A new or resized cell that abuts a scan flop can leave its SE pin with no
# access point (DRT-1231), so each keeps one site free on both sides
set padded {}
foreach inst $changed {
    lappend padded [sta::find_instance [$inst getName]]
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Nets of new and resized cells, and of the cells within 1 um of them, are
# routed again. Old wires beside a new cell can leave a neighbour's pin with
# no access point (DRT-1231).
set reach 1000
set boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set touched {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            lappend touched $inst
            break
        }
    }
}
set rerouted 0
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "eco: [llength $touched] cells near the repair, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $reports/groute_congestion_eco.rpt

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
puts "eco detailed route: [detailed_route_num_drvs] violations"

write_db $build/10_eco.odb
