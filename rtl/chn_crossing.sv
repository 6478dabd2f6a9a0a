// ============================================================================
// chn_crossing.sv
// DSP end of the software access crossing
// ============================================================================

module chn_crossing (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            test_mode,

  // Request from the hclk domain, held there until acknowledged
  input  logic            hresetn,
  input  logic            crossing_open,
  input  logic            request,
  input  logic            command_counter,
  input  logic            command_select,
  input  logic            command_freq,
  input  logic            command_table,
  input  logic [1:0]      command_part,
  input  logic [7:0]      command_index,
  input  logic            command_write,
  input  logic [31:0]     command_data,

  // Acknowledge, held until the request falls
  output logic            acknowledge,
  output logic            ack_error,
  output logic [31:0]     ack_data,

  // Select maps
  output logic [3:0]      cfg_valid,
  output logic            cfg_write,
  output logic [7:0]      cfg_addr,
  output logic [6:0]      cfg_wdata,
  input  logic [3:0][6:0] cfg_rdata,

  // Counters
  output logic            counter_clear,
  output logic [3:0]      counter_index,
  input  logic [31:0]     counter_value,

  // Channel tables
  output logic            freq_request,
  input  logic            freq_fire,
  input  logic [27:0]     freq_read_data,
  output logic            table_request,
  input  logic            table_fire,
  input  logic            table_locked,
  input  logic [31:0]     table_read_data,
  output logic            sw_write,
  output logic [7:0]      sw_index,
  output logic [31:0]     sw_data
);

  // ==========================================================================
  // Request synchronizer and the hclk reset seen here
  // ==========================================================================

  logic request_sync;
  logic hclk_alive;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  reset_sync u_hclk_reset_sync (
    .clk    (clk),
    .arst_n (hresetn),
    .bypass (test_mode),
    .rst_n  (hclk_alive)
  );

  // The synchronizer asserts asynchronously, so its output is registered once
  // more and every flop below sees the hclk reset change on the same edge
  logic hclk_running;

  always_ff @(posedge clk) begin
    hclk_running <= hclk_alive;
  end

  // ==========================================================================
  // Access sequencing
  // ==========================================================================

  logic       armed;
  logic       busy;
  logic       active;
  logic       orphan;
  logic [1:0] step;
  logic       start;
  logic       done;
  logic       refused;
  logic       capture_clk;
  logic       x_counter;
  logic       x_select;
  logic       x_freq;
  logic       x_table;
  logic [1:0] x_part;

  // Only a request that rises after a low one is taken, so none is applied
  // twice. A low seen during an hclk reset, or before the crossing has opened
  // after a DSP reset, does not count, so a request left high across either
  // reset is never taken after it.
  assign start  = request_sync & armed & ~busy & hclk_running;
  assign active = busy & hclk_running;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    x_counter <= command_counter;
    x_select  <= command_select;
    x_freq    <= command_freq;
    x_table   <= command_table;
    x_part    <= command_part;
    sw_write  <= command_write;
    sw_index  <= command_index;
    sw_data   <= command_data;
  end

  // Steps per target: counters 0; select 0 issue, 1 write done, 3 read data;
  // frequency and table 0 wait for a free port, 1 read data
  assign refused       = x_table & table_locked;
  assign counter_clear = active & x_counter & sw_write;
  assign freq_request  = active & x_freq & (step == 2'd0);
  assign table_request = active & x_table & ~table_locked & (step == 2'd0);

  always_comb begin
    done = 1'b0;
    if (active) begin
      if (x_counter || refused) begin
        done = 1'b1;
      end else if (x_select) begin
        done = sw_write ? (step == 2'd1) : (step == 2'd3);
      end else if (x_freq) begin
        done = (step == 2'd1) || (freq_fire && sw_write);
      end else begin
        done = (step == 2'd1) || (table_fire && sw_write);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      busy        <= 1'b0;
      orphan      <= 1'b0;
      step        <= '0;
      acknowledge <= 1'b0;
      cfg_valid   <= '0;
    end else begin
      cfg_valid <= '0;
      if (!hclk_running) begin
        armed <= 1'b0;
      end else if (!request_sync && crossing_open) begin
        armed <= 1'b1;
      end
      if (!hclk_running || !request_sync) begin
        acknowledge <= 1'b0;
      end
      if (start) begin
        armed  <= 1'b0;
        busy   <= 1'b1;
        orphan <= 1'b0;
        step   <= '0;
      end else if (busy && !hclk_running) begin
        // An access not yet applied when the hclk reset is seen is abandoned
        busy <= 1'b0;
      end else if (busy) begin
        if (!request_sync) begin
          orphan <= 1'b1;
        end
        if (x_select && step == 2'd0) begin
          cfg_valid[x_part] <= 1'b1;
        end
        if (x_select || (x_freq && freq_fire) || (x_table && table_fire) || step != 2'd0) begin
          step <= step + 2'd1;
        end
        if (done) begin
          busy        <= 1'b0;
          acknowledge <= ~orphan & request_sync;
        end
      end
    end
  end

  // ==========================================================================
  // Acknowledge data, taken in the cycle after each read
  // ==========================================================================

  logic ack_clk;

  clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_error <= refused;
    if (x_counter) begin
      ack_data <= counter_value;
    end else if (x_select) begin
      ack_data <= {25'd0, cfg_rdata[x_part]};
    end else if (x_freq) begin
      ack_data <= {4'd0, freq_read_data};
    end else begin
      ack_data <= table_read_data;
    end
  end

  // Select-map bus, held between accesses
  assign cfg_write     = sw_write;
  assign cfg_addr      = sw_index;
  assign cfg_wdata     = sw_data[6:0];
  assign counter_index = sw_index[3:0];

endmodule
