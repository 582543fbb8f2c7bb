source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# The flow routes its global routes. The ECO routes the nets whose wires its repair removed (ROUTE_FROM).
set route_from 7_route_global
if {[info exists ::env(ROUTE_FROM)]} {
  set route_from $::env(ROUTE_FROM)
}
load_stage $route_from
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# CHECKS
# The kit has no antenna rules, so the check only confirms that none are broken by the LEF's.
check_antennas -report_file $build/antenna.rpt
check_placement -verbose
check_supplies route_detail
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/routed_$net.rpt
}

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical_cells [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical_cells $build/final.v

# TIMING ON EXTRACTED WIRES
report_extracted $build/final.spef routed
report_design_area
