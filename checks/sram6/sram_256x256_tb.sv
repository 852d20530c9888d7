module sram_256x256_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.25;
  localparam int RANDOM_CYCLES = 800;
  localparam int MINIMUM_DATA_CHECKS = 500;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         chip_enable = 1'b0;
  logic         write_enable = 1'b0;
  logic [7:0]   address = '0;
  logic [191:0] write_data = '0;
  logic [191:0] read_data;

  sram_256x256 dut (.*);

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  int failures = 0;
  int data_checks = 0;
  int pin_checks = 0;
  int cycle = 0;
  string phase = "start";

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("sram6 wrapper FAIL cycle %0d (%s): %s", cycle, phase, message);
  endtask

  // lanes differ from each other and from address to address
  function automatic logic [191:0] pattern(input int word, input int tag);
    logic [191:0] value;
    for (int part = 0; part < 6; part++)
      value[32 * part +: 32] = (32'(word) * 32'h9E37_79B1) ^ (32'(tag) * 32'h85EB_CA6B) ^ (32'(part) * 32'hC2B2_AE35)
                               ^ {8'(part), 8'(word), 8'(tag), 8'(part)};
    return value;
  endfunction

  // reference of the macro and the wrapper
  logic [191:0] stored [256];
  bit           written [256];
  logic [191:0] macro_word;
  bit           macro_known = 0;
  logic [191:0] expected;
  bit           expected_known = 0;
  bit           read_issued = 0;

  // the read register's clock runs on the edge after a read, or on every edge while scan_en is high
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (read_issued | scan_en) begin
      expected <= macro_word;
      expected_known <= macro_known;
    end
    if (chip_enable) begin
      macro_word <= stored[address];
      macro_known <= written[address];
      if (write_enable) begin
        stored[address] <= write_data;
        written[address] <= 1;
      end
    end
    read_issued <= chip_enable & ~write_enable;
  end

  // checks a quarter period after the falling edge, where inputs and outputs are settled
  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    pin_checks++;
    if ($isunknown({dut.u_macro.clk, dut.u_macro.ce_in, dut.u_macro.we_in, dut.u_macro.addr_in, dut.u_macro.wd_in}))
      fail($sformatf("macro input x: ce %b we %b address %h data %h", dut.u_macro.ce_in, dut.u_macro.we_in,
                     dut.u_macro.addr_in, dut.u_macro.wd_in));
    if (dut.u_macro.wd_in[255:192] !== 64'd0)
      fail($sformatf("macro write data bits 255:192 are %h, not zero", dut.u_macro.wd_in[255:192]));
    if (dut.u_macro.ce_in !== chip_enable || dut.u_macro.we_in !== write_enable)
      fail($sformatf("macro enables %b %b for chip enable %b write enable %b", dut.u_macro.ce_in,
                     dut.u_macro.we_in, chip_enable, write_enable));
    if (dut.u_macro.addr_in !== address)
      fail($sformatf("macro address %h for address %h", dut.u_macro.addr_in, address));
    if (dut.u_macro.wd_in[191:0] !== write_data)
      fail($sformatf("macro write data %h for %h", dut.u_macro.wd_in[191:0], write_data));
    if (expected_known) begin
      data_checks++;
      if (read_data !== expected)
        fail($sformatf("read data %h, expected %h", read_data, expected));
    end
  end

  // stimulus changes at the falling edge
  task automatic drive(input logic enable, input logic write, input int word, input logic [191:0] data);
    @(negedge clk);
    chip_enable = enable;
    write_enable = write;
    address = 8'(word);
    write_data = data;
  endtask

  task automatic write_word(input int word, input logic [191:0] data);
    drive(1'b1, 1'b1, word, data);
  endtask

  task automatic read_word(input int word);
    drive(1'b1, 1'b0, word, pattern(word, 99));
  endtask

  // inputs stay defined while idle, and write_data keeps changing to show any stray capture
  task automatic idle(input int cycles);
    repeat (cycles)
      drive(1'b0, 1'b0, cycle % 256, pattern(cycle, 77));
  endtask

  task automatic expect_hold(input string name, input logic [191:0] value);
    @(negedge clk);
    #(PERIOD_NS / 2.0);
    if (read_data !== value)
      fail($sformatf("%s: read data %h, expected %h", name, read_data, value));
  endtask

  initial begin
    int word;
    int choice;
    logic [191:0] held;

    $display("sram6 wrapper test start");

    phase = "idle from start";
    idle(4);

    // extremes of the address range and every address bit
    phase = "addresses";
    write_word(0, pattern(0, 1));
    write_word(255, pattern(255, 1));
    read_word(0);
    read_word(255);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      write_word(1 << bit_index, pattern(1 << bit_index, 2));
      write_word(255 ^ (1 << bit_index), pattern(255 ^ (1 << bit_index), 2));
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      read_word(1 << bit_index);
      read_word(255 ^ (1 << bit_index));
    end
    read_word(0);
    read_word(255);
    idle(3);

    // data of all ones, all zeros and one hot lanes
    phase = "data patterns";
    write_word(0, '1);
    write_word(255, '0);
    read_word(0);
    read_word(255);
    for (int bit_index = 0; bit_index < 192; bit_index += 47) begin
      write_word(17, 192'(1) << bit_index);
      read_word(17);
    end
    idle(3);

    // read after write of the same word, back to back
    phase = "read after write";
    write_word(40, pattern(40, 3));
    read_word(40);
    write_word(40, pattern(40, 4));
    read_word(40);
    idle(3);
    expect_hold("read after write", pattern(40, 4));

    // a read, then idle cycles and writes, some to the word just read
    phase = "hold";
    write_word(50, pattern(50, 5));
    write_word(51, pattern(51, 5));
    read_word(50);
    idle(4);
    write_word(51, pattern(51, 6));
    write_word(50, pattern(50, 6));
    idle(1);
    drive(1'b0, 1'b1, 50, pattern(50, 7));
    idle(3);
    expect_hold("hold through writes and idle cycles", pattern(50, 5));
    read_word(50);
    idle(2);
    expect_hold("read after hold", pattern(50, 6));

    // consecutive reads: each word for exactly one cycle, then the last holds
    phase = "read after read";
    read_word(0);
    read_word(255);
    read_word(51);
    write_word(0, pattern(0, 8));
    idle(3);
    expect_hold("last of consecutive reads", pattern(51, 6));

    // scan_en opens the gate, so the register takes the macro output on every edge
    phase = "scan enable";
    write_word(60, pattern(60, 9));
    write_word(61, pattern(61, 9));
    read_word(60);
    idle(2);
    held = pattern(60, 9);
    expect_hold("before scan enable", held);
    @(negedge clk);
    scan_en = 1'b1;
    write_word(61, pattern(61, 10));
    idle(3);
    expect_hold("write with the gate open", pattern(61, 9));
    scan_en = 1'b0;
    write_word(60, pattern(60, 10));
    idle(3);
    expect_hold("gate closed again", pattern(61, 9));
    read_word(60);
    idle(2);
    expect_hold("read after scan enable", pattern(60, 10));

    // random operations on a few words, scan_en now and then
    phase = "random";
    for (int step = 0; step < RANDOM_CYCLES; step++) begin
      choice = $urandom_range(0, 9);
      word = (choice < 2) ? 255 * (choice % 2) : $urandom_range(0, 7) * 37;
      if (choice < 4 || !written[8'(word)])
        write_word(word, pattern(word, 100 + step));
      else if (choice < 7)
        read_word(word);
      else
        drive(1'b0, 1'($urandom_range(0, 1)), word, pattern(word, 200 + step));
      if (step % 97 == 50)
        scan_en = 1'b1;
      else if (step % 97 == 53)
        scan_en = 1'b0;
    end
    scan_en = 1'b0;
    idle(4);

    if (data_checks < MINIMUM_DATA_CHECKS)
      fail($sformatf("only %0d read data checks ran, %0d required", data_checks, MINIMUM_DATA_CHECKS));
    $display("sram6 wrapper: %0d cycles, %0d pin checks, %0d read data checks, %0d failures", cycle, pin_checks,
             data_checks, failures);
    if (failures == 0) begin
      $display("SRAM6 WRAPPER PASS");
    end else begin
      $display("SRAM6 WRAPPER FAIL");
      $error("sram6 wrapper test failed");
    end
    $finish;
  end

endmodule
