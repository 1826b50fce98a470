# ============================================================================
# partition_tree.tcl : clock tree estimate of the placed tm_part
# ============================================================================

# The top balances its registers to the partitions' insertion delay. Until
# the routed partition's views exist, a tree is built on a copy of the placed
# partition only to give the stand-in timing views that delay.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set_thread_count $::env(TOP_THREADS)

source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT} {
  foreach group {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${flavour}_SS] $group].lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(TOP_PART_ODB)
create_clock -name core_clk -period 941 [get_ports core_clk]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_clock_skew

write_db $::env(TOP_PART_TREE)
