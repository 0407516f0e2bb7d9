// Issue unit against its copy with fetch_q reset to 1
//
// The start input is held low from the edge after a reset edge until QUIET
// cycles after the reset has fallen, which sequencer_start_check shows of the
// sequencer that drives it.
module issue_fetch_miter
  import svr_pkg::*;
#(
  parameter int QUIET = 3
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 start,
  input  logic [6:0]           start_words,
  input  logic                 column_high,
  input  logic [SLOTS*16-1:0]  read_data,
  output logic                 bad
);

  // cycles left in which start stays low
  logic [2:0] quiet_q;
  logic       start_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_q <= 3'(QUIET);
    end else if (quiet_q != 3'd0) begin
      quiet_q <= quiet_q - 3'd1;
    end
  end

`ifdef BAD
  assign start_held = start;
`else
  assign start_held = start & (quiet_q == 3'd0);
`endif

  logic                           gold_read, gate_read;
  logic [5:0]                     gold_read_address, gate_read_address;
  logic [LANES-1:0]               gold_lane_valid, gate_lane_valid;
  logic [LANES-1:0][ROW_BITS-1:0] gold_lane_row, gate_lane_row;
  logic [LANES-1:0][7:0]          gold_lane_bank, gate_lane_bank;
  logic                           gold_pass_end, gate_pass_end;
  logic [7:0]                     gold_bank_enable, gate_bank_enable;
  logic [7:0][7:0]                gold_bank_address, gate_bank_address;

  svr_slice_issue gold (
    .clk, .reset, .start(start_held), .start_words, .column_high, .read_data,
    .read(gold_read), .read_address(gold_read_address), .lane_valid(gold_lane_valid),
    .lane_row(gold_lane_row), .lane_bank(gold_lane_bank), .pass_end(gold_pass_end),
    .bank_enable(gold_bank_enable), .bank_address(gold_bank_address)
  );

  svr_slice_issue_mutant gate (
    .clk, .reset, .start(start_held), .start_words, .column_high, .read_data,
    .read(gate_read), .read_address(gate_read_address), .lane_valid(gate_lane_valid),
    .lane_row(gate_lane_row), .lane_bank(gate_lane_bank), .pass_end(gate_pass_end),
    .bank_enable(gate_bank_enable), .bank_address(gate_bank_address)
  );

  always_ff @(posedge clk) begin
    bad <= gold_read != gate_read || gold_read_address != gate_read_address
            || gold_lane_valid != gate_lane_valid || gold_lane_row != gate_lane_row
            || gold_lane_bank != gate_lane_bank || gold_pass_end != gate_pass_end
            || gold_bank_enable != gate_bank_enable || gold_bank_address != gate_bank_address;
  end

endmodule
