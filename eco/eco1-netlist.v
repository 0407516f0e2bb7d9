// ECO 1 netlist change: the load error count and its read path, in ASAP7
// cells. flow/top/eco1.tcl adds these cells to the routed top and hooks the
// ports to existing nets by instance and pin name. The flops' clock, scan
// enable and scan input are joined there too.
module svr_eco1 (
  input  wire        clk,
  input  wire        west_valid_n,
  input  wire        west_last_n,
  input  wire [10:0] west_rows_n,
  input  wire        load_reset,
  input  wire [11:2] araddr,
  input  wire [16:0] read_value,
  output wire [16:0] read_data
);

  wire        valid_n, last_n, valid, last, reset;
  wire [10:0] rows_n;
  wire [2:0]  rows_any;
  wire        zero, nonzero, row_top;
  wire [6:0]  borrow, first_bits;
  wire [7:0]  first_n;
  wire        open, open_n, open_mux_n, open_d;
  wire [8:0]  left, left_q_n, left_next_n, left_d;
  wire [8:0]  left_any, held_any;
  wire        held_none_low, held_none_high;
  wire        malformed_n;
  wire [2:0]  zeros_group;
  wire [15:1] zeros_below;
  wire [15:0] count_n, count_sum_n, count_d, carry_n, count_read;
  wire        word_low, word_high, araddr2_n, word6, word7, word7_n;
  wire [2:0]  word6_delay, word7_delay;

  // west stage outputs and the reset, each buffered beside its flop
  BUFx2_ASAP7_75t_L eco1_valid_buf (.A(west_valid_n), .Y(valid_n));
  BUFx2_ASAP7_75t_L eco1_last_buf (.A(west_last_n), .Y(last_n));
  BUFx2_ASAP7_75t_L eco1_rows_buf_0 (.A(west_rows_n[0]), .Y(rows_n[0]));
  BUFx2_ASAP7_75t_L eco1_rows_buf_1 (.A(west_rows_n[1]), .Y(rows_n[1]));
  BUFx2_ASAP7_75t_L eco1_rows_buf_2 (.A(west_rows_n[2]), .Y(rows_n[2]));
  BUFx2_ASAP7_75t_L eco1_rows_buf_3 (.A(west_rows_n[3]), .Y(rows_n[3]));
  BUFx2_ASAP7_75t_L eco1_rows_buf_4 (.A(west_rows_n[4]), .Y(rows_n[4]));
  BUFx2_ASAP7_75t_L eco1_rows_buf_5 (.A(west_rows_n[5]), .Y(rows_n[5]));
  BUFx2_ASAP7_75t_L eco1_rows_buf_6 (.A(west_rows_n[6]), .Y(rows_n[6]));
  BUFx2_ASAP7_75t_L eco1_rows_buf_7 (.A(west_rows_n[7]), .Y(rows_n[7]));
  BUFx2_ASAP7_75t_L eco1_rows_buf_8 (.A(west_rows_n[8]), .Y(rows_n[8]));
  BUFx2_ASAP7_75t_L eco1_rows_buf_9 (.A(west_rows_n[9]), .Y(rows_n[9]));
  BUFx2_ASAP7_75t_L eco1_rows_buf_10 (.A(west_rows_n[10]), .Y(rows_n[10]));
  BUFx2_ASAP7_75t_L eco1_reset_buf (.A(load_reset), .Y(reset));
  INVx1_ASAP7_75t_L eco1_valid_inv (.A(valid_n), .Y(valid));
  INVx1_ASAP7_75t_L eco1_last_inv (.A(last_n), .Y(last));

  // beats due after a first beat: 0 for no rows, else 2 * ceil(R / 8) - 1
  NAND4xp75_ASAP7_75t_L eco1_rows_any_0 (.A(rows_n[0]), .B(rows_n[1]), .C(rows_n[2]), .D(rows_n[3]), .Y(rows_any[0]));
  NAND4xp75_ASAP7_75t_L eco1_rows_any_1 (.A(rows_n[4]), .B(rows_n[5]), .C(rows_n[6]), .D(rows_n[7]), .Y(rows_any[1]));
  NAND3x1_ASAP7_75t_L eco1_rows_any_2 (.A(rows_n[8]), .B(rows_n[9]), .C(rows_n[10]), .Y(rows_any[2]));
  NOR3x1_ASAP7_75t_L eco1_zero (.A(rows_any[0]), .B(rows_any[1]), .C(rows_any[2]), .Y(zero));
  OR3x1_ASAP7_75t_L eco1_nonzero (.A(rows_any[0]), .B(rows_any[1]), .C(rows_any[2]), .Y(nonzero));
  INVx1_ASAP7_75t_L eco1_row_top (.A(rows_n[10]), .Y(row_top));
  AND3x1_ASAP7_75t_L eco1_borrow_0 (.A(rows_n[0]), .B(rows_n[1]), .C(rows_n[2]), .Y(borrow[0]));
  AND2x2_ASAP7_75t_L eco1_borrow_1 (.A(borrow[0]), .B(rows_n[3]), .Y(borrow[1]));
  AND2x2_ASAP7_75t_L eco1_borrow_2 (.A(borrow[1]), .B(rows_n[4]), .Y(borrow[2]));
  AND2x2_ASAP7_75t_L eco1_borrow_3 (.A(borrow[2]), .B(rows_n[5]), .Y(borrow[3]));
  AND2x2_ASAP7_75t_L eco1_borrow_4 (.A(borrow[3]), .B(rows_n[6]), .Y(borrow[4]));
  AND2x2_ASAP7_75t_L eco1_borrow_5 (.A(borrow[4]), .B(rows_n[7]), .Y(borrow[5]));
  AND2x2_ASAP7_75t_L eco1_borrow_6 (.A(borrow[5]), .B(rows_n[8]), .Y(borrow[6]));
  XNOR2x1_ASAP7_75t_L eco1_first_bit_0 (.A(rows_n[3]), .B(borrow[0]), .Y(first_bits[0]));
  XNOR2x1_ASAP7_75t_L eco1_first_bit_1 (.A(rows_n[4]), .B(borrow[1]), .Y(first_bits[1]));
  XNOR2x1_ASAP7_75t_L eco1_first_bit_2 (.A(rows_n[5]), .B(borrow[2]), .Y(first_bits[2]));
  XNOR2x1_ASAP7_75t_L eco1_first_bit_3 (.A(rows_n[6]), .B(borrow[3]), .Y(first_bits[3]));
  XNOR2x1_ASAP7_75t_L eco1_first_bit_4 (.A(rows_n[7]), .B(borrow[4]), .Y(first_bits[4]));
  XNOR2x1_ASAP7_75t_L eco1_first_bit_5 (.A(rows_n[8]), .B(borrow[5]), .Y(first_bits[5]));
  XNOR2x1_ASAP7_75t_L eco1_first_bit_6 (.A(rows_n[9]), .B(borrow[6]), .Y(first_bits[6]));
  AOI21x1_ASAP7_75t_L eco1_first_1 (.A1(nonzero), .A2(first_bits[0]), .B(row_top), .Y(first_n[1]));
  AOI21x1_ASAP7_75t_L eco1_first_2 (.A1(nonzero), .A2(first_bits[1]), .B(row_top), .Y(first_n[2]));
  AOI21x1_ASAP7_75t_L eco1_first_3 (.A1(nonzero), .A2(first_bits[2]), .B(row_top), .Y(first_n[3]));
  AOI21x1_ASAP7_75t_L eco1_first_4 (.A1(nonzero), .A2(first_bits[3]), .B(row_top), .Y(first_n[4]));
  AOI21x1_ASAP7_75t_L eco1_first_5 (.A1(nonzero), .A2(first_bits[4]), .B(row_top), .Y(first_n[5]));
  AOI21x1_ASAP7_75t_L eco1_first_6 (.A1(nonzero), .A2(first_bits[5]), .B(row_top), .Y(first_n[6]));
  AOI21x1_ASAP7_75t_L eco1_first_7 (.A1(nonzero), .A2(first_bits[6]), .B(row_top), .Y(first_n[7]));
  assign first_n[0] = zero;

  // beats due after this beat: the first beat's own count, or what is left
  INVx1_ASAP7_75t_L eco1_open (.A(open_n), .Y(open));
  AOI22x1_ASAP7_75t_L eco1_left_0 (.A1(open), .A2(left_q_n[0]), .B1(open_n), .B2(first_n[0]), .Y(left[0]));
  AOI22x1_ASAP7_75t_L eco1_left_1 (.A1(open), .A2(left_q_n[1]), .B1(open_n), .B2(first_n[1]), .Y(left[1]));
  AOI22x1_ASAP7_75t_L eco1_left_2 (.A1(open), .A2(left_q_n[2]), .B1(open_n), .B2(first_n[2]), .Y(left[2]));
  AOI22x1_ASAP7_75t_L eco1_left_3 (.A1(open), .A2(left_q_n[3]), .B1(open_n), .B2(first_n[3]), .Y(left[3]));
  AOI22x1_ASAP7_75t_L eco1_left_4 (.A1(open), .A2(left_q_n[4]), .B1(open_n), .B2(first_n[4]), .Y(left[4]));
  AOI22x1_ASAP7_75t_L eco1_left_5 (.A1(open), .A2(left_q_n[5]), .B1(open_n), .B2(first_n[5]), .Y(left[5]));
  AOI22x1_ASAP7_75t_L eco1_left_6 (.A1(open), .A2(left_q_n[6]), .B1(open_n), .B2(first_n[6]), .Y(left[6]));
  AOI22x1_ASAP7_75t_L eco1_left_7 (.A1(open), .A2(left_q_n[7]), .B1(open_n), .B2(first_n[7]), .Y(left[7]));
  NOR2x1_ASAP7_75t_L eco1_left_8 (.A(open_n), .B(left_q_n[8]), .Y(left[8]));

  // one off, held at 0x1FF once past 0. left_any[k] is bit 8 or any bit
  // below k. A first beat has some bit set exactly when it has rows, so only
  // the held value needs the sum.
  NAND2x1_ASAP7_75t_L eco1_held_any_1 (.A(left_q_n[8]), .B(left_q_n[0]), .Y(held_any[1]));
  NAND3x1_ASAP7_75t_L eco1_held_any_2 (.A(left_q_n[8]), .B(left_q_n[0]), .C(left_q_n[1]), .Y(held_any[2]));
  NAND4xp75_ASAP7_75t_L eco1_held_any_3 (.A(left_q_n[8]), .B(left_q_n[0]), .C(left_q_n[1]), .D(left_q_n[2]), .Y(held_any[3]));
  AND4x1_ASAP7_75t_L eco1_held_none_low (.A(left_q_n[8]), .B(left_q_n[0]), .C(left_q_n[1]), .D(left_q_n[2]), .Y(held_none_low));
  NAND2x1_ASAP7_75t_L eco1_held_any_4 (.A(held_none_low), .B(left_q_n[3]), .Y(held_any[4]));
  NAND3x1_ASAP7_75t_L eco1_held_any_5 (.A(held_none_low), .B(left_q_n[3]), .C(left_q_n[4]), .Y(held_any[5]));
  NAND4xp75_ASAP7_75t_L eco1_held_any_6 (.A(held_none_low), .B(left_q_n[3]), .C(left_q_n[4]), .D(left_q_n[5]), .Y(held_any[6]));
  AND4x1_ASAP7_75t_L eco1_held_none_high (.A(held_none_low), .B(left_q_n[3]), .C(left_q_n[4]), .D(left_q_n[5]), .Y(held_none_high));
  NAND2x1_ASAP7_75t_L eco1_held_any_7 (.A(held_none_high), .B(left_q_n[6]), .Y(held_any[7]));
  NAND3x1_ASAP7_75t_L eco1_held_any_8 (.A(held_none_high), .B(left_q_n[6]), .C(left_q_n[7]), .Y(held_any[8]));
  assign left_any[0] = left[8];
  AO22x1_ASAP7_75t_L eco1_left_any_1 (.A1(open), .A2(held_any[1]), .B1(open_n), .B2(nonzero), .Y(left_any[1]));
  AO22x1_ASAP7_75t_L eco1_left_any_2 (.A1(open), .A2(held_any[2]), .B1(open_n), .B2(nonzero), .Y(left_any[2]));
  AO22x1_ASAP7_75t_L eco1_left_any_3 (.A1(open), .A2(held_any[3]), .B1(open_n), .B2(nonzero), .Y(left_any[3]));
  AO22x1_ASAP7_75t_L eco1_left_any_4 (.A1(open), .A2(held_any[4]), .B1(open_n), .B2(nonzero), .Y(left_any[4]));
  AO22x1_ASAP7_75t_L eco1_left_any_5 (.A1(open), .A2(held_any[5]), .B1(open_n), .B2(nonzero), .Y(left_any[5]));
  AO22x1_ASAP7_75t_L eco1_left_any_6 (.A1(open), .A2(held_any[6]), .B1(open_n), .B2(nonzero), .Y(left_any[6]));
  AO22x1_ASAP7_75t_L eco1_left_any_7 (.A1(open), .A2(held_any[7]), .B1(open_n), .B2(nonzero), .Y(left_any[7]));
  AO22x1_ASAP7_75t_L eco1_left_any_8 (.A1(open), .A2(held_any[8]), .B1(open_n), .B2(nonzero), .Y(left_any[8]));
  XOR2x1_ASAP7_75t_L eco1_left_next_0 (.A(left[0]), .B(left_any[0]), .Y(left_next_n[0]));
  XOR2x1_ASAP7_75t_L eco1_left_next_1 (.A(left[1]), .B(left_any[1]), .Y(left_next_n[1]));
  XOR2x1_ASAP7_75t_L eco1_left_next_2 (.A(left[2]), .B(left_any[2]), .Y(left_next_n[2]));
  XOR2x1_ASAP7_75t_L eco1_left_next_3 (.A(left[3]), .B(left_any[3]), .Y(left_next_n[3]));
  XOR2x1_ASAP7_75t_L eco1_left_next_4 (.A(left[4]), .B(left_any[4]), .Y(left_next_n[4]));
  XOR2x1_ASAP7_75t_L eco1_left_next_5 (.A(left[5]), .B(left_any[5]), .Y(left_next_n[5]));
  XOR2x1_ASAP7_75t_L eco1_left_next_6 (.A(left[6]), .B(left_any[6]), .Y(left_next_n[6]));
  XOR2x1_ASAP7_75t_L eco1_left_next_7 (.A(left[7]), .B(left_any[7]), .Y(left_next_n[7]));
  XOR2x1_ASAP7_75t_L eco1_left_next_8 (.A(left[8]), .B(left_any[8]), .Y(left_next_n[8]));

  // left_q takes a value on every beat
  AOI22x1_ASAP7_75t_L eco1_left_d_0 (.A1(valid), .A2(left_next_n[0]), .B1(valid_n), .B2(left_q_n[0]), .Y(left_d[0]));
  AOI22x1_ASAP7_75t_L eco1_left_d_1 (.A1(valid), .A2(left_next_n[1]), .B1(valid_n), .B2(left_q_n[1]), .Y(left_d[1]));
  AOI22x1_ASAP7_75t_L eco1_left_d_2 (.A1(valid), .A2(left_next_n[2]), .B1(valid_n), .B2(left_q_n[2]), .Y(left_d[2]));
  AOI22x1_ASAP7_75t_L eco1_left_d_3 (.A1(valid), .A2(left_next_n[3]), .B1(valid_n), .B2(left_q_n[3]), .Y(left_d[3]));
  AOI22x1_ASAP7_75t_L eco1_left_d_4 (.A1(valid), .A2(left_next_n[4]), .B1(valid_n), .B2(left_q_n[4]), .Y(left_d[4]));
  AOI22x1_ASAP7_75t_L eco1_left_d_5 (.A1(valid), .A2(left_next_n[5]), .B1(valid_n), .B2(left_q_n[5]), .Y(left_d[5]));
  AOI22x1_ASAP7_75t_L eco1_left_d_6 (.A1(valid), .A2(left_next_n[6]), .B1(valid_n), .B2(left_q_n[6]), .Y(left_d[6]));
  AOI22x1_ASAP7_75t_L eco1_left_d_7 (.A1(valid), .A2(left_next_n[7]), .B1(valid_n), .B2(left_q_n[7]), .Y(left_d[7]));
  AOI22x1_ASAP7_75t_L eco1_left_d_8 (.A1(valid), .A2(left_next_n[8]), .B1(valid_n), .B2(left_q_n[8]), .Y(left_d[8]));

  // open batch
  AO22x1_ASAP7_75t_L eco1_open_mux (.A1(valid), .A2(last), .B1(valid_n), .B2(open_n), .Y(open_mux_n));
  NOR2x1_ASAP7_75t_L eco1_open_d (.A(reset), .B(open_mux_n), .Y(open_d));

  // count: carry_n[k] is 0 when a malformed last beat carries into bit k.
  // The ones below bit k come straight from the flops, so only the last
  // gate waits for the beat.
  NAND3x1_ASAP7_75t_L eco1_malformed (.A(valid), .B(last), .C(left_any[8]), .Y(malformed_n));
  OR4x1_ASAP7_75t_L eco1_zeros_group_0 (.A(count_n[0]), .B(count_n[1]), .C(count_n[2]), .D(count_n[3]), .Y(zeros_group[0]));
  OR4x1_ASAP7_75t_L eco1_zeros_group_1 (.A(count_n[4]), .B(count_n[5]), .C(count_n[6]), .D(count_n[7]), .Y(zeros_group[1]));
  OR4x1_ASAP7_75t_L eco1_zeros_group_2 (.A(count_n[8]), .B(count_n[9]), .C(count_n[10]), .D(count_n[11]), .Y(zeros_group[2]));
  assign zeros_below[1] = count_n[0];
  OR2x2_ASAP7_75t_L eco1_zeros_below_2 (.A(count_n[0]), .B(count_n[1]), .Y(zeros_below[2]));
  OR3x1_ASAP7_75t_L eco1_zeros_below_3 (.A(count_n[0]), .B(count_n[1]), .C(count_n[2]), .Y(zeros_below[3]));
  assign zeros_below[4] = zeros_group[0];
  OR2x2_ASAP7_75t_L eco1_zeros_below_5 (.A(zeros_group[0]), .B(count_n[4]), .Y(zeros_below[5]));
  OR3x1_ASAP7_75t_L eco1_zeros_below_6 (.A(zeros_group[0]), .B(count_n[4]), .C(count_n[5]), .Y(zeros_below[6]));
  OR4x1_ASAP7_75t_L eco1_zeros_below_7 (.A(zeros_group[0]), .B(count_n[4]), .C(count_n[5]), .D(count_n[6]), .Y(zeros_below[7]));
  OR2x2_ASAP7_75t_L eco1_zeros_below_8 (.A(zeros_group[0]), .B(zeros_group[1]), .Y(zeros_below[8]));
  OR3x1_ASAP7_75t_L eco1_zeros_below_9 (.A(zeros_group[0]), .B(zeros_group[1]), .C(count_n[8]), .Y(zeros_below[9]));
  OR4x1_ASAP7_75t_L eco1_zeros_below_10 (.A(zeros_group[0]), .B(zeros_group[1]), .C(count_n[8]), .D(count_n[9]), .Y(zeros_below[10]));
  OR5x1_ASAP7_75t_L eco1_zeros_below_11 (.A(zeros_group[0]), .B(zeros_group[1]), .C(count_n[8]), .D(count_n[9]), .E(count_n[10]), .Y(zeros_below[11]));
  OR3x1_ASAP7_75t_L eco1_zeros_below_12 (.A(zeros_group[0]), .B(zeros_group[1]), .C(zeros_group[2]), .Y(zeros_below[12]));
  OR4x1_ASAP7_75t_L eco1_zeros_below_13 (.A(zeros_group[0]), .B(zeros_group[1]), .C(zeros_group[2]), .D(count_n[12]), .Y(zeros_below[13]));
  OR5x1_ASAP7_75t_L eco1_zeros_below_14 (.A(zeros_group[0]), .B(zeros_group[1]), .C(zeros_group[2]), .D(count_n[12]), .E(count_n[13]), .Y(zeros_below[14]));
  OR2x2_ASAP7_75t_L eco1_zeros_below_15 (.A(zeros_below[14]), .B(count_n[14]), .Y(zeros_below[15]));
  assign carry_n[0] = malformed_n;
  OR2x2_ASAP7_75t_L eco1_carry_1 (.A(malformed_n), .B(zeros_below[1]), .Y(carry_n[1]));
  OR2x2_ASAP7_75t_L eco1_carry_2 (.A(malformed_n), .B(zeros_below[2]), .Y(carry_n[2]));
  OR2x2_ASAP7_75t_L eco1_carry_3 (.A(malformed_n), .B(zeros_below[3]), .Y(carry_n[3]));
  OR2x2_ASAP7_75t_L eco1_carry_4 (.A(malformed_n), .B(zeros_below[4]), .Y(carry_n[4]));
  OR2x2_ASAP7_75t_L eco1_carry_5 (.A(malformed_n), .B(zeros_below[5]), .Y(carry_n[5]));
  OR2x2_ASAP7_75t_L eco1_carry_6 (.A(malformed_n), .B(zeros_below[6]), .Y(carry_n[6]));
  OR2x2_ASAP7_75t_L eco1_carry_7 (.A(malformed_n), .B(zeros_below[7]), .Y(carry_n[7]));
  OR2x2_ASAP7_75t_L eco1_carry_8 (.A(malformed_n), .B(zeros_below[8]), .Y(carry_n[8]));
  OR2x2_ASAP7_75t_L eco1_carry_9 (.A(malformed_n), .B(zeros_below[9]), .Y(carry_n[9]));
  OR2x2_ASAP7_75t_L eco1_carry_10 (.A(malformed_n), .B(zeros_below[10]), .Y(carry_n[10]));
  OR2x2_ASAP7_75t_L eco1_carry_11 (.A(malformed_n), .B(zeros_below[11]), .Y(carry_n[11]));
  OR2x2_ASAP7_75t_L eco1_carry_12 (.A(malformed_n), .B(zeros_below[12]), .Y(carry_n[12]));
  OR2x2_ASAP7_75t_L eco1_carry_13 (.A(malformed_n), .B(zeros_below[13]), .Y(carry_n[13]));
  OR2x2_ASAP7_75t_L eco1_carry_14 (.A(malformed_n), .B(zeros_below[14]), .Y(carry_n[14]));
  OR2x2_ASAP7_75t_L eco1_carry_15 (.A(malformed_n), .B(zeros_below[15]), .Y(carry_n[15]));
  XNOR2x1_ASAP7_75t_L eco1_sum_0 (.A(count_n[0]), .B(carry_n[0]), .Y(count_sum_n[0]));
  XNOR2x1_ASAP7_75t_L eco1_sum_1 (.A(count_n[1]), .B(carry_n[1]), .Y(count_sum_n[1]));
  XNOR2x1_ASAP7_75t_L eco1_sum_2 (.A(count_n[2]), .B(carry_n[2]), .Y(count_sum_n[2]));
  XNOR2x1_ASAP7_75t_L eco1_sum_3 (.A(count_n[3]), .B(carry_n[3]), .Y(count_sum_n[3]));
  XNOR2x1_ASAP7_75t_L eco1_sum_4 (.A(count_n[4]), .B(carry_n[4]), .Y(count_sum_n[4]));
  XNOR2x1_ASAP7_75t_L eco1_sum_5 (.A(count_n[5]), .B(carry_n[5]), .Y(count_sum_n[5]));
  XNOR2x1_ASAP7_75t_L eco1_sum_6 (.A(count_n[6]), .B(carry_n[6]), .Y(count_sum_n[6]));
  XNOR2x1_ASAP7_75t_L eco1_sum_7 (.A(count_n[7]), .B(carry_n[7]), .Y(count_sum_n[7]));
  XNOR2x1_ASAP7_75t_L eco1_sum_8 (.A(count_n[8]), .B(carry_n[8]), .Y(count_sum_n[8]));
  XNOR2x1_ASAP7_75t_L eco1_sum_9 (.A(count_n[9]), .B(carry_n[9]), .Y(count_sum_n[9]));
  XNOR2x1_ASAP7_75t_L eco1_sum_10 (.A(count_n[10]), .B(carry_n[10]), .Y(count_sum_n[10]));
  XNOR2x1_ASAP7_75t_L eco1_sum_11 (.A(count_n[11]), .B(carry_n[11]), .Y(count_sum_n[11]));
  XNOR2x1_ASAP7_75t_L eco1_sum_12 (.A(count_n[12]), .B(carry_n[12]), .Y(count_sum_n[12]));
  XNOR2x1_ASAP7_75t_L eco1_sum_13 (.A(count_n[13]), .B(carry_n[13]), .Y(count_sum_n[13]));
  XNOR2x1_ASAP7_75t_L eco1_sum_14 (.A(count_n[14]), .B(carry_n[14]), .Y(count_sum_n[14]));
  XNOR2x1_ASAP7_75t_L eco1_sum_15 (.A(count_n[15]), .B(carry_n[15]), .Y(count_sum_n[15]));
  NOR2x1_ASAP7_75t_L eco1_count_d_0 (.A(reset), .B(count_sum_n[0]), .Y(count_d[0]));
  NOR2x1_ASAP7_75t_L eco1_count_d_1 (.A(reset), .B(count_sum_n[1]), .Y(count_d[1]));
  NOR2x1_ASAP7_75t_L eco1_count_d_2 (.A(reset), .B(count_sum_n[2]), .Y(count_d[2]));
  NOR2x1_ASAP7_75t_L eco1_count_d_3 (.A(reset), .B(count_sum_n[3]), .Y(count_d[3]));
  NOR2x1_ASAP7_75t_L eco1_count_d_4 (.A(reset), .B(count_sum_n[4]), .Y(count_d[4]));
  NOR2x1_ASAP7_75t_L eco1_count_d_5 (.A(reset), .B(count_sum_n[5]), .Y(count_d[5]));
  NOR2x1_ASAP7_75t_L eco1_count_d_6 (.A(reset), .B(count_sum_n[6]), .Y(count_d[6]));
  NOR2x1_ASAP7_75t_L eco1_count_d_7 (.A(reset), .B(count_sum_n[7]), .Y(count_d[7]));
  NOR2x1_ASAP7_75t_L eco1_count_d_8 (.A(reset), .B(count_sum_n[8]), .Y(count_d[8]));
  NOR2x1_ASAP7_75t_L eco1_count_d_9 (.A(reset), .B(count_sum_n[9]), .Y(count_d[9]));
  NOR2x1_ASAP7_75t_L eco1_count_d_10 (.A(reset), .B(count_sum_n[10]), .Y(count_d[10]));
  NOR2x1_ASAP7_75t_L eco1_count_d_11 (.A(reset), .B(count_sum_n[11]), .Y(count_d[11]));
  NOR2x1_ASAP7_75t_L eco1_count_d_12 (.A(reset), .B(count_sum_n[12]), .Y(count_d[12]));
  NOR2x1_ASAP7_75t_L eco1_count_d_13 (.A(reset), .B(count_sum_n[13]), .Y(count_d[13]));
  NOR2x1_ASAP7_75t_L eco1_count_d_14 (.A(reset), .B(count_sum_n[14]), .Y(count_d[14]));
  NOR2x1_ASAP7_75t_L eco1_count_d_15 (.A(reset), .B(count_sum_n[15]), .Y(count_d[15]));

  // flops, named as synthesis names them
  SDFHx1_ASAP7_75t_L \u_load_errors.open_q$_DFFE_PP_ (.CLK(clk), .D(open_d), .QN(open_n));
  SDFHx1_ASAP7_75t_L \u_load_errors.left_q[0]$_DFFE_PP_ (.CLK(clk), .D(left_d[0]), .QN(left_q_n[0]));
  SDFHx1_ASAP7_75t_L \u_load_errors.left_q[1]$_DFFE_PP_ (.CLK(clk), .D(left_d[1]), .QN(left_q_n[1]));
  SDFHx1_ASAP7_75t_L \u_load_errors.left_q[2]$_DFFE_PP_ (.CLK(clk), .D(left_d[2]), .QN(left_q_n[2]));
  SDFHx1_ASAP7_75t_L \u_load_errors.left_q[3]$_DFFE_PP_ (.CLK(clk), .D(left_d[3]), .QN(left_q_n[3]));
  SDFHx1_ASAP7_75t_L \u_load_errors.left_q[4]$_DFFE_PP_ (.CLK(clk), .D(left_d[4]), .QN(left_q_n[4]));
  SDFHx1_ASAP7_75t_L \u_load_errors.left_q[5]$_DFFE_PP_ (.CLK(clk), .D(left_d[5]), .QN(left_q_n[5]));
  SDFHx1_ASAP7_75t_L \u_load_errors.left_q[6]$_DFFE_PP_ (.CLK(clk), .D(left_d[6]), .QN(left_q_n[6]));
  SDFHx1_ASAP7_75t_L \u_load_errors.left_q[7]$_DFFE_PP_ (.CLK(clk), .D(left_d[7]), .QN(left_q_n[7]));
  SDFHx1_ASAP7_75t_L \u_load_errors.left_q[8]$_DFFE_PP_ (.CLK(clk), .D(left_d[8]), .QN(left_q_n[8]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[0]$_DFFE_PP_ (.CLK(clk), .D(count_d[0]), .QN(count_n[0]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[1]$_DFFE_PP_ (.CLK(clk), .D(count_d[1]), .QN(count_n[1]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[2]$_DFFE_PP_ (.CLK(clk), .D(count_d[2]), .QN(count_n[2]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[3]$_DFFE_PP_ (.CLK(clk), .D(count_d[3]), .QN(count_n[3]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[4]$_DFFE_PP_ (.CLK(clk), .D(count_d[4]), .QN(count_n[4]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[5]$_DFFE_PP_ (.CLK(clk), .D(count_d[5]), .QN(count_n[5]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[6]$_DFFE_PP_ (.CLK(clk), .D(count_d[6]), .QN(count_n[6]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[7]$_DFFE_PP_ (.CLK(clk), .D(count_d[7]), .QN(count_n[7]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[8]$_DFFE_PP_ (.CLK(clk), .D(count_d[8]), .QN(count_n[8]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[9]$_DFFE_PP_ (.CLK(clk), .D(count_d[9]), .QN(count_n[9]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[10]$_DFFE_PP_ (.CLK(clk), .D(count_d[10]), .QN(count_n[10]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[11]$_DFFE_PP_ (.CLK(clk), .D(count_d[11]), .QN(count_n[11]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[12]$_DFFE_PP_ (.CLK(clk), .D(count_d[12]), .QN(count_n[12]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[13]$_DFFE_PP_ (.CLK(clk), .D(count_d[13]), .QN(count_n[13]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[14]$_DFFE_PP_ (.CLK(clk), .D(count_d[14]), .QN(count_n[14]));
  SDFHx1_ASAP7_75t_L \u_load_errors.count_q[15]$_DFFE_PP_ (.CLK(clk), .D(count_d[15]), .QN(count_n[15]));

  // read path: word 7 gives the count, word 6 the revision in bit 16
  NOR4xp75_ASAP7_75t_L eco1_word_low (.A(araddr[5]), .B(araddr[6]), .C(araddr[7]), .D(araddr[8]), .Y(word_low));
  NOR3x1_ASAP7_75t_L eco1_word_high (.A(araddr[9]), .B(araddr[10]), .C(araddr[11]), .Y(word_high));
  INVx1_ASAP7_75t_L eco1_araddr2_inv (.A(araddr[2]), .Y(araddr2_n));
  AND5x1_ASAP7_75t_L eco1_word6 (.A(araddr2_n), .B(araddr[3]), .C(araddr[4]), .D(word_low), .E(word_high), .Y(word6));
  AND5x1_ASAP7_75t_L eco1_word7 (.A(araddr[2]), .B(araddr[3]), .C(araddr[4]), .D(word_low), .E(word_high), .Y(word7));
  // The read data flops' clock comes about 270 ps after a port's edge at FF,
  // so each decoded word is delayed once here rather than in every bit.
  HB4xp67_ASAP7_75t_L eco1_word7_delay_0 (.A(word7), .Y(word7_delay[0]));
  HB4xp67_ASAP7_75t_L eco1_word7_delay_1 (.A(word7_delay[0]), .Y(word7_delay[1]));
  HB4xp67_ASAP7_75t_L eco1_word7_delay_2 (.A(word7_delay[1]), .Y(word7_delay[2]));
  INVx1_ASAP7_75t_L eco1_word7_inv (.A(word7_delay[2]), .Y(word7_n));
  HB4xp67_ASAP7_75t_L eco1_word6_delay_0 (.A(word6), .Y(word6_delay[0]));
  HB4xp67_ASAP7_75t_L eco1_word6_delay_1 (.A(word6_delay[0]), .Y(word6_delay[1]));
  HB4xp67_ASAP7_75t_L eco1_word6_delay_2 (.A(word6_delay[1]), .Y(word6_delay[2]));
  NOR2x1_ASAP7_75t_L eco1_count_read_0 (.A(word7_n), .B(count_n[0]), .Y(count_read[0]));
  NOR2x1_ASAP7_75t_L eco1_count_read_1 (.A(word7_n), .B(count_n[1]), .Y(count_read[1]));
  NOR2x1_ASAP7_75t_L eco1_count_read_2 (.A(word7_n), .B(count_n[2]), .Y(count_read[2]));
  NOR2x1_ASAP7_75t_L eco1_count_read_3 (.A(word7_n), .B(count_n[3]), .Y(count_read[3]));
  NOR2x1_ASAP7_75t_L eco1_count_read_4 (.A(word7_n), .B(count_n[4]), .Y(count_read[4]));
  NOR2x1_ASAP7_75t_L eco1_count_read_5 (.A(word7_n), .B(count_n[5]), .Y(count_read[5]));
  NOR2x1_ASAP7_75t_L eco1_count_read_6 (.A(word7_n), .B(count_n[6]), .Y(count_read[6]));
  NOR2x1_ASAP7_75t_L eco1_count_read_7 (.A(word7_n), .B(count_n[7]), .Y(count_read[7]));
  NOR2x1_ASAP7_75t_L eco1_count_read_8 (.A(word7_n), .B(count_n[8]), .Y(count_read[8]));
  NOR2x1_ASAP7_75t_L eco1_count_read_9 (.A(word7_n), .B(count_n[9]), .Y(count_read[9]));
  NOR2x1_ASAP7_75t_L eco1_count_read_10 (.A(word7_n), .B(count_n[10]), .Y(count_read[10]));
  NOR2x1_ASAP7_75t_L eco1_count_read_11 (.A(word7_n), .B(count_n[11]), .Y(count_read[11]));
  NOR2x1_ASAP7_75t_L eco1_count_read_12 (.A(word7_n), .B(count_n[12]), .Y(count_read[12]));
  NOR2x1_ASAP7_75t_L eco1_count_read_13 (.A(word7_n), .B(count_n[13]), .Y(count_read[13]));
  NOR2x1_ASAP7_75t_L eco1_count_read_14 (.A(word7_n), .B(count_n[14]), .Y(count_read[14]));
  NOR2x1_ASAP7_75t_L eco1_count_read_15 (.A(word7_n), .B(count_n[15]), .Y(count_read[15]));
  OR2x2_ASAP7_75t_L eco1_read_0 (.A(read_value[0]), .B(count_read[0]), .Y(read_data[0]));
  OR2x2_ASAP7_75t_L eco1_read_1 (.A(read_value[1]), .B(count_read[1]), .Y(read_data[1]));
  OR2x2_ASAP7_75t_L eco1_read_2 (.A(read_value[2]), .B(count_read[2]), .Y(read_data[2]));
  OR2x2_ASAP7_75t_L eco1_read_3 (.A(read_value[3]), .B(count_read[3]), .Y(read_data[3]));
  OR2x2_ASAP7_75t_L eco1_read_4 (.A(read_value[4]), .B(count_read[4]), .Y(read_data[4]));
  OR2x2_ASAP7_75t_L eco1_read_5 (.A(read_value[5]), .B(count_read[5]), .Y(read_data[5]));
  OR2x2_ASAP7_75t_L eco1_read_6 (.A(read_value[6]), .B(count_read[6]), .Y(read_data[6]));
  OR2x2_ASAP7_75t_L eco1_read_7 (.A(read_value[7]), .B(count_read[7]), .Y(read_data[7]));
  OR2x2_ASAP7_75t_L eco1_read_8 (.A(read_value[8]), .B(count_read[8]), .Y(read_data[8]));
  OR2x2_ASAP7_75t_L eco1_read_9 (.A(read_value[9]), .B(count_read[9]), .Y(read_data[9]));
  OR2x2_ASAP7_75t_L eco1_read_10 (.A(read_value[10]), .B(count_read[10]), .Y(read_data[10]));
  OR2x2_ASAP7_75t_L eco1_read_11 (.A(read_value[11]), .B(count_read[11]), .Y(read_data[11]));
  OR2x2_ASAP7_75t_L eco1_read_12 (.A(read_value[12]), .B(count_read[12]), .Y(read_data[12]));
  OR2x2_ASAP7_75t_L eco1_read_13 (.A(read_value[13]), .B(count_read[13]), .Y(read_data[13]));
  OR2x2_ASAP7_75t_L eco1_read_14 (.A(read_value[14]), .B(count_read[14]), .Y(read_data[14]));
  OR2x2_ASAP7_75t_L eco1_read_15 (.A(read_value[15]), .B(count_read[15]), .Y(read_data[15]));
  OR2x2_ASAP7_75t_L eco1_read_16 (.A(read_value[16]), .B(word6_delay[2]), .Y(read_data[16]));

endmodule
