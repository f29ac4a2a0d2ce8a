# Port budgets of the global partition in the 1.2 GHz grade, in ps from the mean clock arrival at its registers

# Loads
# Each output carries 4 fF, the input of the top's register or buffer beside the pin and a few um of wire.
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set step_reference [at_mean_arrival clk_step]

# Budgets from the top's measured arrivals (specification, 1.2 GHz grade, Partition budgets)
# Each budget is the top's share of the 833 ps period at the group's pins, as the top's placement measured
# it, with a margin for routing, and the partition keeps the rest less 30 ps of uncertainty. The same
# absolute budgets serve the shift mode.

# Tile network
# The tile pins reach the top's west ports through the channel between the two west quadrants, about
# 150 um of wire after the top's 416.5 ps. The path takes no register on the way (tile latency 5), so
# the top's share is held by its repeaters and the global's by its IN and OUT registers at the pins.
# The earliest input is the top's earliest arrival at FF less a margin: the grade's top brings tile_src
# at least 60 ps after the global's mean register clock. Each bit fans out to the three datapaths' IN
# registers, and with no input delay a hold buffer on the trunk would cost the setup of the others.
set_input_delay {*}$step_reference -min 40 [get_ports tile_src*]
set_input_delay {*}$step_reference -max 640 [get_ports tile_src*]
set_output_delay {*}$step_reference -min 0 [get_ports tile_dst*]
set_output_delay {*}$step_reference -max 650 [get_ports tile_dst*]

# Global buses, to and from the top's RETIME registers in the channels beside the pins
set_input_delay {*}$step_reference -min 0 [get_ports up_in*]
set_input_delay {*}$step_reference -max 220 [get_ports up_in*]
set_output_delay {*}$step_reference -min 0 [get_ports {bcast_west* bcast_east*}]
set_output_delay {*}$step_reference -max 300 [get_ports {bcast_west* bcast_east*}]

# Step control and reset, from the top's stage B registers in the strip above the global
# rst_step_n is already synchronous here: the top retimes its synchronized reset into every partition.
set step_inputs [get_ports {step_run step_restart step_addr* rst_step_n}]
set_input_delay {*}$step_reference -min 0 $step_inputs
set_input_delay {*}$step_reference -max 200 $step_inputs

# Load bus, from the top's stage B registers in the same strip
set load_inputs [get_ports {load_valid load_beat* load_macro* load_step* load_data*}]
set_input_delay {*}$step_reference -min 0 $load_inputs
set_input_delay {*}$step_reference -max 200 $load_inputs

# Scan, from and to the scan pins on the top's north edge
# scan_en is held low in the run and load modes, and is timed with this budget in the shift mode.
set_input_delay {*}$step_reference -min 0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$step_reference -max 400 [get_ports {scan_en scan_in*}]
set_output_delay {*}$step_reference -min 0 [get_ports scan_out*]
set_output_delay {*}$step_reference -max 400 [get_ports scan_out*]
