include = "signoff/xbar_top.limits.toml"
design = "design.json"

# clk_ctrl is divided from clk_step outside the exchange with rising edges aligned, and the SDC times them together
related_clocks = [["clk_step", "clk_ctrl"]]

# Revision B0: the hold-and-transition ECO on the A0 layout
# B0 tightens A0's targets to 10 ps of hold uncertainty and 75 ps of data transition. Both are set in
# constraints/xbar_top/b0/limits.sdc, which every mode reads last.
[[timing.clock]]
name = "clk_step"
modes = ["run", "load", "shift"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_ctrl"
modes = ["run", "load", "shift"]
uncertainty_ns = [0.010, 0.030]


[files]
synth = "build/xbar_top/synth/xbar_top.v"
def = "build/xbar_top/b0/xbar_top.def"
gds = "build/xbar_top/b0/xbar_top.gds"

# Port budgets beyond the specification's: step control, scan, and every interface in shift mode
[[timing.port]]
name = "step_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "load_mode"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "cluster_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "trace_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Modes
[[mode]]
name = "run"
sdc = ["constraints/xbar_top/run.sdc", "constraints/xbar_top/b0/limits.sdc"]

[[mode]]
name = "load"
sdc = ["constraints/xbar_top/load.sdc", "constraints/xbar_top/b0/limits.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top/shift.sdc", "constraints/xbar_top/b0/limits.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "xbar_quadrant"
lef = "build/xbar_quadrant/b0/views/xbar_quadrant.lef"
gds = "build/xbar_quadrant/b0/views/xbar_quadrant.gds"
lib = { slow = "build/xbar_quadrant/b0/views/xbar_quadrant_slow.lib", typical = "build/xbar_quadrant/b0/views/xbar_quadrant_typical.lib", fast = "build/xbar_quadrant/b0/views/xbar_quadrant_fast.lib" }
model = ["rtl/xbar_quadrant.sv"]
report = "build/signoff/xbar_quadrant_b0/report.json"

[[macro]]
name = "xbar_global"
lef = "build/xbar_global/b0/views/xbar_global.lef"
gds = "build/xbar_global/b0/views/xbar_global.gds"
lib = { slow = "build/xbar_global/b0/views/xbar_global_slow.lib", typical = "build/xbar_global/b0/views/xbar_global_typical.lib", fast = "build/xbar_global/b0/views/xbar_global_fast.lib" }
model = ["rtl/xbar_global.sv"]
report = "build/signoff/xbar_global_b0/report.json"

# Directed tests of the AXI4-Lite slave at a control reset, which the locked bench does not make
[[extra_bench]]
top = "control_reset_tb"
files = ["tb/fakeram_256x128.sv", "tb/control_reset_tb.sv"]
plusargs = ["+test=control_reset"]

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_step_n"]
reason = "asynchronous step reset pin, whose assertion and release sync_cell passes through two clk_step flops"

[[crossing]]
scheme = "reset"
from = ["rst_ctrl_n"]
reason = "asynchronous control reset pin, whose assertion and release sync_cell passes through two clk_ctrl flops; reset_sync, which gates the AXI handshakes, asserts with it and releases it through two clk_ctrl flops"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout, and the RTL ties the top's own scan_out bits low and leaves its scan_in bits unread"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned and byte lanes come from s_axi_wstrb, so the two low address bits select nothing"

# What the ECO may not change
# The top's ECO finds nothing to repair, so its B0 layout equals A0's, which the check refuses as its
# own start. The start is therefore A0's routed netlist, and every cell and connection is held. The
# B0 budget check (make b0-check) shows the two layouts to be the same file. An ECO that changes a
# cell here must start from A0's DEF instead, as the partitions do.
[frozen]
start = "build/xbar_top/final/xbar_top.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "B0 is an ECO on the taped-out A0 layout, which changes only cells and wires of the data paths"
