# Before legalization: the east column region is dropped

# The region has done its work once global placement has spread the cells.
# The detailed placer stops on cells inside it (DPL-0017 on an INVx1 well
# inside a box at 22% use), so the region goes, and the cells are legalized
# from where global placement left them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Pin-access padding in the sparse regions. The detailed router's markers on
# the committed flow gathered in the east column and the north strip, which
# are 20 to 23% used, with M2 end-of-line keep-out first among the rules:
# their cells stand as close as in the queue channels. With TOP_PAD_SITES
# set, each cell there is legalized with that many free sites on either side;
# the queue channels (62 to 73% used) are left as they are. Padding is held
# only by this session's legalizer, so later legalizations place new cells
# without it.
set pad_sites [expr {[info exists ::env(TOP_PAD_SITES)] ? $::env(TOP_PAD_SITES) : 0}]
if {$pad_sites > 0} {
  source $::env(FLOW_LEVEL_DIR)/plan.tcl
  set dbu [$block getDbUnitsPerMicron]
  set east_x [expr {round(([lindex $top_die 2] - $top_east_column) * $dbu)}]
  set north_y [expr {round(($top_queue_y + 84.0) * $dbu)}]
  set padded 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isFixed]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    if {$x >= $east_x || $y >= $north_y} {
      dpl::set_padding_inst $inst $pad_sites $pad_sites
      incr padded
    }
  }
  utl::report "Padding: $padded cells of the east column and the north strip, $pad_sites sites a side"
}
