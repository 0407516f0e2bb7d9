// The reorder's sort, cut out: its outputs, which depend on its state alone,
// come from the miter's free inputs and are shared by both copies.
module svr_top_sort (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              start,
  input  logic              abandon,
  input  logic              apply,
  input  logic [7:0][14:0]  window_evaluated,
  input  logic [7:0][14:0]  window_passed,
  input  logic [7:0][15:0]  cost,
  input  logic [7:0][2:0]   order,
  input  logic [3:0]        order_count,
  output logic              busy,
  output logic              result_valid,
  output logic [7:0][2:0]   result_order
);

  assign busy = reorder_report_miter.sort_busy;
  assign result_valid = reorder_report_miter.sort_result_valid;
  assign result_order = reorder_report_miter.sort_result_order;

endmodule
