# Deliberate fault for the views check: a budget on a port that the block does not have. Reading the
# constraints on the netlist must report it.
set_output_delay 445 -clock [get_clocks clk] [get_ports upd_error]
