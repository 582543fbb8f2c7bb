source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
load_stage 5_placed
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# CLOCK WIRES
# The tree is routed on M4 to M7 and is estimated as M5, whose resistance is under half the kit's default.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. Their clock
# pins are taken off clk here and hung on the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [trace_back $iterm]
    if {$source ne "" && [$source getTypeName] eq "dbBTerm" && [$source getName] eq "clk"} {
      lappend macro_pins $iterm
    }
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "clock: [llength $macro_pins] macro clock pins taken off clk"

# TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tool_options clock_tree_synthesis]

# LEAF NETS OF THE REGISTER TREE
# Nets of the clk tree that reach registers directly, not through a clock gate, with the buffer that drives each.
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(BUF|CKBUF)} $master]} {
      lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
    } elseif {[string match SDF* $master]} {
      incr registers
    }
  }
  if {$registers && $driver ne ""} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
  return $leaves
}
set leaves [tree_leaves [[$block findBTerm clk] getNet]]
puts "clock: [llength $leaves] leaf buffers of clk drive registers without a gate"

# SRAM CLOCK PINS ON THE TREE
# Each macro clock pin gets a chain of buffers of its own, with a buffer at least every macro_clock_step um
# up to the pin, so that its 25 fF and the wire up the macro edge stay off the registers' leaf nets. The
# chains hang macro_clock_lead levels above the leaf buffer nearest to the pin, behind one branch buffer for
# each tree net that they hang on, which keeps that net's load and slew as the tree builder left them.
# The macro is then clocked ahead of its registers, which gives its inputs the hold time that the SRAM views
# ask (50 ps at every corner) with fewer hold buffers, and its read data more time.
proc driving_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc microns {location} {
  global dbu
  lmap value $location {expr {double($value) / $dbu}}
}

set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_branch_buffer BUFx16f_ASAP7_75t_L
set offset [expr {$macro_halo + 1.0}]
set branches {}
set count 0
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set source $best
  for {set level 0} {$level < $macro_clock_lead} {incr level} {
    set parent [driving_buffer [[$source findITerm A] getNet]]
    if {$parent ne ""} {
      set source $parent
    }
  }
  lassign [microns [$source getLocation]] start_x start_y

  # Branch buffer
  if {[dict exists $branches [$source getName]]} {
    $iterm connect [dict get $branches [$source getName]]
  } else {
    $iterm connect [[$source findITerm A] getNet]
    set branch [insert_buffer -buffer_cell $macro_branch_buffer -load_pins [list [$iterm getName]] \
      -location [list $start_x $start_y] -buffer_name clkbuf_macro_branch -net_name clknet_macro_branch]
    dict set branches [$source getName] [[[$block findInst [get_name $branch]] findITerm Y] getNet]
  }

  # Chain to the pin
  set macro [[$iterm getInst] getBBox]
  set side [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
  set end_x [expr {double($x) / $dbu + $side * $offset}]
  set end_y [expr {double($y) / $dbu}]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set steps [expr {max(1, int(ceil($length / $macro_clock_step)))}]
  set load [$iterm getName]
  for {set step $steps} {$step > 0} {incr step -1} {
    set share [expr {double($step) / $steps}]
    set location [list [expr {$start_x + $share * ($end_x - $start_x)}] [expr {$start_y + $share * ($end_y - $start_y)}]]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list $load] -location $location \
      -buffer_name clkbuf_macro_${count}_$step -net_name clknet_macro_${count}_$step]
    set load [get_name $buffer]/A
  }
  puts [format "clock: %s hangs %d levels above the nearest leaf %s, on the branch of %s, by %d buffers over %.1f um" \
    [$iterm getName] $macro_clock_lead [$best getName] [$source getName] $steps $length]
  incr count
}
puts "clock: [dict size $branches] branch buffers for [llength $macro_pins] macro clock pins"

# PORT BUDGETS AFTER THE TREE
# The constraints measure the port budgets from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# REPAIR
# Setup is repaired at SS and hold at both corners, with a margin for the routed wires.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate through the buffer tree that repair builds for its budget.
# The stage fails where a net of it still drives more than scan_enable_fanout loads.
proc enable_tree {net level} {
  global enable_buffers enable_largest enable_depth
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr enable_buffers
      enable_tree [[$inst findITerm Y] getNet] [expr {$level + 1}]
    }
  }
  set enable_largest [expr {max($enable_largest, $loads)}]
  set enable_depth [expr {max($enable_depth, $level)}]
}
set enable_buffers 0
set enable_largest 0
set enable_depth 0
enable_tree [[$block findBTerm scan_en] getNet] 0
puts "clock: scan_en tree of $enable_buffers buffers and inverters, $enable_depth levels, largest fanout $enable_largest"
if {$enable_largest > $scan_enable_fanout} {
  error "clock: a net of the scan_en tree drives $enable_largest loads, over $scan_enable_fanout"
}

# CHECKS
check_macros clock
check_supplies clock
estimate_parasitics -placement
check_constraints clock
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $build/clock_setup_paths.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $build/clock_hold_paths.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $build/6_clock.odb
