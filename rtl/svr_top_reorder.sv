// Reorder unit. Each slice's pass reports and batch ends are caught in a
// holding register, and a round-robin arbiter adds one of them per cycle into
// the window counts by program index. Once 16 batches have counted, we hand
// the counts to the sort and restart the window.
module svr_top_reorder (
  input  logic              clk,
  input  logic              reset_n,

  input  logic [7:0]        st_valid,
  input  logic [7:0][2:0]   st_index,
  input  logic [7:0][10:0]  st_evaluated,
  input  logic [7:0][10:0]  st_passed,
  input  logic [7:0]        st_done,

  input  logic [7:0]        count_stale,
  input  logic              commit_take,
  input  logic              sort_apply,
  input  logic [7:0][15:0]  cost,
  input  logic [7:0][2:0]   order,
  input  logic [3:0]        order_count,

  output logic              sort_valid,
  output logic [7:0][2:0]   sort_order,
  output logic [31:0]       batches,
  output logic [15:0]       sorts
);

  // holding registers
  logic [7:0]       hold_report_q;
  logic [7:0]       hold_done_q;
  logic [7:0][2:0]  hold_index_q;
  logic [7:0][10:0] hold_evaluated_q;
  logic [7:0][10:0] hold_passed_q;
  logic [7:0]       request;
  logic [7:0]       grant;
  logic [2:0]       granted;
  logic             granted_any;
  logic [2:0]       last_q;

  assign request = hold_report_q | hold_done_q;

  always_comb begin
    grant = 8'd0;
    granted = 3'd0;
    granted_any = 1'b0;
    for (int i = 1; i <= 8; i++) begin
      if (!granted_any && request[3'(last_q + 3'(i))]) begin
        granted = 3'(last_q + 3'(i));
        granted_any = 1'b1;
      end
    end
    if (granted_any) begin
      grant[granted] = 1'b1;
    end
  end

  // One entry per slice is enough: reports of a slice are at least 9 cycles
  // apart, and the arbiter serves every slice within 8.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_report_q <= 8'd0;
      hold_done_q <= 8'd0;
      last_q <= 3'd7;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (st_valid[s]) begin
          hold_report_q[s] <= 1'b1;
        end else if (grant[s]) begin
          hold_report_q[s] <= 1'b0;
        end
        if (st_done[s]) begin
          hold_done_q[s] <= 1'b1;
        end else if (grant[s]) begin
          hold_done_q[s] <= 1'b0;
        end
      end
      if (granted_any) begin
        last_q <= granted;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (st_valid[s]) begin
        hold_index_q[s] <= st_index[s];
        hold_evaluated_q[s] <= st_evaluated[s];
        hold_passed_q[s] <= st_passed[s];
      end
    end
  end

  // add stage
  logic        add_report_q;
  logic        add_counted_q;
  logic        add_done_q;
  logic [2:0]  add_index_q;
  logic [10:0] add_evaluated_q;
  logic [10:0] add_passed_q;
  logic        granted_fresh;

  assign granted_fresh = granted_any && !count_stale[granted];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      add_report_q <= 1'b0;
      add_counted_q <= 1'b0;
      add_done_q <= 1'b0;
    end else begin
      add_report_q <= granted_fresh && hold_report_q[granted] && !commit_take;
      add_counted_q <= granted_fresh && hold_done_q[granted] && !commit_take;
      add_done_q <= granted_any && hold_done_q[granted];
    end
  end

  always_ff @(posedge clk) begin
    add_index_q <= hold_index_q[granted];
    add_evaluated_q <= hold_evaluated_q[granted];
    add_passed_q <= hold_passed_q[granted];
  end

  // window counts
  logic [7:0][14:0] window_evaluated_q;
  logic [7:0][14:0] window_passed_q;
  logic [4:0]       window_batches_q;
  logic             window_full_q;

  always_ff @(posedge clk) begin
    if (!reset_n || commit_take) begin
      window_evaluated_q <= '0;
      window_passed_q <= '0;
      window_batches_q <= 5'd0;
      window_full_q <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        window_evaluated_q[p] <= (window_full_q ? 15'd0 : window_evaluated_q[p])
                                 + ((add_report_q && add_index_q == 3'(p)) ? 15'(add_evaluated_q) : 15'd0);
        window_passed_q[p] <= (window_full_q ? 15'd0 : window_passed_q[p])
                              + ((add_report_q && add_index_q == 3'(p)) ? 15'(add_passed_q) : 15'd0);
      end
      window_batches_q <= (window_full_q ? 5'd0 : window_batches_q) + 5'(add_counted_q);
      window_full_q <= !window_full_q && add_counted_q && window_batches_q == 5'd15;
    end
  end

  // sort
  logic sort_busy;
  logic sort_start;

  // A window that fills while a sort runs, or until its result is applied,
  // starts nothing and its counts are dropped.
  assign sort_start = window_full_q && !sort_busy && !commit_take;

  svr_top_sort u_sort (
    .clk             (clk),
    .reset_n         (reset_n),
    .start           (sort_start),
    .abandon         (commit_take),
    .apply           (sort_apply),
    .window_evaluated(window_evaluated_q),
    .window_passed   (window_passed_q),
    .cost            (cost),
    .order           (order),
    .order_count     (order_count),
    .busy            (sort_busy),
    .result_valid    (sort_valid),
    .result_order    (sort_order)
  );

  // status counters
  logic [31:0] batches_q;
  logic [15:0] sorts_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      batches_q <= 32'd0;
      sorts_q <= 16'd0;
    end else begin
      batches_q <= batches_q + 32'(add_done_q);
      sorts_q <= sorts_q + 16'(sort_apply);
    end
  end

  assign batches = batches_q;
  assign sorts = sorts_q;

endmodule
