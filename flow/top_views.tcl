source $::env(FLOW_DIR)/views.tcl

# the constraints as this session holds them, the budgets' reference pin
# and the derived bounds written out, for the block's integrator
if {$::env(WRITE_LEF) eq "1"} {
  write_sdc -no_timestamp $out/views/$level.sdc
}
