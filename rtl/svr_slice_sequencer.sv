// Pass sequencer with the predicate table
//
// When a batch has been loaded we run one pass for each valid table entry, in
// entry order, each on the survivors of the one before, and swap the vector
// macros after every pass. The next pass and its report are set up when the
// end marker reaches the compactor, so the reader starts again in the cycle of
// the last write. After the last pass the drain takes the final vector.
module svr_slice_sequencer
  import svr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  pt_we,
  input  logic [5:0]            pt_addr,
  input  logic [31:0]           pt_wdata,

  input  logic                  batch_start,
  input  logic                  batch_loaded,
  input  logic [COUNT_BITS-1:0] batch_rows,
  input  logic                  pass_end,
  input  logic [COUNT_BITS-1:0] passed,
  input  logic                  drain_finish,

  output logic                  idle,
  output logic                  current,

  output logic                  start,
  output logic [6:0]            start_words,
  output logic [1:0]            column,
  output logic                  is_signed,
  output logic [31:0]           low_key,
  output logic [31:0]           high_key,

  output logic                  drain_start,
  output logic [COUNT_BITS-1:0] drain_rows,

  output logic                  st_valid,
  output logic [2:0]            st_index,
  output logic [COUNT_BITS-1:0] st_evaluated,
  output logic [COUNT_BITS-1:0] st_passed
);

  // Table write port

  logic        write_q;
  logic [5:0]  address_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= pt_we;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= pt_addr;
    data_q <= pt_wdata;
  end

  // Table

  logic [PREDICATES-1:0]            entry_valid_q;
  logic [PREDICATES-1:0]            entry_signed_q;
  logic [PREDICATES-1:0][1:0]       entry_column_q;
  logic [PREDICATES-1:0][2:0]       entry_index_q;
  logic [PREDICATES-1:0][31:0]      entry_low_q;
  logic [PREDICATES-1:0][31:0]      entry_high_q;
  logic                             entry_write;
  logic [2:0]                       entry;
  logic [1:0]                       word;

  // Words with pt_addr[5] = 1 hold the IN-list codes of a later stepping and
  // are ignored here.
  assign entry_write = write_q & ~address_q[5];
  assign entry = address_q[4:2];
  assign word = address_q[1:0];

  for (genvar index = 0; index < PREDICATES; index++) begin : g_entry
    logic selected;

    assign selected = entry_write & (entry == 3'(index));

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid_q[index] <= 1'b0;
      end else if (selected && word == 2'd0) begin
        entry_valid_q[index] <= data_q[0];
      end
    end

    always_ff @(posedge clk) begin
      if (selected && word == 2'd0) begin
        entry_signed_q[index] <= data_q[1];
        entry_column_q[index] <= data_q[3:2];
        entry_index_q[index] <= data_q[6:4];
      end
      if (selected && word == 2'd1) begin
        entry_low_q[index] <= data_q;
      end
      if (selected && word == 2'd2) begin
        entry_high_q[index] <= data_q;
      end
    end
  end

  // Batch state

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    PASS,
    DRAIN
  } phase_t;

  phase_t                phase_q;
  logic                  current_q;
  logic [PREDICATES-1:0] pending_q;
  logic [COUNT_BITS-1:0] rows_q;
  logic [2:0]            program_index_q;
  logic                  start_q;
  logic [6:0]            start_words_q;
  logic [1:0]            column_q;
  logic                  signed_q;
  logic [31:0]           low_key_q;
  logic [31:0]           high_key_q;
  logic                  drain_start_q;
  logic [COUNT_BITS-1:0] drain_rows_q;

  // next entry
  logic                   pass_boundary;
  logic [PREDICATES-1:0]  candidates;
  logic [PREDICATES-1:0]  chosen;
  logic                   any_left;
  logic [COUNT_BITS-1:0]  next_rows;
  logic                   chosen_signed;
  logic [1:0]             chosen_column;
  logic [2:0]             chosen_index;
  logic [31:0]            chosen_low;
  logic [31:0]            chosen_high;

  assign pass_boundary = batch_loaded | pass_end;
  assign candidates = batch_loaded ? entry_valid_q : pending_q;
  assign any_left = |candidates;
  assign next_rows = batch_loaded ? batch_rows : passed;

  always_comb begin
    chosen = '0;
    for (int index = PREDICATES - 1; index >= 0; index--) begin
      if (candidates[index]) begin
        chosen = '0;
        chosen[index] = 1'b1;
      end
    end
  end

  always_comb begin
    chosen_signed = 1'b0;
    chosen_column = '0;
    chosen_index = '0;
    chosen_low = '0;
    chosen_high = '0;
    for (int index = 0; index < PREDICATES; index++) begin
      chosen_signed = chosen_signed | (chosen[index] & entry_signed_q[index]);
      chosen_column = chosen_column | ({2{chosen[index]}} & entry_column_q[index]);
      chosen_index = chosen_index | ({3{chosen[index]}} & entry_index_q[index]);
      chosen_low = chosen_low | ({32{chosen[index]}} & entry_low_q[index]);
      chosen_high = chosen_high | ({32{chosen[index]}} & entry_high_q[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= IDLE;
      current_q <= 1'b0;
      pending_q <= '0;
      start_q <= 1'b0;
      drain_start_q <= 1'b0;
    end else begin
      start_q <= pass_boundary & any_left;
      drain_start_q <= pass_boundary & ~any_left;
      if (pass_boundary) begin
        current_q <= batch_loaded ? 1'b0 : ~current_q;
        pending_q <= candidates & ~chosen;
        phase_q <= any_left ? PASS : DRAIN;
      end else if (batch_start) begin
        phase_q <= LOAD;
      end else if (drain_finish) begin
        phase_q <= IDLE;
      end
    end
  end

  // The signed compare flips the sign bit of the value and of both bounds and
  // then compares unsigned.
  always_ff @(posedge clk) begin
    if (pass_boundary) begin
      rows_q <= next_rows;
      program_index_q <= chosen_index;
      start_words_q <= next_rows[COUNT_BITS-1:4] + 7'(|next_rows[3:0]);
      column_q <= chosen_column;
      signed_q <= chosen_signed;
      low_key_q <= {chosen_low[31] ^ chosen_signed, chosen_low[30:0]};
      high_key_q <= {chosen_high[31] ^ chosen_signed, chosen_high[30:0]};
      drain_rows_q <= next_rows;
    end
  end

  // Reports

  logic                  report_q;
  logic                  st_valid_q;
  logic [2:0]            st_index_q;
  logic [COUNT_BITS-1:0] st_evaluated_q;
  logic [COUNT_BITS-1:0] st_passed_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_q <= 1'b0;
      st_valid_q <= 1'b0;
    end else begin
      report_q <= pass_end;
      st_valid_q <= report_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      st_index_q <= program_index_q;
      st_evaluated_q <= rows_q;
      st_passed_q <= passed;
    end
  end

  assign idle = phase_q == IDLE;
  assign current = current_q;
  assign start = start_q;
  assign start_words = start_words_q;
  assign column = column_q;
  assign is_signed = signed_q;
  assign low_key = low_key_q;
  assign high_key = high_key_q;
  assign drain_start = drain_start_q;
  assign drain_rows = drain_rows_q;
  assign st_valid = st_valid_q;
  assign st_index = st_index_q;
  assign st_evaluated = st_evaluated_q;
  assign st_passed = st_passed_q;

endmodule
