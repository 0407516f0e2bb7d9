// A slice that gets no load beat from the edge after a reset edge until QUIET
// cycles after its reset has fallen sends no pass report and no batch end in
// those cycles.
module slice_quiet_check #(
  parameter int QUIET = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  input  logic         ld_valid,
  input  logic         ld_sel,
  input  logic [511:0] ld_data,
  input  logic         ld_last,
  input  logic [10:0]  ld_rows,
  input  logic         res_ready,
  input  logic         pt_we,
  input  logic [5:0]   pt_addr,
  input  logic [31:0]  pt_wdata,
  output logic         bad
);

  logic [5:0] quiet_q;
  logic       ld_held;
  logic       st_valid;
  logic       st_done;

  always_ff @(posedge clk) begin
    if (u_slice.reset_q) begin
      quiet_q <= 6'(QUIET);
    end else if (quiet_q != 6'd0) begin
      quiet_q <= quiet_q - 6'd1;
    end
  end

`ifdef BAD
  assign ld_held = ld_valid;
`else
  assign ld_held = ld_valid & (quiet_q == 6'd0);
`endif

  svr_slice u_slice (
    .clk, .rst_n, .scan_en, .scan_in, .scan_out(), .ld_valid(ld_held), .ld_sel, .ld_data, .ld_last,
    .ld_rows, .res_valid(), .res_ready, .res_data(), .res_last(), .pt_we, .pt_addr, .pt_wdata,
    .st_valid, .st_index(), .st_evaluated(), .st_passed(), .st_done
  );

  always_ff @(posedge clk) begin
    bad <= quiet_q != 6'd0 && (st_valid || st_done);
  end

endmodule
