# port budgets of the partition, one set for all four instances
# times in ns from the mean clock arrival, loads in pF. The derivation is in
# the plan (Timing budgets). A class holds the ports whose names start with it
set budget_classes {bank_rd_ bank_wr_ ctl_ west_ east_ scan_ rst_n}

# mode class: input max, input min, output max, output min, driving cell, load
# in func mode a scan output runs across the die to the chip's scan pins at
# the west edge, which the chip times at 5.4 ns, so its output figure is the
# top's buffered wire (2.9 ns) and those 5.4 ns, with the 1.0 ns kept: 9.3 ns
# in shift mode a scan input comes from the top's negative-level lockup
# latch half a period late, and a scan output crosses the die to the west
# edge ahead of the chip's own 22.5 ns, so the scan class takes 28 ns there
set port_budgets {
  func {
    bank_rd_ {7.0 0.1 7.0 0.0 sky130_fd_sc_hd__buf_2 0.010}
    bank_wr_ {7.0 0.1 7.0 0.0 sky130_fd_sc_hd__buf_2 0.010}
    ctl_     {7.0 0.1 7.0 0.0 sky130_fd_sc_hd__buf_2 0.010}
    west_    {7.0 0.1 7.0 0.0 sky130_fd_sc_hd__buf_2 0.010}
    east_    {7.0 0.1 7.0 0.0 sky130_fd_sc_hd__buf_2 0.010}
    scan_    {7.0 0.1 9.3 0.0 sky130_fd_sc_hd__buf_2 0.010}
    rst_n    {7.0 0.1 7.0 0.0 sky130_fd_sc_hd__buf_2 0.010}
  }
  shift {
    bank_rd_ {20.0 0.0 22.5 0.0 sky130_fd_sc_hd__buf_2 0.010}
    bank_wr_ {20.0 0.0 22.5 0.0 sky130_fd_sc_hd__buf_2 0.010}
    ctl_     {20.0 0.0 22.5 0.0 sky130_fd_sc_hd__buf_2 0.010}
    west_    {20.0 0.0 22.5 0.0 sky130_fd_sc_hd__buf_2 0.010}
    east_    {20.0 0.0 22.5 0.0 sky130_fd_sc_hd__buf_2 0.010}
    scan_    {28.0 0.0 28.0 0.0 sky130_fd_sc_hd__buf_2 0.010}
    rst_n    {20.0 0.0 22.5 0.0 sky130_fd_sc_hd__buf_2 0.010}
  }
}

# scan_en and test_mode join the scan class, and every other port but the
# clock must fall in exactly one class
proc budget_ports {class direction} {
  set pattern [expr {$class eq "scan_" ? "scan_* test_mode" : "${class}*"}]
  set ports {}
  foreach name $pattern {
    set found [get_ports -quiet -filter "direction == $direction" $name]
    if {[llength $found]} { lappend ports {*}$found }
  }
  return $ports
}

proc apply_port_budgets {mode} {
  set reference [at_mean_arrival clk]
  set classed 0
  foreach class $::budget_classes {
    lassign [dict get $::port_budgets $mode $class] input_max input_min output_max output_min driver load
    set inputs [budget_ports $class input]
    set outputs [budget_ports $class output]
    if {![llength $inputs] && ![llength $outputs]} { error "port budget class $class has no ports" }
    if {[llength $inputs]} {
      set_input_delay {*}$reference -max $input_max $inputs
      set_input_delay {*}$reference -min $input_min $inputs
      set_driving_cell -lib_cell $driver -pin X $inputs
    }
    if {[llength $outputs]} {
      set_output_delay {*}$reference -max $output_max $outputs
      set_output_delay {*}$reference -min $output_min $outputs
      set_load $load $outputs
    }
    incr classed [expr {[llength $inputs] + [llength $outputs]}]
  }
  set ports [expr {[llength [all_inputs -no_clocks]] + [llength [all_outputs]]}]
  if {$classed != $ports} { error "$classed of $ports partition ports have a port budget" }
}
