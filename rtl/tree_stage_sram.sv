// ============================================================================
// tree_stage_sram.sv
// Decimating stage with history in two SRAM banks
// ============================================================================

module tree_stage_sram
  import nzega_pkg::*;
#(
  parameter bit FEEDS_NEXT = 1'b1,
  parameter int STAGE = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   restart,
  input  logic                   in_valid,
  input  logic [2*DATA_BITS-1:0] in_data,

  output logic [STAGE-1:0]       lookup_bin,
  output logic                   out_valid,
  output logic [2*LINK_BITS-1:0] out_link,
  output logic                   data_valid,
  output logic [2*DATA_BITS-1:0] data
);

  logic [STAGE-2:0] branch;
  logic             odd;
  logic [1:0]       quadrant;
  logic [2:0]       age;

  tree_branch_counter #(
    .STAGE (STAGE)
  ) u_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .restart  (restart),
    .in_valid (in_valid),
    .branch   (branch),
    .odd      (odd),
    .quadrant (quadrant),
    .age      (age)
  );

  // ==========================================================================
  // Read, capture and write-back pipeline
  // ==========================================================================

  // Even branches are in bank 0, odd ones in bank 1, at address branch / 2.
  // A word read in cycle t is written back in cycle t + 3, so with branches
  // arriving in order each bank alternates read and write cycles.
  logic                   read_valid;
  logic                   read_odd;
  logic [STAGE-2:0]       read_branch;
  logic [1:0]             read_quadrant;
  logic [2:0]             read_age;
  logic [2*DATA_BITS-1:0] read_sample;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
    read_odd      <= odd;
    read_branch   <= branch;
    read_quadrant <= quadrant;
    read_age      <= age;
    read_sample   <= in_data;
  end

  logic [255:0]           bank_read_data [2];
  logic [255:0]           read_word;
  logic [2:0]             mask_age;
  logic [2*DATA_BITS-1:0] tap2, tap4, tap5, tap6, tap8, tap10;
  logic [255:0]           captured;
  logic                   capture_valid;
  logic                   capture_odd;
  logic [STAGE-2:0]       capture_branch;
  logic [1:0]             capture_quadrant;
  logic [2*DATA_BITS-1:0] capture_sample;

  // Taps are masked in even periods only, so that odd periods write back
  // the word as read.
  assign read_word = bank_read_data[read_branch[0]];
  assign mask_age  = read_odd ? 3'd5 : read_age;

  tree_tap_mask u_mask (
    .age   (mask_age),
    .x2    (read_word[31:0]),
    .x4    (read_word[63:32]),
    .x5    (read_word[255:224]),
    .x6    (read_word[95:64]),
    .x8    (read_word[127:96]),
    .x10   (read_word[159:128]),
    .tap2  (tap2),
    .tap4  (tap4),
    .tap5  (tap5),
    .tap6  (tap6),
    .tap8  (tap8),
    .tap10 (tap10)
  );

  always_ff @(posedge clk) begin
    captured <= {tap5, read_word[223:160], tap10, tap8, tap6, tap4, tap2};
    if (!rst_n || restart) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
    capture_odd      <= read_odd;
    capture_branch   <= read_branch;
    capture_quadrant <= read_quadrant;
    capture_sample   <= read_sample;
  end

  logic [255:0]     updated;
  logic [255:0]     write_word;
  logic             write_valid;
  logic [STAGE-2:0] write_branch;

  tree_history_update u_update (
    .history (captured),
    .sample  (capture_sample),
    .odd     (capture_odd),
    .updated (updated)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= capture_valid;
    end
    write_branch <= capture_branch;
    write_word   <= updated;
  end

  // ==========================================================================
  // History banks
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic [5:0] bank_address;

    assign bank_read    = in_valid && (branch[0] == bank);
    assign bank_write   = write_valid && (write_branch[0] == bank);
    assign bank_address = 6'(bank_write ? write_branch[STAGE-2:1] : branch[STAGE-2:1]);

    sram_64x256 u_sram (
      .clk        (clk),
      .enable     (bank_read || bank_write),
      .write      (bank_write),
      .addr       (bank_address),
      .write_data (write_word),
      .read_data  (bank_read_data[bank])
    );

    // Read and write-back never meet in one bank. The check is off while the
    // reset is unknown, as it is before the first edge in a four-state run.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bank_read && bank_write));
  end

  // ==========================================================================
  // Filter and output
  // ==========================================================================

  logic                   emit_valid;
  logic [2*LINK_BITS-1:0] emit_link;

  tree_halfband #(
    .STAGE (STAGE)
  ) u_halfband (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .in_valid    (capture_valid),
    .in_odd      (capture_odd),
    .in_branch   (capture_branch),
    .in_quadrant (capture_quadrant),
    .x0          (capture_sample),
    .x2          (captured[31:0]),
    .x4          (captured[63:32]),
    .x5          (captured[255:224]),
    .x6          (captured[95:64]),
    .x8          (captured[127:96]),
    .x10         (captured[159:128]),
    .emit_valid  (emit_valid),
    .emit_bin    (lookup_bin),
    .emit_link   (emit_link)
  );

  tree_emit #(
    .FEEDS_NEXT (FEEDS_NEXT)
  ) u_emit (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .emit_valid (emit_valid),
    .emit_link  (emit_link),
    .out_valid  (out_valid),
    .out_link   (out_link),
    .data_valid (data_valid),
    .data       (data)
  );

endmodule
