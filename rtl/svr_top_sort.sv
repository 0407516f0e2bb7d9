// Reorder sort. We first compute cost * evaluated for each predicate of the
// current order, then run a stable bubble sort over that order, comparing keys
// by cross-multiplication on one shared 31 x 15 bit multiplier. Each pass keeps
// the largest key so far in a bubble register while the queue rotates past it,
// so the multiplier operands always come from the same two registers.
module svr_top_sort (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              start,
  input  logic              abandon,
  input  logic              apply,
  input  logic [7:0][14:0]  window_evaluated,
  input  logic [7:0][14:0]  window_passed,
  input  logic [7:0][15:0]  cost,
  input  logic [7:0][2:0]   order,
  input  logic [3:0]        order_count,

  output logic              busy,
  output logic              result_valid,
  output logic [7:0][2:0]   result_order
);

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    PASS_START,
    PASS_STEP,
    PASS_END,
    DONE
  } state_t;

  // class 0: rejected rows, 1: evaluated rows and rejected none,
  // 2: evaluated no rows, 3: not in the order
  typedef struct packed {
    logic [2:0]  index;
    logic [30:0] numerator;
    logic [14:0] denominator;
    logic [1:0]  rank_class;
  } entry_t;

  state_t           state_q;
  logic [7:0][14:0] snapshot_evaluated_q;
  logic [7:0][14:0] snapshot_passed_q;
  logic [3:0]       length_q;
  logic [2:0]       steps_q;
  logic [1:0]       phase_q;
  logic             select_fill_q;
  logic             select_second_q;
  entry_t [7:0]     queue_q;
  entry_t           bubble_q;

  always_ff @(posedge clk) begin
    if (start) begin
      snapshot_evaluated_q <= window_evaluated;
      snapshot_passed_q <= window_passed;
    end
  end

  // fill pipeline: order position, counts, multiply, queue
  logic [3:0]  fetch_q;
  logic [3:0]  filled_q;
  logic        fetch_valid_q;
  logic [2:0]  fetch_index_q;
  logic        fetch_present_q;
  logic        operand_valid_q;
  logic [2:0]  operand_index_q;
  logic        operand_present_q;
  logic [15:0] operand_cost_q;
  logic [14:0] operand_evaluated_q;
  logic [14:0] operand_passed_q;
  logic        product_valid_q;
  logic [2:0]  product_index_q;
  logic [14:0] product_denominator_q;
  logic [1:0]  product_class_q;

  always_ff @(posedge clk) begin
    if (!reset_n || abandon) begin
      fetch_valid_q <= 1'b0;
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= state_q == FILL && !fetch_q[3];
      operand_valid_q <= fetch_valid_q;
      product_valid_q <= operand_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index_q <= order[fetch_q[2:0]];
    fetch_present_q <= fetch_q < order_count;

    operand_index_q <= fetch_index_q;
    operand_present_q <= fetch_present_q;
    operand_cost_q <= cost[fetch_index_q];
    operand_evaluated_q <= snapshot_evaluated_q[fetch_index_q];
    operand_passed_q <= snapshot_passed_q[fetch_index_q];

    product_index_q <= operand_index_q;
    product_denominator_q <= operand_evaluated_q - operand_passed_q;
    if (!operand_present_q) begin
      product_class_q <= 2'd3;
    end else if (operand_evaluated_q == 15'd0) begin
      product_class_q <= 2'd2;
    end else if (operand_evaluated_q > operand_passed_q) begin
      product_class_q <= 2'd0;
    end else begin
      product_class_q <= 2'd1;
    end
  end

  // shared multiplier, two cycles: partial products, then the final add
  logic [30:0] multiplicand;
  logic [14:0] multiplier;
  logic [38:0] partial_low_q;
  logic [37:0] partial_high_q;
  logic [45:0] product;
  logic [45:0] first_product_q;
  logic [47:0] difference;
  logic        product_greater;

  always_comb begin
    if (select_fill_q) begin
      multiplicand = {15'd0, operand_cost_q};
      multiplier = operand_evaluated_q;
    end else if (!select_second_q) begin
      multiplicand = queue_q[0].numerator;
      multiplier = bubble_q.denominator;
    end else begin
      multiplicand = bubble_q.numerator;
      multiplier = queue_q[0].denominator;
    end
  end

  always_ff @(posedge clk) begin
    partial_low_q <= multiplicand * multiplier[7:0];
    partial_high_q <= multiplicand * multiplier[14:8];
  end

  assign product = {7'd0, partial_low_q} + {partial_high_q, 8'd0};

  // Second product against the first, fused with the final add: the sign of
  // low + high - first - 1 is clear exactly when the second is greater.
  assign difference = {9'd0, partial_low_q} + {2'd0, partial_high_q, 8'd0} + ~{2'd0, first_product_q};
  assign product_greater = !difference[47];

  always_ff @(posedge clk) begin
    first_product_q <= product;
  end

  // compare and step
  entry_t incoming;
  logic   both_ranked;
  logic   class_swap;
  logic   step_done;
  logic   swap;
  entry_t emitted;

  assign incoming = queue_q[0];
  assign both_ranked = incoming.rank_class == 2'd0 && bubble_q.rank_class == 2'd0;
  assign class_swap = incoming.rank_class < bubble_q.rank_class;
  assign step_done = state_q == PASS_STEP && (both_ranked ? phase_q == 2'd2 : phase_q == 2'd0);
  // The incoming entry moves ahead only on a strictly smaller key, which keeps
  // ties in snapshot order.
  assign swap = both_ranked ? product_greater : class_swap;
  assign emitted = swap ? incoming : bubble_q;

  state_t state_next;
  logic [1:0] phase_next;

  always_comb begin
    state_next = state_q;
    phase_next = phase_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (filled_q == 4'd8) begin
          state_next = (length_q >= 4'd2) ? PASS_START : DONE;
        end
      end
      PASS_START: begin
        state_next = PASS_STEP;
        phase_next = 2'd0;
      end
      PASS_STEP: begin
        if (step_done) begin
          phase_next = 2'd0;
          if (steps_q == 3'd1) begin
            state_next = PASS_END;
          end
        end else begin
          phase_next = phase_q + 2'd1;
        end
      end
      PASS_END: begin
        state_next = (length_q >= 4'd3) ? PASS_START : DONE;
      end
      DONE: begin
        if (apply) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  // The operand selects get flops of their own, so the multiplier inputs
  // settle early in the cycle.
  always_ff @(posedge clk) begin
    if (!reset_n || abandon) begin
      state_q <= IDLE;
      phase_q <= 2'd0;
      select_fill_q <= 1'b0;
      select_second_q <= 1'b0;
    end else begin
      state_q <= state_next;
      phase_q <= phase_next;
      select_fill_q <= state_next == FILL;
      select_second_q <= phase_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    case (state_q)
      IDLE: begin
        fetch_q <= 4'd0;
        filled_q <= 4'd0;
        length_q <= order_count;
      end
      FILL: begin
        if (!fetch_q[3]) begin
          fetch_q <= fetch_q + 4'd1;
        end
        if (product_valid_q) begin
          filled_q <= filled_q + 4'd1;
          for (int k = 0; k < 7; k++) begin
            queue_q[k] <= queue_q[k+1];
          end
          queue_q[7] <= '{index: product_index_q,
                          numerator: product[30:0],
                          denominator: product_denominator_q,
                          rank_class: product_class_q};
        end
      end
      PASS_START: begin
        bubble_q <= queue_q[0];
        steps_q <= 3'(length_q - 4'd1);
        for (int k = 0; k < 7; k++) begin
          if (4'(k) < length_q - 4'd1) begin
            queue_q[k] <= queue_q[k+1];
          end
        end
      end
      PASS_STEP: begin
        if (step_done) begin
          steps_q <= steps_q - 3'd1;
          if (!swap) begin
            bubble_q <= incoming;
          end
          for (int k = 0; k < 7; k++) begin
            if (4'(k) < length_q - 4'd2) begin
              queue_q[k] <= queue_q[k+1];
            end else if (4'(k) == length_q - 4'd2) begin
              queue_q[k] <= emitted;
            end
          end
        end
      end
      PASS_END: begin
        for (int k = 0; k < 8; k++) begin
          if (4'(k) == length_q - 4'd1) begin
            queue_q[k] <= bubble_q;
          end
        end
        length_q <= length_q - 4'd1;
      end
      default: begin
      end
    endcase
  end

  assign busy = state_q != IDLE;
  assign result_valid = state_q == DONE;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      result_order[k] = queue_q[k].rank_class == 2'd3 ? 3'd0 : queue_q[k].index;
    end
  end

endmodule
