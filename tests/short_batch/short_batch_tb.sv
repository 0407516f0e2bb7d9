// Liveness of svr_top under load batches with too few beats, and the time of each issue window pass
`timescale 1ps/100fs

module short_batch_tb;

  localparam real HALF_PERIOD = 444.5;
  localparam real DRIVE_DELAY = 100.0;
  localparam int RESET_CYCLES = 4;
  localparam int SLICES = 8;
  localparam int MAX_ROWS = 1024;
  // Edges from the later of a batch's last load beat and the previous batch's
  // res_last to its own res_last, for one predicate: L of at most 12, a pass
  // of at most 128 + 9 cycles, then 127 more beats after the first.
  localparam int BOUND = 12 + 137 + 127;
  localparam int STALL_CYCLES = 10000;

  // A pass of the issue window over S words ends at most 16 * S + 16 cycles
  // after it starts. The window's pass end reaches the drain 5 cycles later,
  // the 9 cycles of an ordered pass less its window's 4.
  localparam int PASS_WORD_CYCLES = 16;
  localparam int PASS_EXTRA_CYCLES = 16;
  localparam int PASS_TO_DRAIN = 5;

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
  logic         res_ready = 1'b1;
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
    .scan_en(1'b0),
    .scan_in(24'd0),
    .*
  );

  // start contents
  // Printed before the first clock edge, so two seeds can be compared.
  initial begin
    $display("start slice 0 vector macro 0 word 1: %h", dut.u_slice0.u_vector.g_macro[0].u_ram.u_macro.memory[1]);
    $display("start slice 0 bank 0 word 1: %h", dut.u_slice0.u_crossbar.g_bank[0].u_ram.u_macro.memory[1]);
  end

  // With +full_words every word of vector macro 0 holds 16 valid rows of
  // bank 0, so the window issues one row a cycle and a short batch's pass
  // over S unwritten words comes closest to its bound. Written after the
  // start contents are printed.
  `define FILL_WORDS(slice) for (int word = 0; word < 64; word++) \
    dut.u_slice``slice.u_vector.g_macro[0].u_ram.u_macro.memory[word] = full_word;

  initial begin
    logic [255:0] full_word;
    for (int slot = 0; slot < 16; slot++) full_word[16 * slot +: 16] = {1'b1, 5'd0, 10'(8 * slot)};
    #1;
    if ($test$plusargs("full_words")) begin
      `FILL_WORDS(0)
      `FILL_WORDS(1)
      `FILL_WORDS(2)
      `FILL_WORDS(3)
      `FILL_WORDS(4)
      `FILL_WORDS(5)
      `FILL_WORDS(6)
      `FILL_WORDS(7)
    end
  end

  // clocks
  longint edges = 0;

  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      reg_clk = !reg_clk;
      edges++;
      #HALF_PERIOD;
      clk = 1'b0;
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

  // batch kinds
  typedef enum int {WHOLE, ONE_SHORT, SHORT, LONG} kind_t;

  function automatic int whole_beats(int rows);
    int kept = rows > MAX_ROWS ? MAX_ROWS : rows;
    return kept == 0 ? 1 : 2 * ((kept + 7) / 8);
  endfunction

  function automatic int words_of(int rows);
    int kept = rows > MAX_ROWS ? MAX_ROWS : rows;
    return (kept + 15) / 16;
  endfunction

  function automatic kind_t kind_of(int rows, int beats);
    int due = whole_beats(rows);
    if (beats == due) return WHOLE;
    if (beats == due - 1) return ONE_SHORT;
    return beats < due ? SHORT : LONG;
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      WHOLE:     return "whole";
      ONE_SHORT: return "one-short";
      SHORT:     return "short";
      default:   return "long";
    endcase
  endfunction

  // outstanding batches
  typedef struct {
    int    item;
    int    slice;
    int    rows;
    int    beats;
    kind_t kind;
    longint loaded;
    int bound;
  } batch_t;

  batch_t outstanding[$];
  longint previous_done = 0;
  int results = 0;
  int unexpected = 0;
  int beat_faults = 0;
  int beats_seen = 0;
  int beat_offset = 0;
  bit empty_program;
  int late = 0;
  int stalls = 0;
  int max_latency = 0;
  int max_latency_whole = 0;
  int max_latency_short = 0;
  bit stalled = 1'b0;
  bit watching = 1'b0;
  bit warmed = 1'b0;

  // Before the warm-up a batch of fewer beats than the words that its pass
  // reads can meet power-up contents, whose rows come in any order. Its pass
  // is then held only to the window's bound, in place of the 137 cycles of
  // an ordered pass.
  function automatic int batch_bound(int rows, int beats);
    int words = words_of(rows);
    int unordered = 12 + PASS_WORD_CYCLES * words + PASS_EXTRA_CYCLES + PASS_TO_DRAIN + 127;
    if (warmed || beats >= words || unordered < BOUND) return BOUND;
    return unordered;
  endfunction

  function automatic longint reference_edge(batch_t batch);
    return batch.loaded > previous_done ? batch.loaded : previous_done;
  endfunction

  // Handshakes are sampled at the falling edge before the rising edge that
  // takes them. Every port output comes from a flop, and the bench drives
  // only DRIVE_DELAY after a rising edge, so a task must not return on an edge.
  always @(negedge clk) begin
    if (watching && res_valid === 1'b1 && res_ready === 1'b1) beats_seen++;
    if (watching && res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1) begin
      // Under the empty program every row of a batch is a result, whatever
      // the words hold, so its beat count follows from R alone.
      if (empty_program && outstanding.size() != 0) begin
        automatic int rows = outstanding[0].rows > MAX_ROWS ? MAX_ROWS : outstanding[0].rows;
        automatic int expected = (rows == 0 ? 1 : (rows + 7) / 8) + beat_offset;
        if (beats_seen != expected) begin
          beat_faults++;
          $display("BEATS item %0d slice %0d rows %0d beats %0d: %0d result beats, %0d expected",
                   outstanding[0].item, outstanding[0].slice, outstanding[0].rows, outstanding[0].beats,
                   beats_seen, expected);
        end
      end
      beats_seen = 0;
      if (outstanding.size() == 0) begin
        unexpected++;
        $display("UNEXPECTED res_last at edge %0d with no batch outstanding", edges + 1);
      end else begin
        automatic batch_t batch = outstanding.pop_front();
        automatic int latency = int'(edges + 1 - reference_edge(batch));
        results++;
        if (latency > max_latency) max_latency = latency;
        if (batch.kind == WHOLE && latency > max_latency_whole) max_latency_whole = latency;
        if (batch.kind != WHOLE && latency > max_latency_short) max_latency_short = latency;
        $display("batch item %0d slice %0d rows %0d beats %0d (%s) loaded at edge %0d, res_last at edge %0d, %0d cycles",
                 batch.item, batch.slice, batch.rows, batch.beats, kind_name(batch.kind), batch.loaded, edges + 1, latency);
        if (latency > batch.bound) begin
          late++;
          $display("LATE item %0d slice %0d rows %0d beats %0d (%s): res_last %0d cycles after edge %0d, bound %0d",
                   batch.item, batch.slice, batch.rows, batch.beats, kind_name(batch.kind), latency,
                   reference_edge(batch), batch.bound);
        end
        previous_done = edges + 1;
      end
    end
  end

  // watchdog
  always @(negedge clk) begin
    if (!stalled && outstanding.size() != 0 && edges - reference_edge(outstanding[0]) > STALL_CYCLES) begin
      automatic batch_t batch = outstanding[0];
      stalled = 1'b1;
      stalls++;
      $display("STALL item %0d slice %0d rows %0d beats %0d (%s): no res_last in %0d cycles after edge %0d",
               batch.item, batch.slice, batch.rows, batch.beats, kind_name(batch.kind), STALL_CYCLES,
               reference_edge(batch));
    end
  end

  // issue window passes
  // A pass runs from the edge that takes the issue unit's start to the first
  // edge that takes its pass_end. Each slice is watched from its first reset.
  `define ISSUE(signal) {dut.u_slice7.u_issue.signal, dut.u_slice6.u_issue.signal, dut.u_slice5.u_issue.signal, \
    dut.u_slice4.u_issue.signal, dut.u_slice3.u_issue.signal, dut.u_slice2.u_issue.signal, \
    dut.u_slice1.u_issue.signal, dut.u_slice0.u_issue.signal}

  wire [SLICES-1:0]      issue_reset = `ISSUE(reset);
  wire [SLICES-1:0]      issue_start = `ISSUE(start);
  wire [SLICES-1:0][6:0] issue_words = `ISSUE(start_words);
  wire [SLICES-1:0]      issue_end = `ISSUE(pass_end);

  // +pass_word_cycles and +pass_extra_cycles replace the bound's two terms,
  // so that the self-test can make it too tight.
  int word_cycles = PASS_WORD_CYCLES;
  int extra_cycles = PASS_EXTRA_CYCLES;

  bit [SLICES-1:0] issue_armed = '0;
  bit [SLICES-1:0] pass_open = '0;
  longint pass_started[SLICES];
  int pass_words[SLICES];
  int passes_on_slice[SLICES] = '{default: 0};
  int passes = 0;
  int empty_passes = 0;
  int late_passes = 0;
  int pass_faults = 0;
  int longest_pass = 0;
  int longest_pass_words = 0;
  int nearest_slice = -1;
  int nearest_words = 0;
  int nearest_cycles = 0;

  // An empty pass (S = 0) sends one token without a read and is held to the
  // same formula, 16 cycles.
  function automatic int pass_bound(int words);
    return word_cycles * words + extra_cycles;
  endfunction

  // Closes a slice's pass at an edge, ended by pass_end or cut by another
  // event, and returns whether it ran over the bound.
  function automatic bit close_pass(int slice, longint at, string cut = "");
    int words = pass_words[slice];
    int cycles = int'(at - pass_started[slice]);
    int bound = pass_bound(words);
    pass_open[slice] = 1'b0;
    if (cycles > bound) begin
      late_passes++;
      $display("LATE_PASS slice %0d words %0d cycles %0d bound %0d: %s, start at edge %0d", slice, words, cycles, bound,
               cut == "" ? "ended" : cut, pass_started[slice]);
    end
    if (cut != "") return cycles > bound;
    passes++;
    passes_on_slice[slice]++;
    if (words == 0) empty_passes++;
    if (cycles > longest_pass) begin
      longest_pass = cycles;
      longest_pass_words = words;
    end
    if (nearest_slice < 0 || bound - cycles < pass_bound(nearest_words) - nearest_cycles) begin
      nearest_slice = slice;
      nearest_words = words;
      nearest_cycles = cycles;
    end
    return cycles > bound;
  endfunction

  function automatic void pass_fault(int slice, longint at, string what);
    pass_faults++;
    $display("PASS_FAULT slice %0d: %s at edge %0d", slice, what, at);
  endfunction

  always @(negedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (issue_reset[slice]) begin
        if (pass_open[slice]) void'(close_pass(slice, edges + 1, "cut by a core reset"));
        issue_armed[slice] = 1'b1;
      end else if (issue_armed[slice]) begin
        if (issue_end[slice] && pass_open[slice]) void'(close_pass(slice, edges + 1));
        else if (issue_end[slice]) pass_fault(slice, edges + 1, "pass_end with no pass");
        if (issue_start[slice]) begin
          if (pass_open[slice] && !close_pass(slice, edges + 1, "restarted"))
            pass_fault(slice, edges + 1, $sformatf("start within a pass of %0d words", pass_words[slice]));
          pass_open[slice] = 1'b1;
          pass_started[slice] = edges + 1;
          pass_words[slice] = int'(issue_words[slice]);
        end
      end
    end
  end

  // load stream
  int since_reset = 0;
  int sent = 0;
  int sent_kind[4] = '{0, 0, 0, 0};
  int short_on_slice[SLICES] = '{default: 0};
  int single_on_slice[SLICES] = '{default: 0};
  int one_short_on_slice[SLICES] = '{default: 0};

  task automatic send_batch(int item, int rows, int beats, output bit blocked);
    int waited;
    blocked = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      ld_valid = 1'b1;
      ld_rows = 11'(rows);
      ld_last = beat == beats - 1;
      for (int lane = 0; lane < 16; lane++) ld_data[32 * lane +: 32] = $urandom_range(0, 1000);
      waited = 0;
      forever begin
        @(negedge clk);
        if (ld_ready === 1'b1) break;
        waited++;
        if (stalled || waited > STALL_CYCLES) begin
          ld_valid = 1'b0;
          ld_last = 1'b0;
          blocked = 1'b1;
          if (!stalled) begin
            stalled = 1'b1;
            stalls++;
            $display("STALL item %0d slice %0d rows %0d beats %0d (%s): ld_ready low for %0d cycles with %0d batches outstanding",
                     item, since_reset % SLICES, rows, beats, kind_name(kind_of(rows, beats)), STALL_CYCLES,
                     outstanding.size());
          end
          return;
        end
      end
      @(posedge clk) #DRIVE_DELAY;
    end
    ld_valid = 1'b0;
    ld_last = 1'b0;

    begin
      batch_t batch;
      batch.item = item;
      batch.slice = since_reset % SLICES;
      batch.rows = rows;
      batch.beats = beats;
      batch.kind = kind_of(rows, beats);
      batch.loaded = edges;
      batch.bound = batch_bound(rows, beats);
      outstanding.push_back(batch);
      sent++;
      sent_kind[batch.kind]++;
      if (batch.kind == SHORT) short_on_slice[batch.slice]++;
      if (batch.kind == SHORT && beats == 1) single_on_slice[batch.slice]++;
      if (batch.kind == ONE_SHORT) one_short_on_slice[batch.slice]++;
      since_reset++;
    end
  endtask

  task automatic wait_results();
    while (outstanding.size() != 0 && !stalled) @(posedge clk);
    @(posedge clk) #DRIVE_DELAY;
  endtask

  // core reset
  int resets = 0;
  int dropped = 0;

  // The core reset reaches the core flops on the sixth edge, so batches are
  // counted as dropped only once it has acted.
  task automatic core_reset(string why);
    @(posedge clk) #DRIVE_DELAY;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #DRIVE_DELAY rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #DRIVE_DELAY;
    resets++;
    dropped += outstanding.size();
    $display("RESET core reset %s, released at edge %0d, %0d batches dropped", why, edges, outstanding.size());
    outstanding.delete();
    previous_done = edges;
    since_reset = 0;
    stalled = 1'b0;
  endtask

  // series
  typedef struct {
    int rows;
    int beats;
  } shape_t;

  shape_t series[$];

  // Short shapes: single beats with ld_rows above 16 and R = 1,024 with a few
  // beats. One-short shapes have 2 * ceil(R / 8) - 1 beats.
  shape_t short_shapes[12] = '{'{17, 1}, '{100, 1}, '{1024, 1}, '{2047, 1}, '{33, 1}, '{500, 1},
                               '{1024, 2}, '{1024, 4}, '{1024, 16}, '{1024, 63}, '{1024, 32}, '{300, 1}};
  shape_t one_short_shapes[6] = '{'{17, 5}, '{100, 25}, '{1024, 255}, '{9, 3}, '{1000, 249}, '{1, 1}};
  shape_t whole_shapes[6] = '{'{1024, 256}, '{100, 26}, '{13, 4}, '{0, 1}, '{16, 4}, '{2047, 256}};

  task automatic make_series(string name, int rounds);
    for (int round = 0; round < rounds; round++) begin
      if (name == "short") begin
        for (int index = 0; index < 12; index++) begin
          series.push_back(short_shapes[(index + 5 * round) % 12]);
          if (index % 2 == 1) series.push_back(one_short_shapes[(index / 2 + round) % 6]);
          if (index % 4 == 3) series.push_back(whole_shapes[(index / 4 + 3 * round) % 6]);
        end
      end else begin
        for (int index = 0; index < 6; index++) begin
          series.push_back(one_short_shapes[(index + round) % 6]);
          if (index % 2 == 1) series.push_back(whole_shapes[(index / 2 + 3 * round) % 6]);
        end
      end
    end
  endtask

  // sequence
  string series_name = "short";
  int rounds = 3;
  bit warmup;
  bit reset_before_series;
  logic [31:0] identity;
  logic [31:0] configuration;
  bit blocked;

  initial begin
    warmup = $test$plusargs("warmup");
    empty_program = $test$plusargs("empty_program");
    void'($value$plusargs("beat_offset=%d", beat_offset));
    reset_before_series = $test$plusargs("reset_before_series");
    void'($value$plusargs("series=%s", series_name));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("pass_word_cycles=%d", word_cycles));
    void'($value$plusargs("pass_extra_cycles=%d", extra_cycles));
    if (series_name != "short" && series_name != "one_short") begin
      $display("ERROR unknown series %s", series_name);
      $finish;
    end
    make_series(series_name, rounds);

    // power-up resets of minimum length
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #DRIVE_DELAY rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        #DRIVE_DELAY reg_rst_n = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge clk);
    watching = 1'b1;

    // One predicate that every loaded row passes (column 0 in 0 to 1,000), so
    // a whole batch of 1,024 rows sends all 128 result beats.
    register_read(12'h000, identity);
    register_read(12'h018, configuration);
    $display("registers ID %h CONFIG %h", identity, configuration);
    if (!empty_program) begin
      register_write(12'h100, 32'h1);
      register_write(12'h104, 32'd0);
      register_write(12'h108, 32'd1000);
    end
    register_write(12'h004, 32'h1);

    // warm-up
    if (warmup) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        send_batch(-1 - slice, MAX_ROWS, whole_beats(MAX_ROWS), blocked);
        if (blocked) break;
      end
      wait_results();
      $display("WARMUP %0d whole batches of %0d rows, %0d results, longest %0d cycles, done at edge %0d, stalled %0d",
               SLICES, MAX_ROWS, results, max_latency, edges, stalled);
      if (stalled) core_reset("after a stall in the warm-up");
      else warmed = 1'b1;
    end
    if (reset_before_series) core_reset("before the series");

    // The first item of the series is batch 0 of the count below.
    sent = 0;
    sent_kind = '{0, 0, 0, 0};
    results = 0;
    max_latency = 0;
    max_latency_whole = 0;
    max_latency_short = 0;
    foreach (series[item]) begin
      send_batch(item, series[item].rows, series[item].beats, blocked);
      if (stalled) begin
        wait_results();
        core_reset("after a stall");
      end
    end
    wait_results();
    if (stalled) core_reset("after a stall");
    repeat (20) @(posedge clk);
    @(negedge clk);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (pass_open[slice] && !close_pass(slice, edges, "still open at the end of the run"))
        pass_fault(slice, edges, $sformatf("pass of %0d words still open", pass_words[slice]));
    end

    for (int slice = 0; slice < SLICES; slice++)
      $display("SLICE %0d short %0d single-beat %0d one-short %0d passes %0d", slice, short_on_slice[slice],
               single_on_slice[slice], one_short_on_slice[slice], passes_on_slice[slice]);
    if (nearest_slice >= 0)
      $display("PASS_NEAREST slice %0d words %0d cycles %0d bound %0d", nearest_slice, nearest_words, nearest_cycles,
               pass_bound(nearest_words));
    $display("SUMMARY series=%s warmup=%0d empty_program=%0d beat_faults=%0d reset_before_series=%0d items=%0d sent=%0d whole=%0d one_short=%0d short=%0d long=%0d results=%0d stalls=%0d late=%0d resets=%0d dropped=%0d unexpected=%0d max_latency=%0d max_latency_whole=%0d max_latency_short=%0d bound=%0d passes=%0d empty_passes=%0d late_passes=%0d pass_faults=%0d longest_pass=%0d longest_pass_words=%0d pass_word_cycles=%0d pass_extra_cycles=%0d edges=%0d",
             series_name, warmup, empty_program, beat_faults, reset_before_series, series.size(), sent, sent_kind[WHOLE], sent_kind[ONE_SHORT],
             sent_kind[SHORT], sent_kind[LONG], results, stalls, late, resets, dropped, unexpected, max_latency,
             max_latency_whole, max_latency_short, BOUND, passes, empty_passes, late_passes, pass_faults, longest_pass,
             longest_pass_words, word_cycles, extra_cycles, edges);
    $finish;
  end

endmodule
