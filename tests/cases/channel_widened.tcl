# ============================================================================
# channel_widened.tcl : u_part7 moved 10 um east
# ============================================================================

set block [ord::get_db_block]
set inst  [$block findInst u_part7]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
puts "case: u_part7 moved from $x to [lindex [$inst getLocation] 0]"
