# ============================================================================
# names.tcl : lairg_tm nets renamed apart from their drivers
# ============================================================================

# The clock stage and the repair name each new net after the buffer that
# drives it. Verilog allows no wire and cell of one name, and a net named as
# an instance keeps its extracted parasitics from the timer, so such nets
# take a suffix. The reroute stage renames them before its extraction and
# the final stage again for what came after.
proc rename_nets {} {
  set renamed 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$::block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}
