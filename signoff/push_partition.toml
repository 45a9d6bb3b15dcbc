include = "signoff/push_partition.limits.toml"
design = "designs/push_partition.json"
patience = 4

[files]
synth = "build/push_partition/synth/push_partition.v"
odb = "build/push_partition/final/push_partition.odb"
gds = "build/push_partition/final/push_partition.gds"

# the bench runs the whole engine around the partition, SRAMs included
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/push_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/push_partition_shift.sdc"]

# first split of the 11.64 ns: 6.0 ns outside, 4.6 ns inside, 1.0 ns kept
# for the partition's later clock behind its gate, counted on the outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 7.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# the scan class's func figures: its outputs run across the die to the
# chip's scan pins at the west edge, timed there at 5.4 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 7.0]
output_ns = [0.0, 9.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# the scan class's shift figures: its inputs come from the top's lockup latches
# half a period late, and its outputs cross the die to the west-edge pins
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 28.0]
output_ns = [0.0, 28.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# the partition at its own ports, with the bank, scheduler and neighbors
# played by the bench
[[extra_bench]]
top = "push_partition_tb"
files = ["tests/partition/push_partition_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches join scan segments on different clock branches, so shift hold holds across them"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gate takes scan_en as its test enable and it has no reset bypass, so test_mode stays in its scan port set unread"
