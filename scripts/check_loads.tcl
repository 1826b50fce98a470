# ============================================================================
# check_loads.tcl : every buffer and inverter of one level drives a load
# ============================================================================

set failures 0

proc verdict {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    puts "loads: [expr {$::failures ? "FAIL" : "PASS"}] ($::failures failures)"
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
# Buffers and inverters without a load
# ----------------------------------------------------------------------------

# The clock tree's dummy loads (clkload*) have no output net by design and
# are counted apart. Any other buffer or inverter whose output net reaches
# no input pin and no port fails.
set checked 0
set dummies 0
set unloaded {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    incr checked
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            if {[string match clkload* [$inst getName]]} {
                incr dummies
            } else {
                lappend unloaded "[$inst getName] (no net)"
            }
            continue
        }
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other getIoType] in {INPUT INOUT}} {
                incr loads
            }
        }
        if {$loads == 0} {
            lappend unloaded "[$inst getName] ([$net getName])"
        }
    }
}
if {$checked == 0} {
    verdict "buffers" 0 "no buffer or inverter found in $::env(CHECK_DB)"
    finish
}
verdict "loads" [expr {[llength $unloaded] == 0}] \
    "[llength $unloaded] of $checked buffers and inverters drive nothing[expr {[llength $unloaded] ? ": [lrange $unloaded 0 9]" : ""}]; $dummies clock tree dummy loads"
finish
