# ============================================================================
# clock_figures.tcl : top clock arrivals at one corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CLOCK_CORNER)
source $platform/liberty_suppressions.tcl
foreach group {AO_LVT_%_nldm_211120 INVBUF_LVT_%_nldm_220122 OA_LVT_%_nldm_211120
               SIMPLE_LVT_%_nldm_211120 SEQ_LVT_%_nldm_220123 INVBUF_RVT_%_nldm_220122
                 AO_SLVT_%_nldm_211120 INVBUF_SLVT_%_nldm_220122 OA_SLVT_%_nldm_211120
                 SIMPLE_SLVT_%_nldm_211120 SEQ_SLVT_%_nldm_220123} {
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list % $corner] $group].lib*] 0]
}
read_liberty $::env(CLOCK_PART_VIEWS)/tm_part_$corner.lib
read_db $::env(CLOCK_DB)
source scripts/flat_spef.tcl
flat_spef_read $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/lairg_tm/func.sdc
set_propagated_clock [all_clocks]

proc summary {label values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-28s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" $label [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Partition clock pins
set pins {}
foreach pin [get_pins u_part*/core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  lappend pins $arrival
  puts [format "%-28s %6.1f ps" [get_full_name $pin] $arrival]
}
summary "partition clock pins" $pins

# Top registers by the group that clocks them
set groups [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] getName] eq "tm_part"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set root [$net getName]
  for {set step 0} {$step < 12} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set name [[$driver getInst] getName]
    if {[regexp {^clock_group_(\w+)$} $name -> root]} break
    if {[regexp {^clock_lockup_([0-9]+)$} $name -> index]} { set root lockup; break }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  dict lappend groups $root $arrival
}
set all {}
dict for {group values} $groups {
  if {$group ne "lockup"} { lappend all {*}$values }
  summary "group $group" $values
}
summary "top registers" $all
