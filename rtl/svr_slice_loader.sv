// Load writer
//
// We register the load bus at the slice port and write beat n of a batch at
// address n of all eight banks. For every n below ceil(R / 16) the identity
// word n (rows 16n to 16n + 15, valid below R) is handed to the vector port in
// the same cycle, which registers it at vector macro 0 and writes it one cycle
// behind the banks.
module svr_slice_loader
  import svr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  ld_valid,
  input  logic                  ld_sel,
  input  logic [511:0]          ld_data,
  input  logic                  ld_last,
  input  logic [10:0]           ld_rows,

  input  logic                  idle,
  output logic                  batch_start,
  output logic                  batch_loaded,
  output logic [COUNT_BITS-1:0] batch_rows,

  output logic                  bank_write,
  output logic [7:0]            bank_address,
  output logic [511:0]          bank_data,

  output logic                  identity_write,
  output logic [5:0]            identity_address,
  output logic [SLOTS-1:0]                identity_valid,
  output logic [SLOTS-1:0][ROW_BITS-1:0]  identity_row
);

  localparam int MAX_ROWS = 1 << ROW_BITS;

  // port registers
  logic                  beat_q;
  logic                  last_q;
  logic [10:0]           rows_q;
  logic [511:0]          data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= ld_valid & ld_sel;
    end
  end

  always_ff @(posedge clk) begin
    last_q <= ld_last;
    rows_q <= ld_rows;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_port
    logic lane_clk;

    svr_clock_gate u_gate (
      .clk        (clk),
      .enable     (ld_valid & ld_sel),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    logic [63:0] lane_q;

    always_ff @(posedge lane_clk) begin
      lane_q <= ld_data[64*lane +: 64];
    end

    assign data_q[64*lane +: 64] = lane_q;
  end

  // beat counting
  logic                  loading_q;
  logic [7:0]            beat_count_q;
  logic [COUNT_BITS-1:0] rows_held_q;
  logic                  take;
  logic                  first;
  logic [COUNT_BITS-1:0] rows_clamped;
  logic [COUNT_BITS-1:0] rows_now;
  logic [6:0]            words_now;

  assign take = beat_q & (loading_q | idle);
  assign first = take & ~loading_q;
  assign rows_clamped = (rows_q > COUNT_BITS'(MAX_ROWS)) ? COUNT_BITS'(MAX_ROWS) : rows_q;
  assign rows_now = first ? rows_clamped : rows_held_q;
  assign words_now = rows_now[COUNT_BITS-1:4] + 7'(|rows_now[3:0]);

  // The count returns to 0 with the last beat, so beat 0 of the next batch
  // needs no special case.
  always_ff @(posedge clk) begin
    if (reset) begin
      loading_q <= 1'b0;
      beat_count_q <= '0;
    end else if (take) begin
      loading_q <= ~last_q;
      beat_count_q <= last_q ? 8'd0 : beat_count_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      rows_held_q <= rows_clamped;
    end
  end

  assign batch_start = first;
  assign batch_loaded = take & last_q;
  assign batch_rows = rows_now;

  // bank writes
  assign bank_write = take;
  assign bank_address = beat_count_q;
  assign bank_data = data_q;

  // identity vector
  assign identity_write = take & ({1'b0, beat_count_q} < {2'b00, words_now});
  assign identity_address = beat_count_q[5:0];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_identity
    logic [ROW_BITS-1:0] row;

    assign row = {beat_count_q[5:0], 4'(slot)};
    assign identity_valid[slot] = {1'b0, row} < rows_now;
    assign identity_row[slot] = identity_valid[slot] ? row : '0;
  end

endmodule
