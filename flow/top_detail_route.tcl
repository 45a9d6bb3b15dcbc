source $::env(FLOW_DIR)/common.tcl
read_db $::env(INPUT)

set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
detailed_route -output_drc $out/reports/detail_route_drc.rpt -or_seed $route_seed -verbose 1

# antennas on the final wires
# the router's layer choice differs from global routing's, so nets that
# passed there can break the ratio here. Diodes go on them and the touched
# nets are routed again, a few rounds at most
set antenna_report $out/reports/detail_route_antenna.rpt
for {set round 0} {$round < $antenna_iterations} {incr round} {
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "antenna round $round: $antenna_nets nets"
  if {!$antenna_nets} break
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $out/reports/detail_route_drc.rpt -or_seed $route_seed -verbose 1
}
set antenna_nets [check_antennas -report_file $antenna_report]
puts "antenna_nets $antenna_nets"

set violations [drt::detailed_route_num_drvs]
puts "detail_route_violations $violations"

write_db $out/8_detail_route.odb
if {$violations > 0} {
  file copy -force $out/8_detail_route.odb $out/8_detail_route_drc.odb
  fail "$violations routing violations left, see $out/reports/detail_route_drc.rpt and 8_detail_route_drc.odb"
}
# nets that diodes can't mend stay for the sign-off's antenna check to list,
# because stopping here would discard the routed database
if {$antenna_nets > 0} { puts "antenna: $antenna_nets nets left, see $antenna_report" }
