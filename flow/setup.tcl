# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_lib_dir $platform/lib/NLDM
set rc_script $platform/setRC.tcl
set rc_rules $platform/rcx_patterns.rules

# KIT UPDATE
# An updated copy of the standard cells' Liberty and of the RC files, written at build time, takes the place of
# the installed files. Its banned cells have no timing model and stay unused.
set kit_banned {}
if {[info exists ::env(FLOW_KIT)]} {
  set lib_dir $::env(FLOW_KIT)/lib
  set rc_script $::env(FLOW_KIT)/setRC.tcl
  set rc_rules $::env(FLOW_KIT)/rcx_patterns.rules
  set banned_file [open $::env(FLOW_KIT)/banned.txt]
  set kit_banned [split [string trim [read $banned_file]] \n]
  close $banned_file
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set flavors {R L SL}
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

# DESIGN
set design snipe_rce
set build $::env(FLOW_BUILD)
set sdc $::env(FLOW_SDC)
set threads $::env(FLOW_THREADS)

# CORNERS
# Setup is closed at SS and hold at both corners. The SRAM views are typical only and serve at both.
set corners {ss SS ff FF}

# The kit's files are compressed but for the sequential cells. A copy may hold them either way.
proc kit_library {name} {
  global lib_dir
  foreach file [list $lib_dir/$name $lib_dir/$name.gz] {
    if {[file exists $file]} {
      return $file
    }
  }
  error "no Liberty file $name in $lib_dir"
}

proc corner_libraries {corner} {
  global macro_lib_dir flavors macro_masters
  set files {}
  foreach flavor $flavors {
    set vt ${flavor}VT
    lappend files [kit_library asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib]
    lappend files [kit_library asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib]
    lappend files [kit_library asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib]
    lappend files [kit_library asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib]
    lappend files [kit_library asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  foreach macro $macro_masters {
    lappend files $macro_lib_dir/$macro.lib
  }
  return $files
}

proc read_libraries {} {
  global corners
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $name $file
    }
  }
}

proc read_kit {} {
  global platform tech_lef flavors macro_masters
  read_lef $tech_lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_libraries
}

# Later stages start from the database of the stage before.
proc load_stage {stage} {
  global build sdc
  read_libraries
  read_db $build/$stage.odb
  read_sdc $sdc
  set_parasitics
}

# STAGE CHECKS
# A stage fails where the constraints leave a port or an endpoint untimed.
proc check_constraints {stage} {
  global build
  set report $build/$stage.check_setup.rpt
  check_setup -verbose > $report
  if {[file size $report]} {
    error "$stage: the constraints leave gaps, listed in $report"
  }
}

# A stage fails where a macro leaves the core or the manufacturing grid, or overlaps another.
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {int(round(0.001 * [[[ord::get_db] getTech] getDbUnitsPerMicron]))}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$stage: [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "$stage: [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set with [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$with xMax] && [$with xMin] < [$box xMax]
          && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
        error "$stage: [$inst getName] overlaps [$other getName]"
      }
    }
  }
}

# A stage fails where a cell's supply pin is on no supply net.
proc check_supplies {stage} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins are on no supply net, such as [lrange $open 0 4]"
  }
}

# PARASITICS
# M8 and M9 carry only power and get the extraction rules' resistance, which the kit's RC script lacks.
proc set_parasitics {} {
  global rc_script
  source $rc_script
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# TIMING ON EXTRACTED WIRES
# The design is extracted with the kit's rules into $spef and timed on it, with the worst setup paths at SS, hold
# paths at FF and limit violations written to reports named after $name.
proc report_extracted {spef name} {
  global rc_rules build
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  read_spef $spef
  report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $build/${name}_setup_paths.rpt
  report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $build/${name}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${name}_limits.rpt
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# CELLS
# Flops without a scan twin and latches stay out, and so do SLVT sequential cells, which the kit's
# announced update bars. The x1p and xp sizes stay out as in the kit's own flow.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* DFF*_SL SDF*_SL}
lappend dont_use {*}$kit_banned
set tap_cell TAPCELL_ASAP7_75t_R

# Every DFFHQN becomes the SDFH of the same drive, and every DFFLQN the SDFL.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  if {[regexp {^DFFLQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    return SDFLx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

# TRACING
# A net's driver is followed back through buffers, inverters and clock gates to an input port or another cell.
proc trace_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(CK)?(BUF|INV)|^HB} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

proc trace_back {iterm} {
  trace_net [$iterm getNet]
}

# The name of the port that clocks a flop, or "".
proc clock_port {inst} {
  set source [trace_back [$inst findITerm CLK]]
  if {$source ne "" && [$source getTypeName] eq "dbBTerm"} {
    return [$source getName]
  }
  return ""
}

# FLOORPLAN SETTINGS
# The outline is frozen: 565 rows of 4277 sites inside a 2.16 um margin, a die of 235.278 x 156.870 um. The
# layout check holds utilization and aspect ratio to the two figures below.
set utilization 0.53
set aspect_ratio 1.5
set core_margin 2.16
set core_rows 565
set core_sites 4277
set bank_channel_least 15.0
set queue_channel 10.0
set macro_halo 1.08
set pin_track_offset 0.009
set pin_track_pitch 0.036
set tap_distance 25
set south_pin_layer M5
set west_pin_layer M4
set west_pin_pitch 0.48

# SCAN SETTINGS
set scan_chains 16
set scan_chain_pclk 15

# PLACEMENT SETTINGS
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE SETTINGS
# Skew and slew bounds are in ps. The slew bound is the slow corner's aim at register pins and stays
# below the constraints' clock-path limit, which the clock report holds at every corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 50
set clock_skew_limit 30
set clock_slew_aim 55
set macro_clock_lead 3
set macro_clock_step 40
set hold_margin 6
set scan_enable_fanout 64

# ECO SETTINGS
# The frozen design's hold slack at FF came within 0.4 ps of sign-off's on the flow's own extraction, so the
# ECO repairs hold to 3 ps on that extraction.
set eco_hold_margin 3

# ROUTING SETTINGS
# Fill cells of every flavour, the decap ones first so that they take the larger gaps.
set fill_cells {}
foreach flavor $flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    if {"${cell}_ASAP7_75t_$flavor" ni $kit_banned} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
  }
}

# TOOL HOOKS
# Options that only one router's commands take come from the tool layer. Without it they are left out.
proc tool_options {step} {
  return {}
}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
