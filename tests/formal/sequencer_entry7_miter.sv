// Sequencer against its copy in which every table write also selects entry 7
//
// The table is written only as whole copies with no pass boundary in between
// (entry_runs), which top_copy_check shows of the program unit and a slice.
module sequencer_entry7_miter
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
    logic                  st_valid;
    logic [2:0]            st_index;
    logic [COUNT_BITS-1:0] st_evaluated;
    logic [COUNT_BITS-1:0] st_passed;
  } ports_t;

  ports_t gold_ports, gate_ports;

  svr_slice_sequencer gold (
    .clk, .reset,
`ifdef STEPPING_B
    .scan_en, .in_list(gold_ports.in_list), .codes(gold_ports.codes),
`endif
    .pt_we, .pt_addr, .pt_wdata, .batch_start, .batch_loaded, .batch_rows, .pass_end, .passed,
    .drain_finish, .idle(gold_ports.idle), .current(gold_ports.current), .start(gold_ports.start),
    .start_words(gold_ports.start_words), .column(gold_ports.column), .is_signed(gold_ports.is_signed),
    .low_key(gold_ports.low_key), .high_key(gold_ports.high_key), .drain_start(gold_ports.drain_start),
    .drain_rows(gold_ports.drain_rows), .st_valid(gold_ports.st_valid), .st_index(gold_ports.st_index),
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
    .drain_rows(gate_ports.drain_rows), .st_valid(gate_ports.st_valid), .st_index(gate_ports.st_index),
    .st_evaluated(gate_ports.st_evaluated), .st_passed(gate_ports.st_passed)
  );

  logic broken;

  entry_runs u_runs (
    .clk, .reset, .pt_we, .pt_addr, .boundary(batch_loaded | pass_end), .broken
  );

  // Once the rule is broken the run counts no more.
  logic broke_q;
  logic followed;

`ifdef BAD
  assign followed = 1'b1;
`else
  assign followed = !broke_q && !broken;
`endif

  always_ff @(posedge clk) begin
    broke_q <= broke_q | broken;
  end

  always_ff @(posedge clk) begin
    bad <= followed && gold_ports != gate_ports;
  end

endmodule
