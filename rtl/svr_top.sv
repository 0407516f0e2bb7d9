module svr_top (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [511:0] ld_data,
  input  logic         ld_last,
  input  logic [10:0]  ld_rows,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         res_last,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  // resets
  logic [7:0] slice_reset_n;
  logic       core_reset_early_n;
  logic       load_reset_n;
  logic       merge_reset_n;
  logic       program_reset_n;
  logic       reorder_reset_n;
  logic       reg_reset_n;

  svr_top_resets u_resets (
    .clk               (clk),
    .reg_clk           (reg_clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .slice_reset_n     (slice_reset_n),
    .core_reset_early_n(core_reset_early_n),
    .load_reset_n      (load_reset_n),
    .merge_reset_n     (merge_reset_n),
    .program_reset_n   (program_reset_n),
    .reorder_reset_n   (reorder_reset_n),
    .reg_reset_n       (reg_reset_n)
  );

  // slice-facing nets
  logic [7:0]         bus_valid;
  logic [7:0]         bus_sel;
  logic [511:0]       west_data;
  logic               west_last;
  logic [10:0]        west_rows;
  logic [511:0]       mid_data;
  logic               mid_last;
  logic [10:0]        mid_rows;

  logic [7:0]         slice_res_valid;
  logic [7:0]         slice_res_ready;
  logic [7:0][127:0]  slice_res_data;
  logic [7:0]         slice_res_last;

  logic [7:0]         pt_we;
  logic [5:0]         pt_addr;
  logic [31:0]        pt_wdata;

  logic [7:0]         st_valid;
  logic [7:0][2:0]    st_index;
  logic [7:0][10:0]   st_evaluated;
  logic [7:0][10:0]   st_passed;
  logic [7:0]         st_done;

  logic [7:0][7:0]    slice_scan_in;
  logic [7:0][7:0]    slice_scan_out;

  // load distributor
  logic [7:0] table_stale;
  logic [7:0] count_stale;
  logic       tables_ready;
  logic [7:0] slice_busy;
  logic [7:0] first_offer;

  svr_top_load u_load (
    .clk          (clk),
    .reset_n      (load_reset_n),
    .reset_early_n(core_reset_early_n),
    .reg_reset_n  (reg_reset_n),
    .scan_en      (scan_en),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_data      (ld_data),
    .ld_last      (ld_last),
    .ld_rows      (ld_rows),
    .table_stale  (table_stale),
    .tables_ready (tables_ready),
    .slice_done   (st_done),
    .slice_busy   (slice_busy),
    .first_offer  (first_offer),
    .bus_valid    (bus_valid),
    .bus_sel      (bus_sel),
    .west_data    (west_data),
    .west_last    (west_last),
    .west_rows    (west_rows),
    .mid_data     (mid_data),
    .mid_last     (mid_last),
    .mid_rows     (mid_rows)
  );

  // result merge
  svr_top_merge u_merge (
    .clk            (clk),
    .reset_n        (merge_reset_n),
    .scan_en        (scan_en),
    .slice_res_valid(slice_res_valid),
    .slice_res_data (slice_res_data),
    .slice_res_last (slice_res_last),
    .slice_res_ready(slice_res_ready),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last)
  );

  // register file
  logic              commit_request;
  logic              commit_ack;
  logic [31:0]       order_value;
  logic [31:0]       batches;
  logic [15:0]       sorts;
  logic [7:0][3:0]   committed_control;
  logic [7:0][31:0]  committed_low;
  logic [7:0][31:0]  committed_high;
  logic [7:0][15:0]  committed_cost;

  svr_top_regs u_regs (
    .reg_clk          (reg_clk),
    .reset_n          (reg_reset_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .commit_ack       (commit_ack),
    .order_value      (order_value),
    .batches          (batches),
    .sorts            (sorts),
    .commit_request   (commit_request),
    .committed_control(committed_control),
    .committed_low    (committed_low),
    .committed_high   (committed_high),
    .committed_cost   (committed_cost)
  );

  // active program and table copy
  logic             sort_valid;
  logic [7:0][2:0]  sort_order;
  logic             sort_apply;
  logic             commit_take;
  logic [7:0][2:0]  order;
  logic [3:0]       order_count;
  logic [7:0][15:0] active_cost;

  svr_top_program u_program (
    .clk              (clk),
    .reset_n          (program_reset_n),
    .commit_request   (commit_request),
    .commit_ack       (commit_ack),
    .committed_control(committed_control),
    .committed_low    (committed_low),
    .committed_high   (committed_high),
    .committed_cost   (committed_cost),
    .slice_busy       (slice_busy),
    .first_offer      (first_offer),
    .table_stale      (table_stale),
    .count_stale      (count_stale),
    .tables_ready     (tables_ready),
    .pt_we            (pt_we),
    .pt_addr          (pt_addr),
    .pt_wdata         (pt_wdata),
    .sort_valid       (sort_valid),
    .sort_order       (sort_order),
    .sort_apply       (sort_apply),
    .commit_take      (commit_take),
    .order            (order),
    .order_count      (order_count),
    .active_cost      (active_cost),
    .order_value      (order_value)
  );

  // reorder unit
  svr_top_reorder u_reorder (
    .clk         (clk),
    .reset_n     (reorder_reset_n),
    .st_valid    (st_valid),
    .st_index    (st_index),
    .st_evaluated(st_evaluated),
    .st_passed   (st_passed),
    .st_done     (st_done),
    .count_stale (count_stale),
    .commit_take (commit_take),
    .sort_apply  (sort_apply),
    .cost        (active_cost),
    .order       (order),
    .order_count (order_count),
    .sort_valid  (sort_valid),
    .sort_order  (sort_order),
    .batches     (batches),
    .sorts       (sorts)
  );

  // slices, 0 to 3 in the north row and 4 to 7 in the south row
  svr_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_reset_n[0]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[0]),
    .scan_out    (slice_scan_out[0]),
    .ld_valid    (bus_valid[0]),
    .ld_sel      (bus_sel[0]),
    .ld_data     (west_data),
    .ld_last     (west_last),
    .ld_rows     (west_rows),
    .res_valid   (slice_res_valid[0]),
    .res_ready   (slice_res_ready[0]),
    .res_data    (slice_res_data[0]),
    .res_last    (slice_res_last[0]),
    .pt_we       (pt_we[0]),
    .pt_addr     (pt_addr),
    .pt_wdata    (pt_wdata),
    .st_valid    (st_valid[0]),
    .st_index    (st_index[0]),
    .st_evaluated(st_evaluated[0]),
    .st_passed   (st_passed[0]),
    .st_done     (st_done[0])
  );

  svr_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_reset_n[1]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[1]),
    .scan_out    (slice_scan_out[1]),
    .ld_valid    (bus_valid[1]),
    .ld_sel      (bus_sel[1]),
    .ld_data     (west_data),
    .ld_last     (west_last),
    .ld_rows     (west_rows),
    .res_valid   (slice_res_valid[1]),
    .res_ready   (slice_res_ready[1]),
    .res_data    (slice_res_data[1]),
    .res_last    (slice_res_last[1]),
    .pt_we       (pt_we[1]),
    .pt_addr     (pt_addr),
    .pt_wdata    (pt_wdata),
    .st_valid    (st_valid[1]),
    .st_index    (st_index[1]),
    .st_evaluated(st_evaluated[1]),
    .st_passed   (st_passed[1]),
    .st_done     (st_done[1])
  );

  svr_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_reset_n[2]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[2]),
    .scan_out    (slice_scan_out[2]),
    .ld_valid    (bus_valid[2]),
    .ld_sel      (bus_sel[2]),
    .ld_data     (mid_data),
    .ld_last     (mid_last),
    .ld_rows     (mid_rows),
    .res_valid   (slice_res_valid[2]),
    .res_ready   (slice_res_ready[2]),
    .res_data    (slice_res_data[2]),
    .res_last    (slice_res_last[2]),
    .pt_we       (pt_we[2]),
    .pt_addr     (pt_addr),
    .pt_wdata    (pt_wdata),
    .st_valid    (st_valid[2]),
    .st_index    (st_index[2]),
    .st_evaluated(st_evaluated[2]),
    .st_passed   (st_passed[2]),
    .st_done     (st_done[2])
  );

  svr_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_reset_n[3]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[3]),
    .scan_out    (slice_scan_out[3]),
    .ld_valid    (bus_valid[3]),
    .ld_sel      (bus_sel[3]),
    .ld_data     (mid_data),
    .ld_last     (mid_last),
    .ld_rows     (mid_rows),
    .res_valid   (slice_res_valid[3]),
    .res_ready   (slice_res_ready[3]),
    .res_data    (slice_res_data[3]),
    .res_last    (slice_res_last[3]),
    .pt_we       (pt_we[3]),
    .pt_addr     (pt_addr),
    .pt_wdata    (pt_wdata),
    .st_valid    (st_valid[3]),
    .st_index    (st_index[3]),
    .st_evaluated(st_evaluated[3]),
    .st_passed   (st_passed[3]),
    .st_done     (st_done[3])
  );

  svr_slice u_slice4 (
    .clk         (clk),
    .rst_n       (slice_reset_n[4]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[4]),
    .scan_out    (slice_scan_out[4]),
    .ld_valid    (bus_valid[4]),
    .ld_sel      (bus_sel[4]),
    .ld_data     (west_data),
    .ld_last     (west_last),
    .ld_rows     (west_rows),
    .res_valid   (slice_res_valid[4]),
    .res_ready   (slice_res_ready[4]),
    .res_data    (slice_res_data[4]),
    .res_last    (slice_res_last[4]),
    .pt_we       (pt_we[4]),
    .pt_addr     (pt_addr),
    .pt_wdata    (pt_wdata),
    .st_valid    (st_valid[4]),
    .st_index    (st_index[4]),
    .st_evaluated(st_evaluated[4]),
    .st_passed   (st_passed[4]),
    .st_done     (st_done[4])
  );

  svr_slice u_slice5 (
    .clk         (clk),
    .rst_n       (slice_reset_n[5]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[5]),
    .scan_out    (slice_scan_out[5]),
    .ld_valid    (bus_valid[5]),
    .ld_sel      (bus_sel[5]),
    .ld_data     (west_data),
    .ld_last     (west_last),
    .ld_rows     (west_rows),
    .res_valid   (slice_res_valid[5]),
    .res_ready   (slice_res_ready[5]),
    .res_data    (slice_res_data[5]),
    .res_last    (slice_res_last[5]),
    .pt_we       (pt_we[5]),
    .pt_addr     (pt_addr),
    .pt_wdata    (pt_wdata),
    .st_valid    (st_valid[5]),
    .st_index    (st_index[5]),
    .st_evaluated(st_evaluated[5]),
    .st_passed   (st_passed[5]),
    .st_done     (st_done[5])
  );

  svr_slice u_slice6 (
    .clk         (clk),
    .rst_n       (slice_reset_n[6]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[6]),
    .scan_out    (slice_scan_out[6]),
    .ld_valid    (bus_valid[6]),
    .ld_sel      (bus_sel[6]),
    .ld_data     (mid_data),
    .ld_last     (mid_last),
    .ld_rows     (mid_rows),
    .res_valid   (slice_res_valid[6]),
    .res_ready   (slice_res_ready[6]),
    .res_data    (slice_res_data[6]),
    .res_last    (slice_res_last[6]),
    .pt_we       (pt_we[6]),
    .pt_addr     (pt_addr),
    .pt_wdata    (pt_wdata),
    .st_valid    (st_valid[6]),
    .st_index    (st_index[6]),
    .st_evaluated(st_evaluated[6]),
    .st_passed   (st_passed[6]),
    .st_done     (st_done[6])
  );

  svr_slice u_slice7 (
    .clk         (clk),
    .rst_n       (slice_reset_n[7]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[7]),
    .scan_out    (slice_scan_out[7]),
    .ld_valid    (bus_valid[7]),
    .ld_sel      (bus_sel[7]),
    .ld_data     (mid_data),
    .ld_last     (mid_last),
    .ld_rows     (mid_rows),
    .res_valid   (slice_res_valid[7]),
    .res_ready   (slice_res_ready[7]),
    .res_data    (slice_res_data[7]),
    .res_last    (slice_res_last[7]),
    .pt_we       (pt_we[7]),
    .pt_addr     (pt_addr),
    .pt_wdata    (pt_wdata),
    .st_valid    (st_valid[7]),
    .st_index    (st_index[7]),
    .st_evaluated(st_evaluated[7]),
    .st_passed   (st_passed[7]),
    .st_done     (st_done[7])
  );

  // scan chains through the slices, 0 to 3 and 4 to 7 in series
  assign slice_scan_in[0] = scan_in[7:0];
  assign slice_scan_in[1] = slice_scan_out[0];
  assign slice_scan_in[2] = slice_scan_out[1];
  assign slice_scan_in[3] = slice_scan_out[2];
  assign slice_scan_in[4] = scan_in[15:8];
  assign slice_scan_in[5] = slice_scan_out[4];
  assign slice_scan_in[6] = slice_scan_out[5];
  assign slice_scan_in[7] = slice_scan_out[6];
  assign scan_out[7:0] = slice_scan_out[3];
  assign scan_out[15:8] = slice_scan_out[7];
  // Chains 16 to 23 are stitched through the top's own flops by the flow.
  assign scan_out[23:16] = 8'd0;

endmodule
