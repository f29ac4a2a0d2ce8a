include = "signoff/xbar_global_1200.limits.toml"
design = "designs/xbar_global.json"

[files]
synth = "build/g1200/xbar_global/synth/xbar_global.v"
def = "build/g1200/xbar_global/final/xbar_global.def"
gds = "build/g1200/xbar_global/final/xbar_global.gds"

# Port budgets of the 1.2 GHz grade, derived in the constraints from the top's measured arrivals
[[timing.port]]
name = "clk_step"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tile_*"
input_ns = [0.040, 0.640]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "up_*"
input_ns = [0.0, 0.220]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "bcast_*"
output_ns = [0.0, 0.300]
load_ff = 4

[[timing.port]]
name = "step_*"
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "load_*"
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_step_n"
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Modes
[[mode]]
name = "run"
sdc = ["constraints/xbar_global/g1200/run.sdc"]

[[mode]]
name = "load"
sdc = ["constraints/xbar_global/g1200/load.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_global/g1200/shift.sdc"]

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
workload = "test=workload +period_ns=0.833"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
