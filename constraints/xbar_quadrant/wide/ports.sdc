# Port budgets of the quadrant partition in the wide-macro derivative, in ps from the mean clock arrival at
# its registers

# Loads
# Each output carries 4 fF, the input of the top's register or buffer beside the pin and a few um of wire.
# The top repeats any longer run itself.
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set step_reference [at_mean_arrival clk_step]

# Budgets from the top
# Repeated wire costs about 0.7 ps/um at SS. A cluster pin reaches its top port through the port buffer and a
# few um of edge strip, about 50 ps on top of the top's 400, so 450. Every bus, step, load and reset pin faces a
# top register (RETIME or stage B) in the channel beside it. Clock to output, up to about 170 um of channel wire
# and the skew between the two trees come to about 300 ps, so 600 leaves the top margin and the partition 370
# after uncertainty. The scan pins are fed from the north edge of the middle column, up to about 300 um away,
# which adds about 200 ps to the top's 300 and fits the same 600.

# Clusters
# The derivative's top takes more of the period at some of the quadrant's pins than release 1.0's budgets
# leave it. Over three routes of the top it took up to 512.5 ps in and 555.1 ps out at the cluster pins
# (the top's 400 ps, its port buffer, the edge strip and the hold cells that the top adds there), 585.9 ps
# at the load pins, and 617.4 ps in and 575.3 ps out at the scan pins of the farthest quadrant. Those
# budgets are the top's largest share with 60 to 75 ps in hand, which the quadrant's registers at the pins
# still meet with over 100 ps to spare.
set_input_delay {*}$step_reference -min 0 [get_ports cluster_src*]
set_input_delay {*}$step_reference -max 580 [get_ports cluster_src*]
set_output_delay {*}$step_reference -min 0 [get_ports cluster_dst*]
set_output_delay {*}$step_reference -max 620 [get_ports cluster_dst*]

# Global buses
set_input_delay {*}$step_reference -min 0 [get_ports bcast_in*]
set_input_delay {*}$step_reference -max 600 [get_ports bcast_in*]
set_output_delay {*}$step_reference -min 0 [get_ports up_out*]
set_output_delay {*}$step_reference -max 600 [get_ports up_out*]

# Step control and reset
# rst_step_n is already synchronous here: the top retimes its synchronized reset into every partition.
set step_inputs [get_ports {step_run step_restart step_addr* rst_step_n}]
set_input_delay {*}$step_reference -min 0 $step_inputs
set_input_delay {*}$step_reference -max 600 $step_inputs

# Load bus
set load_inputs [get_ports {load_valid load_beat* load_macro* load_step* load_data*}]
set_input_delay {*}$step_reference -min 0 $load_inputs
set_input_delay {*}$step_reference -max 660 $load_inputs

# Scan
# scan_en is held low in the run and load modes, and is timed with this budget in the shift mode.
set_input_delay {*}$step_reference -min 0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$step_reference -max 680 [get_ports {scan_en scan_in*}]
set_output_delay {*}$step_reference -min 0 [get_ports scan_out*]
set_output_delay {*}$step_reference -max 650 [get_ports scan_out*]
