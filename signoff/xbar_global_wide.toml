include = "signoff/xbar_global_wide.limits.toml"
design = "designs/xbar_global_wide.json"

[files]
synth = "build/wide/xbar_global/synth/xbar_global.v"
def = "build/wide/xbar_global/final/xbar_global.def"
gds = "build/wide/xbar_global/final/xbar_global.gds"

# Port budgets of the derivative, derived in the constraints from its top's measured shares
[[timing.port]]
name = "clk_step"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tile_*"
input_ns = [0.040, 0.740]
output_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "up_*"
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "bcast_*"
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
sdc = ["constraints/xbar_global/wide/run.sdc"]

[[mode]]
name = "load"
sdc = ["constraints/xbar_global/wide/load.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_global/wide/shift.sdc"]

# Schedule macro
[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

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
