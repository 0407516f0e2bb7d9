// Reset synchronizers and the core reset tree
module svr_top_resets (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  output logic [7:0] slice_reset_n,
  output logic       core_reset_early_n,
  output logic       load_reset_n,
  output logic       merge_reset_n,
  output logic       program_reset_n,
  output logic       reorder_reset_n,
  output logic       reg_reset_n
);

  logic core_sync_n;
  logic stage1_q;
  logic [7:0] slice_stage2_q;
  logic core_stage2_q;
  logic [3:0] core_stage3_q;

  svr_reset_sync u_core_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n_out(core_sync_n)
  );

  svr_reset_sync u_reg_sync (
    .clk        (reg_clk),
    .reset_n_in (reg_rst_n),
    .reset_n_out(reg_reset_n)
  );

  // core reset tree
  always_ff @(posedge clk) begin
    stage1_q <= core_sync_n;
    slice_stage2_q <= {8{stage1_q}};
    core_stage2_q <= stage1_q;
    core_stage3_q <= {4{core_stage2_q}};
  end

  // The slices register their rst_n once more, so they leave reset with stage 3.
  // ld_ready takes the synchronizer's output, so it is low before a reset of
  // minimum length has ended and no beat offered at the release is taken by
  // logic that is about to enter reset.
  assign slice_reset_n = slice_stage2_q;
  assign core_reset_early_n = core_sync_n;

  assign load_reset_n = core_stage3_q[0];
  assign merge_reset_n = core_stage3_q[1];
  assign program_reset_n = core_stage3_q[2];
  assign reorder_reset_n = core_stage3_q[3];

endmodule
