// ECO 2 netlist change in the slice, both steppings and B-LP: the load writer
// writes no bank from a batch's 256th beat on. flow/slice/eco2.tcl adds these
// cells to the routed slice, clocks the flop from the clock gate of the beat
// count and moves each bank's write enable onto its own gate.
module svr_eco2_slice (
  input  wire       reset_n,
  input  wire       last_n,
  input  wire [7:0] count_n,
  input  wire [7:0] write_in,
  output wire [7:0] write
);

  wire count_low, count_high, count_all_n, full_or_all, full_d, full_n, full_n_wide;

  // full_q, cleared by reset and by the batch's last beat
  NOR4xp75_ASAP7_75t_L eco2_count_low (.A(count_n[0]), .B(count_n[1]), .C(count_n[2]), .D(count_n[3]), .Y(count_low));
  NOR4xp75_ASAP7_75t_L eco2_count_high (.A(count_n[4]), .B(count_n[5]), .C(count_n[6]), .D(count_n[7]), .Y(count_high));
  NAND2x1_ASAP7_75t_L eco2_count_all (.A(count_low), .B(count_high), .Y(count_all_n));
  NAND2x1_ASAP7_75t_L eco2_full_or_all (.A(full_n), .B(count_all_n), .Y(full_or_all));
  AND3x1_ASAP7_75t_L eco2_full_next (.A(reset_n), .B(last_n), .C(full_or_all), .Y(full_d));
  SDFHx1_ASAP7_75t_L \u_loader.full_q$_DFFE_PP_ (.CLK(clk), .D(full_d), .QN(full_n));

  // bank write enables
  BUFx4f_ASAP7_75t_L eco2_full_buf (.A(full_n), .Y(full_n_wide));
  AND2x2_ASAP7_75t_L eco2_write0 (.A(write_in[0]), .B(full_n_wide), .Y(write[0]));
  AND2x2_ASAP7_75t_L eco2_write1 (.A(write_in[1]), .B(full_n_wide), .Y(write[1]));
  AND2x2_ASAP7_75t_L eco2_write2 (.A(write_in[2]), .B(full_n_wide), .Y(write[2]));
  AND2x2_ASAP7_75t_L eco2_write3 (.A(write_in[3]), .B(full_n_wide), .Y(write[3]));
  AND2x2_ASAP7_75t_L eco2_write4 (.A(write_in[4]), .B(full_n_wide), .Y(write[4]));
  AND2x2_ASAP7_75t_L eco2_write5 (.A(write_in[5]), .B(full_n_wide), .Y(write[5]));
  AND2x2_ASAP7_75t_L eco2_write6 (.A(write_in[6]), .B(full_n_wide), .Y(write[6]));
  AND2x2_ASAP7_75t_L eco2_write7 (.A(write_in[7]), .B(full_n_wide), .Y(write[7]));

endmodule
