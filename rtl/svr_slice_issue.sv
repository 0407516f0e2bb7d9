// Vector reader and issue window
//
// We read the current vector one word at a time into a queue of two words and
// append the head word behind the window entries that remain. Each cycle the
// window issues its longest leading run of valid rows in distinct banks (up to
// LANES), shifts by that count, and takes in the head word only when the
// result fits in DEPTH entries. The reader keeps at most two words queued or in
// flight, and the end marker leaves in the cycle after the last row.
module svr_slice_issue
  import svr_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          start,
  input  logic [6:0]                    start_words,
  input  logic                          column_high,

  output logic                          read,
  output logic [5:0]                    read_address,
  input  logic [SLOTS*16-1:0]           read_data,

  output logic [LANES-1:0]              lane_valid,
  output logic [LANES-1:0][ROW_BITS-1:0] lane_row,
  output logic [LANES-1:0][7:0]         lane_bank,
  output logic                          pass_end,
  output logic [7:0]                    bank_enable,
  output logic [7:0][7:0]               bank_address
);

  localparam int DEPTH = 16;
  localparam int REACH = DEPTH + LANES;
  localparam int HIGH_BITS = ROW_BITS - 3;

  function automatic logic [7:0] bank_code(input logic [2:0] bank);
    bank_code = 8'b1 << bank;
  endfunction

  function automatic logic [2:0] bank_number(input logic [7:0] code);
    bank_number = '0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_number = bank_number | ({3{code[bank]}} & 3'(bank));
    end
  endfunction

  // Reader

  logic       active_q;
  logic [6:0] tokens_q;
  logic       real_q;
  logic [5:0] address_q;
  logic       fetch_q;
  logic       fetch_real_q;
  logic       arrive_q;
  logic       arrive_real_q;
  logic [6:0] tokens_now;
  logic       real_now;
  logic [5:0] address_now;
  logic       room;
  logic       token;
  logic       pop;
  logic [2:0] held;

  logic                                word_present_q;
  logic [SLOTS-1:0]                    word_valid_q;
  logic [SLOTS-1:0][HIGH_BITS-1:0]     word_high_q;
  logic [SLOTS-1:0][7:0]               word_bank_q;
  logic                                spare_present_q;
  logic [SLOTS-1:0]                    spare_valid_q;
  logic [SLOTS-1:0][ROW_BITS-1:0]      spare_row_q;

  // An empty pass still sends one token down the read pipeline, with no
  // macro access, so that its marker leaves at the usual place.
  assign tokens_now = start ? ((start_words == 7'd0) ? 7'd1 : start_words) : tokens_q;
  assign real_now = start ? (start_words != 7'd0) : real_q;
  assign address_now = start ? 6'd0 : address_q;

  // Words queued or in flight, less the head word taken in this cycle, must
  // stay below two.
  assign held = 3'(word_present_q) + 3'(spare_present_q) + 3'(fetch_q) + 3'(arrive_q);
  assign room = (held < 3'd2) | ((held == 3'd2) & pop);
  assign token = (tokens_now != 7'd0) & room;

  assign read = token & real_now;
  assign read_address = address_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      tokens_q <= '0;
      real_q <= 1'b0;
      fetch_q <= 1'b0;
      fetch_real_q <= 1'b0;
      arrive_q <= 1'b0;
      arrive_real_q <= 1'b0;
    end else begin
      tokens_q <= tokens_now - 7'(token);
      real_q <= real_now;
      fetch_q <= token;
      fetch_real_q <= token & real_now;
      arrive_q <= fetch_q;
      arrive_real_q <= fetch_real_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address_now + 6'(token);
  end

  // Word queue

  logic [SLOTS-1:0]               incoming_valid;
  logic [SLOTS-1:0][ROW_BITS-1:0] incoming_row;
  logic [SLOTS-1:0]               refill_valid;
  logic [SLOTS-1:0][ROW_BITS-1:0] refill_row;
  logic                           refill;
  logic                           spare_load;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_incoming
    assign incoming_valid[slot] = arrive_real_q & read_data[16*slot + 15];
    assign incoming_row[slot] = read_data[16*slot +: ROW_BITS];
  end

  assign refill = pop | ~word_present_q;
  assign refill_valid = spare_present_q ? spare_valid_q : incoming_valid;
  assign refill_row = spare_present_q ? spare_row_q : incoming_row;
  assign spare_load = arrive_q & (spare_present_q | ~refill);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_present_q <= 1'b0;
      word_valid_q <= '0;
      spare_present_q <= 1'b0;
    end else begin
      if (refill) begin
        word_present_q <= spare_present_q | arrive_q;
        word_valid_q <= refill_valid;
      end
      if (spare_load) begin
        spare_present_q <= 1'b1;
      end else if (refill) begin
        spare_present_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        word_high_q[slot] <= refill_row[slot][ROW_BITS-1:3];
        word_bank_q[slot] <= bank_code(refill_row[slot][2:0]);
      end
    end
    if (spare_load) begin
      spare_valid_q <= incoming_valid;
      spare_row_q <= incoming_row;
    end
  end

  // Window

  logic [DEPTH-1:0]                entry_valid_q;
  logic [DEPTH-1:0][HIGH_BITS-1:0] entry_high_q;
  logic [DEPTH-1:0][7:0]           entry_bank_q;
  logic [DEPTH:0]                  fill_q;

  // head word placed behind the window entries
  logic [REACH:0]                  tail_valid;
  logic [REACH-1:0][HIGH_BITS-1:0] tail_high;
  logic [REACH-1:0][7:0]           tail_bank;

  always_comb begin
    tail_valid = '0;
    tail_high = '0;
    tail_bank = '0;
    for (int fill = 0; fill <= DEPTH; fill++) begin
      tail_valid = tail_valid | ({(REACH + 1){fill_q[fill]}} & ((REACH + 1)'(word_valid_q) << fill));
      tail_high = tail_high | ({(REACH * HIGH_BITS){fill_q[fill]}} & ((REACH * HIGH_BITS)'(word_high_q) << (HIGH_BITS * fill)));
      tail_bank = tail_bank | ({(REACH * 8){fill_q[fill]}} & ((REACH * 8)'(word_bank_q) << (8 * fill)));
    end
  end

  // appended sequence of entries and head word
  logic [REACH:0]                  merged_valid;
  logic [REACH-1:0][HIGH_BITS-1:0] merged_high;
  logic [REACH-1:0][7:0]           merged_bank;
  logic [REACH-1:0]                entry_valid_wide;

  assign entry_valid_wide = REACH'(entry_valid_q);

  for (genvar position = 0; position <= REACH; position++) begin : g_merged
    if (position < DEPTH) begin : g_entry
      assign merged_valid[position] = entry_valid_q[position] | tail_valid[position];
      assign merged_high[position] = entry_valid_q[position] ? entry_high_q[position] : tail_high[position];
      assign merged_bank[position] = entry_valid_q[position] ? entry_bank_q[position] : tail_bank[position];
    end else if (position < REACH) begin : g_tail
      assign merged_valid[position] = tail_valid[position];
      assign merged_high[position] = tail_high[position];
      assign merged_bank[position] = tail_bank[position];
    end else begin : g_last
      assign merged_valid[position] = tail_valid[position];
    end
  end

  // leading conflict-free count
  logic [LANES-1:0][7:0] banks_before;
  logic [LANES-1:0]      clear;
  logic [LANES-1:0]      issue;
  logic [LANES:0]        step;
  logic                  absorb;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      banks_before[lane] = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        banks_before[lane] = banks_before[lane] | merged_bank[earlier];
      end
      clear[lane] = merged_valid[lane] & ~|(merged_bank[lane] & banks_before[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      issue[lane] = 1'b1;
      for (int earlier = 0; earlier <= lane; earlier++) begin
        issue[lane] = issue[lane] & clear[earlier];
      end
    end
  end

  assign step[0] = ~issue[0];
  for (genvar count = 1; count < LANES; count++) begin : g_step
    assign step[count] = issue[count-1] & ~issue[count];
  end
  assign step[LANES] = issue[LANES-1];

  // The head word is taken in only if the window then holds at most DEPTH
  // entries, that is when merged entry DEPTH + count is empty.
  assign absorb = ~|(step & merged_valid[REACH:DEPTH]);
  assign pop = word_present_q & absorb;

  // shift by the count
  logic [DEPTH-1:0]                next_valid;
  logic [DEPTH-1:0]                kept_valid;
  logic [DEPTH-1:0]                grown_valid;
  logic [DEPTH-1:0][HIGH_BITS-1:0] next_high;
  logic [DEPTH-1:0][7:0]           next_bank;
  logic [DEPTH:0]                  next_fill;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      kept_valid[entry] = 1'b0;
      grown_valid[entry] = 1'b0;
      next_high[entry] = '0;
      next_bank[entry] = '0;
      for (int count = 0; count <= LANES; count++) begin
        kept_valid[entry] = kept_valid[entry] | (step[count] & entry_valid_wide[entry + count]);
        grown_valid[entry] = grown_valid[entry] | (step[count] & merged_valid[entry + count]);
        next_high[entry] = next_high[entry] | ({HIGH_BITS{step[count]}} & merged_high[entry + count]);
        next_bank[entry] = next_bank[entry] | ({8{step[count]}} & merged_bank[entry + count]);
      end
    end
  end

  assign next_valid = absorb ? grown_valid : kept_valid;

  assign next_fill[0] = ~next_valid[0];
  for (genvar fill = 1; fill < DEPTH; fill++) begin : g_fill
    assign next_fill[fill] = next_valid[fill-1] & ~next_valid[fill];
  end
  assign next_fill[DEPTH] = next_valid[DEPTH-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= '0;
      fill_q <= (DEPTH + 1)'(1);
    end else begin
      entry_valid_q <= next_valid;
      fill_q <= next_fill;
    end
  end

  always_ff @(posedge clk) begin
    entry_high_q <= next_high;
    entry_bank_q <= next_bank;
  end

  // Pass end

  logic finished;

  assign finished = active_q & ~start & (tokens_q == 7'd0) & ~fetch_q & ~arrive_q
                  & ~word_present_q & ~spare_present_q & ~entry_valid_q[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (finished) begin
      active_q <= 1'b0;
    end
  end

  // Stage A registers

  logic [LANES-1:0]               lane_valid_q;
  logic [LANES-1:0][ROW_BITS-1:0] lane_row_q;
  logic [LANES-1:0][7:0]          lane_bank_q;
  logic                           pass_end_q;
  logic [7:0]                     bank_enable_q;
  logic [7:0][7:0]                bank_address_q;
  logic [7:0]                     bank_enable_next;
  logic [7:0][HIGH_BITS-1:0]      bank_high_next;

  // The first of the LANES entries in a bank is the one issued there, if any
  // is, so the address select does not wait for the count.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_enable_next[bank] = 1'b0;
      bank_high_next[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_enable_next[bank] = bank_enable_next[bank] | (issue[lane] & merged_bank[lane][bank]);
        bank_high_next[bank] = bank_high_next[bank]
                             | ({HIGH_BITS{merged_bank[lane][bank] & ~banks_before[lane][bank]}} & merged_high[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid_q <= '0;
      pass_end_q <= 1'b0;
      bank_enable_q <= '0;
    end else begin
      lane_valid_q <= issue;
      pass_end_q <= finished;
      bank_enable_q <= bank_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row_q[lane] <= {merged_high[lane], bank_number(merged_bank[lane])};
      lane_bank_q[lane] <= merged_bank[lane];
    end
    for (int bank = 0; bank < 8; bank++) begin
      bank_address_q[bank] <= {bank_high_next[bank], column_high};
    end
  end

  assign lane_valid = lane_valid_q;
  assign lane_row = lane_row_q;
  assign lane_bank = lane_bank_q;
  assign pass_end = pass_end_q;
  assign bank_enable = bank_enable_q;
  assign bank_address = bank_address_q;

  logic unused_read_data;
  always_comb begin
    unused_read_data = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      unused_read_data = unused_read_data | (|read_data[16*slot + ROW_BITS +: 5]);
    end
  end

endmodule
