// ============================================================================
// nzega_chn_tb.sv
// Self-checking testbench of the channelizer top
// ============================================================================

module nzega_chn_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam string CASES       = "tests/cases/nzega_chn/";
  localparam int    STREAM_SIZE = 12288;
  localparam int    HISTORY     = 32;
  localparam int    CANDIDATES  = 8;
  localparam int    SETTLE      = 160;
  localparam int    PROBE_SIZE  = 4;
  localparam int    RACE_FIRST  = 2;
  localparam int    RACE_LAST   = 20;
  localparam int    ACCESS_WAIT = 400;
  localparam real   DRIVE_NS    = 0.1;
  localparam real   AHB_DRIVE_NS = 0.3;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        dsp_clk;
  logic        dsp_rst_n;
  logic        hclk;
  logic        hresetn;

  logic [3:0]  ant_valid;
  logic [15:0] ant_i [4];
  logic [15:0] ant_q [4];

  logic        chan_valid;
  logic [5:0]  chan_id;
  logic [17:0] chan_i;
  logic [17:0] chan_q;
  logic        chan_ready;

  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

  nzega_chn dut (
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_rst_n),
    .ant0_valid (ant_valid[0]),
    .ant0_i     (ant_i[0]),
    .ant0_q     (ant_q[0]),
    .ant1_valid (ant_valid[1]),
    .ant1_i     (ant_i[1]),
    .ant1_q     (ant_q[1]),
    .ant2_valid (ant_valid[2]),
    .ant2_i     (ant_i[2]),
    .ant2_q     (ant_q[2]),
    .ant3_valid (ant_valid[3]),
    .ant3_i     (ant_i[3]),
    .ant3_q     (ant_q[3]),
    .chan_valid (chan_valid),
    .chan_id    (chan_id),
    .chan_i     (chan_i),
    .chan_q     (chan_q),
    .chan_ready (chan_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string   test_name;
  logic    verbose;
  real     period_ns;
  longint  cycle;
  int      failures;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $error("%s", message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // hclk starts 0.37 ns late, so its edges walk across the dsp_clk cycle
  initial begin
    dsp_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    forever begin
      #(period_ns / 2.0);
      dsp_clk = ~dsp_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  always @(posedge dsp_clk) begin
    cycle <= cycle + 1;
  end

  int hclk_edges;

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] table_mem   [256];
  logic [39:0] antenna_cfg [4];
  logic [47:0] config_mem  [512];
  logic [83:0] channel_mem [64];
  logic [39:0] stream_mem  [STREAM_SIZE];
  logic [35:0] expect_mem  [STREAM_SIZE];
  logic [83:0] mixed_channels [64];
  logic [39:0] mixed_stream   [STREAM_SIZE];
  logic [35:0] mixed_expect   [STREAM_SIZE];
  logic        expect_loaded;

  task automatic load_plan(input string plan);
    $readmemh({CASES, plan, "_config.hex"}, config_mem);
    $readmemh({CASES, plan, "_channels.hex"}, channel_mem);
    $readmemh({CASES, plan, "_stream.hex"}, stream_mem);
    expect_loaded = (plan == "mixed");
    if (expect_loaded) begin
      $readmemh({CASES, plan, "_expect.hex"}, expect_mem);
    end
  endtask

  // ==========================================================================
  // Mixer reference, checked against the model's expected outputs
  // ==========================================================================

  function automatic longint saturate18(input longint value);
    if (value > 131071) return 131071;
    if (value < -131071) return -131071;
    return value;
  endfunction

  function automatic logic [35:0] mix_entry(input logic [39:0] link, input logic [23:0] phase,
                                            input logic [2:0] gain, input logic [31:0] entry);
    longint      sine;
    longint      cosine;
    longint      cos_value;
    longint      sin_value;
    longint      link_i;
    longint      link_q;
    longint      product_i;
    longint      product_q;
    longint      out_i;
    longint      out_q;
    sine   = longint'($signed(entry[15:0]));
    cosine = longint'($signed(entry[31:16]));
    case (phase[23:22])
      2'd0: begin cos_value = cosine;  sin_value = sine;    end
      2'd1: begin cos_value = -sine;   sin_value = cosine;  end
      2'd2: begin cos_value = -cosine; sin_value = -sine;   end
      default: begin cos_value = sine; sin_value = -cosine; end
    endcase
    link_i    = longint'($signed(link[39:20]));
    link_q    = longint'($signed(link[19:0]));
    product_i = link_i * cos_value - link_q * sin_value;
    product_q = link_i * sin_value + link_q * cos_value;
    out_i     = saturate18(((product_i <<< gain) + 65536) >>> 17);
    out_q     = saturate18(((product_q <<< gain) + 65536) >>> 17);
    return {out_i[17:0], out_q[17:0]};
  endfunction

  function automatic logic [35:0] mix(input logic [39:0] link, input logic [23:0] phase,
                                      input logic [2:0] gain);
    return mix_entry(link, phase, gain, table_mem[phase[21:14]]);
  endfunction

  task automatic check_mixer_against_model();
    int checked;
    $readmemh({CASES, "mixed_channels.hex"}, mixed_channels);
    $readmemh({CASES, "mixed_stream.hex"}, mixed_stream);
    $readmemh({CASES, "mixed_expect.hex"}, mixed_expect);
    checked = 0;
    for (int c = 0; c < 64; c++) begin
      logic [23:0] phase;
      logic [27:0] word;
      int          offset;
      int          length;
      if (!mixed_channels[c][80]) continue;
      word   = mixed_channels[c][27:0];
      offset = int'(mixed_channels[c][63:48]);
      length = int'(mixed_channels[c][47:32]);
      phase  = '0;
      for (int k = 0; k < length; k++) begin
        if (mix(mixed_stream[offset + k], phase, word[26:24]) != mixed_expect[offset + k]) begin
          fail($sformatf("bench mixer disagrees with the model, channel %0d sample %0d", c, k));
          return;
        end
        phase = phase + word[23:0];
        checked++;
      end
    end
    if (checked < 1000) fail("too few model outputs to check the bench mixer");
    $display("bench mixer matches the model on %0d outputs", checked);
  endtask

  // ==========================================================================
  // Antenna streams
  // ==========================================================================

  typedef enum int {ANT_OFF, ANT_JUNK, ANT_RUN} antenna_mode_t;

  antenna_mode_t antenna_mode;
  logic [31:0]   antenna_state [4];
  logic          antenna_slot;
  int            release_edges;
  logic          restart_after_reset;
  int            antenna_miss  [4];
  logic          antenna_late  [4];
  longint        stream_start;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic antenna_restart();
    for (int k = 0; k < 4; k++) begin
      antenna_state[k] = antenna_cfg[k][39:8];
    end
    antenna_slot = 1'b1;
  endtask

  // Inputs change DRIVE_NS after an edge, so that flops on gated clocks
  // sample them like every other flop. The value driven after edge N is
  // the one at the port at edge N + 1. After a dsp_clk reset the first
  // sample taken is the one at the fourth edge after dsp_rst_n rises.
  always @(posedge dsp_clk) begin
    #(DRIVE_NS);
    if (restart_after_reset && dsp_rst_n && release_edges == 3) begin
      antenna_restart();
      antenna_mode = ANT_RUN;
      restart_after_reset = 1'b0;
      stream_start = cycle + 1;
    end
    for (int k = 0; k < 4; k++) begin
      case (antenna_mode)
        ANT_RUN: begin
          if ((antenna_slot ^ antenna_late[k]) && antenna_miss[k] > 0) begin
            ant_valid[k] = 1'b0;
            antenna_miss[k]--;
          end else if (antenna_slot ^ antenna_late[k]) begin
            logic [31:0] next;
            next = xorshift(antenna_state[k]);
            antenna_state[k] = next;
            ant_valid[k] = 1'b1;
            ant_i[k] = 16'($signed(next[15:0]) >>> antenna_cfg[k][7:0]);
            ant_q[k] = 16'($signed(next[31:16]) >>> antenna_cfg[k][7:0]);
          end else begin
            ant_valid[k] = 1'b0;
            ant_i[k] = 16'h5A5A;
            ant_q[k] = 16'hA5A5;
          end
        end
        ANT_JUNK: begin
          ant_valid[k] = 1'b1;
          ant_i[k] = 16'h7123 + 16'(k);
          ant_q[k] = 16'h8321 - 16'(k);
        end
        default: begin
          ant_valid[k] = 1'b0;
          ant_i[k] = '0;
          ant_q[k] = '0;
        end
      endcase
    end
    if (antenna_mode == ANT_RUN) begin
      antenna_slot = ~antenna_slot;
    end
  end

  always @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      release_edges <= 0;
    end else if (release_edges < 1000) begin
      release_edges <= release_edges + 1;
    end
  end

  task automatic start_streams();
    @(posedge dsp_clk);
    antenna_restart();
    antenna_mode = ANT_RUN;
    stream_start = cycle + 1;
  endtask

  // ==========================================================================
  // Output ready
  // ==========================================================================

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode;
  logic [31:0] ready_seed;

  always @(posedge dsp_clk) begin
    #(DRIVE_NS);
    case (ready_mode)
      READY_LOW: chan_ready = 1'b0;
      READY_RANDOM: begin
        ready_seed = xorshift(ready_seed);
        chan_ready = ready_seed[3:0] > 4'd6;
      end
      default: chan_ready = 1'b1;
    endcase
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Each channel keeps the frequency words written to it and a set of
  // candidate states (word in use, phase). A write may take effect at any
  // sample between its address phase and SETTLE cycles after its response.
  logic          channel_used   [64];
  int            channel_part   [64];
  int            channel_stage  [64];
  int            channel_bins   [64];
  int            channel_offset [64];
  int            channel_length [64];
  int            cursor         [64];
  int            out_count      [64];
  logic          resync         [64];
  int            inherit_from   [64];
  logic          retired        [64];
  longint        first_out      [64];
  int            first_position [64];
  longint        last_out       [64];

  logic [27:0]   hist_word  [64][HISTORY];
  longint        hist_arm   [64][HISTORY];
  longint        hist_done  [64][HISTORY];
  logic          hist_live  [64][HISTORY];
  int            hist_count [64];

  int            cand_word  [64][CANDIDATES];
  logic [23:0]   cand_phase [64][CANDIDATES];
  int            cand_count [64];

  logic          lossy;
  int            probe_channel;
  int            probe_count;
  logic [35:0]   probe_seen  [PROBE_SIZE];
  longint        probe_cycle [PROBE_SIZE];
  int            rotation_left;
  int            rotation_last;
  longint        skip_until;
  int            skipped    [4];
  longint        beats;
  int            lag_max;
  longint        lag_from;
  longint        never = 64'h7FFF_FFFF_FFFF_FFFF;

  task automatic scoreboard_load();
    for (int c = 0; c < 64; c++) begin
      channel_used[c]   = channel_mem[c][80];
      channel_part[c]   = int'(channel_mem[c][77:76]);
      channel_stage[c]  = int'(channel_mem[c][74:72]);
      channel_bins[c]   = int'(channel_mem[c][70:64]);
      channel_offset[c] = int'(channel_mem[c][63:48]);
      channel_length[c] = int'(channel_mem[c][47:32]);
      cursor[c]         = 0;
      out_count[c]      = 0;
      resync[c]         = 1'b0;
      inherit_from[c]   = -1;
      retired[c]        = 1'b0;
      hist_count[c]     = 0;
      cand_count[c]     = 1;
      cand_word[c][0]   = -1;
      cand_phase[c][0]  = '0;
    end
  endtask

  task automatic note_write(input int c, input logic [27:0] word, input longint armed,
                            input longint done);
    if (hist_count[c] == HISTORY) begin
      fail($sformatf("more than %0d writes to FREQ[%0d] in one run", HISTORY, c));
      return;
    end
    hist_word[c][hist_count[c]] = word;
    hist_arm[c][hist_count[c]]  = armed;
    hist_done[c][hist_count[c]] = done;
    hist_live[c][hist_count[c]] = 1'b1;
    hist_count[c]++;
  endtask

  // A write of unknown outcome is settled by reading the word back
  task automatic settle_write(input int c, input int slot, input logic applied);
    int kept;
    if (applied) begin
      hist_live[c][slot] = 1'b1;
      if (hist_done[c][slot] == never) hist_done[c][slot] = cycle;
      return;
    end
    hist_live[c][slot] = 1'b0;
    kept = 0;
    for (int n = 0; n < cand_count[c]; n++) begin
      if (cand_word[c][n] != slot) begin
        cand_word[c][kept]  = cand_word[c][n];
        cand_phase[c][kept] = cand_phase[c][n];
        kept++;
      end
    end
    if (kept == 0) fail($sformatf("channel %0d used FREQ word %h that was never written", c,
                                  hist_word[c][slot]));
    else cand_count[c] = kept;
  endtask

  // After a dsp_clk reset every stale flag is set and the RAM holds `word`
  task automatic scoreboard_reset_channel(input int c, input logic [27:0] word);
    hist_count[c]     = 0;
    note_write(c, word, 0, 0);
    cand_count[c]     = 1;
    cand_word[c][0]   = -1;
    cand_phase[c][0]  = '0;
    resync[c]         = channel_used[c];
  endtask

  function automatic logic superseded(input int c, input int index, input longint now);
    for (int j = index + 1; j < hist_count[c]; j++) begin
      if (hist_live[c][j] && hist_done[c][j] != never && now > hist_done[c][j] + SETTLE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic sample_matches(input int c, input int k, input logic [23:0] phase,
                                   input logic [27:0] word, input logic [35:0] seen);
    if (!word[27]) return 1'b0;
    return mix(stream_mem[channel_offset[c] + k], phase, word[26:24]) == seen;
  endfunction

  // Candidate states after one output of channel c at stream position k
  function automatic int advance(input int c, input int k, input logic [35:0] seen,
                                 input longint now);
    int          next_word  [CANDIDATES];
    logic [23:0] next_phase [CANDIDATES];
    int          next_count;
    next_count = 0;
    for (int n = 0; n < cand_count[c]; n++) begin
      int index;
      index = cand_word[c][n];
      if (index >= 0 && !superseded(c, index, now)
          && sample_matches(c, k, cand_phase[c][n], hist_word[c][index], seen)) begin
        if (next_count < CANDIDATES) begin
          next_word[next_count]  = index;
          next_phase[next_count] = cand_phase[c][n] + hist_word[c][index][23:0];
        end
        next_count++;
      end
      for (int j = index + 1; j < hist_count[c]; j++) begin
        if (hist_live[c][j] && hist_arm[c][j] <= now && !superseded(c, j, now)
            && sample_matches(c, k, 24'd0, hist_word[c][j], seen)) begin
          if (next_count < CANDIDATES) begin
            next_word[next_count]  = j;
            next_phase[next_count] = hist_word[c][j][23:0];
          end
          next_count++;
        end
      end
    end
    if (next_count > CANDIDATES) return -1;
    for (int n = 0; n < next_count; n++) begin
      cand_word[c][n]  = next_word[n];
      cand_phase[c][n] = next_phase[n];
    end
    if (next_count > 0) cand_count[c] = next_count;
    return next_count;
  endfunction

  task automatic check_output(input logic [5:0] id, input logic [35:0] seen, input longint now);
    int c;
    int found;
    int position;
    c = int'(id);
    beats++;

    // probed channel, checked by its own run
    if (c == probe_channel) begin
      if (probe_count < PROBE_SIZE) begin
        probe_seen[probe_count] = seen;
        probe_cycle[probe_count] = now;
      end
      probe_count++;
      return;
    end

    if (!channel_used[c] && inherit_from[c] < 0) begin
      fail($sformatf("output of channel %0d, which has no bin", c));
      return;
    end
    if (retired[c]) begin
      fail($sformatf("output of channel %0d after its bin was moved", c));
      return;
    end

    // model outputs of the fixed plan, strict order
    if (expect_loaded && test_name == "workload") begin
      if (out_count[c] >= channel_length[c]) begin
        fail($sformatf("channel %0d ran past its %0d expected outputs", c, channel_length[c]));
        return;
      end
      if (expect_mem[channel_offset[c] + out_count[c]] != seen) begin
        fail($sformatf("channel %0d output %0d is %h, model %h", c, out_count[c], seen,
                       expect_mem[channel_offset[c] + out_count[c]]));
        return;
      end
    end

    // round robin while every link FIFO holds words
    if (rotation_left > 0) begin
      if (rotation_last >= 0 && channel_part[c] != (rotation_last + 1) % 4) begin
        fail($sformatf("partition %0d served after partition %0d with every FIFO full",
                       channel_part[c], rotation_last));
      end
      rotation_last = channel_part[c];
      rotation_left--;
    end

    // stream position
    if (inherit_from[c] >= 0 && out_count[c] == 0) begin
      cursor[c] = cursor[inherit_from[c]];
      retired[inherit_from[c]] = 1'b1;
    end
    if (resync[c]) begin
      found = -1;
      for (int k = 0; k < channel_length[c] && found < 0; k++) begin
        int saved_count;
        saved_count = cand_count[c];
        if (advance(c, k, seen, now) > 0) found = k;
        else cand_count[c] = saved_count;
      end
      if (found < 0) begin
        fail($sformatf("channel %0d first output %h after reset matches no link sample", c, seen));
        return;
      end
      position  = found;
      cursor[c] = found + 1;
      resync[c] = 1'b0;
    end else begin
      found = -1;
      for (int skip = 0; skip <= (lossy || now < skip_until ? STREAM_SIZE : 0) && found < 0; skip++) begin
        if (cursor[c] + skip >= channel_length[c]) break;
        if (advance(c, cursor[c] + skip, seen, now) > 0) found = skip;
      end
      if (cursor[c] >= channel_length[c]) begin
        fail($sformatf("channel %0d ran past its %0d link samples", c, channel_length[c]));
        return;
      end
      if (found < 0) begin
        fail($sformatf("channel %0d output %0d is %h, expected %h (phase %h, word %h)", c,
                       out_count[c], seen,
                       mix(stream_mem[channel_offset[c] + cursor[c]], cand_phase[c][0],
                           cand_word[c][0] >= 0 ? hist_word[c][cand_word[c][0]][26:24] : 3'd0),
                       cand_phase[c][0],
                       cand_word[c][0] >= 0 ? hist_word[c][cand_word[c][0]] : 28'd0));
        return;
      end
      if (lossy) skipped[channel_part[c]] += found;
      position  = cursor[c] + found;
      cursor[c] = cursor[c] + found + 1;
    end

    // lag of single-bin channels against their own first output, by link
    // sample, so that samples discarded while a channel is disabled do not count
    if (out_count[c] == 0) begin
      first_out[c] = now;
      first_position[c] = position;
    end else if (now >= lag_from) begin
      longint lag;
      lag = now - first_out[c] - longint'(position - first_position[c])
            * (longint'(1) << channel_stage[c]) / channel_bins[c];
      if (int'(lag) > lag_max) lag_max = int'(lag);
    end
    out_count[c]++;
  endtask

  // No output of channel c later than SETTLE cycles after the last write
  task automatic check_channel_silent(input int c, input longint since);
    if (last_out[c] > since + SETTLE) begin
      fail($sformatf("disabled channel %0d still gave an output at cycle %0d", c, last_out[c]));
    end
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  logic        held_valid;
  logic [41:0] held_word;
  longint      reset_from;
  longint      window_start;
  longint      window_end;
  longint      window_beats;
  real         window_from_ns;

  // Sampled mid-cycle: what the next rising edge of dsp_clk will see
  always @(negedge dsp_clk) begin
    if (dsp_rst_n && chan_valid === 1'bx) begin
      fail("chan_valid unknown");
    end
    if (!dsp_rst_n && cycle > reset_from + 4 && chan_valid) begin
      fail("chan_valid high while the dsp_clk domain is in reset");
    end
    if (held_valid && !(chan_valid && {chan_id, chan_i, chan_q} == held_word) && dsp_rst_n) begin
      fail("output changed while chan_ready was low");
    end
    // The reset clears a held sample from the second edge after dsp_rst_n
    // falls, also after a pulse that has already ended
    held_valid = chan_valid && !chan_ready && dsp_rst_n && cycle > reset_from + 2;
    held_word  = {chan_id, chan_i, chan_q};
    if (chan_valid && chan_ready && dsp_rst_n) begin
      if (verbose) $display("%0.3f ns cycle %0d: out ch %0d %h", $realtime, cycle + 1, chan_id,
                            {chan_i, chan_q});
      last_out[chan_id] = cycle + 1;
      if (cycle + 1 >= window_start && cycle + 1 < window_end) window_beats++;
      check_output(chan_id, {chan_i, chan_q}, cycle + 1);
    end
  end

  always @(negedge dsp_rst_n) begin
    if (verbose) $display("%0.3f ns cycle %0d: dsp_rst_n falls", $realtime, cycle);
    reset_from = cycle;
    held_valid = 1'b0;
  end

  // ==========================================================================
  // AHB-Lite manager
  // ==========================================================================

  longint access_armed;
  realtime address_time;
  realtime third_edge;
  logic   table_loaded;
  int     address_count;
  int     arm_channel = -1;
  int     arm_slot;
  longint access_done;

  // One transfer at a time. Outputs are sampled mid-cycle; the transfer
  // completes at the rising edge after a sample with hreadyout high. An
  // immediate transfer drives its address phase at once, for the caller
  // that has just released hresetn.
  task automatic ahb(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                     input logic [2:0] size, input logic [1:0] trans,
                     output logic [31:0] rdata, output int resp, input logic immediate = 1'b0);
    logic ready_seen;
    logic resp_seen;
    logic error_first;
    int   waited;
    resp  = ABORTED;
    rdata = '0;
    if (!immediate) begin
      @(posedge hclk);
      #(AHB_DRIVE_NS);
    end
    if (!hresetn) return;
    hsel   = 1'b1;
    htrans = trans;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    waited = 0;
    do begin
      @(negedge hclk);
      ready_seen = hready;
      @(posedge hclk);
      if (!hresetn) begin
        #(AHB_DRIVE_NS);
        hsel   = 1'b0;
        htrans = IDLE;
        return;
      end
      waited++;
      if (waited > ACCESS_WAIT) begin
        fail($sformatf("address phase of %h never accepted", addr));
        return;
      end
    end while (!ready_seen);
    access_armed = cycle;
    address_time = $realtime;
    address_count++;
    if (arm_channel >= 0) begin
      hist_arm[arm_channel][arm_slot] = cycle;
      arm_channel = -1;
    end
    #(AHB_DRIVE_NS);
    hsel   = 1'b0;
    htrans = IDLE;
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    error_first = 1'b0;
    waited = 0;
    forever begin
      @(negedge hclk);
      ready_seen = hready;
      resp_seen  = hresp;
      rdata      = hrdata;
      if (!hresetn) return;
      @(posedge hclk);
      if (!hresetn) return;
      if (ready_seen) begin
        if (error_first && !resp_seen) fail("ERROR response not two cycles long");
        if (resp_seen && !error_first) fail("ERROR response without its first cycle");
        resp = resp_seen ? ERROR : OKAY;
        access_done = cycle;
        if (verbose) $display("%0.3f ns: %s %h data %h resp %0d", $realtime, write ? "write" : "read",
                              addr, write ? wdata : rdata, resp);
        return;
      end
      if (resp_seen) error_first = 1'b1;
      else if (error_first) fail("ERROR response broken by a wait state");
      waited++;
      if (waited > ACCESS_WAIT) begin
        fail($sformatf("transfer to %h hangs", addr));
        return;
      end
    end
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input int want);
    logic [31:0] rdata;
    int          resp;
    ahb(addr, 1'b1, data, 3'd2, NONSEQ, rdata, resp);
    if (resp != want) fail($sformatf("write %h: response %0d, expected %0d", addr, resp, want));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int          resp;
    ahb(addr, 1'b0, 32'd0, 3'd2, NONSEQ, rdata, resp);
    if (resp != OKAY) fail($sformatf("read %h: response %0d", addr, resp));
    else if (rdata != data) fail($sformatf("read %h: %h, expected %h", addr, rdata, data));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] rdata);
    int resp;
    ahb(addr, 1'b0, 32'd0, 3'd2, NONSEQ, rdata, resp);
    if (resp != OKAY) fail($sformatf("read %h: response %0d", addr, resp));
  endtask

  task automatic read_error(input logic [15:0] addr);
    logic [31:0] rdata;
    int          resp;
    ahb(addr, 1'b0, 32'd0, 3'd2, NONSEQ, rdata, resp);
    if (resp != ERROR) fail($sformatf("read %h: response %0d, expected ERROR", addr, resp));
  endtask

  // Frequency word write with its scoreboard entry; want < 0 takes any outcome
  int last_slot;

  int last_response;

  task automatic write_freq(input int c, input logic [27:0] word, input int want,
                            input logic immediate = 1'b0);
    logic [31:0] rdata;
    int          resp;
    note_write(c, word, never, never);
    last_slot = hist_count[c] - 1;
    arm_channel = c;
    arm_slot = last_slot;
    ahb(16'h2000 + 16'(4 * c), 1'b1, {4'd0, word}, 3'd2, NONSEQ, rdata, resp, immediate);
    last_response = resp;
    arm_channel = -1;
    if (resp == OKAY) begin
      hist_done[c][last_slot] = access_done;
    end else if (resp == ERROR) begin
      settle_write(c, last_slot, 1'b0);
    end
    if (want >= 0 && resp != want) begin
      fail($sformatf("FREQ[%0d] write: response %0d, expected %0d", c, resp, want));
    end
  endtask

  function automatic logic [27:0] last_word(input int c);
    for (int j = hist_count[c] - 1; j >= 0; j--) begin
      if (hist_live[c][j]) return hist_word[c][j];
    end
    return 28'd0;
  endfunction

  // ==========================================================================
  // Set-up
  // ==========================================================================

  task automatic dsp_reset_pulse(input real length_ns);
    dsp_rst_n = 1'b0;
    #(length_ns);
    dsp_rst_n = 1'b1;
  endtask

  task automatic load_table();
    for (int i = 0; i < 256; i++) begin
      write_expect(16'h3000 + 16'(4 * i), table_mem[i], OKAY);
    end
  endtask

  task automatic apply_config(input logic select_only);
    for (int n = 0; n < 512; n++) begin
      logic [15:0] addr;
      logic [31:0] data;
      if (config_mem[n] === 48'hFFFF_FFFF_FFFF) break;
      addr = config_mem[n][47:32];
      data = config_mem[n][31:0];
      if (addr[15:12] == 4'h2) begin
        if (!select_only) write_freq(int'(addr[7:2]), data[27:0], OKAY);
      end else begin
        write_expect(addr, data, OKAY);
      end
    end
  endtask

  task automatic bring_up(input string plan);
    load_plan(plan);
    scoreboard_load();
    dsp_rst_n = 1'b0;
    hresetn   = 1'b0;
    #20.3;
    dsp_rst_n = 1'b1;
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    load_table();
    table_loaded = 1'b1;
    apply_config(1'b0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge dsp_clk);
  endtask

  task automatic read_counters(output logic [31:0] drops [4], output logic [31:0] slips [4],
                               output logic [31:0] stalls [4]);
    for (int p = 0; p < 4; p++) begin
      read_value(16'h0010 + 16'(4 * p), drops[p]);
      read_value(16'h0020 + 16'(4 * p), slips[p]);
      read_value(16'h0030 + 16'(4 * p), stalls[p]);
    end
  endtask

  // Every used channel kept flowing since its first output
  task automatic check_flow(input longint up_to);
    for (int c = 0; c < 64; c++) begin
      longint minimum;
      if (!channel_used[c] || retired[c] || inherit_from[c] >= 0) continue;
      if (out_count[c] == 0) begin
        fail($sformatf("channel %0d gave no output", c));
        continue;
      end
      minimum = (up_to - first_out[c]) / (longint'(1) << channel_stage[c]) * channel_bins[c]
                - channel_bins[c] - 2;
      if (longint'(out_count[c]) < minimum) begin
        fail($sformatf("channel %0d gave %0d outputs, at least %0d expected", c, out_count[c],
                       minimum));
      end
    end
  endtask

  task automatic check_no_drops();
    logic [31:0] drops [4];
    logic [31:0] slips [4];
    logic [31:0] stalls [4];
    read_counters(drops, slips, stalls);
    for (int p = 0; p < 4; p++) begin
      $display("partition %0d: drops %0d slips %0d stalls %0d", p, drops[p], slips[p], stalls[p]);
      if (drops[p] != 0) fail($sformatf("partition %0d dropped %0d samples", p, drops[p]));
      if (slips[p] != 0) fail($sformatf("partition %0d counted %0d slips", p, slips[p]));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained plan at one sample per cycle, strict against the model
  task automatic run_workload();
    longint window_cycles;
    bring_up("mixed");
    start_streams();
    wait (beats > 0);
    window_start = cycle + 512;
    window_cycles = 64 * 48;
    window_end = window_start + window_cycles;
    lag_from = window_start;
    wait (cycle >= window_start);
    window_from_ns = $realtime;
    wait (cycle >= window_end);
    $display("FIGURE output_samples_per_kcycle %0d", (window_beats * 1000) / window_cycles);
    $display("FIGURE window_start_ns %0d", longint'(window_from_ns));
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    if (window_beats != window_cycles) begin
      fail($sformatf("%0d output beats in %0d cycles at one sample per cycle", window_beats,
                     window_cycles));
    end
    $display("largest lag behind the first output: %0d cycles", lag_max);
    check_flow(cycle - 200);
    check_no_drops();
  endtask

  // R1: retune every channel at one sample per cycle
  task automatic run_retune();
    logic [31:0] generator;
    int          lag_before;
    bring_up("single");
    start_streams();
    wait (beats > 0);
    wait_cycles(400);
    lag_from = cycle;
    wait_cycles(600);
    lag_before = lag_max;
    generator = 32'h0C0FFEE1;
    for (int round = 0; round < 2; round++) begin
      for (int c = round; c < 64; c += round + 1) begin
        generator = xorshift(generator);
        write_freq(c, {1'b1, 3'(round + (c & 1) ), generator[23:0]}, OKAY);
      end
    end
    for (int c = 0; c < 64; c += 5) begin
      read_expect(16'h2000 + 16'(4 * c), {4'd0, last_word(c)});
    end
    wait_cycles(600);
    $display("lag before retuning %0d, over the run %0d cycles", lag_before, lag_max);
    if (lag_max > lag_before + 1) begin
      fail($sformatf("latency grew by %0d cycles while retuning", lag_max - lag_before));
    end
    check_flow(cycle - 200);
    check_no_drops();
  endtask

  // Long backpressure: samples held, drops counted exactly
  task automatic run_backpressure();
    logic [31:0] drops [4];
    logic [31:0] slips [4];
    logic [31:0] stalls [4];
    logic [31:0] drops_after [4];
    logic [31:0] slips_after [4];
    logic [31:0] stalls_after [4];
    int          total;
    bring_up("mixed");
    lossy = 1'b1;
    ready_seed = 32'h1234_5678;
    start_streams();
    wait_cycles(600);
    ready_mode = READY_RANDOM;
    wait_cycles(800);
    ready_mode = READY_LOW;
    wait_cycles(1500);
    rotation_last = -1;
    rotation_left = 32;
    ready_mode = READY_RANDOM;
    wait_cycles(300);
    ready_mode = READY_HIGH;
    wait_cycles(1200);
    read_counters(drops, slips, stalls);
    total = 0;
    for (int p = 0; p < 4; p++) begin
      $display("partition %0d: drops %0d (seen %0d) stalls %0d", p, drops[p], skipped[p], stalls[p]);
      if (drops[p] != 32'(skipped[p])) begin
        fail($sformatf("partition %0d counted %0d drops, %0d samples missing", p, drops[p],
                       skipped[p]));
      end
      if (slips[p] != 0) fail($sformatf("partition %0d counted %0d slips", p, slips[p]));
      if (stalls[p] == 0) fail($sformatf("partition %0d counted no stall cycle", p));
      total += skipped[p];
    end
    if (total == 0) fail("backpressure dropped nothing; the run did not reach its case");
    if (rotation_left != 0) fail("too few outputs after the stall to check the arbiter");
    // A write clears its counter and no other. The stall counters may still
    // count here, because the plan's full rate never drains the backlog that
    // the stall left in the link FIFOs.
    write_expect(16'h0010, 32'hFFFF_FFFF, OKAY);
    read_expect(16'h0010, 32'd0);
    drops[0] = 32'd0;
    read_counters(drops_after, slips_after, stalls_after);
    for (int p = 0; p < 4; p++) begin
      if (drops_after[p] < drops[p] || slips_after[p] < slips[p] || stalls_after[p] < stalls[p]) begin
        fail($sformatf("partition %0d counters fell from %0d, %0d, %0d to %0d, %0d, %0d over the clear of DROP[0]",
                       p, drops[p], slips[p], stalls[p], drops_after[p], slips_after[p], stalls_after[p]));
      end
    end
  endtask

  // dsp_rst_n alone: mid-traffic, mid-access, short pulse, first sample after release
  task automatic after_dsp_reset();
    logic [31:0] value;
    // flags are set, select maps are cleared, frequency RAM keeps its words
    for (int c = 0; c < 64; c++) begin
      if (channel_used[c]) scoreboard_reset_channel(c, last_word(c));
    end
    lag_from = never;
  endtask

  task automatic resume_after_dsp_reset();
    logic [31:0] status;
    int          waited;
    waited = 0;
    do begin
      read_value(16'h0008, status);
      waited++;
    end while (status[0] && waited < 50);
    if (status[0]) fail("STATUS still shows the dsp_clk domain in reset");
    for (int c = 0; c < 64; c++) begin
      if (channel_used[c]) read_expect(16'h2000 + 16'(4 * c), {4'd0, last_word(c)});
    end
    read_expect(16'h1000 + 16'(4 * 8), 32'd0);

    // a channel on several bins sees some of them only while the map is rewritten
    skip_until = never;
    apply_config(1'b1);
    skip_until = cycle + SETTLE;
  endtask

  // dsp_clk reset with the FREQ words kept and the select maps written again
  task automatic restart_streams();
    antenna_mode = ANT_JUNK;
    dsp_reset_pulse(3.0);
    restart_after_reset = 1'b1;
    after_dsp_reset();
    resume_after_dsp_reset();
    for (int c = 0; c < 64; c++) out_count[c] = 0;
  endtask

  task automatic run_dsp_reset();
    logic [31:0] rdata;
    int          resp;
    int          address_mark;
    bring_up("mixed");
    start_streams();
    wait_cycles(1500);

    // reset asserted right after the address phase of a FREQ write
    address_mark = address_count;
    fork
      write_freq(9, 28'h9ABCDEF, ERROR);
      begin
        wait (address_count > address_mark);
        #0.3;
        dsp_rst_n = 1'b0;
      end
    join
    after_dsp_reset();
    antenna_mode = ANT_JUNK;
    read_expect(16'h0008, 32'd1);
    write_freq(10, 28'h8111111, ERROR);
    read_error(16'h2000 + 16'(4 * 10));
    read_error(16'h0010);
    wait_cycles(30);

    // release mid-cycle between the address phase of a read and its sampling edge
    fork
      begin
        ahb(16'h2000 + 16'(4 * 9), 1'b0, 32'd0, 3'd2, NONSEQ, rdata, resp);
        if (resp == OKAY && rdata != {4'd0, last_word(9)}) fail("FREQ[9] changed by a refused write");
        if (resp == ABORTED) fail("first access after the dsp_clk reset aborted");
      end
      begin
        wait (hsel == 1'b1);
        @(negedge dsp_clk);
        #0.1;
        restart_after_reset = 1'b1;
        dsp_rst_n = 1'b1;
      end
    join
    resume_after_dsp_reset();
    wait_cycles(1200);
    for (int c = 0; c < 64; c++) begin
      if (channel_used[c] && out_count[c] == 0) fail($sformatf("channel %0d silent after reset", c));
    end

    // pulse shorter than one hclk period while a FREQ write is pending
    address_mark = address_count;
    fork
      write_freq(11, 28'h8222222, ERROR);
      begin
        wait (address_count > address_mark);
        #1.2;
        antenna_mode = ANT_JUNK;
        dsp_reset_pulse(1.5);
        restart_after_reset = 1'b1;
      end
    join
    for (int c = 0; c < 64; c++) begin
      if (channel_used[c]) scoreboard_reset_channel(c, last_word(c));
    end
    lag_from = never;
    resume_after_dsp_reset();
    wait_cycles(1500);
    for (int c = 0; c < 64; c++) begin
      if (channel_used[c] && out_count[c] == 0) fail($sformatf("channel %0d silent after pulse", c));
    end
    check_no_drops();
  endtask

  // hresetn alone: mid-traffic, mid-access, one-cycle pulse, first transfer after release
  task automatic hreset_pulse(input int cycles);
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = IDLE;
    repeat (cycles) @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b1;
  endtask

  // hresetn pulse seen `hold` + 1 hclk edges after the address phase of a
  // FREQ access on channel 20, driven `drive` after its edge, and a FREQ
  // access on channel 5 in the first cycle after release. The address phase
  // falls on an hclk edge of the given residue modulo 16, which sets the
  // phase of dsp_clk against it. Both channels carry samples, so a write
  // applied twice shows as a second phase restart.
  task automatic hreset_trial(input int hold, input real drive, input logic first_write,
                              input logic next_write, input int residue,
                              inout logic [31:0] generator);
    logic [31:0] rdata;
    int          resp;
    logic [27:0] first_word;
    logic [27:0] next_word;
    int          first_slot;
    int          first_response;
    int          address_mark;
    generator  = xorshift(generator);
    first_word = {1'b1, 3'd4, generator[23:0]};
    generator  = xorshift(generator);
    next_word  = {1'b1, 3'd4, generator[23:0]};
    first_response = ABORTED;
    while ((hclk_edges + 2) % 16 != residue) @(posedge hclk);
    address_mark = address_count;
    fork
      begin
        if (first_write) begin
          write_freq(20, first_word, -1);
          first_slot = last_slot;
          first_response = last_response;
        end else begin
          ahb(16'h2000 + 16'(4 * 20), 1'b0, 32'd0, 3'd2, NONSEQ, rdata, resp);
          if (resp == OKAY && rdata != {4'd0, last_word(20)}) begin
            fail($sformatf("FREQ[20] read %h before an hclk reset", rdata));
          end
        end
      end
      begin
        wait (address_count > address_mark);
        repeat (hold) @(posedge hclk);
        #(drive);
        hresetn = 1'b0;
        hsel    = 1'b0;
        htrans  = IDLE;
        @(posedge hclk);
        #(drive);
        hresetn = 1'b1;
        if (next_write) begin
          write_freq(5, next_word, OKAY, 1'b1);
        end else begin
          ahb(16'h2000 + 16'(4 * 5), 1'b0, 32'd0, 3'd2, NONSEQ, rdata, resp, 1'b1);
          if (resp != OKAY) begin
            fail($sformatf("FREQ[5] read in the first cycle after hresetn: response %0d", resp));
          end else if (rdata != {4'd0, last_word(5)}) begin
            fail($sformatf("FREQ[5] read in the first cycle after hresetn returned %h, expected %h",
                           rdata, {4'd0, last_word(5)}));
          end
        end
      end
    join
    if (verbose) begin
      $display("hclk reset %0d edges after the address phase, residue %0d, drive %0.1f ns: %s then %s",
               hold + 1, residue, drive, first_write ? "write" : "read", next_write ? "write" : "read");
    end

    // no acknowledge left over for the accesses that follow
    read_expect(16'h2000 + 16'(4 * 5), {4'd0, last_word(5)});
    if (first_write) begin
      read_value(16'h2000 + 16'(4 * 20), rdata);
      if (rdata[27:0] == first_word) begin
        settle_write(20, first_slot, 1'b1);
      end else if (first_response == OKAY) begin
        fail($sformatf("FREQ[20] reads %h after a write that ended OKAY", rdata));
      end else begin
        settle_write(20, first_slot, 1'b0);
        if (rdata[27:0] != last_word(20)) begin
          fail($sformatf("FREQ[20] reads %h after an interrupted write", rdata));
        end
      end
    end else begin
      read_expect(16'h2000 + 16'(4 * 20), {4'd0, last_word(20)});
    end
  endtask

  // Three reads back to back, each address phase in the last cycle of the
  // read before it. The first may start at once, as after hresetn.
  task automatic read_chain(input logic [15:0] addr [3], input logic immediate,
                            output logic [31:0] rdata [3], output int resp [3]);
    logic ready_seen;
    logic resp_seen;
    int   waited;
    for (int n = 0; n < 3; n++) begin
      rdata[n] = '0;
      resp[n]  = ABORTED;
    end
    if (!immediate) begin
      @(posedge hclk);
      #(AHB_DRIVE_NS);
    end
    hwrite = 1'b0;
    hsize  = 3'd2;
    for (int n = 0; n <= 3; n++) begin
      if (n < 3) begin
        hsel   = 1'b1;
        htrans = NONSEQ;
        haddr  = addr[n];
      end else begin
        hsel   = 1'b0;
        htrans = IDLE;
      end
      hwdata = 32'hDEAD_BEEF;
      resp_seen = 1'b0;
      waited = 0;
      do begin
        @(negedge hclk);
        ready_seen = hready;
        resp_seen  = resp_seen | hresp;
        if (n > 0) rdata[n - 1] = hrdata;
        @(posedge hclk);
        waited++;
        if (waited > ACCESS_WAIT) begin
          fail($sformatf("read %0d of a chain from %h hangs", n, addr[0]));
          hsel   = 1'b0;
          htrans = IDLE;
          return;
        end
      end while (!ready_seen);
      if (n > 0) resp[n - 1] = resp_seen ? ERROR : OKAY;
      #(AHB_DRIVE_NS);
    end
  endtask

  // One-cycle hresetn pulse during a FREQ read on channel 20, then three
  // FREQ reads back to back from the first cycle after release. The address
  // phase falls on an hclk edge of the given residue modulo 16. The second
  // and third reads are taken while the acknowledge of the read before is
  // still in the synchronizer, so their requests wait on the two-sample rule.
  // No port shows that wait, so the request check of tests/checks watches it
  // inside the AHB end while this run goes.
  task automatic request_rule_trial(input int residue, input real drive);
    logic [15:0] addr [3];
    int          channel [3];
    logic [31:0] rdata [3];
    int          resp [3];
    int          address_mark;
    channel = '{5, 34, 20};
    for (int n = 0; n < 3; n++) addr[n] = 16'h2000 + 16'(4 * channel[n]);
    while ((hclk_edges + 2) % 16 != residue) @(posedge hclk);
    address_mark = address_count;
    fork
      begin
        logic [31:0] data;
        int          outcome;
        ahb(16'h2000 + 16'(4 * 20), 1'b0, 32'd0, 3'd2, NONSEQ, data, outcome);
      end
      begin
        wait (address_count > address_mark);
        @(posedge hclk);
        #(drive);
        hresetn = 1'b0;
        hsel    = 1'b0;
        htrans  = IDLE;
        @(posedge hclk);
        #(drive);
        hresetn = 1'b1;
        read_chain(addr, 1'b1, rdata, resp);
      end
    join
    for (int n = 0; n < 3; n++) begin
      if (resp[n] != OKAY) begin
        fail($sformatf("FREQ[%0d] read %0d of the chain after hresetn: response %0d", channel[n], n,
                       resp[n]));
      end else if (rdata[n] != {4'd0, last_word(channel[n])}) begin
        fail($sformatf("FREQ[%0d] read %0d of the chain after hresetn returned %h, expected %h",
                       channel[n], n, rdata[n], {4'd0, last_word(channel[n])}));
      end
    end
  endtask

  task automatic run_hclk_reset();
    logic [31:0] rdata;
    int          resp;
    logic [31:0] generator;
    bring_up("mixed");
    start_streams();
    wait_cycles(1000);

    // reset during a FREQ write, at several points of the access
    for (int delay = 0; delay < 8; delay++) begin
      int          c;
      logic [27:0] word;
      int          address_mark;
      int          slot;
      c = (delay % 2) ? 34 : 9;
      word = {1'b1, 3'(delay % 4), 24'(32'h51F00 * (delay + 3))};
      address_mark = address_count;
      fork
        begin
          write_freq(c, word, -1);
          slot = last_slot;
        end
        begin
          wait (address_count > address_mark);
          repeat (delay) @(posedge hclk);
          hreset_pulse(1 + delay % 3);
        end
      join

      // R5: a transfer in the first cycle after release
      hsel   = 1'b1;
      htrans = NONSEQ;
      haddr  = 16'h0004;
      hwrite = 1'b1;
      hsize  = 3'd2;
      @(posedge hclk);
      #(AHB_DRIVE_NS);
      hsel   = 1'b0;
      htrans = IDLE;
      hwdata = 32'hC0DE_0000 + 32'(delay);
      read_expect(16'h0004, 32'hC0DE_0000 + 32'(delay));

      // the interrupted write is applied whole or not at all
      read_value(16'h2000 + 16'(4 * c), rdata);
      if (rdata[27:0] == word) begin
        settle_write(c, slot, 1'b1);
      end else begin
        settle_write(c, slot, 1'b0);
        if (rdata[27:0] != last_word(c)) fail($sformatf("FREQ[%0d] reads %h after an hclk reset", c, rdata));
      end
      wait_cycles(100);
    end

    // one-cycle pulse while a read is in flight; the next read must not return its data
    for (int delay = 0; delay < 6; delay++) begin
      fork
        begin
          logic [31:0] data;
          int          outcome;
          ahb(16'h2000 + 16'(4 * 9), 1'b0, 32'd0, 3'd2, NONSEQ, data, outcome);
        end
        begin
          wait (hsel == 1'b1);
          repeat (delay) @(posedge hclk);
          hreset_pulse(1);
        end
      join
      read_expect(16'h2000 + 16'(4 * 34), {4'd0, last_word(34)});
      read_expect(16'h2000 + 16'(4 * 9), {4'd0, last_word(9)});
    end

    // The streams restart, so that the vectors last for the trials below
    restart_streams();

    // One-cycle pulse at every step of a FREQ access, then an access in the
    // first cycle after release. Reads behind reads at eight phases of
    // dsp_clk, where a stale acknowledge shows as the wrong word; then every
    // other pairing at each step.
    generator = 32'h0F1E_5EED;
    for (int hold = 1; hold <= 6; hold++) begin
      for (int residue = 0; residue < 16; residue += 2) begin
        hreset_trial(hold, residue % 4 == 2 ? 1.0 : AHB_DRIVE_NS, 1'b0, 1'b0, residue, generator);
      end
    end
    for (int hold = 0; hold <= 8; hold++) begin
      hreset_trial(hold, 1.0, 1'b1, 1'b0, (3 * hold) % 16, generator);
      hreset_trial(hold, AHB_DRIVE_NS, 1'b0, 1'b1, (5 * hold + 1) % 16, generator);
      hreset_trial(hold, 1.0, 1'b1, 1'b1, (7 * hold + 2) % 16, generator);
    end

    // Back-to-back reads behind a one-cycle pulse, at every phase of dsp_clk
    restart_streams();
    for (int residue = 0; residue < 16; residue++) begin
      request_rule_trial(residue, residue % 2 ? 1.0 : AHB_DRIVE_NS);
    end

    // R5 on a dsp_clk resource: FREQ write in the first cycle after release
    hreset_pulse(2);
    hsel   = 1'b1;
    htrans = NONSEQ;
    haddr  = 16'h2000 + 16'(4 * 60);
    hwrite = 1'b1;
    hsize  = 3'd2;
    note_write(60, 28'hB00_0123, cycle, never);
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hsel   = 1'b0;
    htrans = IDLE;
    hwdata = 32'hB00_0123;
    begin
      int waited;
      waited = 0;
      do begin
        @(negedge hclk);
        resp = hready ? (hresp ? ERROR : OKAY) : ABORTED;
        @(posedge hclk);
        waited++;
      end while (resp == ABORTED && waited < ACCESS_WAIT);
      if (resp != OKAY) fail("FREQ write in the first cycle after hresetn did not end OKAY");
      hist_done[60][hist_count[60] - 1] = cycle;
    end
    read_expect(16'h2000 + 16'(4 * 60), 32'hB00_0123);
    read_expect(16'h0004, 32'd0);
    wait_cycles(600);
    check_flow(cycle - 200);
    check_no_drops();
  endtask

  // FREQ collisions on a channel with a sample in every cycle
  task automatic run_freq_collide();
    logic [31:0] generator;
    bring_up("paired");
    start_streams();
    wait_cycles(700);
    lag_from = cycle;
    generator = 32'h5EED_0001;
    for (int round = 0; round < 8; round++) begin
      generator = xorshift(generator);
      write_freq(7, {1'b1, 3'(round % 2), generator[23:0]}, OKAY);
      read_expect(16'h2000 + 16'(4 * 7), {4'd0, last_word(7)});
      if (round % 3 == 2) begin
        // two writes in a row, the second wins
        generator = xorshift(generator);
        write_freq(7, {1'b1, 3'(1 - round % 2), generator[23:0]}, OKAY);
        write_freq(7, {1'b1, 3'(round % 2), generator[31:8]}, OKAY);
      end
      // an unused channel costs the datapath nothing
      write_freq(40, {1'b1, 3'd2, generator[31:8]}, OKAY);
      wait_cycles(11 * (round % 4 + 1));
    end
    read_expect(16'h2000 + 16'(4 * 7), {4'd0, last_word(7)});
    wait_cycles(300);
    $display("largest lag over the retuning %0d cycles", lag_max);
    if (lag_max > 1) fail($sformatf("channel 7 fell %0d cycles behind", lag_max));
    check_flow(cycle - 200);
    check_no_drops();

    // Whole table loaded while both bins still give a sample in every cycle
    // to channel 7, disabled
    skip_until = never;
    write_freq(40, {1'b0, last_word(40)[26:0]}, OKAY);
    write_freq(7, {1'b0, last_word(7)[26:0]}, OKAY);
    wait_cycles(SETTLE + 40);
    check_channel_silent(7, hist_done[7][hist_count[7] - 1]);
    load_table();
    check_no_drops();
    write_freq(7, {1'b1, last_word(7)[26:0]}, OKAY);
    skip_until = cycle + SETTLE;
    wait_cycles(400);
    $display("largest lag after the table load %0d cycles", lag_max);
    if (lag_max > 1) fail($sformatf("channel 7 fell %0d cycles behind over the table load", lag_max));
    if (last_out[7] < cycle - 10) fail("channel 7 silent after the table load");
    check_no_drops();
  endtask

  task automatic write_table_refused(input int index, input logic [31:0] value);
    logic [31:0] rdata;
    int          resp;
    ahb(16'h3000 + 16'(4 * index), 1'b1, value, 3'd2, NONSEQ, rdata, resp);
    if (resp != ERROR) begin
      fail($sformatf("TABLE[%0d] write with channels enabled: response %0d, expected ERROR", index,
                     resp));
      // put the entry back, so that one fault does not fail every later output
      if (resp == OKAY) write_expect(16'h3000 + 16'(4 * index), table_mem[index], OKAY);
    end
  endtask

  // A TABLE write against the first sample of channel 20 after a dsp_clk
  // reset, with the kept word enabled. The channel is alone on stage-2 bin 3
  // of partition 2, and that sample reads entry 0 at phase zero. A write that
  // ends OKAY must reach it; one that ends with ERROR changes nothing.
  task automatic table_race();
    logic [27:0] word;
    logic [31:0] entry_zero;
    logic        saw_okay;
    logic        saw_error;
    logic [31:0] reached;
    int          span;
    word = {1'b1, last_word(20)[26:0]};
    for (int c = 0; c < 64; c++) channel_used[c] = 1'b0;
    probe_channel = 20;
    write_freq(20, word, OKAY);
    entry_zero = table_mem[0];
    saw_okay = 1'b0;
    saw_error = 1'b0;
    reached = '0;
    span = 27;
    for (int trial = 0; trial < 30 && !(&reached[RACE_LAST:RACE_FIRST]); trial++) begin
      logic [31:0] value;
      logic [31:0] rdata;
      int          resp;
      int          lead;
      int          offset;

      // next offset of the address phase from the stream start not yet met
      offset = RACE_FIRST;
      while (reached[offset]) offset++;
      lead = span - offset;

      // entry 0 turned by a quarter turn, so that every write changes it
      value = {16'(-$signed(entry_zero[15:0])), entry_zero[31:16]};
      antenna_mode = ANT_OFF;
      dsp_reset_pulse(3.0);
      wait_dsp_alive();
      read_expect(16'h3000, entry_zero);
      write_expect(16'h1800 + 16'(4 * 5), 32'h40 | 32'd20, OKAY);
      // the address phase is ten hclk edges on, the streams start lead + 1
      // dsp_clk edges on; the count of dsp_clk edges in ten hclk periods
      // varies by one, so it is measured on every trial
      probe_count = 0;
      @(posedge hclk);
      fork
        begin
          wait_cycles(lead);
          start_streams();
        end
        begin
          repeat (8) @(posedge hclk);
          ahb(16'h3000, 1'b1, value, 3'd2, NONSEQ, rdata, resp);
        end
      join
      wait_cycles(60);
      offset = int'(access_armed - stream_start);
      span = offset + lead;
      if (offset >= 0 && offset < 32) reached[offset] = 1'b1;
      if (verbose) begin
        $display("TABLE[0] write %0d cycles after the stream start: response %0d, first output at %0d",
                 access_armed - stream_start, resp, probe_cycle[0] - stream_start);
      end
      if (mix_entry(stream_mem[channel_offset[20]], 24'd0, word[26:24], value)
          == mix_entry(stream_mem[channel_offset[20]], 24'd0, word[26:24], entry_zero)) begin
        fail("first sample of channel 20 cannot tell the two table entries apart");
      end
      if (resp == OKAY) begin
        entry_zero = value;
        saw_okay = 1'b1;
      end else if (resp == ERROR) begin
        saw_error = 1'b1;
      end else begin
        fail($sformatf("TABLE[0] write against the first sample: response %0d", resp));
      end
      if (probe_count < PROBE_SIZE) begin
        fail($sformatf("channel 20 gave %0d outputs after its restart", probe_count));
        continue;
      end
      for (int k = 0; k < PROBE_SIZE; k++) begin
        logic [23:0] phase;
        logic [31:0] entry;
        logic [35:0] expected;
        phase = 24'(k) * word[23:0];
        entry = phase[21:14] == 8'd0 ? entry_zero : table_mem[phase[21:14]];
        expected = mix_entry(stream_mem[channel_offset[20] + k], phase, word[26:24], entry);
        if (probe_seen[k] != expected) begin
          fail($sformatf("channel 20 output %0d is %h, expected %h after a TABLE[0] write with response %0d",
                         k, probe_seen[k], expected, resp));
        end
      end
    end
    if (!(&reached[RACE_LAST:RACE_FIRST])) begin
      fail($sformatf("TABLE[0] writes reached only offsets %b of the first sample", reached));
    end
    if (!saw_okay || !saw_error) begin
      fail("the TABLE writes did not span the first sample of channel 20");
    end
    probe_channel = -1;
  endtask

  // TABLE refused while enabled; select entry moved while its bin is active
  task automatic run_table_select();
    int  moved_from;
    int  moved_to;
    int  entry;
    int  counted [64];
    bring_up("mixed");
    write_freq(50, 28'h8ABCDE1, OKAY);
    start_streams();
    wait_cycles(900);

    write_expect(16'h3000 + 16'(4 * 17), 32'h1234_5678, ERROR);
    read_error(16'h3000 + 16'(4 * 17));
    write_expect(16'h3000 + 16'(4 * 255), 32'h0, ERROR);
    wait_cycles(300);

    // dsp_clk reset with every FREQ word kept enabled and the map written
    // again, so the first samples make their channels count as enabled
    antenna_mode = ANT_JUNK;
    dsp_reset_pulse(3.0);
    restart_after_reset = 1'b1;
    after_dsp_reset();
    resume_after_dsp_reset();
    for (int c = 0; c < 64; c++) counted[c] = out_count[c];
    wait_cycles(300);
    for (int c = 0; c < 64; c++) begin
      if (channel_used[c] && out_count[c] == counted[c]) begin
        fail($sformatf("channel %0d silent after the dsp_clk reset", c));
      end
    end
    write_table_refused(17, 32'h1234_5678);
    read_error(16'h3000 + 16'(4 * 17));
    write_table_refused(255, 32'h0);
    wait_cycles(100);

    // stage-5 bin 8 of partition 1 carries channel 10; move it to channel 50
    moved_from = 10;
    moved_to = 50;
    entry = (1 << 5) - 2 + 8;
    channel_used[moved_to]   = 1'b1;
    channel_part[moved_to]   = channel_part[moved_from];
    channel_stage[moved_to]  = channel_stage[moved_from];
    channel_bins[moved_to]   = channel_bins[moved_from];
    channel_offset[moved_to] = channel_offset[moved_from];
    channel_length[moved_to] = channel_length[moved_from];
    inherit_from[moved_to]   = moved_from;
    write_expect(16'h1400 + 16'(4 * entry), 32'h40 | 32'(moved_to), OKAY);
    read_expect(16'h1400 + 16'(4 * entry), 32'h40 | 32'(moved_to));
    wait_cycles(400);
    if (out_count[moved_to] < 5) fail("moved bin gave too few outputs on its new channel");
    inherit_from[moved_to] = -1;

    // disable every channel; the table is then open to software
    for (int c = 0; c < 64; c++) begin
      if (channel_used[c]) write_freq(c, {1'b0, last_word(c)[26:0]}, OKAY);
    end
    wait_cycles(SETTLE + 40);
    for (int c = 0; c < 64; c++) begin
      if (channel_used[c]) check_channel_silent(c, hist_done[c][hist_count[c] - 1]);
    end
    read_expect(16'h3000 + 16'(4 * 17), table_mem[17]);
    read_expect(16'h3000 + 16'(4 * 255), table_mem[255]);
    write_expect(16'h3000 + 16'(4 * 17), 32'h1234_5678, OKAY);
    read_expect(16'h3000 + 16'(4 * 17), 32'h1234_5678);
    write_expect(16'h3000 + 16'(4 * 17), table_mem[17], OKAY);
    check_no_drops();
    table_race();
  endtask

  // hrdata keeps the data of the last read over idle cycles and over a write
  // to an hclk register. The interface reads hrdata only in the last cycle
  // of an OKAY read, so this holds the design to its own read data register,
  // which loads only for a read and as a dsp_clk access ends. The read is of
  // a dsp_clk resource, so that the address left on the bus decodes to no
  // hclk register.
  task automatic read_hold();
    logic [31:0] held;
    int          resp;
    logic        watching;
    ahb(16'h1400, 1'b0, 32'd0, 3'd2, NONSEQ, held, resp);
    if (resp != OKAY || held != 32'h31) begin
      fail($sformatf("SELECT[1] entry 0 read %h, response %0d, before the hold check", held, resp));
      return;
    end
    watching = 1'b1;
    fork
      while (watching) begin
        @(negedge hclk);
        if (watching && hrdata !== held) begin
          fail($sformatf("hrdata changed to %h after a read of %h, with no read since", hrdata, held));
          watching = 1'b0;
        end
      end
      begin
        repeat (4) @(posedge hclk);
        write_expect(16'h0004, 32'hA5A5_0FF0, OKAY);
        repeat (4) @(posedge hclk);
        watching = 1'b0;
      end
    join
  endtask

  // R6 and the register map
  task automatic run_select_edges();
    logic [31:0] rdata;
    int          resp;
    bring_up("edges");

    read_expect(16'h0000, {16'h4E5A, 8'h01, 8'd6});
    read_expect(16'h0004, 32'd0);
    write_expect(16'h0004, 32'hA5A5_0FF0, OKAY);
    read_expect(16'h0004, 32'hA5A5_0FF0);
    read_expect(16'h0008, 32'd0);
    read_error(16'h0002);
    read_error(16'h000C);
    read_error(16'h0040);
    read_error(16'h1000 + 16'(4 * 126));
    read_error(16'h2000 + 16'(4 * 64));
    read_error(16'h3000 + 16'(4 * 256));
    read_error(16'h4000);
    write_expect(16'h1000 + 16'(4 * 126), 32'h7F, ERROR);
    ahb(16'h0004, 1'b0, 32'd0, 3'd1, NONSEQ, rdata, resp);
    if (resp != ERROR) fail("halfword read did not end with ERROR");
    ahb(16'h0004, 1'b1, 32'd0, 3'd0, NONSEQ, rdata, resp);
    if (resp != ERROR) fail("byte write did not end with ERROR");
    read_expect(16'h0004, 32'hA5A5_0FF0);
    ahb(16'h2000, 1'b1, 32'd0, 3'd2, IDLE, rdata, resp);
    if (resp != OKAY) fail("IDLE transfer not answered OKAY");
    ahb(16'h2000, 1'b0, 32'd0, 3'd2, BUSY, rdata, resp);
    if (resp != OKAY) fail("BUSY transfer not answered OKAY");
    read_expect(16'h2000, {4'd0, last_word(0)});

    // first and last entry of every partition
    for (int p = 0; p < 4; p++) begin
      logic [15:0] base;
      base = 16'h1000 + 16'(16'h400 * p);
      if (p != 0) write_expect(base, 32'h0000_0030 + 32'(p), OKAY);
      read_expect(base, p == 0 ? 32'h40 : 32'h30 + 32'(p));
      read_expect(base + 16'(4 * 125), 32'h40 | 32'(p + 1));
      read_expect(base + 16'(4 * 124), 32'd0);
      read_expect(base + 16'(4 * 1), 32'd0);
    end

    start_streams();
    wait_cycles(2200);
    check_flow(cycle - 200);
    check_no_drops();
    for (int p = 0; p < 4; p++) begin
      write_expect(16'h0020 + 16'(4 * p), 32'd0, OKAY);
      read_expect(16'h0030 + 16'(4 * p), 32'd0);
    end
    read_hold();
  endtask

  // ==========================================================================
  // Merge FIFO depth and history addresses
  // ==========================================================================

  task automatic wait_dsp_alive();
    logic [31:0] status;
    int          waited;
    waited = 0;
    do begin
      read_value(16'h0008, status);
      waited++;
    end while (status[0] && waited < 50);
    if (status[0]) fail("STATUS still shows the dsp_clk domain in reset");
  endtask

  // R3 burst plan on each partition in turn, switched by a dsp_clk reset
  task automatic run_deep();
    for (int p = 0; p < 4; p++) begin
      string plan;
      plan = $sformatf("deep%0d", p);
      if (!table_loaded) begin
        bring_up(plan);
      end else begin
        antenna_mode = ANT_OFF;
        dsp_reset_pulse(3.0);
        load_plan(plan);
        scoreboard_load();
        wait_dsp_alive();
        apply_config(1'b0);
      end
      start_streams();
      wait_cycles(560);
      check_flow(cycle - 100);
      check_no_drops();
    end
  endtask

  // ==========================================================================
  // Reset boundaries, select maps and counters
  // ==========================================================================

  // The reset register rises at the third dsp_clk edge after dsp_rst_n
  task automatic watch_release();
    @(posedge dsp_rst_n);
    repeat (3) @(posedge dsp_clk);
    third_edge = $realtime;
  endtask

  // Release so that the third dsp_clk edge falls well between two hclk edges
  task automatic release_between_hclk_edges();
    realtime hclk_edge;
    realtime third;
    realtime phase;
    @(posedge hclk);
    hclk_edge = $realtime;
    forever begin
      @(negedge dsp_clk);
      third = $realtime + 2.5 * period_ns;
      phase = (third - hclk_edge) - 2.5 * $floor((third - hclk_edge) / 2.5);
      if (phase > 0.6 && phase < 1.9) break;
    end
    #0.05;
    dsp_rst_n = 1'b1;
  endtask

  // Index of the hclk edge at time t, counted from the third dsp_clk edge
  function automatic int hclk_edge_index(input realtime t);
    return int'($ceil((t - third_edge) / 2.5));
  endfunction

  // STATUS read in every hclk cycle across the release of the dsp_clk domain.
  // The reset synchronizer releases at the second hclk edge after the reset
  // register rises and its registered copy at the third, so reads up to that
  // edge show bit 0 set.
  task automatic status_sweep();
    realtime edge_time [12];
    logic    status    [12];
    third_edge = 0;
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hsel   = 1'b1;
    htrans = NONSEQ;
    haddr  = 16'h0008;
    hwrite = 1'b0;
    hsize  = 3'd2;
    fork
      watch_release();
      release_between_hclk_edges();
      for (int n = 0; n < 12; n++) begin
        @(posedge hclk);
        edge_time[n] = $realtime;
        @(negedge hclk);
        status[n] = hrdata[0];
        if (!hready || hresp) fail("STATUS read in the sweep not answered at once");
      end
    join
    hsel   = 1'b0;
    htrans = IDLE;
    if (third_edge == 0 || hclk_edge_index(edge_time[11]) < 5) begin
      fail("STATUS sweep does not span the release");
      return;
    end
    for (int n = 0; n < 12; n++) begin
      logic expected;
      if (edge_time[n] > third_edge - 0.2 && edge_time[n] < third_edge + 0.2) begin
        fail("hclk edge too close to the release");
      end
      expected = hclk_edge_index(edge_time[n]) <= 3;
      if (status[n] !== expected) begin
        fail($sformatf("STATUS bit 0 is %b at hclk edge %0d after the reset register rose",
                       status[n], hclk_edge_index(edge_time[n])));
      end
    end
  endtask

  // A select-map read with its address phase at a given hclk edge after release
  task automatic access_after_release(input int edge_index, input int want);
    logic [31:0] rdata;
    int          resp;
    dsp_rst_n = 1'b0;
    wait_cycles(4);
    third_edge = 0;
    fork
      watch_release();
      release_between_hclk_edges();
    join
    repeat (edge_index - 2) @(posedge hclk);
    ahb(16'h1000 + 16'(4 * edge_index), 1'b0, 32'd0, 3'd2, NONSEQ, rdata, resp);
    if (hclk_edge_index(address_time) != edge_index) begin
      fail($sformatf("access taken at hclk edge %0d, not %0d", hclk_edge_index(address_time),
                     edge_index));
    end
    if (resp != want) begin
      fail($sformatf("access at hclk edge %0d after release: response %0d, expected %0d",
                     edge_index, resp, want));
    end else if (resp == OKAY && rdata != 32'd0) begin
      fail($sformatf("select entry reads %h after reset", rdata));
    end
  endtask

  function automatic logic [6:0] map_pattern(input int p, input int e);
    logic [6:0] mask [4] = '{7'h7F, 7'h00, 7'h55, 7'h2A};
    return 7'(e) ^ mask[p];
  endfunction

  task automatic expect_counters(input logic [31:0] drop [4], input logic [31:0] slip [4],
                                 input logic [31:0] stall [4]);
    logic [31:0] drops [4];
    logic [31:0] slips [4];
    logic [31:0] stalls [4];
    read_counters(drops, slips, stalls);
    for (int p = 0; p < 4; p++) begin
      if (drops[p] != drop[p]) fail($sformatf("DROP[%0d] is %0d, expected %0d", p, drops[p], drop[p]));
      if (slips[p] != slip[p]) fail($sformatf("SLIP[%0d] is %0d, expected %0d", p, slips[p], slip[p]));
      if (stalls[p] != stall[p]) begin
        fail($sformatf("STALL[%0d] is %0d, expected %0d", p, stalls[p], stall[p]));
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] identity;
    logic [31:0] zero [4];
    logic [31:0] slips [4];
    int          entries;

    // No bins in this run, so every output is an error
    antenna_mode = ANT_OFF;
    for (int c = 0; c < 64; c++) begin
      channel_used[c] = 1'b0;
      inherit_from[c] = -1;
    end
    for (int p = 0; p < 4; p++) zero[p] = 32'd0;

    // Both domains in reset, hclk released first
    dsp_rst_n = 1'b0;
    wait_cycles(8);
    hreset_pulse(2);
    read_expect(16'h0008, 32'd1);
    read_error(16'h1000);
    read_error(16'h0020);

    // Exact release of the dsp_clk domain as the hclk end sees it
    status_sweep();
    access_after_release(3, ERROR);
    access_after_release(4, OKAY);

    // Every entry of every select map, written and read back
    read_value(16'h0000, identity);
    entries = (1 << (int'(identity[7:0]) + 1)) - 2;
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < entries; e++) begin
        write_expect(16'h1000 + 16'(16'h400 * p) + 16'(4 * e), 32'(map_pattern(p, e)), OKAY);
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < entries; e++) begin
        read_expect(16'h1000 + 16'(16'h400 * p) + 16'(4 * e), 32'(map_pattern(p, e)));
      end
    end

    // A dsp_clk reset clears them; valid is high up to the first sample taken
    antenna_mode = ANT_JUNK;
    dsp_rst_n = 1'b0;
    wait_cycles(4);
    restart_after_reset = 1'b1;
    dsp_rst_n = 1'b1;
    wait_dsp_alive();
    for (int p = 0; p < 4; p++) begin
      read_expect(16'h1000 + 16'(16'h400 * p), 32'd0);
      read_expect(16'h1000 + 16'(16'h400 * p) + 16'(4 * (entries - 1)), 32'd0);
    end

    // Missed slots, then a shift by one cycle on antennas 0 and 2
    wait_cycles(20);
    for (int k = 0; k < 4; k++) antenna_miss[k] = k + 1;
    wait_cycles(30);
    antenna_late[0] = 1'b1;
    antenna_late[2] = 1'b1;
    wait_cycles(20);
    slips = '{32'd3, 32'd2, 32'd5, 32'd4};
    expect_counters(zero, slips, zero);

    // Clear every counter, slip counters last, then count again
    for (int p = 0; p < 4; p++) begin
      write_expect(16'h0010 + 16'(4 * p), 32'hFFFF_FFFF, OKAY);
      write_expect(16'h0030 + 16'(4 * p), 32'd0, OKAY);
    end
    for (int p = 0; p < 4; p++) write_expect(16'h0020 + 16'(4 * p), 32'h1, OKAY);
    for (int k = 0; k < 4; k++) antenna_miss[k] = 2;
    wait_cycles(30);
    slips = '{32'd2, 32'd2, 32'd2, 32'd2};
    expect_counters(zero, slips, zero);
    for (int p = 0; p < 4; p++) write_expect(16'h0020 + 16'(4 * p), 32'd0, OKAY);
    expect_counters(zero, zero, zero);
  endtask

  // ==========================================================================
  // Reset races of the crossing and the counters
  // ==========================================================================

  // Rising hclk edges lie at 1.62 ns + k 2.5 ns
  function automatic int hclk_edges_between(input realtime from, input realtime to);
    return int'($floor((to - 1.62) / 2.5 + 0.01)) - int'($floor((from - 1.62) / 2.5 + 0.01));
  endfunction

  function automatic real hclk_distance(input realtime t);
    real phase;
    phase = (t - 1.62) - 2.5 * $floor((t - 1.62) / 2.5);
    return phase < 1.25 ? phase : 2.5 - phase;
  endfunction

  // Asynchronous reset changes stay clear of the hclk edges
  task automatic away_from_hclk();
    if (hclk_distance($realtime) < 0.06) #0.12;
  endtask

  task automatic clear_dsp_domain();
    antenna_mode = ANT_OFF;
    wait_cycles(4);
    dsp_reset_pulse(4.0);
    wait_dsp_alive();
  endtask

  // A select-map access pending when dsp_rst_n falls ends with ERROR. The
  // hclk end sees the fall at the first hclk edge after it, so only an OKAY
  // decided at that edge may still complete, at the second.
  task automatic pending_access_at_fall();
    int okay_late;
    int error_count;
    okay_late   = 0;
    error_count = 0;
    for (int n = 0; n < 36; n++) begin
      logic [31:0] rdata;
      int          resp;
      int          address_mark;
      logic [15:0] addr;
      realtime     fall;
      realtime     done;
      addr = 16'h1000 + 16'(16'h400 * (n % 4)) + 16'(4 * (n + 2));
      address_mark = address_count;
      fork
        begin
          ahb(addr, n % 3 == 0, 32'h40 | 32'(n), 3'd2, NONSEQ, rdata, resp);
          done = $realtime;
        end
        begin
          wait (address_count > address_mark);
          repeat (5 + n % 12) @(posedge dsp_clk);
          #(0.2 + 0.05 * (n / 12));
          away_from_hclk();
          fall = $realtime;
          dsp_rst_n = 1'b0;
          wait_cycles(5);
          #0.3;
          away_from_hclk();
          dsp_rst_n = 1'b1;
        end
      join
      if (resp == ERROR) error_count++;
      if (resp == OKAY && done > fall && hclk_edges_between(fall, done) >= 3) begin
        okay_late++;
        $display("access to %h pending at dsp_rst_n fall (%0.3f ns) ended OKAY at hclk edge %0d after it",
                 addr, fall, hclk_edges_between(fall, done));
      end
      wait_dsp_alive();
    end
    if (error_count < 10) fail($sformatf("only %0d accesses ended with ERROR at a dsp_rst_n fall", error_count));
    if (okay_late != 0) begin
      fail($sformatf("%0d accesses pending when dsp_rst_n fell ended with OKAY two or more hclk edges after the hclk end saw it",
                     okay_late));
    end
  endtask

  // A select write pending at a dsp_rst_n pulse shorter than a cycle is
  // never applied after the release
  task automatic select_write_across_pulse();
    int stale;
    stale = 0;
    for (int n = 0; n < 42; n++) begin
      logic [31:0] rdata;
      int          resp;
      int          address_mark;
      logic [15:0] addr;
      addr = 16'h1000 + 16'(16'h400 * (n % 4)) + 16'(4 * (40 + n));
      address_mark = address_count;
      fork
        ahb(addr, 1'b1, 32'h40 | 32'(n), 3'd2, NONSEQ, rdata, resp);
        begin
          wait (address_count > address_mark);
          repeat (1 + n % 7) @(posedge dsp_clk);
          #(0.15 + 0.05 * (n / 7));
          away_from_hclk();
          dsp_rst_n = 1'b0;
          #(0.1 + 0.15 * (n % 4));
          away_from_hclk();
          dsp_rst_n = 1'b1;
        end
      join
      wait_dsp_alive();
      read_value(addr, rdata);
      if (rdata != 32'd0) begin
        stale++;
        $display("select write to %h pending at a short dsp_rst_n pulse ended %0d; the entry reads %h after the release",
                 addr, resp, rdata);
        write_expect(addr, 32'd0, OKAY);
      end
    end
    if (stale != 0) begin
      fail($sformatf("%0d select writes pending at a short dsp_rst_n pulse were applied after the release", stale));
    end
  endtask

  // The counters are clear at the release of a short dsp_rst_n pulse that
  // comes while every partition counts drops, slips and link stalls
  task automatic counters_after_short_pulse();
    logic [31:0] zero [4];
    for (int p = 0; p < 4; p++) zero[p] = 32'd0;
    // chan_ready stays low, so no sample reaches the scoreboard
    load_plan("mixed");
    ready_mode = READY_LOW;
    for (int n = 0; n < 8; n++) begin
      apply_config(1'b1);
      start_streams();
      wait_cycles(400);
      antenna_mode = ANT_OFF;
      wait_cycles(20 + n);
      #(0.15 + 0.04 * n);
      away_from_hclk();
      dsp_rst_n = 1'b0;
      #(n == 7 ? 0.9 : 0.1 + 0.07 * n);
      away_from_hclk();
      dsp_rst_n = 1'b1;
      wait_dsp_alive();
      expect_counters(zero, zero, zero);
    end
    clear_dsp_domain();
    ready_mode = READY_HIGH;
  endtask

  task automatic run_reset_races();
    clear_dsp_domain();
    pending_access_at_fall();
    clear_dsp_domain();
    select_write_across_pulse();
    counters_after_short_pulse();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    cycle        = 0;
    hclk_edges   = 0;
    failures     = 0;
    beats        = 0;
    lag_max      = 0;
    lag_from     = never;
    lossy        = 1'b0;
    rotation_left = 0;
    skip_until   = 0;
    reset_from   = 0;
    window_start = never;
    window_end   = never;
    window_beats = 0;
    access_armed = 0;
    address_count = 0;
    access_done  = 0;
    probe_channel = -1;
    probe_count  = 0;
    held_valid   = 1'b0;
    restart_after_reset = 1'b0;
    table_loaded = 1'b0;
    antenna_mode = ANT_OFF;
    antenna_slot = 1'b0;
    ready_mode   = READY_HIGH;
    ready_seed   = 32'h1;
    for (int p = 0; p < 4; p++) begin
      skipped[p]      = 0;
      antenna_miss[p] = 0;
      antenna_late[p] = 1'b0;
    end
    for (int c = 0; c < 64; c++) last_out[c] = 0;
    dsp_rst_n  = 1'b0;
    hresetn    = 1'b0;
    chan_ready = 1'b1;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = IDLE;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hwdata     = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    ant_valid  = '0;
    for (int k = 0; k < 4; k++) begin
      ant_i[k] = '0;
      ant_q[k] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    $readmemh({CASES, "table.hex"}, table_mem);
    $readmemh({CASES, "antennas.hex"}, antenna_cfg);
    check_mixer_against_model();

    case (test_name)
      "workload":     run_workload();
      "retune":       run_retune();
      "backpressure": run_backpressure();
      "dsp_reset": begin
        run_dsp_reset();
        run_deep();
        run_reset_races();
      end
      "hclk_reset":   run_hclk_reset();
      "freq_collide": run_freq_collide();
      "table_select": run_table_select();
      "select_edges": begin
        run_select_edges();
        run_registers();
      end
      "deep":         run_deep();
      "registers":    run_registers();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    begin
      int total;
      total = 0;
      for (int c = 0; c < 64; c++) total += out_count[c];
      $display("%0d outputs checked", total);
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #60000;
    fail("watchdog: run did not finish within 60 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
