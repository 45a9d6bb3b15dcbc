Graph-cut segmentation engine: integration
==========================================

The engine (``graphcut``) is a hardened sky130 block that labels image
tiles streamed to it on its south edge, where it abuts the neighbor block.
Four hardened push partitions stand along its north edge, the SRAMs of the
four banks in two rows below them, and the stream logic in the south band.
It is delivered as GDS, LEF, a netlist, an SDC, and Liberty and SPEF at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, all written from the final
layout (``make graphcut-views``). The ports and packets are given
in Graph-cut segmentation engine: interface. Figures that are not yet
final come from the latest run record, which each table names.

Outline
-------

The block routes on met1 to met5 and its abstract obstructs every layer,
so no chip wiring may cross it. Each SRAM column stands under its own
partition. Coordinates are from the south-west corner.

=================== ================================================ =======
Item                Value                                            Source
=================== ================================================ =======
die                 3,157.9 x 1,438.88 um                            run R09
partitions          743.0 x 326.4 um, R0, at x = 55.2, 823.4,        run R09
                    1,591.6 and 2,359.8 um, y = 1,107.04 um
capacity SRAMs (R0) x = 85.1, 853.3, 1,621.5 and 2,389.7 um,         run R09
                    y = 122.4 to 538.94 um
state SRAMs (MX)    same columns, y = 620.16 to 1,036.7 um           run R09
columns             768 um pitch, 85 um gaps and edge margins        run R09
=================== ================================================ =======

Pin placement
-------------

The south edge holds exactly the neighbor block's list of 132 stream
pins, on met2 at 8 um and centered, in the order of the table. Each pin
sits on the met2 track nearest to its 8 um position, so the pitch
alternates between 7.82 and 8.28 um. The clock, reset and test pins are on
met3 at the west edge beside the south band, at a 4.76 um pitch.

=================================== ===== ===== ================================= =======
Pins                                Edge  Layer Centre (um)                       Source
=================================== ===== ===== ================================= =======
in_data[0:63]                       south met2  x = 1,055.01 to 1,559.17          run R09
in_valid, in_ready                  south met2  x = 1,566.99 and 1,574.81         run R09
out_data[0:63]                      south met2  x = 1,583.09 to 2,086.79          run R09
out_valid, out_ready                south met2  x = 2,095.07 and 2,102.89         run R09
clk, rst_n, test_mode, scan_en      west  met3  y = 20.06, 24.82, 29.58 and 34.34 run R09
scan_in[0:7]                        west  met3  y = 39.10 to 72.42                run R09
scan_out[0:7]                       west  met3  y = 77.18 to 110.50               run R09
=================================== ===== ===== ================================= =======

The table of every south-edge pin below is written by
``flow/checks/south_edge_order.py``, which ``make check-south-edge`` runs
to check the top's pins against the neighbor's list, the layer and the
pitch. Its first line names the database it read. On the final layout of
run R09 the check passes with 132 pins.

.. include:: south_edge_pins.rst

Clock
-----

There is one clock, ``clk``. A root buffer beside the west pin drives a
trunk east along the south band and north through the middle SRAM gap to a
symmetric tree over the four partition clock pins in the bank channel. The
top's registers are grouped by band (south of, between and north of the
SRAM rows) and by column, each group under a tree of its own, and delay
cells ahead of each group root bring its mean arrival at ss within 0.1 ns
of its own partition's registers. After routing, a clock ECO round
balances the routed tree again: a buffer between a partition's pin buffer
and its clock pin brings the four partition pins within 0.025 ns at ff, and
the group delay cells are set once more on the extracted parasitics. Flops in an SRAM gap or on a branch net,
and every SRAM clock pin, get a leaf buffer of their own.

The port budgets count from the mean clock arrival at the top's registers,
not from the pin, and the hand-off SDC names a register clocked at the mean
as the reference pin of every input and output delay. The chip's clock
must therefore reach ``clk`` one mean insertion delay ahead of the
neighbor's stream registers, so that both sides see the edge together. Any
difference between the two comes out of the port budgets.

The figures come from the final layout of run R12 (release 1.0).
The trunk down to the middle channel is shared by every register. Below
it, the partition tree with the partitions' own trees and the top's groups
with their delay cells are not shared, and the 5% derate on that part is
paid on every path across the partition boundary.

=============================== ====================================== =============
Figure                          Value                                  Source
=============================== ====================================== =============
period, func and shift          12.0 ns (83.3 MHz) and 50.0 ns;        specification
                                10.0 ns in func in release 1.3
uncertainty, setup and hold     0.36 ns and 0.05 ns                    specification
pin to top registers, ss        mean 6.144 ns, 5.993 to 6.308 ns       run R12
pin to top registers, ff        mean 2.436 ns, 2.350 to 2.534 ns       run R12
latency and skew at ss          6.32 ns and 0.66 ns (sign-off)         run R12
port registers, from mean       0.137 ns (sign-off)                    run R12
partition registers, mean, ff   2.374, 2.371, 2.357 and 2.378 ns       run R12
partition registers, mean, ss   6.375, 6.368, 6.317 and 6.362 ns       run R12
partition inner clock path, ss  2.577 to 2.688 ns                      run R12
clock-pin slew at tt            116 ps at worst                        run R12
port-register skew, own check   0.613 ns at ss, 0.218 ns at ff         run R12
=============================== ====================================== =============

Power
-----

One supply pair, ``VPWR`` and ``VGND``, feeds the cells, the SRAMs
(``vccd1``, ``vssd1``) and the partitions. The met5 straps run across the
die, and the supply pins are their ends, a 10 um pin at the west and the
east edge, where the chip grid must join them. The met5 straps feed met4
straps over the top's cell areas and land on the SRAMs' met4 rails and the
partitions' met4 strap pins. The IR-drop limit of each rail is shared
between the levels because their drops add. The top's drop is measured
from its strap-end pins.

================== ================================================ =============
Item               Value                                            Source
================== ================================================ =============
met5 straps        1.6 um at 27.2 um pitch, 52 VPWR and 53 VGND     run R09
met4 straps        1.6 um at 27.14 um pitch                         run R09
IR-drop limit      3% a rail, 2.0% top and 1.0% partition           specification
IR drop, top       0.43% (7.7 mV)                                   run R12
IR drop, partition 0.013%                                           run R12
power              145.4 mW at tt in the workload, SRAMs at 6 mW    run R12
================== ================================================ =============

Reset
-----

``rst_n`` is active low and asynchronous at the pin. Its fall clears the
``in_ready`` and ``out_valid`` registers at once. Its rise is taken by a
two-flop synchronizer, which ``test_mode`` bypasses, and the rest of the
engine, partitions included, resets synchronously from a registered reset
tree, so ``clk`` must run while ``rst_n`` is low. The path from the pin
into the synchronizer is bounded to one period less the setup uncertainty
from the mean clock arrival and has no hold check. A reset ends any tile
and any pending response. A reset during unload cuts the tile's output
short, so the consumer must be reset with the engine. The outcome in each
state is given in the interface document (Reset).

================= ======================================== ==================================================
Port or state     During reset                             After release
================= ======================================== ==================================================
rst_n             low for at least 8 rising edges of clk   \-
in_ready          low from the fall of rst_n               high at the 8th rising edge (6th with test_mode high)
out_valid         low from the fall of rst_n               low until the first output word
in_data, in_valid ignored, and a held beat is dropped      pixel beats dropped until a first-pixel beat
registers         \-                                       SWEEP_BUDGET 1024, RELABEL_INTERVAL 16
================= ======================================== ==================================================

Scan
----

Scan is full, and every flop is on a chain. Chain i runs from
``scan_in[i]`` through a segment of top flops and a negative-level lockup
latch into chain i mod 2 of partition i / 2, which ends at
``scan_out[i]``. ``scan_en`` is the test enable of every clock gate,
and ``test_mode`` bypasses the reset synchronizer and holds both ports of
every SRAM deselected. In functional use ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0.

========================= ========================================= =============
Item                      Value                                     Source
========================= ========================================= =============
chains                    8 at the top, 2 in each partition         specification
shift clock               50.0 ns, scan_en = 1, test_mode = 1       specification
shift input, output delay 20.0 ns (40%), 22.5 ns (45%) at the top   specification
flops on the chains       17,324 in release 1.0, 17,348 in 1.1      runs R12, R16
shift simulation          every chain passes on the final netlists  runs R12, R16
========================= ========================================= =============

Stream handshake
----------------

A beat is transferred at a rising edge at which valid and ready are both
high. ``in_data`` and ``in_valid`` go straight into registers at the pins,
and ``in_ready``, ``out_valid`` and ``out_data`` come straight from
registers. The loader decodes a beat in the cycle after its transfer, and
``in_ready`` falls in the cycle after a beat that makes the engine wait (a
tile's last pixel, a configuration beat between tiles, or a first-pixel
beat that cuts a tile short) has been decoded. The engine therefore takes
one more beat and holds it at the input. ``in_ready`` rises at the rising
edge after the one at which the awaited word is accepted, and the held
beat is decoded in the cycle that follows that edge. ``out_valid`` does not
wait for ``out_ready``, and ``out_valid`` and ``out_data`` hold until the
word is accepted. The time from a tile's last pixel beat to its status word
depends on the data; the other output times are in the table (the
interface document, Stream rules, gives every rule of the streams).

========================= ============================================ =========
Figure                    Value                                        Source
========================= ============================================ =========
beats in a tile           2,000 (a first-pixel beat and 1,999 pixels)  interface
words out per tile        a status word and 32 label words             interface
beats held at the input   at most 1                                    interface
configuration response    offered 4 cycles after its beat is decoded   interface
malformed status word     offered 4 cycles after its beat is decoded   interface
label word                offered at most 26 cycles after the          interface
                          previous word of its tile is accepted
sweep length              1,055 cycles (limit 1,100)                   run R12
========================= ============================================ =========

Top I/O budgets
---------------

Every port but ``clk`` is timed from the mean clock arrival at the top's
registers (see Clock). An input delay is the time that the outside path
takes after that edge, and an output delay the time that it needs before
the next edge. The block's own timing drives every input with a
sky130_fd_sc_hd__buf_2 and loads every output with 10 fF.

=========================== ============================ ================ =============
Figure                      func                         shift            Source
=========================== ============================ ================ =============
input delay, max and min    4.8 and 0.0 ns               20.0 and 0.0 ns  specification
output delay, max and min   5.4 and 0.0 ns               22.5 and 0.0 ns  specification
rst_n into the synchronizer mean + period - 0.36 ns      mean + 49.64 ns  specification
worst setup, flat, ss       +0.890 ns at scan_out[7]     +21.790 ns       run R12
worst hold, flat, ff        +0.023 ns in the unloader    +0.023 ns        run R12
=========================== ============================ ================ =============

The worst stream input has +2.326 ns of flat setup at ss (``out_ready``),
and every ``in_data`` bit goes straight into a register.

SRAM timing estimates
---------------------

The SRAMs have a typical Liberty view only, which the block's timing reads
at every corner with a 10% derate (0.90 early, 1.10 late), so every figure
that rests on it is an estimate. These are the setup and hold of the bank
paths into and out of the SRAMs, with them the block's worst slack at each
corner, and the SRAM clock-pin offsets of Clock. The view's 0.04 ns
input-slew limit suits no cell, so the SRAM inputs are held to 1.0 ns
instead, and the power counts a stated 6 mW for each SRAM. No stream or
scan port path passes through an SRAM, so the port timing of the hand-off
views does not rest on the view.

Release 1.1
-----------

Release 1.1 returns the tile identifier of bits [55:48] of each
first-pixel beat in bits [55:48] of the tile's status word (Graph-cut
segmentation engine: interface). It is the release 1.0 layout with an ECO
on the top, so the outline, the pins, the abstract's obstructions, the
power grid, the partitions and the SRAMs are those of release 1.0, and the
partition's 1.0 views stand. What changes for the integrator:

======================= ===================================================== =======
Item                    Release 1.1                                           Source
======================= ===================================================== =======
in_data[55:48]          read on first-pixel beats, each through a port        plan
                        buffer at its pin into a register
status word [55:48]     the tile's identifier; 0 in release 1.0               interface
scan chains             three more flops on each of the eight top chains      plan
hand-off folder         ``build/handoff/graphcut_tile_id``, with the same     make handoff
                        file names as release 1.0 beside it
======================= ===================================================== =======

A source that drives a non-zero value into bits [55:48] of a first-pixel
beat now sees it returned in the status word, where release 1.0 returned 0.
Bits [55:48] of pixel and configuration beats stay ignored.

Release 1.2
-----------

Release 1.2 has the function of release 1.1 and is implemented again at
both levels for lower power and a shorter clock tree. The outline, the
macro places, the power grid and the south edge are those of release 1.0.
What changes for the integrator:

======================= ===================================================== =======
Item                    Release 1.2                                           Source
======================= ===================================================== =======
``clk`` pin             north edge, met4, centre x = 1,579.18 um, above the   plan
                        middle partition channel; it was on the west edge at
                        y = 20.06 um. The move shortens the trunk to the
                        partitions by about 1.5 mm and 1.7 ns at ss
other west pins         unchanged, at their 1.0 places
insertion, ss           partition registers 3.956 to 3.994 ns, top registers    run R25
                        3.744 ns (6.329 to 6.387 and 6.359 ns in release 1.1)
insertion, ff           partition registers 1.445 to 1.463 ns, top registers    run R25
                        1.368 ns (about 2.36 ns in release 1.1); the four
                        partition clock pins within 0.018 ns
partitions              743.2 um wide at the 1.0 origins, channels 25.0 um    plan
partition budget set    the 1.0 class figures, a load for each output (the    plan
                        largest that an instance puts on it on the 1.1 or
                        the 1.2 top, times 1.3 and at least 10 fF more), and
                        -0.125 ns of output minimum on the border classes
hand-off folders        ``build/handoff/push_partition_low_power`` and        make handoff
                        ``build/handoff/graphcut_low_power``, with the same
                        file names as release 1.0
======================= ===================================================== =======

The chip's clock must reach ``clk`` one mean insertion delay ahead of the
neighbor's stream registers, as in release 1.0, and that delay is now
about 3.7 to 4.0 ns at ss where it was 6.4 ns, and 1.4 ns at ff where it was
2.4 ns. The clock pin must be brought to the north edge, above the channel
between the second and third partition. The chip's driver takes the 330 um
wire from the pin down the channel to the first buffers, which costs
0.44 ns at ss with the specification's ``buf_2`` driver.

Release 1.3
-----------

Release 1.3 is the release 1.1 function at 10.0 ns on the release 1.2
floorplan, pins and clock pin. It is not yet released, and its figures
are not yet signed off. What changes for the integrator:

=================== =============================================================== ======
Item                Release 1.3                                                     Source
=================== =============================================================== ======
period, func        10.0 ns (100 MHz); shift stays at 50.0 ns                       plan
stream I/O delays   4.8 ns in and 5.4 ns out, as absolute figures                   plan
rst_n bound         mean + 9.64 ns in func                                          plan
scan chains         each top chain ends in a register beside its ``scan_out``       plan
                    pin, so every chain is one register longer (2,169 to 2,170
                    registers, 17,356 in all) and ``scan_out`` is driven from a
                    register
partition budgets   the 1.2 set, with the scan outputs at 4.7 ns in func            plan
hand-off folders    ``build/handoff/push_partition_100mhz`` and                     make handoff
                    ``build/handoff/graphcut_100mhz``
=================== =============================================================== ======

Open items
----------

Release 1.0 gives SIGNOFF PASS at both levels (runs R12 and R13), and
release 1.1 at graphcut_tile_id (run R16), with every project script
passing on both top layouts. What stays open or thin:

================== ====================================================================== ===
Item               State                                                                  Run
================== ====================================================================== ===
top hold at ff     +0.018 ns in release 1.1, ``u_reset_sync.stage[1]_reg`` to             R16
                   ``u_unloader.out_valid_reg/RESET_B`` (+0.023 ns in 1.0); the ECO's
                   hold repair works to 0.01 ns on the extracted parasitics
scan inputs, func  use 6.905 ns of the common 7.0 ns, since they cross the die from the   R16
                   chip's scan pins; a figure of their own would give them room
output loads       the partition's own sign-off loads its outputs with 10 fF, while the   R16
                   top loads them with 6 to 170 fF; flat timing and the budget check use
                   the real loads (review row R26)
rerouted nets      the ECO's bound was raised from 200 to 600 after the router rerouted   R14
                   the neighbours of the new cells
DRC density        not checked by the deck                                                R16
1.2 insertion      the partition register means are 3.994 ns at the latest, 0.006 ns      R25
                   inside the 4.0 ns limit
SRAM timing        typical view only (SRAM timing estimates)                              \-
================== ====================================================================== ===
