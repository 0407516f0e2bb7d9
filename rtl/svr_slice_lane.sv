// Range compare of one lane, stage C
module svr_slice_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        is_signed,
  input  logic [31:0] low_key,
  input  logic [31:0] high_key,
  input  logic        valid,
  input  logic [31:0] value,
  output logic        pass
);

  // Bounds arrive with their sign bit already flipped for signed predicates,
  // so one unsigned compare serves both.
  logic [31:0] key;
  logic        pass_q;

  assign key = {value[31] ^ is_signed, value[30:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_q <= 1'b0;
    end else begin
      pass_q <= valid & (key >= low_key) & (key <= high_key);
    end
  end

  assign pass = pass_q;

endmodule
