module sram6_protocol_tb;
  timeunit 1ns;
  timeprecision 1ps;

  phmm_engine_tb bench ();

  boundary_protocol_checker protocol (
    .clk                (bench.dut.u_strip_sequencer.clk),
    .reset              (bench.dut.u_strip_sequencer.reset),
    .scan_pin           (bench.dut.scan_en),
    .scan_ports         ({bench.dut.u_strip_sequencer.scan_en, bench.dut.u_boundary_0.scan_en,
                          bench.dut.u_boundary_1.scan_en}),
    .strip_start        (bench.dut.u_strip_sequencer.strip_start),
    .top_valid          (bench.dut.u_strip_sequencer.top_valid),
    .top_column_zero    (bench.dut.u_strip_sequencer.top_column_zero),
    .top_final          (bench.dut.u_strip_sequencer.top_final),
    .top_match          (bench.dut.u_strip_sequencer.top_match),
    .top_insert         (bench.dut.u_strip_sequencer.top_insert),
    .top_delete         (bench.dut.u_strip_sequencer.top_delete),
    .bottom_valid       (bench.dut.u_strip_sequencer.bottom_valid),
    .bottom_last        (bench.dut.u_strip_sequencer.bottom_last),
    .bottom_final       (bench.dut.u_strip_sequencer.bottom_final),
    .bottom_column_zero (bench.dut.u_strip_sequencer.bottom_column_zero),
    .bottom_match       (bench.dut.u_strip_sequencer.bottom_match),
    .bottom_insert      (bench.dut.u_strip_sequencer.bottom_insert),
    .bottom_delete      (bench.dut.u_strip_sequencer.bottom_delete),
    .macro_chip_enable  ({bench.dut.u_boundary_1.u_macro.ce_in, bench.dut.u_boundary_0.u_macro.ce_in}),
    .macro_write_enable ({bench.dut.u_boundary_1.u_macro.we_in, bench.dut.u_boundary_0.u_macro.we_in}),
    .macro_address      ({bench.dut.u_boundary_1.u_macro.addr_in, bench.dut.u_boundary_0.u_macro.addr_in}),
    .macro_write_data   ({bench.dut.u_boundary_1.u_macro.wd_in, bench.dut.u_boundary_0.u_macro.wd_in}),
    .bank_read_data     ({bench.dut.u_boundary_1.read_data, bench.dut.u_boundary_0.read_data})
  );

endmodule
