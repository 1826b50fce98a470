# ============================================================================
# route.tcl : tm_part_b reroute of the nets that the cut opened
# ============================================================================

set stage_input $::env(BUILD)/1_cut.odb
source flow/load.tcl
set_thread_count $::env(THREADS)

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Every net gets new guides, with A's layer adjustments. An incremental
# route here left the opened nets without guides, and the detailed router
# then skipped them without a warning.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$max_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports/cut_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router can stop on a kept net's pin that it finds without an access
# point (DRT-1231). A second route in the same session then left 97 shorts,
# so the stage ends with status 3 and the pins in route_pins.txt, and make
# runs it again in a new session with those nets' wires destroyed.
set block [ord::get_db_block]
set pin_file $build/route_pins.txt
if {[file exists $pin_file]} {
    set handle [open $pin_file]
    set pins [split [string trim [read $handle]] "\n"]
    close $handle
    foreach pin $pins {
        set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
        puts "cut route: $pin without access point before, net [$net getName] unrouted"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc route_once {} {
    global reports
    detailed_route -output_drc $reports/cut_route_drc.rpt -verbose 1
}

set route_log ""
if {[catch {tee -variable route_log route_once} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || ![llength $pins]} {
        error "cut route: $message"
    }
    set handle [open $pin_file a]
    foreach {line pin} $pins {
        puts $handle $pin
    }
    close $handle
    puts "cut route: stopped at [llength $pins] pins without access point"
    exit 3
}
puts "cut route: [detailed_route_num_drvs] violations"

# The router keeps the wires that it found and routes only open nets
set open {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    error "cut route: [llength $open] nets left without wires: [lrange $open 0 9]"
}

write_db $build/2_route.odb
