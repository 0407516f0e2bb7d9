// Unknown control outputs of svr_top after reset, from an all-X start
//
// Every flop starts unknown. Both resets are held for their minimum low time,
// then the design idles and runs a commit and two short batches. From the
// edge on which each reset has acted, the control outputs of its domain are
// sampled at every falling clk edge and must never be X or Z.
`timescale 1ps/100fs

module xprop_tb;

  localparam real HALF_PERIOD = 444.5;
  localparam real DRIVE_DELAY = 100.0;
  localparam int RESET_CYCLES = 4;
  // The core reset passes five registers (two synchronizer flops, two tree
  // stages and the slice's or the top's last stage), so core flops take their
  // reset value on the sixth clk edge. The register reset passes only the two
  // synchronizer flops.
  localparam int CORE_RESET_EDGES = 6;
  localparam int REGISTER_RESET_EDGES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int REPORTED = 5;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [23:0]  scan_out;

  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [511:0] ld_data = '0;
  logic         ld_last = 1'b0;
  logic [10:0]  ld_rows = '0;

  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         res_last;

  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  svr_top dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .ld_rows       (ld_rows),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready)
  );

  // clocks
  // Both rise in one step, so reg_clk rises on every second clk edge.
  int clk_edges = 0;
  int reg_edges = 0;

  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      reg_clk = !reg_clk;
      clk_edges++;
      if (reg_clk) reg_edges++;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  // unknown outputs
  int samples = 0;
  int unknowns = 0;

  task automatic sample(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORTED)
        $display("unknown %s = %b at clk cycle %0d", name, value, clk_edges);
    end
  endtask

  always @(negedge clk) begin
    if (clk_edges >= CORE_RESET_EDGES) begin
      sample("ld_ready", ld_ready);
      sample("res_valid", res_valid);
      sample("res_last", res_last);
    end
    if (reg_edges >= REGISTER_RESET_EDGES) begin
      sample("s_axil_awready", s_axil_awready);
      sample("s_axil_wready", s_axil_wready);
      sample("s_axil_arready", s_axil_arready);
      sample("s_axil_bvalid", s_axil_bvalid);
      sample("s_axil_rvalid", s_axil_rvalid);
    end
  end

  // register port
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    @(posedge reg_clk) #DRIVE_DELAY;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge reg_clk);
      if (s_axil_awready) s_axil_awvalid <= 1'b0;
      if (s_axil_wready) s_axil_wvalid <= 1'b0;
      #DRIVE_DELAY;
    end
    do @(posedge reg_clk); while (s_axil_bvalid !== 1'b1);
    #DRIVE_DELAY;
    s_axil_bready = 1'b0;
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    @(posedge reg_clk) #DRIVE_DELAY;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do @(posedge reg_clk); while (s_axil_arready !== 1'b1);
    #DRIVE_DELAY;
    s_axil_arvalid = 1'b0;
    do @(posedge reg_clk); while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    #DRIVE_DELAY;
    s_axil_rready = 1'b0;
  endtask

  // load stream
  task automatic load_batch(int rows);
    int beats = rows == 0 ? 1 : 2 * ((rows + 7) / 8);
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk) #DRIVE_DELAY;
      ld_valid = 1'b1;
      ld_rows = rows;
      ld_last = beat == beats - 1;
      for (int lane = 0; lane < 16; lane++) ld_data[32 * lane +: 32] = $urandom_range(0, 1000);
      do @(posedge clk); while (ld_ready !== 1'b1);
      #DRIVE_DELAY;
      ld_valid = 1'b0;
      ld_last = 1'b0;
    end
  endtask

  int result_beats = 0;
  int result_batches = 0;

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      result_beats++;
      if (res_last === 1'b1) result_batches++;
    end
  end

  // sequence
  logic [31:0] identity;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #DRIVE_DELAY rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #DRIVE_DELAY reg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    register_read(12'h000, identity);
    if (identity !== svr_pkg::ID_VALUE) $error("ID reads %h", identity);
    register_write(12'h100, 32'h1);
    register_write(12'h104, 32'd100);
    register_write(12'h108, 32'd600);
    register_write(12'h004, 32'h1);
    res_ready = 1'b1;
    load_batch(16);
    load_batch(13);
    while (result_batches < 2) @(posedge clk);
    repeat (50) @(posedge clk);

    $display("%s  control outputs known after reset: %0d unknown of %0d samples over %0d clk cycles, %0d batches out (bound: 0 unknown)",
             unknowns == 0 ? "PASS" : "FAIL", unknowns, samples, clk_edges, result_batches);
    if (unknowns != 0) $error("%0d unknown control output samples", unknowns);
    $finish;
  end

  initial begin
    #(2 * HALF_PERIOD * WATCHDOG_CYCLES);
    $display("FAIL  control outputs known after reset: traffic did not finish in %0d clk cycles, %0d unknown samples",
             WATCHDOG_CYCLES, unknowns);
    $error("watchdog");
    $finish;
  end

endmodule
