source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile_id_settings.tcl
read_top_views
read_db $::env(INPUT)
set block [ord::get_db_block]
set eco_step repair
source $::env(FLOW_DIR)/tile_id_common.tcl

# hold and slew
# the nets still over the slew or capacitance limit on the extracted
# parasitics get repeaters as in the logic round, and hold is left to
# repair_timing, which only adds buffers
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
