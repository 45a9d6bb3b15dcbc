source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile_id_settings.tcl
read_top_views
read_db $::env(INPUT)
set block [ord::get_db_block]
set eco_step repair
source $::env(FLOW_DIR)/tile_id_common.tcl

# hold and slew
# only buffers are added, because a resized 1.0 cell would change the 1.0
# layout. Every net over the slew or capacitance limit is one that the eco
# made or lengthened, most of them scan links across the south band, so its
# loads beyond the driver's own neighbourhood are driven from a repeater
# beside the driver, and from one more every repeater spacing along the way
proc location_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeat_far_loads {net} {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} { return 0 }
  lassign [location_of $driver] x0 y0
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [location_of $load] x y
    if {abs($x - $x0) + abs($y - $y0) > [ord::microns_to_dbu $::tile_id_near]} {
      lappend far $load
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {$far eq ""} { set far [get_pins -of_objects $net -filter "direction == input"] }
  set count [llength $far]
  if {$count == 0} { return 0 }
  set x1 [expr {$count ? $sum_x / $count : $x0}]
  set y1 [expr {$count ? $sum_y / $count : $y0}]
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set steps [expr {max(1, int(ceil($length / $::tile_id_repeater_spacing)))}]
  set added 0
  for {set step 0} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set x [ord::dbu_to_microns [expr {round($x0 + $share * ($x1 - $x0))}]]
    set y [ord::dbu_to_microns [expr {round($y0 + $share * ($y1 - $y0))}]]
    insert_buffer -buffer_cell $::repeater_cell -buffer_name eco_tile_id_repeater -load_pins $far -location [list $x $y]
    incr added
  }
  return $added
}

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

unset_case_analysis [get_ports {scan_en test_mode}]
set nets {}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -scenes [lindex $corners 0]
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} continue
  set net [get_nets -of_objects $pin]
  if {[lsearch -exact $nets [get_full_name $net]] < 0} { lappend nets [get_full_name $net] }
}
set repeaters 0
foreach name $nets {
  incr repeaters [repeat_far_loads [get_nets $name]]
}
puts "$repeaters repeaters on [llength $nets] nets over the slew or capacitance limit"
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
report_check_types -max_slew -max_capacitance -violators

place_and_route
