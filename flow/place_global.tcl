source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
load_stage 3_power
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# A quick placement by wire length gives the flops the places by which the chains are stitched.
global_placement -density $place_density -overflow 0.3

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -incremental

# CHECKS
check_supplies place_global
check_constraints place_global
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $build/4_global.odb
