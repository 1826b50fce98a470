# ============================================================================
# views.tcl : tm_part_b abstract and timing views
# ============================================================================

source flow/settings.tcl

set build  $::env(BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# One corner alone
# ----------------------------------------------------------------------------

# Each corner has a session of its own, as for A, so that no view takes
# another corner's clock-to-output
source $platform/liberty_suppressions.tcl
foreach flavour $flavours {
    foreach group $lib_groups {
        read_liberty $build/lib/asap7sc7p5t_[string map [list % ${flavour}_$corner] $group].lib
    }
}
read_liberty $sram_lib

read_db $build/4_final.odb
set ::clock_tree_built 1
read_sdc constraints/tm_part/views.sdc
read_spef $build/tm_part_b.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The cell keeps the name tm_part, so the top's RTL is unchanged and the
# revision is chosen by the folder that the top reads its views from
set views $build/views
file mkdir $views

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The model's setup and hold arcs leave out the derates: measure them again
# with the derates loaded and write them into the view, as for A
source flow/view_arcs.tcl
view_arcs_patch $views/${design}_$corner.lib [view_arcs_measure]

if {$corner ne "SS"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# The pin file of the hand-off is written for every level alike, from the
# final database, by scripts/write_pins.tcl (flow/handoff.mk)

