# Chain 0 starting at the far corner of the die, as release 1.0's did: its first register is moved to the south-west.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set first ""
while {$first eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$first eq ""} {
    if {$next eq ""} { error "no scan input found behind scan_in\[0\]" }
    set net $next
  }
}
set core [$block getCoreArea]
$first setLocation [expr {[$core xMin] + 5000}] [expr {[$core yMin] + 2160}]
