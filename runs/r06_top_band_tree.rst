R06: top back end with band clock trees
=======================================

``make graphcut-back-end`` on the partition of run R03, rebuilt from a
clean build folder at four threads, with the clock tree of the top built
in bands (see the plan, Floorplan, Clock tree). It gave the first routed
top with no routing violation, no antenna violation left and a GDS whose
macros are at their database places. It was taken to sign-off in run R07.

The tree of run R04 spread after global routing because its branch
buffers stood in the SRAM gaps and their nets went round the SRAM rows.
Each band now has its own tree under a root at the centroid of its
registers, and a hand-placed trunk reaches the roots through the middle
SRAM gap. Delay buffers ahead of the band roots brought each band's mean
arrival at ss to the partitions' pin arrival plus their views' inner
clock path (2.63 ns) in two rounds:

::

   balance round 0: partitions 6.146, south 3.639, middle 4.063, north 4.488
   balance round 1: partitions 6.117, south 6.289, middle 6.336, north 6.281
   balance round 2: partitions 6.329, south 6.289, middle 6.336, north 6.270

======================== ============= ============= =============
Figure                   R04, GR       R06, GR       R06, final
======================== ============= ============= =============
setup, func, ss          +0.145 ns     +0.532 ns     +0.450 ns
hold, func, ss           -0.012 ns     +0.422 ns     +0.447 ns
hold, func and shift, ff -0.448 ns     +0.097 ns     +0.084 ns
top flop mean, ss        4.92 ns       6.09 ns       5.75 ns
top flop skew, ss        1.402 ns      0.574 ns      0.813 ns
top flop skew, ff        0.783 ns      0.326 ns      0.426 ns
port registers, ss       \-            -0.19/+0.22   -0.30/+0.16 ns
SRAM clock pins, ss      \-            +0.216 ns     +0.415 ns
electrical misses, ss    14            0             0
overflow                 0             0             \-
======================== ============= ============= =============

The final figures come from the top's own report on its extracted
parasitics (``build/graphcut/reports/final_summary.txt``); the port
registers and SRAM clock pins are given against the mean of the top's
flops.

Detailed routing took 56 minutes, 23 of them in the first pass and the
rest in five rounds of antenna repair on the routed wires, which left
211, 39, 11, 3 and 2 nets over the ratio. The two left were border nets
into ``u_partition2/west_push_in[2]`` and ``[3]``. The ECO stage then
added no cell (no slew, setup or hold miss on the extracted parasitics
at ss and ff), moved two tie cells off diodes, and its antenna rounds
mended the last net: 0 antenna nets and 0 routing violations. The routed
wire is 1,499,456 um with 98,045 vias.

The routed database came from the detailed-route script as it stood
before its last lines were changed to leave unmended antenna nets to the
sign-off instead of stopping; the change does not touch the database, so
the stage's input stamp was rewritten by hand rather than routing again.

The top holds 10,504 logic cells, 2,626 diodes, 14,766 taps and the 12
macros; each partition 8,752 logic cells, 417 diodes and 3,127 taps. With
the four partitions that is 77,080 placed cells without fill.

The first global route of this run stopped although its final table had
no overflow, because the flow took a non-empty congestion report as
overflow, and the router writes one for a pass that a later pass clears.
The stage now takes the router's own verdict. The GDS of this run was
first written with the mirrored SRAMs 416.54 um low, because the macro
lefs were passed by relative path and the stream-out resolves them from
the def's folder; it was streamed again after the fix, before sign-off.

A trial with a repeater at every macro input, to keep the wires into the
partitions' 0.06 um2 gates short, was started beside this run and stopped
at global placement, because the antenna rounds here mended every net.

Flat timing of both levels measures the port-register skew across the
partition boundary at 1.45 ns at ss against the 1.0 ns kept for it, at
partition 3 (R07).
