# Crossed chain link at the top: the scan input of the 500th flop of the top
# chain from scan_in[33] and the scan_in[1] pin of u_port3 are swapped, so the
# top chain carries on in the partition chain and the other way round.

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

set flop [case_chain_flop 33 500]
set partition [[ord::get_db_block] findInst u_port3]
if {$partition eq "NULL"} { error "no instance u_port3" }
set partition_pin [$partition findITerm "scan_in\[1\]"]
if {$partition_pin eq "NULL"} { error "u_port3 has no pin scan_in\[1\]" }

set flop_net [$flop getNet]
set partition_net [$partition_pin getNet]
$flop disconnect
$partition_pin disconnect
$flop connect $partition_net
$partition_pin connect $flop_net
puts "case: swapped the scan inputs of [[$flop getInst] getName] and u_port3/scan_in\[1\]"
