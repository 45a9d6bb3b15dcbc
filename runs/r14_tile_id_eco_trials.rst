R14: tile identifier ECO, first runs
====================================

The first runs of the release 1.1 ECO on the routed 1.0 top of run R13, at
four threads a tool. The rerouted-net bound of 200 stood in the plan
before the first of them.

First make run (commit 0bc2c66)
-------------------------------

``make tile-id-eco``. The edits (``flow/tile_id_logic.py``) found the 24
new registers by name, copied 32 cone gates, and added 8 port buffers and
8 ``a21o`` cells, 72 cells that change the pins of 54 release 1.0 nets. The
logic round placed them with every 1.0 cell locked (largest move 157.7 um,
a ``report_tile_id`` flop) and routed them with no violation, but its
antenna repair, at five iterations a round, put 114 diodes on 14 nets.

The repair round stopped::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'eco_tile_id_status48/B1' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _0397_

It had set every cell dont_touch to keep repair from resizing 1.0 cells.
On the logic round's parasitics the layout stood at -14.028 ns of setup
and -0.095 ns of hold, with slews up to 5.25 ns, all on nets that the ECO
made or lengthened. The worst was ``u_bank3.u_cap.u_macro/din0[1]``, whose
1.0 flop also drives a new scan link 1.8 mm long, and the eight
``report_tile_id`` enable pins, all driven by one copied ``o21ai_1``.

Trial repair round (outside make, commit bbd65e4)
-------------------------------------------------

The repair round was rewritten to add repeaters itself (the far loads of
each net over its limit behind a repeater beside the driver and one more
every 700 um) and to leave hold to ``repair_timing``. On the first make run's
logic database it added 26 repeaters on 22 nets and 8 hold buffers. After
routing and OpenRCX extraction the flow's own check found no slew or
capacitance miss, setup +0.896 ns and hold +0.022 ns.

``signoff run --only frozen,goals`` on that database (no fill yet):

===================== ======== =====
Frozen figure         Measured Bound
===================== ======== =====
pins, pin order,      0        0
outline, placement
cells_added           106      150
cells_removed         0        24
cells_moved           0        0
nets_rerouted         561      200
===================== ======== =====

The rerouted-net bound was missed. A comparison of the start and final
DEF showed 472 release 1.0 nets with other wires, 418 of them nets that the
ECO had not touched. In the logic round alone 385 untouched nets were
rerouted, and 296 of them have a pin within 10 um of a new cell: the router
recomputes the pin access of the cells beside each new cell and repairs its
violations by rerouting the nets around it. The derivation had counted
only about 50 such neighbours. The bound was raised to 600 on this count,
with the reason in the plan (ECO goals), before the next run.

Stopped runs
------------

A make run with the trial repair round (commit bbd65e4) and a trial of the
next logic round outside make were stopped by hand in their logic rounds,
because the review of the change (rows C7 to C10) changed that round:
repeaters ahead of routing, port buffers at their pins, and one diode round
at a time.
