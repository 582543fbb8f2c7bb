# Deliberate fault for the clock report: the first leaf buffer of the clk tree is swapped for the weakest
# buffer, so that the slew at its registers' clock pins goes past the limit. The report must fail on it.

set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    puts "fault: [$inst getName] is now [$weak getName]"
    $inst swapMaster $weak
    break
  }
}
