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
# Grid pitches from the partition row
# ----------------------------------------------------------------------------

# The static drop analysis draws each partition's current at the centre of
# its supply pins, so all of it flows down one column in the partition's
# middle. Every pitch is a fraction of the partition pitch, so that each
# partition sees the same straps: two 0.64 um VDD and VSS pairs on M7
# either side of the column, and a VDD bump column right above it. With 1.6 um M8 and
# M9 straps on 11.75 um pairs and the bumps not aligned to the partitions,
# a probe of the same analysis read 13% of drop on VDD.
set part_insts [partitions]
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
set part_pitch [expr {[inst_centre [lindex $part_insts 1]] - [inst_centre [lindex $part_insts 0]]}]
set first_centre [inst_centre [lindex $part_insts 0]]
set part_width   [expr {[[[lindex $part_insts 0] getBBox] getDX] / double($dbu)}]
set m7_pitch   [expr {$part_pitch / 16}]
set pair_pitch [expr {$part_pitch / 30}]
set bump_pitch [expr {$part_pitch / 5}]
set wide_strap 1.900
set centre_strap 0.640
set centre_gap   0.200

# Bump rows sit a quarter pitch below the die's middle, VSS rows half a
# pitch above VDD, so that each rail has three rows over the partitions
set pad_size   16.000
set half_pitch [expr {$bump_pitch / 2}]
set rows       [expr {int(floor(($die_height - $pad_size - $half_pitch) / $bump_pitch))}]
set first_y    [expr {($die_height - $rows * $bump_pitch - $half_pitch) / 2.0}]
set pad_y      [expr {$first_y - $bump_pitch / 4}]
# A revision may lower its bump rows (pad_lowering, in um)
if {[info exists ::pad_lowering]} {
  set pad_y [expr {$pad_y - $::pad_lowering}]
  puts "pdn: bump rows lowered by $::pad_lowering um"
}
set first_x    [expr {$first_centre - floor(($first_centre - $pad_size / 2) / $bump_pitch) * $bump_pitch}]
set columns    [expr {int(floor(($die_width - $pad_size / 2 - $first_x) / $bump_pitch))}]

proc grid_offset {position pitch} {
  set offset [expr {fmod($position, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Offsets give the centre of each pair's VDD strap from the core's corner
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins

# Regular M7 pairs stay clear of the column, with the VDD strap 2.754 um east
# of it and the VSS strap 2.754 um west. The pair over the column is added
# with the partitions below.
set m7_width 0.544
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [grid_offset [expr {$first_centre + $m7_pitch / 4}] $m7_pitch] -starts_with POWER

# M8 and M9 pairs of 1.9 um straps every 5.875 um, near the layers' 2 um
# width limit
add_pdn_stripe -grid top -layer M8 -width $wide_strap -spacing [expr {floor(($pair_pitch / 2 - $wide_strap) * 1000) / 1000.0}] \
  -pitch $pair_pitch -offset [grid_offset [expr {$first_y - $core_y}] $pair_pitch] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $wide_strap -spacing [expr {floor(($pair_pitch / 2 - $wide_strap) * 1000) / 1000.0}] \
  -pitch $pair_pitch -offset [grid_offset [expr {$first_centre + $pair_pitch / 2}] $pair_pitch] -starts_with POWER

# Rails reach M7 through stacked vias, which leaves M5 and M6 free for the
# lane wires in the strip and the buses in the band. Their cuts are spread
# to 78 nm, because the default pitch broke the V6 spacing rule.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions' M6 straps are their power pins. The V6 cuts are spread to
# 78 nm because the default 34 nm breaks the deck's via spacing. The M7
# pairs at each partition's centre belong to this grid, so that they cover
# only the partition. They are 0.64 um wide, the layer's width limit, which
# a single 2 um pair broke. In the top grid such a pair also ran over the
# strip and band rows with 2 um via stacks to their M2 rails, and detailed
# routing stalled at 850 markers on M3 to M5, which is taken to be the cause.
define_pdn_grid -name partitions -macro -cells tm_part -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width $centre_strap -spacing $centre_gap \
  -pitch $part_pitch -offset [expr {$part_width / 2 - ($centre_strap + $centre_gap) / 2}] -starts_with POWER
add_pdn_stripe -grid partitions -layer M7 -width $centre_strap -spacing [expr {2.800 - $centre_strap}] \
  -pitch $part_pitch -offset [expr {$part_width / 2 - 1.400}] -starts_with POWER
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Rails beside the partitions
# ----------------------------------------------------------------------------

# A rail right beside a partition edge takes an M3 link to the next rail of
# its net in place of a via stack up to M7. Under the partitions' south edge
# the strip's top rail gets no stack at all, since the stack's M4 to M6
# pads would touch the partitions' obstructions; without a link it was fed
# only from the die's ends. Over the north edge the stacks of the band's two
# lowest rails stood beside the partitions' north pins, and the router could
# not leave those pins on M5 without markers, so the stacks within a micron
# of a pin are replaced by links.
source flow/top/rails.tcl

set part_bottom [[[lindex $part_insts 0] getBBox] yMin]
set part_top    [[[lindex $part_insts 0] getBBox] yMax]
set strip_rail  [expr {($part_bottom / $row_step) * $row_step}]
set band_rail   [expr {(($part_top + $row_step - 1) / $row_step) * $row_step}]

# Strip: one link from the rail two rows down at each of its stacks
set net [rail_net $strip_rail]
set links 0
foreach x [stack_centres $net [expr {$strip_rail - 2 * $row_step}]] {
  add_link $net $x [expr {$strip_rail - 2 * $row_step}] $strip_rail
  incr links
}
puts "pdn: $links links to the $net rail at [expr {$strip_rail / double($dbu)}] um"

# Band: stacks within a micron of a north pin go with their pads, and a
# link two rows up takes their place
set north_xs {}
foreach inst $part_insts {
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[$box yMax] == $part_top && [$iterm getNet] ne "NULL"} {
      lappend north_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
foreach y [list $band_rail [expr {$band_rail + $row_step}]] {
  set net [rail_net $y]
  set removed 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {([$box yMin] + [$box yMax]) / 2 != $y || [$box getDX] > [to_dbu 2.0]} continue
      if {![$box isVia] && [[$box getTechLayer] getName] ni {M3 M4 M5 M6}} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach pin_x $north_xs {
        if {$pin_x > [$box xMin] - [to_dbu 1.0] && $pin_x < [$box xMax] + [to_dbu 1.0]} {
          dict set doomed $x 1
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
  set links 0
  if {[info exists doomed]} {
    foreach x [dict keys $doomed] {
      add_link $net $x $y [expr {$y + 2 * $row_step}]
      incr links
    }
    unset doomed
  }
  puts "pdn: $removed stack vias beside north pins removed from the $net rail at [expr {$y / double($dbu)}] um, $links links"
}

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# VDD and VSS bumps each on a square pitch of a fifth of the partition
# pitch, the VSS array offset by half a pitch both ways. Every fifth VDD
# column stands over a partition's middle. Each pad feeds the grid at every
# M9 strap of its net that passes under it.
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

# The column's straps must lie where the pitches put them
foreach net {VDD VSS} {
  set near {}
  foreach centre [strap_centres $net M7] {
    if {abs($centre - $first_centre) < 6.0} { lappend near [format %.3f [expr {$centre - $first_centre}]] }
  }
  puts "$net M7 straps about the first column: $near"
}

set sources {VDD {} VSS {}}
set pads    {VDD 0 VSS 0}
foreach net {VDD VSS} offset [list 0.0 $half_pitch] {
  set straps [strap_centres $net M9]
  for {set row 0} {$row <= $rows + 1} {incr row} {
    set y [expr {$pad_y + $row * $bump_pitch + $offset}]
    if {$y - $pad_size / 2 < 0 || $y + $pad_size / 2 > $die_height} continue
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
