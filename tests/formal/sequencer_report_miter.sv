// Sequencer against its copy with report_q reset to 1
//
// The copies may differ only in st_valid, and only by one pulse of the copy
// in the second cycle after the reset falls.
module sequencer_report_miter
  import svr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  pt_we,
  input  logic [5:0]            pt_addr,
  input  logic [31:0]           pt_wdata,
  input  logic                  batch_start,
  input  logic                  batch_loaded,
  input  logic [COUNT_BITS-1:0] batch_rows,
  input  logic                  pass_end,
  input  logic [COUNT_BITS-1:0] passed,
  input  logic                  drain_finish,
  output logic                  bad
);

  typedef struct packed {
    logic                  idle;
    logic                  current;
    logic                  start;
    logic [6:0]            start_words;
    logic [1:0]            column;
    logic                  is_signed;
    logic [31:0]           low_key;
    logic [31:0]           high_key;
`ifdef STEPPING_B
    logic                  in_list;
    logic [STORED_CODES-1:0][31:0] codes;
`endif
    logic                  drain_start;
    logic [COUNT_BITS-1:0] drain_rows;
    logic [2:0]            st_index;
    logic [COUNT_BITS-1:0] st_evaluated;
    logic [COUNT_BITS-1:0] st_passed;
  } ports_t;

  ports_t gold_ports, gate_ports;
  logic   gold_st_valid, gate_st_valid;

  svr_slice_sequencer gold (
    .clk, .reset,
`ifdef STEPPING_B
    .scan_en, .in_list(gold_ports.in_list), .codes(gold_ports.codes),
`endif
    .pt_we, .pt_addr, .pt_wdata, .batch_start, .batch_loaded, .batch_rows, .pass_end, .passed,
    .drain_finish, .idle(gold_ports.idle), .current(gold_ports.current), .start(gold_ports.start),
    .start_words(gold_ports.start_words), .column(gold_ports.column), .is_signed(gold_ports.is_signed),
    .low_key(gold_ports.low_key), .high_key(gold_ports.high_key), .drain_start(gold_ports.drain_start),
    .drain_rows(gold_ports.drain_rows), .st_valid(gold_st_valid), .st_index(gold_ports.st_index),
    .st_evaluated(gold_ports.st_evaluated), .st_passed(gold_ports.st_passed)
  );

  svr_slice_sequencer_mutant gate (
    .clk, .reset,
`ifdef STEPPING_B
    .scan_en, .in_list(gate_ports.in_list), .codes(gate_ports.codes),
`endif
    .pt_we, .pt_addr, .pt_wdata, .batch_start, .batch_loaded, .batch_rows, .pass_end, .passed,
    .drain_finish, .idle(gate_ports.idle), .current(gate_ports.current), .start(gate_ports.start),
    .start_words(gate_ports.start_words), .column(gate_ports.column), .is_signed(gate_ports.is_signed),
    .low_key(gate_ports.low_key), .high_key(gate_ports.high_key), .drain_start(gate_ports.drain_start),
    .drain_rows(gate_ports.drain_rows), .st_valid(gate_st_valid), .st_index(gate_ports.st_index),
    .st_evaluated(gate_ports.st_evaluated), .st_passed(gate_ports.st_passed)
  );

  // reset one and two cycles ago
  logic reset_1_q;
  logic reset_2_q;
  logic extra_report;

  always_ff @(posedge clk) begin
    reset_1_q <= reset;
    reset_2_q <= reset_1_q;
  end

`ifdef BAD
  assign extra_report = 1'b0;
`else
  assign extra_report = reset_2_q & ~reset_1_q & gate_st_valid & ~gold_st_valid;
`endif

  always_ff @(posedge clk) begin
    bad <= gold_ports != gate_ports || (gold_st_valid != gate_st_valid && !extra_report);
  end

endmodule
