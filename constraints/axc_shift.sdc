# CLOCKS

# In test mode the clock mux puts the ring slave on clk, so clk alone shifts all eight chains.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical Liberty view, so its arcs carry 10 % instead of 5 %.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE

# Test mode: the clock mux selects clk for the ring slave.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that its own transitions are timed at the shift clock: into the SE pin
# of every scan flop and the test enable of every clock gate, with its port delay against clk.
# Capture paths at 5 ns come with it.

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {dm_* ring_out_*}]

# PORTS (clk)

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set west_inputs [get_ports {smp_* test_mode scan_en scan_in[*]}]
set west_outputs [get_ports {fb_* scan_out[*]}]
set east_outputs [get_ports dm_*]

set_input_delay {*}$core_clock -max 360 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 360 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs
set_output_delay {*}$core_clock -max 450 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs
set_input_delay {*}$core_clock -max 1600 [get_ports ring_in_*]
set_input_delay {*}$core_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$core_clock -max 1600 [get_ports ring_out_*]
set_output_delay {*}$core_clock -min 0 [get_ports ring_out_*]

# RESETS

# The reset pins are timed by the bound below alone. Their zero delay has no reference pin, so that
# the bound counts from the pin and not from the mean clock arrival.
set_input_delay -clock clk 0 [get_ports {rst_n ring_rst_n}]
# Both resets assert asynchronously into axc_reset_sync and are released through its two stages,
# so only the wire to the synchronizers is bounded and their removal check is dropped.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 889
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
