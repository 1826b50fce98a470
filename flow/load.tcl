# ============================================================================
# load.tcl : tm_part libraries, corners and parasitics
# ============================================================================

source flow/settings.tcl

set build $::env(BUILD)
set_thread_count $threads

# ----------------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

# Unpacked run-time copies of the kit's Liberty, one set a corner
define_corners {*}[dict keys $corner_tags]
dict for {corner tag} $corner_tags {
    foreach flavour $flavours {
        foreach group $lib_groups {
            read_liberty -corner $corner $build/lib/asap7sc7p5t_[string map [list % ${flavour}_$tag] $group].lib
        }
    }
    read_liberty -corner $corner $sram_lib
}

# ----------------------------------------------------------------------------
# Last database, or the netlist on the physical libraries
# ----------------------------------------------------------------------------

if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    read_verilog $stage_input
    link_design $design
}

read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Parasitics, layers and cells
# ----------------------------------------------------------------------------

# The kit's RC, except that clock wires are estimated on M5 where the tree runs
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer

set_dont_use $dont_use
