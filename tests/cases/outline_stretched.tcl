# ============================================================================
# outline_stretched.tcl : die widened by 5%
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set width [expr {[$die dx] * 105 / 100}]
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]
$block setDieArea $outline
puts "case: die widened to [expr {$width / double([$block getDbUnitsPerMicron])}] um"
