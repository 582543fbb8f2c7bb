set block [ord::get_db_block]

# CLOCK DOMAINS
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from '$port', not from clk or pclk"
  }
  set location [$inst getLocation]
  dict lappend domains $port [list [lindex $location 0] [lindex $location 1] $inst]
}

# CHAIN ORDER
# The pclk flops form chain scan_chain_pclk and the clk flops the other chains. The clk flops are cut into
# stripes of equal count from west to east, and each stripe runs from south to north.
set chains {}
dict set chains $scan_chain_pclk [lsort -integer -index 1 [dict get $domains pclk]]
set core_flops [lsort -integer -index 0 [dict get $domains clk]]
set core_chains [expr {$scan_chains - 1}]
set core_count [llength $core_flops]
set first 0
set chain 0
for {set stripe 0} {$stripe < $core_chains} {incr stripe} {
  if {$chain == $scan_chain_pclk} {
    incr chain
  }
  set last [expr {($stripe + 1) * $core_count / $core_chains - 1}]
  dict set chains $chain [lsort -integer -index 1 [lrange $core_flops $first $last]]
  set first [expr {$last + 1}]
  incr chain
}

# A chain must not end on a synchronizer stage, whose output would then reach a scan output.
proc ends_on_synchronizer {flops} {
  regexp {_sync\.} [[lindex $flops end 2] getName]
}

# STITCHING
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

dict for {chain flops} $chains {
  if {![llength $flops]} {
    error "scan: chain $chain has no flops"
  }
  set moved 0
  while {[ends_on_synchronizer $flops] && $moved < [llength $flops]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    incr moved
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The RTL ties the scan outputs low until this point.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tied getITerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  puts "scan: chain $chain has [llength $flops] flops"
}

# CHAIN RECORD
# One line a chain, its number and its flop count, for the shift simulation of the final netlist.
set record [open $build/scan_chains.txt w]
dict for {chain flops} $chains {
  puts $record "$chain [llength $flops]"
}
close $record
