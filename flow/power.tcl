source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
load_stage 2_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M5 and M6, sparse M7 straps that join M6 to M8 (both run
# east-west), and a mesh on M8 and M9 whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's V6 and V8 spacing rules need wider cut pitches than pdngen's default via arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAMs' supply pins run east-west on M4. The core's M5 straps, 5.4 um apart, left only one or two pairs
# on each 8.4 um queue macro, whose drop then passed the limit. Each macro gets M5 straps of its own at a
# quarter of that pitch, joined to its M4 pins and to the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/power_$net.rpt
}

write_db $build/3_power.odb
