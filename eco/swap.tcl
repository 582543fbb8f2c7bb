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
report_extracted $build/swapped.spef swapped

write_db $build/1_swapped.odb
