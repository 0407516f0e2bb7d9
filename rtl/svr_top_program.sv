// Active program, order and program distributor. We take a commit at an edge
// where no table copy runs, reset the order to the enabled predicates by rising
// index and mark every slice stale. A copy then writes the active program, in
// the current order, into every idle stale slice at once, one table word per
// cycle over the shared pt_* bus.
module svr_top_program (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              commit_request,
  output logic              commit_ack,
  input  logic [7:0][3:0]   committed_control,
  input  logic [7:0][31:0]  committed_low,
  input  logic [7:0][31:0]  committed_high,
  input  logic [7:0][15:0]  committed_cost,

  input  logic [7:0]        slice_busy,
  input  logic [7:0]        first_offer,
  output logic [7:0]        table_stale,
  output logic [7:0]        count_stale,
  output logic              tables_ready,

  output logic [7:0]        pt_we,
  output logic [5:0]        pt_addr,
  output logic [31:0]       pt_wdata,

  input  logic              sort_valid,
  input  logic [7:0][2:0]   sort_order,
  output logic              sort_apply,
  output logic              commit_take,
  output logic [7:0][2:0]   order,
  output logic [3:0]        order_count,
  output logic [7:0][15:0]  active_cost,
  output logic [31:0]       order_value
);

  logic [7:0][3:0]  active_control_q;
  logic [7:0][31:0] active_low_q;
  logic [7:0][31:0] active_high_q;
  logic [7:0][15:0] active_cost_q;
  logic [7:0][2:0]  order_q;
  logic [3:0]       order_count_q;
  logic             take_after_reset_q;
  logic             ack_q;
  logic [7:0]       table_stale_q;
  logic [7:0]       count_stale_q;
  logic             tables_ready_q;
  logic             copy_active_q;
  logic [7:0]       copy_targets_q;
  logic [2:0]       copy_entry_q;
  logic [1:0]       copy_word_q;

  logic             take;
  logic             apply;
  logic [7:0]       copy_eligible;
  logic             copy_start;
  logic             copy_end;
  logic             copy_done;

  // commit take
  // The edge that ends a copy already counts as one without a copy.
  assign copy_done = !copy_active_q || copy_end;
  assign take = copy_done && (take_after_reset_q || (commit_request && !ack_q));
  assign apply = sort_valid && copy_done && !take;

  logic [7:0][2:0] enabled_order;
  logic [3:0]      enabled_count;

  always_comb begin
    enabled_order = '0;
    enabled_count = 4'd0;
    for (int p = 0; p < 8; p++) begin
      if (committed_control[p][0]) begin
        enabled_order[enabled_count[2:0]] = 3'(p);
        enabled_count = enabled_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      active_control_q <= committed_control;
      active_low_q <= committed_low;
      active_high_q <= committed_high;
      active_cost_q <= committed_cost;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_q <= '0;
      order_count_q <= 4'd0;
      take_after_reset_q <= 1'b1;
      ack_q <= 1'b0;
    end else begin
      if (take) begin
        order_q <= enabled_order;
        order_count_q <= enabled_count;
        take_after_reset_q <= 1'b0;
        ack_q <= commit_request;
      end else begin
        if (apply) begin
          for (int k = 0; k < 8; k++) begin
            order_q[k] <= (4'(k) < order_count_q) ? sort_order[k] : 3'd0;
          end
        end
        if (!commit_request) begin
          ack_q <= 1'b0;
        end
      end
    end
  end

  // stale marks
  assign copy_eligible = table_stale_q & ~slice_busy;
  // Hold the copy for one cycle while ld_ready offers a first beat to a stale
  // slice, because that beat may still be accepted at this edge.
  assign copy_start = !copy_active_q && !take && !apply && (copy_eligible != 8'd0)
                      && ((first_offer & table_stale_q) == 8'd0);
  assign copy_end = copy_active_q && copy_entry_q == 3'd7 && copy_word_q == 2'd2;

  // The marks clear as the last write enters the pt flops. The ld_ready flop
  // and the west load stage then take two more cycles before a first beat can
  // reach a slice, by which time the slice has written its table.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_stale_q <= 8'hFF;
      count_stale_q <= 8'hFF;
      tables_ready_q <= 1'b0;
    end else begin
      if (take || apply) begin
        table_stale_q <= 8'hFF;
      end else if (copy_end) begin
        table_stale_q <= table_stale_q & ~copy_targets_q;
      end
      if (take) begin
        count_stale_q <= 8'hFF;
      end else if (copy_end) begin
        count_stale_q <= count_stale_q & ~copy_targets_q;
      end
      if (table_stale_q == 8'd0) begin
        tables_ready_q <= 1'b1;
      end
    end
  end

  // table copy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_active_q <= 1'b0;
      copy_targets_q <= 8'd0;
      copy_entry_q <= 3'd0;
      copy_word_q <= 2'd0;
    end else if (copy_start) begin
      copy_active_q <= 1'b1;
      copy_targets_q <= copy_eligible;
      copy_entry_q <= 3'd0;
      copy_word_q <= 2'd0;
    end else if (copy_active_q) begin
      if (copy_word_q == 2'd2) begin
        copy_word_q <= 2'd0;
        copy_entry_q <= copy_entry_q + 3'd1;
      end else begin
        copy_word_q <= copy_word_q + 2'd1;
      end
      if (copy_end) begin
        copy_active_q <= 1'b0;
      end
    end
  end

  logic [2:0]  copy_predicate;
  logic        copy_valid;
  logic [31:0] copy_data;

  assign copy_predicate = order_q[copy_entry_q];
  assign copy_valid = {1'b0, copy_entry_q} < order_count_q;

  always_comb begin
    case (copy_word_q)
      2'd0: copy_data = {25'd0, copy_predicate, active_control_q[copy_predicate][3:1], 1'b1};
      2'd1: copy_data = active_low_q[copy_predicate];
      default: copy_data = active_high_q[copy_predicate];
    endcase
    if (!copy_valid) begin
      copy_data = 32'd0;
    end
  end

  logic [7:0]  pt_we_q;
  logic [5:0]  pt_addr_q;
  logic [31:0] pt_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pt_we_q <= 8'd0;
    end else begin
      pt_we_q <= copy_active_q ? copy_targets_q : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    pt_addr_q <= {1'b0, copy_entry_q, copy_word_q};
    pt_wdata_q <= copy_data;
  end

  assign commit_ack = ack_q;
  assign table_stale = table_stale_q;
  assign count_stale = count_stale_q;
  assign tables_ready = tables_ready_q;
  assign pt_we = pt_we_q;
  assign pt_addr = pt_addr_q;
  assign pt_wdata = pt_wdata_q;
  assign sort_apply = apply;
  assign commit_take = take;
  assign order = order_q;
  assign order_count = order_count_q;
  assign active_cost = active_cost_q;

  always_comb begin
    order_value = {4'd0, order_count_q, 24'd0};
    for (int k = 0; k < 8; k++) begin
      order_value[3*k +: 3] = order_q[k];
    end
  end

endmodule
