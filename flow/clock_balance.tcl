# clock balance at the top: the procedures that the tree stage and the eco
# on the routed database share. Times are in ns at the balance corner, the
# first of the settings' corners, which is the slow one

proc driver_of {pin} {
  lassign [split $pin /] name terminal
  return [[[[[[ord::get_db_block] findInst $name] findITerm $terminal] getNet] getFirstOutput] getInst]
}

# the latest rising arrival over the corners is the one at ss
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

# the search keeps no arrival at a macro's clock pin, so the partitions'
# comes from a path report
proc macro_arrival {pin corner} {
  set name [get_full_name $pin]
  sta::redirect_string_begin
  report_checks -through $pin -path_delay max -corner $corner -format full -digits 4
  set text [sta::redirect_string_end]
  set pattern "^\\s*\\S+\\s+(\\S+) \\^ [regsub -all {\W} $name {\\&}] "
  if {![regexp -line $pattern $text -> time]} { fail "no clock arrival at $name in its path report" }
  return $time
}

# the partition's inner clock delay at a corner: the mean of the shortest and
# longest clock tree path that its view gives, rising edge
proc partition_inner_delay {corner} {
  set handle [open $::env(PARTITION_VIEWS)/push_partition_$corner.lib]
  set view [read $handle]
  close $handle
  set inner {}
  foreach type {min max} {
    set start [string first "timing_type : ${type}_clock_tree_path;" $view]
    if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $view -> value]} {
      fail "the partition view at $corner gives no $type clock tree path"
    }
    lappend inner $value
  }
  return [expr {[tcl::mathop::+ {*}$inner] / 2.0}]
}

# delay cells for a delay, coarsest first; the finest is added from half its step
proc delay_cells {delay} {
  set cells {}
  lassign [lrange $::balance_cells end-1 end] fine fine_step
  foreach {cell step} $::balance_cells {
    set least [expr {$cell eq $fine ? $step / 2 : $step}]
    while {$delay > $least} {
      lappend cells $cell
      set delay [expr {$delay - $step}]
    }
  }
  return $cells
}

# delay cells ahead of a pin, the last one added next to the pin
proc delay_ahead {pin x y cells} {
  set added {}
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -buffer_name clkbuf_delay -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set inst [driver_of $pin]
    $inst setSourceType TIMING
    lappend added $inst
  }
  return $added
}

# the delay cell goes, and its loads move to its input net, which is returned
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return $input
}

# the global late derate of cells and nets that the session's constraints set
proc late_derate {} {
  set file [file join $::out clock_balance_[pid].sdc]
  write_sdc -no_timestamp $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  set factor 1.0
  foreach line [split $text \n] {
    if {[regexp {^set_timing_derate\s+(.*)\s+([0-9.]+)\s*$} $line -> flags value]
        && [string match "*-late*" $flags] && ![string match "*-net_delay*" $flags]
        && ![string match "*get_*" $flags]} {
      set factor $value
    }
  }
  return $factor
}

# register clock pins below a group's root, through the tree's buffers
proc group_sinks {root} {
  set pins {}
  set nets [list [[$root findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$inst getSourceType] eq "TIMING"} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {[$master isSequential]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# balance on the routed tree
# after routing the tree's arrivals move off those that the tree stage
# balanced to on placement estimates. On the extracted parasitics, the four
# partition pins are first brought to the latest of them, and then each
# group's registers to their partition's, on the mean nominal arrival (the
# late derate taken out) at the balance corner. Delay cells go in below an
# early pin's buffer and ahead of an early group's root, and a late group
# loses the delay cell ahead of its root.
# Returns the nets whose loads changed without a new cell on them
proc balance_routed_tree {corner} {
  set block [ord::get_db_block]
  set derate [late_derate]
  set inner [partition_inner_delay $corner]
  puts [format "routed balance at %s: late derate %.3f, partition inner delay %.3f" $corner $derate $inner]
  set partitions {}
  set roots {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL" && [[$inst findITerm clk] getNet] ne "NULL"} {
      if {[[[$inst findITerm clk] getNet] getSigType] eq "CLOCK"} { lappend partitions $name }
    } elseif {[regexp {^clkbuf_group_(.+)$} $name -> group]} {
      dict set roots $group $inst
    }
  }
  if {[llength $partitions] != 4} { fail "expected four partition clock pins, found [llength $partitions]" }
  if {[dict size $roots] == 0} { fail "no group root clkbuf_group_* in the database" }

  # partition pins, at the fast corner: there a border input's 0.1 ns
  # minimum leaves neighbouring partitions about 0.04 ns of clock
  # difference, while at the slow corner the port skew has a few tenths to
  # spare. A cell ahead of a pin buffer would put a new load on the pair
  # buffer's long net, which is then routed again and came out up to 0.1 pF
  # different, so the pins are trimmed below their pin buffers, where only
  # the short net to the partition pin is routed again. Each step tries
  # every cell of trim_cells there, keeps the one that brings the pin
  # nearest the latest pin, and the pin stops when none brings it nearer
  set fast [lindex $::corners end]
  set pins {}
  foreach name $partitions {
    dict set pins $name [expr {[macro_arrival [get_pins $name/clk] $fast] / $derate}]
  }
  set latest_name [lindex [lsort -real -decreasing -stride 2 -index 1 $pins] 0]
  set latest [dict get $pins $latest_name]
  dict for {name time} $pins {
    if {$name eq $latest_name} continue
    lassign [[driver_of $name/clk] getLocation] x y
    set gap [expr {$latest - $time}]
    set kept {}
    while {$gap > 0} {
      set best ""
      foreach cell $::trim_cells {
        set inst [lindex [delay_ahead $name/clk $x $y [list $cell]] 0]
        set now [expr {$latest - [macro_arrival [get_pins $name/clk] $fast] / $derate}]
        remove_delay $inst
        if {$best eq "" || abs($now) < abs([lindex $best 1])} { set best [list $cell $now] }
      }
      lassign $best cell now
      if {abs($now) >= abs($gap)} break
      delay_ahead $name/clk $x $y [list $cell]
      lappend kept [string map {sky130_fd_sc_hd__ {}} $cell]
      set gap $now
    }
    set slow_gap [expr {([macro_arrival [get_pins $latest_name/clk] $corner] \
      - [macro_arrival [get_pins $name/clk] $corner]) / $derate}]
    puts [format "partition %s pin %+.3f from %s at %s before, %+.3f after {%s}; %+.3f at %s" \
      $name [expr {$time - $latest}] $latest_name $fast [expr {-$gap}] [join $kept { }] [expr {-$slow_gap}] $corner]
  }

  # groups, each to the partition of its column: the one nearest in x
  set sinks {}
  set columns {}
  dict for {group root} $roots {
    dict set sinks $group [group_sinks $root]
    if {![llength [dict get $sinks $group]]} { fail "group $group has no register below its root" }
    lassign [$root getLocation] root_x root_y
    set best ""
    foreach name $partitions {
      lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
      if {$best eq "" || abs($x - $root_x) < [lindex $best 1]} { set best [list $name [expr {abs($x - $root_x)}]] }
    }
    dict set columns $group [lindex $best 0]
  }
  set touched {}
  set added {}
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    set changes 0
    set line {}
    dict for {group root} $roots {
      set partition [dict get $columns $group]
      set target [expr {[macro_arrival [get_pins $partition/clk] $corner] / $derate + $inner}]
      set offset [expr {[mean_arrival [dict get $sinks $group]] / $derate - $target}]
      lappend line [format "%s %+.3f" $group $offset]
      set root_pin "[$root getName]/A"
      if {-$offset > $::balance_tolerance} {
        lassign [$root getLocation] x y
        set delay [expr {-$offset > 0.5 ? -0.85 * $offset : -$offset}]
        foreach inst [delay_ahead $root_pin $x $y [delay_cells $delay]] { lappend added [$inst getName] }
        incr changes
      } elseif {$offset > $::balance_tolerance} {
        set ahead [driver_of $root_pin]
        if {![string match clkbuf_delay* [$ahead getName]]} {
          puts "  group $group is late by [format %.3f $offset] with no delay cell ahead of its root"
          continue
        }
        set name [$ahead getName]
        set net [remove_delay $ahead]
        set added [lsearch -all -inline -not -exact $added $name]
        lappend touched [$net getName]
        incr changes
      }
    }
    puts "routed balance round $round: [join $line {, }]"
    if {!$changes} break
  }
  if {$changes} { fail "groups still off their partitions after $::balance_rounds rounds on the routed tree" }
  puts "routed balance: [llength $added] delay cells added"
  return [lsort -unique [lmap name $touched {if {[$block findNet $name] eq "NULL"} continue; set name}]]
}
