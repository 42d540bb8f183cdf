# Cardigan-SEQ compact derivative after the first global placement: the scan stitch, then the
# spare clusters, which therefore join no chain
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]

# the pin strips of flow/pin_strips.tcl
set strips 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr strips
  }
}
utl::info FLW 984 "Removed $strips pin strips after global placement."
