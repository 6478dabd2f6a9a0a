// ============================================================================
// tree_stage_flop.sv
// Decimating stage with history in flip-flops
// ============================================================================

module tree_stage_flop
  import nzega_pkg::*;
#(
  parameter bit FEEDS_NEXT = 1'b1,
  parameter int STAGE = 2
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

  localparam int BRANCHES = 1 << (STAGE - 1);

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
  // History, one even and one odd shift register per branch
  // ==========================================================================

  // Even samples x[2m-2] to x[2m-10] shift in even periods, odd samples
  // x[2m-1] to x[2m-5] in odd periods.
  logic [5*2*DATA_BITS-1:0] even_history [BRANCHES];
  logic [2*DATA_BITS-1:0]   oldest_odd   [BRANCHES];

  for (genvar word = 0; word < BRANCHES; word++) begin : g_history
    logic                     even_enable;
    logic                     odd_enable;
    logic                     even_clk;
    logic                     odd_clk;
    logic [5*2*DATA_BITS-1:0] even_value;
    logic [3*2*DATA_BITS-1:0] odd_value;

    assign even_enable = in_valid && !odd && (branch == word);
    assign odd_enable  = in_valid && odd && (branch == word);

    clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_enable),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (odd_enable),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_value <= {even_value[4*2*DATA_BITS-1:0], in_data};
    end

    always_ff @(posedge odd_clk) begin
      odd_value <= {odd_value[2*2*DATA_BITS-1:0], in_data};
    end

    assign even_history[word] = even_value;
    assign oldest_odd[word]   = odd_value[3*2*DATA_BITS-1:2*2*DATA_BITS];
  end

  // ==========================================================================
  // Operand register, loaded in even periods
  // ==========================================================================

  logic [5*2*DATA_BITS-1:0] even_taps;
  logic [2*DATA_BITS-1:0]   odd_tap;
  logic [2*DATA_BITS-1:0]   tap2, tap4, tap5, tap6, tap8, tap10;

  assign even_taps = even_history[branch];
  assign odd_tap   = oldest_odd[branch];

  tree_tap_mask u_mask (
    .age   (age),
    .x2    (even_taps[31:0]),
    .x4    (even_taps[63:32]),
    .x5    (odd_tap),
    .x6    (even_taps[95:64]),
    .x8    (even_taps[127:96]),
    .x10   (even_taps[159:128]),
    .tap2  (tap2),
    .tap4  (tap4),
    .tap5  (tap5),
    .tap6  (tap6),
    .tap8  (tap8),
    .tap10 (tap10)
  );

  logic                   operand_enable;
  logic                   operand_clk;
  logic [2*DATA_BITS-1:0] x0, x2, x4, x5, x6, x8, x10;
  logic                   operand_valid;
  logic                   operand_odd;
  logic [STAGE-2:0]       operand_branch;
  logic [1:0]             operand_quadrant;

  assign operand_enable = in_valid && !odd;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x0               <= in_data;
    x2               <= tap2;
    x4               <= tap4;
    x5               <= tap5;
    x6               <= tap6;
    x8               <= tap8;
    x10              <= tap10;
    operand_quadrant <= quadrant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
    operand_odd    <= odd;
    operand_branch <= branch;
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
    .in_valid    (operand_valid),
    .in_odd      (operand_odd),
    .in_branch   (operand_branch),
    .in_quadrant (operand_quadrant),
    .x0          (x0),
    .x2          (x2),
    .x4          (x4),
    .x5          (x5),
    .x6          (x6),
    .x8          (x8),
    .x10         (x10),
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
