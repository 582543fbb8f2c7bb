source [file join [file dirname [info script]] setup.tcl]

# One mode at one corner a session, since the timer then reads each corner's own slews and latencies.
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach file [corner_libraries [string toupper $corner]] {
  read_liberty $file
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_EDIT)]} {
  source $::env(CLOCK_EDIT)
}

# CONSTRAINTS
# The limits on clock-path slew and the ports held constant are taken from the constraints as they are read.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value [lindex [lsearch -inline -all -not -regexp $args {^-}] 0]
    foreach clock [get_clocks [lindex $args end]] {
      dict set slew_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set constant_ports {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  global constant_ports
  foreach port [get_ports -quiet $objects] {
    dict set constant_ports [get_name $port] $value
  }
  uplevel 1 [list sdc_set_case_analysis $value $objects]
}
set ::clock_tree_built 1
foreach file $::env(CLOCK_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_parasitics
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set failures 0
set label "$mode/$corner"

proc verdict {name pass detail} {
  global failures label
  puts "clock: [expr {$pass ? "PASS" : "FAIL"}] $name/$label: $detail"
  if {!$pass} {
    incr failures
  }
}

# The clock arrival at a pin, midway between its early and late rising edge, in ps.
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# PORT REGISTERS
# Registers that capture from an input or launch to an output, clock and constant ports left out.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {![llength [get_clocks -quiet $name]] && ![dict exists $constant_ports $name]} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  dict set port_registers [get_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  dict set port_registers [get_name [get_cells -of_objects $pin]] 1
}

# INSERTION DELAY AND SKEW
# Registers are every clocked cell but macros and clock gates, which report apart.
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set all {}
  set named {}
  set at_ports {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_name [get_cells -of_objects $pin]]
    set inst [$block findInst $cell]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set time [latency $pin]
    lappend all $time
    lappend named [list $time [get_full_name $pin]]
    if {[dict exists $port_registers $cell]} {
      lappend at_ports [list $time [get_full_name $pin]]
    }
  }
  if {![llength $all]} {
    verdict tree/$name 0 "no register is clocked"
    continue
  }
  lassign [spread $all] low mean high
  set named [lsort -real -index 0 $named]
  puts [format "clock: %s/%s registers: %d, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps (earliest %s, latest %s)" \
    $name $label [llength $all] $low $high $mean [expr {$high - $low}] [lindex $named 0 1] [lindex $named end 1]]
  if {[llength $at_ports]} {
    lassign [spread [lmap row $at_ports {lindex $row 0}]] port_low port_mean port_high
    set worst [lindex [lsort -real -index 0 [lmap row $at_ports {list [expr {abs([lindex $row 0] - $mean)}] {*}$row}]] end]
    puts [format "clock: %s/%s port registers: %d, insertion %.1f to %.1f ps, farthest from the mean %s by %.1f ps (%.1f%% of %.0f ps)" \
      $name $label [llength $at_ports] $port_low $port_high [lindex $worst 2] [lindex $worst 0] \
      [expr {100.0 * [lindex $worst 0] / $period}] $period]
  }

  dict set means $name $mean
}

# MACRO CLOCK PINS
# Each macro pin that a clock reaches, against the mean of that clock's registers.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {![llength $pin] || ![get_property $pin is_clock]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      set time [latency $pin]
      puts [format "clock: %s/%s macro pin %s: insertion %.1f ps, %+.1f ps from the registers' mean" \
        $name $label [$iterm getName] $time [expr {$time - [dict get $means $name]}]]
    }
  }
}

# SLEW ON THE CLOCK NETWORK
# Every pin of every net from a clock port to its sinks: buffers, gates and the clock pins themselves.
proc clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      lappend nets {*}[clock_nets [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets {*}[clock_nets [[$inst findITerm GCLK] getNet]]
    }
  }
  return $nets
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $slew_limits $name]} {
    verdict slew/$name 0 "the constraints set no clock-path slew limit"
    continue
  }
  set limit [dict get $slew_limits $name]
  set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
  set pins 0
  set over {}
  set worst 0.0
  set worst_pin ""
  foreach net [clock_nets [$port getNet]] {
    foreach iterm [$net getITerms] {
      set pin [get_pins [$iterm getName]]
      set slew [get_property $pin slew_max]
      incr pins
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
      if {$slew > $limit} {
        lappend over [format "%s %.1f" [$iterm getName] $slew]
      }
    }
  }
  verdict slew/$name [expr {![llength $over]}] [format "%d pins, worst %.1f ps at %s, limit %.1f ps%s" \
    $pins $worst $worst_pin $limit [expr {[llength $over] ? ", over: [lrange $over 0 4]" : ""}]]
}

# VERDICT
if {$failures} {
  puts "clock: FAIL $label, $failures failures"
  exit 1
}
puts "clock: PASS $label"
