# ============================================================================
# scan_insert.tcl : lairg_tm flip-flops to their scan twins
# ============================================================================

set stage_input $::env(TOP_RESULTS)/2_floorplan.odb
source flow/top/load.tcl

set plain_flop  DFFHQNx1_ASAP7_75t_L
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

# SE takes scan_en behind its port buffer
set port_net    [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set scan_enable [[$port_buffer findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFHx1 has pins that DFFHQNx1 lacks, so each flip-flop is rebuilt under its
# own name. The reset synchronisers are DFFASRHQNx1 and are left as they are.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_flop} continue
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend left [$inst getName]
  }
}
puts "scan: $swapped flip-flops swapped to SDFHx1, [llength $left] others left"
if {[llength $left]} {
  error "scan: no scan twin for [lrange $left 0 9]"
}

write_db $::env(TOP_RESULTS)/3_scan.odb
