# hold repair of the eco, on extracted parasitics
set tile_id_hold_margin 0.01

# repeaters on the nets that the eco lengthened: loads farther than this
# from the driver (um) get a repeater beside it, and one more each spacing
set tile_id_near 60.0
set tile_id_repeater_spacing 700.0

# a net of the logic round whose farthest load lies this far from its
# driver (um) gets its repeaters before routing
set tile_id_long 300.0
