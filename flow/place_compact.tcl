# Cardigan-SEQ compact derivative after the first global placement: the scan stitch, then the
# spare clusters, which therefore join no chain
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
