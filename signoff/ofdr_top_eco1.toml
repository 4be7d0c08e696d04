include = "signoff/ofdr_top_eco1.limits.toml"
design = "designs/ofdr_top_eco1.json"

[files]
synth = "build/ofdr_top_eco1/synth.v"
odb = "build/ofdr_top_eco1/final.odb"
gds = "build/ofdr_top_eco1/final.gds"

# FROZEN
# The ECO starts from release 1.1's routed top. It adds one gate and its fill and moves
# one register's reset pin, so the netlist and the base layers change; all else is kept.

[frozen]
start = "build/ofdr_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["reg_ack$_DFF_PN0_"]
reason = "reg_ack's register takes its clear from the new gate, the change that the RTL patch makes"

# ECO TARGETS
# Derived in the plan's ECO 1 section from the change: one gate, no other cell moved,
# removed or resized, and only the three nets whose pins change routed again.

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

# FAULTS
# The strict register-port monitor must fail on release 1.1's RTL and on its netlist.

[[fault]]
name = "eco1_without_fix"
patch = "eco/faults/eco1_without_fix.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
name = "eco1_release_1_1_netlist"
build = "cp build/ofdr_top/synth.v build/ofdr_top_eco1/synth.v"
needs = ["build/ofdr_top/synth.v"]
fails = "gatesim"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ofdr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofdr_top_shift.sdc"]

# PORT BUDGETS
# Nothing captures the chains in functional mode, so their ports get a token budget.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

# While the chains shift, the functional ports keep their budgets against the 40 ns clocks.

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "kclk_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ofdr_chan"
lef = "build/ofdr_chan/ofdr_chan.lef"
gds = "build/ofdr_chan/final.gds"
lib = { slow = "build/ofdr_chan/ofdr_chan.slow.lib", typical = "build/ofdr_chan/ofdr_chan.typ.lib", fast = "build/ofdr_chan/ofdr_chan.fast.lib" }

# CROSSINGS

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the pins reach the flops directly; the tester holds them inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_flag", "u_reg_port.ack_flag"]
reason = "four-phase request and acknowledge flags of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.payload_write", "u_reg_port.payload_addr", "u_reg_port.payload_wdata", "u_reg_port.core_rdata_hold"]
reason = "request fields and read data are held from before their flag is raised until the far side has synchronized it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a reset synchronizer in every clock domain it clears"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, before placement"

# POWER

[power]
workload = "test=workload"
