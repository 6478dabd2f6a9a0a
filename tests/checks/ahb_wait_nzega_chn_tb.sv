// ============================================================================
// ahb_wait_nzega_chn_tb.sv
// AHB-Lite wait states of nzega_chn across clock phases
// ============================================================================

`timescale 1ps/1fs

module ahb_wait_nzega_chn_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam longint HCLK_FS      = 2500000;
  localparam longint DRIVE_FS     = 300000;
  localparam longint DSP_DRIVE_FS = 100000;
  localparam int     MAX_PHASES   = 256;
  localparam int     QUIET        = 6;
  localparam int     GAPS         = 8;
  localparam int     RUN          = 64;
  localparam int     ACCESS_LIMIT = 400;
  localparam int     ALIGN_TRIES  = 6;
  localparam int     WATCHDOG_US  = 20000;

  localparam logic [15:0] ID_ADDRESS       = 16'h0000;
  localparam logic [15:0] SCRATCH_ADDRESS  = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS   = 16'h0008;
  localparam logic [15:0] UNMAPPED_ADDRESS = 16'h000C;
  localparam logic [15:0] COUNTER0         = 16'h0010;
  localparam logic [15:0] SELECT0          = 16'h1000;
  localparam logic [15:0] FREQ0            = 16'h2000;
  localparam logic [15:0] TABLE0           = 16'h3000;
  localparam int          STAGE6_FIRST     = 62;
  localparam logic [27:0] ENABLE           = 28'h800_0000;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Accesses, each measured in up to three contexts: after an idle
  // crossing (the address edge two or more hclk cycles after the edge that
  // ended the last dsp_clk access), back to back (address phase in the last
  // data cycle of a dsp_clk access) and next cycle (address phase in the
  // cycle after it). A kind is an access in a context.
  localparam int ID_READ             = 0;
  localparam int SCRATCH_WRITE       = 1;
  localparam int SCRATCH_READ        = 2;
  localparam int STATUS_READ         = 3;
  localparam int UNMAPPED_READ       = 4;
  localparam int COUNTER_READ        = 5;
  localparam int COUNTER_WRITE       = 6;
  localparam int SELECT_READ         = 7;
  localparam int SELECT_WRITE        = 8;
  localparam int FREQ_READ           = 9;
  localparam int FREQ_WRITE          = 10;
  localparam int TABLE_READ          = 11;
  localparam int TABLE_WRITE         = 12;
  localparam int TABLE_READ_REFUSED  = 13;
  localparam int TABLE_WRITE_REFUSED = 14;
  localparam int FREQ_READ_RUN       = 15;
  localparam int FREQ_WRITE_RUN      = 16;
  localparam int IN_RESET            = 17;
  localparam int ACCESSES            = 18;
  localparam int CONTEXTS            = 3;
  localparam int KINDS               = ACCESSES * CONTEXTS;

  string access_name [ACCESSES] = '{
    "id_read", "scratch_write", "scratch_read", "status_read", "unmapped_read",
    "counter_read", "counter_write", "select_read", "select_write", "freq_read",
    "freq_write", "table_read", "table_write", "table_read_refused", "table_write_refused",
    "freq_read_stale_run", "freq_write_stale_run", "dsp_access_in_reset"
  };
  string context_name [CONTEXTS] = '{"", "_back_to_back", "_next_cycle"};

  function automatic string kind_name(input int kind);
    return {access_name[kind % ACCESSES], context_name[kind / ACCESSES]};
  endfunction

  // Context of the second of two accesses whose address edges are gap
  // cycles apart, counted from the edge that ends the first
  function automatic int in_context(input int access, input int gap);
    return access + ACCESSES * (gap < CONTEXTS - 1 ? gap + 1 : 0);
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        dsp_clk;
  logic        dsp_rst_n;
  logic [3:0]  ant_valid;
  logic [15:0] ant_i [4];
  logic [15:0] ant_q [4];
  logic        chan_valid;
  logic [5:0]  chan_id;
  logic [17:0] chan_i;
  logic [17:0] chan_q;
  logic        chan_ready;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [7:0]  scan_out;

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
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state and results
  // ==========================================================================

  string  grade;
  int     phases;
  longint dsp_period_fs;
  int     failures;
  int     least    [KINDS];
  int     most     [KINDS];
  int     accesses [KINDS];
  bit     planned  [KINDS];
  bit     phase_hit [KINDS][MAX_PHASES];

  task automatic fail(input string message);
    failures++;
    $display("FAIL ahb waits %s: %s, at %0.3f ns", grade, message, $realtime / 1000.0);
  endtask

  function automatic longint now_fs();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic record(input int kind, input int phase, input int waits);
    if (accesses[kind] == 0 || waits < least[kind]) begin
      least[kind] = waits;
    end
    if (accesses[kind] == 0 || waits > most[kind]) begin
      most[kind] = waits;
    end
    accesses[kind]++;
    phase_hit[kind][phase] = 1'b1;
  endtask

  initial begin
    #(longint'(WATCHDOG_US) * 1us);
    fail("watchdog, the run did not end");
    $finish;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The low phase after a rising edge can be stretched once, which moves
  // every later dsp_clk edge against hclk. Every other cycle keeps the period.
  longint stretch_fs;
  longint last_rise_fs;
  longint previous_rise_fs;
  longint last_hclk_fs;

  initial begin
    dsp_clk    = 1'b0;
    stretch_fs = 0;
    wait (dsp_period_fs > 0);
    #(1000ps);
    forever begin
      dsp_clk = 1'b1;
      #((dsp_period_fs / 2) * 1fs);
      dsp_clk = 1'b0;
      #((dsp_period_fs - dsp_period_fs / 2 + stretch_fs) * 1fs);
      stretch_fs = 0;
    end
  end

  initial begin
    hclk = 1'b0;
    forever begin
      #((HCLK_FS / 2) * 1fs);
      hclk = ~hclk;
    end
  end

  always @(posedge dsp_clk) begin
    previous_rise_fs = last_rise_fs;
    last_rise_fs     = now_fs();
  end

  always @(posedge hclk) begin
    last_hclk_fs = now_fs();
  end

  // ==========================================================================
  // Antenna streams
  // ==========================================================================

  always @(posedge dsp_clk) begin
    #(DSP_DRIVE_FS * 1fs);
    for (int antenna = 0; antenna < 4; antenna++) begin
      ant_valid[antenna] = dsp_rst_n ? ~ant_valid[antenna] : 1'b0;
      ant_i[antenna]     = 16'($urandom);
      ant_q[antenna]     = 16'($urandom);
    end
  end

  task automatic set_chan_ready(input logic value);
    @(posedge dsp_clk);
    #(DSP_DRIVE_FS * 1fs);
    chan_ready = value;
  endtask

  // ==========================================================================
  // Datapath watch
  // ==========================================================================

  // Sampled in the middle of each dsp_clk cycle. A stall is a cycle in which
  // the crossing asks for the frequency RAM and the datapath reads it, and
  // stalls are counted from the start of the latest request.
  longint dsp_cycle;
  bit     watch_run;
  longint request_cycle;
  bit     request_before;
  longint first_read_cycle;
  int     stall_cycles;
  int     read_streak;
  int     longest_streak;
  bit     watch_traffic;
  longint traffic_cycles;
  longint traffic_samples;
  int     traffic_drops;

  always @(negedge dsp_clk) begin
    dsp_cycle++;
    if (watch_run) begin
      if (dut.u_crossing.freq_request === 1'b1 && !request_before) begin
        request_cycle = dsp_cycle;
        stall_cycles  = 0;
      end
      request_before = dut.u_crossing.freq_request === 1'b1;
      if (dut.u_nco.ram_read === 1'b1) begin
        if (first_read_cycle < 0) begin
          first_read_cycle = dsp_cycle;
        end
        read_streak++;
        if (read_streak > longest_streak) begin
          longest_streak = read_streak;
        end
      end else begin
        read_streak = 0;
      end
      if (dut.u_crossing.freq_request === 1'b1 && dut.u_nco.freq_fire !== 1'b1) begin
        stall_cycles++;
      end
    end
    if (watch_traffic) begin
      traffic_cycles++;
      if (dut.u_nco.sample_valid === 1'b1) begin
        traffic_samples++;
      end
      for (int partition = 0; partition < 4; partition++) begin
        if (dut.stat_drop[partition] !== 3'd0) begin
          traffic_drops++;
        end
      end
    end
  end

  // ==========================================================================
  // Table models, for read data checks
  // ==========================================================================

  logic [6:0]  select_model [4][126];
  logic [27:0] freq_model   [64];
  logic [31:0] table_model  [256];
  logic [31:0] scratch_model;

  // A dsp_clk reset clears the select maps and keeps the SRAM tables
  task automatic clear_select_model();
    for (int partition = 0; partition < 4; partition++) begin
      for (int entry = 0; entry < 126; entry++) begin
        select_model[partition][entry] = '0;
      end
    end
  endtask

  // ==========================================================================
  // AHB-Lite transfers
  // ==========================================================================

  typedef struct {
    int          kind;
    logic [15:0] address;
    logic        write;
    logic [31:0] data;
    logic        error;
    logic        check;
    logic [31:0] expected;
  } transfer_t;

  longint address_edge_fs;
  longint phase_fs;
  bit     check_phase;

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  task automatic bus_address(input transfer_t transfer);
    hsel   = 1'b1;
    htrans = NONSEQ;
    haddr  = transfer.address;
    hwrite = transfer.write;
    hsize  = 3'd2;
  endtask

  // A write updates the model once it has ended OKAY
  task automatic model_write(input transfer_t transfer);
    int index;
    index = int'(transfer.address[11:2]);
    case (transfer.address[15:12])
      4'h0: scratch_model = transfer.address == SCRATCH_ADDRESS ? transfer.data : scratch_model;
      4'h1: select_model[transfer.address[11:10]][transfer.address[9:2]] = transfer.data[6:0];
      4'h2: freq_model[index % 64] = transfer.data[27:0];
      4'h3: table_model[index % 256] = transfer.data;
      default: ;
    endcase
  endtask

  // Data phase from just after its first edge to just after its last.
  // hreadyout, hresp and hrdata change only on rising edges of hclk, so
  // they are sampled at the falling edge.
  task automatic data_phase(input transfer_t transfer, output int waits);
    logic response;
    logic [31:0] data;
    logic last_response;
    waits         = 0;
    last_response = 1'b0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) begin
        break;
      end
      if (hreadyout !== 1'b0) begin
        fail($sformatf("%s at %h: hreadyout unknown", kind_name(transfer.kind), transfer.address));
      end
      last_response = hresp;
      waits++;
      if (waits > ACCESS_LIMIT) begin
        fail($sformatf("%s at %h: no end after %0d wait states", kind_name(transfer.kind),
                       transfer.address, ACCESS_LIMIT));
        break;
      end
    end
    response = hresp;
    data     = hrdata;
    if (response !== transfer.error) begin
      fail($sformatf("%s at %h: response %b, expected %b", kind_name(transfer.kind), transfer.address,
                     response, transfer.error));
    end else if (transfer.error && (waits == 0 || last_response !== 1'b1)) begin
      fail($sformatf("%s at %h: ERROR without its first cycle", kind_name(transfer.kind), transfer.address));
    end else if (!transfer.error && transfer.write) begin
      model_write(transfer);
    end else if (!transfer.error && !transfer.write) begin
      if ($isunknown(data)) begin
        fail($sformatf("%s at %h: read data %h unknown", kind_name(transfer.kind), transfer.address, data));
      end else if (transfer.check && data !== transfer.expected) begin
        fail($sformatf("%s at %h: read %h, expected %h", kind_name(transfer.kind), transfer.address,
                       data, transfer.expected));
      end
    end
    @(posedge hclk);
    #(DRIVE_FS * 1fs);
  endtask

  // The bus must be idle and the time just after a rising edge of hclk. The
  // dsp_clk low phase is stretched so that the first dsp_clk rising edge
  // after the address edge comes phase_fs later, and the first transfer's
  // address is then put on the bus.
  task automatic align(input int phase);
    longint rise;
    longint edge_fs;
    repeat (QUIET) @(posedge hclk);
    phase_fs = (2 * longint'(phase) + 1) * dsp_period_fs / (2 * longint'(phases));
    @(posedge dsp_clk);
    rise    = now_fs();
    edge_fs = last_hclk_fs + HCLK_FS;
    while (edge_fs < rise + dsp_period_fs + HCLK_FS) begin
      edge_fs += HCLK_FS;
    end
    stretch_fs = (edge_fs + phase_fs - rise - dsp_period_fs) % dsp_period_fs;
    address_edge_fs = edge_fs;
    while (now_fs() < edge_fs - HCLK_FS) begin
      @(posedge hclk);
    end
    #(DRIVE_FS * 1fs);
  endtask

  // Transfers in order. The address edge of each later transfer comes the
  // given number of hclk cycles after the edge that ends the one before, so
  // 0 puts its address phase in the last data cycle of the one before.
  // Called straight after align.
  task automatic issue(input transfer_t transfers [$], input int gaps [$], output int waits [$]);
    int count;
    count = transfers.size();
    waits = {};
    if (hreadyout !== 1'b1) begin
      fail("bus not ready before an address phase");
    end
    bus_address(transfers[0]);
    @(posedge hclk);
    if (now_fs() != address_edge_fs) begin
      fail($sformatf("address edge at %0d fs, planned %0d fs", now_fs(), address_edge_fs));
    end
    #(DRIVE_FS * 1fs);
    check_phase = 1'b1;
    for (int k = 0; k < count; k++) begin
      int waited;
      hwdata = transfers[k].data;
      if (k + 1 < count && gaps[k + 1] == 0) begin
        bus_address(transfers[k + 1]);
      end else begin
        bus_idle();
      end
      data_phase(transfers[k], waited);
      waits.push_back(waited);
      if (k + 1 < count && gaps[k + 1] > 0) begin
        if (gaps[k + 1] > 1) begin
          repeat (gaps[k + 1] - 1) @(posedge hclk);
          #(DRIVE_FS * 1fs);
        end
        bus_address(transfers[k + 1]);
        @(posedge hclk);
        #(DRIVE_FS * 1fs);
      end
    end
  endtask

  // First dsp_clk rising edge after the address edge, seen at the next
  // falling edge of hclk, which comes after at most two of them
  always @(negedge hclk) begin
    if (check_phase) begin
      longint first_rise;
      check_phase = 1'b0;
      first_rise  = previous_rise_fs > address_edge_fs ? previous_rise_fs : last_rise_fs;
      if (first_rise - address_edge_fs != phase_fs) begin
        fail($sformatf("dsp_clk phase %0d fs, planned %0d fs", first_rise - address_edge_fs, phase_fs));
      end
    end
  end

  // ==========================================================================
  // Transfers of each kind
  // ==========================================================================

  // Under traffic the stage-6 entries carry the plan, so only stages 1 to 5 are written
  function automatic transfer_t make(input int kind, input int phase, input int variant, input bit traffic);
    transfer_t transfer;
    int        base;
    int        partition;
    int        entry;
    int        channel;
    int        index;
    base               = kind % ACCESSES;
    transfer.kind      = kind;
    transfer.write     = 1'b0;
    transfer.data      = $urandom;
    transfer.error     = 1'b0;
    transfer.check     = 1'b0;
    transfer.expected  = '0;
    partition          = phase % 4;
    entry              = traffic ? phase % STAGE6_FIRST : (phase * 5) % 126;
    channel            = phase % 64;
    index              = (phase * 37 + variant) % 256;
    case (base)
      ID_READ: begin
        transfer.address  = ID_ADDRESS;
        transfer.check    = 1'b1;
        transfer.expected = {16'h4E5A, 8'h01, 8'(nzega_pkg::STAGES)};
      end
      SCRATCH_WRITE: begin
        transfer.address = SCRATCH_ADDRESS;
        transfer.write   = 1'b1;
      end
      SCRATCH_READ: begin
        transfer.address  = SCRATCH_ADDRESS;
        transfer.check    = 1'b1;
        transfer.expected = scratch_model;
      end
      STATUS_READ: begin
        transfer.address  = STATUS_ADDRESS;
        transfer.check    = 1'b1;
        transfer.expected = 32'd0;
      end
      UNMAPPED_READ: begin
        transfer.address = UNMAPPED_ADDRESS;
        transfer.error   = 1'b1;
      end
      COUNTER_READ, COUNTER_WRITE: begin
        transfer.address = COUNTER0 + 16'(4 * ((phase + variant) % 12));
        transfer.write   = base == COUNTER_WRITE;
      end
      SELECT_READ, SELECT_WRITE: begin
        transfer.address  = SELECT0 + 16'(16'h400 * partition) + 16'(4 * entry);
        transfer.write    = base == SELECT_WRITE;
        transfer.data     = {25'd0, 1'b0, 6'($urandom)};
        transfer.check    = 1'b1;
        transfer.expected = {25'd0, select_model[partition][entry]};
      end
      FREQ_READ, FREQ_WRITE, FREQ_READ_RUN, FREQ_WRITE_RUN: begin
        transfer.address  = FREQ0 + 16'(4 * channel);
        transfer.write    = base == FREQ_WRITE || base == FREQ_WRITE_RUN;
        transfer.data     = {4'd0, 1'b0, 27'($urandom)};
        transfer.check    = 1'b1;
        transfer.expected = {4'd0, freq_model[channel]};
      end
      TABLE_READ, TABLE_WRITE, TABLE_READ_REFUSED, TABLE_WRITE_REFUSED: begin
        transfer.address  = TABLE0 + 16'(4 * index);
        transfer.write    = base == TABLE_WRITE || base == TABLE_WRITE_REFUSED;
        transfer.error    = base == TABLE_READ_REFUSED || base == TABLE_WRITE_REFUSED;
        transfer.check    = 1'b1;
        transfer.expected = table_model[index];
      end
      default: begin
        transfer.address = UNMAPPED_ADDRESS;
        transfer.error   = 1'b1;
      end
    endcase
    if (!transfer.write && $isunknown(transfer.expected)) begin
      transfer.check = 1'b0;
    end
    return transfer;
  endfunction

  // One transfer after an idle crossing, at the given phase
  task automatic single(input int kind, input int phase, input bit traffic);
    transfer_t transfers [$];
    int        gaps [$];
    int        waits [$];
    align(phase);
    transfers = {make(kind, phase, 0, traffic)};
    gaps      = {0};
    issue(transfers, gaps, waits);
    record(kind, phase, waits[0]);
  endtask

  // Two accesses of one kind, the second's address edge 0 to GAPS - 1
  // cycles after the edge that ends the first
  task automatic pairs(input int access, input int phase, input bit traffic);
    for (int gap = 0; gap < GAPS; gap++) begin
      transfer_t transfers [$];
      int        gaps [$];
      int        waits [$];
      align(phase);
      transfers = {make(access, phase, 2 * gap, traffic)};
      transfers.push_back(make(in_context(access, gap), phase, 2 * gap + 1, traffic));
      gaps = {0, gap};
      issue(transfers, gaps, waits);
      record(access, phase, waits[0]);
      record(in_context(access, gap), phase, waits[1]);
    end
  endtask

  // An access behind a counter read, which ends with OKAY, in every context.
  // The counter read itself is not recorded.
  task automatic behind_okay(input int access, input int phase, input bit traffic);
    for (int gap = 0; gap < GAPS; gap++) begin
      transfer_t transfers [$];
      int        gaps [$];
      int        waits [$];
      align(phase);
      transfers = {make(COUNTER_READ, phase, 2 * gap, traffic)};
      transfers.push_back(make(in_context(access, gap), phase, 2 * gap + 1, traffic));
      gaps = {0, gap};
      issue(transfers, gaps, waits);
      record(in_context(access, gap), phase, waits[1]);
    end
  endtask

  // ==========================================================================
  // Plan and channel words
  // ==========================================================================

  // Plain back-to-back writes, not measured
  task automatic write_all(input logic [15:0] addresses [$], input logic [31:0] values [$]);
    transfer_t transfers [$];
    int        gaps [$];
    int        waits [$];
    for (int k = 0; k < addresses.size(); k++) begin
      transfer_t transfer;
      transfer.kind     = FREQ_WRITE;
      transfer.address  = addresses[k];
      transfer.write    = 1'b1;
      transfer.data     = values[k];
      transfer.error    = 1'b0;
      transfer.check    = 1'b0;
      transfer.expected = '0;
      transfers.push_back(transfer);
      gaps.push_back(0);
    end
    align(0);
    issue(transfers, gaps, waits);
  endtask

  // Every channel's word, with bit 27 (enable) as given
  task automatic write_channels(input logic enable);
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    for (int channel = 0; channel < 64; channel++) begin
      addresses.push_back(FREQ0 + 16'(4 * channel));
      values.push_back({4'd0, enable, 3'd0, 24'($urandom)});
    end
    write_all(addresses, values);
  endtask

  // Partition p tags stage-6 bins 4k + p (k = 0 to 15) with channel 4k + p,
  // which gives 64 channels and one sample per cycle, the most of a legal plan
  task automatic write_plan();
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    for (int partition = 0; partition < 4; partition++) begin
      for (int k = 0; k < 16; k++) begin
        addresses.push_back(SELECT0 + 16'(16'h400 * partition) + 16'(4 * (STAGE6_FIRST + 4 * k + partition)));
        values.push_back(32'h40 | 32'(4 * k + partition));
      end
    end
    write_all(addresses, values);
  endtask

  // ==========================================================================
  // Stale run
  // ==========================================================================

  // Each try starts from a dsp_clk reset, because a plan at one sample per
  // cycle never drains a backlog and a backlog that has seen drops repeats
  // channels. With chan_ready low the four link FIFOs fill in link order, and
  // once every word is written and chan_ready rises, the datapath reads the
  // frequency RAM for 64 distinct stale channels in a row. The rise is moved
  // by the distance seen between the request and the first read until the
  // request stalls through all 64.
  int release_offset [ACCESSES][GAPS + 1];

  task automatic dsp_reset_pulse();
    @(posedge dsp_clk);
    #(DSP_DRIVE_FS * 1fs);
    dsp_rst_n = 1'b0;
    clear_select_model();
    repeat (4) @(posedge hclk);
    @(posedge dsp_clk);
    #(DSP_DRIVE_FS * 1fs);
    dsp_rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    #(DRIVE_FS * 1fs);
  endtask

  // Gap -1 gives one access after an idle crossing, other gaps a pair
  task automatic stale_try(input int access, input int phase, input int gap,
                           output int waits, output int stall, output int distance);
    transfer_t transfers [$];
    int        gaps [$];
    int        measured [$];
    longint    release_fs;
    dsp_reset_pulse();
    write_plan();
    repeat (200) @(posedge dsp_clk);
    set_chan_ready(1'b0);
    @(posedge hclk);
    #(DRIVE_FS * 1fs);
    write_channels(1'b1);
    align(phase);
    transfers = {};
    gaps      = {};
    if (gap >= 0) begin
      transfers.push_back(make(access, phase, 0, 1'b1));
      gaps.push_back(0);
    end
    transfers.push_back(make(gap >= 0 ? in_context(access, gap) : access, phase, 1, 1'b1));
    gaps.push_back(gap >= 0 ? gap : 0);
    foreach (transfers[k]) begin
      if (transfers[k].write) begin
        transfers[k].data = {4'd0, ENABLE | 28'($urandom % (1 << 24))};
      end
    end
    request_cycle    = -1;
    first_read_cycle = -1;
    request_before   = 1'b0;
    stall_cycles     = 0;
    read_streak      = 0;
    longest_streak   = 0;
    watch_run        = 1'b1;
    release_fs = address_edge_fs + phase_fs + longint'(release_offset[access][gap + 1]) * dsp_period_fs
               + DSP_DRIVE_FS;
    if (release_fs <= now_fs()) begin
      fail($sformatf("%s phase %0d: chan_ready rise %0d dsp_clk cycles from the address edge is already past",
                     access_name[access], phase, release_offset[access][gap + 1]));
      release_fs = now_fs() + DSP_DRIVE_FS;
    end
    fork
      issue(transfers, gaps, measured);
      begin
        #((release_fs - now_fs()) * 1fs);
        chan_ready = 1'b1;
      end
    join
    waits = measured[measured.size() - 1];
    repeat (RUN + 8) @(posedge dsp_clk);
    watch_run = 1'b0;
    @(posedge hclk);
    #(DRIVE_FS * 1fs);
    stall    = stall_cycles;
    distance = int'(request_cycle - first_read_cycle);
    if (longest_streak != RUN) begin
      fail($sformatf("%s phase %0d: %0d frequency RAM reads in a row after the rise, expected %0d",
                     access_name[access], phase, longest_streak, RUN));
    end
  endtask

  // The tries before the aligned one must not have waited longer
  task automatic stale_run(input int access, input int phase, input int gap);
    int waits;
    int stall;
    int distance;
    int other;
    int kind;
    bit found;
    kind  = gap >= 0 ? in_context(access, gap) : access;
    found = 1'b0;
    other = 0;
    for (int attempt = 0; attempt < ALIGN_TRIES && !found; attempt++) begin
      stale_try(access, phase, gap, waits, stall, distance);
      if (stall == RUN && distance == 0) begin
        found = 1'b1;
        record(kind, phase, waits);
        if (other > waits) begin
          fail($sformatf("%s phase %0d: %0d wait states off the run's start, %0d at it", kind_name(kind), phase,
                         other, waits));
        end
      end else begin
        other = waits > other ? waits : other;
        release_offset[access][gap + 1] += distance;
      end
    end
    if (!found) begin
      fail($sformatf("%s phase %0d: the request never met the first of %0d stale reads", kind_name(kind), phase, RUN));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int local_accesses [$]   = '{ID_READ, SCRATCH_WRITE, SCRATCH_READ, STATUS_READ, UNMAPPED_READ};
  int dsp_accesses [$]     = '{COUNTER_READ, COUNTER_WRITE, SELECT_WRITE, SELECT_READ, FREQ_WRITE, FREQ_READ,
                               TABLE_WRITE, TABLE_READ};
  int traffic_accesses [$] = '{COUNTER_READ, COUNTER_WRITE, SELECT_WRITE, SELECT_READ, TABLE_WRITE, TABLE_READ};
  int refused_accesses [$] = '{TABLE_READ_REFUSED, TABLE_WRITE_REFUSED};
  int run_accesses [$]     = '{FREQ_WRITE_RUN, FREQ_READ_RUN};

  task automatic plan_kinds();
    foreach (local_accesses[k]) planned[local_accesses[k]] = 1'b1;
    foreach (dsp_accesses[k]) for (int after = 0; after < CONTEXTS; after++) begin
      planned[dsp_accesses[k] + ACCESSES * after] = 1'b1;
    end
    foreach (refused_accesses[k]) for (int after = 0; after < CONTEXTS; after++) begin
      planned[refused_accesses[k] + ACCESSES * after] = 1'b1;
    end
    foreach (run_accesses[k]) for (int after = 0; after < CONTEXTS; after++) begin
      planned[run_accesses[k] + ACCESSES * after] = 1'b1;
    end
    planned[IN_RESET] = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("grade=%s", grade)) begin
      grade = "unnamed";
    end
    if (!$value$plusargs("dsp_period_fs=%d", dsp_period_fs)) begin
      fail("no +dsp_period_fs given");
      $finish;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 64;
    end
    if (phases < 1 || phases > MAX_PHASES) begin
      fail($sformatf("%0d phases, at most %0d", phases, MAX_PHASES));
      $finish;
    end
    failures      = 0;
    dsp_cycle     = 0;
    watch_run     = 1'b0;
    watch_traffic = 1'b0;
    for (int kind = 0; kind < KINDS; kind++) begin
      least[kind]    = 0;
      most[kind]     = 0;
      accesses[kind] = 0;
      planned[kind]  = 1'b0;
    end
    plan_kinds();
    clear_select_model();
    for (int access = 0; access < ACCESSES; access++) begin
      for (int gap = -1; gap < GAPS; gap++) begin
        release_offset[access][gap + 1] = 4;
      end
    end
    dsp_rst_n  = 1'b0;
    hresetn    = 1'b0;
    ant_valid  = '0;
    chan_ready = 1'b1;
    hwdata     = '0;
    haddr      = '0;
    hsize      = 3'd2;
    bus_idle();
    repeat (8) @(posedge dsp_clk);
    #(DSP_DRIVE_FS * 1fs);
    dsp_rst_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_FS * 1fs);
    hresetn = 1'b1;
    repeat (16) @(posedge hclk);
    #(DRIVE_FS * 1fs);

    // Idle datapath: no bin selected
    for (int phase = 0; phase < phases; phase++) begin
      foreach (local_accesses[k]) single(local_accesses[k], phase, 1'b0);
      foreach (dsp_accesses[k]) pairs(dsp_accesses[k], phase, 1'b0);
    end

    // One sample per cycle of 64 disabled channels
    write_channels(1'b0);
    write_plan();
    repeat (400) @(posedge dsp_clk);
    traffic_cycles  = 0;
    traffic_samples = 0;
    traffic_drops   = 0;
    watch_traffic   = 1'b1;
    for (int phase = 0; phase < phases; phase++) begin
      foreach (traffic_accesses[k]) pairs(traffic_accesses[k], phase, 1'b1);
    end
    watch_traffic = 1'b0;
    if (traffic_samples + 64 < traffic_cycles || traffic_drops != 0) begin
      fail($sformatf("traffic: %0d samples in %0d cycles, %0d drops", traffic_samples, traffic_cycles, traffic_drops));
    end

    // Channel 0 enabled, so the sine table refuses software
    begin
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      addresses = {FREQ0};
      values    = {32'(ENABLE) | 32'h1234};
      write_all(addresses, values);
    end
    for (int phase = 0; phase < phases; phase++) begin
      foreach (refused_accesses[k]) behind_okay(refused_accesses[k], phase, 1'b1);
    end

    // Runs of 64 stale reads, every channel enabled so that chan_ready stops them
    write_channels(1'b1);
    for (int phase = 0; phase < phases; phase++) begin
      foreach (run_accesses[k]) for (int gap = -1; gap < CONTEXTS - 1; gap++) begin
        stale_run(run_accesses[k], phase, gap);
      end
    end

    // dsp_clk domain in reset
    @(posedge dsp_clk);
    #(DSP_DRIVE_FS * 1fs);
    dsp_rst_n = 1'b0;
    repeat (8) @(posedge hclk);
    #(DRIVE_FS * 1fs);
    for (int phase = 0; phase < phases; phase++) begin
      foreach (dsp_accesses[k]) begin
        transfer_t transfers [$];
        int        gaps [$];
        int        waits [$];
        align(phase);
        transfers = {make(dsp_accesses[k], phase, 0, 1'b0)};
        transfers[0].kind  = IN_RESET;
        transfers[0].error = 1'b1;
        gaps = {0};
        issue(transfers, gaps, waits);
        record(IN_RESET, phase, waits[0]);
      end
    end

    // Results
    for (int kind = 0; kind < KINDS; kind++) begin
      int covered;
      covered = 0;
      for (int phase = 0; phase < phases; phase++) begin
        covered += phase_hit[kind][phase];
      end
      if (accesses[kind] != 0) begin
        $display("AHB WAITS %s %s least %0d most %0d accesses %0d phases %0d", grade, kind_name(kind),
                 least[kind], most[kind], accesses[kind], covered);
      end else if (planned[kind]) begin
        $display("AHB WAITS %s %s none", grade, kind_name(kind));
      end
    end
    $display("AHB WAITS END %s period_fs %0d phases %0d failures %0d time_ns %0d", grade, dsp_period_fs, phases,
             failures, longint'($realtime / 1000.0));
    if (failures != 0) begin
      $error("ahb waits %s: %0d failures", grade, failures);
    end
    $finish;
  end

endmodule
