# ============================================================================
# flat_timing.tcl : setup and hold across the hierarchy, one corner
# ============================================================================

set failures 0
set mode     [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "?"}]
set corner   [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]

proc verdict {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    puts "flat timing $::mode $::corner: [expr {$::failures ? "FAIL" : "PASS"}] ($::failures failures)"
    exit [expr {$::failures ? 1 : 0}]
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict "inputs" 0 "$name is not set"
        finish
    }
    return $::env($name)
}

required FLAT_MODE
required FLAT_CORNER
set top          [required FLAT_TOP]
set top_netlist  [required FLAT_TOP_NETLIST]
set part         [required FLAT_PART]
set part_netlist [required FLAT_PART_NETLIST]
set instances    [required FLAT_PART_INSTANCES]
set sdc          [required FLAT_SDC]
set lib_dir      [required FLAT_LIB_DIR]
set top_spef     [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set part_spef    [expr {[info exists ::env(FLAT_PART_SPEF)] ? $::env(FLAT_PART_SPEF) : ""}]

foreach path [concat $top_netlist $part_netlist $sdc $top_spef $part_spef] {
    if {![file isfile $path]} {
        verdict "inputs" 0 "$path is missing"
    }
}
if {$failures} {
    finish
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

set groups {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123}
foreach flavour {LVT SLVT RVT} {
    foreach group $groups {
        set pattern $lib_dir/asap7sc7p5t_[string map [list % ${flavour}_$corner] $group].lib*
        set found [glob -nocomplain $pattern]
        if {[llength $found] != 1} {
            verdict "libraries" 0 "$pattern matches [llength $found] files"
            finish
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $part_netlist
read_verilog $top_netlist
link_design $top

set linked 0
foreach instance $instances {
    set cell [get_cells $instance]
    if {[llength $cell] == 1 && [get_property $cell ref_name] eq $part && [llength [get_cells $instance/*]] > 0} {
        incr linked
    }
}
verdict "link" [expr {$linked == [llength $instances]}] \
    "$linked of [llength $instances] instances of $part linked to $part_netlist"

if {$top_spef ne ""} {
    read_spef $top_spef
}
if {$part_spef ne ""} {
    foreach instance $instances {
        read_spef -path $instance $part_spef
    }
}
set with_spef [expr {$top_spef ne "" && $part_spef ne ""}]
if {!$with_spef} {
    verdict "parasitics" 0 \
        "top [expr {$top_spef eq "" ? "none" : $top_spef}], partition [expr {$part_spef eq "" ? "none" : $part_spef}]; without both, wires are not counted and clocks are ideal"
} else {
    puts "note: parasitics $top_spef, $part_spef on [llength $instances] instances"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival only once the
# tree is taken as built, so the flag is set ahead of the constraints
if {$with_spef} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$with_spef} {
    set_propagated_clock [all_clocks]
}

# The top's cuts at the partitions' scan inputs name macro pins, which are
# hierarchical pins in the flat netlist and end no path, so they are given
# again as through points
if {$mode eq "func"} {
    set_false_path -setup -through [get_pins u_part*/scan_in*]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

foreach {check kind} {setup max hold min} {
    set worst [worst_slack -$kind]
    set total [total_negative_slack -$kind]
    if {![string is double -strict $worst] || $worst > 1e29} {
        verdict $check 0 "no constrained path"
        continue
    }
    set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
    set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    verdict $check [expr {$worst >= 0}] [format "worst %.1f ps, total %.1f ps, %s" $worst $total $ends]
}

finish
