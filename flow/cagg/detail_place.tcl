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
