source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
load_stage 6_clock
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PIN ACCESS
# The macros' M4 pins are 0.144 um apart on a 0.1 um strip along the pin edge, where their M4 obstruction
# leaves them free. Routed from M5 right above, neighbouring pins' vias broke spacing and shorted, so M5 is
# blocked over that strip and the pins are reached along M4 from the channel. Where a supply strap runs over
# the strip or near it, the strap already holds that M5, and a blockage would only break spacing to it.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set strip [expr {int(round(0.1 * $dbu))}]
set m5 [[[ord::get_db] getTech] findLayer M5]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m5} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {[$inst getOrient] eq "MY" ? [$box xMax] - $strip : [$box xMin]}]
  set high [expr {$low + $strip}]
  set crossed 0
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if {$strap_high > $low - $strip && $strap_low < $high + $strip} {
      set crossed 1
    }
  }
  if {!$crossed} {
    odb::dbObstruction_create $block $m5 $low [$box yMin] $high [$box yMax]
    incr blocked
  }
}
puts "route: M5 blocked over the pin edge of $blocked macros"

# GLOBAL ROUTE
global_route -congestion_report_file $build/congestion_routed.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
# Cells that repair adds or resizes are placed legally and their nets routed again in the same session.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt

# FILL
# Every gap in the rows is filled before detailed routing, decap first, since decap placed after the wires
# can break spacing to them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
check_supplies route_global
estimate_parasitics -global_routing
check_constraints route_global
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $build/route_global_setup_paths.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $build/route_global_hold_paths.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $build/7_route_global.odb
