// The sequencer's pass start stays low from the edge after a reset edge until
// QUIET cycles after the reset has fallen, whatever the inputs.
module sequencer_start_check
  import svr_pkg::*;
#(
`ifdef BAD
  parameter int QUIET = 4
`else
  parameter int QUIET = 3
`endif
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  pt_we,
  input  logic [5:0]            pt_addr,
  input  logic [31:0]           pt_wdata,
  input  logic                  batch_start,
  input  logic                  batch_loaded,
  input  logic [COUNT_BITS-1:0] batch_rows,
  input  logic                  pass_end,
  input  logic [COUNT_BITS-1:0] passed,
  input  logic                  drain_finish,
  output logic                  bad
);

  logic [2:0] quiet_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_q <= 3'(QUIET);
    end else if (quiet_q != 3'd0) begin
      quiet_q <= quiet_q - 3'd1;
    end
  end

  logic start;

  svr_slice_sequencer u_sequencer (
    .clk, .reset,
`ifdef STEPPING_B
    .scan_en, .in_list(), .codes(),
`endif
    .pt_we, .pt_addr, .pt_wdata, .batch_start, .batch_loaded, .batch_rows, .pass_end, .passed,
    .drain_finish, .idle(), .current(), .start, .start_words(), .column(), .is_signed(),
    .low_key(), .high_key(), .drain_start(), .drain_rows(), .st_valid(), .st_index(),
    .st_evaluated(), .st_passed()
  );

  // judged at each clock edge, as the flops see it
  always_ff @(posedge clk) begin
    bad <= start & (quiet_q != 3'd0);
  end

endmodule
