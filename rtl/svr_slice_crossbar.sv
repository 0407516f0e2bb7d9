// Bank array and bank-to-lane crossbar
//
// The eight banks take load writes from the load writer and pass reads from
// the issue window. In stage R each bank's word is cut to the column's half
// and registered, in stage X each lane takes the half from the bank of its
// row. Row index, valid and the end marker travel beside the data.
module svr_slice_crossbar
  import svr_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           column_low,

  input  logic                           load_write,
  input  logic [7:0]                     load_address,
  input  logic [511:0]                   load_data,

  input  logic [LANES-1:0]               issue_valid,
  input  logic [LANES-1:0][ROW_BITS-1:0] issue_row,
  input  logic [LANES-1:0][7:0]          issue_bank,
  input  logic                           issue_end,
  input  logic [7:0]                     bank_enable,
  input  logic [7:0][7:0]                bank_address,

  output logic [LANES-1:0]               lane_valid,
  output logic [LANES-1:0][ROW_BITS-1:0] lane_row,
  output logic [LANES-1:0][31:0]         lane_value,
  output logic                           lane_end
);

  // Banks

  logic [7:0][63:0] bank_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    svr_bank_ram u_ram (
      .clk       (clk),
      .enable    (load_write | bank_enable[bank]),
      .write     (load_write),
      .address   (load_write ? load_address : bank_address[bank]),
      .write_data(load_data[64*bank +: 64]),
      .read_data (bank_data[bank])
    );
  end

  // Stage R

  logic [7:0]                     read_q;
  logic [LANES-1:0]               read_valid_q;
  logic [LANES-1:0][ROW_BITS-1:0] read_row_q;
  logic [LANES-1:0][7:0]          read_bank_q;
  logic                           read_end_q;
  logic [7:0][31:0]               half_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= '0;
      read_valid_q <= '0;
      read_end_q <= 1'b0;
    end else begin
      read_q <= bank_enable;
      read_valid_q <= issue_valid;
      read_end_q <= issue_end;
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= issue_row;
    read_bank_q <= issue_bank;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_half
    logic half_clk;

    svr_clock_gate u_gate (
      .clk        (clk),
      .enable     (read_q[bank]),
      .test_enable(scan_en),
      .gated_clk  (half_clk)
    );

    logic [31:0] bank_half_q;

    always_ff @(posedge half_clk) begin
      bank_half_q <= column_low ? bank_data[bank][63:32] : bank_data[bank][31:0];
    end

    assign half_q[bank] = bank_half_q;
  end

  // Stage X

  logic [LANES-1:0]               cross_valid_q;
  logic [LANES-1:0][ROW_BITS-1:0] cross_row_q;
  logic [LANES-1:0][7:0]          cross_bank_q;
  logic                           cross_end_q;
  logic [LANES-1:0][31:0]         value_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cross_valid_q <= '0;
      cross_end_q <= 1'b0;
    end else begin
      cross_valid_q <= read_valid_q;
      cross_end_q <= read_end_q;
    end
  end

  always_ff @(posedge clk) begin
    cross_row_q <= read_row_q;
    cross_bank_q <= read_bank_q;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] selected;

    always_comb begin
      selected = '0;
      for (int bank = 0; bank < 8; bank++) begin
        selected = selected | ({32{cross_bank_q[lane][bank]}} & half_q[bank]);
      end
    end

    svr_clock_gate u_gate (
      .clk        (clk),
      .enable     (cross_valid_q[lane]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    logic [31:0] lane_value_q;

    always_ff @(posedge lane_clk) begin
      lane_value_q <= selected;
    end

    assign value_q[lane] = lane_value_q;
  end

  // Stage C inputs

  logic [LANES-1:0]               compare_valid_q;
  logic [LANES-1:0][ROW_BITS-1:0] compare_row_q;
  logic                           compare_end_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid_q <= '0;
      compare_end_q <= 1'b0;
    end else begin
      compare_valid_q <= cross_valid_q;
      compare_end_q <= cross_end_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_row_q <= cross_row_q;
  end

  assign lane_valid = compare_valid_q;
  assign lane_row = compare_row_q;
  assign lane_value = value_q;
  assign lane_end = compare_end_q;

endmodule
