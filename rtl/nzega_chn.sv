// ============================================================================
// nzega_chn.sv
// Four-antenna tunable tree channelizer
// ============================================================================

module nzega_chn (
  // DSP clock and reset
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,

  // Antennas
  input  logic        ant0_valid,
  input  logic [15:0] ant0_i,
  input  logic [15:0] ant0_q,
  input  logic        ant1_valid,
  input  logic [15:0] ant1_i,
  input  logic [15:0] ant1_q,
  input  logic        ant2_valid,
  input  logic [15:0] ant2_i,
  input  logic [15:0] ant2_q,
  input  logic        ant3_valid,
  input  logic [15:0] ant3_i,
  input  logic [15:0] ant3_q,

  // Channel stream
  output logic        chan_valid,
  output logic [5:0]  chan_id,
  output logic [17:0] chan_i,
  output logic [17:0] chan_q,
  input  logic        chan_ready,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // DSP reset
  // ==========================================================================

  logic dsp_reset_sync;
  logic rst_n;

  reset_sync u_dsp_reset_sync (
    .clk    (dsp_clk),
    .arst_n (dsp_rst_n),
    .bypass (test_mode),
    .rst_n  (dsp_reset_sync)
  );

  // One more register fans the reset out to the partitions and the spine
  always_ff @(posedge dsp_clk) begin
    rst_n <= dsp_reset_sync;
  end

  // Software crossing, opened with the reset register or, when the hclk end
  // confirms the reset later, at its confirmation
  logic reset_confirm;
  logic reset_confirm_sync;
  logic crossing_open;

  sync_2ff u_confirm_sync (
    .clk (dsp_clk),
    .d   (reset_confirm),
    .q   (reset_confirm_sync)
  );

  always_ff @(posedge dsp_clk) begin
    crossing_open <= dsp_reset_sync & (crossing_open | reset_confirm_sync);
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [6:0]       cfg_wdata;
  logic [3:0][6:0]  cfg_rdata;
  logic [3:0]       link_valid;
  logic [3:0][45:0] link_data;
  logic [3:0]       link_ready;
  logic [3:0][2:0]  stat_drop;
  logic [3:0]       stat_slip;

  // Each antenna is registered once in the spine beside its partition's
  // pins. The chip's input budget then ends at these flops, and the
  // partition's antenna inputs see one short wire from a top register.
  logic        antenna0_valid, antenna1_valid, antenna2_valid, antenna3_valid;
  logic [15:0] antenna0_i, antenna1_i, antenna2_i, antenna3_i;
  logic [15:0] antenna0_q, antenna1_q, antenna2_q, antenna3_q;

  always_ff @(posedge dsp_clk) begin
    antenna0_valid <= ant0_valid;
    antenna0_i     <= ant0_i;
    antenna0_q     <= ant0_q;
    antenna1_valid <= ant1_valid;
    antenna1_i     <= ant1_i;
    antenna1_q     <= ant1_q;
    antenna2_valid <= ant2_valid;
    antenna2_i     <= ant2_i;
    antenna2_q     <= ant2_q;
    antenna3_valid <= ant3_valid;
    antenna3_i     <= ant3_i;
    antenna3_q     <= ant3_q;
  end

  // Scan chain k passes u_tree0 to u_tree3 in order. The top's own segment
  // between u_tree3 and scan_out is inserted by the layout flow.
  logic [3:0][7:0] tree_scan_out;

  split_tree u_tree0 (
    .dsp_clk    (dsp_clk),
    .rst_n      (rst_n),
    .ant_valid  (antenna0_valid),
    .ant_i      (antenna0_i),
    .ant_q      (antenna0_q),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .link_valid (link_valid[0]),
    .link_data  (link_data[0]),
    .link_ready (link_ready[0]),
    .stat_drop  (stat_drop[0]),
    .stat_slip  (stat_slip[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (tree_scan_out[0])
  );

  split_tree u_tree1 (
    .dsp_clk    (dsp_clk),
    .rst_n      (rst_n),
    .ant_valid  (antenna1_valid),
    .ant_i      (antenna1_i),
    .ant_q      (antenna1_q),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .link_valid (link_valid[1]),
    .link_data  (link_data[1]),
    .link_ready (link_ready[1]),
    .stat_drop  (stat_drop[1]),
    .stat_slip  (stat_slip[1]),
    .scan_en    (scan_en),
    .scan_in    (tree_scan_out[0]),
    .scan_out   (tree_scan_out[1])
  );

  split_tree u_tree2 (
    .dsp_clk    (dsp_clk),
    .rst_n      (rst_n),
    .ant_valid  (antenna2_valid),
    .ant_i      (antenna2_i),
    .ant_q      (antenna2_q),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .link_valid (link_valid[2]),
    .link_data  (link_data[2]),
    .link_ready (link_ready[2]),
    .stat_drop  (stat_drop[2]),
    .stat_slip  (stat_slip[2]),
    .scan_en    (scan_en),
    .scan_in    (tree_scan_out[1]),
    .scan_out   (tree_scan_out[2])
  );

  split_tree u_tree3 (
    .dsp_clk    (dsp_clk),
    .rst_n      (rst_n),
    .ant_valid  (antenna3_valid),
    .ant_i      (antenna3_i),
    .ant_q      (antenna3_q),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .link_valid (link_valid[3]),
    .link_data  (link_data[3]),
    .link_ready (link_ready[3]),
    .stat_drop  (stat_drop[3]),
    .stat_slip  (stat_slip[3]),
    .scan_en    (scan_en),
    .scan_in    (tree_scan_out[2]),
    .scan_out   (tree_scan_out[3])
  );

  assign scan_out = '0;

  // ==========================================================================
  // Link FIFOs and arbiter
  // ==========================================================================

  logic [3:0]       not_empty;
  logic [3:0]       grant;
  logic [3:0][45:0] fifo_data;
  logic [3:0]       link_stall;
  logic             issue;
  logic             credit_ok;

  chn_link_fifo u_fifo0 (
    .clk        (dsp_clk),
    .rst_n      (rst_n),
    .link_valid (link_valid[0]),
    .link_data  (link_data[0]),
    .link_ready (link_ready[0]),
    .link_stall (link_stall[0]),
    .pop        (grant[0]),
    .not_empty  (not_empty[0]),
    .read_data  (fifo_data[0])
  );

  chn_link_fifo u_fifo1 (
    .clk        (dsp_clk),
    .rst_n      (rst_n),
    .link_valid (link_valid[1]),
    .link_data  (link_data[1]),
    .link_ready (link_ready[1]),
    .link_stall (link_stall[1]),
    .pop        (grant[1]),
    .not_empty  (not_empty[1]),
    .read_data  (fifo_data[1])
  );

  chn_link_fifo u_fifo2 (
    .clk        (dsp_clk),
    .rst_n      (rst_n),
    .link_valid (link_valid[2]),
    .link_data  (link_data[2]),
    .link_ready (link_ready[2]),
    .link_stall (link_stall[2]),
    .pop        (grant[2]),
    .not_empty  (not_empty[2]),
    .read_data  (fifo_data[2])
  );

  chn_link_fifo u_fifo3 (
    .clk        (dsp_clk),
    .rst_n      (rst_n),
    .link_valid (link_valid[3]),
    .link_data  (link_data[3]),
    .link_ready (link_ready[3]),
    .link_stall (link_stall[3]),
    .pop        (grant[3]),
    .not_empty  (not_empty[3]),
    .read_data  (fifo_data[3])
  );

  chn_arbiter u_arbiter (
    .clk       (dsp_clk),
    .rst_n     (rst_n),
    .not_empty (not_empty),
    .credit_ok (credit_ok),
    .grant     (grant),
    .issue     (issue)
  );

  // ==========================================================================
  // Channel tables, mixer and output
  // ==========================================================================

  logic        freq_request;
  logic        freq_fire;
  logic [27:0] freq_read_data;
  logic        table_request;
  logic        table_fire;
  logic        table_locked;
  logic [31:0] table_read_data;
  logic        sw_write;
  logic [7:0]  sw_index;
  logic [31:0] sw_data;
  logic        step_valid;
  logic [5:0]  step_channel;
  logic [19:0] step_i;
  logic [19:0] step_q;
  logic [1:0]  step_quadrant;
  logic [2:0]  step_gain;
  logic        step_enable;
  logic        out_valid;
  logic        out_discard;
  logic [41:0] out_data;

  chn_nco u_nco (
    .clk             (dsp_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .grant           (grant),
    .fifo_data       (fifo_data),
    .freq_request    (freq_request),
    .freq_fire       (freq_fire),
    .freq_read_data  (freq_read_data),
    .table_request   (table_request),
    .table_fire      (table_fire),
    .table_locked    (table_locked),
    .table_read_data (table_read_data),
    .sw_write        (sw_write),
    .sw_index        (sw_index),
    .sw_data         (sw_data),
    .step_valid      (step_valid),
    .step_channel    (step_channel),
    .step_i          (step_i),
    .step_q          (step_q),
    .step_quadrant   (step_quadrant),
    .step_gain       (step_gain),
    .step_enable     (step_enable)
  );

  chn_mixer u_mixer (
    .clk             (dsp_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .step_valid      (step_valid),
    .step_channel    (step_channel),
    .step_i          (step_i),
    .step_q          (step_q),
    .step_quadrant   (step_quadrant),
    .step_gain       (step_gain),
    .step_enable     (step_enable),
    .table_read_data (table_read_data),
    .out_valid       (out_valid),
    .out_discard     (out_discard),
    .out_data        (out_data)
  );

  chn_output u_output (
    .clk         (dsp_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .issue       (issue),
    .out_valid   (out_valid),
    .out_discard (out_discard),
    .out_data    (out_data),
    .credit_ok   (credit_ok),
    .chan_valid  (chan_valid),
    .chan_id     (chan_id),
    .chan_i      (chan_i),
    .chan_q      (chan_q),
    .chan_ready  (chan_ready)
  );

  // ==========================================================================
  // Software access
  // ==========================================================================

  logic        request;
  logic        command_counter;
  logic        command_select;
  logic        command_freq;
  logic        command_table;
  logic [1:0]  command_part;
  logic [7:0]  command_index;
  logic        command_write;
  logic [31:0] command_data;
  logic        acknowledge;
  logic        ack_error;
  logic [31:0] ack_data;
  logic        counter_clear;
  logic [3:0]  counter_index;
  logic [31:0] counter_value;

  chn_ahb u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .dsp_rst_n       (dsp_rst_n),
    .crossing_open   (crossing_open),
    .reset_confirm   (reset_confirm),
    .request         (request),
    .command_counter (command_counter),
    .command_select  (command_select),
    .command_freq    (command_freq),
    .command_table   (command_table),
    .command_part    (command_part),
    .command_index   (command_index),
    .command_write   (command_write),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .ack_error       (ack_error),
    .ack_data        (ack_data)
  );

  chn_crossing u_crossing (
    .clk             (dsp_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .hresetn         (hresetn),
    .crossing_open   (crossing_open),
    .request         (request),
    .command_counter (command_counter),
    .command_select  (command_select),
    .command_freq    (command_freq),
    .command_table   (command_table),
    .command_part    (command_part),
    .command_index   (command_index),
    .command_write   (command_write),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .ack_error       (ack_error),
    .ack_data        (ack_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .counter_clear   (counter_clear),
    .counter_index   (counter_index),
    .counter_value   (counter_value),
    .freq_request    (freq_request),
    .freq_fire       (freq_fire),
    .freq_read_data  (freq_read_data),
    .table_request   (table_request),
    .table_fire      (table_fire),
    .table_locked    (table_locked),
    .table_read_data (table_read_data),
    .sw_write        (sw_write),
    .sw_index        (sw_index),
    .sw_data         (sw_data)
  );

  chn_counters u_counters (
    .clk        (dsp_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .stat_drop  (stat_drop),
    .stat_slip  (stat_slip),
    .link_stall (link_stall),
    .clear      (counter_clear),
    .index      (counter_index),
    .value      (counter_value)
  );

endmodule
