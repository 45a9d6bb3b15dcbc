source $::env(FLOW_DIR)/common.tcl
read_top_views
read_db $::env(INPUT)
read_constraints $::env(SDC)
set_wire_estimates
set_dont_use $::env(DONT_USE)

# repeaters at the macro inputs
# the lef copies give every sram and partition input a 0.06 um2 gate, and a
# top wire of a few hundred microns into one breaks the antenna side-area
# limit even with diodes, whose allowance stops at 11,600. Such a wire ends
# on a buffer just outside the macro edge instead
set block [ord::get_db_block]
set repeaters 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found from_x from_y
    } else {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found from_x from_y
    }
    lassign [$iterm getAvgXY] found x y
    if {[ord::dbu_to_microns [expr {abs($x - $from_x) + abs($y - $from_y)}]] <= $repeater_distance} continue
    set step [ord::microns_to_dbu $repeater_offset]
    set edges [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
    set place [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    insert_buffer -buffer_cell $repeater_cell -buffer_name macro_repeater \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [lmap value $place {ord::dbu_to_microns $value}]
    incr repeaters
  }
}
puts "$repeaters macro inputs behind a repeater"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# srams off the tree
# the builder puts every macro on a tree of its own and balances it by its
# liberty insertion delay, which the srams lack, so they would be clocked far
# ahead of the flops. Their clock pins go on the register leaves afterwards
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      fail "[$inst getName]/$name is not on a clock net"
    }
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "[llength $sram_pins] sram clock pins taken off the tree"

# root buffer at the clock pin
# the port's own buf_2 driver can't take the long wire east, so a root
# buffer sits next to the pin
set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $cts_root_buffer -buffer_name clkbuf_port \
  -location [list [expr {[ord::dbu_to_microns $pin_x] + 10.0}] [ord::dbu_to_microns $pin_y]]
set root [[lindex [[$clock_port getNet] getITerms] 0] getInst]
set root_net [[$root getFirstOutput] getNet]

# bands
# registers lie in three bands between and around the two sram rows, and
# the partitions' clock pins above the upper row. One tree over the whole
# die put its branch buffers into the sram gaps and routed their nets round
# the rows, so every band gets a tree of its own under a band root, and a
# hand-built trunk joins the roots
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend rows [list [$box yMin] [$box yMax]]
}
set rows [lsort -unique -integer -index 0 $rows]
if {[llength $rows] != 2} { fail "expected two sram rows, found [llength $rows]" }
lassign [lindex $rows 0] lower_bottom lower_top
lassign [lindex $rows 1] upper_bottom upper_top

proc band_of {y} {
  global lower_bottom lower_top upper_bottom upper_top
  if {$y < $lower_bottom} { return south }
  if {$y < $lower_top} { return [expr {$y - $lower_bottom < $lower_top - $y ? "south" : "middle"}] }
  if {$y < $upper_bottom} { return middle }
  if {$y < $upper_top} { return [expr {$y - $upper_bottom < $upper_top - $y ? "middle" : "north"}] }
  return north
}

set groups {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend groups partitions [list $iterm $x $y]
  } else {
    dict lappend groups [band_of $y] [list $iterm $x $y]
  }
}

# each root sits at the middle of its sinks in x, inside the band, and the
# partitions' root in the band below them
set partition_bottom [tcl::mathfunc::min {*}[lmap item [dict get $groups partitions] {lindex $item 2}]]
set band_y [dict create \
  south [expr {$lower_bottom / 2}] \
  middle [expr {($lower_top + $upper_bottom) / 2}] \
  north [expr {($upper_top + $partition_bottom) / 2}] \
  partitions [expr {$partition_bottom - [ord::microns_to_dbu 10.0]}]]
set band_roots {}
foreach name {south middle north partitions} {
  set sinks [dict get $groups $name]
  set x [expr {[tcl::mathop::+ {*}[lmap item $sinks {lindex $item 1}]] / [llength $sinks]}]
  set y [dict get $band_y $name]
  set net [odb::dbNet_create $block clknet_band_$name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_band_$name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $root_net
  [$inst findITerm X] connect $net
  foreach item $sinks {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  dict set band_roots $name $inst
  puts [format "band %s: %d sinks, root at %.1f %.1f" $name [llength $sinks] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y]]
}
global_connect
detailed_placement

# band trees
# the partitions' tree takes the insertion delay of their views into account
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -clk_nets [lmap name {south middle north partitions} {string cat clknet_band_ $name}]

# the band roots count as tree buffers from here on, which the builder
# would have skipped them for
dict for {name inst} $band_roots { $inst setSourceType TIMING }

# leaves
# a leaf net is driven by a tree buffer and drives no other buffer but the
# dummy loads, and no partition, whose clock comes early by its own tree.
# The builder also hangs the odd flop on a branch net, a whole buffer ahead
# of the others, so those flops move to the nearest leaf too
set leaves {}
set moved $sram_pins
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getSourceType] ne "TIMING"} continue
  set branch 0
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[$inst getSourceType] eq "TIMING" && $output ne "NULL" && [$output getNet] ne "NULL" ||
        [[$inst getMaster] isBlock]} {
      set branch 1
    } elseif {[[$inst getMaster] isSequential] && [$inst getSourceType] ne "TIMING"} {
      lappend flops $iterm
    }
  }
  if {$branch} {
    lappend moved {*}$flops
  } elseif {[llength $flops]} {
    lappend leaves [list $net {*}[$driver getAvgXY]]
  }
}
if {![llength $leaves]} { fail "no leaf net of the tree drives a flop" }
foreach iterm $moved {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net status leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  lassign $best net distance
  $iterm disconnect
  $iterm connect $net
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$net getName] [ord::dbu_to_microns $distance]]
}

# trunk
# the band roots stand one above the other near the die's middle, so the
# trunk runs east along the south band from the pin and then north through
# the middle sram gap, with a repeater at each band
set trunk_x [expr {[tcl::mathop::+ {*}[lmap name {south middle north partitions} \
  {lindex [[dict get $band_roots $name] getLocation] 0}]] / 4}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set gap ""
for {set index 1} {$index < [llength $columns]} {incr index} {
  set center [expr {([lindex $columns [expr {$index - 1}] 1] + [lindex $columns $index 0]) / 2}]
  if {$gap eq "" || abs($center - $trunk_x) < abs($gap - $trunk_x)} { set gap $center }
}
if {$gap eq ""} { fail "no gap between the sram columns" }
set trunk_x $gap
set trunk [list \
  [list [expr {$trunk_x / 2}] [dict get $band_y south]] {south middle north partitions} \
  [list $trunk_x [dict get $band_y south]] {south middle north partitions} \
  [list $trunk_x [dict get $band_y middle]] {middle north partitions} \
  [list $trunk_x [dict get $band_y north]] {north partitions}]
estimate_parasitics -placement
foreach {place names} $trunk {
  set loads [lmap name $names {get_pins [[dict get $band_roots $name] getName]/A}]
  insert_buffer -buffer_cell $cts_root_buffer -buffer_name clkbuf_trunk -load_pins $loads \
    -location [lmap value $place {ord::dbu_to_microns $value}]
}
detailed_placement

# balance
# every band's registers must see the clock when the partitions' registers
# do, behind the partitions' own insertion delay, so delay buffers go in
# ahead of the earlier roots until the mean arrivals at ss agree
set_propagated_clock [all_clocks]
set balance_corner [lindex $corners 0]
# the latest rising arrival over the corners is the one at ss. The search keeps no
# arrival at a macro's clock pin, so the partitions' comes from a path report
proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} { fail "no clock arrival at [get_full_name $pin]" }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  if {![llength $times]} { fail "no clock pins to balance" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc mean_macro_arrival {pins corner} {
  set times {}
  foreach pin $pins {
    set name [get_full_name $pin]
    sta::redirect_string_begin
    report_checks -through $pin -path_delay max -corner $corner -format full -digits 4
    set text [sta::redirect_string_end]
    set pattern "^\\s*\\S+\\s+(\\S+) \\^ [regsub -all {\W} $name {\\&}] "
    if {![regexp -line $pattern $text -> time]} { fail "no clock arrival at $name in its path report" }
    lappend times $time
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set handle [open $::env(PARTITION_VIEWS)/push_partition_$balance_corner.lib]
set view [read $handle]
close $handle
set inner {}
foreach type {min max} {
  set start [string first "timing_type : ${type}_clock_tree_path;" $view]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $view -> value]} {
    fail "the partition view at $balance_corner gives no $type clock tree path"
  }
  lappend inner $value
}
set inner [expr {[tcl::mathop::+ {*}$inner] / 2.0}]
set band_sinks {}
foreach name {south middle north} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {[band_of $y] eq $name} { lappend pins $pin }
  }
  dict set band_sinks $name $pins
}
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == push_partition"] -filter "name == clk"]

for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set arrivals [dict create partitions [expr {[mean_macro_arrival $partition_pins $balance_corner] + $inner}]]
  foreach name {south middle north} {
    dict set arrivals $name [mean_arrival [dict get $band_sinks $name]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts "balance round $round: [join [lmap {name time} $arrivals {format {%s %.3f} $name $time}] {, }]"
  set behind {}
  dict for {name time} $arrivals {
    if {$latest - $time > $balance_tolerance} { lappend behind $name }
  }
  if {![llength $behind]} break

  # a band far behind takes several delay buffers in one round
  foreach name $behind {
    set count [expr {max(1, int(($latest - [dict get $arrivals $name]) / $balance_step))}]
    set root [dict get $band_roots $name]
    lassign [$root getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $balance_buffer -buffer_name clkbuf_delay -load_pins [get_pins [$root getName]/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  detailed_placement
}
if {[llength $behind]} { fail "bands $behind are still early after $balance_rounds rounds" }

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_cts

detailed_placement
check_placement -verbose
write_db $out/6_1_tree.odb
