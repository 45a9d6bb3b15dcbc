R15: tile identifier ECO through make, and its sign-off
=======================================================

``make tile-id-eco tile-id-views`` at commit e668694 on the 1.0 top of
run R13, then ``signoff run --record`` of graphcut_tile_id and ``make
tile-id-checks`` on the result.

The ECO
-------

========================= =================================================
Round                     Result
========================= =================================================
logic                     82 cells (72 of logic, 10 repeaters on long nets),
                          136 nets routed again, antenna rounds 10, 1 and
                          0 nets, 0 violations, 642 s
repair                    13 repeaters on 11 nets over their limits and 8
                          hold buffers, 21 cells, 53 nets routed again,
                          0 antenna nets, 0 violations
========================= =================================================

Sign-off
--------

31 of 32 checks passed, equivalence against the resynthesized patched
netlist, the frozen check and every goal among them::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 5 pins over; worst u_loader.report_tile_id[2]_reg/DE 1.131 ns (at most 1)
   SIGNOFF FAIL graphcut_tile_id (not signed off): 31 passed; failed: electrical

The five enable pins lay within 60 um of their driver, the copied
``o21ai_1``, so the repeater took only the three far ones. The repeaters now
take every load of a new cell (commit 32c601c). The same fix corrects a net
whose loads were all near, whose repeaters were aimed at the origin.

===================== =============== ====================== =====
Figure                Release 1.0 R13 ECO R15                Bound
===================== =============== ====================== =====
cells_added           \-              103                    150
cells_removed         \-              0                      24
cells_moved           \-              0                      0
nets_rerouted         \-              405                    600
setup, ss             +0.891 ns       +0.929 ns
hold, ff              +0.023 ns       +0.018 ns (func, ff)
cell area             155,082 um2     156,917 um2
wire length           1,520,800 um    1,541,873 um
power                 145.39 mW       145.57 mW
IR drop               0.43%           0.43% (7.7 mV)
clock-pin slew, tt    116 ps          126 ps
===================== =============== ====================== =====

The record holds these figures for graphcut_tile_id.

Project scripts on the ECO layout
---------------------------------

===================== ======= ===============================================
Script                Verdict Figure
===================== ======= ===============================================
flat timing           pass    func: setup +0.907 ns at ss, hold +0.018 ns at
                              ff (``u_reset_sync.stage[1]_reg`` to
                              ``u_unloader.out_valid_reg/RESET_B``); shift:
                              setup +21.807 ns, hold +0.027 ns
port-register skew    pass    0.738 ns at ss (control 2 out; 0.613 ns in
                              1.0), 0.262 ns at ff
budget check          pass    smallest margin 0.021 ns (west_ input minimum,
                              ff)
scan shift            fail,   failed on the chain list, which kept the 1.0
                      then    top length of 327; with the list corrected
                      pass    (commit 32c601c) every chain of 2,168 or 2,169
                              flops passed, 17,348 flops
four-state reset      pass    on the patched RTL
latency               pass    on the patched RTL
floorplan targets     pass    330 top flops a chain, lockups at every clock
                              change
south-edge order      pass    132 pins
clock leaves          pass    longest leaf 434 um
tile identifier paths fail,   a search on an empty register list stopped the
                      then    script; run again after the fix of commit
                      pass    32c601c
===================== ======= ===============================================

The paths through the new logic (``make tile-id-paths``):

================================ ========== ==========
Path                             Setup, ss  Hold, ff
================================ ========== ==========
in_data[55:48] into pin register +3.799 ns  +0.229 ns
into tile registers              +6.623 ns  +0.111 ns
into reported registers          +4.798 ns  +0.251 ns
reported id into hold [55:48]    +8.527 ns  +0.613 ns
status_valid into hold [55:48]   +6.149 ns  +0.639 ns
================================ ========== ==========

The new flops sit on three clock leaves, which now clock 24, 23 and 27
pins, with a clock slew of 0.197 ns at ss and 0.095 ns at ff at the new
flops. Those leaves clock the south groups later at ss, which raises the
port-register skew of control 2 out from 0.613 to 0.738 ns.

Rerun at commit 32c601c
-----------------------

The ECO was run again in the same build folder on the same 1.0 top, with
the repeater fix. The logic round was the same as before (82 cells, 136
nets). The repair round put 11 repeaters on 11 nets and 8 hold buffers,
19 cells. ``signoff run`` of graphcut_tile_id then gave SIGNOFF PASS with
33 checks passed, the record check against the figures above included,
and ``make tile-id-checks`` passed every script::

   SIGNOFF PASS graphcut_tile_id: 33 passed; not applicable: rebuilt
   figures: ... setup_slack_ns=0.92773 hold_slack_ns=0.018132 ... power_mw=145.57

The frozen figures were 101 cells added, 0 removed, 0 moved and 407 nets
rerouted. Flat timing gave func setup +0.906 ns at ss and hold +0.018 ns at
ff, and the port-register skew 0.736 ns at ss. This commit's
``make signoff`` from an empty build is run R16, which gives the paths
through the new logic of the released layout.
