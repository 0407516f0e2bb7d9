// Load writer against its copy with bit 9 of the row clamp's compare input forced to 1
module loader_clamp_miter
  import svr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ld_valid,
  input  logic         ld_sel,
  input  logic [511:0] ld_data,
  input  logic         ld_last,
  input  logic [10:0]  ld_rows,
  input  logic         idle,
  output logic         bad
);

  typedef struct packed {
    logic                                 batch_start;
    logic                                 batch_loaded;
    logic [COUNT_BITS-1:0]                batch_rows;
    logic                                 bank_write;
    logic [7:0]                           bank_address;
    logic [511:0]                         bank_data;
    logic                                 identity_write;
    logic [5:0]                           identity_address;
    logic [SLOTS-1:0]                     identity_valid;
    logic [SLOTS-1:0][ROW_BITS-1:0]       identity_row;
  } ports_t;

  ports_t gold_ports, gate_ports;

  svr_slice_loader gold (
    .clk, .reset, .scan_en, .ld_valid, .ld_sel, .ld_data, .ld_last, .ld_rows, .idle,
    .batch_start(gold_ports.batch_start), .batch_loaded(gold_ports.batch_loaded),
    .batch_rows(gold_ports.batch_rows), .bank_write(gold_ports.bank_write),
    .bank_address(gold_ports.bank_address), .bank_data(gold_ports.bank_data),
    .identity_write(gold_ports.identity_write), .identity_address(gold_ports.identity_address),
    .identity_valid(gold_ports.identity_valid), .identity_row(gold_ports.identity_row)
  );

  svr_slice_loader_mutant gate (
    .clk, .reset, .scan_en, .ld_valid, .ld_sel, .ld_data, .ld_last, .ld_rows, .idle,
    .batch_start(gate_ports.batch_start), .batch_loaded(gate_ports.batch_loaded),
    .batch_rows(gate_ports.batch_rows), .bank_write(gate_ports.bank_write),
    .bank_address(gate_ports.bank_address), .bank_data(gate_ports.bank_data),
    .identity_write(gate_ports.identity_write), .identity_address(gate_ports.identity_address),
    .identity_valid(gate_ports.identity_valid), .identity_row(gate_ports.identity_row)
  );

  // judged at each clock edge, as the flops see it
  always_ff @(posedge clk) begin
    bad <= gold_ports != gate_ports;
  end

endmodule
