source [file join [file dirname [info script]] setup.tcl]

# The database is the floorplan's (before placement) or the placed one. The fault case edits it first.
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0

proc verdict {name pass detail} {
  global failures
  puts "check: [expr {$pass ? "PASS" : "FAIL"}] $name: $detail"
  if {!$pass} {
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - $aspect_ratio) < 0.01 * $aspect_ratio}] \
  [format "die %.3f x %.3f um, width over height %.3f" [um [$die dx]] [um [$die dy]] $ratio]
set core_rows_found [expr {int(round([um [$core dy]] / $row_height))}]
set core_sites_found [expr {int(round([um [$core dx]] / $site_width))}]
verdict frozen_outline [expr {$core_rows_found == $core_rows && $core_sites_found == $core_sites
                              && [$core xMin] == [$die xMin] + round($core_margin * $dbu)
                              && [$core yMin] == [$die yMin] + round($core_margin * $dbu)}] \
  [format "core of %d rows of %d sites, %.3f um inside the die, against %d rows of %d sites" \
    $core_rows_found $core_sites_found [um [expr {[$core xMin] - [$die xMin]}]] $core_rows $core_sites]

# UTILIZATION AND THRESHOLD VOLTAGES
# Before placement the cells must fill the starting share of the core. After it, repair only adds. Taps,
# fill and decap are left out of both counts.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[$master getName] ne $tap_cell && [$master getName] ni $fill_cells} {
    set cell_area [expr {$cell_area + [area $master]}]
    incr cells
    incr slvt [string match *_ASAP7_75t_SL [$master getName]]
    incr placed [$inst isPlaced]
  }
}
set used [expr {($cell_area + $macro_area) / $core_area}]
if {$placed} {
  verdict utilization [expr {$used >= $utilization - 0.005}] \
    [format "cells and macros fill %.2f%% of the core after placement, from %.0f%% at the floorplan" \
      [expr {100 * $used}] [expr {100 * $utilization}]]
} else {
  verdict utilization [expr {abs($used - $utilization) < 0.005}] \
    [format "cells and macros fill %.2f%% of the core at the floorplan, against %.0f%%" \
      [expr {100 * $used}] [expr {100 * $utilization}]]
}
verdict slvt [expr {$slvt <= 0.35 * $cells}] \
  [format "%d of %d cells are SLVT (%.1f%%, at most 35%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# MACROS
# Left macros of facing pairs are mirrored, right ones are not, and the pin edges face a channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set orientation [$inst getOrient]
  verdict orientation/[$inst getName] [expr {$orientation in {R0 MY}}] $orientation
}

proc pin_edge {inst} {
  set box [$inst getBBox]
  expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}
}

proc check_pairs {kind pattern least} {
  global macros
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  foreach {index inst} [lsort -integer -stride 2 -index 0 $found] {
    if {$index % 2} {
      continue
    }
    set partner [dict get $found [expr {$index + 1}]]
    set channel [um [expr {[pin_edge $partner] - [pin_edge $inst]}]]
    verdict channel/$kind$index [expr {[$inst getOrient] eq "MY" && [$partner getOrient] eq "R0" && $channel >= $least - 0.06}] \
      [format "%s %s and %s %s face a %.2f um channel (at least %.1f)" \
        [$inst getOrient] [$inst getName] [$partner getOrient] [$partner getName] $channel $least]
  }
}
check_pairs bank {^g_bank\\?\[(\d+)\\?\]} $bank_channel_least
check_pairs queue {^g_reclaim\\?\[(\d+)\\?\]} $queue_channel

# The banks stand along the north edge, with their tops at the core's.
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set gap [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    verdict north/[$inst getName] [expr {$gap >= 0 && $gap < 0.1}] [format "%.3f um below the core's top" $gap]
  }
}

# KEEP-OUTS
# No standard cell stands within the halo of a macro.
set intruders 0
if {$placed} {
  set halo [expr {int(round($macro_halo * $dbu)) - 1}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
          && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr intruders
      }
    }
  }
}
verdict keepout [expr {$intruders == 0}] [format "%d cells within %.2f um of a macro" $intruders $macro_halo]

# PINS
# The wide interfaces line the south edge in their port order from west to east. APB, clocks, resets and
# scan go on the west edge.
set south_order {ovf_req ovf_rsp upd inflt free}
set west_groups {apb clk rst_n pclk presetn scan}
set spans {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set group ""
  foreach prefix [concat $south_order $west_groups] {
    if {$group eq "" && [string match ${prefix}* $name]} {
      set group $prefix
    }
  }
  set edge [expr {[$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : "other"}]
  set wanted [expr {$group in $south_order ? "south" : "west"}]
  if {$edge ne $wanted} {
    lappend misplaced "$name ($edge)"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[scan $layer M%d number] != 1 || $number > 7} {
    lappend misplaced "$name ($layer)"
  }
  if {$group in $south_order} {
    set x [$box xMin]
    if {![dict exists $spans $group]} {
      dict set spans $group [list $x $x]
    }
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "off their edge or above M7: [lrange $misplaced 0 9]" : "every pin on its edge, on M7 or below"}]

set ordered 1
set previous ""
foreach group $south_order {
  if {$previous ne "" && [lindex [dict get $spans $group] 0] <= [lindex [dict get $spans $previous] 1]} {
    set ordered 0
  }
  set previous $group
}
verdict south_order $ordered [join [lmap group $south_order {
  format "%s %.1f-%.1f" $group {*}[lmap x [dict get $spans $group] {um $x}]
}] ", "]

# ROUTING LAYERS
# Signals stay on M7 and below, and the supply nets reach the block's pins on M9.
verdict routing_layers [expr {[lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"}] \
  "signals $signal_layers, clocks $clock_layers"
foreach name {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  verdict supply_pins/$name [expr {[lsort -unique $layers] eq "M9"}] "pins on [lsort -unique $layers]"
}

# SCAN
# Every flop is a scan flop on a chain of one clock, with its enable from scan_en. Each chain is traced
# from its scan output back to its scan input.
if {$placed} {
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict set flops [$inst getName] $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain [$inst getName]
    }
  }
  verdict scan_flops [expr {![llength $plain]}] "[dict size $flops] scan flops, [llength $plain] others"

  set enables 0
  dict for {name inst} $flops {
    set source [trace_back [$inst findITerm SE]]
    if {$source ne "" && [$source getTypeName] eq "dbBTerm" && [$source getName] eq "scan_en"} {
      incr enables
    }
  }
  verdict scan_enable [expr {$enables == [dict size $flops]}] "$enables of [dict size $flops] enables come from scan_en"

  set visited {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set source [trace_net [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set length 0
    set clocks {}
    set last ""
    set broken ""
    while {1} {
      if {$source eq ""} {
        set broken "an undriven link"
        break
      }
      if {[$source getTypeName] eq "dbBTerm"} {
        if {[$source getName] ne "scan_in\[$chain\]"} {
          set broken "starts at [$source getName]"
        }
        break
      }
      set inst [$source getInst]
      if {![dict exists $flops [$inst getName]] || [dict exists $visited [$inst getName]]} {
        set broken "runs through [$inst getName]"
        break
      }
      if {$last eq ""} {
        set last [$inst getName]
      }
      dict set visited [$inst getName] $chain
      dict set clocks [clock_port $inst] 1
      incr length
      set source [trace_back [$inst findITerm SI]]
    }
    set domain [expr {$chain == $scan_chain_pclk ? "pclk" : "clk"}]
    verdict chain/$chain [expr {$broken eq "" && [dict keys $clocks] eq $domain && ![regexp {_sync\.} $last]}] \
      [expr {$broken ne "" ? $broken : "$length flops on [dict keys $clocks], ending at $last"}]
  }
  verdict chains_cover [expr {[dict size $visited] == [dict size $flops]}] \
    "[dict size $visited] of [dict size $flops] scan flops are on a chain"
}

# KIT UPDATE
# After the kit update no banned cell may stay, and the ECO keeps the frozen database's outline, macros and
# pins exactly.
if {[info exists ::env(FLOW_KIT)]} {
  set left {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_banned} {
      dict incr left [[$inst getMaster] getName]
    }
  }
  verdict banned [expr {![dict size $left]}] [expr {[dict size $left] ? "banned cells left: $left" : "no cell of [llength $kit_banned] banned ones"}]
}

# The outline, each macro's place and each pin's shapes, as lines of text. The frozen database's lines are
# written once and compared with the ECO's.
set facts [list "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]" "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"]
foreach inst $macros {
  lappend facts "macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend facts "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
set facts [lsort $facts]
if {[info exists ::env(CHECK_FACTS)]} {
  set out [open $::env(CHECK_FACTS) w]
  puts $out [join $facts \n]
  close $out
}
if {[info exists ::env(CHECK_FROZEN_FACTS)]} {
  set in [open $::env(CHECK_FROZEN_FACTS)]
  set frozen [split [string trim [read $in]] \n]
  close $in
  set lost {}
  set new {}
  foreach line $frozen {
    if {$line ni $facts} {
      lappend lost $line
    }
  }
  foreach line $facts {
    if {$line ni $frozen} {
      lappend new $line
    }
  }
  verdict frozen [expr {![llength $lost] && ![llength $new]}] [expr {[llength $lost] || [llength $new]
    ? "[llength $lost] lines of the frozen database differ, such as [lrange $lost 0 2], against [lrange $new 0 2]"
    : "outline, [llength $macros] macros and [llength [$block getBTerms]] pins as in the frozen database"}]
}

# VERDICT
if {$failures} {
  puts "check: FAIL, $failures failures"
  exit 1
}
puts "check: PASS"
