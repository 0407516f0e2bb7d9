// After a core reset the load bus carries no beat, and every slice is marked
// as reporting stale counts, from the edge after the reset edge until QUIET
// cycles after the reset has fallen. The inputs are free, except that rst_n
// stays low for at least its minimum of 4 cycles.
module top_quiet_check #(
`ifdef BAD
  parameter int QUIET = 40
`else
  parameter int QUIET = 12
`endif
) (
  input  logic             clk,
  input  logic             reg_clk,
  input  logic             rst_n,
  input  logic             reg_rst_n,
  input  logic             scan_en,
  input  logic             ld_valid,
  input  logic [511:0]     ld_data,
  input  logic             ld_last,
  input  logic [10:0]      ld_rows,
  input  logic [7:0]       slice_done,
  input  logic             commit_request,
`ifdef STEPPING_B
  input  logic [7:0][5:0]  committed_control,
  input  logic [7:0][31:0] committed_code,
`else
  input  logic [7:0][3:0]  committed_control,
`endif
  input  logic [7:0][31:0] committed_low,
  input  logic [7:0][31:0] committed_high,
  input  logic [7:0][15:0] committed_cost,
  input  logic             sort_valid,
  input  logic [7:0][2:0]  sort_order,
  output logic             bad
);

  // rst_n held low for 4 cycles at least
  logic [2:0] low_q;
  logic       rst_n_held;

  assign rst_n_held = rst_n && (low_q == 3'd0 || low_q >= 3'd4);

  always_ff @(posedge clk) begin
    if (rst_n_held) begin
      low_q <= 3'd0;
    end else if (low_q != 3'd4) begin
      low_q <= low_q + 3'd1;
    end
  end

  logic core_reset_early_n;
  logic load_reset_n;
  logic program_reset_n;
  logic reg_reset_n;

  svr_top_resets u_resets (
    .clk, .reg_clk, .rst_n(rst_n_held), .reg_rst_n, .slice_reset_n(), .core_reset_early_n, .load_reset_n,
    .merge_reset_n(), .program_reset_n, .reorder_reset_n(), .reg_reset_n
  );

  logic [7:0] table_stale;
  logic [7:0] count_stale;
  logic       tables_ready;
  logic [7:0] slice_busy;
  logic [7:0] first_offer;
  logic [7:0] bus_valid;

  svr_top_load u_load (
    .clk, .reset_n(load_reset_n), .reset_early_n(core_reset_early_n), .reg_reset_n, .scan_en,
    .ld_valid, .ld_ready(), .ld_data, .ld_last, .ld_rows, .table_stale, .tables_ready, .slice_done,
    .slice_busy, .first_offer, .bus_valid, .bus_sel(), .west_data(), .west_last(), .west_rows(),
    .mid_data(), .mid_last(), .mid_rows()
  );

  svr_top_program u_program (
    .clk, .reset_n(program_reset_n), .commit_request, .commit_ack(), .committed_control,
    .committed_low, .committed_high, .committed_cost,
`ifdef STEPPING_B
    .committed_code,
`endif
    .slice_busy, .first_offer, .table_stale, .count_stale, .tables_ready, .pt_we(), .pt_addr(),
    .pt_wdata(), .sort_valid, .sort_order, .sort_apply(), .commit_take(), .order(), .order_count(),
    .active_cost(), .order_value()
  );

  logic [5:0] quiet_q;

  always_ff @(posedge clk) begin
    if (!load_reset_n) begin
      quiet_q <= 6'(QUIET);
    end else if (quiet_q != 6'd0) begin
      quiet_q <= quiet_q - 6'd1;
    end
    bad <= quiet_q != 6'd0 && (bus_valid != 8'd0 || count_stale != 8'hFF);
  end

endmodule
