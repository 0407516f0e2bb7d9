// Load distributor. We register each beat at the west edge and again at the
// spine's midpoint, and send each batch to the next slice in strict round-robin
// order. Before a first beat, ld_ready rises only when the target slice is idle
// and holds the current table. Within a batch it stays high.
module svr_top_load (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_early_n,
  input  logic         reg_reset_n,
  input  logic         scan_en,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [511:0] ld_data,
  input  logic         ld_last,
  input  logic [10:0]  ld_rows,

  input  logic [7:0]   table_stale,
  input  logic         tables_ready,
  input  logic [7:0]   slice_done,
  output logic [7:0]   slice_busy,
  output logic [7:0]   first_offer,

  output logic [7:0]   bus_valid,
  output logic [7:0]   bus_sel,
  output logic [511:0] west_data,
  output logic         west_last,
  output logic [10:0]  west_rows,
  output logic [511:0] mid_data,
  output logic         mid_last,
  output logic [10:0]  mid_rows
);

  logic       ready_q;
  logic       in_batch_q;
  logic [2:0] target_q;
  logic [7:0] busy_q;

  logic       accept;
  logic       batch_end;
  logic       in_batch_next;
  logic [2:0] target_after;
  logic [7:0] slice_ok;
  logic       ready_next;

  assign accept = ld_valid && ready_q;
  assign batch_end = accept && ld_last;
  assign in_batch_next = (in_batch_q || accept) && !batch_end;
  assign target_after = target_q + 3'd1;

  // first-beat readiness
  assign slice_ok = ~busy_q & ~table_stale;
  assign ready_next = reg_reset_n && tables_ready
                      && (in_batch_next || (batch_end ? slice_ok[target_after] : slice_ok[target_q]));

  // ld_ready is reset three stages early, so it is already low before the rest
  // of the core enters reset.
  always_ff @(posedge clk) begin
    if (!reset_early_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_batch_q <= 1'b0;
      target_q <= 3'd0;
    end else begin
      in_batch_q <= in_batch_next;
      if (batch_end) begin
        target_q <= target_after;
      end
    end
  end

  // slice occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (accept && !in_batch_q && target_q == 3'(s)) begin
          busy_q[s] <= 1'b1;
        end else if (slice_done[s]) begin
          busy_q[s] <= 1'b0;
        end
      end
    end
  end

  assign ld_ready = ready_q;
  assign slice_busy = busy_q;
  assign first_offer = (ready_q && !in_batch_q) ? (8'd1 << target_q) : 8'd0;

  // west stage
  logic         west_valid_q;
  logic [7:0]   west_sel_q;
  logic [511:0] west_data_q;
  logic         west_last_q;
  logic [10:0]  west_rows_q;
  logic         west_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid_q <= 1'b0;
    end else begin
      west_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    west_sel_q <= 8'd1 << target_q;
  end

  svr_clock_gate u_west_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data_q <= ld_data;
    west_last_q <= ld_last;
    west_rows_q <= ld_rows;
  end

  // midpoint stage for slices 2, 3, 6 and 7
  logic         mid_valid_q;
  logic [3:0]   mid_sel_q;
  logic [511:0] mid_data_q;
  logic         mid_last_q;
  logic [10:0]  mid_rows_q;
  logic         mid_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mid_valid_q <= 1'b0;
    end else begin
      mid_valid_q <= west_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    mid_sel_q <= {west_sel_q[7], west_sel_q[6], west_sel_q[3], west_sel_q[2]};
  end

  svr_clock_gate u_mid_gate (
    .clk        (clk),
    .enable     (west_valid_q),
    .test_enable(scan_en),
    .gated_clk  (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_data_q <= west_data_q;
    mid_last_q <= west_last_q;
    mid_rows_q <= west_rows_q;
  end

  assign bus_valid = {mid_valid_q, mid_valid_q, west_valid_q, west_valid_q,
                      mid_valid_q, mid_valid_q, west_valid_q, west_valid_q};
  assign bus_sel = {mid_sel_q[3], mid_sel_q[2], west_sel_q[5], west_sel_q[4],
                    mid_sel_q[1], mid_sel_q[0], west_sel_q[1], west_sel_q[0]};

  assign west_data = west_data_q;
  assign west_last = west_last_q;
  assign west_rows = west_rows_q;
  assign mid_data = mid_data_q;
  assign mid_last = mid_last_q;
  assign mid_rows = mid_rows_q;

endmodule
