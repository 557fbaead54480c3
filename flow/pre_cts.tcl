# Before the clock tree

# The platform estimates clock wires at the signal layers' mean resistance,
# about 2.5 times that of M5, where the tree is routed.
set_wire_rc -clock -layer M5

# Macros tapped early
# The tree builder would put their clock pins on a macro tree of their own,
# balanced apart from the registers. They are taken off the tree here and
# hung on it again ahead of their registers after the tree is built.
global cts_detached
set cts_detached {}
if {[info exists ::env(CTS_EARLY_MACROS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_EARLY_MACROS)} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || ![get_property $pin is_clock]} continue
      lappend cts_detached [list $iterm [$net getName]]
      $iterm disconnect
      puts "detached [$inst getName]/[[$iterm getMTerm] getName] from [$net getName]"
    }
  }
}
