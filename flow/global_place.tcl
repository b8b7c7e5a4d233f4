set block [ord::get_db_block]

# fences
# the channel fences serve global placement alone; legalization and the later repairs may place cells and
# buffers in the channels, next to the macro pins that they serve
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_chains.tcl]

# spare cells
# placed after the chains are stitched, so that scan never takes a spare flop
source [file join [file dirname [info script]] spares.tcl]
