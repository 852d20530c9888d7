set shift_period 10000

# scan shift clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the fakeram views are typical only, so the macros take 10% each way: their
# delays 10% shorter early and 10% longer late, and their setup and hold check
# times each 10% longer. The timer applies a check derate's -late value to setup
# checks and its -early value to hold checks (run D1 in runs/).
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram*]

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# shift mode
# scan_en is left free rather than held at 1. The timer passes no rising edge through a clock gate whose
# test enable is held at 1, which would leave every register behind a gate untimed, and the paths from
# scan_en to the scan and test enables are timed only while it switches.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every port against the shift clock
set_input_delay {*}$core -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 2500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
