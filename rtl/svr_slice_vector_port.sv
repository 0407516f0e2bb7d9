// Vector macros with their pin registers
//
// Every request is registered at the macro pins and acts at the next edge.
// The pass reads the current macro and writes the other, the loader writes
// macro 0 and the drain reads the current macro. The sequencer keeps these
// apart in time, so a macro never sees a read and a write in one cycle.
module svr_slice_vector_port
  import svr_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                current,

  input  logic                          identity_write,
  input  logic [5:0]                    identity_address,
  input  logic [SLOTS-1:0]              identity_valid,
  input  logic [SLOTS-1:0][ROW_BITS-1:0] identity_row,

  input  logic                          pass_read,
  input  logic [5:0]                    pass_read_address,
  input  logic                          pass_busy,
  input  logic                          pass_write,
  input  logic [5:0]                    pass_write_address,
  input  logic [SLOTS-1:0]              pass_write_valid,
  input  logic [SLOTS-1:0][ROW_BITS-1:0] pass_write_row,

  input  logic                          drain_read,
  input  logic [5:0]                    drain_address,

  output logic [SLOTS*16-1:0]           read_data
);

  logic [5:0]                     write_address;
  logic [5:0]                     read_address;
  logic [SLOTS-1:0]               write_valid_q;
  logic [SLOTS-1:0][ROW_BITS-1:0] write_row_q;
  logic [SLOTS*16-1:0]            write_data;
  logic [1:0][255:0]              macro_data;

  assign write_address = identity_write ? identity_address : pass_write_address;
  assign read_address = pass_read ? pass_read_address : drain_address;

  // The pass side loads whenever the compactor holds rows or the end marker,
  // which keeps the late write decision off the enable.
  always_ff @(posedge clk) begin
    if (identity_write | pass_busy) begin
      write_valid_q <= identity_write ? identity_valid : pass_write_valid;
      write_row_q <= identity_write ? identity_row : pass_write_row;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign write_data[16*slot +: 16] = {write_valid_q[slot], 5'b0, write_row_q[slot]};
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic       reads;
    logic       writes;
    logic       enable_q;
    logic       write_q;
    logic [5:0] address_q;

    assign reads = (pass_read | drain_read) & (current == 1'(macro));
    assign writes = (identity_write & (macro == 0)) | (pass_write & (current != 1'(macro)));

    always_ff @(posedge clk) begin
      if (reset) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= reads | writes;
        write_q <= writes;
      end
    end

    always_ff @(posedge clk) begin
      if (reads | writes) begin
        address_q <= writes ? write_address : read_address;
      end
    end

    svr_vector_ram u_ram (
      .clk       (clk),
      .enable    (enable_q),
      .write     (write_q),
      .address   (address_q),
      .write_data(write_data),
      .read_data (macro_data[macro])
    );
  end

  // Reads only ever target the current macro, and it does not change while
  // a read is in flight.
  assign read_data = macro_data[current];

endmodule
