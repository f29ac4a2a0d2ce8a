# Input drivers

# Every input, the clocks too, is driven as by a BUFx2 at the pin. Timing views are written without this file.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
