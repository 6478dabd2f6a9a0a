// ============================================================================
// xstate_split_tree_tb.sv
// Known control outputs of split_tree after reset
// ============================================================================

`timescale 1ns/1ps

module xstate_split_tree_tb;

  localparam int PERIOD_PS    = 889;
  localparam int RESET_CYCLES = 6;
  localparam int SETTLE       = 3;
  localparam int RUN_CYCLES   = 2500;
  localparam int REPORT_LIMIT = 8;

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

  // Clock
  initial begin
    dsp_clk = 1'b0;
    forever begin
      #(PERIOD_PS / 2 * 1ps);
      dsp_clk = ~dsp_clk;
    end
  end

  // Watch
  // Checking starts once rst_n has been low for SETTLE cycles, because the
  // boundary register and the output registers need that many edges.
  logic watching;
  int   checked;
  int   unknown;
  int   words;
  int   slips;

  always @(negedge dsp_clk) begin
    if (watching) begin
      checked++;
      words += (link_valid === 1'b1 && link_ready === 1'b1);
      slips += (stat_slip === 1'b1);
      if ($isunknown({link_valid, stat_drop, stat_slip, cfg_rdata})) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("XSTATE unknown at %0t: link_valid %b stat_drop %b stat_slip %b cfg_rdata %b",
                   $realtime, link_valid, stat_drop, stat_slip, cfg_rdata);
        end
      end
    end
  end

  // Traffic
  task automatic traffic(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge dsp_clk);
      #(100ps);
      ant_valid  = cycle[0];
      ant_i      = 16'($urandom);
      ant_q      = 16'($urandom);
      link_ready = ($urandom % 4) != 0;
      cfg_valid  = ($urandom % 6) == 0;
      cfg_write  = $urandom % 2;
      cfg_addr   = ($urandom % 8 == 0) ? 8'($urandom) : 8'($urandom % 126);
      cfg_wdata  = 7'($urandom);
    end
  endtask

  task automatic hold_reset(input int cycles);
    @(posedge dsp_clk);
    #(100ps);
    rst_n = 1'b0;
    repeat (SETTLE) @(posedge dsp_clk);
    watching = 1'b1;
    traffic(cycles);
    @(posedge dsp_clk);
    #(100ps);
    rst_n = 1'b1;
  endtask

  initial begin
    watching   = 1'b0;
    checked    = 0;
    unknown    = 0;
    words      = 0;
    slips      = 0;
    rst_n      = 1'b0;
    ant_valid  = 1'b0;
    ant_i      = '0;
    ant_q      = '0;
    cfg_valid  = 1'b0;
    cfg_write  = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    link_ready = 1'b1;
    scan_en    = 1'b0;
    scan_in    = '0;

    // Reset from the start, traffic, a reset in mid-traffic, traffic
    hold_reset(RESET_CYCLES);
    traffic(RUN_CYCLES);
    hold_reset(RESET_CYCLES);
    traffic(RUN_CYCLES);

    if (unknown != 0) begin
      $error("FAIL xstate split_tree: %0d of %0d cycles with an unknown control output", unknown, checked);
    end else begin
      $display("PASS xstate split_tree: %0d cycles, no unknown control output (%0d link words, %0d slips)",
               checked, words, slips);
    end
    $finish;
  end

endmodule
