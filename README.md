# Graph-cut segmentation engine

A sky130 block (sky130_fd_sc_hd cells, eight sky130 SRAM macros) that
labels each pixel of an 80 x 25 image tile as defect or background by
computing the minimum s-t cut of the four-connected pixel graph with the
push-relabel algorithm, at 83.3 MHz (12.0 ns). Four identical hardened push
partitions each own a 20-column strip of the tile. The top holds the banks,
the relabel engine, the stream units and the sweep scheduler. Tiles and
configuration packets arrive on a 64-bit valid/ready stream, and status,
label and response words leave on another, both on the south edge.

![routed top level](doc/img/graphcut_route.png)

The routed top level (run R12, drawn by `flow/top_image.py` from the final
DEF): partitions along the north edge, state and capacity SRAMs below
them, stream logic along the south edge.

The specification is in [doc/plan.rst](doc/plan.rst), the port and
register behaviour in [doc/interface.rst](doc/interface.rst), the notes for
the chip integrator in [doc/integration.rst](doc/integration.rst), and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.0** is the layout that `make signoff` built from an empty build
folder at commit 4997f80 (run R12), signed off by `signoff run --release`
at both levels at commit 5d3c75d, whose tree differs from 4997f80 only in
the recorded figures (`runs/signoff.csv`). Both release runs give SIGNOFF
PASS, signoff/pending is empty, and every project script passes (flat
timing at ss and ff in func and shift, port-register skew, budget check,
scan shift, four-state reset, latency, floorplan targets, south-edge order,
clock leaves).

`make signoff` itself ended in SIGNOFF FAIL on that run, on the `record`
check alone (and the top's `levels` check, which reads the partition's
verdict): the scan class's new func budget and the clock ECO round moved
the setup slack of each level beyond 2% of the period. The figures were
then recorded (`signoff run --record`), and the release runs passed on the
same build. A `make signoff` that ends in SIGNOFF PASS in one command has
not been run since the records.

Closed since run R10: the port-register skew (1.104 ns at ss, now 0.613
ns), after a clock ECO round that balances the routed tree (review row
R24, run R11), and the three budget classes over their figures (R25).
Open weaknesses: the top's hold slack at ff is +0.023 ns, the scan inputs
in func use 6.907 ns of their 7.0 ns, and every figure through an SRAM
rests on its typical-only view (run R12, Weaknesses).

The RTL was frozen at commit 78ddc3e. One change followed (review row R20,
commit 4785ddd): the loader registers the input beat at the pins.

## Targets and measured results

Figures are from run R12 (release 1.0: built at commit 4997f80, signed off
at 5d3c75d), unless the row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock | 12.0 ns at ss_100C_1v60 with 5% OCV and 360 ps uncertainty | setup slack: partition +0.485 ns (`scan_out` against its 9.3 ns budget), top +0.891 ns (`u_partition3/scan_out[1]` to `scan_out[7]`) | R12 | closed |
| Hold | >= 0 at every corner | partition +0.039 ns (shift), top +0.023 ns (ff, `u_unloader.hold_data[0]_reg` to `u_unloader.out_data[0]_reg/SCD`) | R12 | closed, thin at the top |
| Flat timing, both levels | met at ss and ff, func and shift | func: setup +0.890 ns at ss (`u_partition3/west_height[5]_reg` to `scan_out[7]`), hold +0.023 ns at ff (`u_unloader.hold_data[0]_reg` to `u_unloader.out_data[0]_reg/SCD`); shift: setup +21.790 ns at ss, hold +0.023 ns at ff | R12 | closed |
| Stream inputs | a register at the pin, at least 0.5 ns of flat setup at ss | every input goes straight into a register; worst stream input +2.326 ns at ss (`out_ready`) | R12 | closed |
| Port-register skew | at most 1.0 ns | 0.613 ns at ss (control 2 out), 0.218 ns at ff | R12 | closed |
| Clock-pin slew | at most 150 ps at tt | 116 ps at worst (sign-off check `clocks`); longest routed leaf 434 um, none runs into an SRAM row | R12 | closed |
| Top clock | port registers within 500 ps of the mean (with macros) | port-register offset 0.137 ns; latency 6.32 ns and skew 0.66 ns at ss in the sign-off's figures; top registers 5.993 to 6.308 ns at ss; partition pins within 0.025 ns at ff | R12 | closed |
| Partition budgets | every port within its class budget | every port of the four instances within budget in func and shift at ss and ff; smallest margins: `west_` input minimum 0.022 ns, `ctl_` 0.024 ns, `east_` 0.030 ns (ff), `scan_` input maximum 0.093 ns (ss, func) | R12 | closed |
| Sweep length | at most 1,100 cycles | 1,055 cycles (FIGURE sweep_cycles) | R12 | closed |
| Bank read latency | 4 cycles | 4 cycles (`make check-latency`) | R12 | closed |
| Border push latency | within 3 cycles | 3 cycles in all six directions | R12 | closed |
| Bench | BENCH PASS on every run | 15 of 15 bench items at both levels | R12 | closed |
| Coverage | 90% lines and branches | partition 100% and 100%, top 99.7% and 98.1% | R12 | closed |
| Mutants | 26 of 30, 14 of 20 control | partition 28 of 30 and 16 of 20 by its own bench (29 and 18 with the partition bench), top 29 of 30 and 18 of 20 | R12 | closed |
| Gate-level simulation | every run from random starts | 24 of 24 items at both levels on the final netlists | R12 | closed |
| Size | placed logic cells against the corrected plan of about 7,800 a partition and 9,000 at the top (about 40,000) | 45,946 logic cells (8,752 a partition, 10,938 at the top); 2,394 antenna diodes and 27,274 taps counted apart; 7,563 and 7,366 synthesized, as the size check reads them | R09 | closed |
| Partition utilization | 50% at start | 49.7% at floorplan | R12 | closed |
| Outline | partition 743.0 x 326.4 um, die 3,157.9 x 1,438.88 um | as planned, R0, channels 25.2 um | R12 | closed |
| Static IR drop | 1.0% in a partition, 2.0% at the top | partition 0.013%, top 0.43% (7.7 mV) | R12 | closed |
| Antennas | none | 0 nets at both levels | R12 | closed |
| DRC, LVS | clean | clean at both levels (density not checked by the deck) | R12 | closed |
| Equivalence, RTL match | proved | proved at both levels | R12 | closed |
| South-edge pin order | the neighbor's list | 132 pins in order on met2 at 8 um ([table](doc/south_edge_pins.rst)) | R12 | closed |
| Scan | full scan, 2 chains a partition, 8 at the top | every flop on a chain, lockups at every clock change; shift simulation passes every chain (17,324 flops) | R12 | closed |
| SRAM-gap routing | no overflow at 85 um gaps | global route: 0 overflow on every layer | R09 | closed |

Figures that involve the SRAMs rest on their typical-only timing view with
a 10% derate, and are estimates. Run records are in [runs/](runs/runs.rst).

## Building and testing

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off and is not part of this repository, plus Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3 with
pytest and networkx. `$PDK_ROOT` must point at the sky130 kit.

| Command | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the hand-off views, `signoff run` at each level, and the project's own scripts on the final layouts |
| `make ci` | the test command: RTL sign-off checks (lock, design, bench, coverage, mutants) at both levels, the model's tests, the four-state reset simulation, the latency simulation, both levels through placement, early sign-off of each level, floorplan, scan and south-edge checks, scan shift simulation |
| `make` | both levels from RTL to placed databases and reports under `build/` |
| `make push_partition-back-end` | the partition from placement to its routed database, GDS and views |
| `make graphcut-back-end` | the top from placement to its routed database and GDS |
| `make graphcut-views` | the top's hand-off views under `build/graphcut/handoff`: LEF, Liberty at ss, tt and ff, SDC and SPEF at each corner, beside the final GDS and netlist |
| `make graphcut-eco` | the scripted ECO rounds on the routed top: repair, then the clock balance on the repaired routing |
| `make flat-timing` | flat timing of both levels with extracted parasitics, and the port-register skew (`make port-skew`) |
| `make check-latency` | bank read and border push latencies in an RTL simulation |
| `make budget-check` | every partition port of the four instances against its class budget, on flat timing at ss and ff in both modes |
| `make check-clock-leaves` | the routed clock leaves of the top, longest first; fails where a leaf runs into an SRAM row |
| `make handoff` | GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and SDC of both levels under `build/handoff`, with a manifest |
| `python3 -m pytest model` | reference model against an independent maximum flow |
| `python3 tests/cases/gen_cases.py` | regenerates the case tiles and their expected words |

`.ci/run` installs what the tests need and runs `make ci`.
