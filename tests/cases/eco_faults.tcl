# Deliberate faults for the layout check of the ECO database: one banned cell put back and one counter bank
# moved east by one site. The check must fail on each.

set block [ord::get_db_block]
set db [ord::get_db]
set banned_master [$db findMaster AND2x2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_L"} {
    $inst swapMaster $banned_master
    break
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    break
  }
}
