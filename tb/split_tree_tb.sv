// ============================================================================
// split_tree_tb.sv
// Self-checking testbench of the tree partition
// ============================================================================

`timescale 1ns/1ps

module split_tree_tb;

  import nzega_pkg::*;

  // ==========================================================================
  // Sizes and files
  // ==========================================================================

  localparam string CASES        = "tests/cases/split_tree/";
  localparam int    MAX_CYCLES   = 8192;
  localparam int    MAX_SAMPLES  = 4096;
  localparam int    MAX_OPS      = 1024;
  localparam int    MAX_WORDS    = 4096;

  // Longest stage-to-link delay that the restart checks allow
  localparam int    LATENCY_MAX  = 160;

  // Cycles from a trigger word on the link to the configuration access
  localparam int    TRIGGER_DELAY = 1;

  // Offset of a stage at the merge FIFO: 3 cycles for stage 1, 5 more for
  // each flip-flop stage and 6 more for each SRAM stage
  function automatic int stage_offset(input int stage);
    int offset;
    offset = 3;
    for (int s = 2; s <= stage; s++) offset += (s <= 3) ? 5 : 6;
    return offset;
  endfunction

  string test_name;
  real   period_ns;

  logic [3:0]  ctrl_mem    [MAX_CYCLES];
  logic [31:0] antenna_mem [MAX_SAMPLES];
  logic [59:0] cfg_mem     [MAX_OPS];
  logic [87:0] exp_mem     [MAX_WORDS];
  logic [31:0] info_mem    [16];
  int vector_stages;
  int vector_entries;

  int ctrl_count;
  int word_count;
  int op_count;
  int slip_expected;
  bit drops_allowed;
  int total_cycles;
  int sequence_count;
  int last_start;
  int restart_cycle [4];

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        dsp_clk;
  logic        rst_n;
  logic        ant_valid;
  logic [15:0] ant_i;
  logic [15:0] ant_q;
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [6:0]  cfg_wdata;
  logic [6:0]  cfg_rdata;
  logic        link_valid;
  logic [45:0] link_data;
  logic        link_ready;
  logic [2:0]  stat_drop;
  logic        stat_slip;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  split_tree dut (
    .dsp_clk    (dsp_clk),
    .rst_n      (rst_n),
    .ant_valid  (ant_valid),
    .ant_i      (ant_i),
    .ant_q      (ant_q),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_ready (link_ready),
    .stat_drop  (stat_drop),
    .stat_slip  (stat_slip),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    dsp_clk = 1'b0;
    forever #(period_ns / 2.0) dsp_clk = ~dsp_clk;
  end

  // ==========================================================================
  // Expected words
  // ==========================================================================

  int exp_sequence [MAX_WORDS];
  bit exp_optional [MAX_WORDS];
  int exp_stage    [MAX_WORDS];
  int exp_bin      [MAX_WORDS];
  int exp_channel  [MAX_WORDS];
  int exp_cycle    [MAX_WORDS];
  logic [19:0] exp_i [MAX_WORDS];
  logic [19:0] exp_q [MAX_WORDS];

  int channel_words [CHANNELS][$];
  int pointer       [CHANNELS];
  int matched       [CHANNELS];

  int errors;
  int current_sequence;
  int missing_words;
  int restart_losses;
  int delivered;
  int first_delivery;
  int last_delivery;
  int beyond_horizon;

  // latest delivered cycle per stage and bounds on stage delay differences
  int  last_cycle [1:STAGES];
  bit  has_last   [1:STAGES];
  int  order_low  [1:STAGES][1:STAGES];
  localparam int UNBOUNDED = -1000000;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic load_vectors();
    string prefix;
    prefix = {CASES, test_name};
    for (int k = 0; k < MAX_CYCLES; k++) ctrl_mem[k] = 'x;
    $readmemh({CASES, "antenna.hex"}, antenna_mem);
    $readmemh({prefix, "_ctrl.hex"}, ctrl_mem);
    $readmemh({prefix, "_cfg.hex"}, cfg_mem);
    $readmemh({prefix, "_exp.hex"}, exp_mem);
    $readmemh({prefix, "_info.hex"}, info_mem);
    if ($isunknown(info_mem[0]) || $isunknown(ctrl_mem[0])) begin
      $display("BENCH FAIL");
      $error("vectors of test '%s' not found", test_name);
      $finish;
    end
    ctrl_count     = info_mem[0];
    word_count     = info_mem[1];
    op_count       = info_mem[2];
    slip_expected  = info_mem[3];
    drops_allowed  = info_mem[4][0];
    total_cycles   = info_mem[5];
    sequence_count = info_mem[6];
    last_start     = info_mem[7];
    for (int r = 0; r < 4; r++) restart_cycle[r] = info_mem[8 + r];
    vector_stages  = info_mem[12];
    vector_entries = info_mem[13];

    // vectors of another tree size would compare the wrong bins
    if (vector_stages != STAGES || vector_entries != NUM_ENTRIES) begin
      $display("BENCH FAIL");
      $error("vectors of test '%s' are for %0d stages and %0d entries, the package has %0d and %0d",
             test_name, vector_stages, vector_entries, STAGES, NUM_ENTRIES);
      $finish;
    end

    for (int w = 0; w < word_count; w++) begin
      exp_sequence[w] = int'(exp_mem[w][87:84]);
      exp_optional[w] = exp_mem[w][80];
      exp_stage[w]    = int'(exp_mem[w][79:76]);
      exp_bin[w]      = int'(exp_mem[w][75:68]);
      exp_channel[w]  = int'(exp_mem[w][67:60]);
      exp_cycle[w]    = int'(exp_mem[w][59:40]);
      exp_i[w]        = exp_mem[w][39:20];
      exp_q[w]        = exp_mem[w][19:0];
      if (exp_stage[w] < 1 || exp_stage[w] > STAGES || exp_bin[w] >= (1 << exp_stage[w])) begin
        $display("BENCH FAIL");
        $error("expected word %0d has stage %0d bin %0d", w, exp_stage[w], exp_bin[w]);
        $finish;
      end
      channel_words[exp_channel[w]].push_back(w);
    end
  endtask

  // ==========================================================================
  // Link order
  // ==========================================================================

  // A word of stage a at cycle ta leaves before one of stage b at cycle tb
  // exactly when ta + delay_a < tb + delay_b, or the cycles tie and a < b.
  task automatic order_before(input int a, input int ta, input int b, input int tb,
                              input string what);
    int bound;
    if (a == b) begin
      if (ta >= tb) fail($sformatf("%s: stage %0d cycle %0d not before cycle %0d", what, a, ta, tb));
      return;
    end
    bound = ta - tb + ((a < b) ? 0 : 1);
    if (bound > order_low[a][b]) order_low[a][b] = bound;
  endtask

  task automatic record_order(input int w);
    int b;
    b = exp_stage[w];
    for (int a = 1; a <= STAGES; a++) begin
      if (has_last[a]) order_before(a, last_cycle[a], b, exp_cycle[w], "link order");
    end
    last_cycle[b] = exp_cycle[w];
    has_last[b] = 1'b1;
  endtask

  // Floyd-Warshall on the bounds: a positive cycle means that no fixed set
  // of stage delays explains the order seen on the link.
  task automatic check_order_consistency();
    int span [1:STAGES][1:STAGES];
    for (int a = 1; a <= STAGES; a++) begin
      for (int b = 1; b <= STAGES; b++) begin
        span[a][b] = (a == b) ? 0 : order_low[a][b];
      end
    end
    for (int k = 1; k <= STAGES; k++) begin
      for (int a = 1; a <= STAGES; a++) begin
        for (int b = 1; b <= STAGES; b++) begin
          if (span[a][k] > UNBOUNDED && span[k][b] > UNBOUNDED && span[a][k] + span[k][b] > span[a][b]) begin
            span[a][b] = span[a][k] + span[k][b];
          end
        end
      end
    end
    for (int a = 1; a <= STAGES; a++) begin
      if (span[a][a] > 0) fail($sformatf("link order fits no fixed delay of stage %0d", a));
    end
    for (int b = 2; b <= STAGES; b++) begin
      int offset;
      offset = stage_offset(b) - stage_offset(1);
      if (span[1][b] > UNBOUNDED || span[b][1] > UNBOUNDED) begin
        $display("stage %0d delay minus stage 1 delay: at least %0d, at most %0d, specified %0d", b,
                 span[1][b], (span[b][1] > UNBOUNDED) ? -span[b][1] : 9999, offset);
      end
      if (span[1][b] > offset || (span[b][1] > UNBOUNDED && -span[b][1] < offset)) begin
        fail($sformatf("link order does not fit the specified offset %0d of stage %0d", offset, b));
      end
    end
  endtask

  // ==========================================================================
  // Word matching
  // ==========================================================================

  function automatic bit same_word(input int w, input logic [45:0] data);
    return data[45:40] == exp_channel[w][5:0] && data[39:20] == exp_i[w] && data[19:0] == exp_q[w];
  endfunction

  // Search a channel from position start inside one sequence. Optional words
  // may be skipped, and mandatory ones only where drops are allowed.
  function automatic int find_word(input int channel, input int start, input int wanted,
                                   input logic [45:0] data, output int skipped);
    skipped = 0;
    for (int p = start; p < channel_words[channel].size(); p++) begin
      int w;
      w = channel_words[channel][p];
      if (exp_sequence[w] != wanted) return -1;
      if (same_word(w, data)) return p;
      if (!exp_optional[w]) begin
        if (!drops_allowed) return -1;
        skipped++;
      end
    end
    return -1;
  endfunction

  function automatic int sequence_start(input int channel, input int wanted);
    for (int p = 0; p < channel_words[channel].size(); p++) begin
      if (exp_sequence[channel_words[channel][p]] == wanted) return p;
    end
    return channel_words[channel].size();
  endfunction

  // The old sequence is over once a word of the next one is on the link
  task automatic close_sequence(input int cycle);
    int first_left [1:STAGES];
    bit any_left   [1:STAGES];
    int restart_at;
    restart_at = restart_cycle[current_sequence];
    for (int s = 1; s <= STAGES; s++) any_left[s] = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      int next_start;
      next_start = sequence_start(c, current_sequence + 1);
      for (int p = pointer[c]; p < next_start; p++) begin
        int w;
        w = channel_words[c][p];
        if (exp_optional[w]) continue;
        restart_losses++;
        if (exp_cycle[w] < restart_at - LATENCY_MAX) begin
          fail($sformatf("channel %0d stage %0d bin %0d sample cycle %0d never delivered before the restart at %0d",
                         c, exp_stage[w], exp_bin[w], exp_cycle[w], restart_at));
        end
        if (!any_left[exp_stage[w]] || exp_cycle[w] < first_left[exp_stage[w]]) begin
          first_left[exp_stage[w]] = exp_cycle[w];
          any_left[exp_stage[w]] = 1'b1;
        end
      end
      pointer[c] = next_start;
    end
    for (int b = 1; b <= STAGES; b++) begin
      if (!any_left[b]) continue;
      for (int a = 1; a <= STAGES; a++) begin
        if (has_last[a]) order_before(a, last_cycle[a], b, first_left[b], "old sequence prefix");
      end
    end
    $display("cycle %0d: sequence %0d closed, %0d tagged words lost at restarts so far",
             cycle, current_sequence, restart_losses);
    current_sequence++;
  endtask

  task automatic deliver(input logic [45:0] data, input int cycle);
    int channel;
    int found;
    int skipped;
    channel = int'(data[45:40]);
    found = find_word(channel, pointer[channel], current_sequence, data, skipped);
    if (found < 0 && current_sequence + 1 < sequence_count && cycle >= restart_cycle[current_sequence]) begin
      int next_start;
      next_start = sequence_start(channel, current_sequence + 1);
      found = find_word(channel, next_start, current_sequence + 1, data, skipped);
      if (found >= 0) close_sequence(cycle);
    end
    if (found < 0) begin
      if (channel_words[channel].size() == 0) begin
        fail($sformatf("cycle %0d: link word on unused channel %0d", cycle, channel));
      end else if (pointer[channel] < channel_words[channel].size()) begin
        int w;
        w = channel_words[channel][pointer[channel]];
        fail($sformatf("cycle %0d: link word ch %0d i %05h q %05h, expected stage %0d bin %0d cycle %0d i %05h q %05h",
                       cycle, channel, data[39:20], data[19:0], exp_stage[w], exp_bin[w], exp_cycle[w],
                       exp_i[w], exp_q[w]));
      end else if (current_sequence == sequence_count - 1) begin
        // past the model's horizon the stream goes on from zero samples
        beyond_horizon++;
      end else begin
        fail($sformatf("cycle %0d: channel %0d word after its expected words", cycle, channel));
      end
      return;
    end
    missing_words += skipped;
    pointer[channel] = found + 1;
    matched[channel]++;
    record_order(channel_words[channel][found]);
    delivered++;
    if (first_delivery < 0) first_delivery = cycle;
    last_delivery = cycle;
  endtask

  // ==========================================================================
  // Stimulus and checks, one step per cycle
  // ==========================================================================

  int  cycle;
  int  sample_pointer;
  int  op_pointer;
  int  trigger_cycle;
  int  drop_total;
  int  drop_most;
  int  slip_total;
  bit  read_pending;
  int  read_from;
  logic [6:0] read_expect;
  bit  read_active;
  int  read_from_queue [$];
  logic [6:0] read_expect_queue [$];

  task automatic drive_cfg(input logic [59:0] op);
    cfg_valid = 1'b1;
    cfg_write = op[24];
    cfg_addr  = op[23:16];
    cfg_wdata = op[14:8];
    if (!op[24] && op[7]) begin
      read_from_queue.push_back(cycle + 2);
      read_expect_queue.push_back(op[6:0]);
    end
  endtask

  task automatic step_cfg();
    logic [59:0] op;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    if (op_pointer >= op_count) return;
    op = cfg_mem[op_pointer];
    if (op[59:56] == 4'h0) begin
      if (cycle == int'(op[55:36])) begin
        drive_cfg(op);
        op_pointer++;
      end else if (cycle > int'(op[55:36])) begin
        fail($sformatf("configuration access %0d passed its cycle %0d", op_pointer, op[55:36]));
        op_pointer++;
      end
    end else begin
      if (trigger_cycle < 0 && matched[op[35:28]] >= int'(op[55:36])) trigger_cycle = cycle;
      if (trigger_cycle >= 0 && cycle >= trigger_cycle + TRIGGER_DELAY) begin
        $display("cycle %0d: triggered write of entry %0d with %02h", cycle, op[23:16], op[14:8]);
        drive_cfg(op);
        op_pointer++;
        trigger_cycle = -1;
      end
    end
  endtask

  task automatic check_read();
    while (read_from_queue.size() > 0 && cycle >= read_from_queue[0]) begin
      void'(read_from_queue.pop_front());
      read_active = 1'b1;
      read_expect = read_expect_queue.pop_front();
    end
    if (read_active && cfg_rdata !== read_expect) begin
      fail($sformatf("cycle %0d: cfg_rdata %02h, expected %02h", cycle, cfg_rdata, read_expect));
      read_active = 1'b0;
    end
  endtask

  task automatic observe();
    if (rst_n !== 1'b1) begin
      read_active = 1'b0;
      read_from_queue.delete();
      read_expect_queue.delete();
      return;
    end
    if ($isunknown({link_valid, stat_drop, stat_slip})) begin
      fail($sformatf("cycle %0d: unknown link_valid or status", cycle));
      return;
    end
    drop_total += int'(stat_drop);
    if (int'(stat_drop) > drop_most) drop_most = int'(stat_drop);
    if (stat_slip) slip_total++;
    if (link_valid && link_ready) begin
      if ($isunknown(link_data)) fail($sformatf("cycle %0d: unknown link_data", cycle));
      else deliver(link_data, cycle);
    end
    check_read();
  endtask

  task automatic drive();
    logic [3:0] ctrl;
    logic [31:0] sample;
    if (cycle < ctrl_count) ctrl = ctrl_mem[cycle];
    else ctrl = {1'b0, 1'b1, 1'b0, ((cycle - last_start) % 2 == 0) ? 1'b1 : 1'b0};
    rst_n      = ~ctrl[1];
    link_ready = ctrl[2];
    ant_valid  = ctrl[0];
    if (cycle < ctrl_count) sample = antenna_mem[sample_pointer];
    else sample = '0;
    if (ctrl[0]) begin
      ant_i = sample[31:16];
      ant_q = sample[15:0];
      if (cycle < ctrl_count) sample_pointer++;
    end else begin
      // values outside a valid cycle must be ignored
      ant_i = ~sample[31:16];
      ant_q = ~sample[15:0];
    end
    step_cfg();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_n      = 1'b0;
    ant_valid  = 1'b0;
    ant_i      = '0;
    ant_q      = '0;
    cfg_valid  = 1'b0;
    cfg_write  = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    link_ready = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;

    errors = 0;
    current_sequence = 0;
    missing_words = 0;
    restart_losses = 0;
    delivered = 0;
    first_delivery = -1;
    last_delivery = -1;
    beyond_horizon = 0;
    sample_pointer = 0;
    op_pointer = 0;
    trigger_cycle = -1;
    drop_total = 0;
    drop_most = 0;
    slip_total = 0;
    read_active = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      pointer[c] = 0;
      matched[c] = 0;
    end
    for (int a = 1; a <= STAGES; a++) begin
      has_last[a] = 1'b0;
      for (int b = 1; b <= STAGES; b++) order_low[a][b] = UNBOUNDED;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    load_vectors();
    $display("test %s: %0d cycles, %0d expected words, %0d accesses", test_name, total_cycles,
             word_count, op_count);

    for (cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge dsp_clk);
      observe();
      drive();
    end
    @(negedge dsp_clk);
    finish_run();
  end

  task automatic finish_run();
    int left;
    left = 0;
    if (current_sequence != sequence_count - 1) begin
      fail($sformatf("sequence %0d never reached the link", sequence_count - 1));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = pointer[c]; p < channel_words[c].size(); p++) begin
        int w;
        w = channel_words[c][p];
        if (exp_optional[w]) continue;
        left++;
        if (!drops_allowed && left <= 5) begin
          fail($sformatf("channel %0d stage %0d bin %0d cycle %0d never delivered", c, exp_stage[w],
                         exp_bin[w], exp_cycle[w]));
        end
      end
    end
    if (!drops_allowed && left > 0) fail($sformatf("%0d expected words never delivered", left));
    if (op_pointer != op_count) fail($sformatf("%0d configuration accesses never issued", op_count - op_pointer));
    check_order_consistency();

    if (drops_allowed) begin
      if (drop_total != missing_words + left) begin
        fail($sformatf("stat_drop counted %0d, words lost %0d", drop_total, missing_words + left));
      end
      if (drop_most < 3) fail($sformatf("no cycle with three drops (most %0d)", drop_most));
    end else if (drop_total != 0) begin
      fail($sformatf("stat_drop counted %0d without backpressure", drop_total));
    end
    if (slip_total != slip_expected) begin
      fail($sformatf("stat_slip high in %0d cycles, expected %0d", slip_total, slip_expected));
    end

    $display("%0d words past the model's horizon not compared", beyond_horizon);
    $display("delivered %0d words, lost %0d to drops (stat_drop %0d, most %0d in a cycle), %0d at restarts",
             delivered, missing_words + left, drop_total, drop_most, restart_losses);
    if (last_delivery > first_delivery) begin
      $display("link rate %0.4f words per cycle over cycles %0d to %0d",
               real'(delivered) / real'(last_delivery - first_delivery + 1), first_delivery, last_delivery);
    end
    $display("FIGURE cycles %0d", total_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (total_cycles > 0);
    #((total_cycles + 1000) * period_ns);
    $display("BENCH FAIL");
    $error("watchdog expired at cycle %0d", cycle);
    $finish;
  end

endmodule
