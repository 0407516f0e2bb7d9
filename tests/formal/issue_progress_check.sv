// Issue window progress: with every arriving word a run of valid slots from
// slot 0, the window and its queue hold no hole and a pass with work left
// moves in every cycle, by a measure that falls until the pass ends.
module issue_progress_check
  import svr_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                start,
  input  logic [6:0]          start_words,
  input  logic                column_high,
  input  logic [SLOTS*16-1:0] macro_data,
  output logic                bad
);

  // arriving word
  logic [SLOTS*16-1:0] read_data;

`ifdef BAD
  assign read_data = macro_data;
`else
  // A word that arrives keeps only the run of valid slots from slot 0. In
  // other cycles the data stays free.
  logic run;

  always_comb begin
    read_data = macro_data;
    run = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      run = run & macro_data[16*slot + 15];
      read_data[16*slot + 15] = u_issue.arrive_real_q ? run : macro_data[16*slot + 15];
    end
  end
`endif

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

  // work left and the pass end
  logic pending;
  logic end_wrong;

  assign pending = (u_issue.tokens_q != 7'd0) | u_issue.fetch_q | u_issue.arrive_q | word_present | spare_present
                 | (entries != 16'd0);
  assign end_wrong = u_issue.finished != (u_issue.active_q & ~start & ~pending);

  // The measure weighs a word by how far it has to go (5 as a token, 4 to 1
  // from fetch to head word) at 17 each, and an entry at 1. A popped word adds
  // at most 16 entries for the 17 it gives up, so every token, word move or
  // issue lowers the measure.
  logic [4:0]  count;
  logic [15:0] measure;

  always_comb begin
    count = '0;
    for (int entry = 0; entry < 16; entry++) begin
      count = count + 5'(entries[entry]);
    end
  end

  assign measure = 16'd17 * (16'd5 * 16'(u_issue.tokens_q) + 16'd4 * 16'(u_issue.fetch_q)
                             + 16'd3 * 16'(u_issue.arrive_q) + 16'd2 * 16'(spare_present)
                             + 16'(word_present))
                 + 16'(count);

  // Every flop of the unit starts at any value, as at power-up, and the
  // state is judged from the edge after the first edge that sees reset.
  logic        armed_q = 1'b0;
  logic        moving_q = 1'b0;
  logic [15:0] measure_q;

  always_ff @(posedge clk) begin
    armed_q <= armed_q | reset;
    moving_q <= armed_q & ~reset & ~start & pending;
    measure_q <= measure;
  end

  logic stalled;

  assign stalled = moving_q & (measure >= measure_q);

`ifdef HANG
  assign bad = armed_q & stalled & ~u_issue.finished;
`elsif BAD
  assign bad = armed_q & stalled;
`else
  assign bad = armed_q & (window_holed | fill_wrong | queue_holed | pipe_wrong | end_wrong | stalled);
`endif

endmodule
