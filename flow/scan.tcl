source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every flop becomes its scan twin under the same name, since the masters differ in their pins. The scan
# enable is joined now and the scan inputs when the chains are stitched after a first placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(SDF|ICG)} $master]} {
    puts "scan: $master [$inst getName] has no scan twin"
    incr plain
  }
}
puts "scan: $swapped flops became scan flops, $plain sequential cells have no twin"
if {$plain} {
  error "scan: every flop must be a scan flop"
}

write_db $build/2_scan.odb
