R13: release 1.0 rebuilt from an empty build
=============================================

``make signoff`` at commit 50e0e94 with the lock copied again (the lock now
also holds the release 1.0 RTL and testbench, equal to the files here),
from an empty build folder at four threads a tool. It built both levels
from RTL to GDS and the hand-off views, ran ``signoff run`` at each level
and every project script, and ended with exit status 0 after 4,569 s
(1 h 16 min).

Both levels gave SIGNOFF PASS, the record check included, so release 1.0
builds and signs off as it did at release::

   SIGNOFF PASS push_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.89054 hold_slack_ns=0.022927 ... power_mw=145.39
   SIGNOFF PASS graphcut: 31 passed; not applicable: frozen, rebuilt, faults

The figures equal those of run R12: partition setup +0.485 ns and hold
+0.039 ns, top setup +0.891 ns and hold +0.023 ns. The layouts and the
sign-off runs come from commit 50e0e94 alone. The project scripts, which
``make signoff`` starts as make runs of their own after the sign-off of the
partition, read the Makefile of the working tree while the release 1.1
targets were being added to it. Those changes only let the scripts take the
ECO layout's files through make variables whose defaults are the 1.0 files.
The scripts gave the same results as in R12:

===================== ======= ===============================================
Script                Verdict Figure
===================== ======= ===============================================
flat timing           pass    func: setup +0.890 ns at ss, hold +0.023 ns at
                              ff; shift: setup +21.790 ns, hold +0.023 ns
port-register skew    pass    0.613 ns at ss (control 2 out)
budget check          pass    both modes at ss and ff
scan shift            pass    every chain of both levels
four-state reset      pass
latency               pass    bank read 4 cycles, border push 3 cycles
floorplan targets     pass    327 top flops a chain
south-edge order      pass    132 pins
clock leaves          pass
===================== ======= ===============================================
