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

  import svr_pkg::*;

  // Reset port register, synchronous reset of the whole slice
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // Load writer

  logic                  idle;
  logic                  batch_start;
  logic                  batch_loaded;
  logic [COUNT_BITS-1:0] batch_rows;
  logic                  load_write;
  logic [7:0]            load_address;
  logic [511:0]          load_data;
  logic                  identity_write;
  logic [5:0]            identity_address;
  logic [SLOTS-1:0]      identity_valid;
  logic [SLOTS-1:0][ROW_BITS-1:0] identity_row;

  svr_slice_loader u_loader (
    .clk             (clk),
    .reset           (reset_q),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid),
    .ld_sel          (ld_sel),
    .ld_data         (ld_data),
    .ld_last         (ld_last),
    .ld_rows         (ld_rows),
    .idle            (idle),
    .batch_start     (batch_start),
    .batch_loaded    (batch_loaded),
    .batch_rows      (batch_rows),
    .bank_write      (load_write),
    .bank_address    (load_address),
    .bank_data       (load_data),
    .identity_write  (identity_write),
    .identity_address(identity_address),
    .identity_valid  (identity_valid),
    .identity_row    (identity_row)
  );

  // Pass sequencer

  logic                  current;
  logic                  pass_start;
  logic [6:0]            pass_words;
  logic [1:0]            column;
  logic                  is_signed;
  logic [31:0]           low_key;
  logic [31:0]           high_key;
  logic                  drain_start;
  logic [COUNT_BITS-1:0] drain_rows;
  logic                  drain_finish;
  logic                  pass_end;
  logic [COUNT_BITS-1:0] passed;

  svr_slice_sequencer u_sequencer (
    .clk         (clk),
    .reset       (reset_q),
    .pt_we       (pt_we),
    .pt_addr     (pt_addr),
    .pt_wdata    (pt_wdata),
    .batch_start (batch_start),
    .batch_loaded(batch_loaded),
    .batch_rows  (batch_rows),
    .pass_end    (pass_end),
    .passed      (passed),
    .drain_finish(drain_finish),
    .idle        (idle),
    .current     (current),
    .start       (pass_start),
    .start_words (pass_words),
    .column      (column),
    .is_signed   (is_signed),
    .low_key     (low_key),
    .high_key    (high_key),
    .drain_start (drain_start),
    .drain_rows  (drain_rows),
    .st_valid    (st_valid),
    .st_index    (st_index),
    .st_evaluated(st_evaluated),
    .st_passed   (st_passed)
  );

  // Vector macros

  logic                pass_read;
  logic [5:0]          pass_read_address;
  logic                pass_busy;
  logic                pass_write;
  logic [5:0]          pass_write_address;
  logic [SLOTS-1:0]    pass_write_valid;
  logic [SLOTS-1:0][ROW_BITS-1:0] pass_write_row;
  logic                drain_read;
  logic [5:0]          drain_address;
  logic [SLOTS*16-1:0] vector_data;

  svr_slice_vector_port u_vector (
    .clk               (clk),
    .reset             (reset_q),
    .current           (current),
    .identity_write    (identity_write),
    .identity_address  (identity_address),
    .identity_valid    (identity_valid),
    .identity_row      (identity_row),
    .pass_read         (pass_read),
    .pass_read_address (pass_read_address),
    .pass_busy         (pass_busy),
    .pass_write        (pass_write),
    .pass_write_address(pass_write_address),
    .pass_write_valid  (pass_write_valid),
    .pass_write_row    (pass_write_row),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .read_data         (vector_data)
  );

  // Issue window, stages V0 to I

  logic [LANES-1:0]               issue_valid;
  logic [LANES-1:0][ROW_BITS-1:0] issue_row;
  logic [LANES-1:0][7:0]          issue_bank;
  logic                           issue_end;
  logic [7:0]                     bank_enable;
  logic [7:0][7:0]                bank_address;

  svr_slice_issue u_issue (
    .clk         (clk),
    .reset       (reset_q),
    .start       (pass_start),
    .start_words (pass_words),
    .column_high (column[1]),
    .read        (pass_read),
    .read_address(pass_read_address),
    .read_data   (vector_data),
    .lane_valid  (issue_valid),
    .lane_row    (issue_row),
    .lane_bank   (issue_bank),
    .pass_end    (issue_end),
    .bank_enable (bank_enable),
    .bank_address(bank_address)
  );

  // Banks and crossbar, stages A to X

  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0][ROW_BITS-1:0] lane_row;
  logic [LANES-1:0][31:0]         lane_value;
  logic                           lane_end;

  svr_slice_crossbar u_crossbar (
    .clk         (clk),
    .reset       (reset_q),
    .scan_en     (scan_en),
    .column_low  (column[0]),
    .load_write  (load_write),
    .load_address(load_address),
    .load_data   (load_data),
    .issue_valid (issue_valid),
    .issue_row   (issue_row),
    .issue_bank  (issue_bank),
    .issue_end   (issue_end),
    .bank_enable (bank_enable),
    .bank_address(bank_address),
    .lane_valid  (lane_valid),
    .lane_row    (lane_row),
    .lane_value  (lane_value),
    .lane_end    (lane_end)
  );

  // Lanes, stage C

  logic [LANES-1:0] lane_pass;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    svr_slice_lane u_lane (
      .clk      (clk),
      .reset    (reset_q),
      .is_signed(is_signed),
      .low_key  (low_key),
      .high_key (high_key),
      .valid    (lane_valid[lane]),
      .value    (lane_value[lane]),
      .pass     (lane_pass[lane])
    );
  end

  // Compactor, stages P and W

  svr_slice_compactor u_compactor (
    .clk          (clk),
    .reset        (reset_q),
    .pass         (lane_pass),
    .lane_row     (lane_row),
    .lane_end     (lane_end),
    .pass_end     (pass_end),
    .passed       (passed),
    .busy         (pass_busy),
    .write        (pass_write),
    .write_address(pass_write_address),
    .write_valid  (pass_write_valid),
    .write_row    (pass_write_row)
  );

  // Result drain

  svr_slice_drain u_drain (
    .clk         (clk),
    .reset       (reset_q),
    .scan_en     (scan_en),
    .start       (drain_start),
    .rows        (drain_rows),
    .finish      (drain_finish),
    .read        (drain_read),
    .read_address(drain_address),
    .read_data   (vector_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .st_done     (st_done)
  );

endmodule
