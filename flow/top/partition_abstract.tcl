# ============================================================================
# partition_abstract.tcl : stand-in tm_part abstract for the top
# ============================================================================

# Used only until the partition flow writes its own views. Outline, signal
# pins and M6 supply straps come from the partition's latest database.

read_db $::env(TOP_PART_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set output $::env(TOP_PART_LEF)
set master tm_part

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set width  [um [[$block getDieArea] dx]]
set height [um [[$block getDieArea] dy]]

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

# The M6 straps of the partition grid are its supply pins
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      dict lappend straps $net [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
    }
  }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

proc rect {box} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" {*}$box]
}

set handle [open $output w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $handle "MACRO $master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $handle [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

foreach pin $pins {
  lassign $pin name direction layer x1 y1 x2 y2
  puts $handle "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;"
  puts $handle "    PORT\n      LAYER $layer ;\n        [rect [list $x1 $y1 $x2 $y2]]\n    END\n  END $name"
}

dict for {net boxes} $straps {
  set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  puts $handle "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  foreach box $boxes {
    puts $handle "        [rect $box]"
  }
  puts $handle "    END\n  END $net"
}

# The partition routes to M6. M5 keeps clear of the pin bands at both edges,
# and M6 is blocked between the straps only.
puts $handle "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $handle "    LAYER $layer ;\n      [rect [list 0.0 0.0 $width $height]]"
}
puts $handle "    LAYER M5 ;\n      [rect [list 0.0 0.4 $width [expr {$height - 0.4}]]]"
set edges [lsort -real -index 1 [concat [dict get $straps VDD] [dict get $straps VSS]]]
set bottom 0.0
puts $handle "    LAYER M6 ;"
foreach box $edges {
  lassign $box x1 y1 x2 y2
  if {$y1 - 0.1 > $bottom} {
    puts $handle "      [rect [list 0.0 $bottom $width [expr {$y1 - 0.1}]]]"
  }
  set bottom [expr {$y2 + 0.1}]
}
puts $handle "      [rect [list 0.0 $bottom $width $height]]"
puts $handle "  END\nEND $master\n\nEND LIBRARY"
close $handle

puts [format "stand-in abstract: %.3f x %.3f um, %d signal pin shapes, %d and %d supply straps" \
  $width $height [llength $pins] [llength [dict get $straps VDD]] [llength [dict get $straps VSS]]]
