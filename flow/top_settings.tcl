set power_net VPWR
set ground_net VGND
set corners {ss_100C_1v60 ff_n40C_1v95}
set top_layer met5

# floorplan
set tap_distance 14
set clock_pin_edge west
set macro_halo 5

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6
set supply_pin_length 10

# placement
set place_density 0.60
set slew_margin 20
set cap_margin 20

# clock tree and repair
set repeater_distance 150
set repeater_offset 7.0
set repeater_cell sky130_fd_sc_hd__buf_8
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_clock_pins {clk0 clk1}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set group_tree_style builder
set partition_pin_buffers 1
set early_lockups 0
# the legaliser's mirroring pass after the repairs of the tree stage
set post_cts_mirroring 1
# a flop that the tree builder leaves on a branch net, or that sits in an
# sram gap, gets a leaf of its own, one for each cluster of this size (um)
set stray_buffer sky130_fd_sc_hd__clkbuf_4
set stray_cluster 100.0
# the groups' trees are shorter than the partitions' inner tree, so delay
# cells ahead of their roots match them at ss. Each cell comes with its
# delay at ss, coarsest first, and the finest is added from half of it
set balance_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 0.95 sky130_fd_sc_hd__clkdlybuf4s25_2 0.55 sky130_fd_sc_hd__clkbuf_2 0.20}
set balance_tolerance 0.10
# cells that trim a partition pin on the routed tree, one step each; their
# delays into the partition pin differ by a few ps, which gives the trim
# its resolution
set trim_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set balance_rounds 10
set setup_margin 0.05
set hold_margin 0.10

# global route
# met4 and met5 carry the nets past the sram rows and hold no pins, so they
# keep more of their tracks than the stock 0.2
set layer_adjustments {met1 0.2 met2 0.2 met3 0.2 met4 0.1 met5 0.1}

# the antenna diodes come after the repair on the routes and load its nets,
# so that repair keeps half the slew limit free
set route_slew_margin 50
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
# a border wire across a 25 um partition channel into a 0.126 um2 gate
# reaches 335 of the 400 allowed side-area ratio, and a margin of 30% would
# put a diode on it where no row is near
set antenna_ratio_margin 10

# eco on the routed database
set eco_slew_margin 20
set eco_hold_margin 0.05
set eco_delay_cell sky130_fd_sc_hd__dlygate4sd3_1

# detailed route and fill
set route_seed 42
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# the partition's timing views come one file a corner from its own run
proc read_top_views {} {
  read_views $::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/push_partition_$corner.lib
  }
}
