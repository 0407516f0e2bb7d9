// The load error count adds one for every malformed batch, also from 0xFFFF
// to 0, and reads 0 after an edge that sees reset_n low.
module load_errors_wrap_check (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [10:0] beat_rows,
  output logic        bad
);

  logic [15:0] load_errors;

`ifdef BAD
  svr_top_load_errors_mutant u_errors (.clk, .reset_n, .beat_valid, .beat_last, .beat_rows, .load_errors);
`else
  svr_top_load_errors u_errors (.clk, .reset_n, .beat_valid, .beat_last, .beat_rows, .load_errors);
`endif

  // beats a batch must have, 2 * ceil(R / 8) or 1 when R is 0
  logic [10:0] rows;
  logic [8:0]  expected;

  assign rows = beat_rows > 11'd1024 ? 11'd1024 : beat_rows;
  assign expected = rows == 11'd0 ? 9'd1 : {8'((rows + 11'd7) >> 3), 1'b0};

  // beats of the batch so far, held at 511 once a batch runs that long
  logic       open_q;
  logic [8:0] batch_expected_q;
  logic [8:0] beats_q;
  logic [8:0] due;
  logic [9:0] seen;
  logic       malformed;

  assign due = open_q ? batch_expected_q : expected;
  assign seen = open_q ? {1'b0, beats_q} + 10'd1 : 10'd1;
  assign malformed = beat_valid && beat_last && seen != {1'b0, due};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q <= 1'b0;
    end else if (beat_valid) begin
      open_q <= !beat_last;
      batch_expected_q <= due;
      beats_q <= seen[9] ? 9'h1FF : seen[8:0];
    end
  end

  // the count one edge later
  logic        started_q;
  logic        running_q;
  logic        malformed_q;
  logic [15:0] previous_q;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    running_q <= reset_n;
    malformed_q <= malformed;
    previous_q <= load_errors;
  end

  // the step, and the wrap on its own
  logic stepped_wrong;
  logic wrapped_wrong;

  assign stepped_wrong = running_q ? load_errors != previous_q + 16'(malformed_q) : load_errors != 16'd0;
  assign wrapped_wrong = running_q && malformed_q && previous_q == 16'hFFFF && load_errors != 16'd0;
  assign bad = started_q && (stepped_wrong || wrapped_wrong);

endmodule
