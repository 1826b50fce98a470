# ============================================================================
# spef.tcl : lairg_tm parasitics of the final database
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(TOP_RESULTS)/11_final.odb
source flow/top/load.tcl
source scripts/flat_spef.tcl

# The kit has one set of extraction rules, so one SPEF serves every corner.
# Its divider is "|", so that the names that hold a "/" keep their wires
# (flat_spef.tcl).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
flat_spef_write $results/lairg_tm.spef
