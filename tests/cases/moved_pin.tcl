# Deliberate fault for the views check: free_ready is moved from the south edge to the north edge before the
# abstract is written. The check must find it on another edge than in the DEF and out of the south order.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set north [expr {double([[$block getDieArea] yMax]) / $dbu}]
place_pin -pin_name free_ready -layer M5 -location [list 120.0 $north] -force_to_die_boundary
