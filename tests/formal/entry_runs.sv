// Table writes as whole copies of entries 0 to 7, three words each in order,
// with no pass boundary from the first write until the cycle after the last.
// A reset of the sequencer drops a copy in progress. Output broken rises in a
// cycle that breaks these rules.
module entry_runs (
  input  logic       clk,
  input  logic       reset,
  input  logic       pt_we,
  input  logic [5:0] pt_addr,
  input  logic       boundary,
  output logic       broken
);

  // index of the next write of a copy, 0 outside a copy
  logic [4:0] next_q;
  logic       tail_q;
  logic [5:0] expected;
  logic       entry_write;
  logic       in_copy;
  logic       on_time;

  assign expected = {1'b0, 3'(next_q / 5'd3), 2'(next_q % 5'd3)};
  assign entry_write = pt_we & ~pt_addr[5];
  assign in_copy = next_q != 5'd0;
  assign on_time = pt_we && pt_addr == expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_q <= 5'd0;
      tail_q <= 1'b0;
    end else begin
      if (in_copy) begin
        next_q <= (next_q == 5'd23) ? 5'd0 : next_q + 5'd1;
      end else if (entry_write && pt_addr == 6'd0) begin
        next_q <= 5'd1;
      end
      tail_q <= in_copy && next_q == 5'd23;
    end
  end

  // The sequencer's key and report registers take a boundary even in reset.
  assign broken = (!reset && ((!in_copy && entry_write && pt_addr != 6'd0) || (in_copy && !on_time)))
                  || ((entry_write || in_copy || tail_q) && boundary);

endmodule
