// Compactor, stage P
//
// We append the passing rows of each cycle, in lane order, to a staging word
// of SLOTS rows. Lane l goes to slot (fill + passing lanes below l) mod SLOTS,
// so a cycle that completes the word also starts the next one in place. A full
// word leaves for the vector port at once, and the end marker flushes a partly
// filled word with its empty slots zero.
module svr_slice_compactor
  import svr_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  input  logic [LANES-1:0]               pass,
  input  logic [LANES-1:0][ROW_BITS-1:0] lane_row,
  input  logic                           lane_end,

  output logic                           pass_end,
  output logic [COUNT_BITS-1:0]          passed,

  output logic                           busy,
  output logic                           write,
  output logic [5:0]                     write_address,
  output logic [SLOTS-1:0]               write_valid,
  output logic [SLOTS-1:0][ROW_BITS-1:0] write_row
);

  // row delay from stage C
  logic [LANES-1:0][ROW_BITS-1:0] row_q;
  logic                           end_q;

  always_ff @(posedge clk) begin
    row_q <= lane_row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      end_q <= 1'b0;
    end else begin
      end_q <= lane_end;
    end
  end

  // slot of each passing lane
  logic [3:0]                     fill_q;
  logic [COUNT_BITS-1:0]          passed_q;
  logic [5:0]                     address_q;
  logic [SLOTS-1:0][ROW_BITS-1:0] staged_q;
  logic [LANES-1:0][3:0]          below;
  logic [3:0]                     added;
  logic [4:0]                     total;
  logic                           full;
  logic [LANES-1:0][3:0]          target;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      below[lane] = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        below[lane] = below[lane] + 4'(pass[earlier]);
      end
      target[lane] = fill_q + below[lane];
    end
    added = below[LANES-1] + 4'(pass[LANES-1]);
  end

  assign total = {1'b0, fill_q} + {1'b0, added};
  assign full = total[4];

  // slot contents
  logic [SLOTS-1:0]               hit;
  logic [SLOTS-1:0][ROW_BITS-1:0] arriving;
  logic [SLOTS-1:0]               older;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit[slot] = 1'b0;
      arriving[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pass[lane] && target[lane] == 4'(slot)) begin
          hit[slot] = 1'b1;
          arriving[slot] = arriving[slot] | row_q[lane];
        end
      end
      older[slot] = 4'(slot) < fill_q;
    end
  end

  // Slots below the old fill keep their staged rows, the rest take the rows
  // of this cycle. A flush has only the staged rows.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_word
    logic [ROW_BITS-1:0] row;
    logic                valid;

    assign row = older[slot] ? staged_q[slot] : arriving[slot];
    assign valid = ~end_q | older[slot];
    assign write_valid[slot] = valid;
    assign write_row[slot] = valid ? row : '0;
  end

  assign busy = |pass | end_q;

  assign write = full | (end_q & (fill_q != 4'd0));
  assign write_address = address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= '0;
      passed_q <= '0;
      address_q <= '0;
    end else if (end_q) begin
      fill_q <= '0;
      passed_q <= '0;
      address_q <= '0;
    end else begin
      fill_q <= total[3:0];
      passed_q <= passed_q + COUNT_BITS'(added);
      address_q <= address_q + 6'(full);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (hit[slot]) begin
        staged_q[slot] <= arriving[slot];
      end
    end
  end

  assign pass_end = end_q;
  assign passed = passed_q;

endmodule
