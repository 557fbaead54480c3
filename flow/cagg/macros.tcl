# cagg macro placement: partitions, queue RAMs, duplicate table and block buffers

source $::env(FLOW_LEVEL_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Snaps x to the site grid and y to the M4 track grid
proc put {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set track [expr {round(0.048 * $dbu)}]
  set x [expr {round($x * $dbu) / $site * $site}]
  set y [expr {round($y * $dbu) / $track * $track}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-5s at %9.3f %9.3f" [$inst getName] $orient [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc port_of {inst pattern} {
  if {![regexp $pattern [$inst getName] -> port]} {
    utl::error FLW 40 "no port number in [$inst getName]"
  }
  return $port
}

# Partitions in port order from the west, each over its receive pins
set partitions [instances_of cagg_port]
if {[llength $partitions] != 8} {
  utl::error FLW 41 "expected 8 cagg_port instances, found [llength $partitions]"
}
foreach inst $partitions {
  set port [port_of $inst {^u_port(\d+)$}]
  put $inst [top_partition_x $port] $top_partition_y $top_orient(cagg_port)
}

# Queue RAMs right over their partition
set partition_width [lindex $top_partition_size 0]
set rams [instances_of fakeram_256x128]
if {[llength $rams] != 16} {
  utl::error FLW 42 "expected 16 fakeram_256x128 instances, found [llength $rams]"
}
foreach inst $rams {
  set port [port_of $inst {^u_queue(\d+)[./]}]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {[string match *low* [$inst getName]]} {
    put $inst [top_partition_x $port] $top_queue_y $top_orient(queue_low)
  } else {
    put $inst [expr {[top_partition_x $port] + $partition_width - $width}] $top_queue_y $top_orient(queue_high)
  }
}

# Duplicate table along the east edge, its top 8.64 um under the core's
set die_width [lindex $top_die 2]
set core_top [lindex $top_core 3]
set core_east [lindex $top_core 2]
set tables [instances_of fakeram7_2048x39]
if {[llength $tables] != 1} {
  utl::error FLW 43 "expected one fakeram7_2048x39 instance, found [llength $tables]"
}
set table [lindex $tables 0]
set width [expr {[[$table getMaster] getWidth] / double($dbu)}]
set height [expr {[[$table getMaster] getHeight] / double($dbu)}]
put $table [expr {$core_east - $width - 0.054}] [expr {$core_top - 8.64 - $height}] $top_orient(table)

# Block buffers low in the east column, near the AXI pins, with a 12 um
# channel between their pin edges. They stand 25.92 um up, so that the AXI
# register bank has a strip of about 24 um along its pins below them, and
# against the core's east edge. At 17.28 um (cagg-10) the 16 um strip left
# the register bank's leaf buffers' parents up to 65 um away, and the
# detailed route left 268 shorts between x 500 and 550 um below 40 um.
# Placed at the column's west edge (cagg-08), global placement left about
# 460 packer and AXI cells over the west buffer,
# between the region's edge and the buffer's pins; legalization moved them
# west into the channel beside partition 7, at 78% of its free area, and
# global routing overflowed there. Against the east edge, the column's west
# part under the merge stays free for that logic.
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [instances_of fakeram7_64x256]]
if {[llength $buffers] != 2} {
  utl::error FLW 44 "expected two fakeram7_64x256 instances, found [llength $buffers]"
}
set width [expr {[[[lindex $buffers 0] getMaster] getWidth] / double($dbu)}]
set east_buffer_x [expr {$core_east - $width - 0.054}]
put [lindex $buffers 0] [expr {$east_buffer_x - 12.0 - $width}] 25.92 $top_orient(buffer_west)
put [lindex $buffers 1] $east_buffer_x 25.92 $top_orient(buffer_east)
