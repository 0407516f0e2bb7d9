// Beat n of a batch of R rows writes identity word n at address n of vector
// macro 0 for every n below ceil(R / 16), and no other beat of the first 256
// writes it from the load side.
module identity_words_check
  import svr_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           ld_valid,
  input  logic                           ld_sel,
  input  logic [511:0]                   ld_data,
  input  logic                           ld_last,
  input  logic [10:0]                    ld_rows,
  input  logic                           idle,
  input  logic                           current,
  input  logic                           pass_read,
  input  logic [5:0]                     pass_read_address,
  input  logic                           pass_busy,
  input  logic                           pass_write,
  input  logic [5:0]                     pass_write_address,
  input  logic [SLOTS-1:0]               pass_write_valid,
  input  logic [SLOTS-1:0][ROW_BITS-1:0] pass_write_row,
  input  logic                           drain_read,
  input  logic [5:0]                     drain_address,
  output logic                           bad
);

  logic                           batch_start;
  logic                           bank_write;
  logic                           identity_write;
  logic [5:0]                     identity_address;
  logic [SLOTS-1:0]               identity_valid;
  logic [SLOTS-1:0][ROW_BITS-1:0] identity_row;

  svr_slice_loader u_loader (
    .clk, .reset, .scan_en, .ld_valid, .ld_sel, .ld_data, .ld_last, .ld_rows, .idle, .batch_start,
    .batch_loaded(), .batch_rows(), .bank_write, .bank_address(), .bank_data(), .identity_write,
    .identity_address, .identity_valid, .identity_row
  );

  svr_slice_vector_port u_vector (
    .clk, .reset,
`ifdef LOW_POWER
    .scan_en,
`endif
    .current, .identity_write, .identity_address, .identity_valid, .identity_row, .pass_read,
    .pass_read_address, .pass_busy, .pass_write, .pass_write_address, .pass_write_valid, .pass_write_row,
    .drain_read, .drain_address, .read_data()
  );

  // Beats are the ones the loader takes (its bank writes), numbered from the
  // one that starts the batch. The rows come from the port a cycle earlier,
  // clamped to 1,024.
  logic [10:0] port_rows_q;
  logic [10:0] rows_q;
  logic [8:0]  beats_q;
  logic [10:0] rows;
  logic [8:0]  beat;
  logic [7:0]  words;

  always_ff @(posedge clk) begin
    port_rows_q <= ld_rows;
  end

  assign rows = batch_start ? (port_rows_q > 11'd1024 ? 11'd1024 : port_rows_q) : rows_q;
  assign beat = batch_start ? 9'd0 : beats_q;
  assign words = 8'((rows + 11'd15) >> 4);

  always_ff @(posedge clk) begin
    if (bank_write) begin
      rows_q <= rows;
      beats_q <= beat == 9'h1FF ? beat : beat + 9'd1;
    end
  end

  // identity word of the beat
  logic [255:0]           word;
  logic [SLOTS-1:0][12:0] word_row;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      word_row[slot] = {beat, 4'(slot)};

      // B-LP's port repeats row bits 4 to 0 in bits 14 to 10. The loader
      // gives an empty slot row 0, so its word stays 0 there too.
`ifdef LOW_POWER
      word[16*slot +: 16] = word_row[slot] < 13'(rows) ? {1'b1, word_row[slot][4:0], word_row[slot][9:0]} : 16'd0;
`else
      word[16*slot +: 16] = word_row[slot] < 13'(rows) ? {1'b1, 5'b0, word_row[slot][9:0]} : 16'd0;
`endif
    end
  end

  // Every flop starts at any value, as at power-up, and the writes are judged
  // from the edge after the first edge that sees reset, once a batch has
  // started.
  logic armed_q = 1'b0;
  logic framed_q = 1'b0;
  logic judged;

  always_ff @(posedge clk) begin
    armed_q <= armed_q | reset;
    framed_q <= reset ? 1'b0 : framed_q | (armed_q & batch_start);
  end

  // A batch that runs past 256 beats wraps the loader's beat count and
  // writes its identity words again from address 0, so its later beats are
  // not judged.
  assign judged = armed_q & (framed_q | batch_start) & (beat < 9'd256);

  // macro 0 pins one edge later
  logic         due;
  logic         due_q = 1'b0;
  logic [5:0]   address_q;
  logic [255:0] word_q;
  logic         missed;

  assign due = bank_write & ({1'b0, beat} < {1'b0, words});

  always_ff @(posedge clk) begin
    due_q <= judged & due & ~reset;
    address_q <= beat[5:0];
    word_q <= word;
  end

  assign missed = due_q & ~(u_vector.g_macro[0].u_ram.enable & u_vector.g_macro[0].u_ram.write
                            & u_vector.g_macro[0].u_ram.address == address_q
                            & u_vector.g_macro[0].u_ram.write_data == word_q);

  // The loader's own count and rows follow the check's while a batch is open.
  logic count_wrong;

  assign count_wrong = framed_q ? (rows_q > 11'd1024)
                                  | (u_loader.loading_q & (beats_q != 9'h1FF)
                                     & ((u_loader.beat_count_q != beats_q[7:0]) | (u_loader.rows_held_q != rows_q)))
                                : u_loader.loading_q;

  assign bad = armed_q & ((judged & (identity_write != due)) | missed | count_wrong);

endmodule
