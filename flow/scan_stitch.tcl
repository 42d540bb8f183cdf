# Cardigan-SEQ scan stitch by location: 15 chains on the core clock tree, one on the register clock tree

set block [ord::get_db_block]
set core_chains 15
set reg_chain 15

# scan flip-flops by clock tree, at their global placement
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match SDF* $master_name] } {
    continue
  }
  if { ![string match SDFH* $master_name] } {
    utl::error FLW 931 "[$inst getName] is clocked on the falling edge, which the chains do not order for."
  }
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {
    get_name $clock
  }]
  lassign [$inst getLocation] x y
  set flop [list $inst $x $y]
  if { "reg_clk" in $clocks } {
    lappend reg_flops $flop
  } elseif { "core_clk" in $clocks } {
    lappend core_flops $flop
  } else {
    utl::error FLW 932 "[$inst getName] is clocked by neither core_clk nor reg_clk."
  }
}

if { [llength $core_flops] < $core_chains || [llength $reg_flops] == 0 } {
  utl::error FLW 936 "Too few scan flip-flops to stitch: [llength $core_flops] on core_clk,\
    [llength $reg_flops] on reg_clk."
}

# A chain runs north along the west half of its strip and back south along
# the east half, so that it starts and ends at the south edge.
proc chain_order { flops } {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap flop [concat $west $east] { lindex $flop 0 }]
}

# The flop whose data comes straight from a flop of the other clock is the
# first stage of a synchronizer, and must not end a chain.
proc is_crossing_stage { inst } {
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {
    get_name $clock
  }]
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set source [$driver getInst]
    if { [[$source getMaster] isSequential] || [[$source getMaster] isBlock] } {
      # a flip-flop's CLK, or a bank's clock pin (clk), which the compact derivative's
      # chain ends can meet
      set clock_pin [$source findITerm CLK]
      if { $clock_pin == "NULL" } {
        set clock_pin [$source findITerm clk]
      }
      if { $clock_pin == "NULL" } {
        utl::error FLW 937 "[$source getName] drives a chain end and has no clock pin CLK or clk."
      }
      set source_clocks [lmap clock \
        [get_property [sta::db_to_sta_pin $clock_pin] clocks] { get_name $clock }]
      return [expr { $source_clocks != $clocks }]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc output_net { inst index } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_$index"]
    $iterm connect $net
  }
  return $net
}

# chains
set chains {}
set core_sorted [lsort -integer -index 1 $core_flops]
set count [llength $core_sorted]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set last [expr { ($chain + 1) * $count / $core_chains - 1 }]
  dict set chains $chain [chain_order [lrange $core_sorted $first $last]]
}
dict set chains $reg_chain [chain_order $reg_flops]

# stitch
set tie_nets {}
set link 0
dict for {chain flops} $chains {
  if { [llength $flops] == 0 } {
    utl::error FLW 933 "Scan chain $chain has no flip-flops."
  }
  if { [is_crossing_stage [lindex $flops end]] } {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 934 "The netlist lacks the ports of scan chain $chain."
  }
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }

  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] != "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [output_net $inst [incr link]]
  }

  # scan_out is tied low in the RTL. Placement may have merged the tie net
  # into the port's net, whose name it then carries; the net that stays
  # behind is renamed, or the netlist would have a wire that looks like the
  # port and drives other loads.
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    if { [$old_net getName] == [$scan_out getName] } {
      $old_net rename "scan_tie_$chain"
    }
    lappend tie_nets $old_net
  }
  $scan_out connect $net
  utl::info FLW 935 "Scan chain $chain: [llength $flops] flip-flops."
}

# tie cells left without loads
foreach net [lsort -unique $tie_nets] {
  set loads [expr { [llength [$net getBTerms]] }]
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
