# ============================================================================
# views.tcl : tm_part abstract and timing view of one corner
# ============================================================================

source flow/settings.tcl

set build  $::env(BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $threads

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

read_db $build/11_final.odb
set ::clock_tree_built 1
read_sdc constraints/tm_part/views.sdc
read_spef $build/$design.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $build/views

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# The model's setup and hold arcs leave out the derates: measure them again
# with the derates loaded and write them into the view
source flow/view_arcs.tcl
view_arcs_patch $build/views/${design}_$corner.lib [view_arcs_measure]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
