# The last flop of chain 2 takes its scan input from its own functional data net, which cuts the chain there.
set block [ord::get_db_block]
set net [[[$block findInst scan_out_gate2] findITerm B] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set last_flop [$iterm getInst]
  }
}
set scan_input [$last_flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$last_flop findITerm D] getNet]
puts "case: [$last_flop getName] SI now on net [[[$last_flop findITerm D] getNet] getName]"
