// ============================================================================
// xstate_nzega_chn_tb.sv
// Known control outputs of nzega_chn after reset
// ============================================================================

`timescale 1ns/1ps

module xstate_nzega_chn_tb;

  localparam int DSP_HALF_PS  = 444;
  localparam int HCLK_HALF_PS = 1250;
  localparam int SETTLE       = 4;
  localparam int RUN_CYCLES   = 3000;
  localparam int REPORT_LIMIT = 8;

  // AHB addresses
  localparam logic [15:0] ID      = 16'h0000;
  localparam logic [15:0] SCRATCH = 16'h0004;
  localparam logic [15:0] STATUS  = 16'h0008;
  localparam logic [15:0] DROP0   = 16'h0010;
  localparam logic [15:0] SELECT0 = 16'h1000;
  localparam logic [15:0] FREQ0   = 16'h2000;
  localparam logic [15:0] UNUSED  = 16'h0800;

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
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  initial begin
    dsp_clk = 1'b0;
    forever begin
      #(DSP_HALF_PS * 1ps);
      dsp_clk = ~dsp_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(317ps);
    forever begin
      #(HCLK_HALF_PS * 1ps);
      hclk = ~hclk;
    end
  end

  // Watch
  // The link_ready inputs of the partitions are the top's own ready
  // outputs, so they are watched through the hierarchy.
  logic       watch_dsp;
  logic       watch_hclk;
  int         checked;
  int         unknown;
  int         samples;
  int         errors;
  logic [3:0] ready;

  assign ready = {dut.u_tree3.link_ready, dut.u_tree2.link_ready, dut.u_tree1.link_ready, dut.u_tree0.link_ready};

  always @(negedge dsp_clk) begin
    if (watch_dsp) begin
      checked++;
      samples += (chan_valid === 1'b1 && chan_ready === 1'b1);
      if ($isunknown({chan_valid, ready})) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("XSTATE unknown at %0t: chan_valid %b link_ready %b", $realtime, chan_valid, ready);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (watch_hclk) begin
      checked++;
      errors += (hresp === 1'b1);
      if ($isunknown({hreadyout, hresp})) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("XSTATE unknown at %0t: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
        end
      end
    end
  end

  // Antenna streams and output backpressure
  logic streaming;

  always @(posedge dsp_clk) begin
    #(100ps);
    for (int antenna = 0; antenna < 4; antenna++) begin
      ant_valid[antenna] = streaming ? ~ant_valid[antenna] : 1'b0;
      ant_i[antenna]     = 16'($urandom);
      ant_q[antenna]     = 16'($urandom);
    end
    chan_ready = ($urandom % 4) != 0;
  end

  // One AHB transfer: address phase, then data phase until hreadyout
  task automatic ahb(input logic [15:0] address, input logic write, input logic [31:0] data,
                     input logic [2:0] size);
    int waited;
    @(posedge hclk);
    #(200ps);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    #(200ps);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < 200) begin
      @(posedge hclk);
      #(200ps);
      waited++;
    end
  endtask

  task automatic software(input int accesses);
    for (int access = 0; access < accesses; access++) begin
      case ($urandom % 8)
        0: ahb(ID, 1'b0, '0, 3'd2);
        1: ahb(SCRATCH, 1'b1, $urandom, 3'd2);
        2: ahb(STATUS, 1'b0, '0, 3'd2);
        3: ahb(DROP0 + 16'(4 * ($urandom % 12)), 1'b0, '0, 3'd2);
        4: ahb(UNUSED, 1'b0, '0, 3'd2);
        5: ahb(SCRATCH, 1'b0, '0, 3'd1);
        6: ahb(SELECT0 + 16'(4 * ($urandom % 126)), 1'b0, '0, 3'd2);
        default: ahb(SCRATCH, 1'b0, '0, 3'd2);
      endcase
    end
  endtask

  // Channel 5 enabled, then bins of every partition mapped to it
  task automatic plan();
    ahb(FREQ0 + 16'(4 * 5), 1'b1, 32'h0800_1234 | (32'd1 << 27), 3'd2);
    for (int partition = 0; partition < 4; partition++) begin
      ahb(SELECT0 + 16'(16'h400 * partition) + 16'(4 * (62 + 3 * partition)), 1'b1, 32'h45, 3'd2);
    end
  endtask

  task automatic dsp_reset();
    @(posedge dsp_clk);
    #(100ps);
    dsp_rst_n = 1'b0;
    repeat (SETTLE + 4) @(posedge dsp_clk);
    #(100ps);
    dsp_rst_n = 1'b1;
  endtask

  task automatic hclk_reset();
    @(posedge hclk);
    #(200ps);
    hresetn = 1'b0;
    repeat (SETTLE) @(posedge hclk);
    #(200ps);
    hresetn = 1'b1;
  endtask

  initial begin
    watch_dsp  = 1'b0;
    watch_hclk = 1'b0;
    checked    = 0;
    unknown    = 0;
    samples    = 0;
    errors     = 0;
    streaming  = 1'b0;
    dsp_rst_n  = 1'b0;
    hresetn    = 1'b0;
    ant_valid  = '0;
    chan_ready = 1'b1;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hwdata     = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;

    // Both resets from the start
    repeat (SETTLE) @(posedge dsp_clk);
    watch_dsp = 1'b1;
    repeat (SETTLE) @(posedge hclk);
    watch_hclk = 1'b1;
    repeat (4) @(posedge dsp_clk);
    #(100ps);
    dsp_rst_n = 1'b1;
    @(posedge hclk);
    #(200ps);
    hresetn = 1'b1;

    // Traffic, then each reset alone in mid-traffic
    streaming = 1'b1;
    software(8);
    plan();
    fork
      repeat (RUN_CYCLES) @(posedge dsp_clk);
      software(60);
    join
    dsp_reset();
    software(20);
    plan();
    fork
      repeat (RUN_CYCLES / 2) @(posedge dsp_clk);
      software(30);
    join
    hclk_reset();
    software(20);
    repeat (RUN_CYCLES / 2) @(posedge dsp_clk);

    if (unknown != 0) begin
      $error("FAIL xstate nzega_chn: %0d of %0d clock edges with an unknown control output", unknown, checked);
    end else begin
      $display("PASS xstate nzega_chn: %0d clock edges, no unknown control output (%0d samples out, %0d error cycles)",
               checked, samples, errors);
    end
    $finish;
  end

endmodule
