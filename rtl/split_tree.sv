// ============================================================================
// split_tree.sv
// Hardened tree partition of one antenna
// ============================================================================

module split_tree
  import nzega_pkg::*;
(
  input  logic                     dsp_clk,
  input  logic                     rst_n,

  // Antenna
  input  logic                     ant_valid,
  input  logic [DATA_BITS-1:0]     ant_i,
  input  logic [DATA_BITS-1:0]     ant_q,

  // Configuration
  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,

  // Link
  output logic                     link_valid,
  output logic [WORD_BITS-1:0]     link_data,
  input  logic                     link_ready,

  // Status
  output logic [2:0]               stat_drop,
  output logic                     stat_slip,

  // Scan
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]               scan_out
);

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic                     reset_n;
  logic                     antenna_valid;
  logic [DATA_BITS-1:0]     antenna_i;
  logic [DATA_BITS-1:0]     antenna_q;
  logic                     config_valid;
  logic                     config_write;
  logic [CFG_ADDR_BITS-1:0] config_addr;
  logic [CFG_DATA_BITS-1:0] config_wdata;

  always_ff @(posedge dsp_clk) begin
    reset_n      <= rst_n;
    antenna_i    <= ant_i;
    antenna_q    <= ant_q;
    config_write <= cfg_write;
    config_addr  <= cfg_addr;
    config_wdata <= cfg_wdata;
  end

  always_ff @(posedge dsp_clk) begin
    if (!reset_n) begin
      antenna_valid <= 1'b0;
      config_valid  <= 1'b0;
    end else begin
      antenna_valid <= ant_valid;
      config_valid  <= cfg_valid;
    end
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Slot schedule
  // ==========================================================================

  logic slot;
  logic restart;

  tree_schedule u_schedule (
    .clk       (dsp_clk),
    .rst_n     (reset_n),
    .ant_valid (antenna_valid),
    .slot      (slot),
    .restart   (restart),
    .stat_slip (stat_slip)
  );

  // ==========================================================================
  // Stages
  // ==========================================================================

  logic [STAGES-2:0]                   stage_data_valid;
  logic [STAGES-2:0][2*DATA_BITS-1:0]  stage_data;
  logic [STAGES-1:0]                   stage_out_valid;
  logic [STAGES-1:0][2*LINK_BITS-1:0]  stage_out_link;
  logic [STAGES-1:0][STAGES-1:0]       lookup_bin;

  tree_stage_first u_stage1 (
    .clk        (dsp_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .restart    (restart),
    .slot       (slot),
    .sample     (antenna_valid ? {antenna_i, antenna_q} : '0),
    .lookup_bin (lookup_bin[0][0:0]),
    .out_valid  (stage_out_valid[0]),
    .out_link   (stage_out_link[0]),
    .data_valid (stage_data_valid[0]),
    .data       (stage_data[0])
  );

  if (STAGES > 1) begin : g_unused_bin1
    assign lookup_bin[0][STAGES-1:1] = '0;
  end

  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_stage
    if (stage <= 3) begin : g_flop
      tree_stage_flop #(
        .STAGE (stage)
      ) u_stage (
        .clk        (dsp_clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .restart    (restart),
        .in_valid   (stage_data_valid[stage-2]),
        .in_data    (stage_data[stage-2]),
        .lookup_bin (lookup_bin[stage-1][stage-1:0]),
        .out_valid  (stage_out_valid[stage-1]),
        .out_link   (stage_out_link[stage-1]),
        .data_valid (stage_data_valid[stage-1]),
        .data       (stage_data[stage-1])
      );
    end else if (stage < STAGES) begin : g_sram
      tree_stage_sram #(
        .STAGE (stage)
      ) u_stage (
        .clk        (dsp_clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .restart    (restart),
        .in_valid   (stage_data_valid[stage-2]),
        .in_data    (stage_data[stage-2]),
        .lookup_bin (lookup_bin[stage-1][stage-1:0]),
        .out_valid  (stage_out_valid[stage-1]),
        .out_link   (stage_out_link[stage-1]),
        .data_valid (stage_data_valid[stage-1]),
        .data       (stage_data[stage-1])
      );
    end else begin : g_last
      tree_stage_sram #(
        .FEEDS_NEXT (1'b0),
        .STAGE      (stage)
      ) u_stage (
        .clk        (dsp_clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .restart    (restart),
        .in_valid   (stage_data_valid[stage-2]),
        .in_data    (stage_data[stage-2]),
        .lookup_bin (lookup_bin[stage-1][stage-1:0]),
        .out_valid  (stage_out_valid[stage-1]),
        .out_link   (stage_out_link[stage-1]),
        /* verilator lint_off PINCONNECTEMPTY */
        .data_valid (),
        .data       ()
        /* verilator lint_on PINCONNECTEMPTY */
      );
    end

    if (stage < STAGES) begin : g_unused_bin
      assign lookup_bin[stage-1][STAGES-1:stage] = '0;
    end
  end

  // ==========================================================================
  // Select maps, merge FIFO and link
  // ==========================================================================

  logic [STAGES-1:0][CFG_DATA_BITS-1:0] lookup_entry;
  logic [STAGES-1:0]                    tag_valid;
  logic [STAGES-1:0][WORD_BITS-1:0]     tag_word;

  tree_select u_select (
    .clk          (dsp_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .cfg_valid    (config_valid),
    .cfg_write    (config_write),
    .cfg_addr     (config_addr),
    .cfg_wdata    (config_wdata),
    .cfg_rdata    (cfg_rdata),
    .lookup_bin   (lookup_bin),
    .lookup_entry (lookup_entry)
  );

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_tag
    assign tag_valid[stage] = stage_out_valid[stage] && lookup_entry[stage][CHAN_BITS];
    assign tag_word[stage]  = {lookup_entry[stage][CHAN_BITS-1:0], stage_out_link[stage]};
  end

  tree_merge u_merge (
    .clk        (dsp_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .tag_valid  (tag_valid),
    .tag_word   (tag_word),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_ready (link_ready),
    .stat_drop  (stat_drop)
  );

endmodule
