# ============================================================================
# final.tcl : lairg_tm fill, reports and hand-off files
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(TOP_RESULTS)/10_links.odb
source flow/top/load.tcl
source flow/top/slvt.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row is filled, taps kept, because the deck wants continuous wells
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# Nets named as their drivers (names.tcl)
source flow/top/names.tcl
puts "nets renamed apart from their drivers: [rename_nets]"

# ----------------------------------------------------------------------------
# Database and hand-off files
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $results/11_final.odb
write_def $results/11_final.def
write_verilog $results/11_final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which the drop analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set reports $results/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 >> $reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
