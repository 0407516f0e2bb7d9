// A slice's batches as the top level sends them: idle, loading, then busy
// until st_done. Output broken rises on a beat while busy or an st_done that
// is not awaited. Reset cycles are not judged.
module slice_protocol (
  input  logic       clk,
  input  logic       reset,
  input  logic       beat,
  input  logic       last,
  input  logic       done,
  output logic [1:0] state,
  output logic       broken
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;

  logic [1:0] state_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
    end else if (beat && last) begin
      state_q <= BUSY;
    end else if (beat) begin
      state_q <= LOAD;
    end else if (done) begin
      state_q <= IDLE;
    end
  end

  assign state = state_q;
  assign broken = !reset && ((beat && state_q == BUSY) || (done && state_q != BUSY) || state_q == 2'd3);

endmodule
