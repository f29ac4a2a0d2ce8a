include = "signoff/xbar_quadrant_1200.limits.toml"
design = "designs/xbar_quadrant.json"

[files]
synth = "build/g1200/xbar_quadrant/synth/xbar_quadrant.v"
def = "build/g1200/xbar_quadrant/final/xbar_quadrant.def"
gds = "build/g1200/xbar_quadrant/final/xbar_quadrant.gds"

# Port budgets of the 1.2 GHz grade, derived in the constraints from the top's measured arrivals
[[timing.port]]
name = "clk_step"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cluster_*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "bcast_*"
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "up_*"
output_ns = [0.0, 0.300]
load_ff = 4

[[timing.port]]
name = "step_*"
input_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "load_*"
input_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_step_n"
input_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Modes
[[mode]]
name = "run"
sdc = ["constraints/xbar_quadrant/g1200/run.sdc"]

[[mode]]
name = "load"
sdc = ["constraints/xbar_quadrant/g1200/load.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_quadrant/g1200/shift.sdc"]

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
