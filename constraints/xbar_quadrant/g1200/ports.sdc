# Port budgets of the quadrant partition in the 1.2 GHz grade, in ps from the mean clock arrival at its registers

# Loads
# Each output carries 4 fF, the input of the top's register or buffer beside the pin and a few um of wire.
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set step_reference [at_mean_arrival clk_step]

# Budgets from the top's measured arrivals (specification, 1.2 GHz grade, Partition budgets)
# Each budget is the top's share of the 833 ps period at the group's pins, as the top's placement measured
# it, with a margin for routing, and the partition keeps the rest less 30 ps of uncertainty. The same
# absolute budgets serve the shift mode.

# Clusters: the top's 333.2 ps, its port buffer, the edge strip and the hold cells that the top adds there
set_input_delay {*}$step_reference -min 0 [get_ports cluster_src*]
set_input_delay {*}$step_reference -max 470 [get_ports cluster_src*]
set_output_delay {*}$step_reference -min 0 [get_ports cluster_dst*]
set_output_delay {*}$step_reference -max 560 [get_ports cluster_dst*]

# Global buses, from and to the top's RETIME registers in the channel beside the pins
set_input_delay {*}$step_reference -min 0 [get_ports bcast_in*]
set_input_delay {*}$step_reference -max 370 [get_ports bcast_in*]
set_output_delay {*}$step_reference -min 0 [get_ports up_out*]
set_output_delay {*}$step_reference -max 300 [get_ports up_out*]

# Step control and reset, from the top's stage B copies
# rst_step_n is already synchronous here: the top retimes its synchronized reset into every partition.
set step_inputs [get_ports {step_run step_restart step_addr* rst_step_n}]
set_input_delay {*}$step_reference -min 0 $step_inputs
set_input_delay {*}$step_reference -max 440 $step_inputs

# Load bus, from the top's stage B copies around the global
set load_inputs [get_ports {load_valid load_beat* load_macro* load_step* load_data*}]
set_input_delay {*}$step_reference -min 0 $load_inputs
set_input_delay {*}$step_reference -max 560 $load_inputs

# Scan, from and to the scan pins on the top's north edge
# scan_en is held low in the run and load modes, and is timed with this budget in the shift mode.
set_input_delay {*}$step_reference -min 0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$step_reference -max 580 [get_ports {scan_en scan_in*}]
set_output_delay {*}$step_reference -min 0 [get_ports scan_out*]
set_output_delay {*}$step_reference -max 620 [get_ports scan_out*]
