source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $threads
load_stage 2_repaired
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# Only the nets without wires are laid. The router may still move a neighbour's wire to clear a violation.
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# CHECKS
check_antennas -report_file $build/antenna.rpt
check_placement -verbose
check_supplies eco_route
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/routed_$net.rpt
}

# FINAL VIEWS
write_db $build/final.odb
write_def $build/final.def
set physical_cells [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical_cells $build/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
read_spef $build/final.spef
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $build/routed_setup_paths.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $build/routed_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/routed_limits.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
