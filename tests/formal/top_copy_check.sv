// The program unit writes slice SLICE's table only as whole copies, while the
// slice is idle by slice_protocol from the first write until the cycle after
// the last (entry_runs), and the load distributor sends beats to the slice only
// as slice_protocol allows. The inputs are free, except that rst_n stays low
// for at least its minimum of 4 cycles and the slice's st_done comes only
// while it runs a batch (slice_busy_check).
module top_copy_check
  import svr_pkg::*;
#(
  parameter int SLICE = 0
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
  input  logic [7:0]       other_done,
  input  logic             done,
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

  logic [7:0] slice_reset_n;
  logic       core_reset_early_n;
  logic       load_reset_n;
  logic       program_reset_n;
  logic       reg_reset_n;

  svr_top_resets u_resets (
    .clk, .reg_clk, .rst_n(rst_n_held), .reg_rst_n, .slice_reset_n, .core_reset_early_n, .load_reset_n,
    .merge_reset_n(), .program_reset_n, .reorder_reset_n(), .reg_reset_n
  );

  logic [7:0]   table_stale;
  logic [7:0]   count_stale;
  logic         tables_ready;
  logic [7:0]   slice_busy;
  logic [7:0]   first_offer;
  logic [7:0]   slice_done;
  logic [7:0]   bus_valid;
  logic [7:0]   bus_sel;
  logic [511:0] west_data, mid_data;
  logic         west_last, mid_last;
  logic [10:0]  west_rows, mid_rows;

  svr_top_load u_load (
    .clk, .reset_n(load_reset_n), .reset_early_n(core_reset_early_n), .reg_reset_n, .scan_en,
    .ld_valid, .ld_ready(), .ld_data, .ld_last, .ld_rows, .table_stale, .tables_ready, .slice_done,
    .slice_busy, .first_offer, .bus_valid, .bus_sel, .west_data, .west_last, .west_rows, .mid_data,
    .mid_last, .mid_rows
  );

  logic [7:0]  pt_we;
  logic [5:0]  pt_addr;
  logic [31:0] pt_wdata;

  svr_top_program u_program (
    .clk, .reset_n(program_reset_n), .commit_request, .commit_ack(), .committed_control,
    .committed_low, .committed_high, .committed_cost,
`ifdef STEPPING_B
    .committed_code,
`endif
    .slice_busy, .first_offer, .table_stale, .count_stale, .tables_ready, .pt_we, .pt_addr,
    .pt_wdata, .sort_valid, .sort_order, .sort_apply(), .commit_take(), .order(), .order_count(),
    .active_cost(), .order_value()
  );

  // the slice under check, its reset flop and its batches
  localparam bit MID = SLICE == 2 || SLICE == 3 || SLICE == 6 || SLICE == 7;

  logic       slice_reset_q;
  logic [1:0] state;
  logic       protocol_broken;

  always_ff @(posedge clk) begin
    slice_reset_q <= !slice_reset_n[SLICE];
  end

  always_comb begin
    slice_done = other_done;
    slice_done[SLICE] = done;
  end

  slice_protocol u_protocol (
    .clk, .reset(slice_reset_q), .beat(bus_valid[SLICE] & bus_sel[SLICE]), .last(MID ? mid_last : west_last),
    .done, .state, .broken(protocol_broken)
  );

  logic runs_broken;

  entry_runs u_runs (
`ifdef BAD
    .clk, .reset(slice_reset_q), .pt_we(pt_we[SLICE]), .pt_addr, .boundary(state == 2'd0), .broken(runs_broken)
`else
    .clk, .reset(slice_reset_q), .pt_we(pt_we[SLICE]), .pt_addr, .boundary(state != 2'd0), .broken(runs_broken)
`endif
  );

  // an st_done out of turn ends the check
  logic broke_q;

  always_ff @(posedge clk) begin
    broke_q <= broke_q | (!slice_reset_q && done && state != 2'd2);
    bad <= !broke_q && !(!slice_reset_q && done && state != 2'd2) && (protocol_broken || runs_broken);
  end

endmodule
