# ============================================================================
# pdn.tcl : lairg_tm power grid on M7 to M9 and bump feed points
# ============================================================================

set stage_input $::env(TOP_RESULTS)/3_scan.odb
source flow/top/load.tcl

set die       [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# The bump pitch on each rail is three M8 and M9 strap pairs, so that two
# straps of a pad's own net pass under every 16 um pad.
set pair_pitch 11.680
set bump_pitch [expr {3 * $pair_pitch}]
set wide_strap 1.600

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.700
add_pdn_stripe -grid top -layer M8 -width $wide_strap -spacing [expr {$pair_pitch / 2 - $wide_strap}] \
  -pitch $pair_pitch -offset 2.000
add_pdn_stripe -grid top -layer M9 -width $wide_strap -spacing [expr {$pair_pitch / 2 - $wide_strap}] \
  -pitch $pair_pitch -offset 2.000

# Rails reach M7 through stacked vias, which leaves M5 and M6 free for the
# lane wires in the strip and the buses in the band.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions' M6 straps are their power pins. M7 crosses them every 5.4 um.
# The V6 cuts are spread to 78 nm because the default 34 nm breaks the deck's
# via spacing.
define_pdn_grid -name partitions -macro -cells tm_part -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# VDD and VSS bumps each on a 35.04 um square pitch, the VSS array offset by
# half a pitch in both directions. Each pad feeds the grid at every M9 strap
# of its net that passes under it.
set pad_size 16.000

proc strap_centres {net layer} {
  set centres {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}]
    }
  }
  return [lsort -real -unique $centres]
}

# The array is centred on the die, with each VDD pad over a VSS strap, that
# is midway between two VDD straps, and each VSS pad over a VDD strap.
set half_pitch [expr {$bump_pitch / 2}]
set columns    [expr {int(floor(($die_width - $pad_size - $half_pitch) / $bump_pitch))}]
set rows       [expr {int(floor(($die_height - $pad_size - $half_pitch) / $bump_pitch))}]
set first_x    [expr {($die_width - $columns * $bump_pitch - $half_pitch) / 2.0}]
set first_y    [expr {($die_height - $rows * $bump_pitch - $half_pitch) / 2.0}]
set first_x    [lindex [lsort -real -index 1 [lmap centre [strap_centres VSS M9] {
  list $centre [expr {abs($centre - $first_x)}]
}]] 0 0]

set sources {VDD {} VSS {}}
set pads    {VDD 0 VSS 0}
foreach net {VDD VSS} offset [list 0.0 $half_pitch] {
  set straps [strap_centres $net M9]
  for {set row 0} {$row <= $rows} {incr row} {
    set y [expr {$first_y + $row * $bump_pitch + $offset}]
    if {$y + $pad_size / 2 > $die_height} continue
    for {set column 0} {$column <= $columns} {incr column} {
      set x [expr {$first_x + $column * $bump_pitch + $offset}]
      if {$x + $pad_size / 2 > $die_width} continue
      dict incr pads $net
      foreach strap $straps {
        if {abs($strap - $x) <= $pad_size / 2} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
    }
  }
}

set handle [open $::env(TOP_RESULTS)/power_sources.toml w]
puts $handle "\[power\]"
dict for {net points} $sources {
  puts $handle "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [dict get $pads $net] pads, [llength $points] feed points"
}
close $handle

write_db $::env(TOP_RESULTS)/4_pdn.odb
