# ============================================================================
# check_slvt.tcl : SLVT share of the cells of one level
# ============================================================================

set failures 0

proc verdict {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    puts "slvt: [expr {$::failures ? "FAIL" : "PASS"}] ($::failures failures)"
    exit [expr {$::failures ? 1 : 0}]
}

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    verdict "inputs" 0 "database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "(CHECK_DB unset)"}] is missing"
    finish
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "note: case $::env(CHECK_CASE) applied"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

# Every standard cell of the level counts; taps, fill and decap hold no
# logic and are left out, and so are macros and hardened partitions.
array set count {LVT 0 SLVT 0 RVT 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    switch -glob -- $name {
        *_ASAP7_75t_SL  { incr count(SLVT) }
        *_ASAP7_75t_L   { incr count(LVT) }
        *_ASAP7_75t_R   { incr count(RVT) }
        default         { incr count(other) }
    }
}
set total [expr {$count(LVT) + $count(SLVT) + $count(RVT) + $count(other)}]
if {$total == 0} {
    verdict "cells" 0 "no standard cells in [file tail $::env(CHECK_DB)]"
    finish
}
set share [expr {100.0 * $count(SLVT) / $total}]
verdict "slvt share" [expr {$share <= 35.0}] \
    [format "%.2f%% of %d cells of %s in %s (LVT %d, SLVT %d, RVT %d, other %d), at most 35%%" \
        $share $total [$block getName] [file tail $::env(CHECK_DB)] $count(LVT) $count(SLVT) $count(RVT) $count(other)]

finish
