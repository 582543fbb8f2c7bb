# Deliberate fault for the reset simulation: the output buffer of upd_ready loses its input, so that the
# port is unknown after reset. The simulation must fail on upd_ready.

set block [ord::get_db_block]
foreach iterm [[[$block findBTerm upd_ready] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set input [[$iterm getInst] findITerm A]
    puts "fault: [[$iterm getInst] getName]/A left open"
    $input disconnect
  }
}
