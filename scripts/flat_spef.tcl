# ============================================================================
# flat_spef.tcl : SPEF of a flat database, written and read without losing
#                 the nets whose names hold a "/"
# ============================================================================
#
# The top's database is flat, but its cells keep the names of the RTL's
# modules, such as u_east_quarter/_385_. OpenROAD's write_spef gives the file
# the divider "/", so a reader takes that name for the cell _385_ inside an
# instance u_east_quarter. The A top's database still knows its modules and
# finds the cell; the B top's, rebuilt from A's placement in DEF, does not,
# and read that way it lost the wires of 2,254 nets and part of 2,035 more,
# the partitions' configuration inputs among them (release build of commit
# 3417396, report_parasitic_annotation). The SPEF therefore names "|" as its
# divider, so that each "/" stands as part of a name, as in the database, and
# a reader on a database sets its own divider to the file's while it reads.
#
# Both procedures stop the session on any doubt.

# Writes the parasitics of the session as PATH, with the divider "|"
proc flat_spef_write {path} {
  write_spef $path.raw
  set in  [open $path.raw r]
  set out [open $path w]
  set headers 0
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    if {[string match {\*DIVIDER *} $line]} {
      if {$line ne "*DIVIDER /"} {
        error "flat_spef: $path.raw line $number: unexpected divider line '$line'"
      }
      set line "*DIVIDER |"
      incr headers
    } elseif {[string first "|" $line] >= 0} {
      error "flat_spef: $path.raw line $number: a name holds the new divider '|'"
    }
    puts $out $line
  }
  close $in
  close $out
  if {$headers != 1} {
    error "flat_spef: $path.raw has $headers divider lines, not one"
  }
  file delete $path.raw
  puts "flat_spef: $path written with the divider |"
}

# Reads PATH on the loaded database with the file's own divider, then holds
# that every net with a driver got its wires. A driver whose net reaches no
# other pin has no wire to annotate and is left out: the tree's dummy loads
# (clkload*), and on a top built before its clock stage removed them, two
# buffers without a load.
proc flat_spef_read {path args} {
  set handle [open $path r]
  set divider ""
  for {set number 0} {$number < 50 && [gets $handle line] >= 0} {incr number} {
    if {[regexp {^\*DIVIDER\s+(\S)\s*$} $line -> divider]} break
  }
  close $handle
  if {$divider eq ""} {
    error "flat_spef: no divider line in the header of $path"
  }
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $path} message]
  sta::set_path_divider /
  if {$failed} {
    error "flat_spef: read_spef $path: $message"
  }

  set report [file rootname $path].annotation.rpt
  report_parasitic_annotation -report_unannotated > $report
  set missing {}
  set counts {}
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      dict set counts $kind $count
      set section $kind
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      if {![info exists section]} {
        error "flat_spef: $report: a pin before any count: '$line'"
      }
      if {$section ne "unannotated" || ![flat_spef_unloaded $pin]} {
        lappend missing $pin
      }
    } elseif {[string trim $line] ne ""} {
      error "flat_spef: $report: unparsed line '$line'"
    }
  }
  close $handle
  if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    error "flat_spef: $report lacks a count of unannotated drivers"
  }
  if {[llength $missing] > 0} {
    error "flat_spef: $path leaves [llength $missing] drivers without all their wires, such as [lrange $missing 0 4] (see $report)"
  }
  puts "flat_spef: $path read with the divider $divider;\
        [dict get $counts unannotated] drivers without wires, none of which drives another pin"
}

# True if the driver PIN has no net or a net with no other pin or port
proc flat_spef_unloaded {pin} {
  set net [[get_pins $pin] net]
  if {$net eq "NULL" || $net eq ""} {
    return 1
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  return [expr {$others == 0}]
}
