# Port budgets of the exchange top in the 1.2 GHz grade, in ps from the mean clock arrival at our registers

# Every budget is a share of its clock's period in the run mode (specification, 1.2 GHz grade, Ports): the
# chip splits each cycle between the exchange and its neighbours in the same proportion at either grade. The
# shares of the interfaces are the specification's (cluster 40%, tile network 50%, trace 55% of clk_step,
# AXI4-Lite 45% of clk_ctrl); step control keeps the 1.0 GHz grade's 40% and scan its 30%. The same absolute
# budgets serve the shift mode.
set grade_step_period 833.0
set grade_control_period 1666.0
set cluster_budget [expr {0.40 * $grade_step_period}]
set tile_budget [expr {0.50 * $grade_step_period}]
set trace_budget [expr {0.55 * $grade_step_period}]
set step_budget [expr {0.40 * $grade_step_period}]
set scan_budget [expr {0.30 * $grade_step_period}]
set axi_budget [expr {0.45 * $grade_control_period}]

# Loads
# Each output carries 4 fF, a buffer input and a short wire beyond the pin.
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set step_reference [at_mean_arrival clk_step]
set control_reference [at_mean_arrival clk_ctrl]

# Clusters: 40%, 333.2 ps
set_input_delay {*}$step_reference -min 0 [get_ports cluster_src*]
set_input_delay {*}$step_reference -max $cluster_budget [get_ports cluster_src*]
set_output_delay {*}$step_reference -min 0 [get_ports cluster_dst*]
set_output_delay {*}$step_reference -max $cluster_budget [get_ports cluster_dst*]

# Tile network: 50%, 416.5 ps
set_input_delay {*}$step_reference -min 0 [get_ports tile_src*]
set_input_delay {*}$step_reference -max $tile_budget [get_ports tile_src*]
set_output_delay {*}$step_reference -min 0 [get_ports tile_dst*]
set_output_delay {*}$step_reference -max $tile_budget [get_ports tile_dst*]

# Trace bus: 55%, 458.15 ps
set_input_delay {*}$step_reference -min 0 [get_ports trace_in*]
set_input_delay {*}$step_reference -max $trace_budget [get_ports trace_in*]
set_output_delay {*}$step_reference -min 0 [get_ports trace_out*]
set_output_delay {*}$step_reference -max $trace_budget [get_ports trace_out*]

# Step control: 40%, 333.2 ps
set_input_delay {*}$step_reference -min 0 [get_ports {step_run step_restart}]
set_input_delay {*}$step_reference -max $step_budget [get_ports {step_run step_restart}]
set_output_delay {*}$step_reference -min 0 [get_ports step_index*]
set_output_delay {*}$step_reference -max $step_budget [get_ports step_index*]

# load_mode is static and changes only while the exchange is halted. Run and load hold it by case analysis,
# while shift and the flow leave it free and time it like step_run, which covers both of its values.
set_input_delay {*}$step_reference -min 0 [get_ports load_mode]
set_input_delay {*}$step_reference -max $step_budget [get_ports load_mode]

# AXI4-Lite: 45% of clk_ctrl, 749.7 ps
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$control_reference -min 0 $axi_inputs
set_input_delay {*}$control_reference -max $axi_budget $axi_inputs
set_output_delay {*}$control_reference -min 0 $axi_outputs
set_output_delay {*}$control_reference -max $axi_budget $axi_outputs

# Scan: 30%, 249.9 ps
# The scan pins are placed on the north edge of the middle column, up to about 300 um of top wiring from a
# partition's scan pins. Run and load keep these budgets, because the scan flops keep their checks there
# although nothing uses the pins at speed. scan_en is held low in the run and load modes, and is timed with
# this budget in the shift mode.
set step_scan_inputs [get_ports scan_en]
set step_scan_outputs {}
for {set chain 0} {$chain < 57} {incr chain} {
    lappend step_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend step_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$step_reference -min 0 $step_scan_inputs
set_input_delay {*}$step_reference -max $scan_budget $step_scan_inputs
set_output_delay {*}$step_reference -min 0 $step_scan_outputs
set_output_delay {*}$step_reference -max $scan_budget $step_scan_outputs

# Chain 57 holds the top's clk_ctrl registers: 30% of clk_step's period, as at 1.0 GHz.
set_input_delay {*}$control_reference -min 0 [get_ports {scan_in[57]}]
set_input_delay {*}$control_reference -max $scan_budget [get_ports {scan_in[57]}]
set_output_delay {*}$control_reference -min 0 [get_ports {scan_out[57]}]
set_output_delay {*}$control_reference -max $scan_budget [get_ports {scan_out[57]}]

# Resets
# rst_step_n is asynchronous and feeds only its two-flop synchronizer, so the wire to the first stage is
# bounded to one clk_step period instead of being timed against the clock.
set_max_delay $grade_step_period -ignore_clock_latency -from [get_ports rst_step_n]
# An asynchronous pin has no hold relation to clk_step.
set_false_path -hold -from [get_ports rst_step_n]
# rst_ctrl_n feeds its own synchronizer and the set and reset pins of the AXI ports' reset synchronizer, through
# which it closes the handshakes at once. Each path from it is bounded to one clk_ctrl period.
set_max_delay $grade_control_period -ignore_clock_latency -from [get_ports rst_ctrl_n]
# An asynchronous pin has no hold relation to clk_ctrl.
set_false_path -hold -from [get_ports rst_ctrl_n]
