source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
load_stage 4_global
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

# CHECKS
check_macros place_detail
check_supplies place_detail
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/placed_$net.rpt
}

# ROUTING ESTIMATE
# Global routing here only measures the congestion of the placement.
global_route -allow_congestion -verbose -congestion_report_file $build/congestion.rpt

# TIMING AT SS
estimate_parasitics -placement
check_constraints place_detail
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $build/setup_paths.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $build/hold_paths.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

write_db $build/5_placed.odb
write_def $build/placed.def
write_verilog -remove_cells [list $tap_cell] $build/placed.v

# EQUIVALENCE COPY
# The equivalence proof covers functional mode, so its copy of the netlist has no scan outputs.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_cell] $build/placed_equiv.v
