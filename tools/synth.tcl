set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The standard cells come first, since the first library sets the units (ps, fF). The SRAM views follow.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Registers pair by name with the RTL and keep their polarity, so that the equivalence and RTL checks can
# follow them. Constant and equal registers stay, at some area.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
