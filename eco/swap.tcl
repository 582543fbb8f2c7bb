source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $threads
set start $::env(ECO_START)

# BANNED CELLS
set banned {}
foreach name $kit_banned {
  dict set banned $name 1
}
if {![dict size $banned]} {
  error "eco: the kit copy bans no cell"
}
puts "eco: [dict size $banned] cells are banned by the kit update"

read_libraries
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]

# SWAP IN PLACE
# Every flavour of a cell has the same footprint and pins, so a banned SLVT cell becomes the LVT cell of the
# same drive without moving or rerouting. The next drive is taken only where the kit lacks that cell.
proc replacement {name} {
  global db banned
  if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> stem]} {
    return ""
  }
  foreach flavor {L R} {
    set other ${stem}_ASAP7_75t_$flavor
    if {![dict exists $banned $other] && [$db findMaster $other] ne "NULL"} {
      return $other
    }
  }
  return ""
}

set swapped {}
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $banned $name]} {
    continue
  }
  set other [replacement $name]
  if {$other eq ""} {
    lappend missing "[$inst getName] ($name)"
    continue
  }
  set master [$db findMaster $other]
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    lappend missing "[$inst getName] ($name, $other is wider)"
    continue
  }
  $inst swapMaster $master
  dict incr swapped "$name $other"
}
if {[llength $missing]} {
  error "eco: no cell of the same footprint for [llength $missing] banned instances, such as [lrange $missing 0 4]"
}
set report [open $build/swapped.csv w]
puts $report "banned,replacement,instances"
set total 0
foreach pair [lsort [dict keys $swapped]] {
  puts $report [join [list {*}$pair [dict get $swapped $pair]] ,]
  incr total [dict get $swapped $pair]
}
close $report
puts "eco: $total instances swapped in place, by cell in $build/swapped.csv"

# TIMING BEFORE REPAIR
# The swapped design on the updated Liberty and extraction rules, as the repair finds it.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_parasitics
check_supplies eco_swap
extract_parasitics -ext_model_file $rc_rules
write_spef $build/swapped.spef
read_spef $build/swapped.spef
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $build/swapped_setup_paths.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $build/swapped_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/swapped_limits.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $build/1_swapped.odb
