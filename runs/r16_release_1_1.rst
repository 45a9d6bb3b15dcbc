R16: make signoff from an empty build, and release 1.1
======================================================

``make signoff`` on a fresh clone of commit 32c601c with an empty build
folder, at four threads a tool: release 1.0 of both levels from RTL to GDS,
the release 1.1 ECO on the 1.0 top, the hand-off views of all three,
``signoff run`` on push_partition, graphcut and graphcut_tile_id, and every
project script on both top layouts. The figures of graphcut_tile_id had
been recorded from run R15 before it started. It ended with exit status 0
after 5,132 s (1 h 26 min)::

   SIGNOFF PASS push_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS graphcut: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... setup_slack_ns=0.92773 hold_slack_ns=0.018132 ... power_mw=145.57
   SIGNOFF PASS graphcut_tile_id: 33 passed; not applicable: rebuilt

The release 1.0 figures equal those of runs R12 and R13, and the ECO's
final DEF is the same file as that of the rerun in run R15. Then
``signoff run --release`` ran on each configuration on the same build, at
commit ffa7c73 (release runs, below).

ECO, before and after
---------------------

===================== ================== ==================
Figure                Release 1.0        Release 1.1 (ECO)
===================== ================== ==================
setup, ss (sign-off)  +0.891 ns          +0.928 ns
setup, ff (sign-off)  +4.429 ns          +4.441 ns
hold, ss (sign-off)   +0.287 ns          +0.221 ns
hold, ff (sign-off)   +0.023 ns          +0.018 ns
flat setup, ss        +0.890 ns          +0.906 ns
flat hold, ff         +0.023 ns          +0.018 ns
hold cells added      \-                 8
cell area             155,082 um2        156,887 um2
wire length           1,520,793 um       1,539,552 um
power                 145.39 mW          145.57 mW
IR drop               0.43%              0.43%
clock-pin slew, tt    116 ps             126 ps
port-register skew    0.613 ns           0.736 ns (ss)
===================== ================== ==================

The ECO's frozen figures: pins, pin order, outline and placement unchanged,
101 cells added (at most 150), 0 removed (at most 24), 0 moved, 407 nets
rerouted (at most 600). The tool reported the rounds as follows:

====== ======================================================================
Round  Lines
====== ======================================================================
edits  new registers 24, cone gates 32, port buffers 8, status cells 8
logic  10 repeaters on 10 long nets; eco logic: 82 cells added, 136 nets
       routed again; antenna rounds 10, 1 and 0 nets; eco_route_violations 0
repair 11 repeaters on 11 nets over the slew or capacitance limit; Inserted
       8 hold buffers; eco repair: 19 cells added, 51 nets routed again;
       antenna_nets 0; eco_route_violations 0
====== ======================================================================

Project scripts
---------------

Every script passed on both top layouts. On the release 1.1 layout:

===================== ========================================================
Script                Figure
===================== ========================================================
flat timing           func: setup +0.906 ns at ss, hold +0.018 ns at ff;
                      shift: setup +21.806 ns, hold +0.024 ns
port-register skew    0.736 ns at ss (control 2 out), 0.262 ns at ff
budget check          smallest margins: west_ input minimum 0.021 ns (ff),
                      scan_ input maximum 0.095 ns (ss, func)
scan shift            8 top chains of 2,168 or 2,169 flops, 17,348 flops
four-state reset      on the patched RTL, with a cut-short tile after reset
latency               bank read 4 cycles, border push 3 cycles
floorplan targets     330 top flops a chain, lockups at every clock change
south-edge order      132 pins
clock leaves          longest 434 um, none into an SRAM row
===================== ========================================================

Paths through the new logic (``make tile-id-paths``):

================================ ========== ==========
Path                             Setup, ss  Hold, ff
================================ ========== ==========
in_data[55:48] into pin register +3.801 ns  +0.234 ns
into tile registers              +7.945 ns  +0.107 ns
into reported registers          +5.412 ns  +0.251 ns
reported id into hold [55:48]    +8.525 ns  +0.613 ns
status_valid into hold [55:48]   +6.156 ns  +0.639 ns
================================ ========== ==========

The new flops sit on three clock leaves of 24, 23 and 27 clock pins, with
a clock slew of 0.197 ns at ss and 0.095 ns at ff at the new flops.

Release runs
------------

``signoff run --release`` at commit ffa7c73 on the build of this run, one
configuration each, side by side::

   SIGNOFF PASS push_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS graphcut: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS graphcut_tile_id: 33 passed; not applicable: rebuilt

Tag v1.1 marks commit ffa7c73.

What was not checked
--------------------

DRC density is not in the deck. The SRAM views are typical only. The ECO
picture (``doc/img/graphcut_tile_id_eco.png``) was drawn from this build by
the target that commit a104805 added, after the run.
