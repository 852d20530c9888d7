module clock_gate_scan_check (
  input logic clk,
  input logic test_enable
);

  string place;
  string region;

  initial begin
    place = $sformatf("%m");
    region = "";
    for (int index = 0; index + 12 <= place.len(); index++) begin
      if (place.substr(index, index + 11) == "u_boundary_0")
        region = "bank 0";
      else if (place.substr(index, index + 11) == "u_boundary_1")
        region = "bank 1";
      else if (index + 17 <= place.len() && place.substr(index, index + 16) == "u_strip_sequencer")
        region = "sequencer";
    end
    sram6_scan_tb.register_gate(region);
  end

  // the test enable follows scan_en at every falling edge, away from the pin's changes
  always @(negedge clk) begin
    if (test_enable !== sram6_scan_tb.scan_en)
      sram6_scan_tb.fail($sformatf("test enable of %s is %b while scan_en is %b", place, test_enable,
                                   sram6_scan_tb.scan_en));
  end

endmodule

bind clock_gate clock_gate_scan_check u_scan_check (
  .clk         (clk),
  .test_enable (test_enable)
);

module sram6_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.25;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_clk_phase = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  m_score_data;
  logic         m_score_valid;
  logic         m_score_ready = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  phmm_engine dut (.*);

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      axil_clk_phase = ~axil_clk_phase;
    end
  end

  int failures = 0;
  int gates = 0;
  int bank_gates [2] = '{0, 0};
  int sequencer_gates = 0;

  function automatic void register_gate(input string region);
    gates++;
    if (region == "bank 0")
      bank_gates[0]++;
    else if (region == "bank 1")
      bank_gates[1]++;
    else if (region == "sequencer")
      sequencer_gates++;
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20)
      $display("sram6 scan FAIL: %s", message);
  endfunction

  // scan_en is held at each level for several cycles, with and without the resets
  initial begin
    $display("sram6 scan test start");
    repeat (4) @(negedge clk);
    for (int step = 0; step < 6; step++) begin
      scan_en = step[0] ? 1'b0 : 1'b1;
      if (step == 3) begin
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
      end
      repeat (5) @(negedge clk);
    end
    scan_en = 1'b0;
    repeat (3) @(negedge clk);

    if (bank_gates[0] != 1 || bank_gates[1] != 1)
      fail($sformatf("%0d and %0d clock gates in the banks, one each expected", bank_gates[0], bank_gates[1]));
    if (sequencer_gates != 4)
      fail($sformatf("%0d clock gates in the sequencer, four expected", sequencer_gates));
    $display("sram6 scan: %0d clock gates, %0d in the sequencer, %0d and %0d in the banks, %0d failures", gates,
             sequencer_gates, bank_gates[0], bank_gates[1], failures);
    if (failures == 0)
      $display("SRAM6 SCAN PASS");
    else
      $display("SRAM6 SCAN FAIL");
    $finish;
  end

endmodule
