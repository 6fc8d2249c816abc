# before the top's detailed placement: the crossing registers' regions go
# The global placer holds each group inside its region. The detailed placer, given those regions, stopped
# with DPL-0017 on a register of a band or did not end within 15 minutes, so the regions are removed once
# global placement has put the registers in their bands, and legalizing moves them only a few sites.
set block [ord::get_db_block]
set count 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr count
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 35 "$count crossing registers released from their regions before detailed placement"
