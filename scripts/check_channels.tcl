# ============================================================================
# check_channels.tcl : channels between the top's partitions
# ============================================================================

set failures 0

proc verdict {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    puts "channels: [expr {$::failures ? "FAIL" : "PASS"}] ($::failures failures)"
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

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set partition [expr {[info exists ::env(CHECK_PARTITION)] ? $::env(CHECK_PARTITION) : "tm_part"}]
set limit     10.0

# ----------------------------------------------------------------------------
# Partitions west to east
# ----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set box [$inst getBBox]
        lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
}
set placed [lsort -integer -index 0 $placed]
verdict "partitions" [expr {[llength $placed] == 8}] "[llength $placed] instances of $partition, 8 expected"
if {[llength $placed] < 2} {
    finish
}

# ----------------------------------------------------------------------------
# Widths and contents
# ----------------------------------------------------------------------------

set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
    }
}

set widths {}
for {set index 1} {$index < [llength $placed]} {incr index} {
    lassign [lindex $placed [expr {$index - 1}]] -  west_bottom west_right west_top west_name
    lassign [lindex $placed $index] east_left east_bottom - east_top east_name
    set width  [expr {($east_left - $west_right) / double($dbu)}]
    set bottom [expr {max($west_bottom, $east_bottom)}]
    set top    [expr {min($west_top, $east_top)}]
    lappend widths [format %.3f $width]

    set inside {}
    foreach inst $cells {
        set box [$inst getBBox]
        if {[$box xMin] < $east_left && [$box xMax] > $west_right && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend inside [$inst getName]
        }
    }
    verdict "channel $west_name to $east_name" [expr {$width >= 0 && $width <= $limit && [llength $inside] == 0}] \
        [format "%.3f um wide (at most %.1f), %d cells inside%s" $width $limit [llength $inside] \
            [expr {[llength $inside] ? ", first [lindex $inside 0]" : ""}]]
}
puts "widths (um): $widths"

finish
