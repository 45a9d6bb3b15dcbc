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

The routed top level (run R06, drawn by `flow/top_image.py` from the final
DEF): partitions along the north edge, state and capacity SRAMs below
them, stream logic along the south edge.

The specification is in [doc/plan.rst](doc/plan.rst), the port and
register behaviour in [doc/interface.rst](doc/interface.rst), and the review
findings in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit 78ddc3e (see the plan, RTL freeze). Both
levels are routed and streamed to GDS. The partition (push_partition) is
signed off: `signoff run signoff/push_partition.toml` gives SIGNOFF PASS
(runs R03 and R07). The top level (graphcut) is routed with no routing or
antenna violation, meets setup and hold at every corner in both modes,
and passes DRC, LVS, equivalence and the RTL match, but is not signed
off. Its clock-pin slew at tt and the port-register skew across the
partition boundary at ss are open, and each miss stands in
[signoff/pending](signoff/pending) with its figure and cause (run R07).

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 12.0 ns at ss_100C_1v60 with 5% OCV and 360 ps uncertainty | setup slack: partition +2.098 ns, top +0.334 ns | R07, 8a93f15 |
| Hold | >= 0 at every corner | partition +0.039 ns (shift), top +0.096 ns (ff) | R07, 8a93f15 |
| Flat timing, both levels | met at ss and ff, func and shift | met: worst setup +0.005 ns (`in_data[61]`), worst hold +0.002 ns at ff | R07, 8a93f15 |
| Port-register skew | at most 1.0 ns | 1.449 ns at ss (partition 3 control out), 0.565 ns at ff; open | R07, 8a93f15 |
| Clock-pin slew | at most 150 ps at tt | top 359 ps at 165 of 2,567 pins; open | R07, 8a93f15 |
| Top clock | port registers within 300 ps of the mean | 0.319 ns of port-register offset in the sign-off's figure, within its 500 ps with macros; skew 0.839 ns, latency 5.87 ns at ss | R07, 8a93f15 |
| Sweep length | at most 1,100 cycles | 1,055 cycles (FIGURE sweep_cycles) | R07, 8a93f15 |
| Bank read latency | 4 cycles | 4 cycles at every partition and relabel lane (`make check-latency`) | R07, 8a93f15 |
| Border push latency | within 3 cycles | 3 cycles in all six directions (`make check-latency`) | R07, 8a93f15 |
| Bench | BENCH PASS on every run | 14 of 14 bench items at both levels | R07, 8a93f15 |
| Coverage | 90% lines and branches | partition 100% and 100%, top 99.7% and 98.1% | R07, 8a93f15 |
| Mutants | 26 of 30, 14 of 20 control | partition 28 of 30 and 15 of 20; top 28 of 30 and 18 of 20 | R07, 8a93f15 |
| Gate-level simulation | every run from random starts | 22 of 22 items at both levels on the final netlists | R07, 8a93f15 |
| Placed cells | about 73,000 | 77,080 without fill: 45,512 logic, 4,294 diodes, 27,274 taps | R06, 8a93f15 |
| Partition utilization | 50% at start | 49.7% at floorplan, 59.2% routed | R02, R07 |
| Partition outline | rectangular, all R0 | 743 x 326.4 um, R0 | R07 |
| Partition channels | at most 25 um | 25.2 um | R07 |
| Die | from measured areas | 3,157.9 x 1,438.88 um | R06 |
| Static IR drop | 1.0% in a partition, 2.0% at the top | partition 0.013%, top 0.42% (7.6 mV) | R07, 8a93f15 |
| Antennas | none | 0 nets at both levels | R07, 8a93f15 |
| DRC, LVS | clean | clean at both levels (density not checked by the deck) | R07, 8a93f15 |
| Equivalence, RTL match | proved | proved at both levels | R07, 8a93f15 |
| South-edge pin order | the neighbor's list | 132 pins in order on met2 at 8 um | R07, CI |
| Scan | full scan, 2 chains a partition, 8 at the top | every flop on a chain; shift simulation passes every chain on the final netlists | R07, CI |
| SRAM-gap routing | no overflow at 85 um gaps | global route: 0 overflow on every layer | R06 |

Figures that involve the SRAMs rest on their typical-only timing view with
a 10% derate, and are estimates. Run records are in [runs/](runs/runs.rst).

## Building and testing

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off and is not part of this repository, plus Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3 with
pytest and networkx. `$PDK_ROOT` must point at the sky130 kit.

| Command | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, and the project's own scripts on the final layouts |
| `make ci` | the test command: RTL sign-off checks (lock, design, bench, mutants) at both levels, the model's tests, the four-state reset simulation, the latency simulation, both levels through placement, early sign-off of each level, floorplan, scan and south-edge checks, scan shift simulation |
| `make` | both levels from RTL to placed databases and reports under `build/` |
| `make push_partition-back-end` | the partition from placement to its routed database, GDS and views |
| `make graphcut-back-end` | the top from placement to its routed database and GDS |
| `make graphcut-views` | the top's hand-off views under `build/graphcut/handoff`: LEF, Liberty at ss, tt and ff, SDC and SPEF at each corner, beside the final GDS and netlist |
| `make graphcut-eco` | the scripted ECO round on the routed top |
| `make flat-timing` | flat timing of both levels with extracted parasitics, and the port-register skew (`make port-skew`) |
| `make check-latency` | bank read and border push latencies in an RTL simulation |
| `python3 -m pytest model` | reference model against an independent maximum flow |
| `python3 tests/cases/gen_cases.py` | regenerates the case tiles and their expected words |

`.ci/run` installs what the tests need and runs `make ci`.
