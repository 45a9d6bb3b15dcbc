R23 and R24: the rebuild difference and the partition pin balance of release 1.2
================================================================================

R23: make signoff at commit e86ad32
-----------------------------------

``make signoff`` on a clone of commit e86ad32 with an empty build folder,
in the same clone path and with the same relative build paths as run R22.
It was stopped by hand once the 1.2 top had passed its eco repair round,
because by then it had shown what it was run for: whether R22's top comes
back. It did not. The tree stage's hold repair mirrored 4,771 cells, as in
run R21 (R22: 4,770), and the databases from there on were byte-identical
to R21's: ``6_cts.odb``, ``7_global_route.odb``, ``8_detail_route.odb``
and ``9_eco.odb``. Everything up to ``6_2_setup.odb`` was byte-identical to
both R21 and R22, and so were the partitions and the 1.0 and 1.1 tops of
R21 and R22. The run gives no sign-off result.

So the mirroring pass (``optimize_mirroring``) after the tree's hold
repair was the only stage seen to give a different database from
the same inputs, and R21's layout, whose partition means miss the 4.0 ns
limit (3.953 to 4.054 ns), was as likely as R22's. The hold stage run by
hand on the same inputs in five folders gave 4,770 in four of them and
4,771 in one; three repeats in one folder gave the same count. The same
stage without the mirroring pass gave one byte-identical database in three
folders, and with the change below the tree stage's two repair steps gave
byte-identical databases in the build folder and in a scratch folder.

The cause of the pin balance
----------------------------

On R22's routing the four partition pins were 0.026 ns apart at ff. By
segment (flat timing of R22, ff, mean of early and late arrival, ns):

============== ========== ========= ======================================
Point          pair 0-1   pair 2-3  Note
============== ========== ========= ======================================
pair buffer X  0.555      0.569
first pin      0.577      0.579     partition 0, partition 2
second pin     0.561      0.587     partition 1, partition 3
============== ========== ========= ======================================

The branch from a pair buffer to one of its pins took 0.006 to 0.010 ns on
one side and 0.018 to 0.022 ns on the other. The slow branches ran on met1:
of the two pair nets' 786 and 799 um, 410 and 507 um were on met1 along
the bank channel, the rest on met3. Their guides from global routing were
on met1 and met2 already, although the stage sets the clock nets' layers to
met3 to met5. The router (FastRoute in OpenROAD) takes a clock net that
reaches a register clock pin for a leaf net and gives it the signal
layers, and the partition's ``clk`` pin is a register clock pin in its
timing view. The roots' nets, which reach only buffers, keep to met3 and
met4.

Marking the two nets for an incremental reroute with the signal layers set
to met3 and up (disconnecting and reconnecting a pin, or moving the pair
buffer and back) made the router reroute no net; rebuilding each net under
a new name made it reroute them, but the new guides still held a met1 run
of 92 gcells.

The change (commit e670181)
---------------------------

* At the end of the top's global route stage, each pair net loses its
  guides and gets new ones: one met3 run along the channel in its buffer's
  gcell row, from the leftmost to the rightmost pin, a met2 drop in each
  pin's gcell column where the pin lies in another row, and a via guide
  from each pin's layer up to met3. The stage's log names both nets and
  their 13 guides each, and fails unless exactly the two pair nets of
  release 1.2 get them; release 1.0, whose pair nets drive pin buffers,
  gets none.
* The 1.2 top leaves out the mirroring pass after the tree's repairs
  (``post_cts_mirroring 0`` in its settings; release 1.0 keeps it).

A first trial of the guides on R22's placement and tree, routed and taken
through both eco rounds in a scratch folder, gave pins at ff of 0.600 to
0.606 ns (0.006 ns apart), with the pair nets 759 and 764 um on met3 and
no routing or antenna violation left.

R24: the 1.2 top with the change
--------------------------------

``make low-power-back-end`` in a copy of R22's build folder at the change,
so that the partition and the shared inputs were R22's and the 1.2 top was
built again from its floorplan; then ``signoff run`` at graphcut_low_power
and ``make low-power-checks``. The pair nets were 785 and 791 um long, 759
and 769 um of it on met3.

======================================= ================= =================
Figure                                  R24               R22
======================================= ================= =================
partition pins at ff                    0.611 to 0.629 ns 0.561 to 0.587 ns
pin spread at ff (limit 0.025 ns)       0.018 ns          0.026 ns
pin spread at ss                        0.042 ns          0.055 ns
partition means at ss (limit 4.0 ns)    3.956 to 3.994 ns 3.808 to 3.875 ns
top registers mean at ss                3.744 ns          3.714 ns
power at the top, tt                    134.69 mW         134.55 mW
clock, sequential, combinational power  6.15, 9.70, 3.66  6.11, 9.70, 3.56
setup at ss, hold at ff                 +0.667, +0.122 ns +0.671, +0.109 ns
clock-pin slew at tt                    134.5 ps          134 ps
port skew at ss                         0.075 ns          0.07 ns
IR drop                                 0.41%             0.41%
cell area                               152,321 um2       150,430 um2
wire length                             1,533,179 um      1,524,400 um
======================================= ================= =================

Within each pair the pins now agree to 0.002 ns at ff; what is left is the
two roots' nets, which both run up a partition channel, along the strip
above the partitions and down the next channel. The east one carries
0.228 pF against the west one's 0.200 pF, and its pair lands 0.018 ns
later at ff. The partition means rose by about 0.1 ns at ss: on met3 the
pair nets share the channel's densest layer and carry 0.19 and 0.20 pF
(0.17 and 0.18 pF on R22's mixed routing), and the roots' nets, now
beside other wires in the channels, 0.20 and 0.23 pF (0.17 and 0.17).
The insertion target is met by 0.006 ns.

The sign-off run passed every check but the record: the top's excepted
endpoints (the endpoints under the eight exceptions, mostly behind the
``rst_n`` path delay) came out 26 against the 18 recorded from R21, which
is outside the record's tolerance. The figures of the 1.2 configurations
are recorded again by the release build (run R25).

A comment added to the 1.2 top's settings after the build made ``make
low-power-checks`` build the top again from its floorplan in the same
folder. Every database of that second build, from ``6_cts.odb`` to the
final ``graphcut.odb``, was byte-identical to the first, so the stages
after it, the GDS among them, were not redone. ``make low-power-checks`` then exited 0: flat timing passed in both
modes and corners with the insertion and the pin balance met, and the
budget, scan, reset, latency, floorplan, south-edge and clock-leaf checks
passed; the clock segment report was written.
