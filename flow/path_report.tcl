source [file join [file dirname [info script]] setup.tcl]

# One mode at one corner a session, as in the clock report. The summary names each path's ends and slack and
# splits its data delay into SRAM, logic and wire.
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
define_corners $corner
foreach file [corner_libraries [string toupper $corner]] {
  read_liberty $file
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_parasitics
read_spef $::env(PATHS_SPEF)
set out [open $::env(PATHS_OUT) w]
puts $out "kind,mode,corner,start,end,slack_ps,sram_ps,cells_ps,wire_ps"

# The data part of a path starts at its first pin, the launching clock pin or the input port. From there an
# output pin's delay is its cell's and an input pin's the wire's.
proc summarize {kind args} {
  global mode corner
  set rows {}
  sta::with_output_to_variable text {report_checks {*}$args -fields {input_pins} -digits 1}
  set paths [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end]
  if {![llength $paths]} {
    error "paths: no $kind path in $mode at $corner"
  }
  foreach path $paths {
    regexp {^(\S+)} $path -> start
    regexp {Endpoint: (\S+)} $path -> end
    if {![regexp {(-?[\d.]+)\s+slack} $path -> slack]} {
      error "paths: no slack in a $kind path from $start"
    }
    set sram 0.0
    set logic 0.0
    set wire 0.0
    set first 1
    foreach line [split $path \n] {
      if {[string match "*data arrival time*" $line]} {
        break
      }
      if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
        continue
      }
      if {$first} {
        set first 0
        continue
      }
      set object [get_pins -quiet $pin]
      if {$object eq ""} {
        set object [get_ports $pin]
      }
      set direction [get_property $object direction]
      if {($direction eq "input") == ($cell ni {in out})} {
        set wire [expr {$wire + $delay}]
      } elseif {[string match fake* $cell]} {
        set sram [expr {$sram + $delay}]
      } else {
        set logic [expr {$logic + $delay}]
      }
    }
    lappend rows [list $kind $mode $corner $start $end $slack {*}[lmap value [list $sram $logic $wire] {format %.1f $value}]]
  }
  lsort -real -index 5 $rows
}

proc write_rows {rows} {
  global out
  foreach row $rows {
    puts $out [join $row ,]
  }
}

# WORST PATHS
# Five in each path group are enough to find the five worst of all groups.
set kind [expr {$::env(PATHS_SIDE) eq "max" ? "setup" : "hold"}]
write_rows [lrange [summarize $kind -path_delay $::env(PATHS_SIDE) -group_path_count 5 -endpoint_path_count 1] 0 4]

# PORT BUDGETS
# The worst path into or out of each interface, in functional mode.
if {$mode eq "func"} {
  foreach interface {upd inflt ovf free apb} {
    set inputs [get_ports -quiet ${interface}_* -filter "direction == input"]
    set outputs [get_ports -quiet ${interface}_* -filter "direction == output"]
    if {[llength $inputs]} {
      write_rows [summarize "$interface in" -path_delay $::env(PATHS_SIDE) -from $inputs -group_path_count 1]
    }
    if {[llength $outputs]} {
      write_rows [summarize "$interface out" -path_delay $::env(PATHS_SIDE) -to $outputs -group_path_count 1]
    }
  }
}
close $out
