// ECO 1 netlist change in the slice, stepping B: the issue window takes slot s of a
// read word as valid only when slots 0 to s are all valid. flow/slice/eco1.tcl adds
// these cells to the routed slice, takes read_valid from the vector read selects
// and moves the window's loads of each select onto leading_valid, or onto
// leading_valid_n where the window takes the select through an inverter.
module svr_eco1_slice_b (
  input  wire [15:0] read_valid,
  output wire        leading_valid[1],
  output wire        leading_valid_n[2],
  output wire        leading_valid_n[3],
  output wire        leading_valid_n[4],
  output wire        leading_valid_n[5],
  output wire        leading_valid_n[6],
  output wire        leading_valid_n[7],
  output wire        leading_valid[8],
  output wire        leading_valid[9],
  output wire        leading_valid[10],
  output wire        leading_valid[11],
  output wire        leading_valid[12],
  output wire        leading_valid[13],
  output wire        leading_valid[14],
  output wire        leading_valid[15]
);

  wire group0, group1, group2;
  wire run5, run6, run9, run10, run13, run14, run15;

  // groups of four slots and the runs inside them
  AND4x2_ASAP7_75t_L eco1_group0 (.A(read_valid[0]), .B(read_valid[1]), .C(read_valid[2]), .D(read_valid[3]), .Y(group0));
  AND4x2_ASAP7_75t_L eco1_group1 (.A(read_valid[4]), .B(read_valid[5]), .C(read_valid[6]), .D(read_valid[7]), .Y(group1));
  AND4x1_ASAP7_75t_L eco1_group2 (.A(read_valid[8]), .B(read_valid[9]), .C(read_valid[10]), .D(read_valid[11]), .Y(group2));
  AND2x2_ASAP7_75t_L eco1_run5 (.A(read_valid[4]), .B(read_valid[5]), .Y(run5));
  AND3x1_ASAP7_75t_L eco1_run6 (.A(read_valid[4]), .B(read_valid[5]), .C(read_valid[6]), .Y(run6));
  AND2x2_ASAP7_75t_L eco1_run9 (.A(read_valid[8]), .B(read_valid[9]), .Y(run9));
  AND3x1_ASAP7_75t_L eco1_run10 (.A(read_valid[8]), .B(read_valid[9]), .C(read_valid[10]), .Y(run10));
  AND2x2_ASAP7_75t_L eco1_run13 (.A(read_valid[12]), .B(read_valid[13]), .Y(run13));
  AND3x1_ASAP7_75t_L eco1_run14 (.A(read_valid[12]), .B(read_valid[13]), .C(read_valid[14]), .Y(run14));
  AND4x1_ASAP7_75t_L eco1_run15 (.A(read_valid[12]), .B(read_valid[13]), .C(read_valid[14]), .D(read_valid[15]), .Y(run15));

  // slots 1 to 3
  AND2x2_ASAP7_75t_L eco1_slot1 (.A(read_valid[0]), .B(read_valid[1]), .Y(leading_valid[1]));
  NAND3x1_ASAP7_75t_L eco1_slot2 (.A(read_valid[0]), .B(read_valid[1]), .C(read_valid[2]), .Y(leading_valid_n[2]));
  NAND4xp75_ASAP7_75t_L eco1_slot3 (.A(read_valid[0]), .B(read_valid[1]), .C(read_valid[2]), .D(read_valid[3]), .Y(leading_valid_n[3]));

  // slots 4 to 15, the groups below and the run in their own group
  NAND2x1_ASAP7_75t_L eco1_slot4 (.A(group0), .B(read_valid[4]), .Y(leading_valid_n[4]));
  NAND2x1_ASAP7_75t_L eco1_slot5 (.A(group0), .B(run5), .Y(leading_valid_n[5]));
  NAND2x1_ASAP7_75t_L eco1_slot6 (.A(group0), .B(run6), .Y(leading_valid_n[6]));
  NAND2x1_ASAP7_75t_L eco1_slot7 (.A(group0), .B(group1), .Y(leading_valid_n[7]));
  AND3x1_ASAP7_75t_L eco1_slot8 (.A(group0), .B(group1), .C(read_valid[8]), .Y(leading_valid[8]));
  AND3x1_ASAP7_75t_L eco1_slot9 (.A(group0), .B(group1), .C(run9), .Y(leading_valid[9]));
  AND3x1_ASAP7_75t_L eco1_slot10 (.A(group0), .B(group1), .C(run10), .Y(leading_valid[10]));
  AND3x1_ASAP7_75t_L eco1_slot11 (.A(group0), .B(group1), .C(group2), .Y(leading_valid[11]));
  AND4x1_ASAP7_75t_L eco1_slot12 (.A(group0), .B(group1), .C(group2), .D(read_valid[12]), .Y(leading_valid[12]));
  AND4x1_ASAP7_75t_L eco1_slot13 (.A(group0), .B(group1), .C(group2), .D(run13), .Y(leading_valid[13]));
  AND4x1_ASAP7_75t_L eco1_slot14 (.A(group0), .B(group1), .C(group2), .D(run14), .Y(leading_valid[14]));
  AND4x1_ASAP7_75t_L eco1_slot15 (.A(group0), .B(group1), .C(group2), .D(run15), .Y(leading_valid[15]));

endmodule
