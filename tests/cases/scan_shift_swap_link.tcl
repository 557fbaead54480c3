# Crossed chain link: the scan inputs of the 500th flop of chain 1 and the
# 300th flop of chain 2 are swapped, so each chain carries on in the other.

# The next scan input or lock-up latch behind a net, through buffers
proc case_next_link {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $cell] && $pin eq "SI") || ([string match DLL* $cell] && $pin eq "D")} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "no chain link behind [$net getName]"
}

proc case_chain_flop {bit count} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  while {1} {
    set link [case_next_link $net]
    set inst [$link getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[incr count -1] == 0} { return $link }
    set net [[$inst findITerm QN] getNet]
  }
}

set first [case_chain_flop 1 500]
set second [case_chain_flop 2 300]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "case: swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"
