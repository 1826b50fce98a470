# ============================================================================
# final.tcl : tm_part fill, final database, netlist and SPEF
# ============================================================================

set stage_input $::env(BUILD)/10_repair.odb
source flow/load.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row gap is filled, decap first where it fits, in the flavour of the
# cells beside it
set fill_masters {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $build/11_final.odb
write_def $build/$design.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$design.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$design.spef
foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $build/$design.spef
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
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
