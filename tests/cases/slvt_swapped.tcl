# ============================================================================
# slvt_swapped.tcl : two LVT cells in five swapped to SLVT
# ============================================================================

set db      [ord::get_db]
set block   [ord::get_db_block]
set index   0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name]} continue
    if {[incr index] % 5 < 2} {
        set twin [$db findMaster [string range $name 0 end-1]SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "case: $swapped cells swapped to SLVT"
