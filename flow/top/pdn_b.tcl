# ============================================================================
# pdn_b.tcl : lairg_tm_b power grid with A's M8 phase
# ============================================================================

# The B die is the strip (6.48 um) shorter, so its bump rows, to which the
# grid phases its M8 pairs, sit half the strip lower. M8 pairs in that phase
# left the south strip's M7 stubs without a VSS strap (PDN-0179), so B keeps
# A's M8 phase against the strip. Everything else is the A grid script.
set m8_shift 3.240

# The static drop analysis draws each partition's current at the centre of
# its supply pins. That centre lies 5.40 um lower in B than in A (y = 48.357
# against 53.757 um), since the cut took the strip's straps, while bump rows
# placed from the die's middle come down by only 3.24 um. The nearest VSS
# row then stood 14.69 um above the centre, against 12.53 um in A, and the
# VSS drop read 2.30% in B's first sign-off run (VDD 1.27%; A 1.87% and
# 1.52%). B's rows are lowered by the difference, so that both rails stand
# against the partitions as in A. The bump array's pads are feed points
# only, so the layout does not change.
set pad_lowering 2.160

rename add_pdn_stripe add_pdn_stripe_default
proc add_pdn_stripe {args} {
  set layer  [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
  set index  [lsearch -exact $args -offset]
  set pitch  [lindex $args [expr {[lsearch -exact $args -pitch] + 1}]]
  if {$layer eq "M8" && $index >= 0} {
    set offset [expr {fmod([lindex $args [expr {$index + 1}]] + $::m8_shift, $pitch)}]
    lset args [expr {$index + 1}] $offset
    puts "pdn_b: M8 offset $offset um"
  }
  add_pdn_stripe_default {*}$args
}

source flow/top/pdn.tcl
