# ============================================================================
# load.tcl : lairg_tm libraries, design and constraints
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set results  $::env(TOP_RESULTS)
set_thread_count $::env(TOP_THREADS)

# ----------------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}

# The port budgets name an RVT buffer as the outside driver
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

if {$::env(TOP_PART_LIB) ne ""} {
  read_liberty $::env(TOP_PART_LIB)
}

# ----------------------------------------------------------------------------
# Last database, or the netlist on the physical libraries
# ----------------------------------------------------------------------------

if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::env(TOP_PART_LEF)
  read_verilog $stage_input
  link_design lairg_tm
}

read_sdc constraints/lairg_tm/func.sdc

# ----------------------------------------------------------------------------
# Parasitics, layers and cells
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3*
              DHL* DLL* *_ASAP7_75t_R}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc partitions {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "tm_part"} {
      lappend found [list [regsub {.*u_part} [$inst getName] ""] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
