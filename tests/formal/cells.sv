// Kit cells that the RTL instantiates, as models for the proofs

// The enable is latched while the clock is low, as in the cell. The proofs
// then sample every clock on a global step (clk2fflogic).
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
