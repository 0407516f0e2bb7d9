// Result drain
//
// We read the final vector one word at a time into a queue of two words and
// send each word as two beats of eight slots, one beat in each cycle that
// carries permission. Permission is res_ready of two cycles before, taken
// through the port register, so a beat never leaves without it. A batch
// without survivors sends one empty beat.
module svr_slice_drain
  import svr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic [COUNT_BITS-1:0] rows,
  output logic                  finish,

  output logic                  read,
  output logic [5:0]            read_address,
  input  logic [SLOTS*16-1:0]   read_data,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [127:0]          res_data,
  output logic                  res_last,
  output logic                  st_done
);

  localparam int HALF = SLOTS / 2;

  logic ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= res_ready;
    end
  end

  // Reads

  logic                  active_q;
  logic                  empty_q;
  logic [6:0]            words_q;
  logic [5:0]            address_q;
  logic [7:0]            beats_q;
  logic                  fetch_q;
  logic                  arrive_q;
  logic [2:0]            held;
  logic                  room;
  logic                  pop;
  logic                  send;
  logic                  last;

  logic                           head_present_q;
  logic [SLOTS-1:0]               head_valid_q;
  logic [SLOTS-1:0][ROW_BITS-1:0] head_row_q;
  logic                           next_present_q;
  logic [SLOTS-1:0]               next_valid_q;
  logic [SLOTS-1:0][ROW_BITS-1:0] next_row_q;
  logic                           half_q;

  assign held = 3'(head_present_q) + 3'(next_present_q) + 3'(fetch_q) + 3'(arrive_q);
  assign room = (held < 3'd2) | ((held == 3'd2) & pop);
  assign read = active_q & (words_q != 7'd0) & room;
  assign read_address = address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      words_q <= '0;
      fetch_q <= 1'b0;
      arrive_q <= 1'b0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        words_q <= rows[COUNT_BITS-1:4] + 7'(|rows[3:0]);
      end else begin
        if (send & last) begin
          active_q <= 1'b0;
        end
        words_q <= words_q - 7'(read);
      end
      fetch_q <= read;
      arrive_q <= fetch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      empty_q <= rows == '0;
      address_q <= '0;
      beats_q <= (rows == '0) ? 8'd1 : rows[COUNT_BITS-1:3] + 8'(|rows[2:0]);
    end else begin
      address_q <= address_q + 6'(read);
      beats_q <= beats_q - 8'(send);
    end
  end

  // Word queue

  logic [SLOTS-1:0]               incoming_valid;
  logic [SLOTS-1:0][ROW_BITS-1:0] incoming_row;
  logic                           refill;
  logic                           next_load;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_incoming
    assign incoming_valid[slot] = read_data[16*slot + 15];
    assign incoming_row[slot] = read_data[16*slot +: ROW_BITS];
  end

  assign refill = pop | ~head_present_q;
  assign next_load = arrive_q & (next_present_q | ~refill);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_present_q <= 1'b0;
      next_present_q <= 1'b0;
    end else begin
      if (refill) begin
        head_present_q <= next_present_q | arrive_q;
      end
      if (next_load) begin
        next_present_q <= 1'b1;
      end else if (refill) begin
        next_present_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_valid_q <= next_present_q ? next_valid_q : incoming_valid;
      head_row_q <= next_present_q ? next_row_q : incoming_row;
    end
    if (next_load) begin
      next_valid_q <= incoming_valid;
      next_row_q <= incoming_row;
    end
  end

  // Beats

  logic [HALF-1:0]               beat_valid;
  logic [HALF-1:0][ROW_BITS-1:0] beat_row;

  assign last = beats_q == 8'd1;
  assign send = active_q & ready_q & (head_present_q | empty_q);
  assign pop = send & head_present_q & (half_q | last);

  for (genvar slot = 0; slot < HALF; slot++) begin : g_beat
    logic                valid;
    logic [ROW_BITS-1:0] row;

    assign valid = half_q ? head_valid_q[HALF + slot] : head_valid_q[slot];
    assign row = half_q ? head_row_q[HALF + slot] : head_row_q[slot];
    assign beat_valid[slot] = valid & ~empty_q;
    assign beat_row[slot] = beat_valid[slot] ? row : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_q <= 1'b0;
    end else if (start | pop) begin
      half_q <= 1'b0;
    end else if (send) begin
      half_q <= 1'b1;
    end
  end

  // Output registers

  logic                          res_valid_q;
  logic                          res_last_q;
  logic                          st_done_q;
  logic [HALF-1:0]               slot_valid_q;
  logic [HALF-1:0][ROW_BITS-1:0] slot_row_q;
  logic                          output_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid_q <= 1'b0;
      res_last_q <= 1'b0;
      st_done_q <= 1'b0;
    end else begin
      res_valid_q <= send;
      res_last_q <= send & last;
      st_done_q <= res_valid_q & res_last_q;
    end
  end

  svr_clock_gate u_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    slot_valid_q <= beat_valid;
    slot_row_q <= beat_row;
  end

  // Bits 14 to 10 of a slot are always 0, so they are tied rather than held
  // in flops.
  for (genvar slot = 0; slot < HALF; slot++) begin : g_slot
    assign res_data[16*slot +: 16] = {slot_valid_q[slot], 5'b0, slot_row_q[slot]};
  end

  assign finish = send & last;
  assign res_valid = res_valid_q;
  assign res_last = res_last_q;
  assign st_done = st_done_q;

  logic unused_read_data;
  always_comb begin
    unused_read_data = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      unused_read_data = unused_read_data | (|read_data[16*slot + ROW_BITS +: 5]);
    end
  end

endmodule
