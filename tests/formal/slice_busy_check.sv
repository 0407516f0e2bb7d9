// A slice whose batches follow slice_protocol sees a pass boundary only while
// it loads or runs a batch, and ends a batch only while it runs one.
module slice_busy_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ld_valid,
  input  logic         ld_sel,
  input  logic [511:0] ld_data,
  input  logic         ld_last,
  input  logic [10:0]  ld_rows,
  input  logic         res_ready,
  input  logic         pt_we,
  input  logic [5:0]   pt_addr,
  input  logic [31:0]  pt_wdata,
  output logic         bad
);

  logic st_done;

  svr_slice u_slice (
    .clk, .rst_n, .scan_en, .scan_in(8'd0), .scan_out(), .ld_valid, .ld_sel, .ld_data, .ld_last,
    .ld_rows, .res_valid(), .res_ready, .res_data(), .res_last(), .pt_we, .pt_addr, .pt_wdata,
    .st_valid(), .st_index(), .st_evaluated(), .st_passed(), .st_done
  );

  logic [1:0] state;
  logic       broken;

  slice_protocol u_protocol (
    .clk, .reset(u_slice.reset_q), .beat(ld_valid & ld_sel), .last(ld_last), .done(st_done), .state,
    .broken
  );

  // A beat that breaks the protocol ends the check, and st_done is judged.
  logic broke_q;
  logic boundary;

  assign boundary = u_slice.u_sequencer.batch_loaded | u_slice.u_sequencer.pass_end;

  always_ff @(posedge clk) begin
`ifndef BAD
    broke_q <= broke_q | (!u_slice.reset_q && ld_valid && ld_sel && state == 2'd2);
`endif
    bad <= !broke_q && ((boundary && state == 2'd0) || (!u_slice.reset_q && st_done && state != 2'd2));
  end

endmodule
