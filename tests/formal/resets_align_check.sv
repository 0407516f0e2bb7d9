// Every slice's own reset flop and the resets of the load distributor, the
// program unit and the reorder unit agree in every cycle after the first.
module resets_align_check (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  output logic bad
);

  logic [7:0] slice_reset_n;
  logic       load_reset_n;
  logic       program_reset_n;
  logic       reorder_reset_n;

  svr_top_resets u_resets (
    .clk, .reg_clk(clk), .rst_n, .reg_rst_n, .slice_reset_n, .core_reset_early_n(),
    .load_reset_n, .merge_reset_n(), .program_reset_n, .reorder_reset_n, .reg_reset_n()
  );

  // the reset_q flop at each slice's port
  logic [7:0] slice_reset_q;

  always_ff @(posedge clk) begin
`ifdef BAD
    slice_reset_q <= {8{~rst_n}};
`else
    slice_reset_q <= ~slice_reset_n;
`endif
  end

  logic started_q;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    bad <= started_q && (slice_reset_q != {8{~reorder_reset_n}} || load_reset_n != reorder_reset_n
               || program_reset_n != reorder_reset_n);
  end

endmodule
