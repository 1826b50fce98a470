# ============================================================================
# reroute.tcl : reroute of changed nets on a routed database
# ============================================================================

# A routed database keeps the global-route guides of every net, and the
# detailed router lays its track assignment over every net that has guides,
# wired or not. From a fresh session it therefore routed the whole die
# again (over 400,000 violations in the first iteration on a copy of the
# top with 76 nets to route). With the guides given to the nets to reroute
# alone, the router still took every wired net into each of its tiles and
# swept the whole die in every iteration, 13 minutes each on the partition.
# Every other wired net is therefore held for the route as a special net,
# whose shapes the router takes as fixed: its wire is detached, a copy of
# its shapes stands in as special wiring, and the wire is attached again
# unchanged after the route. The copy includes the router's patches (the
# RECT entries of the wire), which the wire path iterator skips. The router
# takes no account of special wiring in its checks, and its reroute broke
# corner spacing to held wires 7 times on the partition's trial, so held
# nets near the new guides also stand as obstructions during the route.

# ----------------------------------------------------------------------------
# Nets and wires
# ----------------------------------------------------------------------------

# Signal and clock nets with at least two terminals
proc reroute_routable {net} {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

# Shapes of a net's wire, one {layer xmin ymin xmax ymax} a segment and one
# for each end layer of a via, with its whole box
proc reroute_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [[$via getBottomLayer] getName] {*}$box]
        lappend shapes [list [[$via getTopLayer] getName] {*}$box]
      } else {
        lappend shapes [list [[$piece cget -layer] getName] {*}$box]
      }
    }
  }
  foreach patch [reroute_wire_patches $wire] {
    lappend shapes [list [[lindex $patch 0] getName] {*}[lrange $patch 1 end]]
  }
  return $shapes
}

# The router's patches on a wire, one {layer xmin ymin xmax ymax} each. A
# patch is stored as four offsets from the last point of its path (opcode 14
# and three operands), and the decoder gives that point and the layer. One
# decoder serves every call, since deleting them broke the heap.
set reroute_decoder [odb::dbWireDecoder]

proc reroute_wire_patches {wire} {
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  if {[llength $offsets] == 0} {
    return {}
  }
  set patches {}
  set decoder $::reroute_decoder
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 8} {
      lassign [$decoder getPoint] x y
      lassign [lindex $offsets [llength $patches]] x0 y0 x1 y1
      lappend patches [list [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    error "reroute: [llength $offsets] patches stored on the wire of [[$wire getNet] getName], [llength $patches] decoded"
  }
  return $patches
}

# Pin shapes of the net's instance terminals and ports, one list a terminal
proc reroute_pin_shapes {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend terminals $shapes
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals $shapes
  }
  return $terminals
}

# Cells (or ports) of the net's terminals that no shape of its wire touches
proc reroute_uncovered {net wire_shapes} {
  set by_layer [dict create]
  foreach shape $wire_shapes {
    dict lappend by_layer [lindex $shape 0] [lrange $shape 1 end]
  }
  set owners [concat [lmap iterm [$net getITerms] {[$iterm getInst] getName}] \
                     [lmap bterm [$net getBTerms] {$bterm getName}]]
  set uncovered {}
  foreach terminal [reroute_pin_shapes $net] owner $owners {
    set covered 0
    foreach pin $terminal {
      lassign $pin layer x0 y0 x1 y1
      if {![dict exists $by_layer $layer]} continue
      foreach box [dict get $by_layer $layer] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
          set covered 1
          break
        }
      }
      if {$covered} break
    }
    if {!$covered} {
      lappend uncovered $owner
    }
  }
  return $uncovered
}

# State of every routable net: {open uncovered signature}, where the
# signature is the number of wire shapes and the CRC of their list. The
# terminals are checked on every net, or on the nets named in CHECK and
# those whose signature differs from REFERENCE, since the check takes as
# long again as reading the wires.
proc reroute_scan {block {check all} {reference {}}} {
  set state [dict create]
  set ::reroute_cells [dict create]
  foreach net [$block getNets] {
    if {![reroute_routable $net]} continue
    set name [$net getName]
    set shapes [reroute_wire_shapes $net]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer in $::reroute_cell_layers} {
        for {set gx [expr {$x0 / $::reroute_bucket}]} {$gx <= $x1 / $::reroute_bucket} {incr gx} {
          for {set gy [expr {$y0 / $::reroute_bucket}]} {$gy <= $y1 / $::reroute_bucket} {incr gy} {
            dict lappend ::reroute_cells "$gx $gy" [list $name $x0 $y0 $x1 $y1]
          }
        }
      }
    }
    set open [expr {[llength $shapes] == 0}]
    set signature "[llength $shapes]:[zlib crc32 $shapes]"
    set uncovered {}
    if {!$open && ($check eq "all" || [dict exists $check $name]
                   || ([dict exists $reference $name] && [lindex [dict get $reference $name] 2] ne $signature))} {
      set uncovered [reroute_uncovered $net $shapes]
    }
    dict set state $name [list $open $uncovered $signature]
  }
  return $state
}

# Wires on the cells' pin layer and the layer above are indexed in squares
# of this size (dbu)
set reroute_cell_layers {M1 M2}
set reroute_bucket 2000

# Nets outside NAMES whose wire lies on the pin layer or the layer above
# inside one of the cells CELLS and is not connected to it: the wires that a
# new, resized or moved cell now stands on, which the router cannot move
# once they are held. A short of such a wire with a new cell's access on M2
# stayed to the router's last iteration. Uses the index of the last scan.
proc reroute_over_cells {block cells names} {
  set found [dict create]
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} continue
    set own [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own [[$iterm getNet] getName] 1
      }
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set gx [expr {$x0 / $::reroute_bucket}]} {$gx <= $x1 / $::reroute_bucket} {incr gx} {
      for {set gy [expr {$y0 / $::reroute_bucket}]} {$gy <= $y1 / $::reroute_bucket} {incr gy} {
        if {![dict exists $::reroute_cells "$gx $gy"]} continue
        foreach entry [dict get $::reroute_cells "$gx $gy"] {
          lassign $entry net sx0 sy0 sx1 sy1
          if {[dict exists $own $net] || $net in $names} continue
          if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
            dict set found $net $cell
          }
        }
      }
    }
  }
  return $found
}

proc reroute_write_signatures {state path} {
  set handle [open $path w]
  dict for {name entry} $state {
    puts $handle "$name [lindex $entry 2]"
  }
  close $handle
}

# The router's report escapes the brackets of a bus net as the database
# names it; a name is looked up as written, then with its escapes removed
# or added
proc reroute_find_net {block name} {
  foreach candidate [list $name [string map {\\ {}} $name] \
                       [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return "NULL"
}

# Holds NET for the route: its shapes as special wiring, its wire detached.
# Returns {net wire swire}.
proc reroute_hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$piece cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  foreach patch [reroute_wire_patches $wire] {
    odb::dbSBox_create $swire {*}$patch NONE
  }
  $wire detach
  $net setSpecial
  return [list $net $wire $swire]
}

proc reroute_release {entry} {
  lassign $entry net wire swire
  if {[dict exists $::reroute_blockages [$net getName]]} {
    foreach blockage [dict get $::reroute_blockages [$net getName]] {
      odb::dbObstruction_destroy $blockage
    }
    dict unset ::reroute_blockages [$net getName]
  }
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

# The router's checker read no marker at all around the trial's rerouted
# wires once every other net was held as special wiring, and 22 on the same
# database with nothing held. Held nets near the new guides therefore also
# stand as obstructions, which the router does check, on M2 and above.
# Their vias onto M1 pins are left out, so that pin access is unchanged. The
# margin (um) around each guide covers every spacing rule of the kit. An
# obstruction box ends where its wire goes on, and the router read a false
# end-of-line marker at one such joint on the trial and spent 45 iterations
# on it, which the checker on the released wires did not confirm.
set reroute_blockages [dict create]
set reroute_ring 1.0

proc reroute_obstruct {held names} {
  set block [ord::get_db_block]
  set margin [expr {round($::reroute_ring * [$block getDbUnitsPerMicron])}]
  set bucket [expr {4 * $margin}]
  set boxes [dict create]
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      set x0 [expr {[$box xMin] - $margin}]
      set y0 [expr {[$box yMin] - $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
        for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
          dict lappend boxes "$gx $gy" [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }

  set count 0
  dict for {name entry} $held {
    if {[dict exists $::reroute_blockages $name]} continue
    set shapes {}
    set near 0
    foreach sbox [[lindex $entry 2] getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M1"} continue
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } elseif {[[$sbox getTechLayer] getName] ne "M1"} {
        lappend shapes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      for {set gx [expr {$x0 / $bucket}]} {!$near && $gx <= $x1 / $bucket} {incr gx} {
        for {set gy [expr {$y0 / $bucket}]} {!$near && $gy <= $y1 / $bucket} {incr gy} {
          if {![dict exists $boxes "$gx $gy"]} continue
          foreach box [dict get $boxes "$gx $gy"] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} break
    }
    if {!$near} continue
    set blockages {}
    foreach shape $shapes {
      lappend blockages [odb::dbObstruction_create $block {*}$shape]
    }
    dict set ::reroute_blockages $name $blockages
    incr count
  }
  puts "reroute: $count held nets near the new guides also stand as obstructions"
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# Reroutes the nets NAMES and, with -scan, every net that has no wire or a
# terminal that its wire does not touch. Reports go to PREFIX_nets.txt (the
# nets rerouted and why), PREFIX_drc.rpt (the router's markers) and
# PREFIX_wires_before.txt and _after.txt (a signature of every wire). Returns
# the number of nets rerouted. Nothing in the database changes when there is
# nothing to reroute.
proc reroute {names prefix args} {
  set block [ord::get_db_block]
  set scan [expr {"-scan" in $args}]
  set start [clock seconds]

  set reasons [dict create]
  foreach name $names {
    set net [reroute_find_net $block $name]
    if {$net eq "NULL"} {
      error "reroute: no net $name"
    }
    dict set reasons [$net getName] listed
  }

  set before {}
  if {$scan} {
    set before [reroute_scan $block]
  } elseif {[dict size $reasons]} {
    set before [reroute_scan $block $reasons]
  }
  if {$scan} {
    set cells [dict create]
    dict for {name entry} $before {
      lassign $entry open uncovered
      if {$open} {
        if {![dict exists $reasons $name]} {
          dict set reasons $name open
        }
      } elseif {[llength $uncovered]} {
        foreach cell $uncovered {
          dict set cells $cell 1
        }
        if {![dict exists $reasons $name]} {
          dict set reasons $name "off the wire at [lsort -unique $uncovered]"
        }
      }
    }
    dict for {name cell} [reroute_over_cells $block [dict keys $cells] [dict keys $reasons]] {
      dict set reasons $name "wire inside $cell"
    }
    puts "reroute: [dict size $before] routable nets scanned in [expr {[clock seconds] - $start}] s"
  }
  if {[dict size $reasons] == 0} {
    puts "reroute: nothing to reroute"
    return 0
  }
  reroute_write_signatures $before ${prefix}_wires_before.txt

  # Wires of the nets to reroute, every stored guide, and every other wire
  # held
  set guides 0
  set held [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $reasons $name] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
      incr guides
    }
    if {![dict exists $reasons $name] && [reroute_routable $net] && [$net getWire] ne "NULL"} {
      dict set held $name [reroute_hold $net]
    }
  }
  puts "reroute: [dict size $reasons] nets to reroute, [dict size $held] nets held, $guides stored guides removed"

  # A new or resized cell has no pin access in the database's catalog, and
  # with such a mixed catalog the router stopped on a segmentation fault in
  # writing its access points back (dbITerm::setAccessPoint). The catalog
  # is cleared, so that the router finds the access of every cell again.
  reroute_clear_access $block

  set failed [catch {
    reroute_route $prefix reasons held
    set markers [detailed_route_num_drvs]
  } message]
  dict for {name entry} $held {
    reroute_release $entry
  }
  if {$failed} {
    error "reroute: $message"
  }

  # Wires after the route, and the terminals of every net whose wire changed
  set after [reroute_scan $block $reasons $before]
  reroute_write_signatures $after ${prefix}_wires_after.txt
  set open {}
  set changed {}
  dict for {name entry} $after {
    if {[lindex $entry 0] || [llength [lindex $entry 1]]} {
      lappend open $name
    }
    if {![dict exists $reasons $name]
        && (![dict exists $before $name] || [lindex [dict get $before $name] 2] ne [lindex $entry 2])} {
      lappend changed $name
    }
  }

  # A marker on a held wire needs that net rerouted too, by another run
  # that names it
  set stuck {}
  if {$markers > 0} {
    foreach name [reroute_marker_nets ${prefix}_drc.rpt] {
      if {![dict exists $reasons $name]} {
        lappend stuck $name
      }
    }
    puts "reroute: held nets at markers, to be rerouted by another run: $stuck"
  }

  set handle [open ${prefix}_nets.txt w]
  dict for {name reason} $reasons {
    puts $handle "$name\t$reason"
  }
  foreach name $changed {
    puts $handle "$name\tmoved by the router"
  }
  close $handle

  set seconds [expr {[clock seconds] - $start}]
  puts "reroute: [dict size $reasons] nets rerouted, [llength $changed] other nets changed, $markers markers, $seconds s"
  if {[llength $open]} {
    error "reroute: [llength $open] nets left open or off a terminal: [lrange $open 0 9]"
  }
  return [dict size $reasons]
}

proc reroute_clear_access {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
}

# Global and detailed route of the nets in the dict REASONS_NAME, with the
# held nets of the dict HELD_NAME. A net that the global router leaves
# without guides would be skipped by the detailed router without a word. The router can stop on a pin that it
# finds no access to (DRT-1231); the net of that pin is then rerouted too
# and the router run again.
proc reroute_route {prefix reasons_name held_name} {
  upvar $reasons_name reasons
  upvar $held_name held
  set block [ord::get_db_block]
  reroute_global [dict keys $reasons]
  reroute_obstruct $held [dict keys $reasons]
  # The router reads false end-of-line markers where an obstruction box ends
  # and its wire goes on, and would spend its full 64 iterations on them. It
  # stops at 20, and the check in a fresh session judges the real wires.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc ${prefix}_drc.rpt -verbose 1 -droute_end_iter 20} message]} break
    if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      error $message
    }
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [dict exists $reasons [[$iterm getNet] getName]]} {
      error $message
    }
    set net [$iterm getNet]
    set name [$net getName]
    puts "reroute: attempt $attempt stopped at $pin, its net $name is rerouted too"
    dict set reasons $name "no access at $pin"
    if {[dict exists $held $name]} {
      reroute_release [dict get $held $name]
      dict unset held $name
    }
    odb::dbWire_destroy [$net getWire]
    reroute_global [dict keys $reasons]
    reroute_obstruct $held [dict keys $reasons]
  }
}

# Signal nets named in the router's marker report
proc reroute_marker_nets {path} {
  set names [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          set net [reroute_find_net [ord::get_db_block] $name]
          if {$net ne "NULL"} {
            dict set names [$net getName] 1
          }
        }
      }
    }
  }
  close $handle
  return [dict keys $names]
}

# Global route of NAMES only, each of which must get guides
proc reroute_global {names} {
  set block [ord::get_db_block]
  foreach name $names {
    grt::add_net_to_route [$block findNet $name]
  }
  global_route -congestion_iterations 50
  set missing {}
  foreach name $names {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "reroute: the global router gave no guides to [llength $missing] nets: [lrange $missing 0 9]"
  }
}
