source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $threads
load_stage 1_swapped
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# START STATE
# Each cell's master and place, and each net's pins, to tell later which cells the repair added, resized or
# moved and which nets it rewired.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# REPAIR ON EXTRACTED WIRES
# The design is timed on the updated rules' extraction of the start database. The fill leaves the rows
# first, so that new and resized cells find room. Setup repair changes only cells of failing paths.
read_spef $::env(ECO_SPEF)
remove_fillers
global_route -start_incremental
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup {*}[tool_options eco_repair_timing]
repair_timing -hold -hold_margin $eco_hold_margin

# LEGAL PLACEMENT
# Cells that the repair left as they were are locked while new and resized cells are legalized, so that only
# those move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 3]
}
check_placement -verbose

# CHANGED CELLS
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[list $x $y] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set removed {}
dict for {name state} $start_cells {
  if {[$block findInst $name] eq "NULL" && [lindex $state 0] ni $fill_cells} {
    lappend removed $name
  }
}
puts "eco: repair added [llength $added] cells, resized [llength $resized], moved [llength $moved] and removed [llength $removed]"

# FILL
filler_placement $fill_cells
global_connect
check_supplies eco_repair

# REROUTED NETS
# The wires of every net that was rewired or reaches a new, resized or moved cell are removed, so that the
# router lays them again. Other nets keep their wires.
set rerouted {}
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net])} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
puts "eco: [dict size $rerouted] nets are routed again"
set report [open $build/changed.csv w]
puts $report "change,instance,master"
foreach {kind list} [list added $added resized $resized moved $moved] {
  foreach inst $list {
    puts $report "$kind,[$inst getName],[[$inst getMaster] getName]"
  }
}
foreach name $removed {
  puts $report "removed,$name,[lindex [dict get $start_cells $name] 0]"
}
close $report
set report [open $build/rerouted.txt w]
puts $report [join [lsort [dict keys $rerouted]] \n]
close $report

# CHECKS
estimate_parasitics -global_routing
check_constraints eco_repair
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $build/2_repaired.odb
