// ============================================================================
// chn_ahb.sv
// AHB-Lite subordinate and hclk end of the crossing
// ============================================================================

module chn_ahb
  import nzega_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        test_mode,

  // AHB-Lite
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

  // DSP domain reset and the crossing's opening after it
  input  logic        dsp_rst_n,
  input  logic        crossing_open,
  output logic        reset_confirm,

  // Crossing
  output logic        request,
  output logic        command_counter,
  output logic        command_select,
  output logic        command_freq,
  output logic        command_table,
  output logic [1:0]  command_part,
  output logic [7:0]  command_index,
  output logic        command_write,
  output logic [31:0] command_data,
  input  logic        acknowledge,
  input  logic        ack_error,
  input  logic [31:0] ack_data
);

  // The revision field comes from tie cells, so that a metal-only change can
  // set it
  logic [7:0]  revision;
  logic [31:0] identity;

  tie_field #(
    .WIDTH (8),
    .VALUE (8'h01)
  ) u_revision (
    .value (revision)
  );

  assign identity = {16'h4E5A, revision, 8'(STAGES)};

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic ack_sync;

  sync_2ff u_ack_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (ack_sync)
  );

  // The view of the DSP domain falls with dsp_rst_n itself and rises only
  // after the DSP end has opened the crossing again
  logic dsp_out_of_reset;
  logic crossing_opened;

  reset_sync u_dsp_reset_sync (
    .clk    (hclk),
    .arst_n (dsp_rst_n),
    .bypass (test_mode),
    .rst_n  (dsp_out_of_reset)
  );

  reset_sync u_crossing_open_sync (
    .clk    (hclk),
    .arst_n (crossing_open),
    .bypass (test_mode),
    .rst_n  (crossing_opened)
  );

  // The synchronizers assert asynchronously, so the view is registered once
  // more and the response flops below all see the DSP reset on the same edge.
  // It has no hclk reset, so that an access right after hresetn sees it.
  logic dsp_running;

  always_ff @(posedge hclk) begin
    dsp_running <= dsp_out_of_reset & crossing_opened;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic take;
  logic hit_id;
  logic hit_scratch;
  logic hit_status;
  logic hit_counter;
  logic hit_select;
  logic hit_freq;
  logic hit_table;
  logic hit_dsp;
  logic bad;

  assign take        = hsel & hready & htrans[1];
  assign hit_id      = haddr[15:2] == 14'h0000;
  assign hit_scratch = haddr[15:2] == 14'h0001;
  assign hit_status  = haddr[15:2] == 14'h0002;
  assign hit_counter = (haddr[15:6] == '0) && (haddr[5:4] != 2'd0);
  assign hit_select  = (haddr[15:12] == 4'h1) && (haddr[9:2] < 8'(NUM_ENTRIES));
  assign hit_freq    = (haddr[15:12] == 4'h2) && (haddr[11:8] == 4'h0);
  assign hit_table   = (haddr[15:12] == 4'h3) && (haddr[11:10] == 2'd0);
  assign hit_dsp     = hit_counter | hit_select | hit_freq | hit_table;

  // Wrong size or alignment, an unmapped address, or the DSP domain in reset
  assign bad = (hsize != 3'd2) || (haddr[1:0] != 2'd0)
             || !(hit_id || hit_scratch || hit_status || hit_dsp)
             || (hit_dsp && !dsp_running);

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  logic        pending;
  logic        ack_quiet;
  logic        data_due;
  logic        error_first;
  logic        scratch_due;
  logic [31:0] scratch;
  logic [31:0] local_data;
  logic        finish;
  logic        abandon;
  logic        command_clk;
  logic        data_clk;
  logic        scratch_clk;
  logic        read_clk;
  logic        read_load;

  // A pending access ends on the acknowledge, or with ERROR once the DSP
  // domain is in reset. The reset wins over an acknowledge of the same edge,
  // because the reset may already have cleared what was acknowledged.
  assign finish  = pending & request & ack_sync & dsp_running;
  assign abandon = pending & ~dsp_running;

  // Set once the synchronized acknowledge has read low in the last cycle
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ack_quiet <= 1'b0;
    end else begin
      ack_quiet <= ~ack_sync;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      error_first <= 1'b0;
      pending     <= 1'b0;
      data_due    <= 1'b0;
      scratch_due <= 1'b0;
      request     <= 1'b0;
    end else if (error_first) begin
      hreadyout   <= 1'b1;
      error_first <= 1'b0;
    end else if (pending) begin
      data_due <= 1'b0;
      if (finish) begin
        pending     <= 1'b0;
        request     <= 1'b0;
        hreadyout   <= ack_error ? 1'b0 : 1'b1;
        hresp       <= ack_error;
        error_first <= ack_error;
      end else if (abandon) begin
        pending     <= 1'b0;
        request     <= 1'b0;
        hresp       <= 1'b1;
        error_first <= 1'b1;
      end else if (!data_due && !ack_sync && ack_quiet) begin
        // Raised only after the acknowledge has read low in two cycles, so a
        // stale one still in the synchronizer after a reset is never taken
        request <= 1'b1;
      end
    end else begin
      scratch_due <= 1'b0;
      hresp       <= 1'b0;
      hreadyout   <= 1'b1;
      if (take) begin
        if (bad) begin
          hresp       <= 1'b1;
          hreadyout   <= 1'b0;
          error_first <= 1'b1;
        end else if (hit_dsp) begin
          hreadyout <= 1'b0;
          pending   <= 1'b1;
          data_due  <= 1'b1;
        end else begin
          scratch_due <= hwrite & hit_scratch;
        end
      end
    end
  end

  // Reset handshake. Once this end sees the DSP domain in reset with no
  // request raised, it confirms, and the DSP end opens the crossing only after
  // that. A request raised before the reset was seen here is then never
  // taken, whatever the pulse length and the phase of the clocks.
  always_ff @(posedge hclk) begin
    reset_confirm <= ~dsp_running & ~request;
  end

  // ==========================================================================
  // Command, held from before the request rises until acknowledged
  // ==========================================================================

  // The command has no reset and loads only while the crossing is idle, so an
  // hclk reset never changes it under a DSP end that may still take it
  clock_gate u_command_gate (
    .clk         (hclk),
    .enable      (hresetn & take & ~pending & ~error_first & hit_dsp & ~bad),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_counter <= hit_counter;
    command_select  <= hit_select;
    command_freq    <= hit_freq;
    command_table   <= hit_table;
    command_part    <= haddr[11:10];
    command_index   <= haddr[9:2];
    command_write   <= hwrite;
  end

  clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (hresetn & pending & data_due),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    command_data <= hwdata;
  end

  // ==========================================================================
  // Local registers and read data
  // ==========================================================================

  clock_gate u_scratch_gate (
    .clk         (hclk),
    .enable      (~hresetn | scratch_due),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!hresetn) begin
      scratch <= '0;
    end else begin
      scratch <= hwdata;
    end
  end

  // A read right behind a scratch write sees the data of that write
  always_comb begin
    local_data = '0;
    if (hit_id) begin
      local_data = identity;
    end else if (hit_scratch) begin
      local_data = scratch_due ? hwdata : scratch;
    end else if (hit_status) begin
      local_data = {31'd0, ~dsp_running};
    end
  end

  assign read_load = finish | (take & ~pending & ~error_first & ~hwrite & ~bad & ~hit_dsp);

  clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hrdata <= pending ? ack_data : local_data;
  end

endmodule
