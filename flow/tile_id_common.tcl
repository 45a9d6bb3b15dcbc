# shared by both eco rounds: the 1.0 cells, the nets that a round touches,
# and the placement and routing of the round's changes

# every cell of the 1.0 layout, by name, keeps its master and place; the
# logic round writes the list and the repair round reads it
set frozen_list $::env(FROZEN_CELLS)
if {$eco_step eq "logic"} {
  remove_fillers
  set handle [open $frozen_list w]
  foreach inst [$block getInsts] { puts $handle [$inst getName] }
  close $handle
}
set frozen [dict create]
set handle [open $frozen_list]
foreach name [split [string trim [read $handle]] \n] { dict set frozen $name 1 }
close $handle

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] $net }
}

# repeaters
# only buffers are added, because a resized 1.0 cell would change the 1.0
# layout. The long nets are those that the eco made or lengthened, most of
# them scan links across the south band, so a net's loads beyond the
# driver's own neighbourhood are driven from a repeater beside the driver,
# and from one more every repeater spacing along the way
proc location_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeat_far_loads {net} {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} { return 0 }
  lassign [location_of $driver] x0 y0

  # the loads of new cells and those beyond the driver's neighbourhood move
  # behind the repeaters, and near 1.0 loads stay on the driver
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set moved {}
  foreach load $loads {
    lassign [location_of $load] x y
    set cell [[sta::sta_to_db_pin $load] getInst]
    if {![dict exists $::frozen [$cell getName]] ||
        abs($x - $x0) + abs($y - $y0) > [ord::microns_to_dbu $::tile_id_near]} {
      lappend moved $load
    }
  }
  if {$moved eq ""} { set moved $loads }
  set count [llength $moved]
  if {$count == 0} { return 0 }
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    lassign [location_of $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x1 [expr {$sum_x / $count}]
  set y1 [expr {$sum_y / $count}]
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set steps [expr {max(1, int(ceil($length / $::tile_id_repeater_spacing)))}]
  set added 0
  for {set step 0} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set x [ord::dbu_to_microns [expr {round($x0 + $share * ($x1 - $x0))}]]
    set y [ord::dbu_to_microns [expr {round($y0 + $share * ($y1 - $y0))}]]
    insert_buffer -buffer_cell $::repeater_cell -buffer_name eco_tile_id_repeater -load_pins $moved -location [list $x $y]
    incr added
  }
  return $added
}

global_route -start_incremental

proc place_and_route {} {
  global block frozen before touched out eco_step top_layer route_seed antenna_iterations diode_cell antenna_ratio_margin

  # placement
  # the 1.0 cells are locked, so only the new cells move into free sites
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # a 1.0 cell that moved or changed fails the round
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[dict exists $frozen $name]} { fail "1.0 cell $name moved or changed" }
      } else {
        continue
      }
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
  puts "eco $eco_step: $added cells added, [dict size $touched] nets routed again"

  # the touched nets lose their wires and are routed again
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set handle [open $out/reports/eco_${eco_step}_nets.txt w]
  puts $handle [join [lsort [dict keys $touched]] \n]
  close $handle
  global_connect
  check_supplies
  if {[catch {global_route -end_incremental -congestion_report_file $out/reports/eco_${eco_step}_congestion.rpt} message]} {
    fail "global route overflows in the eco: $message"
  }

  set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
  detailed_route -output_drc $out/reports/eco_${eco_step}_drc.rpt -or_seed $route_seed -verbose 1
  set antenna_report $out/reports/eco_${eco_step}_antenna.rpt
  # one diode round at a time, because on detailed routes more iterations
  # stack diodes on the same nets
  for {set round 0} {$round < $antenna_iterations} {incr round} {
    set antenna_nets [check_antennas -report_file $antenna_report]
    puts "antenna round $round: $antenna_nets nets"
    if {!$antenna_nets} break
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $out/reports/eco_${eco_step}_drc.rpt -or_seed $route_seed -verbose 1
  }
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "antenna_nets $antenna_nets"
  set violations [drt::detailed_route_num_drvs]
  puts "eco_route_violations $violations"

  write_db $::env(OUTPUT)
  if {$violations > 0} { fail "$violations routing violations left after the eco, see $out/reports/eco_${eco_step}_drc.rpt" }
  if {$antenna_nets > 0} { puts "antenna: $antenna_nets nets left, see $antenna_report" }
}
