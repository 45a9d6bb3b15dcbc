R25: make signoff with release 1.2 at commit e670181
====================================================

``make signoff LOW_POWER_RECORD=--record`` on a fresh clone of commit
e670181 with an empty build folder, on a replacement machine of the same
kind (15 cores), started 18:08 and ended 19:53 (1 h 45 min) with exit
status 0::

   SIGNOFF PASS push_partition: 28 passed
   SIGNOFF PASS push_partition_low_power: 27 passed (figures recorded)
   SIGNOFF PASS graphcut: 30 passed
   SIGNOFF PASS graphcut_tile_id: 32 passed
   SIGNOFF PASS graphcut_low_power: 29 passed (figures recorded)

The lock check was not applicable in the clone, which has no lock folder
beside it; ``signoff lock`` in the working tree gives LOCK PASS. Every
project script passed on all three top layouts: flat timing in both modes
and corners, the budget, scan, reset, latency, floorplan, south-edge and
clock-leaf checks. On the 1.0 and 1.1 layouts the channel widths (25.2 um)
are reported OPEN, as listed in signoff/pending. The recorded figures of
graphcut_low_power replace R21's (excepted endpoints 26 against 18; see
run R24), and those of push_partition_low_power are unchanged.

``signoff run --release`` then passed at push_partition_low_power and
graphcut_low_power on this build, in the working tree at commit 9e5c15a,
which holds the new recorded figures (push_partition_low_power: 29
passed; graphcut_low_power: 31 passed, the lock and the record check
among them).

Figures
-------

Sign-off figures (``figures:`` lines of the five runs):

=========================== ========== ========== ========== ========== =============
Figure                      push_part. 1.2 part.  graphcut   tile_id    graphcut 1.2
=========================== ========== ========== ========== ========== =============
power, tt                   9.2001 mW  7.5264 mW  145.39 mW  145.57 mW  134.69 mW
setup slack, ss             +0.485 ns  +0.388 ns  +0.891 ns  +0.928 ns  +0.667 ns
hold slack                  +0.039 ns  +0.054 ns  +0.023 ns  +0.018 ns  +0.122 ns
cell area                   132,880    127,480    155,080    156,890    152,320 um2
wire length                 303,230    295,190    1,520,800  1,539,600  1,533,180 um
=========================== ========== ========== ========== ========== =============

Flat timing of the 1.2 layout, func mode (``build/graphcut_low_power/flat``):

=============================== ============================== ==============================
Figure                          R25                            R24
=============================== ============================== ==============================
partition means, ss (limit 4.0) 3.956 to 3.994 ns              3.956 to 3.994 ns
top registers mean, ss          3.744 ns                       3.744 ns
partition means, ff             1.445 to 1.463 ns              \-
top registers mean, ff          1.368 ns                       \-
partition pins, ff              0.611 to 0.629 ns, 0.018 apart 0.611 to 0.629 ns, 0.018 apart
partition pins, ss              1.640 to 1.682 ns, 0.042 apart 0.042 apart
clk pin to trunk end, ff        0.167 ns                       \-
=============================== ============================== ==============================

Every figure that R24 reported for the 1.2 top came back in R25 to its
last reported digit: power, setup and hold slack, cell area, wire length,
timed and excepted endpoints, insertion and pin arrivals. The pair-net
guides were laid as in R24 (the global route log names ``net5483`` and
``net5487``, 13 guides each, one met3 run). R24's build folder did not
survive the machine's replacement, so the databases were not compared
byte for byte in this run.

Least budget margins of the 1.2 partition in the top (budget check, ff):
the control class's input minimum, ``u_partition2/ctl_start`` at 0.119 ns
against 0.100 ns (0.019 ns); the border outputs' minimum, ``west_push_out``
at 0.182 ns against -0.125 ns; bank read inputs 0.204 ns against 0.100 ns.

The layout picture ``doc/img/graphcut_low_power_route.png`` is this run's
final layout.
