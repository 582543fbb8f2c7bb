# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Clock-network slew is held to 60 ps at every corner, the sign-off bound at the typical corner, so that
# the tree is built to meet it at the slow corner.
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Shift mode selects the scan inputs of every register and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# Every input is driven by a BUFx4_ASAP7_75t_R and every output sees 4 fF, a neighbour's input and its wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc port_budget {ports reference budget} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# clk: every port of the core interfaces, the core reset and the chains of clk registers
set core_ports [list rst_n ovf_* upd_* inflt_* free_*]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core_ports $core_reference 4000

# pclk: APB, its reset and chain 15, which holds the pclk registers
port_budget {apb_* presetn scan_in[15] scan_out[15]} $apb_reference 4000

# APB CROSSING
# clk and pclk stay asynchronous while the chains shift. The handshake between them works as in functional
# mode, and every register takes its scan input, so the crossing keeps the functional bound of one clk period
# and its hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# rst_n and presetn are asynchronous in every mode and each enters a two-flop synchronizer, which takes its
# scan input while the chains shift. As in functional mode, each is bounded to one period of its
# synchronizer's clock, here the shift period, and its hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
