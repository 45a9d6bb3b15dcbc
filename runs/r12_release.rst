R12: make signoff from an empty build, and release 1.0
=======================================================

``make signoff`` on a fresh clone of commit 4997f80 with an empty build
folder, at four threads a tool: both levels from RTL to GDS, the hand-off
views, ``signoff run`` at each level, and the project's scripts. It ran
for 7,452 s (2 h 4 min). Then ``signoff run --record`` on each level (the
top's with ``--only timing``, the one check whose figures moved), the
records committed (commits f7459fb and 5d3c75d, which change only
``runs/signoff.csv``), and ``signoff run --release`` on each level at commit
5d3c75d on the same build.

What ``make signoff`` gave
--------------------------

Every check of both levels passed but ``record``, whose setup slack had
moved beyond 2% of the period: the partition's to +0.485 ns (the scan
class's func output figure of 9.3 ns, recorded as +2.098 ns) and the top's
to +0.891 ns (the clock ECO round, recorded as +0.578 ns). The top's
``levels`` check failed with it, because it reads the partition's
verdict::

   FAIL  record       14 of 15 items passed
           fail setup_slack_ns: 0.48466, recorded as 2.0978 (within 0.24)
   SIGNOFF FAIL push_partition (not signed off): 28 passed; failed: record
   FAIL  levels       0 of 1 items passed
           fail push_partition: build/signoff/push_partition/report.json says FAIL
   FAIL  record       15 of 16 items passed
           fail setup_slack_ns: 0.89054, recorded as 0.57828 (within 0.24)
   SIGNOFF FAIL graphcut (not signed off): 29 passed; failed: levels, record

So ``make signoff`` itself did not end in SIGNOFF PASS on this run. Every
project script passed:

===================== ======= ===============================================
Script                Verdict Figure
===================== ======= ===============================================
flat timing           pass    func: setup +0.890 ns at ss, hold +0.023 ns at
                              ff; shift: setup +21.790 ns, hold +0.023 ns
port-register skew    pass    0.613 ns at ss (control 2 out), 0.218 ns at ff
budget check          pass    func and shift at ss and ff, every port of the
                              four instances
scan shift            pass    2 partition chains, 8 top chains, 17,324 flops
four-state reset      pass    0 errors in two runs, in_ready at edge 8
latency               pass    reads at edge 4, pushes at edge 3
floorplan targets     pass    utilization 0.497, lockups at every clock change
south-edge order      pass    132 pins on met2 at 8 um
clock leaves          pass    232 leaves, longest 434 um, none in a row
===================== ======= ===============================================

The layouts equal those of the trials of run R11: the partition's scan
class figure changed its timing but not its placement, and the clock ECO
round made the same choices (one clkbuf_4 below the pin buffers of
partitions 0 and 1, 24 delay cells ahead of group roots, 26 cells added in
all).

Release runs
------------

At commit 5d3c75d, after the records::

   SIGNOFF PASS push_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_sweep_cycles=1055 synth_cells=7366 die_area_um2=4.5438e+06 core_area_um2=4.4937e+06
     cell_area_um2=1.5508e+05 wire_length_um=1.5208e+06 power_mw=145.39 period_ns=12
     setup_slack_ns=0.89054 hold_slack_ns=0.022927 timed_endpoints=12915 exceptions=8
   SIGNOFF PASS graphcut: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run wrote to build/signoff/push_partition, so the
top's ``levels`` and LVS read its passing verdict. A combined
``--release --record`` run is refused by the command ("CI and releases
compare figures with the record; write it in a run of your own"), so the
records came first.

Figures
-------

============================== ================= ===================
Figure (top, sign-off)         Run R10           Run R12
============================== ================= ===================
setup slack                    +0.578 ns         +0.891 ns
hold slack                     +0.102 ns         +0.023 ns
clock latency, ss              6.03 ns           6.32 ns
clock skew, ss                 0.72 ns           0.66 ns
port-register offset           0.404 ns          0.137 ns (of 0.5)
clock-pin slew at tt           116 ps            116 ps
port-register skew, ss (own)   1.104 ns          0.613 ns
port-register skew, ff (own)   0.421 ns          0.218 ns
top registers at ss (flow)     5.452 to 6.157 ns 5.993 to 6.308 ns
static IR drop                 0.43%             0.43% (7.7 mV)
power (tt, workload)           145.3 mW          145.4 mW
mutants                        29/30, 18/20      29/30, 18/20
============================== ================= ===================

The partition's figures: setup +0.485 ns (the path from the last chain
register to ``scan_out`` against 9.3 ns), hold +0.039 ns, IR drop 0.013%,
9.2 mW; mutants 28 of 30 and 16 of 20 by the design's own bench alone,
which binds at a release, 29 and 18 with the partition bench.

Budget check, the smallest margin of each class over both modes and
corners:

======== ======================= ================================ ====== ====== ======
Class    Mode, corner, side      Worst port                       Figure Budget Margin
======== ======================= ================================ ====== ====== ======
bank_rd\_ func, ff, in min        u_partition3/bank_rd_cap[13]     0.291  0.100  0.191
bank_wr\_ func, ff, out min       u_partition3/bank_wr_state[27]   0.155  0.000  0.155
ctl\_     func, ff, in min        u_partition2/ctl_start           0.124  0.100  0.024
west\_    func, ff, in min        u_partition3/west_push_in[4]     0.122  0.100  0.022
east\_    func, ff, in min        u_partition1/east_push_in[8]     0.130  0.100  0.030
scan\_    func, ss, in max        u_partition0/scan_in[1]          6.907  7.000  0.093
rst_n    func, ff, in min        u_partition2/rst_n               0.461  0.100  0.361
======== ======================= ================================ ====== ====== ======

The scan outputs in func reach 8.596 ns against their 9.3 ns (margin
0.704 ns). The flat worst setup path runs from
``u_partition3/west_height[5]_reg`` to ``scan_out[7]``, and the worst hold
path from ``u_unloader.hold_data[0]_reg`` to
``u_unloader.out_data[0]_reg/SCD``.

Weaknesses
----------

- ``make signoff`` is not yet seen to end in SIGNOFF PASS in one command:
  on this run it failed the record check, as it must after a change that
  moves a recorded figure; the release runs passed on the same build once
  the figures were recorded.
- The top's hold slack at ff is +0.023 ns, on two unloader registers that
  the balance put in groups 0.05 ns apart; the ECO's hold repair works to
  0.05 ns on its own estimate, which the extracted figure misses by about
  0.03 ns.
- The ``scan_`` inputs in func keep the common 7.0 ns and use 6.907 ns of
  it; like the scan outputs they cross the die from the chip's scan pins,
  and a figure of their own would give them room.
- The SRAM timing views are typical-only, with a 10% derate, so every
  figure through an SRAM is an estimate.
