# Deliberate fault for the scan shift simulation: in chain 3, the scan input of the 400th flop is moved to
# the net that feeds the 399th, so that the 399th is left out of the chain. The simulation must fail on
# chain 3.

set block [ord::get_db_block]

# The next scan flop along a chain, through the buffers and inverters that repair put in, or "".
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] $net]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
set previous ""
for {set link 0} {$link < 400} {incr link} {
  set found [next_flop $net]
  if {$found eq ""} {
    error "fault: chain 3 ends at [$net getName]"
  }
  lassign $found flop feed
  set before $previous
  set previous $feed
  set net [[$flop findITerm QN] getNet]
}
set skipped [$flop findITerm SI]
$skipped disconnect
$skipped connect $before
puts "fault: [$flop getName]/SI now on [$before getName]"
