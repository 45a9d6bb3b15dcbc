source $::env(FLOW_DIR)/top_settings.tcl

# floorplan
# a clock pin above the middle partition channel is about 1.5 mm nearer the
# partition pins than one at the west edge
set clock_pin_edge north

# clock tree
# the pair buffer drives its two partition pins itself, one buffer fewer
# on the way to the partitions. The pins are symmetric about it, and the
# routed balance can still put a trim cell ahead of an early pin
set partition_pin_buffers 0

# each group root drives leaves of at most 18 registers within 120 um, as
# in the partition, where 32 on a clkbuf_8 broke the clock-pin slew limit.
# No group needs more than about 30 leaves, so none gets a branch level,
# which put north_2 0.39 ns behind its partition on the routed tree (run R20)
set group_tree_style direct
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set leaf_size 18
set leaf_span 120
set branch_buffer sky130_fd_sc_hd__clkbuf_16
set branch_size 40
set branch_span 600

# the mirroring pass after the tree's repairs is left out: from byte-identical
# inputs it mirrored 4,771 cells in one build and 4,770 in another (runs R21
# and R22), and the routing and partition insertion then differed by up to
# 0.15 ns. Without it the stage gave byte-identical databases in two build
# folders (run R24)
set post_cts_mirroring 0

# lockup latches ahead of the partitions' scan inputs are clocked early
set early_lockups 1

# the finest delay cell steps 0.20 ns at ss, so a tolerance of half of it
# let a group swing across the band from round to round (run R19)
set balance_tolerance 0.11
