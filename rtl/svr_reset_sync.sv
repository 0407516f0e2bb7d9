// Two-flop reset synchronizer, assertion and release both on clk
module svr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= reset_n_in;
    stage2_q <= stage1_q;
  end

  assign reset_n_out = stage2_q;

endmodule
