# ============================================================================
# final.tcl : ECO'd partition database, netlist and parasitics
# ============================================================================

set stage_input $::env(ECO1_INPUT)
source flow/load.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set out     $::env(ECO1_OUT)
set reports $out/reports
file mkdir $reports

check_placement -verbose
global_connect

# A patch net named like a patch cell stops Verilog readers that keep one
# name space for both, so such a net takes a suffix
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        set name [$net getName]
        $net rename ${name}_net
        puts "final: net $name renamed ${name}_net"
    }
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/$design.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$design.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $out/$design.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
foreach corner {slow fast} {
    puts "$corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
