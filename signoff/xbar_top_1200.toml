include = "signoff/xbar_top_1200.limits.toml"
design = "design.json"

# clk_ctrl is divided from clk_step outside the exchange with rising edges aligned, and the SDC times them together
related_clocks = [["clk_step", "clk_ctrl"]]

[files]
synth = "build/g1200/xbar_top/synth/xbar_top.v"
def = "build/g1200/xbar_top/final/xbar_top.def"
gds = "build/g1200/xbar_top/final/xbar_top.gds"

# Port budgets beyond the specification's: step control at 40% of the period and scan at 30% of clk_step's,
# 249.9 ps on either clock, as in the 1.0 GHz grade, and every interface in shift mode with its run-mode budget
[[timing.port]]
name = "step_*"
modes = ["run", "load"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "load_mode"
modes = ["run", "load"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_*"
modes = ["run", "load"]
input_ns = [0.0, 0.2499]
output_ns = [0.0, 0.2499]

[[timing.port]]
name = "step_*"
modes = ["shift"]
input_ns = [0.0, 0.3332]
output_ns = [0.0, 0.3332]

[[timing.port]]
name = "load_mode"
modes = ["shift"]
input_ns = [0.0, 0.3332]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.2499]
output_ns = [0.0, 0.2499]

[[timing.port]]
name = "cluster_*"
modes = ["shift"]
input_ns = [0.0, 0.3332]
output_ns = [0.0, 0.3332]

[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 0.4165]
output_ns = [0.0, 0.4165]

[[timing.port]]
name = "trace_*"
modes = ["shift"]
input_ns = [0.0, 0.45815]
output_ns = [0.0, 0.45815]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.7497]
output_ns = [0.0, 0.7497]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Modes
[[mode]]
name = "run"
sdc = ["constraints/xbar_top/g1200/run.sdc"]

[[mode]]
name = "load"
sdc = ["constraints/xbar_top/g1200/load.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top/g1200/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "xbar_quadrant"
lef = "build/g1200/xbar_quadrant/views/xbar_quadrant.lef"
gds = "build/g1200/xbar_quadrant/views/xbar_quadrant.gds"
lib = { slow = "build/g1200/xbar_quadrant/views/xbar_quadrant_slow.lib", typical = "build/g1200/xbar_quadrant/views/xbar_quadrant_typical.lib", fast = "build/g1200/xbar_quadrant/views/xbar_quadrant_fast.lib" }
model = ["rtl/xbar_quadrant.sv"]
report = "build/g1200/signoff/xbar_quadrant_1200/report.json"

[[macro]]
name = "xbar_global"
lef = "build/g1200/xbar_global/views/xbar_global.lef"
gds = "build/g1200/xbar_global/views/xbar_global.gds"
lib = { slow = "build/g1200/xbar_global/views/xbar_global_slow.lib", typical = "build/g1200/xbar_global/views/xbar_global_typical.lib", fast = "build/g1200/xbar_global/views/xbar_global_fast.lib" }
model = ["rtl/xbar_global.sv"]
report = "build/g1200/signoff/xbar_global_1200/report.json"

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
workload = "test=workload +period_ns=0.833"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned and byte lanes come from s_axi_wstrb, so the two low address bits select nothing"
