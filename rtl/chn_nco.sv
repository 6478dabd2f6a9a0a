// ============================================================================
// chn_nco.sv
// Channel tables, phase step and sine table port
// ============================================================================

module chn_nco (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Arbiter and link FIFOs
  input  logic [3:0]       grant,
  input  logic [3:0][45:0] fifo_data,

  // Software port
  input  logic             freq_request,
  output logic             freq_fire,
  output logic [27:0]      freq_read_data,
  input  logic             table_request,
  output logic             table_fire,
  output logic             table_locked,
  output logic [31:0]      table_read_data,
  input  logic             sw_write,
  input  logic [7:0]       sw_index,
  input  logic [31:0]      sw_data,

  // Mixer
  output logic             step_valid,
  output logic [5:0]       step_channel,
  output logic [19:0]      step_i,
  output logic [19:0]      step_q,
  output logic [1:0]       step_quadrant,
  output logic [2:0]       step_gain,
  output logic             step_enable
);

  // ==========================================================================
  // Fetch: FIFO read issued, select registered
  // ==========================================================================

  logic       fetch_valid;
  logic [3:0] fetch_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_select <= grant;
  end

  // ==========================================================================
  // Sample: FIFO word captured
  // ==========================================================================

  logic        sample_valid;
  logic [45:0] fetched;
  logic [5:0]  sample_channel;
  logic [19:0] sample_i;
  logic [19:0] sample_q;
  logic        sample_clk;

  always_comb begin
    fetched = '0;
    for (int k = 0; k < 4; k++) begin
      fetched = fetched | (fifo_data[k] & {46{fetch_select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= fetch_valid;
    end
  end

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_channel <= fetched[45:40];
    sample_i       <= fetched[39:20];
    sample_q       <= fetched[19:0];
  end

  // ==========================================================================
  // Lookup: stale flag, frequency word and phase reads
  // ==========================================================================

  logic        lookup_valid;
  logic [5:0]  lookup_channel;
  logic [19:0] lookup_i;
  logic [19:0] lookup_q;
  logic        lookup_from_ram;
  logic        lookup_forward;
  logic        lookup_clk;
  logic [63:0] stale;
  logic        stale_clk;
  logic        ram_read;
  logic        freq_write;
  logic [5:0]  freq_addr;
  logic [63:0] phase_read;

  // The datapath reads the frequency RAM only for a stale channel
  assign ram_read   = sample_valid & stale[sample_channel];
  assign freq_fire  = freq_request & ~ram_read;
  assign freq_write = freq_fire & sw_write;
  assign freq_addr  = ram_read ? sample_channel : sw_index[5:0];

  sram_64x28 u_freq_ram (
    .clk        (clk),
    .enable     (ram_read | freq_fire),
    .write      (freq_write),
    .addr       (freq_addr),
    .write_data (sw_data[27:0]),
    .read_data  (freq_read_data)
  );

  // Stale flags, set by reset and by a software write
  clock_gate u_stale_gate (
    .clk         (clk),
    .enable      (~rst_n | freq_write | ram_read),
    .test_enable (scan_en),
    .gated_clk   (stale_clk)
  );

  always_ff @(posedge stale_clk) begin
    if (!rst_n) begin
      stale <= '1;
    end else begin
      for (int c = 0; c < 64; c++) begin
        if (freq_write && sw_index[5:0] == 6'(c)) begin
          stale[c] <= 1'b1;
        end else if (ram_read && sample_channel == 6'(c)) begin
          stale[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= sample_valid;
    end
  end

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  // The sample ahead writes its phase back while this one reads, so it is forwarded
  always_ff @(posedge lookup_clk) begin
    lookup_channel  <= sample_channel;
    lookup_i        <= sample_i;
    lookup_q        <= sample_q;
    lookup_from_ram <= ram_read;
    lookup_forward  <= lookup_valid && lookup_channel == sample_channel;
  end

  // ==========================================================================
  // Step: phase selected, stepped and written back
  // ==========================================================================

  logic [23:0] phase_current;
  logic [27:0] word_current;
  logic [23:0] phase_next;
  logic [23:0] step_phase_next;
  logic [27:0] step_word;
  logic        step_clk;

  always_comb begin
    if (lookup_from_ram) begin
      phase_current = '0;
      word_current  = freq_read_data;
    end else if (lookup_forward) begin
      phase_current = step_phase_next;
      word_current  = step_word;
    end else begin
      phase_current = phase_read[23:0];
      word_current  = phase_read[51:24];
    end
    phase_next = phase_current + word_current[23:0];
  end

  regfile_64x64 u_phase_ram (
    .clk          (clk),
    .read_enable  (sample_valid),
    .read_addr    (sample_channel),
    .read_data    (phase_read),
    .write_enable (lookup_valid),
    .write_addr   (lookup_channel),
    .write_data   ({12'd0, word_current, phase_next})
  );

  // Sine table, read only for a sample of an enabled channel. Software uses a
  // cycle without such a read, so its access costs no output slot.
  logic table_read;

  assign table_read = lookup_valid & word_current[27];
  assign table_fire = table_request & ~table_read;

  sram_256x32 u_table_ram (
    .clk        (clk),
    .enable     (table_read | table_fire),
    .write      (table_fire & sw_write),
    .addr       (table_read ? phase_current[21:14] : sw_index),
    .write_data (sw_data),
    .read_data  (table_read_data)
  );

  // ==========================================================================
  // Enabled channels, which lock the sine table against software
  // ==========================================================================

  // A channel counts as enabled from a write of bit 27, or from the reload of
  // a stale word with bit 27 set, which after a reset restores the kept word.
  // A write in the cycle of a reload comes later and wins.
  logic [63:0] enabled;
  logic        enabled_clk;
  logic        reload_enabled;

  assign reload_enabled = lookup_valid & lookup_from_ram & freq_read_data[27];
  assign table_locked   = enabled != '0;

  clock_gate u_enabled_gate (
    .clk         (clk),
    .enable      (~rst_n | freq_write | reload_enabled),
    .test_enable (scan_en),
    .gated_clk   (enabled_clk)
  );

  always_ff @(posedge enabled_clk) begin
    if (!rst_n) begin
      enabled <= '0;
    end else begin
      for (int c = 0; c < 64; c++) begin
        if (freq_write && sw_index[5:0] == 6'(c)) begin
          enabled[c] <= sw_data[27];
        end else if (reload_enabled && lookup_channel == 6'(c)) begin
          enabled[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= lookup_valid;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_channel    <= lookup_channel;
    step_i          <= lookup_i;
    step_q          <= lookup_q;
    step_quadrant   <= phase_current[23:22];
    step_word       <= word_current;
    step_phase_next <= phase_next;
  end

  assign step_gain   = step_word[26:24];
  assign step_enable = step_word[27];

endmodule
