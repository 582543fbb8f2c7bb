# Deliberate faults for the layout check: bank 0 left unmirrored, an update pin moved east of the
# free-frame pins, a clock pin moved to the north edge, and the core one row short of the frozen outline.
# The check must fail on each.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {^g_bank\\?\[0\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set die [$block getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set east [expr {double([$die xMax]) / $dbu - 1.0}]
set north [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name upd_valid -layer M5 -location [list $east 0] -force_to_die_boundary
place_pin -pin_name clk -layer M5 -location [list 20.0 $north] -force_to_die_boundary

set core [$block getCoreArea]
set short [odb::Rect]
$short init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - round($row_height * $dbu)}]
$block setCoreArea $short
