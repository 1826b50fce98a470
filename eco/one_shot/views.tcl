# ============================================================================
# views.tcl : ECO'd partition abstract and timing views
# ============================================================================

source flow/settings.tcl

set build  $::env(BUILD)
set out    $::env(ECO1_OUT)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# One corner alone
# ----------------------------------------------------------------------------

# With several corners loaded the fast view takes the slow clock-to-output,
# which hides hold at the top, so each corner gets a session of its own
source $platform/liberty_suppressions.tcl
foreach flavour $flavours {
    foreach group $lib_groups {
        read_liberty $build/lib/asap7sc7p5t_[string map [list % ${flavour}_$corner] $group].lib
    }
}
read_liberty $sram_lib

read_db $out/final.odb
set ::clock_tree_built 1
read_sdc constraints/tm_part/views.sdc
read_spef $out/$design.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set views $out/views
file mkdir $views

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The model's setup and hold arcs leave out the derates: measure them again
# with the derates loaded and write them into the view
source flow/view_arcs.tcl
view_arcs_patch $views/${design}_$corner.lib [view_arcs_measure]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
