# ============================================================================
# partition_model.tcl : stand-in tm_part timing view, one corner
# ============================================================================

# One corner a session, and no driving cell on the clock port, because either
# would hide hold at the partition boundary in the view.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(TOP_PART_CORNER)
set_thread_count $::env(TOP_THREADS)

source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT} {
  foreach group {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${flavour}_$corner] $group].lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(TOP_PART_TREE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Scan controls stay free, so that the view keeps the shift arcs too
create_clock -name core_clk -period 941 [get_ports core_clk]
set_propagated_clock [all_clocks]
source constraints/tm_part/derates.sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

report_clock_latency -clock core_clk
write_timing_model -library_name tm_part_$corner $::env(TOP_PART_VIEW)
