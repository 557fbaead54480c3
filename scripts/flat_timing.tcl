# Flat timing of one mode at one corner, in sta

set scripts [file dirname [file normalize [info script]]]
set root [file dirname $scripts]
source [file join $scripts liberty.tcl]

set partition_copies {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
source [file join $scripts budgets.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$level ni {cagg_port cagg}} {
  error "LEVEL $level is not cagg_port or cagg"
}
if {$mode ni {func shift}} {
  error "MODE $mode is not func or shift"
}
proc need {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  return $path
}
puts "=== flat timing of $level, $mode at $corner"

# Liberty of one corner, then the netlists
read_corner_liberty $corner
if {$level eq "cagg"} {
  read_verilog [need $::env(TOP_NETLIST)]
}
read_verilog [need $::env(PORT_NETLIST)]
link_design $level

if {$level eq "cagg"} {
  set found [get_cells -quiet -filter "ref_name == cagg_port" *]
  foreach copy $partition_copies {
    set cell [get_cells -quiet $copy]
    if {![llength $cell]} {
      error "the top netlist has no partition $copy"
    }
    if {[get_property $cell ref_name] ne "cagg_port"} {
      error "$copy is a [get_property $cell ref_name], not a cagg_port"
    }
  }
  if {[llength $found] != [llength $partition_copies]} {
    error "the top netlist has [llength $found] partitions, expected [llength $partition_copies]"
  }
}

# Parasitics, the partition's once for every copy
proc read_parasitics {} {
  global level partition_copies
  if {$level eq "cagg"} {
    read_spef [need $::env(TOP_SPEF)]
    foreach copy $partition_copies {
      read_spef -path $copy [need $::env(PORT_SPEF)]
    }
  } else {
    read_spef [need $::env(PORT_SPEF)]
  }
}
read_parasitics

# Constraints of the level and mode, against the built trees
set ::clock_tree_built 1
read_sdc [file join $root constraints $level.$mode.sdc]
set_propagated_clock [all_clocks]

# The partition's own constraints hold its FIFO crossing and the register
# file's derate, which the top constraints leave to the partition. Flat, they
# are applied here to every copy. The crossing is set by clock pair, because
# rxN_clk and core_clk meet nowhere else at the top except on the scan
# lock-up latches, which carry the same bound.
if {$level eq "cagg"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
  for {set port 0} {$port < 8} {incr port} {
    set copy [lindex $partition_copies $port]
    if {$mode eq "func"} {
      set_max_delay -ignore_clock_latency -from [get_clocks rx${port}_clk] -to [get_clocks core_clk] 853.333
      set_false_path -hold -from [get_clocks rx${port}_clk] -to [get_clocks core_clk]
      set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx${port}_clk] 853.333
      set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx${port}_clk]
    } else {
      set_false_path -hold -to [get_pins $copy/*.stage1_q*/D]
      set_false_path -hold -to [get_pins $copy/u_fifo_read.commit_q*/D]
    }
  }
}

# Output loads set after the parasitics are timed wrongly until they are read
# again.
read_parasitics

# Every driver with a load must be annotated. The tree's dummy loads drive
# nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no parasitic annotation summary in:\n$annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends < 2} continue
  }
  lappend unannotated $name
}
puts "[llength [get_cells -hierarchical *]] instances, [llength $unannotated] loaded drivers without parasitics"
foreach name [lrange $unannotated 0 9] {
  puts "  $name"
}
set misses 0
if {[llength $unannotated]} {
  puts "MISS [llength $unannotated] loaded drivers without parasitics"
  incr misses
}

# Worst and total negative slack of each path group
proc group_slack {group delay} {
  # Each search frees the paths of the one before.
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
  set failing [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0.0 \
    -group_path_count 100000000 -endpoint_path_count 1]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  }
  return [list $worst $total [llength $failing]]
}

set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
if {![llength $groups]} {
  error "no path groups"
}
puts [format "%-16s %10s %12s %7s %10s %12s %7s" group "setup WNS" "TNS" failing "hold WNS" "TNS" failing]
foreach group $groups {
  set line [format "%-16s" $group]
  foreach delay {max min} check {setup hold} {
    set result [group_slack $group $delay]
    if {![llength $result]} {
      append line [format " %10s %12s %7s" - - -]
      continue
    }
    lassign $result worst total count
    append line [format " %10.1f %12.1f %7d" $worst $total $count]
    if {$worst < $budget(flat,${check}_slack)} {
      lappend missed "$group $check"
    }
  }
  puts $line
}

if {[info exists missed]} {
  foreach item $missed {
    puts "MISS $item slack below $budget(flat,[lindex $item end]_slack) ps"
  }
  incr misses [llength $missed]
}
if {$misses} {
  puts "FLAT TIMING FAILED: $misses"
  exit 1
}
puts "FLAT TIMING PASSED"
