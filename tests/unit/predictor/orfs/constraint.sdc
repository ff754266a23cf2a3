create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_case_analysis 0 [get_ports test_enable]

# west pins, and flops of the control units for the rest
set_input_delay 360 -clock clk [get_ports {smp_valid smp_frame smp_data*}]
set_input_delay 150 -clock clk [get_ports {reset cancel_enable load_* swap_armed read_index*}]
set_output_delay 360 -clock clk [get_ports {fb_*}]
set_output_delay 150 -clock clk [get_ports {shadow_data* active_data* swap_done soft_* error_*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_load 5 [all_outputs]
