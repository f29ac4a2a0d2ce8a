# Port budgets of the global partition in the wide-macro derivative, in ps from the mean clock arrival at its
# registers

# Loads
# Each output carries 4 fF, the input of the top's register or buffer beside the pin and a few um of wire.
# The top repeats any longer run itself.
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set step_reference [at_mean_arrival clk_step]

# Budgets from the top
# Repeated wire costs about 0.7 ps/um at SS. The tile pins reach the top's west ports through the channel
# between the two west quadrants, about 150 um that add about 100 ps to the top's 500, so 600. Every bus, step,
# load and reset pin faces a top register (RETIME or stage B) in the channel beside it. Clock to output, up to
# about 170 um of channel wire and the skew between the two trees come to about 300 ps, so 600 leaves the top
# margin and the partition 370 after uncertainty. The scan pins are fed from the north edge of the middle
# column, which adds at most about 200 ps to the top's 300 and fits the same 600.

# Tile network
# Release 1.0's 600 ps is short of what the derivative's routed top takes at the tile pins: 669.5 to 684.3 ps
# in and 693.2 to 707.8 ps out over three routes of the top, its 500 ps and the 150 um of repeated wire
# between the two west quadrants. The budgets are the larger shares with about 55 ps in hand, and the
# partition keeps the rest less 30 ps of uncertainty, which its IN and OUT registers at the pins meet.
# The earliest input is the top's earliest arrival less a margin: the derivative's top brings tile_src at
# least 69 ps after the global's mean register clock at FF. Each bit fans out to the three datapaths' IN
# registers, and with no input delay the hold buffers on its trunk would cost the setup of the others.
set_input_delay {*}$step_reference -min 40 [get_ports tile_src*]
set_input_delay {*}$step_reference -max 740 [get_ports tile_src*]
set_output_delay {*}$step_reference -min 0 [get_ports tile_dst*]
set_output_delay {*}$step_reference -max 760 [get_ports tile_dst*]

# Global buses
set_input_delay {*}$step_reference -min 0 [get_ports up_in*]
set_input_delay {*}$step_reference -max 600 [get_ports up_in*]
set_output_delay {*}$step_reference -min 0 [get_ports {bcast_west* bcast_east*}]
set_output_delay {*}$step_reference -max 600 [get_ports {bcast_west* bcast_east*}]

# Step control and reset
# rst_step_n is already synchronous here: the top retimes its synchronized reset into every partition.
set step_inputs [get_ports {step_run step_restart step_addr* rst_step_n}]
set_input_delay {*}$step_reference -min 0 $step_inputs
set_input_delay {*}$step_reference -max 600 $step_inputs

# Load bus
set load_inputs [get_ports {load_valid load_beat* load_macro* load_step* load_data*}]
set_input_delay {*}$step_reference -min 0 $load_inputs
set_input_delay {*}$step_reference -max 600 $load_inputs

# Scan
# scan_en is held low in the run and load modes, and is timed with this budget in the shift mode.
set_input_delay {*}$step_reference -min 0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$step_reference -max 600 [get_ports {scan_en scan_in*}]
set_output_delay {*}$step_reference -min 0 [get_ports scan_out*]
set_output_delay {*}$step_reference -max 600 [get_ports scan_out*]
