# ============================================================================
# strip_liberty.tcl : merged Liberty without the barred cells
# ============================================================================

# Yosys's abc fails on -dont_use and on several Liberty files here, so
# synthesis reads one merged copy that lacks the barred cells instead.

set target   [lindex $argv 0]
set patterns [lindex $argv 1]
set sources  [lrange $argv 2 end]

set output [open $target w]

foreach source $sources {
    set input [open $source r]
    set depth 0
    set skip  0
    set first [expr {$source eq [lindex $sources 0]}]
    while {[gets $input line] >= 0} {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set skip 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set skip 1 }
            }
            set in_cell 1
        }
        set opened [regexp -all {\{} $line]
        set closed [regexp -all {\}} $line]
        set keep [expr {!$skip && ($first || [info exists in_cell])}]
        if {$depth + $opened - $closed == 0} { set keep 0 }
        if {$keep} { puts $output $line }
        incr depth [expr {$opened - $closed}]
        if {$depth == 1} {
            set skip 0
            unset -nocomplain in_cell
        }
    }
    close $input
}

puts $output "\}"
close $output
