// Issue window progress: whatever words the vector macro returns, the window
// and its queue hold no hole, and a pass with work left moves in every cycle
// by a measure that bounds the cycles it has left.
module issue_progress_check
  import svr_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                start,
  input  logic [6:0]          start_words,
  input  logic                column_high,
  input  logic [SLOTS*16-1:0] read_data,
  output logic                bad
);

  svr_slice_issue u_issue (
    .clk, .reset, .start, .start_words, .column_high, .read(), .read_address(), .read_data,
    .lane_valid(), .lane_row(), .lane_bank(), .pass_end(), .bank_enable(), .bank_address()
  );

  // window and queue shapes
  logic [15:0] entries;
  logic [16:0] fill;
  logic [15:0] word;
  logic [15:0] spare;
  logic        word_present;
  logic        spare_present;

  assign entries = u_issue.entry_valid_q;
  assign fill = u_issue.fill_q;
  assign word = u_issue.word_valid_q;
  assign spare = u_issue.spare_valid_q;
  assign word_present = u_issue.word_present_q;
  assign spare_present = u_issue.spare_present_q;

  logic window_holed;
  logic fill_wrong;
  logic queue_holed;
  logic pipe_wrong;

  assign window_holed = (entries & (entries + 16'd1)) != 16'd0;
  assign fill_wrong = fill != {1'b0, entries} + 17'd1;
  assign queue_holed = (word_present ? (word & (word + 16'd1)) != 16'd0 : word != 16'd0)
                     | (spare_present & (~word_present | (spare & (spare + 16'd1)) != 16'd0));
  assign pipe_wrong = (u_issue.held > 3'd2) | (u_issue.fetch_real_q & ~u_issue.fetch_q)
                    | (u_issue.arrive_real_q & ~u_issue.arrive_q);

  // An arriving word is taken up to its first empty slot: v & ~(v + 1) keeps
  // the run of ones from bit 0.
  logic [15:0] arrived;
  logic        taken_wrong;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      arrived[slot] = read_data[16*slot + 15];
    end
  end

  assign taken_wrong = u_issue.incoming_valid != ({16{u_issue.arrive_real_q}} & arrived & ~(arrived + 16'd1));

  // work left and the pass end
  logic pending;
  logic end_wrong;

  assign pending = (u_issue.tokens_q != 7'd0) | u_issue.fetch_q | u_issue.arrive_q | word_present | spare_present
                 | (entries != 16'd0);
  assign end_wrong = u_issue.finished != (u_issue.active_q & ~start & ~pending);

  // The measure counts 16 for each word not yet in the window, 1 for each
  // entry, and the bubbles still possible: the cycles the next word needs to
  // reach the head (up to 3) less one for every 8 entries, or part of 8, left
  // to issue. A popped word adds at most 16 entries for the 16 it gives up
  // and issues at least one, and in a bubble the next word moves on, so the
  // measure falls in every cycle of a pass.
  logic [4:0]  count;
  logic [7:0]  words;
  logic [1:0]  delay;
  logic [2:0]  groups;
  logic [1:0]  bubbles;
  logic [11:0] measure;

  always_comb begin
    count = '0;
    for (int entry = 0; entry < 16; entry++) begin
      count = count + 5'(entries[entry]);
    end
  end

  assign words = 8'(u_issue.tokens_q) + 8'(u_issue.fetch_q) + 8'(u_issue.arrive_q) + 8'(spare_present)
               + 8'(word_present);
  assign delay = word_present ? 2'd0
               : u_issue.arrive_q ? 2'd1
               : u_issue.fetch_q ? 2'd2
               : (u_issue.tokens_q != 7'd0) ? 2'd3 : 2'd0;
  assign groups = 3'((count + 5'd7) >> 3);
  assign bubbles = ({1'b0, delay} > groups) ? 2'({1'b0, delay} - groups) : 2'd0;
  assign measure = 12'd16 * 12'(words) + 12'(count) + 12'(bubbles);

  // Every flop of the unit starts at any value, as at power-up, and the
  // state is judged from the edge after the first edge that sees reset.
  logic        armed_q = 1'b0;
  logic        moving_q = 1'b0;
  logic [11:0] measure_q;

  always_ff @(posedge clk) begin
    armed_q <= armed_q | reset;
    moving_q <= armed_q & ~reset & ~start & pending;
    measure_q <= measure;
  end

  logic stalled;

  assign stalled = moving_q & (measure >= measure_q);

  // Pass time. A pass that starts on an idle unit with S words is timed from
  // the edge that takes start, and the budget counts down from 16 * max(S, 1)
  // + 2 in the cycle after it. The measure never exceeds the budget, so work
  // is left in no cycle after the budget is spent, and the pass end rises at
  // most 16 * max(S, 1) + 3 edges after the start.
  logic        timed_q = 1'b0;
  logic [11:0] budget_q;
  logic [11:0] budget;

`ifdef TIGHT
  assign budget = 12'd16 * ((start_words == 7'd0) ? 12'd1 : 12'(start_words)) + 12'd1;
`else
  assign budget = 12'd16 * ((start_words == 7'd0) ? 12'd1 : 12'(start_words)) + 12'd2;
`endif

  always_ff @(posedge clk) begin
    if (reset | start) begin
      timed_q <= armed_q & ~reset & start & ~pending;
      budget_q <= budget;
    end else if (u_issue.finished) begin
      timed_q <= 1'b0;
    end else begin
      budget_q <= budget_q - 12'd1;
    end
  end

  logic over_budget;
  logic late;

  assign over_budget = timed_q & (measure > budget_q);
  assign late = timed_q & (budget_q == 12'd0) & pending;

`ifdef HANG
  assign bad = armed_q & stalled & ~u_issue.finished;
`elsif STALL
  assign bad = armed_q & stalled;
`elsif TIGHT
  assign bad = armed_q & late;
`else
  assign bad = armed_q & (taken_wrong | window_holed | fill_wrong | queue_holed | pipe_wrong | end_wrong | stalled
                         | over_budget | late);
`endif

endmodule
