# hold repair of the eco, on extracted parasitics
set tile_id_hold_margin 0.01
