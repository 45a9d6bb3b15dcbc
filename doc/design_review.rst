Design review
=============

The architecture was reviewed before design work by reviewers who had no
part in it and worked only from the requirements and the plan. Each finding
below comes with the case that shows it. Findings R1 to R14 came from the
first round. R15 came from a second reading of the plan, and R16 and R17
record architecture changes made since, which were reviewed the same way.
R18 to R22 came from a review of the first signed-off layout, and R23 from
the review of the change that R20 asked for, read by one reviewer who had
the requirements, the plan and the change only. R24 and R25 came from the
project's own checks on run R10, and R26 from a review of release 1.0.
C1 to C6 came from the review of the plan for release 1.1 (the tile
identifier), and C7 to C12 from one reviewer who had no part in that change
and read the requirements, the plan and the patch. D1 to D5 came from the
review of the plan for release 1.2 (power and clock recovery), and D6 to
D14 from one reviewer who had no part in it and read the requirements, the
plan and the 1.2 settings and scripts before the first full run. E1 to E4
came from the review of the plan for release 1.3 (the 100 MHz grade), and
E5 to E21 from one reviewer who had no part in it and read the
requirements, the plan and the 1.3 settings before the first full run.
E22 and E23 came from the project's own checks on run R28.
The last column names the test or run that covers each finding. Tests named
there are runs of the top-level testbench (``+test=NAME``) or tests of the
reference model (``model/test_model.py``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A partition gated off at reset never sees its synchronous reset, so
       its flops hold random state and stale write enables corrupt the
       first tile. An enable registered behind the gate can never reopen
       it.
     - serious
     - Reset and ``ctl_enable`` are captured on the ungated root clock, the
       gate is open during reset, ``ctl_enable`` resets to 1 and falls only
       when the partition is idle. The minimum reset length covers the
       whole chain.
     - bench runs ``reset_compute``, ``reset_output`` and ``reset_timing``
       (resets at the minimum length in each state, exact reset latency);
       four-state reset simulation (``make reset-xcheck``); gate-level
       simulation from random and all-ones starts (runs R03 and R05)
   * - R2
     - Capacities clamped to 7 bits change the cut: A (s 150, t 0) and
       B (s 0, t 255) with c(A,B) = c(B,A) = 200 return A as defect,
       where the minimum cut makes it background.
     - serious
     - 9-bit residuals, with the ninth bits in state word bits [31:28].
       The excess range is -1,275 to +1,275.
     - case tile ``clamp``; model against an independent maximum flow
   * - R3
     - In lockstep the push from (r+1, 0) and the push from the west
       strip's (r, C-1) land on (r, 0) in the same cycle in every row. An
       entry that takes one push a cycle loses flow.
     - serious
     - A window entry adds every push that lands in a cycle.
     - case tile ``strip_edge``; bench run ``directed``
   * - R4
     - The local relabel of a rim pixel whose neighbors are all at HMAX
       computes 4096, which wraps to 0 in 12 bits. The pixel stays active
       and the tile runs to its budget.
     - serious
     - The minimum is computed in 13 bits and saturates at HMAX. An
       assertion checks every relabel write.
     - case tiles ``hmax_rim`` and ``strip_hmax`` (rims across strip
       edges); RTL assertion
   * - R5
     - Framing by beat count loses alignment after a reset of the engine
       alone while the source keeps sending.
     - serious
     - A first-pixel kind code. After reset pixel beats are dropped until a
       first-pixel beat, and a first-pixel beat in mid-tile ends the
       partial tile as malformed. The consumer is reset with the engine.
     - bench runs ``reset_compute`` (reset in mid-load with the source still
       sending) and ``reset_output`` (reset in mid-unload)
   * - R6
     - Timing a sweep from one start to the next counted the global
       relabels between sweeps, so the figure read over 2,000 cycles.
     - serious
     - A sweep is timed from its start pulse to the convergence decision
       for it.
     - bench run ``workload`` (FIGURE sweep_cycles)
   * - R7
     - About 216 nets a column pass the upper SRAM row in the 62 um gaps,
       more than the usable met2 and met4 tracks.
     - serious
     - 85 um gaps and edge margins at a 768 um column pitch, kept free of
       cells by soft blockages.
     - top-level global route with no overflow in the gaps: none on any
       layer (runs R04 and R06, congestion picture
       ``doc/img/graphcut_congestion_gap.png`` of run R06)
   * - R8
     - Relabel lanes holding whole state words for a row filled about 71%
       of a 60 um middle channel.
     - serious
     - Lanes hold only the bits the decision and the write-back need and
       write the height bytes alone (mask 1100). The channel is 80 um.
     - middle-channel density at global placement: 15.3% of the 81.22 um
       channel (run R02)
   * - R9
     - At 13 columns strips 0 and 1 give their edge columns one color, and
       at 20 columns a phase is 500 words, not 512.
     - minor
     - A tied ``ctl_parity`` input per partition and a phase length of
       R x C reads.
     - model against an independent maximum flow at every strip width from
       12 to 20
   * - R10
     - With ``out_ready`` low a second configuration read was accepted while
       the first response waited, and one response was lost.
     - minor
     - ``in_ready`` stays low while the response of a configuration beat
       waits, with the timing that the interface document gives under
       Stream rules. Since R20 the beat is decoded a cycle after its
       transfer, and one more beat can be held at the input meanwhile.
     - bench run ``config``
   * - R11
     - ``RELABEL_INTERVAL`` = 0 had no meaning and could hang the engine.
     - minor
     - 0 means no periodic relabel.
     - bench run ``config`` (interval 0, budget 0 and 65,535)
   * - R12
     - A 7.0 + 4.6 ns partition budget left 40 ps of the 11.64 ns for the
       partition's later clock and the derate on separate branches, and a
       0.3 ns minimum exceeded a neighbor's clock-to-output.
     - minor
     - 6.0 ns outside, 4.6 ns inside and 1.0 ns kept. Minimum 0.1 ns.
     - flat timing of both levels at ss and ff (run R07: every path
       meets, the border paths with 7.85 ns of setup and 0.29 ns of hold
       slack; the port-register skew is 1.449 ns at ss against the 1.0 ns
       kept, at partition 3, and is open)
   * - R13
     - Twenty control and scan pins on the abutting south edge gave it 152
       pins against the neighbor's list of 132.
     - minor
     - They move to the west edge.
     - south-edge pin order check (``make check-south-edge``), passing on
       the placed top
   * - R14
     - A tile with no pixel of negative excess comes back all defect.
     - minor
     - The specification states the tie rule (the largest source set
       among the minimum cuts).
     - case tile ``uniform``
   * - R15
     - With ``RELABEL_INTERVAL`` = 0 and ``SWEEP_BUDGET`` = 100, pixels A,
       B, T with e = 10, 0, -100, c(A,B) = c(B,A) = 20 and c(B,T) = 5
       reach the maximum flow in sweep 1, but the trapped 5 units keep
       moving between A and B. At sweep 100 both heights are near 70, and
       labels taken without a final relabel return both as background.
     - serious
     - The final global relabel runs on budget expiry as well as on
       convergence, in place of a periodic relabel due then. The converged
       flag stays 0.
     - model test of the budget case; bench run ``unconverged``
   * - R16
     - The bench cannot see the scheduler's start pulse or decision, so it
       has no way to time a sweep from the ports.
     - minor
     - The status word reports the measured length of the tile's sweeps,
       which the bench compares with the specified constant.
     - every bench run that ends a tile with at least one sweep
   * - R17
     - A malformed tile and a configuration response could both wait for
       the output while a new tile loads.
     - minor
     - ``in_ready`` stays low while the malformed status word of a tile
       that a first-pixel beat cuts short waits, with the timing that the
       interface document gives under Stream rules and one more beat held
       at the input at most (R20).
     - bench run ``unconverged``
   * - R18
     - The four partition clock pins arrive 3.48 to 3.84 ns after the pin
       at ss, and the band trees are balanced on their mean only, so the
       port-register skew is 1.449 ns (control 3 out) and 1.162 ns (bank 3
       read data) against the 1.0 ns kept for it (run R07).
     - serious
     - The partition pins hang on a symmetric tree, every band is cut into
       columns, and each column's groups are balanced to their own
       partition's pin arrival plus its inner clock delay, on the branch
       of their own partition pair. The plan (Clock tree) says which part
       of the tree is shared.
     - ``make port-skew`` at ss and ff within 1.0 ns: 0.421 ns at ff, but
       1.104 ns at ss, because the routed east pair of partition pins
       arrives 0.17 to 0.20 ns late (run R10); 0.613 ns at ss and 0.218 ns
       at ff after the routed-tree balance of R24 (run R12)
   * - R19
     - 165 of 2,567 top registers see up to 359 ps of clock slew at tt
       against 150 ps, because flops in the SRAM gaps were hung on a leaf
       up to 1.1 mm away (run R07).
     - serious
     - A flop in an SRAM gap or on a branch net, and each SRAM clock pin,
       gets a leaf buffer of its own beside it. No leaf runs into an SRAM
       row.
     - sign-off check ``clocks``, passing; ``make check-clock-leaves``,
       which lists the longest routed leaves (434 um) and fails on run
       R07's layout (runs R09 and R10)
   * - R20
     - The loader decodes the raw input beat before its first register,
       and the flat run leaves +0.005 ns of setup at ss from
       ``in_data[61]`` into ``u_loader.in_ready_reg`` (run R07).
     - minor
     - The beat is registered at the pins and decoded a cycle later.
       ``in_ready`` still comes from a register, and the beat that
       arrives while a holding beat is decoded waits in the pin register.
       Bank writes and configuration accesses come a cycle later.
     - bench (all runs, and the one-held-beat rule); mutants; flat timing
       of the stream inputs; four-state reset simulation (run R10)
   * - R21
     - Eleven mutants survive the bench (run R07), among them the
       partition's clock-gate enable stuck at 1, its captured reset stuck
       at 0 and the relabel lane's height bit 9.
     - minor
     - New tests from the specification: the partition bench at its own
       ports (clock gate closed during load and relabel, reset in every
       state, bank access rules), a 593-pixel serpentine that relabels
       above 512 levels (``deep_relabel``), and minimum-length resets from
       a random start (``reset_random``). Five survivors are killed. The
       six left cannot be seen at the ports: ``east_push`` reset bit 7 is
       reloaded from the neighbor before the window fills, ``row[2]`` and
       ``first_row`` stuck at 0 only mask a residual that is 0 in the
       first and last rows, the partition's ``bank_rd_addr`` reset value
       is reloaded by a start before the first read, an inverted bit of
       the unload state's code in bank 2 adds state SRAM reads that no
       unit uses, and the
       lane's ``rd_pending`` reset is reloaded within 3 edges of any
       reset.
     - mutants: top 29 of 30 and 18 of 20, partition 29 of 30 and 18 of
       20 (run R10)
   * - R22
     - Coverage is not part of CI once the RTL is frozen.
     - minor
     - CI's sign-off list runs coverage too.
     - ``make ci``
   * - R23
     - The review of the R20 change found the stream rule of R10 and R17
       worded for a beat decoded at its transfer, a bench rule that passed
       a loader holding two beats in a chain of single-beat sends, and
       four wording faults in the interface and the RTL comments. No
       functional fault was found in 28,000 random beats a seed over seven
       seeds against the loader before the change, nor in resets swept
       over 39 cycle offsets.
     - minor
     - The rows, the interface and the comments are reworded. The bench
       fails a beat taken early while another is held, and fails every run
       on a two-entry variant of the loader. The reset of ``pin_valid``
       is redundant (``in_ready`` is low through reset), so that mutant is
       equivalent.
     - bench (all runs)
   * - R24
     - On the routed layout the south groups are clocked 0.4 to 0.6 ns
       ahead of their partitions and the east partition pins 0.2 ns behind
       the west ones at ss (the east pair's net runs 1,850 um), so the
       port-register skew stays at 1.104 ns (bank 2 write, run R10); the
       tree was balanced on placement estimates only.
     - serious
     - A clock ECO round balances the routed tree on the parasitics of the
       repair round's routing: the partition pins are brought together at
       ff by a buffer between the pin buffer and the partition pin, and
       each group to its partition at ss by delay cells ahead of its root
       (plan, Clock tree; three trials in run R11).
     - ``make port-skew`` at ss and ff: 0.613 and 0.218 ns;
       ``make budget-check``, border input minimum at ff 0.022 ns over
       its budget at worst (run R12)
   * - R25
     - The partition budget check fails three classes (run R10): scan
       outputs in func reach 8.761 ns against 7.0, because they cross the
       die to the chip's scan pins, and the control and border input
       minimum at ff is 0.070 and 0.076 ns against 0.1, because
       ``u_partition2`` is clocked 0.07 ns after ``u_partition1`` there.
     - minor
     - The scan class gets a func output figure of its own, 9.3 ns,
       derived in the plan (Timing budgets); the partition pins are
       balanced at ff by R24.
     - ``make budget-check``, passing in both modes at ss and ff; scan
       outputs 8.596 ns against 9.3 (run R12)
   * - R26
     - The partition's budget set gives every output class a 10 fF load,
       while the top loads the partition outputs with 6 to 170 fF at ss
       (medians 25 to 50 fF), so the partition's own sign-off times its
       outputs into a lighter load than any instance sees.
     - minor
     - Open in releases 1.0 and 1.1, whose partition is frozen. Release
       1.2 gives each output its own load, the largest that any instance
       puts on it on the 1.1 top, times 1.3 and at least 10 fF more, and
       the budget check fails where a real load is larger.
     - ``make flat-timing`` and ``make budget-check`` (runs R13 and R15);
       on release 1.2 the budget check's load items (run R20)
   * - C1
     - New flops on one scan chain break the chain balance, and restitching
       a chain's last hop into its lockup latch moves the func-mode scan
       input path, which has 0.093 ns left.
     - serious
     - Three new flops a chain, between two 1.0 flops that the chain joins
       directly. No first or last hop and no lockup latch is changed, and
       the scan shift reads the eco's chain list.
     - ``make check-floorplan-targets`` and ``make scan-shift`` on the eco
       layout (run R15)
   * - C2
     - Every first-pixel beat of the 1.0 cases carries identifier 0, so a
       reported identifier loaded one edge late, or an enable stuck at 1,
       passes every run.
     - serious
     - The patched bench reads ``tests/cases/bench_tile_id``, in which every
       tile of the twelve runs has its own non-zero identifier, with
       cut-short tiles whose own or cutting first-pixel beat is held,
       back-to-back tiles, backpressure and the random reset.
     - all twelve runs; the planted late identifier fails six of them;
       mutants and coverage of the patched design
   * - C3
     - Repair could resize or move 1.0 cells.
     - minor
     - Every 1.0 cell is locked through each legalization, and repair adds
       repeaters and hold buffers only. A round fails if a 1.0 cell moved
       or changed.
     - the frozen check (placement) and the cells_moved goal (run R15)
   * - C4
     - The 1.0 configuration allows ``in_data[55:48]`` as unread inputs, the
       new inputs need port buffers, and the interface says that the bits
       are ignored.
     - minor
     - The eco configuration drops the entry, each new input gets a port
       buffer at its pin, and the interface gives the 1.1 wording.
     - the structure and electrical checks of graphcut_tile_id (run R15)
   * - C5
     - Repair cells need routing after repair, and fill was missing.
     - minor
     - The logic round routes, the repair round routes its buffers again,
       and fill, extraction and the GDS follow.
     - the routing and DRC checks of graphcut_tile_id (run R15)
   * - C6
     - The four-state reset simulation reads the 1.0 design's files.
     - minor
     - On the eco layout it reads the patched design's list.
     - ``make reset-xcheck`` with the patched files (run R15)
   * - C7
     - The logic round's antenna repair added 114 diodes, five iterations a
       round stacking diodes on the same long nets, which crowds the
       cell budget.
     - serious
     - Each antenna round adds diodes once, and the long nets get their
       repeaters before routing.
     - the cells_added goal (run R15)
   * - C8
     - Three groups of new flops hang on chains with no hop near the
       loader, 1.0 to 2.1 mm away, on 1.0 bank write-data flops whose
       outputs drive SRAM inputs directly (5.25 ns slew at
       ``u_bank3.u_cap.u_macro/din0[1]`` before repair), and the links
       cross clock groups without lockup latches.
     - serious
     - A link whose far load lies more than 300 um away is driven from a
       repeater beside its driver, so the functional net gains one pin,
       with a further repeater every 700 um. The crossings between clock
       groups are shift-mode hold paths, which the repair round mends on
       the flow constraints with scan_en free, and which sign-off times at
       ff.
     - sign-off slack in shift mode at ff, electrical, and ``make
       scan-shift`` on the eco layout (run R15)
   * - C9
     - The repair round stopped (RSZ-3006), because a dont_touch load
       refuses a buffer ahead of it.
     - serious
     - The repair round keeps no dont_touch. It adds repeaters by its own
       procedure and hold buffers by repair_timing, and fails on a changed
       1.0 cell.
     - run R14 (the stopped round) and run R15
   * - C10
     - The new port buffers stood 70 to 80 um from their pins, and the new
       inputs need hold cells at ff, while every 1.0 input has its hold cell
       and buffer within 4 um of the pin.
     - minor
     - The port buffers stand at their pins, and hold repair adds the
       hold cells.
     - ``make tile-id-paths``, in_data[55:48] into the pin registers at
       ss and ff (run R15)
   * - C11
     - No four-state run reaches a status word, so the unreset identifier
       registers are never seen as unknown values in Icarus.
     - minor
     - The four-state simulation cuts its second tile short after the
       reset, so the malformed status word must come with every bit known,
       carrying 0 in bits [55:48] on release 1.0 and the cut tile's
       identifier on release 1.1. A reported identifier that never loads
       fails it with an unknown field, and the planted late identifier
       fails it with the cutting tile's identifier.
     - ``make reset-xcheck`` on both releases (run R15)
   * - C12
     - The plan left out the AND in the status input, the interface named
       registers that it does not define, and a loader comment ran on
       after a colon.
     - minor
     - Reworded.
     - none needed
   * - D1
     - A goal on the partition's own clock latency counts from its clk
       port, where the 1.1 partition already reads 2.755 ns, so a 4.0 ns
       goal would pass on a tree 6.3 ns from the pin. The top's figure
       counts only the top's registers.
     - serious
     - A goal of 4.0 ns on the top's clock latency, and the mean register
       arrival of each partition instance from the clk pin in the flat
       timing script, which fails above 4.0 ns at ss on the 1.2 layout.
     - goal in graphcut_low_power and ``make flat-timing`` with
       INSERTION_LIMIT (run R20); seen to fail on the 1.1 layout
   * - D2
     - The SRAM view charges clock-pin energy on both ungated ports, so
       the reducible part is 60.8 mW and not the top's total. Raising a
       class's load to 170 fF raises the partition run's power, which the
       top counts four times, with no change in the silicon.
     - serious
     - The split is taken from the sign-off's group figures (run R17). The
       loads are per port, and the 1.1 partition's power is recomputed at
       the 1.2 loads (``make power-1-1-at-1-2-loads``) and reported beside
       the 1.2 partition's.
     - runs R17 and R20
   * - D3
     - A border net runs register to register across a plain channel, so
       only the sender can hold the receiver's 0.1 ns input minimum, and
       a rebuilt partition whose border registers are clocked early
       passes its own checks and fails flat.
     - serious
     - The border classes' output minimum is -0.125 ns in the 1.2 budget
       set, the four partition pins are balanced within 0.025 ns at ff,
       and the flat timing script fails above that spread.
     - sign-off of push_partition_low_power, ``make budget-check`` at ff
       and the pin balance in ``make flat-timing`` (run R20)
   * - D4
     - The top times through the partition's view and sees its unused
       slack, so downsizing at the top could push a partition port past
       its budget (the scan inputs have 0.095 ns left).
     - serious
     - The recovery stage leaves every cell on a net to or from a
       partition pin, every clock cell and every register as it is, and
       the pass is kept only after ``make budget-check`` passes on it.
     - the power stage's budget check and ``make budget-check`` on the
       final 1.2 layout (run R20)
   * - D5
     - The channels are 25.2 um wide in releases 1.0 and 1.1 against the
       specification's 25 um, and the floorplan check did not measure
       them.
     - minor
     - The 1.2 partition is 743.2 um wide at the same origins. The
       floorplan check measures the channels on every top layout, and the
       misses of 1.0 and 1.1 stand in signoff/pending.
     - ``make check-floorplan-targets`` on all three top layouts (run R20)
   * - D6
     - ``.ci/run`` passes the 1.0 stand-in views on the command line, and
       the 1.2 placement in CI would read them.
     - serious
     - The 1.2 CI make names its own stand-in views and placed partition.
     - CI (``make ci``)
   * - D7
     - Top leaves of 32 registers on a ``clkbuf_8`` give about 190 ps of
       clock-pin slew at tt, against 150 ps, as the partition's trial
       showed.
     - serious
     - Top leaves hold 18 registers, as the partition's.
     - sign-off clocks of graphcut_low_power (run R20)
   * - D8
     - With a root for each partition pair, the segment script found two
       trunk ends and stopped, and the balance's fallback of holding the
       partitions back took both roots as one pin.
     - serious
     - The script takes several roots on one net as the trunk end, and
       the fallback delays each root.
     - ``make clock-segments`` on the 1.2 layout (run R20)
   * - D9
     - The func-mode scan input path from a top lockup latch keeps 0.093
       ns of its 7.0 ns budget only because the latch's group landed
       0.14 ns early in 1.1. A balanced group would put it about 0.03 ns
       over.
     - serious
     - Each lockup latch ahead of a partition's scan input gets a leaf of
       its own on the net that feeds its group root, ahead of the group's
       delay cells.
     - ``make budget-check`` at ss in func mode (run R20)
   * - D10
     - The channel misses of 1.0 and 1.1 stood on a list of the project's
       own outside signoff/pending.
     - minor
     - They are rows of signoff/pending, with keys of the floorplan check.
     - ``make check-floorplan-targets`` on the 1.0 and 1.1 layouts
   * - D11
     - ``make port-loads`` wrote a header that differed from the committed
       file, so its comparison could never pass, and nothing compared the
       loads with a rebuilt 1.1 layout.
     - minor
     - The loads now come from both tops, the 1.1 top and the 1.2 top
       before its recovery, and ``make port-loads`` writes them again from
       a 1.2 layout for comparison only. The budget check judges the final
       layout's loads against the committed set.
     - ``make budget-check`` on the 1.2 layout (run R20)
   * - D12
     - The plan had no power recovery step, no record of the trial runs,
       and did not argue the power that the load margin adds.
     - minor
     - The recovery stage is in the top flow, runs R18 and R19 are
       recorded, and the plan gives the load margin's cost.
     - runs R18 to R20
   * - D13
     - The groups still hang behind delay chains, the integration notes
       kept the west clock pin, and the port buffer aimed at a place with
       no rows.
     - minor
     - The integration notes give the new pin and tree. The buffer is
       placed at the channel mouth. The delay cells stay, because a group
       tree is about 1 ns shorter than the partition's inner tree and no
       point of the trunk arrives later than the partition pins (plan,
       Release 1.2).
     - run R20
   * - D14
     - The two pair roots came out 0.04 ns apart at ff before the routed
       trim.
     - minor
     - The routed balance trims the early pins, as in release 1.1, and
       the flat timing script fails above 0.025 ns.
     - ``make flat-timing`` at ff (run R20)
   * - D15
     - The global router gives a clock net that reaches a register clock
       pin the signal layers, and a partition's ``clk`` pin is one: the
       pair nets ran 410 and 507 um on met1 along the bank channel, and
       the pins behind those branches came up to 0.016 ns late at ff, so
       the pins were 0.026 to 0.031 ns apart (runs R21 and R22).
     - serious
     - The global route stage gives each pair net guides of its own, a
       met3 run along the channel with met2 drops and vias, and fails
       unless exactly the two pair nets get them.
     - the stage's log and ``make flat-timing`` at ff (runs R24 and R25)
   * - D16
     - Two builds of one commit gave different 1.2 tops: the mirroring
       pass after the tree's hold repair mirrored 4,770 or 4,771 cells by
       build folder from byte-identical inputs, and the partition
       insertion then moved by 0.15 ns (runs R21 to R23).
     - serious
     - The 1.2 top leaves the pass out. Every other stage compared (the
       1.2 top's stages up to the eco repair round, the final databases
       of both partitions and of the 1.0 and 1.1 tops) gave
       byte-identical databases from the same inputs in R21 to R23.
     - the tree stage run in two folders (run R24) and the release build's
       figures against R24's (run R25)
   * - E1
     - Every port in func mode, ``scan_out`` included, is held to the
       chip's 5.4 ns output delay. A chain that ends in a partition takes
       about 1.8 ns from its last register to the partition pin and 2.6 to
       3.4 ns across the die to the west-edge pins, so the flat worst path
       of releases 1.0 to 1.2 (``scan_out[7]``, +0.890 ns at 12.0 ns) would
       miss by about 1.3 ns at 10.0 ns (-1.284 ns on the 1.2 layout timed at
       10.0 ns, run R26). The plan's fix order does not reach it, because
       the chains are stitched at layout.
     - serious
     - Each top chain ends in a top register beside its ``scan_out`` pin,
       added by the stitcher, so the die crossing is a full-cycle register
       path. The chains grow by one register each and stay equal, and the
       partition's scan class takes a func output figure of 4.7 ns from
       that crossing.
     - setup at ss in func at both levels and flat, the budget check, the
       scan-shift simulation and the sign-off equivalence check on the 1.3
       layout
   * - E2
     - The partition insertion target had no margin for a rebuild: release
       1.2 reads 3.956 to 3.994 ns against 4.0 ns, and builds of the same
       design gave 3.81 to 4.05 ns as the top's routing changed (runs R21,
       R22 and R25).
     - serious
     - The 1.3 tree is worked to 3.9 ns at ss. The two root nets, which
       the router had laid on 765 um of met3 and 651 um of met4 for a
       straight 760 um (run R26), get a met3 run of their own at global
       route, as the pair nets have. The limit stays 4.0 ns. The runs
       gave 0.02 to 0.06 ns (R28), a met5 run less (R29), and 3.9 ns is
       not yet reached.
     - the flat timing script on the 1.3 layout
   * - E3
     - The bench clocks at 12.0 ns unless ``+period_ns`` is given, and the
       power check runs the workload at the constraints' period. With the
       1.1 design description unchanged, the power check of both 1.3 levels
       fails or judges the power goal at 83.3 MHz activity.
     - serious
     - The 1.3 design descriptions give the clock as 10.0 ns and pass
       ``+period_ns=10.0`` to every run, written by
       ``flow/grade_design.py`` from the 1.2 descriptions and checked by
       ``make check-grade-designs``.
     - the bench and power checks of both 1.3 configurations
   * - E4
     - The power goal scaled all of release 1.2's 134.69 mW by the clock to
       161.6 mW, but 48.0 mW of it is the 6 mW a macro that the analysis
       adds whatever the clock, so a 160 mW goal would admit 8 mW more
       energy a cycle than release 1.2.
     - minor
     - The goal is 152.0 mW: 48.0 mW fixed and 86.69 mW scaled by 1.2.
     - the power goal of graphcut_100mhz and the run record's power by
       group
   * - E5
     - The floorplan and scan check follows a chain only through scan
       flops, lockup latches, partition scan inputs and buffers, so it
       would stop at the new scan-out register on every 1.3 chain, in ci
       and in the release checks.
     - serious
     - The check takes a register named ``scan_out_reg_N`` at its D input
       as a chain element and counts it in the chain's length. With
       ``--scan-out-registers`` (the 1.3 layouts) every chain must end in
       one within 50 um of its pin, clocked from ``clk``, and without it
       none may. It was seen to fail on the 1.3 top without the option
       and on the 1.2 top with it.
     - ``make check-floorplan-targets`` on the placed 1.3 top in ci and
       on the final 1.3 top
   * - E6
     - The root-net guides that the plan gave as the insertion step were
       not yet in a commit when the plan was, so a build from a clean
       checkout would have left them out.
     - serious
     - They were committed with the settings that switch them on, and the
       global route stage fails unless exactly two root nets get them.
     - the 1.3 global route log (run R28)
   * - E7
     - The insertion margin was asserted and not estimated. About 0.1 ns
       is needed to bring 3.994 ns to 3.9 ns, the guides were expected to
       give 0.05 to 0.08 ns, and the 1.3 partition's own tree read 2.307
       ns at ss against 2.265 ns for release 1.2 in the partition's own
       timing.
     - serious
     - The saving was measured on the first 1.3 top with the guides (run
       R28) before the release run, and the plan gives it.
     - ``make clock-segments`` and the flat timing script on the 1.3
       layout (runs R28 and R29; 3.9 ns not reached)
   * - E8
     - The plan's budget, worst-path and clock paragraphs rested on runs
       R26 to R28, which had no records, and the partition settings named
       a run number that the plan used for another run.
     - minor
     - Records of R26 to R28 are in ``runs/``, and the run numbers agree.
     - runs R26 to R28
   * - E9
     - The scan class's 4.7 ns used the 3.4 ns wire of run R09, while R26
       reads 3.44 ns to the west pins, and the scan-out registers are
       clocked in a group up to 0.3 ns ahead of the partitions.
     - minor
     - The plan derives the figure from R26 and names the group, whose
       offset the kept 1.0 ns covers.
     - the budget check in func at ss on the 1.3 layout
   * - E10
     - The routed input-minimum repair covered only the control class,
       while the bank read and ``rst_n`` inputs also have top cells and
       the same 0.1 ns minimum (the bank read inputs had 0.104 ns to
       spare on R26), and its 0.03 ns allowance for the views was not
       measured.
     - minor
     - The repair covers ``ctl_``, ``bank_rd_`` and ``rst_n``, and the
       run record compares its least figure with the budget check's.
     - the budget check at ff on the 1.3 layout and the eco log
   * - E11
     - The plan called every partition port registered at the boundary,
       while its own worst port path starts at ``ctl_parity``, a strap
       that the top ties.
     - minor
     - The plan names ``ctl_parity`` as the one unregistered input.
     - the partition's setup report at 10.0 ns (run R28)
   * - E12
     - The scan-out register is a plain flop, against the plan's rule
       that every flop is a scan flop, and nothing had shown that the
       equivalence check accepts a register that the RTL lacks.
     - minor
     - The plan states the exception. The equivalence and structure
       checks ran on the first placed 1.3 top before routing and passed,
       with the scan outputs not compared.
     - ``signoff run --only equiv,structure`` on the placed 1.3 top (run
       R28), and the release run
   * - E13
     - The plan's cases to watch (stream ports and ``out_ready``, the
       SRAM read half cycle, the relabel lanes, the border minimum) had a
       one-time table and no check on the 1.3 layout.
     - minor
     - ``make path-classes`` runs with the 1.3 checks, and the release
       record carries its table.
     - ``make grade-checks`` on the 1.3 release layout, not yet made
   * - E14
     - The integration notes and the interface still give the clock at
       12.0 ns, the rst_n bound as the mean plus 11.64 ns, and nothing
       about the longer chains or the scan-out registers.
     - minor
     - The integration notes gain a release 1.3 section with the figures
       computed from the period.
     - the 1.3 hand-off SDC against the notes
   * - E15
     - The period stood in places that no check compared with the design
       descriptions: the partition configuration's own bench runs and the
       period goals, and ``constraints/period.tcl`` took the first period
       in a file.
     - minor
     - ``make check-grade-designs`` checks each 1.3 configuration's
       design, period goal and own bench runs, and the constraints read
       the ``clk`` entry.
     - ``make check-grade-designs`` in ci, seen to fail on a bench run
       without the period
   * - E16
     - The plan explained the bank read inputs' figure by the SRAMs'
       falling edge, but that path starts at the bank's read registers,
       and the scan inputs, which a latch launches on the falling edge,
       were said not to change with the period.
     - minor
     - The text was corrected.
     - the R26 budget report
   * - E17
     - The first full run of the 1.3 configurations cannot pass the
       record check, since the recorded figures have no 1.3 rows.
     - note
     - The release run is made with ``GRADE_RECORD=--record``, and the
       README says so.
     - the 1.3 release run, not yet made
   * - E18
     - ci ran only the lock check of the 1.3 configurations.
     - note
     - ci also runs their design check. Their bench at 10.0 ns runs only
       in the full sign-off, because it doubles the bench time.
     - ci
   * - E19
     - The scan-out register drives its pin with a 0.0 ns output minimum.
     - note
     - The top's hold repair meets it as for the stream outputs, and the
       sign-off slack check judges it.
     - sign-off slack at ff on the 1.3 release layout, not yet made
   * - E20
     - The sign-off step runs four top runs at four threads beside the
       project's checks on 15 cores.
     - note
     - Accepted. The release run's time is recorded.
     - the 1.3 release run, not yet made
   * - E21
     - The budget runs hashed only the files that the budget file sources
       directly, so a change of the 1.2 loads would not rerun the 1.3
       budget check in a used build folder.
     - note
     - The budget runs follow nested budget files.
     - ``make budget-check``
   * - E22
     - The column net of the east pair, which feeds the north groups of
       columns 2 and 3, was routed 960 um on met1 and 695 um on met2 on
       the 1.3 top (961 um of met3 on the 1.2 layout), and the eco's
       long-net step put a repeater on it. Groups ``north_2`` and
       ``north_3`` came 0.3 to 0.7 ns late, with no delay cell to remove
       (runs R28 and R29).
     - serious
     - Open. A met5 run for the root nets, tried as the cause (R29),
       left the net as it was. On R29 the net carries three antenna
       diodes and 21 of its 56 guides are on met1, so the antenna
       repair's rerouting is the lead, read and not tested. The
       long-net step does not skip clock nets, which stays listed as a
       weakness.
     - the clock eco's balance rounds and ``make clock-segments`` on the
       1.3 layout
   * - E23
     - A bank write output of ``u_partition3`` missed its 0.0 ns output
       minimum by 0.005 ns at ff while its hold slack was +0.311 ns,
       because the top's repair meets the partition's real clock-to-
       output and not the budget's minimum (run R28).
     - serious
     - Open. The routed repair also holds the outputs that drive top cells, to
       0.16 ns in the views, which read that output's requirement 0.13 ns
       earlier than the budget check. The difference is measured and not
       explained.
     - the budget check at ff on the 1.3 layout: still 0.059 ns short
