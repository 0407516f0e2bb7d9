// Result merge. We drain the slices in load order and give permission only to
// the slice that holds the oldest batch. Its beats are tagged with the slice
// number and written into a FIFO at the east end, which feeds a two-entry
// output stage. Permission is given only while the FIFO has room for every
// beat that the permissions already given may still bring.
module svr_top_merge (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [7:0]        slice_res_valid,
  input  logic [7:0][127:0] slice_res_data,
  input  logic [7:0]        slice_res_last,
  output logic [7:0]        slice_res_ready,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [127:0]      res_data,
  output logic              res_last
);

  localparam int DEPTH = 8;

  // group stages, slices 0, 1, 4, 5 (west) and 2, 3, 6, 7 (east)
  logic         west_any;
  logic [127:0] west_or;
  logic         west_or_last;
  logic         east_any;
  logic [127:0] east_or;
  logic         east_or_last;

  always_comb begin
    west_any = 1'b0;
    west_or = '0;
    west_or_last = 1'b0;
    east_any = 1'b0;
    east_or = '0;
    east_or_last = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (s % 4 < 2) begin
        west_any = west_any | slice_res_valid[s];
        west_or = west_or | ({128{slice_res_valid[s]}} & slice_res_data[s]);
        west_or_last = west_or_last | (slice_res_valid[s] & slice_res_last[s]);
      end else begin
        east_any = east_any | slice_res_valid[s];
        east_or = east_or | ({128{slice_res_valid[s]}} & slice_res_data[s]);
        east_or_last = east_or_last | (slice_res_valid[s] & slice_res_last[s]);
      end
    end
  end

  logic         west_valid_q;
  logic [127:0] west_data_q;
  logic         west_last_q;
  logic         east_valid_q;
  logic [127:0] east_data_q;
  logic         east_last_q;
  logic         west_clk;
  logic         east_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
    end else begin
      west_valid_q <= west_any;
      east_valid_q <= east_any;
    end
  end

  svr_clock_gate u_west_gate (
    .clk        (clk),
    .enable     (west_any),
    .test_enable(scan_en),
    .gated_clk  (west_clk)
  );

  svr_clock_gate u_east_gate (
    .clk        (clk),
    .enable     (east_any),
    .test_enable(scan_en),
    .gated_clk  (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data_q <= west_or;
    west_last_q <= west_or_last;
  end

  always_ff @(posedge east_clk) begin
    east_data_q <= east_or;
    east_last_q <= east_or_last;
  end

  // FIFO write with the slice number
  logic [2:0]   drain_q;
  logic         push;
  logic [127:0] push_data;
  logic         push_last;
  logic         batch_end;
  logic [2:0]   drain_next;

  assign push = west_valid_q || east_valid_q;
  assign push_last = west_valid_q ? west_last_q : east_last_q;
  assign batch_end = push && push_last;
  assign drain_next = batch_end ? drain_q + 3'd1 : drain_q;

  always_comb begin
    push_data = west_valid_q ? west_data_q : east_data_q;
    for (int slot = 0; slot < 8; slot++) begin
      push_data[16*slot+10 +: 3] = push_data[16*slot+10 +: 3] | ({3{push_data[16*slot+15]}} & drain_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_q <= 3'd0;
    end else begin
      drain_q <= drain_next;
    end
  end

  logic [DEPTH-1:0][128:0] fifo_q;
  logic [2:0]              write_pointer_q;
  logic [2:0]              read_pointer_q;
  logic [3:0]              count_q;
  logic                    pop;
  logic [DEPTH-1:0]        entry_clk;
  logic [128:0]            fifo_head;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [128:0] beat_q;

    svr_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer_q == 3'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      beat_q <= {push_last, push_data};
    end

    assign fifo_q[entry] = beat_q;
  end

  assign fifo_head = fifo_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  // permission
  // A beat reaches the FIFO count four cycles after its permission cycle, so
  // the current and the three previous permissions are still in flight.
  logic       grant_q;
  logic [2:0] grant_history_q;
  logic [3:0] in_flight;
  logic       grant_next;
  logic [7:0] res_ready_q;

  assign in_flight = 4'(grant_q) + 4'(grant_history_q[0]) + 4'(grant_history_q[1]) + 4'(grant_history_q[2]);
  assign grant_next = (count_q + in_flight) < 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q <= 1'b0;
      grant_history_q <= 3'd0;
      res_ready_q <= 8'd0;
    end else begin
      grant_q <= grant_next;
      grant_history_q <= {grant_history_q[1:0], grant_q};
      for (int s = 0; s < 8; s++) begin
        res_ready_q[s] <= grant_next && drain_next == 3'(s);
      end
    end
  end

  assign slice_res_ready = res_ready_q;

  // two-entry output stage
  logic         first_valid_q;
  logic [127:0] first_data_q;
  logic         first_last_q;
  logic         second_valid_q;
  logic [127:0] second_data_q;
  logic         second_last_q;
  logic         first_free;
  logic         first_clk;
  logic         second_clk;

  assign pop = !second_valid_q && count_q != 4'd0;
  assign first_free = res_ready || !first_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      first_valid_q <= first_free ? (second_valid_q || pop) : 1'b1;
      second_valid_q <= !first_free && (second_valid_q || pop);
    end
  end

  // The last flag sits with the valid flops and takes 0 when nothing pops, so
  // res_last is never unknown while the FIFO's unwritten words pass its head.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_last_q <= 1'b0;
    end else if (first_free) begin
      first_last_q <= second_valid_q ? second_last_q : (pop && fifo_head[128]);
    end
  end

  // res_ready reaches only this enable and the two valid flops.
  svr_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_free),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  svr_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (!second_valid_q),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (second_valid_q) begin
      first_data_q <= second_data_q;
    end else begin
      first_data_q <= fifo_head[127:0];
    end
  end

  always_ff @(posedge second_clk) begin
    second_data_q <= fifo_head[127:0];
    second_last_q <= fifo_head[128];
  end

  assign res_valid = first_valid_q;
  assign res_data = first_data_q;
  assign res_last = first_last_q;

endmodule
