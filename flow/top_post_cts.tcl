source $::env(FLOW_DIR)/common.tcl
read_top_views
read_db $::env(INPUT)

# the port budgets follow the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_estimates
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup runs under the functional constraints, because with scan_en free at
# 12 ns the scan enable tree alone misses by 13 ns. Hold runs under the flow
# constraints, which keep scan_en free so that the shift paths get repaired
switch $::env(REPAIR) {
  setup {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
    repair_timing -setup -setup_margin $setup_margin -match_cell_footprint
  }
  hold {
    repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
  }
  default { fail "REPAIR is setup or hold, not $::env(REPAIR)" }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
if {$post_cts_mirroring} { optimize_mirroring }
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(OUTPUT)
