# the 937.5 MHz grade: 1,066.6 ps, the longest period that its limits allow.
# The port budgets stay the same in time as the 800 MHz grade's, because the
# fabric router and the dispatcher do not move, so the AXI4-Lite budget is its
# own value and no longer the core period.
set core_period 1066.6
set axil_budget 1250

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# axil_clk passes every second high phase of clk, so its high time is clk's
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_divider.u_axil_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 38 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]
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

# functional mode, so the scan muxes and clock gate test enables are off
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]

# stream input
set_input_delay {*}$core -max 500 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core -max 560 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# score output
set_output_delay {*}$core -max 560 [get_ports {m_score_data* m_score_valid}]
set_output_delay {*}$core -min 0 [get_ports {m_score_data* m_score_valid}]
set_input_delay {*}$core -max 500 [get_ports m_score_ready]
set_input_delay {*}$core -min 0 [get_ports m_score_ready]

# divider phase and scan
set_input_delay {*}$core -max 500 [get_ports {axil_clk_phase scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {axil_clk_phase scan_en scan_in*}]
set_output_delay {*}$core -max 560 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# axi4-lite
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil -max $axil_budget $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max $axil_budget $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$axil 0 [get_ports s_axil_aresetn]
# rst_n and s_axil_aresetn are asynchronous at the pin and reach only the first stage of their reset_sync,
# so the bound keeps each wire within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
