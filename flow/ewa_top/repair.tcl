# release the fences
# Global placement has put each receiver beside its pads. The fences keep every cell that is
# not a member out of the strips, so the buffers of the repairs and the clock trees would stand
# outside them and their wires would run round or through the channels. They end here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
