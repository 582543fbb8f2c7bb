source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# SESSION
# Each corner named in VIEWS_CORNERS reads its Liberty files from VIEWS_LIB_<corner>.
set job $::env(VIEWS_JOB)
set result $::env(VIEWS_RESULT)
set view_corners {}
if {[info exists ::env(VIEWS_CORNERS)]} {
  set view_corners $::env(VIEWS_CORNERS)
  define_corners {*}$view_corners
  foreach corner $view_corners {
    foreach file $::env(VIEWS_LIB_$corner) {
      read_liberty -corner $corner $file
    }
  }
}

# The layout call sets SCAN_EN_FREE for the flow's stages. The views take the constraints as sign-off
# reads them, with scan_en held in each mode.
unset -nocomplain ::env(SCAN_EN_FREE)

proc um {value} {
  global dbu
  set text [format %.3f [expr {double($value) / $dbu}]]
  regsub {\.?0+$} $text {} text
  return $text
}

proc write_text {file text} {
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

proc read_text {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}

# ABSTRACT
# The block's signals use M1 to M7, which the abstract closes over the whole die. M8 holds only supply
# straps and keeps them as drawn, and M9 holds only the supply pins, so the top can reach them and route
# between them.
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set strap_layer M8
set supply_layer M9

proc supply_pin {net} {
  global supply_layer
  set rects {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # Without pin shapes the straps become the pin.
  if {![llength $rects]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $rects]} {
    error "views: $supply_layer holds no shape of [$net getName]"
  }
  set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  set text "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $supply_layer ;\n"
  foreach rect $rects {
    append text "        RECT  [join [lmap value $rect {um $value}]] ;\n"
  }
  append text "    END\n  END [$net getName]\n"
}

proc write_abstract {file} {
  global design blocked_layers strap_layer supply_layer block
  set draft $file.draft
  write_abstract_lef -bloat_occupied_layers {*}[tool_options write_abstract_lef] $draft
  set text [read_text $draft]
  file delete $draft

  set cut [string first "\n  OBS\n" $text]
  if {$cut < 0} {
    error "views: the abstract has no obstructions"
  }
  set head [string range $text 0 $cut]
  set tool_obstructions [string range $text $cut end]

  # Supply pins
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set start [string first "\n  PIN $name\n" $head]
    set end [string first "\n  END $name\n" $head $start]
    if {$start < 0 || $end < 0 || [string first "LAYER $supply_layer ;" [string range $head $start $end]] < 0} {
      puts "views: $name has no pin on $supply_layer in the abstract, written from the layout"
      if {$start >= 0 && $end >= 0} {
        set head [string replace $head [expr {$start + 1}] [expr {$end + [string length "\n  END $name"]}]]
      }
      append head [supply_pin $net]
    }
  }

  # Obstructions
  set obstructions "  OBS\n"
  foreach layer $blocked_layers {
    if {![regexp "\n    LAYER $layer ;\n((?:     RECT\[^\n\]*\n)+)" $tool_obstructions -> rects]} {
      error "views: the abstract leaves $layer open"
    }
    append obstructions "    LAYER $layer ;\n$rects"
  }
  append obstructions "    LAYER $strap_layer ;\n"
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
          append obstructions "     RECT  [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;\n"
        }
      }
    }
  }
  append obstructions "  END\nEND $design\nEND LIBRARY\n"
  write_text $file "$head$obstructions"
}

# HAND-OFF CONSTRAINTS
# The tool names each corner's library in set_driving_cell and get_lib_cells. Both are made to match any
# corner's library, so that the top can read the file with its own.
proc write_constraints {file} {
  global view_corners
  set draft $file.draft
  write_sdc -digits 4 $draft
  set text [read_text $draft]
  file delete $draft
  regsub -all {(set_driving_cell) -library \S+} $text {\1} text
  regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
  set seen {}
  set lines {}
  foreach line [split $text \n] {
    if {[string match set_timing_derate* $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    lappend lines $line
  }
  set text [join $lines \n]

  set references {}
  set budget {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  foreach {-> clock pin} [regexp -all -inline -- $budget $text] {
    dict set references $clock $pin 1
  }
  if {![dict size $references]} {
    error "views: no port budget has a reference pin, so the clock tree was not taken into account"
  }
  set note "# Each port budget counts from the clock arrival at its clock's reference pin. That is the clock pin\n"
  append note "# of the register whose arrival differs least from the mean arrival of its clock's registers, taken\n"
  append note "# over the corners [join $view_corners {, }] on the extracted wires of the routed block.\n"
  dict for {clock pins} $references {
    append note "#   $clock: [join [dict keys $pins] {, }]\n"
  }
  set at [string first "\nset_input_delay" $text]
  if {$at < 0} {
    set at [string first "\nset_output_delay" $text]
  }
  set text "[string range $text 0 $at]$note[string range $text [expr {$at + 1}] end]"

  if {[regexp -line {^.*(/opt/signoff|^\s*source\s|_Pin\M).*$} $text line]} {
    error "views: the written constraints are not resolved: $line"
  }
  write_text $file $text
}

switch $job {
  lef {
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    if {[info exists ::env(VIEWS_EDIT)]} {
      source $::env(VIEWS_EDIT)
    }
    write_abstract $result
  }

  spef {
    read_db $::env(VIEWS_DB)
    extract_parasitics -ext_model_file $::env(VIEWS_RULES)
    write_spef $result
  }

  sdc {
    # The port budgets choose their reference pins while the constraints are read, so the extracted
    # wires are read first.
    read_db $::env(VIEWS_DB)
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_constraints $result
  }

  liberty {
    # The timing model would count the input driver into every arc, so set_driving_cell is skipped.
    # The model keeps the block's derates, and the top must not derate its arcs again.
    if {[llength $view_corners] != 1} {
      error "views: a timing model takes exactly one corner, not '$view_corners'"
    }
    set corner [lindex $view_corners 0]
    read_db $::env(VIEWS_DB)
    read_spef $::env(VIEWS_SPEF)
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $::env(VIEWS_SDC)
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    write_timing_model -corner $corner -library_name ${design}_$::env(VIEWS_MODE)_$corner -cell_name $design $result
  }

  read {
    # A fresh session from the netlist, as the top reads the constraints.
    read_verilog $::env(VIEWS_NETLIST)
    link_design $design
    read_sdc $::env(VIEWS_SDC)
    puts "views: read $::env(VIEWS_SDC) with [llength [all_clocks]] clocks on the netlist"
  }

  default {
    error "views: no job named $job"
  }
}
