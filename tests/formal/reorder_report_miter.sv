// Reorder unit fed by slices with and without the report flag mutant
//
// The copy sees one extra pass report from each mutated slice in the second
// cycle after the reset falls, the mutant's pulse, since every slice leaves
// reset with the reorder unit (resets_align_check). From the edge after a
// reset edge until QUIET cycles after the reset has fallen, the count stale
// marks are held at 1 (top_quiet_check) and the slices send no report of their
// own and no batch end (top_quiet_check and slice_quiet_check). With
// SOME_SLICES any set of slices may carry the mutant, otherwise all eight do,
// and only BATCHES is compared, which is enough to show a difference.
module reorder_report_miter #(
  parameter int QUIET = 12
) (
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
  input  logic [7:0]        mutated,
  input  logic              sort_busy,
  input  logic              sort_result_valid,
  input  logic [7:0][2:0]   sort_result_order,
  output logic              bad
);

  // reset one and two cycles ago, and cycles left with the marks held
  logic       reset_1_q;
  logic       reset_2_q;
  logic [5:0] quiet_q;

  always_ff @(posedge clk) begin
    reset_1_q <= !reset_n;
    reset_2_q <= reset_1_q;
    if (!reset_n) begin
      quiet_q <= 6'(QUIET);
    end else if (quiet_q != 6'd0) begin
      quiet_q <= quiet_q - 6'd1;
    end
  end

  logic [7:0] extra;
  logic [7:0] stale_held;
  logic [7:0] valid_held;
  logic [7:0] done_held;

`ifdef SOME_SLICES
  assign extra = (reset_2_q && !reset_1_q) ? mutated : 8'd0;
`else
  assign extra = (reset_2_q && !reset_1_q) ? 8'hFF : 8'd0;
`endif

`ifdef BAD
  assign stale_held = count_stale;
`else
  assign stale_held = count_stale | ((quiet_q != 6'd0) ? 8'hFF : 8'd0);
`endif
  assign valid_held = (quiet_q != 6'd0) ? 8'd0 : st_valid;
  assign done_held = (quiet_q != 6'd0) ? 8'd0 : st_done;

  typedef struct packed {
    logic            sort_valid;
    logic [7:0][2:0] sort_order;
    logic [31:0]     batches;
    logic [15:0]     sorts;
  } ports_t;

  ports_t gold_ports, gate_ports;

  svr_top_reorder gold (
    .clk, .reset_n, .st_valid(valid_held), .st_index, .st_evaluated, .st_passed, .st_done(done_held),
    .count_stale(stale_held), .commit_take, .sort_apply, .cost, .order, .order_count,
    .sort_valid(gold_ports.sort_valid), .sort_order(gold_ports.sort_order),
    .batches(gold_ports.batches), .sorts(gold_ports.sorts)
  );

  svr_top_reorder gate (
    .clk, .reset_n, .st_valid(valid_held | extra), .st_index, .st_evaluated, .st_passed,
    .st_done(done_held),
    .count_stale(stale_held), .commit_take, .sort_apply, .cost, .order, .order_count,
    .sort_valid(gate_ports.sort_valid), .sort_order(gate_ports.sort_order),
    .batches(gate_ports.batches), .sorts(gate_ports.sorts)
  );

  // The sort is cut out (sort_cut.sv). Its outputs are a function of its
  // state, so equal inputs in every cycle keep the two sorts equal.
  logic sort_inputs_differ;

  assign sort_inputs_differ = gold.u_sort.start != gate.u_sort.start
                           || gold.u_sort.window_evaluated != gate.u_sort.window_evaluated
                           || gold.u_sort.window_passed != gate.u_sort.window_passed;

  // Invariants that make the claim inductive: the holding registers differ
  // only by the extra reports while the marks are held, and data that the two
  // copies hold differently is never added.
  logic state_differs;

  always_comb begin
    state_differs = gold.hold_done_q != gate.hold_done_q || gold.add_report_q != gate.add_report_q
                 || gold.add_counted_q != gate.add_counted_q || gold.add_done_q != gate.add_done_q
                 || gold.window_evaluated_q != gate.window_evaluated_q
                 || gold.window_passed_q != gate.window_passed_q
                 || gold.window_batches_q != gate.window_batches_q
                 || gold.window_full_q != gate.window_full_q;
`ifndef SOME_SLICES
    // The extra reports are held from cycle 2 after the reset falls (quiet_q
    // 10) and granted one a cycle from slice 0 on.
    if (quiet_q >= 6'd3 && quiet_q <= 6'd10) begin
      state_differs |= gold.hold_report_q != 8'd0 || gold.last_q != 3'd7
                    || gate.hold_report_q != (8'hFF << (6'd10 - quiet_q))
                    || gate.last_q != 3'(6'd9 - quiet_q);
    end else begin
      state_differs |= gold.hold_report_q != gate.hold_report_q || gold.last_q != gate.last_q;
    end
`endif
    for (int s = 0; s < 8; s++) begin
      if (gold.hold_report_q[s]) begin
        state_differs |= gold.hold_index_q[s] != gate.hold_index_q[s]
                      || gold.hold_evaluated_q[s] != gate.hold_evaluated_q[s]
                      || gold.hold_passed_q[s] != gate.hold_passed_q[s];
      end
    end
    if (gold.add_report_q) begin
      state_differs |= gold.add_index_q != gate.add_index_q || gold.add_evaluated_q != gate.add_evaluated_q
                    || gold.add_passed_q != gate.add_passed_q;
    end
  end

  always_ff @(posedge clk) begin
`ifdef SOME_SLICES
    bad <= gold_ports.batches != gate_ports.batches;
`else
    bad <= gold_ports != gate_ports || sort_inputs_differ || state_differs;
`endif
  end

endmodule
