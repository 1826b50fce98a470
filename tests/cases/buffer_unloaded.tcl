# ============================================================================
# buffer_unloaded.tcl : the loads of one buffer moved to its input net
# ============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} continue
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    puts "case: [llength $loads] loads of [$inst getName] moved to its input net"
    break
}
