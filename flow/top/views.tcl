# ============================================================================
# views.tcl : lairg_tm abstract and timing view of one corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(TOP_RESULTS)
set corner   $::env(VIEW_CORNER)
set_thread_count $::env(TOP_THREADS)

# ----------------------------------------------------------------------------
# One corner alone
# ----------------------------------------------------------------------------

# With several corners loaded the fast view takes the slow clock-to-output,
# so each corner gets a session of its own
source $platform/liberty_suppressions.tcl
foreach group {AO_LVT_%_nldm_211120 INVBUF_LVT_%_nldm_220122 OA_LVT_%_nldm_211120
               SIMPLE_LVT_%_nldm_211120 SEQ_LVT_%_nldm_220123 INVBUF_RVT_%_nldm_220122
               AO_SLVT_%_nldm_211120 INVBUF_SLVT_%_nldm_220122 OA_SLVT_%_nldm_211120
               SIMPLE_SLVT_%_nldm_211120 SEQ_SLVT_%_nldm_220123} {
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list % $corner] $group].lib*] 0]
}
read_liberty $::env(TOP_PART_VIEWS)/tm_part_$corner.lib

read_db $results/11_final.odb
set ::clock_tree_built 1

# The port constraints give every input a driving cell, which
# write_timing_model counts into every arc: at SS it put 14.3 ps of BUFx2
# ahead of the clock tree (A top, release build of commit 3417396). No later
# command takes a driving cell away (set_input_transition and set_drive
# leave it), so the constraints are read with set_driving_cell set aside,
# and the one call that they make is counted and kept for the setup arcs.
# The global cell derates are kept too, because a reader scales the view's
# clock-to-output tables by them.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::views_drivers_skipped
  set ::views_driver [lrange $args 0 end-1]
}
rename set_timing_derate views_set_timing_derate
proc set_timing_derate {args} {
  if {[llength $args] == 3 && [lindex $args 2] eq "-cell_delay" && [lindex $args 0] in {-early -late}} {
    dict set ::views_derates [string range [lindex $args 0] 1 end] [lindex $args 1]
  }
  views_set_timing_derate {*}$args
}
set ::views_drivers_skipped 0
set ::views_derates [dict create]
read_sdc constraints/lairg_tm/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
rename set_timing_derate {}
rename views_set_timing_derate set_timing_derate
if {$::views_drivers_skipped != 1} {
  error "views: the constraints made $::views_drivers_skipped set_driving_cell calls, not one"
}
if {[dict size $::views_derates] != 2} {
  error "views: the constraints set global cell derates [dict keys $::views_derates], not early and late"
}
source scripts/flat_spef.tcl
flat_spef_read $results/lairg_tm.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $results/views

# The chip adds its own source latency and drivers: the views are written
# with an input transition of 10 ps at every input and no driving cell.
set_clock_latency -source 0 [all_clocks]
set_input_transition 10 [all_inputs]
write_timing_model -library_name lairg_tm_$corner -cell_name lairg_tm $results/views/lairg_tm_$corner.lib

# The model's setup and hold arcs leave out the derates: measure them again
# with the derates loaded, each input on the clock that its arcs name. A
# setup arc holds one value for any input transition, and the port
# constraints' BUFx2 gives cap_ready, whose port buffer loads it most, three
# times the transition of a lane input, so setup is measured behind that
# driving cell on every input, less its own delay.
source flow/view_arcs.tcl
set view_setup_driver $::views_driver
set outputs [view_outputs_measure $results/views/lairg_tm_$corner.lib \
               [dict get $::views_derates late] [dict get $::views_derates early]]
view_arcs_patch $results/views/lairg_tm_$corner.lib [view_arcs_measure $results/views/lairg_tm_$corner.lib]

# One clock-to-output table serves setup and hold alike, and a reader
# derates it both ways: shift it to the late arrival and add an early copy.
view_outputs_patch $results/views/lairg_tm_$corner.lib $outputs

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/lairg_tm.lef
}
