source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# DESIGN
read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc
set_parasitics

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# MEASURED AREA
# Flops count at the area of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d instances, %d flops, cell area %.1f um2 with scan, macro area %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area $macro_area]

# OUTLINE
# The outline is fixed since RTL freeze. The plan derives its rows and sites from the frozen netlist's measured
# area at the starting utilization and aspect ratio.
initialize_floorplan -rows $core_rows -sites $core_sites -core_space $core_margin -site $site
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites, utilization %.1f%%" \
  $die_width $die_height $core_width [expr {$core_top - $core_bottom}] $core_rows $core_sites \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * ($core_top - $core_bottom))}]]

# MACROS BY QUERY
set banks {}
set queues {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {g_reclaim\\?\[(\d+)\\?\]} $name -> index]} {
    dict set queues $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) is neither a counter bank nor a reclaim queue"
  }
}
if {[dict size $banks] % 2 || [dict size $queues] != 4} {
  error "floorplan: [dict size $banks] banks and [dict size $queues] queues; the plan needs bank pairs and four queues"
}
set banks [lsort -integer -stride 2 -index 0 $banks]
set queues [lsort -integer -stride 2 -index 0 $queues]

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macro pins lie on M4 tracks (pitch 0.048 um from the die corner) only if the macro's lower edge does too.
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Each macro also moves by whole sites, east or west, until an M4 track in x runs through its pins (0.024 um
# wide on the pin edge). The router reaches pins beside these tracks only with spacing faults.
proc on_pin_track {x width orientation} {
  global pin_track_offset pin_track_pitch
  set pin [expr {$orientation eq "MY" ? $x + $width - 0.024 : $x}]
  set track [expr {ceil(($pin - $pin_track_offset) / $pin_track_pitch - 1e-6) * $pin_track_pitch + $pin_track_offset}]
  expr {$track <= $pin + 0.024 + 1e-6}
}

proc place {inst x y orientation} {
  global site_width core_left core_right dbu
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [snap $x $site_width]
  set found ""
  foreach step {0 1 -1 2 -2} {
    set moved [expr {$x + $step * $site_width}]
    if {$found eq "" && [on_pin_track $moved $width $orientation]
        && $moved >= $core_left - 1e-6 && $moved + $width <= $core_right + 1e-6} {
      set found $moved
    }
  }
  if {$found eq ""} {
    error "floorplan: no place near x = $x um puts the pins of [$inst getName] on a track"
  }
  place_macro -macro_name [$inst getName] -location [list $found [snap $y 0.048]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# The pin edge of a fakeram or fakeregfile is its west edge at R0. The left macro of each facing pair
# is mirrored (MY) so that both pin edges face the channel between them.
# Widths are rounded up to whole sites so that every macro lands on the site grid.
lassign [macro_size [lindex [dict values $banks] 0]] bank_width bank_height
lassign [macro_size [lindex [dict values $queues] 0]] queue_width queue_height
set bank_width [snap_up $bank_width $site_width]
set queue_width [snap_up $queue_width $site_width]
set queue_channel [snap_up $queue_channel $site_width]
# Neighbouring macros stand back to back with a gap of two halos between them, and two sites of the row
# are kept for the moves onto the pin tracks.
set pairs [expr {[dict size $banks] / 2}]
set queue_block [expr {2 * $queue_width + $queue_channel}]
set pair_gap [snap_up [expr {2 * $macro_halo}] $site_width]
set row_least [expr {$pairs * (2 * $bank_width + $bank_channel_least) + $pairs * $pair_gap + $queue_block + 2 * $site_width}]
set queues_in_row [expr {$core_width >= $row_least}]
set gaps [expr {($queues_in_row ? $pairs : $pairs - 1) * $pair_gap}]
set free_width [expr {$core_width - 2 * $pairs * $bank_width - $gaps - ($queues_in_row ? $queue_block : 0) - 2 * $site_width}]
set bank_channel [snap [expr {$free_width / $pairs}] $site_width]
if {$bank_channel < $bank_channel_least} {
  error [format "floorplan: bank channels of %.2f um, under the least of %.1f um" $bank_channel $bank_channel_least]
}
puts [format "floorplan: bank channels %.2f um, queue macros %s" $bank_channel \
  [expr {$queues_in_row ? "in the middle of the macro row" : "at the ends of the south band"}]]

# Counter banks in facing pairs along the north edge, with the queue stack in the middle of the row.
set bank_y [expr {$core_top - $bank_height}]
set x $core_left
set pair 0
foreach {index_left left index_right right} $banks {
  if {$queues_in_row && $pair == $pairs / 2} {
    set queue_x $x
    set x [expr {$x + $queue_block + $pair_gap}]
  }
  place $left $x $bank_y MY
  set x [expr {$x + $bank_width + $bank_channel}]
  place $right $x $bank_y R0
  set x [expr {$x + $bank_width + $pair_gap}]
  incr pair
}

# Reclaim queues in two facing pairs, stacked above the sweeper, or else at the ends of the south band.
lassign [dict values $queues] queue0 queue1 queue2 queue3
if {$queues_in_row} {
  set upper_y [expr {$core_top - $queue_height}]
  set lower_y [expr {$upper_y - $queue_height - $pair_gap}]
  place $queue0 $queue_x $upper_y MY
  place $queue1 [expr {$queue_x + $queue_width + $queue_channel}] $upper_y R0
  place $queue2 $queue_x $lower_y MY
  place $queue3 [expr {$queue_x + $queue_width + $queue_channel}] $lower_y R0
} else {
  place $queue0 $core_left $core_bottom MY
  place $queue1 [expr {$core_left + $queue_width + $queue_channel}] $core_bottom R0
  place $queue2 [expr {$core_right - $queue_block}] $core_bottom MY
  place $queue3 [expr {$core_right - $queue_width}] $core_bottom R0
}

# MACRO LEGALITY
check_macros floorplan

# HALOS AND TAPS
# Rows are cut a halo's width around every macro, which keeps cells off the macro edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# The five wide interfaces line the south edge from west to east in the neighbour's port order. Each
# group keeps its own order: valid, ready, then the data bits from bit 0.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set south_groups [list \
  [list ovf_req_valid ovf_req_ready {*}[bits ovf_req_data 64]] \
  [list ovf_rsp_valid ovf_rsp_ready {*}[bits ovf_rsp_data 40]] \
  [list upd_valid upd_ready {*}[bits upd_frame 64] {*}[bits upd_op 8]] \
  [list inflt_alloc_valid inflt_alloc_ready {*}[bits inflt_alloc_frame 16] \
        inflt_retire_valid inflt_retire_ready {*}[bits inflt_retire_frame 16]] \
  [list free_valid free_ready {*}[bits free_frame 32] {*}[bits free_lanes 2]]]

# APB, clocks and resets, and scan along the west edge from the south, all within the south band.
set west_groups [list \
  [list apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 12] {*}[bits apb_pwdata 32] \
        {*}[bits apb_prdata 32] apb_pready apb_pslverr] \
  [list pclk presetn clk rst_n] \
  [list scan_en {*}[bits scan_in 16] {*}[bits scan_out 16]]]

set south_count [llength [concat {*}$south_groups]]
set south_slots [expr {$south_count + [llength $south_groups] - 1}]
set south_pitch [snap [expr {($core_width - 4.0) / $south_slots}] 0.048]
set x [expr {$core_left + 2.0}]
foreach group $south_groups {
  foreach pin $group {
    place_pin -pin_name $pin -layer $south_pin_layer -location [list [expr {[snap $x 0.048] + 0.012}] 0] \
      -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
  }
  set x [expr {$x + $south_pitch}]
}

set y [expr {$core_bottom + 2.0}]
foreach group $west_groups {
  foreach pin $group {
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 [expr {[snap $y 0.048] + 0.012}]] \
      -force_to_die_boundary
    set y [expr {$y + $west_pin_pitch}]
  }
  set y [expr {$y + $west_pin_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

write_db $build/1_floorplan.odb
