# ============================================================================
# floorplan_pin_moved.tcl : one lane pin moved out of byte order
# ============================================================================

# lane_rx_data[9] is moved 1 um east, past two of its neighbours
set block [ord::get_db_block]
set bpin  [lindex [[$block findBTerm {lane_rx_data[9]}] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {1 * [$block getDbUnitsPerMicron]}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
