include = "signoff/ofdr_chan.limits.toml"
design = "designs/ofdr_chan.json"

[files]
synth = "build/ofdr_chan/synth.v"
odb = "build/ofdr_chan/final.odb"
gds = "build/ofdr_chan/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ofdr_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofdr_chan_shift.sdc"]

# PORT BUDGETS
# The top registers every partition port at the centre; the split of the period is derived in
# the partition's constraints.

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "pos_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "bin_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Nothing captures the chains in functional mode, so their ports get a token budget.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The window table of the top, which the partition's bench holds around it.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PARTITION BENCH

[[extra_bench]]
top = "ofdr_chan_tb"
files = ["tb/ofdr_chan_tb.v"]
plusargs = ["+seed=1", "+seed=2"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, before placement"

# POWER

[power]
workload = "test=workload"

# PORTS KEPT FOR THE SCAN INTERFACE

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate or reset synchronizer, so test mode changes nothing inside it; the port is kept so that every level has the same scan interface"
