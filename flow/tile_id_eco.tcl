source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile_id_settings.tcl
read_top_views
read_db $::env(INPUT)
set block [ord::get_db_block]

# the eco runs in two rounds on the routed 1.0 top: the new logic goes in
# and is routed (ECO_STEP logic), then hold and slew are mended by added
# buffers on the extracted parasitics of that routing and the new buffers
# are routed (ECO_STEP repair)
set eco_step $::env(ECO_STEP)
if {$eco_step ni {logic repair}} { fail "ECO_STEP is $eco_step, not logic or repair" }

# every cell of the 1.0 layout, by name, keeps its master and place; the
# list carries over from the first round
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

global_route -start_incremental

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

if {$eco_step eq "logic"} {
  source $::env(EDITS)
}

# hold and slew
# the 1.0 cells and the copied logic are kept as they are, so repair can
# only add buffers. Hold is mended to a small margin on the extracted
# parasitics, because a larger one would add buffers on 1.0 paths that
# already pass
if {$eco_step eq "repair"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_wire_estimates
  set_dont_use $::env(DONT_USE)
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
  set_dont_touch [get_cells *]
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $tile_id_hold_margin
  set residual 0
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0.0] {
    insert_buffer -buffer_cell $eco_delay_cell -buffer_name eco_tile_id_hold -load_pins [get_property $path endpoint]
    incr residual
  }
  puts "$residual hold endpoints behind a delay cell"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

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
for {set round 0} {$round < $antenna_iterations} {incr round} {
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "antenna round $round: $antenna_nets nets"
  if {!$antenna_nets} break
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $out/reports/eco_${eco_step}_drc.rpt -or_seed $route_seed -verbose 1
}
set antenna_nets [check_antennas -report_file $antenna_report]
puts "antenna_nets $antenna_nets"
set violations [drt::detailed_route_num_drvs]
puts "eco_route_violations $violations"

write_db $::env(OUTPUT)
if {$violations > 0} { fail "$violations routing violations left after the eco, see $out/reports/eco_${eco_step}_drc.rpt" }
if {$antenna_nets > 0} { puts "antenna: $antenna_nets nets left, see $antenna_report" }
