# ============================================================================
# scan_insert.tcl : swap every flip-flop for its scan twin
# ============================================================================

set stage_input $::env(BUILD)/2_floorplan.odb
source flow/load.tcl

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFHx1 has pins that DFFHQNx1 lacks, so each flip-flop is rebuilt under its
# own name rather than swapped in place. SI stays open until stitching.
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
        [$scan findITerm $term] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

set left [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]]
puts "scan: $swapped flip-flops swapped to $scan_flop, $left other flip-flops left"
if {$left} {
    error "scan: $left flip-flops have no scan twin"
}

write_db $build/3_scan.odb
