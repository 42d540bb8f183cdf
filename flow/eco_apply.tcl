# Cardigan-SEQ slew ECO: the threshold-voltage swaps of flow/eco_slew.tcl, applied to the
# routed database (ECO_ODB, rewritten in place; ECO_SWAPS: instance, old and new master)

foreach name {ECO_ODB ECO_SWAPS} {
  if { ![info exists ::env($name)] } {
    error "eco_apply: $name is not set"
  }
}
read_db $::env(ECO_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set channel [open $::env(ECO_SWAPS)]
set count 0
foreach line [split [read $channel] "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 3 } {
    error "eco_apply: unparsed line '$line'"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco_apply: no instance $name"
  }
  if { [[$inst getMaster] getName] ne $old } {
    error "eco_apply: $name is a [[$inst getMaster] getName], not a $old"
  }
  set master [$db findMaster $new]
  if { $master eq "NULL" } {
    error "eco_apply: no master $new"
  }
  # same footprint and pins, so the routing stays
  if { [$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight] } {
    error "eco_apply: $new is not the size of $old"
  }
  $inst swapMaster $master
  incr count
}
close $channel

write_db $::env(ECO_ODB)
puts "eco_apply: $count swaps in $::env(ECO_ODB)"
