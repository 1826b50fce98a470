# ============================================================================
# partition_abstract.tcl : stand-in tm_part abstract for the top
# ============================================================================

# Used only until the partition flow writes its own views. Signal pins come
# from the partition's floorplan database when one is given, else from its port
# list in the plan's pin order. Power pins are M6 straps over the full width.

set output  $::env(TOP_PART_LEF)
set master  tm_part

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

set pins {}

if {[info exists ::env(TOP_PART_ODB)] && $::env(TOP_PART_ODB) ne ""} {
  read_db $::env(TOP_PART_ODB)
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set width  [expr {[[$block getDieArea] dx] / double($dbu)}]
  set height [expr {[[$block getDieArea] dy] / double($dbu)}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] $direction [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
} else {
  # Plan outline, core of 2700 sites by 324 rows with a 0.54 um margin
  set width  146.880
  set height 88.560

  # Port list
  set ports {}
  set handle [open $::env(TOP_PART_PORTS)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name [list $direction {}]
      } else {
        dict set ports $name [list $direction [lsort -integer [list $msb $lsb]]]
      }
    }
  }
  close $handle

  # South edge: per lane and byte, nine receive pins then nine transmit pins,
  # then the lane's two valids
  set south {}
  foreach lane {0 1} {
    for {set byte 0} {$byte < 8} {incr byte} {
      foreach side {rx tx} {
        for {set bit 0} {$bit < 8} {incr bit} {
          lappend south "lane_${side}_data\[[expr {$lane * 64 + $byte * 8 + $bit}]\]"
        }
        lappend south "lane_${side}_be\[[expr {$lane * 8 + $byte}]\]"
      }
    }
    lappend south "lane_rx_valid\[$lane\]" "lane_tx_valid\[$lane\]"
  }

  # North edge: everything else, in port order
  set north {}
  dict for {name info} $ports {
    lassign $info direction range
    if {[string match lane_* $name]} continue
    if {$range eq ""} {
      lappend north $name
    } else {
      for {set bit [lindex $range 0]} {$bit <= [lindex $range 1]} {incr bit} {
        lappend north "$name\[$bit\]"
      }
    }
  }

  set pin_width  0.024
  set pin_length 0.240
  foreach {edge names pitch} [list south $south 0.480 north $north 0.144] {
    set start [expr {round(($width - ([llength $names] - 1) * $pitch) / 2.0 / 0.048) * 0.048 + 0.012}]
    set index 0
    foreach name $names {
      set base [regsub {\[\d+\]$} $name ""]
      set direction [lindex [dict get $ports $base] 0]
      set x [expr {$start + $index * $pitch}]
      set y [expr {$edge eq "south" ? 0.0 : $height - $pin_length}]
      lappend pins [list $name $direction M5 [expr {$x - $pin_width / 2}] $y \
        [expr {$x + $pin_width / 2}] [expr {$y + $pin_length}]]
      incr index
    }
  }
}

# ----------------------------------------------------------------------------
# Power straps
# ----------------------------------------------------------------------------

# M6 straps as in the partition grid, VDD and VSS alternating every 2.7 um
set strap_width 0.288
set strap_pitch 5.400
set straps {VDD {} VSS {}}
for {set y 1.500} {$y + $strap_pitch / 2 + $strap_width < $height - 0.54} {set y [expr {$y + $strap_pitch}]} {
  dict lappend straps VDD $y
  dict lappend straps VSS [expr {$y + $strap_pitch / 2}]
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

proc rect {x1 y1 x2 y2} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $y2]
}

set handle [open $output w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $handle "MACRO $master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $handle [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

foreach pin $pins {
  lassign $pin name direction layer x1 y1 x2 y2
  puts $handle "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;"
  puts $handle "    PORT\n      LAYER $layer ;\n        [rect $x1 $y1 $x2 $y2]\n    END\n  END $name"
}

dict for {net positions} $straps {
  set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  puts $handle "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  foreach y $positions {
    puts $handle "        [rect 0.0 $y $width [expr {$y + $strap_width}]]"
  }
  puts $handle "    END\n  END $net"
}

# The partition routes to M6. M5 keeps clear of the pin bands at both edges,
# and M6 is blocked between the straps only.
puts $handle "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $handle "    LAYER $layer ;\n      [rect 0.0 0.0 $width $height]"
}
puts $handle "    LAYER M5 ;\n      [rect 0.0 0.4 $width [expr {$height - 0.4}]]"
set edges [lsort -real [concat [dict get $straps VDD] [dict get $straps VSS]]]
set bottom 0.0
puts $handle "    LAYER M6 ;"
foreach y $edges {
  if {$y - 0.1 > $bottom} {
    puts $handle "      [rect 0.0 $bottom $width [expr {$y - 0.1}]]"
  }
  set bottom [expr {$y + $strap_width + 0.1}]
}
puts $handle "      [rect 0.0 $bottom $width $height]"
puts $handle "  END\nEND $master\n\nEND LIBRARY"
close $handle

puts "stand-in abstract: [format %.3f $width] x [format %.3f $height] um, [llength $pins] signal pin shapes"
