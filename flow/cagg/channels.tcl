# cagg: no rows in the channels beside the partitions (before tap insertion)
#
# The channels between the partitions carry the partitions' west-edge buses
# (time, register port and scan, on M4 pins along the whole edge) and
# nothing else needs a cell there. Left with rows, global placement filled
# them with about 9,600 cells (1,457 um2) of the register blocks, the read
# bus's last stage and the queues (cagg-10's placement), whose nets then
# crossed the partitions sideways, where the partitions leave M6 alone for
# horizontal wiring. All of the early global-route overflow over partitions
# 2 to 7 (y 80 to 160 um) came from such nets. Rows are cut from each
# channel from 10.8 um above the partitions' foot, so that the receive stage
# strip under the partitions keeps its ends, up to the partitions' top; the
# gap between the partitions and the queue band keeps its rows for the clock
# spine. The placer, the clock tree builder and the legalizer then find no
# site there.
#
# Cutting rows rather than placing blockages keeps every placer and the
# legalizer out alike; the tap step that follows puts end caps at the new
# row ends.

source $::env(FLOW_LEVEL_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_width [lindex $top_partition_size 0]
set partition_height [lindex $top_partition_size 1]
set channel_low [expr {round(($top_partition_y + 10.8) * $dbu)}]
set channel_high [expr {round(($top_partition_y + $partition_height) * $dbu)}]

# Channels in x: west of partition 0, between neighbours, and east of
# partition 7 up to the east column
set channels {}
set core [$block getCoreArea]
set previous_east [$core xMin]
for {set port 0} {$port < 8} {incr port} {
  set west [expr {round([top_partition_x $port] * $dbu)}]
  lappend channels [list $previous_east $west]
  set previous_east [expr {round(([top_partition_x $port] + $partition_width) * $dbu)}]
}
set die_width [lindex $top_die 2]
lappend channels [list $previous_east [expr {round(($die_width - $top_east_column) * $dbu)}]]

set cut_rows 0
set new_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_low || [$box yMax] > $channel_high} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set spacing [$row getSpacing]
  # Remaining pieces of the row, site-aligned from its origin
  lassign [$row getOrigin] origin_x origin_y
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach channel $channels {
    set pieces [cut_span $pieces {*}$channel]
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} continue
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  incr cut_rows
  set index 0
  foreach piece $pieces {
    lassign $piece px0 px1
    # First whole site at or after px0, counted from the row's origin
    set first [expr {$origin_x + (($px0 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($px1 - $first) / $site_width}]
    if {$sites < 4} continue
    odb::dbRow_create $block ${name}_$index $site $first $origin_y $orient $direction $sites $spacing
    incr index
    incr new_rows
  }
}
utl::report "Channels: $cut_rows rows cut into $new_rows pieces, [llength $channels] channels from y [expr {$channel_low / double($dbu)}] to [expr {$channel_high / double($dbu)}] um"
