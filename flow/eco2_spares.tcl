# ECO 2: the spare mapping (eco/eco2_spare_map.csv) applied to a copy of the derivative's
# database. Every net whose pins change loses its wires and is listed for the router;
# nothing is placed, sized or removed.

set block [ord::get_db_block]

proc eco2_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "eco2_spares: no instance $name"
  }
  return $inst
}

proc eco2_iterm { name pin } {
  set iterm [[eco2_inst $name] findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco2_spares: no pin $name/$pin"
  }
  return $iterm
}

# table rows, skipping comments and the header
set rows {}
set channel [open $::env(ECO2_MAP)]
while { [gets $channel line] >= 0 } {
  if { [string match "#*" $line] || $line eq "instance,kind,pin,connect" || $line eq "" } {
    continue
  }
  set fields [split $line ,]
  if { [llength $fields] != 4 } {
    error "eco2_spares: unparsed row '$line'"
  }
  lappend rows $fields
}
close $channel
if { [llength $rows] == 0 } {
  error "eco2_spares: the mapping has no rows"
}

# Each pin: reference is resolved before any change, so that the old D net of a register
# stays the one that its pin had.
set target {}
foreach row $rows {
  lassign $row inst_name kind pin connect
  if { [string match "pin:*" $connect] } {
    set reference [string range $connect 4 end]
    set split [string last / $reference]
    set net [[eco2_iterm [string range $reference 0 [expr { $split - 1 }]] \
      [string range $reference [expr { $split + 1 }] end]] getNet]
    if { $net eq "NULL" } {
      error "eco2_spares: $reference is on no net"
    }
    dict set target $inst_name/$pin [$net getName]
  } elseif { [string match "net:*" $connect] } {
    dict set target $inst_name/$pin [string range $connect 4 end]
  } elseif { $connect eq "tie" } {
    # a pin that stays low on its own cluster's tie net
    if { ![regexp {^(spare_c\d\d)_} $inst_name -> cluster] } {
      error "eco2_spares: only a spare pin can stay on a tie net, not $inst_name/$pin"
    }
    set net [[eco2_iterm $inst_name $pin] getNet]
    if { $net eq "NULL" || [$net getName] ne "${cluster}_tie_net" } {
      error "eco2_spares: $inst_name/$pin is not on ${cluster}_tie_net"
    }
    dict set target $inst_name/$pin ${cluster}_tie_net
  } else {
    error "eco2_spares: connection '$connect' is neither pin:, net: nor tie"
  }
}

# The pin that a port row names: the input of the buffer that drives the port, or, where
# the port has no buffer yet (a placed database), the port itself.
proc eco2_port_pin { port_name } {
  set bterm [$::block findBTerm $port_name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "eco2_spares: no connected port $port_name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[$iterm getInst] getMaster]
      if { [string match BUF* [$master getName]] } {
        return [[$iterm getInst] findITerm A]
      }
      return $bterm
    }
  }
  error "eco2_spares: port $port_name has no driver"
}

set changed {}
set created 0
set spares {}
foreach row $rows {
  lassign $row inst_name kind pin connect
  if { $kind eq "port" } {
    set port_pin [eco2_port_pin [string map {\\ {}} $inst_name]]
    set net_name [dict get $target $inst_name/$pin]
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      incr created
    }
    set old [$port_pin getNet]
    dict set changed [$old getName] 1
    dict set changed $net_name 1
    $port_pin disconnect
    $port_pin connect $net
    continue
  }
  set iterm [eco2_iterm $inst_name $pin]
  set inst [$iterm getInst]
  if { [string match "spare_c*" $inst_name] } {
    dict set spares $inst_name 1
    $inst setDoNotTouch 0
  }
  set net_name [dict get $target $inst_name/$pin]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    if { [$old getName] eq $net_name } {
      continue
    }
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
}

# a net left with no pins at all goes; every other changed net is routed again
set removed 0
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset changed $net_name
    incr removed
    continue
  }
  if { $::env(ECO2_DESTROY_WIRES) && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set channel [open $::env(ECO2_CHANGED) w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
puts "eco2_stage: [llength $rows] rows, [dict size $spares] spare cells, $created new nets, \
[dict size $changed] changed nets, $removed emptied nets removed"
