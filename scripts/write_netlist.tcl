# ============================================================================
# write_netlist.tcl : netlist of a database for the checks
# ============================================================================

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    puts "FAIL inputs: database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "(CHECK_DB unset)"}] is missing"
    exit 1
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "note: case $::env(CHECK_CASE) applied"
    source $::env(CHECK_CASE)
}

file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
puts "netlist: $::env(CHECK_NETLIST) from $::env(CHECK_DB)"
