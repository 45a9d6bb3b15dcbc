source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile_id_settings.tcl
read_top_views
read_db $::env(INPUT)
set block [ord::get_db_block]

# the eco runs in two rounds on the routed 1.0 top: this one adds the new
# logic and routes it, and the repair round then mends hold and slew on the
# extracted parasitics of that routing
set eco_step logic
source $::env(FLOW_DIR)/tile_id_common.tcl

# edits
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { fail "net $name is already in the layout" }
  odb::dbNet_create $::block $name
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  return $net
}

proc eco_cell {name master_name x y pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { fail "cell $name could not be made" }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "$master_name has no pin $pin" }
    set bterm [$::block findBTerm $net_name]
    set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [find_net $net_name]}]
    $iterm connect $net
    touch $net
  }
}

proc eco_rewire {name pin net_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no cell $name" }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

source $::env(EDITS)

# long links get their repeaters ahead of routing, so that the router and
# the antenna repair see the final nets
set repeaters 0
set long_nets 0
dict for {name net} $touched {
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq "" || [llength [get_pins -quiet -of_objects $sta_net -filter "name == CLK"]]} continue
  set driver [lindex [get_pins -quiet -of_objects $sta_net -filter "direction == output"] 0]
  if {$driver eq ""} continue
  lassign [location_of $driver] x0 y0
  set length 0
  foreach load [get_pins -of_objects $sta_net -filter "direction == input"] {
    lassign [location_of $load] x y
    set length [expr {max($length, abs($x - $x0) + abs($y - $y0))}]
  }
  if {[ord::dbu_to_microns $length] < $tile_id_long} continue
  incr repeaters [repeat_far_loads $sta_net]
  incr long_nets
}
puts "$repeaters repeaters on $long_nets long nets"

place_and_route
