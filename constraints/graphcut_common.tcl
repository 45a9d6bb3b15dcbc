source constraints/clock_and_ports.tcl

# the srams have a typical view only
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# the flow reads the srams' liberty without its 0.04 ns pin limit, which no
# cell meets, so this limit holds at their pins instead
set_max_transition 1.0 [current_design]

# the mean clock arrival that the port budgets count from, the latest over
# the corners in a session that has several
proc port_reference {} {
  if {![catch {mean_clock_arrival clk} mean]} { return $mean }
  set latest 0.0
  foreach corner $::corners { set latest [expr {max($latest, [mean_clock_arrival clk $corner])}] }
  return $latest
}
