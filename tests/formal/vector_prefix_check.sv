// Every word that the slice writes into either vector macro has its valid
// bits as a run from slot 0, so a valid slot has every lower slot valid too.
module vector_prefix_check (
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

  svr_slice u_slice (
    .clk, .rst_n, .scan_en, .scan_in, .scan_out(), .ld_valid, .ld_sel, .ld_data, .ld_last, .ld_rows,
    .res_valid(), .res_ready, .res_data(), .res_last(), .pt_we, .pt_addr, .pt_wdata, .st_valid(),
    .st_index(), .st_evaluated(), .st_passed(), .st_done()
  );

  // macro pins
  logic [1:0]        writes;
  logic [1:0][255:0] words;

  assign writes[0] = u_slice.u_vector.g_macro[0].u_ram.enable & u_slice.u_vector.g_macro[0].u_ram.write;
  assign writes[1] = u_slice.u_vector.g_macro[1].u_ram.enable & u_slice.u_vector.g_macro[1].u_ram.write;
  assign words[0] = u_slice.u_vector.g_macro[0].u_ram.write_data;
  assign words[1] = u_slice.u_vector.g_macro[1].u_ram.write_data;

  // a hole is a valid slot above an invalid one
  logic [1:0] holes;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      holes[macro] = 1'b0;
      for (int slot = 1; slot < 16; slot++) begin
        holes[macro] |= words[macro][16*slot + 15] & ~words[macro][16*slot - 1];
      end
    end
  end

  // Every flop of the slice starts at any value, as at power-up, and the
  // words are judged from the edge after the first edge that sees reset_q.
  logic armed_q = 1'b0;

  always_ff @(posedge clk) begin
    armed_q <= armed_q | u_slice.reset_q;
  end

  assign bad = armed_q & |(writes & holes);

endmodule
