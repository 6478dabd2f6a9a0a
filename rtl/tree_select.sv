// ============================================================================
// tree_select.sv
// Select maps of all stages and configuration port
// ============================================================================

module tree_select
  import nzega_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Configuration access, captured at the boundary
  input  logic                                   cfg_valid,
  input  logic                                   cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]               cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]               cfg_wdata,
  output logic [CFG_DATA_BITS-1:0]               cfg_rdata,

  // Entry of the bin that each stage emits next
  input  logic [STAGES-1:0][STAGES-1:0]          lookup_bin,
  output logic [STAGES-1:0][CFG_DATA_BITS-1:0]   lookup_entry
);

  localparam int INDEX_BITS = $clog2(NUM_ENTRIES);

  logic [CFG_DATA_BITS-1:0] entry [NUM_ENTRIES];
  logic [CFG_DATA_BITS-1:0] load_data;

  // Reset clears every entry through the shared write data
  assign load_data = rst_n ? cfg_wdata : '0;

  for (genvar index = 0; index < NUM_ENTRIES; index++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = !rst_n || (cfg_valid && cfg_write && (cfg_addr == index));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [CFG_DATA_BITS-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= load_data;
    end

    assign entry[index] = value;
  end

  // Read-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_valid && !cfg_write) begin
      if (int'(cfg_addr) < NUM_ENTRIES) begin
        cfg_rdata <= entry[cfg_addr[INDEX_BITS-1:0]];
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

  // Stage s holds entries 2^s - 2 to 2^(s+1) - 3
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_lookup
    localparam int BASE = (1 << stage) - 2;

    always_ff @(posedge clk) begin
      lookup_entry[stage-1] <= entry[BASE + int'(lookup_bin[stage-1][stage-1:0])];
    end
  end

endmodule
