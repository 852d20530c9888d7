module boundary_protocol_checker #(
  parameter int WRITE_LATENCY = 1,
  parameter int MAX_COLUMNS = 1024
) (
  input logic              clk,
  input logic              reset,
  input logic              scan_pin,
  input logic [2:0]        scan_ports,

  input logic              strip_start,
  input logic              top_valid,
  input logic              top_column_zero,
  input logic              top_final,
  input logic [15:0]       top_match,
  input logic [15:0]       top_insert,
  input logic [15:0]       top_delete,

  input logic              bottom_valid,
  input logic              bottom_last,
  input logic              bottom_final,
  input logic              bottom_column_zero,
  input logic [15:0]       bottom_match,
  input logic [15:0]       bottom_insert,
  input logic [15:0]       bottom_delete,

  input logic [1:0]        macro_chip_enable,
  input logic [1:0]        macro_write_enable,
  input logic [1:0][7:0]   macro_address,
  input logic [1:0][255:0] macro_write_data,
  input logic [1:0][191:0] bank_read_data
);

  localparam int WORDS = MAX_COLUMNS / 4;

  typedef struct {
    int           word;
    longint       due;
    logic [191:0] data;
    logic [3:0]   lanes;
    bit           last;
  } expected_write_t;

  longint cycle = 0;
  int     failures = 0;
  bit     reset_seen = 0;

  // counts for the summary
  int reads = 0;
  int writes = 0;
  int read_data_checks = 0;
  int top_checks = 0;
  int strips = 0;
  int reading_strips = 0;
  int writing_strips = 0;
  int idle_x_cycles = 0;

  // feed side
  int     strip_id = 0;
  int     strips_since_reset = 0;
  bit     in_strip = 0;
  bit     strip_first = 1;
  bit     previous_final = 1;
  int     feed_count = 0;
  int     top_beats = 0;
  bit     parity = 0;
  bit     bank_offset_known = 0;
  bit     bank_offset = 0;
  longint last_write_cycle = -100;
  int     words_read = 0;

  // row above the strip, as PE N-1 delivered it in the previous strip
  logic [47:0] above [MAX_COLUMNS];
  int          above_count = 0;
  bit          above_valid = 0;
  bit          above_bank = 0;

  // row leaving PE N-1
  logic [47:0] row [MAX_COLUMNS];
  int          row_count = 0;
  bit          row_active = 0;
  bit          row_written = 0;

  expected_write_t pending [$];

  // the previous cycle, for the registers that load only with a word
  bit           reset_before = 0;
  logic [191:0] write_data_before [2];
  logic [191:0] read_data_before [2];
  bit           read_one_before [2];
  bit           read_two_before [2];

  // what each bank holds, and the strip that wrote it
  logic [191:0] shadow [2][WORDS];
  int           shadow_strip [2][WORDS];

  initial begin
    $display("sram6 protocol start");
    for (int bank = 0; bank < 2; bank++)
      for (int word = 0; word < WORDS; word++)
        shadow_strip[bank][word] = -1;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 30)
      $display("sram6 protocol FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic int words_of(input int columns);
    return (columns + 3) / 4;
  endfunction

  function automatic bit write_bank_of_strip();
    return parity ^ bank_offset;
  endfunction

  // state after a reset
  task automatic clear();
    in_strip = 0;
    strips_since_reset = 0;
    previous_final = 1;
    bank_offset_known = 0;
    above_valid = 0;
    row_active = 0;
    pending.delete();
  endtask

  task automatic check_pins();
    for (int bank = 0; bank < 2; bank++) begin
      if ($isunknown({macro_chip_enable[bank], macro_write_enable[bank], macro_address[bank]}))
        fail($sformatf("bank %0d: macro enable or address is x (ce %b we %b address %h)", bank,
                       macro_chip_enable[bank], macro_write_enable[bank], macro_address[bank]));
      if (macro_write_data[bank][255:192] !== 64'd0)
        fail($sformatf("bank %0d: write data bits 255:192 are %h, not zero", bank, macro_write_data[bank][255:192]));
      if (macro_chip_enable[bank] === 1'b1 && macro_write_enable[bank] === 1'b1
          && $isunknown(macro_write_data[bank]))
        fail($sformatf("bank %0d: written word holds x: %h", bank, macro_write_data[bank]));
      else if ($isunknown(macro_write_data[bank]))
        idle_x_cycles++;
    end
  endtask

  task automatic feed();
    if (strip_start === 1'b1) begin
      strip_id++;
      strips++;
      strips_since_reset++;
      strip_first = strips_since_reset == 1 || previous_final;
      in_strip = 1;
      feed_count = 0;
      top_beats = 0;
      parity = ~parity;
      words_read = 0;
      if (!strip_first) begin
        reading_strips++;
        if (!above_valid)
          fail("a strip started before the previous strip's row was written");
      end
    end else if (in_strip) begin
      feed_count++;
    end
    if (top_column_zero === 1'b1) begin
      previous_final = top_final;
    end
  endtask

  task automatic check_reads();
    bit expected_read;
    int word;

    expected_read = in_strip && !strip_first && above_valid && feed_count % 4 == 0
                    && feed_count / 4 < words_of(above_count);
    word = feed_count / 4;
    for (int bank = 0; bank < 2; bank++) begin
      if (macro_chip_enable[bank] === 1'b1 && macro_write_enable[bank] === 1'b0) begin
        reads++;
        if (!expected_read || bank != above_bank || macro_address[bank] !== 8'(word))
          fail($sformatf("read of bank %0d word %0d at feed count %0d, expected %s", bank, macro_address[bank],
                         feed_count, expected_read ? $sformatf("word %0d of bank %0d", word, above_bank)
                                                   : "no read"));
        else begin
          words_read++;
          if (feed_count == 0 && cycle - last_write_cycle < 2)
            fail($sformatf("first read %0d cycles after the last write", cycle - last_write_cycle));
        end
      end
    end
    if (expected_read && !(macro_chip_enable[above_bank] === 1'b1 && macro_write_enable[above_bank] === 1'b0))
      fail($sformatf("no read of word %0d of bank %0d at feed count %0d", word, above_bank, feed_count));
  endtask

  // the wrapper holds word w from feed count 4w+2 to 4w+5
  task automatic check_read_data();
    int word;
    int slot;

    if (!in_strip || strip_first || !above_valid || feed_count < 2)
      return;
    word = (feed_count - 2) / 4;
    if (word >= words_read)
      return;
    read_data_checks++;
    if (shadow_strip[above_bank][word] != strip_id - 1)
      fail($sformatf("word %0d of bank %0d was not written by the previous strip", word, above_bank));
    else if (bank_read_data[above_bank] !== shadow[above_bank][word])
      fail($sformatf("bank %0d holds %h at feed count %0d, word %0d was written as %h", above_bank,
                     bank_read_data[above_bank], feed_count, word, shadow[above_bank][word]));
    for (int lane = 0; lane < 4; lane++) begin
      slot = 4 * word + lane;
      if (slot < above_count && bank_read_data[above_bank][48 * lane +: 48] !== above[slot])
        fail($sformatf("bank %0d lane %0d of word %0d holds %h, column %0d left PE N-1 as %h", above_bank, lane,
                       word, bank_read_data[above_bank][48 * lane +: 48], slot + 1, above[slot]));
    end
  endtask

  // the row above PE 0, column by column
  task automatic check_top();
    if (!in_strip || strip_first || top_valid !== 1'b1 || top_column_zero === 1'b1)
      return;
    top_checks++;
    if (top_beats >= above_count)
      fail($sformatf("column %0d sent to PE 0 past the row's %0d columns", top_beats + 1, above_count));
    else if ({top_match, top_insert, top_delete} !== above[top_beats])
      fail($sformatf("column %0d sent to PE 0 as %h, it left PE N-1 as %h", top_beats + 1,
                     {top_match, top_insert, top_delete}, above[top_beats]));
    top_beats++;
  endtask

  task automatic collect_row();
    expected_write_t entry;
    int first_slot;

    if (bottom_column_zero === 1'b1) begin
      row_active = 1;
      row_count = 0;
      row_written = 0;
      return;
    end
    if (!row_active || bottom_valid !== 1'b1)
      return;
    if (row_count >= MAX_COLUMNS) begin
      fail("more than 1,024 columns in a row");
      row_active = 0;
      return;
    end
    row[row_count] = {bottom_match, bottom_insert, bottom_delete};
    row_count++;
    if (bottom_final !== 1'b1 && (row_count % 4 == 0 || bottom_last === 1'b1)) begin
      entry.word = (row_count - 1) / 4;
      entry.due = cycle + WRITE_LATENCY;
      entry.last = bottom_last === 1'b1;
      first_slot = 4 * entry.word;
      entry.data = 'x;
      // a short last word repeats its last entry in the lanes above it
      for (int lane = 0; lane < 4; lane++) begin
        entry.lanes[lane] = first_slot + lane < row_count;
        entry.data[48 * lane +: 48] = entry.lanes[lane] ? row[first_slot + lane] : row[row_count - 1];
      end
      pending.push_back(entry);
    end
    if (bottom_last === 1'b1) begin
      row_active = 0;
      if (bottom_final !== 1'b1) begin
        writing_strips++;
        for (int slot = 0; slot < row_count; slot++)
          above[slot] = row[slot];
        above_count = row_count;
        above_valid = 0;
      end
    end
  endtask

  task automatic check_writes();
    expected_write_t entry;
    bit bank;

    while (pending.size() != 0 && pending[0].due < cycle) begin
      fail($sformatf("word %0d was due at the macro in cycle %0d and was not written", pending[0].word,
                     pending[0].due));
      void'(pending.pop_front());
    end
    for (int index = 0; index < 2; index++) begin
      bank = 1'(index);
      if (!(macro_chip_enable[index] === 1'b1 && macro_write_enable[index] === 1'b1))
        continue;
      writes++;
      last_write_cycle = cycle;
      shadow[index][macro_address[index]] = macro_write_data[index][191:0];
      shadow_strip[index][macro_address[index]] = strip_id;
      if (pending.size() == 0 || pending[0].due != cycle) begin
        fail($sformatf("write of bank %0d word %0d that no column asked for", index, macro_address[index]));
        continue;
      end
      entry = pending.pop_front();
      if (!bank_offset_known) begin
        bank_offset_known = 1;
        bank_offset = bank ^ parity;
      end else if (bank != write_bank_of_strip()) begin
        fail($sformatf("write to bank %0d, the strip writes bank %0d", index, write_bank_of_strip()));
      end
      if (!strip_first && bank == above_bank && above_valid)
        fail($sformatf("write to bank %0d, which the strip reads", index));
      if (macro_address[index] !== 8'(entry.word))
        fail($sformatf("word %0d written to address %0d", entry.word, macro_address[index]));
      for (int lane = 0; lane < 4; lane++)
        if (macro_write_data[index][48 * lane +: 48] !== entry.data[48 * lane +: 48])
          fail($sformatf("word %0d lane %0d written as %h, expected %h (%s)", entry.word, lane,
                         macro_write_data[index][48 * lane +: 48], entry.data[48 * lane +: 48],
                         entry.lanes[lane] ? $sformatf("column %0d", 4 * entry.word + lane + 1)
                                           : "repeat of the last column"));
      if (entry.last) begin
        above_valid = 1;
        above_bank = bank;
      end
    end
  endtask

  // the shared write word loads with a write, the read data the cycle after a read of its bank
  task automatic check_loads();
    bit writing;

    writing = 0;
    for (int bank = 0; bank < 2; bank++)
      writing |= macro_chip_enable[bank] === 1'b1 && macro_write_enable[bank] === 1'b1;
    for (int bank = 0; bank < 2; bank++) begin
      if (macro_write_data[bank][191:0] !== write_data_before[bank] && !writing)
        fail($sformatf("bank %0d: write data changed to %h without a write", bank, macro_write_data[bank][191:0]));
      if (bank_read_data[bank] !== read_data_before[bank] && !read_two_before[bank] && scan_pin === 1'b0)
        fail($sformatf("bank %0d: read data changed to %h two cycles after no read", bank, bank_read_data[bank]));
    end
  endtask

  task automatic check_scan_ports();
    if (scan_ports !== {3{scan_pin}})
      fail($sformatf("scan_en of the sequencer, bank 0 and bank 1 is %b, the pin is %b", scan_ports, scan_pin));
  endtask

  // the core reset clears the sequencer, so both banks stay idle while it is applied
  task automatic check_reset_idle();
    if (reset_before && (macro_chip_enable !== 2'b00 || macro_write_enable !== 2'b00))
      fail($sformatf("enables %b and write enables %b during the core reset", macro_chip_enable,
                     macro_write_enable));
  endtask

  always @(posedge clk) begin
    cycle++;
    if (reset_seen)
      check_scan_ports();
    if (reset !== 1'b0) begin
      if (reset === 1'b1)
        reset_seen = 1;
      check_reset_idle();
      clear();
    end else if (reset_seen) begin
      check_pins();
      check_loads();
      feed();
      check_writes();
      check_reads();
      check_read_data();
      check_top();
      collect_row();
    end
    reset_before = reset === 1'b1;
    for (int bank = 0; bank < 2; bank++) begin
      write_data_before[bank] = macro_write_data[bank][191:0];
      read_data_before[bank] = bank_read_data[bank];
      read_two_before[bank] = read_one_before[bank];
      read_one_before[bank] = macro_chip_enable[bank] === 1'b1 && macro_write_enable[bank] === 1'b0;
    end
  end

  final begin
    if (!reset_seen)
      fail("the core reset was never seen, so nothing was checked");
    $display("sram6 protocol: %0d strips, %0d reading, %0d writing, %0d reads, %0d writes, %0d read data checks, %0d columns to PE 0 checked, %0d cycles with x write data while not writing",
             strips, reading_strips, writing_strips, reads, writes, read_data_checks, top_checks, idle_x_cycles);
    if (failures == 0)
      $display("SRAM6 PROTOCOL PASS");
    else
      $display("SRAM6 PROTOCOL FAIL %0d failures", failures);
  end

endmodule
