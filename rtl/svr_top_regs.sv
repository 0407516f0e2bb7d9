// AXI4-Lite register file on reg_clk. It holds the shadow program that the
// port writes and the committed program that the core takes. A commit copies
// the shadow into the committed program and raises a request level, and we
// hold the write response until the core acknowledges. No further write is
// accepted until the acknowledge has fallen again.
module svr_top_regs (
  input  logic              reg_clk,
  input  logic              reset_n,

  input  logic [11:0]       s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [11:0]       s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  input  logic              commit_ack,
  input  logic [31:0]       order_value,
  input  logic [31:0]       batches,
  input  logic [15:0]       sorts,
  output logic              commit_request,
  output logic [7:0][3:0]   committed_control,
  output logic [7:0][31:0]  committed_low,
  output logic [7:0][31:0]  committed_high,
  output logic [7:0][15:0]  committed_cost
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_COMMIT = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_ORDER = 10'h003;
  localparam logic [9:0] WORD_BATCHES = 10'h004;
  localparam logic [9:0] WORD_SORTS = 10'h005;
  localparam logic [9:0] WORD_CONFIG = 10'h006;

  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'd8, 4'd8, 4'(svr_pkg::LANES)};

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // handshake state
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_held_q;
  logic [9:0]  aw_word_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        bvalid_q;
  logic        b_wait_q;
  logic        request_q;
  logic        pending_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        write_fire;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        commit_write;
  logic        ack_seen;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        b_wait_next;
  logic        pending_next;
  logic        rvalid_next;
  logic        write_busy_next;

  // Ready is forced low from the synchronizer edge on, so nothing is accepted
  // at the edge where the register file enters reset.
  assign s_axil_awready = awready_q && reset_n;
  assign s_axil_wready = wready_q && reset_n;
  assign s_axil_arready = arready_q && reset_n;

  assign aw_fire = s_axil_awvalid && s_axil_awready;
  assign w_fire = s_axil_wvalid && s_axil_wready;
  assign ar_fire = s_axil_arvalid && s_axil_arready;

  assign write_fire = (aw_held_q || aw_fire) && (w_held_q || w_fire);
  assign write_word = aw_held_q ? aw_word_q : s_axil_awaddr[11:2];
  assign write_data = w_held_q ? w_data_q : s_axil_wdata;
  assign write_strb = w_held_q ? w_strb_q : s_axil_wstrb;
  assign commit_write = write_fire && write_word == WORD_COMMIT && write_strb[0] && write_data[0];
  assign ack_seen = request_q && commit_ack;

  assign aw_held_next = (aw_held_q || aw_fire) && !write_fire;
  assign w_held_next = (w_held_q || w_fire) && !write_fire;
  assign bvalid_next = (bvalid_q && !s_axil_bready) || (write_fire && !commit_write) || ack_seen;
  assign b_wait_next = commit_write || (b_wait_q && !ack_seen);
  assign pending_next = commit_write || (pending_q && (request_q || commit_ack));
  assign rvalid_next = ar_fire || (rvalid_q && !s_axil_rready);
  assign write_busy_next = bvalid_next || b_wait_next || pending_next;

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      b_wait_q <= 1'b0;
      request_q <= 1'b0;
      pending_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      awready_q <= !aw_held_next && !write_busy_next;
      wready_q <= !w_held_next && !write_busy_next;
      arready_q <= !rvalid_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      bvalid_q <= bvalid_next;
      b_wait_q <= b_wait_next;
      pending_q <= pending_next;
      rvalid_q <= rvalid_next;
      if (commit_write) begin
        request_q <= 1'b1;
      end else if (ack_seen) begin
        request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (aw_fire) begin
      aw_word_q <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end
  end

  // shadow and committed program
  logic [7:0][3:0]  shadow_control_q;
  logic [7:0][31:0] shadow_low_q;
  logic [7:0][31:0] shadow_high_q;
  logic [7:0][15:0] shadow_cost_q;
  logic [7:0][3:0]  committed_control_q;
  logic [7:0][31:0] committed_low_q;
  logic [7:0][31:0] committed_high_q;
  logic [7:0][15:0] committed_cost_q;

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      shadow_control_q <= '0;
      shadow_low_q <= '0;
      shadow_high_q <= '0;
      shadow_cost_q <= '0;
    end else if (write_fire && write_word[9:5] == 5'b00010) begin
      for (int p = 0; p < 8; p++) begin
        if (write_word[4:2] == 3'(p)) begin
          case (write_word[1:0])
            2'd0: shadow_control_q[p] <= 4'(merge_bytes({28'd0, shadow_control_q[p]}, write_data, write_strb));
            2'd1: shadow_low_q[p] <= merge_bytes(shadow_low_q[p], write_data, write_strb);
            2'd2: shadow_high_q[p] <= merge_bytes(shadow_high_q[p], write_data, write_strb);
            default: shadow_cost_q[p] <= 16'(merge_bytes({16'd0, shadow_cost_q[p]}, write_data, write_strb));
          endcase
        end
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      committed_control_q <= '0;
      committed_low_q <= '0;
      committed_high_q <= '0;
      committed_cost_q <= '0;
    end else if (commit_write) begin
      committed_control_q <= shadow_control_q;
      committed_low_q <= shadow_low_q;
      committed_high_q <= shadow_high_q;
      committed_cost_q <= shadow_cost_q;
    end
  end

  assign commit_request = request_q;
  assign committed_control = committed_control_q;
  assign committed_low = committed_low_q;
  assign committed_high = committed_high_q;
  assign committed_cost = committed_cost_q;

  // read data
  // ORDER, BATCHES and SORTS come straight from core flops, which is a timed
  // path of one clk period because the clocks share their edges.
  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    if (read_word[9:5] == 5'b00010) begin
      case (read_word[1:0])
        2'd0: read_value = {28'd0, shadow_control_q[read_word[4:2]]};
        2'd1: read_value = shadow_low_q[read_word[4:2]];
        2'd2: read_value = shadow_high_q[read_word[4:2]];
        default: read_value = {16'd0, shadow_cost_q[read_word[4:2]]};
      endcase
    end else begin
      case (read_word)
        WORD_ID: read_value = svr_pkg::ID_VALUE;
        WORD_STATUS: read_value = {31'd0, pending_q};
        WORD_ORDER: read_value = order_value;
        WORD_BATCHES: read_value = batches;
        WORD_SORTS: read_value = {16'd0, sorts};
        WORD_CONFIG: read_value = CONFIG_VALUE;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ar_fire) begin
      rdata_q <= read_value;
    end
  end

  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = 2'b00;

endmodule
