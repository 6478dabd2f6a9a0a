// ============================================================================
// latency_nzega_chn_tb.sv
// Link-to-output latency of nzega_chn, seen inside the top
// ============================================================================

`timescale 1ns/1ps

module latency_nzega_chn_tb;

  localparam int DSP_HALF_PS  = 444;
  localparam int HCLK_HALF_PS = 1250;
  localparam int LIMIT        = 12;
  localparam int RUN_CYCLES   = 1500;
  localparam int WATCHDOG     = 200000;

  localparam logic [15:0] SELECT0 = 16'h1000;
  localparam logic [15:0] FREQ0   = 16'h2000;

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

  initial begin
    #(WATCHDOG * 1ns);
    $error("FAIL latency: watchdog");
    $finish;
  end

  // Link writes and output loads
  // Both are sampled half a cycle ahead of the edge that acts on them. A
  // link word is written into its FIFO at the edge after link_valid and
  // link_ready are seen together, and the output register loads a sample at
  // the edge before chan_valid is seen high with chan_ready high before it.
  logic [3:0] link_valid;
  logic [3:0] link_ready;
  logic [5:0] link_channel [4];
  int         edge_count;
  int         written [64][$];
  int         words;
  int         worst;
  int         worst_channel;
  int         late;
  int         other_busy;
  logic       held;

  assign link_valid = {dut.u_tree3.link_valid, dut.u_tree2.link_valid, dut.u_tree1.link_valid, dut.u_tree0.link_valid};
  assign link_ready = {dut.u_tree3.link_ready, dut.u_tree2.link_ready, dut.u_tree1.link_ready, dut.u_tree0.link_ready};
  assign link_channel[0] = dut.u_tree0.link_data[45:40];
  assign link_channel[1] = dut.u_tree1.link_data[45:40];
  assign link_channel[2] = dut.u_tree2.link_data[45:40];
  assign link_channel[3] = dut.u_tree3.link_data[45:40];

  always @(posedge dsp_clk) begin
    edge_count++;
  end

  always @(negedge dsp_clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      if (link_valid[partition] && link_ready[partition]) begin
        if (($countones(link_valid & link_ready) > 1)) begin
          other_busy++;
        end
        written[link_channel[partition]].push_back(edge_count + 1);
      end
    end
    if (chan_valid === 1'b1 && !held) begin
      if (written[chan_id].size() == 0) begin
        $error("FAIL latency: channel %0d sample with no link word", chan_id);
      end else begin
        int latency;
        latency = edge_count - written[chan_id].pop_front();
        words++;
        if (latency > worst) begin
          worst         = latency;
          worst_channel = chan_id;
        end
        if (latency > LIMIT) begin
          late++;
        end
      end
    end
    held = chan_valid === 1'b1 && chan_ready !== 1'b1;
  end

  // One AHB transfer: address phase, then data phase until hreadyout
  task automatic ahb(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge hclk);
    #(200ps);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b1;
    hsize  = 3'd2;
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

  // Antenna streams
  always @(posedge dsp_clk) begin
    #(100ps);
    for (int antenna = 0; antenna < 4; antenna++) begin
      ant_valid[antenna] = dsp_rst_n ? ~ant_valid[antenna] : 1'b0;
      ant_i[antenna]     = 16'($urandom);
      ant_q[antenna]     = 16'($urandom);
    end
  end

  // One partition at a time, so that the other FIFOs stay empty. Each gets
  // a stage-6 bin, and then a stage-3 bin as well, on channels of their own.
  initial begin
    edge_count    = 0;
    words         = 0;
    worst         = 0;
    worst_channel = 0;
    late          = 0;
    other_busy    = 0;
    held          = 1'b0;
    dsp_rst_n     = 1'b0;
    hresetn       = 1'b0;
    ant_valid     = '0;
    chan_ready    = 1'b1;
    hsel          = 1'b0;
    haddr         = '0;
    htrans        = 2'b00;
    hwrite        = 1'b0;
    hsize         = 3'd2;
    hwdata        = '0;
    repeat (8) @(posedge dsp_clk);
    #(100ps);
    dsp_rst_n = 1'b1;
    @(posedge hclk);
    #(200ps);
    hresetn = 1'b1;
    repeat (8) @(posedge dsp_clk);

    for (int channel = 0; channel < 8; channel++) begin
      ahb(FREQ0 + 16'(4 * channel), 32'h0800_0000 | 32'(24'h01_0000 * (channel + 1)));
    end
    for (int partition = 0; partition < 4; partition++) begin
      ahb(SELECT0 + 16'(16'h400 * partition) + 16'(4 * (70 + 5 * partition)), 32'h40 | 32'(2 * partition));
      repeat (RUN_CYCLES) @(posedge dsp_clk);
      ahb(SELECT0 + 16'(16'h400 * partition) + 16'(4 * (6 + partition)), 32'h40 | 32'(2 * partition + 1));
      repeat (RUN_CYCLES) @(posedge dsp_clk);
      ahb(SELECT0 + 16'(16'h400 * partition) + 16'(4 * (70 + 5 * partition)), 32'h00);
      ahb(SELECT0 + 16'(16'h400 * partition) + 16'(4 * (6 + partition)), 32'h00);
      repeat (200) @(posedge dsp_clk);
    end

    if (words < 200 || other_busy != 0 || late != 0) begin
      $error("FAIL latency: worst %0d cycles (channel %0d) over %0d words, %0d over %0d cycles, %0d with another link busy",
             worst, worst_channel, words, late, LIMIT, other_busy);
    end else begin
      $display("PASS latency: worst %0d cycles (channel %0d) over %0d words, limit %0d", worst, worst_channel, words, LIMIT);
    end
    $finish;
  end

endmodule
