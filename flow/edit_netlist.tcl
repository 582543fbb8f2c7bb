source [file join [file dirname [info script]] setup.tcl]

# A copy of the final netlist with the edit of a fault case, for the simulations that must fail on it.
read_db $build/final.odb
source $::env(EDIT_SCRIPT)
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $::env(EDIT_NETLIST)
