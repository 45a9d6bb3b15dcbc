source $::env(FLOW_DIR)/common.tcl
read_db $::env(INPUT)
if {[info commands gui::set_display_controls] eq ""} { fail "no gui in this session for the eco picture" }

# the cells that the eco added, highlighted over the south band
set block [ord::get_db_block]
set frozen [dict create]
set handle [open $::env(FROZEN_CELLS)]
foreach name [split [string trim [read $handle]] \n] { dict set frozen $name 1 }
close $handle
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] && ![[$inst getMaster] isFiller]} { lappend added $inst }
}
if {![llength $added]} { fail "no added cells in $::env(INPUT)" }
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach inst $added { gui::highlight_inst [$inst getName] 0 }

set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set picture $::env(PICTURE)
file delete -force $picture
save_image -area [list 0 0 $die_width 640] -resolution 1.0 $picture
if {![file exists $picture]} { fail "no eco picture $picture" }
puts "[llength $added] added cells highlighted"
