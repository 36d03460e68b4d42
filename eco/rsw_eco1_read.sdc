# The read logic lies between core-clock registers of the top.
create_clock -name clk_core -period 8.5106
set_input_delay 2.0 -clock clk_core [all_inputs]
set_output_delay 2.0 -clock clk_core [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
set_load 0.005 [all_outputs]
