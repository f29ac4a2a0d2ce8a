# Port budgets of the exchange top, in ps from the mean clock arrival at our registers

# Loads
# Each output carries 4 fF, a buffer input and a short wire beyond the pin.
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set step_reference [at_mean_arrival clk_step]
set control_reference [at_mean_arrival clk_ctrl]

# Clusters
set_input_delay {*}$step_reference -min 0 [get_ports cluster_src*]
set_input_delay {*}$step_reference -max 400 [get_ports cluster_src*]
set_output_delay {*}$step_reference -min 0 [get_ports cluster_dst*]
set_output_delay {*}$step_reference -max 400 [get_ports cluster_dst*]

# Tile network
set_input_delay {*}$step_reference -min 0 [get_ports tile_src*]
set_input_delay {*}$step_reference -max 500 [get_ports tile_src*]
set_output_delay {*}$step_reference -min 0 [get_ports tile_dst*]
set_output_delay {*}$step_reference -max 500 [get_ports tile_dst*]

# Trace bus
set_input_delay {*}$step_reference -min 0 [get_ports trace_in*]
set_input_delay {*}$step_reference -max 550 [get_ports trace_in*]
set_output_delay {*}$step_reference -min 0 [get_ports trace_out*]
set_output_delay {*}$step_reference -max 550 [get_ports trace_out*]

# Step control
set_input_delay {*}$step_reference -min 0 [get_ports {step_run step_restart}]
set_input_delay {*}$step_reference -max 400 [get_ports {step_run step_restart}]
set_output_delay {*}$step_reference -min 0 [get_ports step_index*]
set_output_delay {*}$step_reference -max 400 [get_ports step_index*]

# load_mode is timed like step_run wherever it is free: in the run mode, the shift mode and the flow. The
# load mode holds it high by case analysis.
set_input_delay {*}$step_reference -min 0 [get_ports load_mode]
set_input_delay {*}$step_reference -max 400 [get_ports load_mode]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$control_reference -min 0 $axi_inputs
set_input_delay {*}$control_reference -max 900 $axi_inputs
set_output_delay {*}$control_reference -min 0 $axi_outputs
set_output_delay {*}$control_reference -max 900 $axi_outputs

# Scan
# The scan pins are placed on the north edge of the middle column, up to about 300 um of top wiring from a
# partition's scan pins. 300 ps here and about 200 ps of repeated wire fit the partitions' 600. Run and load
# keep these budgets, because the scan flops keep their checks there although nothing uses the pins at speed.
# scan_en is held low in the run and load modes, and is timed with this budget in the shift mode.
set step_scan_inputs [get_ports scan_en]
set step_scan_outputs {}
for {set chain 0} {$chain < 57} {incr chain} {
    lappend step_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend step_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$step_reference -min 0 $step_scan_inputs
set_input_delay {*}$step_reference -max 300 $step_scan_inputs
set_output_delay {*}$step_reference -min 0 $step_scan_outputs
set_output_delay {*}$step_reference -max 300 $step_scan_outputs

# Chain 57 holds the top's clk_ctrl registers.
set_input_delay {*}$control_reference -min 0 [get_ports {scan_in[57]}]
set_input_delay {*}$control_reference -max 300 [get_ports {scan_in[57]}]
set_output_delay {*}$control_reference -min 0 [get_ports {scan_out[57]}]
set_output_delay {*}$control_reference -max 300 [get_ports {scan_out[57]}]

# Resets
# rst_step_n is asynchronous and feeds only its two-flop synchronizer, so the wire to the first stage is
# bounded to one clk_step period instead of being timed against the clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_step_n]
# An asynchronous pin has no hold relation to clk_step.
set_false_path -hold -from [get_ports rst_step_n]
# rst_ctrl_n feeds its own synchronizer and the set and reset pins of the AXI ports' reset synchronizer, through
# which it closes the handshakes at once. Each path from it is bounded to one clk_ctrl period.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_ctrl_n]
# An asynchronous pin has no hold relation to clk_ctrl.
set_false_path -hold -from [get_ports rst_ctrl_n]
