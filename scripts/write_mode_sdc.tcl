# ============================================================================
# write_mode_sdc.tcl : one mode's constraints written out flat
# ============================================================================

# The committed constraints source shared files and measure the port budgets
# against the built tree, so the hand-off gets them as the timer read them
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach group {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123} {
  foreach flavour {LVT SLVT RVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_SS] $group].lib*] 0]
  }
}
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}

read_db $::env(SDC_DB)
source scripts/flat_spef.tcl
flat_spef_read $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
puts "write_mode_sdc: $::env(SDC_IN) written to $::env(SDC_OUT)"
