include = "signoff/xbar_quadrant.limits.toml"
design = "designs/xbar_quadrant.json"

# Revision B0: the hold-and-transition ECO on the A0 layout
# B0 tightens A0's targets to 10 ps of hold uncertainty and 75 ps of data transition. Both are set in
# constraints/xbar_quadrant/b0/limits.sdc, which every mode reads last.
[[timing.clock]]
name = "clk_step"
modes = ["run", "load", "shift"]
uncertainty_ns = [0.010, 0.030]


[files]
synth = "build/xbar_quadrant/synth/xbar_quadrant.v"
def = "build/xbar_quadrant/b0/xbar_quadrant.def"
gds = "build/xbar_quadrant/b0/xbar_quadrant.gds"

# Port budgets, derived in the constraints from the top's channel wiring
[[timing.port]]
name = "clk_step"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cluster_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "bcast_*"
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "up_*"
output_ns = [0.0, 0.600]
load_ff = 4

[[timing.port]]
name = "step_*"
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "load_*"
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_step_n"
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Modes
[[mode]]
name = "run"
sdc = ["constraints/xbar_quadrant/run.sdc", "constraints/xbar_quadrant/b0/limits.sdc"]

[[mode]]
name = "load"
sdc = ["constraints/xbar_quadrant/load.sdc", "constraints/xbar_quadrant/b0/limits.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_quadrant/shift.sdc", "constraints/xbar_quadrant/b0/limits.sdc"]

# Schedule macro
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout, and the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# What the ECO may not change: the logic, ports and pins, the outline and the clock trees
[frozen]
start = "build/xbar_quadrant/final/xbar_quadrant.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the taped-out A0 layout, which changes only cells and wires of the data paths"
