module axil_regfile_saturation_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.25;
  localparam int RESET_SLOTS = 8;
  localparam int TIMEOUT_SLOTS = 64;
  localparam int DRAIN_SLOTS = 3;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int SATURATED_STEPS = 6;

  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
  localparam logic [1:0] OKAY = 2'b00;

  localparam int COUNTERS = 4;
  localparam int PAIR = 0;
  localparam int ERROR = 1;
  localparam int RESET = 2;
  localparam int UNDERFLOW = 3;

  // one score word and one underflow word a clk cycle, two errors a clk cycle, one core reset
  // in two axil_clk cycles
  localparam int LARGEST_STEP [COUNTERS] = '{2, 4, 1, 2};

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        divided_edge = 1'b0;
  logic        axil_reset = 1'b1;
  logic        core_reset = 1'b0;
  logic        score_event = 1'b0;
  logic        underflow_event = 1'b0;
  logic        loader_error_event = 1'b0;
  logic        core_error_event = 1'b0;
  logic        busy = 1'b0;
  logic        table_valid = 1'b0;
  logic        enable;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  axil_regfile #(.PE_COUNT(16)) dut (.*);

  // clocks
  // axil_clk rises with every second clk edge, as the divider's clock gate passes it, and
  // divided_edge is high in the clk cycle that ends at that edge. Both change at the falling
  // edge, away from the rising edges that sample them.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      if (divided_edge)
        axil_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      axil_clk = 1'b0;
      divided_edge = ~divided_edge;
    end
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("regfile FAIL %s", message);
  endtask

  function automatic string counter_name(input int counter);
    case (counter)
      PAIR: return "PAIR_COUNT";
      ERROR: return "ERROR_COUNT";
      RESET: return "RESET_COUNT";
      default: return "UNDERFLOW_COUNT";
    endcase
  endfunction

  function automatic logic [11:0] counter_address(input int counter);
    return 12'h010 + 12'(4 * counter);
  endfunction

  // expected counts
  logic [31:0] expected [COUNTERS] = '{default: '0};

  function automatic void add_events(input int counter, input int count);
    logic [32:0] sum;
    sum = {1'b0, expected[counter]} + 33'(count);
    expected[counter] = sum[32] ? ALL_ONES : sum[31:0];
  endfunction

  // the largest step arriving while a counter is at all ones, seen on the register itself
  bit largest_step_saturated [COUNTERS] = '{default: 1'b0};

  always @(posedge axil_clk) begin
    if (dut.pair_count_q == ALL_ONES && dut.score_increment_q == 2'(LARGEST_STEP[PAIR]))
      largest_step_saturated[PAIR] = 1'b1;
    if (dut.error_count_q == ALL_ONES && dut.error_increment_q == 3'(LARGEST_STEP[ERROR]))
      largest_step_saturated[ERROR] = 1'b1;
    if (dut.reset_count_q == ALL_ONES && dut.reset_increment == 1'b1)
      largest_step_saturated[RESET] = 1'b1;
    if (dut.underflow_count_q == ALL_ONES && dut.underflow_increment_q == 2'(LARGEST_STEP[UNDERFLOW]))
      largest_step_saturated[UNDERFLOW] = 1'b1;
  end

  // AXI4-Lite inputs change in a slot, the clk falling edge right after an axil_clk edge
  task automatic axil_slot();
    @(posedge axil_clk);
    @(negedge clk);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int slots;

    axil_slot();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    slots = 0;
    do begin
      @(posedge axil_clk);
      if (++slots > TIMEOUT_SLOTS) begin
        fail($sformatf("read of %03h not accepted", address));
        break;
      end
    end while (s_axil_arready !== 1'b1);
    @(negedge clk);
    s_axil_arvalid = 1'b0;

    slots = 0;
    do begin
      @(posedge axil_clk);
      if (++slots > TIMEOUT_SLOTS) begin
        fail($sformatf("no read data for %03h", address));
        break;
      end
    end while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    int slots;
    bit address_taken;
    bit data_taken;

    axil_slot();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    slots = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge axil_clk);
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_taken = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_taken = 1'b1;
      @(negedge clk);
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
      if (++slots > TIMEOUT_SLOTS) begin
        fail($sformatf("write of %03h not accepted", address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    slots = 0;
    do begin
      @(posedge axil_clk);
      if (++slots > TIMEOUT_SLOTS) begin
        fail($sformatf("no write response for %03h", address));
        break;
      end
    end while (s_axil_bvalid !== 1'b1);
    response = s_axil_bresp;
    @(negedge clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic check_counter(input int counter, input string label);
    logic [31:0] data;
    logic [1:0] response;

    axil_read(counter_address(counter), data, response);
    $display("%9.2f ns %s %s: %h", $realtime, counter_name(counter), label, data);
    if (data !== expected[counter] || response !== OKAY)
      fail($sformatf("%s %s: read %h with response %b, expected %h", counter_name(counter), label, data,
                     response, expected[counter]));
  endtask

  task automatic check_counters(input string label);
    for (int counter = 0; counter < COUNTERS; counter++)
      check_counter(counter, label);
  endtask

  // preload
  // The register is forced between two axil_clk edges and released before the next one, which
  // leaves the value in it. Increments still in the pipeline would land on top, so they drain first.
  logic [31:0] preload_value;

  task automatic preload(input int counter, input logic [31:0] value);
    repeat (DRAIN_SLOTS) axil_slot();
    preload_value = value;
    case (counter)
      PAIR: force dut.pair_count_q = preload_value;
      ERROR: force dut.error_count_q = preload_value;
      RESET: force dut.reset_count_q = preload_value;
      default: force dut.underflow_count_q = preload_value;
    endcase
    @(negedge clk);
    case (counter)
      PAIR: release dut.pair_count_q;
      ERROR: release dut.error_count_q;
      RESET: release dut.reset_count_q;
      default: release dut.underflow_count_q;
    endcase
    expected[counter] = value;
  endtask

  // core events
  // A step starts in a slot, so its two clk cycles end at one axil_clk edge and reach the counter
  // as one increment. Every underflow word is a score word as well.
  task automatic event_cycle(input int score, input int underflow, input int errors);
    score_event = score > 0;
    underflow_event = underflow > 0;
    loader_error_event = errors > 0;
    core_error_event = errors > 1;
    add_events(PAIR, score);
    add_events(UNDERFLOW, underflow);
    add_events(ERROR, errors);
    @(negedge clk);
  endtask

  task automatic core_reset_pulse();
    core_reset = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    core_reset = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    add_events(RESET, 1);
  endtask

  task automatic step(input int counter, input int size);
    int per_cycle;
    int first;

    axil_slot();
    if (counter == RESET) begin
      repeat (size) core_reset_pulse();
      return;
    end
    per_cycle = counter == ERROR ? 2 : 1;
    first = size < per_cycle ? size : per_cycle;
    case (counter)
      PAIR: begin
        event_cycle(first, 0, 0);
        event_cycle(size - first, 0, 0);
      end
      ERROR: begin
        event_cycle(0, 0, first);
        event_cycle(0, 0, size - first);
      end
      default: begin
        event_cycle(first, first, 0);
        event_cycle(size - first, size - first, 0);
      end
    endcase
    event_cycle(0, 0, 0);
  endtask

  // saturation and clear of one counter
  task automatic saturate(input int counter);
    int largest;
    logic [1:0] response;

    largest = LARGEST_STEP[counter];

    preload(counter, ALL_ONES - 3);
    check_counter(counter, "preloaded");
    step(counter, 1);
    check_counter(counter, "counting up");
    if (largest > 1)
      step(counter, 2);
    else
      repeat (2) step(counter, 1);
    check_counter(counter, "reached all ones");

    step(counter, 1);
    check_counter(counter, "held at all ones");
    repeat (SATURATED_STEPS) step(counter, largest);
    check_counter(counter, "held at all ones after the largest steps");

    preload(counter, ALL_ONES - 1);
    check_counter(counter, "preloaded");
    step(counter, largest);
    check_counter(counter, "saturated by the largest step");

    axil_write(counter_address(counter), 32'h0000_0000, 4'b0001 << counter, response);
    if (response !== OKAY)
      fail($sformatf("%s clear: write response %b", counter_name(counter), response));
    expected[counter] = '0;
    check_counter(counter, "cleared");
    for (int other = 0; other < COUNTERS; other++)
      if (other != counter)
        check_counter(other, $sformatf("after clearing %s", counter_name(counter)));

    step(counter, 1);
    step(counter, largest);
    check_counter(counter, "counting after the clear");
  endtask

  initial begin
    #(200us);
    fail("timeout");
    $error("regfile saturation timed out");
    $display("REGFILE SATURATION FAIL");
    $finish;
  end

  initial begin
    repeat (RESET_SLOTS) axil_slot();
    axil_reset = 1'b0;
    check_counters("after reset");

    for (int counter = 0; counter < COUNTERS; counter++)
      saturate(counter);

    check_counters("at the end");
    for (int counter = 0; counter < COUNTERS; counter++)
      if (!largest_step_saturated[counter])
        fail($sformatf("%s never took a step of %0d at all ones", counter_name(counter), LARGEST_STEP[counter]));

    if (failures == 0) begin
      $display("REGFILE SATURATION PASS");
    end else begin
      $error("%0d failures", failures);
      $display("REGFILE SATURATION FAIL");
    end
    $finish;
  end

endmodule
