yosys -import

set top $::env(TOP)
set out $::env(OUT)
set liberty $::env(LIB_SLOW)
set dont_use {}
foreach cell $::env(DONT_USE) { lappend dont_use -dont_use $cell }

# kit cells and macros that the rtl instantiates stay as black boxes
read_liberty -lib $liberty
foreach lib $::env(MACRO_LIBS) { read_liberty -lib $lib }

set blackboxes {}
foreach module $::env(BLACKBOXES) { lappend blackboxes --blackboxed-module $module }
read_slang --top $top --ignore-assertions {*}$blackboxes {*}$::env(RTL)
hierarchy -check -top $top

# arrays become flops ahead of synth, because its memory passes pack a
# shift-register array into wide words (72 bits for the relabel window) and
# the flops then carry the names of other entries
memory_map

# coarse and fine passes
# adders map to kogge-stone prefix trees and abc maps for delay, because
# ripple chains and full-adder cells at ss leave the 12 ns paths far behind
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# register names survive into the netlist
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_DLATCH*
opt -purge

# technology mapping
dfflibmap -liberty $liberty {*}$dont_use
opt
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD)"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script -liberty $liberty {*}$dont_use -constr $out/abc.constr -D $::env(PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

# cell counts
tee -o $out/stat.txt stat -liberty $liberty
proc count_cells {args} {
  return [llength [tee -q -s result.string select -list {*}$args]]
}
set total [count_cells t:*]
set plain [count_cells t:* t:sky130_fd_sc_hd__buf_* %d t:sky130_fd_sc_hd__clkbuf_* %d t:sky130_fd_sc_hd__conb_1 %d]
set report [open $out/cells.txt w]
puts $report "cells $total"
puts $report "cells_without_buffers_and_ties $plain"
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
