# ============================================================================
# timing.tcl : extracted timing of the changed paths and clock leaf
# ============================================================================

set stage_input $::env(ECO1_DB)
source flow/load.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set label $::env(ECO1_LABEL)
source $::env(ECO1_PATCH)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO1_SPEF_OUT)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO1_SPEF_OUT)
    set spef $::env(ECO1_SPEF_OUT)
} else {
    set spef $::env(ECO1_SPEF_IN)
}
foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

proc slack_through {kind scene pins} {
    set paths [find_timing_paths -path_delay $kind -scenes $scene -through $pins -group_path_count 1]
    if {[llength $paths] == 0} {
        return "--"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc slack_at {kind scene pins} {
    set paths [find_timing_paths -path_delay $kind -scenes $scene -to $pins -group_path_count 1]
    if {[llength $paths] == 0} {
        return "--"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set handle [open $::env(ECO1_TABLE) w]
foreach {kind scene} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1] 0]
    puts $handle [format "worst %s %s %.1f %s %s" $kind $scene [get_property $path slack] \
                      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Through each new cell's output and each moved pin, where they exist
foreach entry $patch_cells {
    set name [lindex $entry 0]
    set cell [get_cells -quiet $name]
    if {$cell eq ""} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
    if {[llength $inputs]} {
        set setup [slack_at max slow $inputs]
        set hold [slack_at min fast $inputs]
        puts $handle "cell $name/D $setup $hold"
    }
    puts $handle "cell $name [slack_through max slow $outputs] [slack_through min fast $outputs]"
}
foreach entry $patch_moves {
    lassign $entry inst pin old new
    set pins [get_pins -quiet "$inst/$pin"]
    if {$pins eq ""} {
        set pins [get_pins -quiet "{$inst}/$pin"]
    }
    if {[get_property $pins direction] eq "input" && [string match SDF* [get_property [get_cells -of_objects $pins] ref_name]]} {
        puts $handle "moved $inst/$pin [slack_at max slow $pins] [slack_at min fast $pins]"
    } else {
        puts $handle "moved $inst/$pin [slack_through max slow $pins] [slack_through min fast $pins]"
    }
}

# Every sink of the new registers' clock leaf, at its data pin
if {![file exists $::env(ECO1_LEAF)]} {
    error "eco1 timing: no clock leaf list $::env(ECO1_LEAF)"
}
set leaf_handle [open $::env(ECO1_LEAF)]
foreach line [split [read $leaf_handle] \n] {
    if {$line eq ""} continue
    set inst [string map {\\ {}} [file dirname $line]]
    set cell [get_cells -quiet [list $inst]]
    if {$cell eq ""} {
        error "eco1 timing: no cell $inst of the clock leaf"
    }
    set data [get_pins -quiet -of_objects $cell -filter "direction == input && (name == D || name == SI)"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    puts $handle "sink $inst [slack_at max slow $data] [slack_at min fast $data] [slack_through max slow $outputs] [slack_through min fast $outputs]"
}
close $leaf_handle
close $handle

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(ECO1_TABLE).setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > $::env(ECO1_TABLE).hold.rpt
puts "eco1 timing $label: written $::env(ECO1_TABLE)"
