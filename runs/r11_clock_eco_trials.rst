R11: clock balance on the routed tree, three trials on the layout of run R09
============================================================================

Each trial ran the ECO script outside make, at four threads, on a copy of the
routed top of run R09 (the partition of run R09 beside it, built with the
earlier scan budget), then the finish stage, extraction at ss and ff, and
the project's flat timing, port-skew and budget scripts with the budgets of
commit 457ac00 (``scan_`` outputs at 9.3 ns in func). No sign-off run was
made on these layouts; the trials decided the method that the clean run
R12 uses.

Cause
-----

On run R09's routed layout (flat, ss, no derate) the partition registers
sat at 6.13 ns (partitions 0 and 1) and 6.32 and 6.36 ns (2 and 3), while
the south groups' registers sat at 5.70 to 5.80 ns: the tree stage had
balanced them to within 0.1 ns on placement estimates. The east pair's
pair buffer drives a net routed over 1,850 um, the west pair's 798 um. The
port-register skew was 1.104 ns at ss (run R10).

Trials
------

============================ ================ ================ ================
Figure                       Trial 1          Trial 2          Trial 3
============================ ================ ================ ================
round                        inside the       clock round on   clock round on
                             repair round     the repair       the repair
                                              round's routing  round's routing
partition pins               ahead of the pin ahead of the pin below the pin
                             buffer, at ss    buffer, at ff    buffer, at ff
ECO's pin gaps at ff         \-               -0.026, +0.023,  -0.010, -0.012,
(partitions 0, 1, 2)                          +0.015 ns        -0.020 ns
flat register means at ff    2.414, 2.414,    2.358, 2.414,    2.374, 2.371,
(partitions 0 to 3)          2.359, 2.380     2.423, 2.374     2.357, 2.378
port-register skew, ss       0.736 ns         0.734 ns         0.613 ns
port-register skew, ff       0.256 ns         0.260 ns         0.218 ns
budget check                 fail: 4 east_    fail: 9 west_    pass
                             inputs of        and east_ inputs
                             partition 1,     of partitions 1
                             min 0.089 ns     and 2, min
                                              0.086 ns
flat setup, func, ss         +0.947 ns        +0.968 ns        +0.890 ns
flat hold, func, ff          +0.038 ns        +0.035 ns        +0.023 ns
============================ ================ ================ ================

Trial 1 balanced the tree on the parasitics of the detailed route. The
repair round's routing then changed the east pair's net from 0.374 to
0.277 pF (same 1,850 um of wire, other neighbours), so the pins it had
matched at ss came out 0.055 ns apart at ff. Trial 2 measured on the repair
round's routing, but its cells went in ahead of the pin buffers, on the
long pair nets, which were routed again, and the ECO's estimate missed the
flat means by 0.01 to 0.034 ns. Trial 3 puts the cells between the pin
buffer and the partition pin (one clkbuf_4 on partitions 0 and 1), and the
flat means at ff lie within 0.021 ns of each other.

Trial 3, the method of commit 4997f80::

   partition u_partition0 pin -0.088 from u_partition3 at ff_n40C_1v95 before, -0.010 after {clkbuf_4}; -0.012 at ss_100C_1v60
   partition u_partition1 pin -0.089 from u_partition3 at ff_n40C_1v95 before, -0.012 after {clkbuf_4}; -0.014 at ss_100C_1v60
   partition u_partition2 pin -0.020 from u_partition3 at ff_n40C_1v95 before, -0.020 after {}; -0.047 at ss_100C_1v60
   routed balance: 24 delay cells added
   eco: 26 cells added, 40 nets rerouted
   eco_route_violations 0, antenna_nets 0

   PORT SKEW PASS ss_100C_1v60   worst 0.613 ns (control 2 out)
   PORT SKEW PASS ff_n40C_1v95   worst 0.218 ns (control 2 out)
   BUDGET CHECK PASS func ss_100C_1v60, func ff_n40C_1v95, shift ss_100C_1v60, shift ff_n40C_1v95

Its budget check's smallest margins: ``west_`` input minimum 0.022 ns
(``u_partition3/west_push_in[4]``, ff), ``ctl_`` input minimum 0.024 ns
(``u_partition2/ctl_start``, ff), and ``scan_`` input maximum 0.093 ns in
func at ss (``u_partition0/scan_in[1]``, 6.907 ns against 7.0). The last is
a scan input that crosses the die from the chip's west-edge scan pins like
the scan outputs, and the common 7.0 ns serves it with little room; it is
listed as a weakness.

The flat hold figure fell to +0.023 ns at ff, on
``u_unloader.hold_data[0]_reg`` to ``u_unloader.out_data[0]_reg/SCD``,
whose two registers now lie in groups that the balance moved apart; the
ECO's hold repair works to 0.05 ns on its own estimate.

Not run on these layouts: sign-off, scan shift, four-state reset, GDS.
