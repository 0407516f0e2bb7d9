module svr_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         ld_valid,
  input  logic         ld_sel,
  input  logic [511:0] ld_data,
  input  logic         ld_last,
  input  logic [10:0]  ld_rows,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         res_last,

  input  logic         pt_we,
  input  logic [5:0]   pt_addr,
  input  logic [31:0]  pt_wdata,

  output logic         st_valid,
  output logic [2:0]   st_index,
  output logic [10:0]  st_evaluated,
  output logic [10:0]  st_passed,
  output logic         st_done
);

endmodule
