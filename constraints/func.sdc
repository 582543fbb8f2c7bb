# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Clock-network slew is held to 60 ps at every corner, the sign-off bound at the typical corner, so that
# the tree is built to meet it at the slow corner.
set_max_transition -clock_path 60 [all_clocks]

# MODE
# The layout reads this file with SCAN_EN_FREE set, so that shift paths get hold repair at the functional period.
# Otherwise functional mode holds the scan multiplexers and the clock gates' test enables off.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# clk: overflow, update, in-flight and free-frame interfaces
port_budget {ovf_*} $core_reference 555
port_budget {upd_*} $core_reference 445
port_budget {inflt_*} $core_reference 445
port_budget {free_*} $core_reference 500

# pclk: APB
port_budget {apb_*} $apb_reference 4000

# SCAN PORTS
# Scan ports are idle in functional mode but still timed, against the clock of their chain, so that no path
# needs an exception. They take 40% of the period, the share that shift mode gives. Chain 15 holds the pclk
# registers.
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
if {[info exists ::env(SCAN_EN_FREE)]} {
  lappend core_scan scan_en
}
port_budget $core_scan $core_reference 445
port_budget {scan_in[15] scan_out[15]} $apb_reference 4000

# RESETS
# rst_n and presetn are asynchronous and each enters a two-flop synchronizer. Each arrives at the edge of the
# synchronizer's clock and is bounded to one period of that clock instead of a port budget, with no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB CROSSING
# Register accesses cross between pclk and clk by a four-phase handshake with two-flop synchronizers, and the data is
# held while it crosses. One clk period bounds the skew between the bits in both directions, and hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
