// ============================================================================
// tree_stage_first.sv
// Stage 1, quarter-rate shift without decimation
// ============================================================================

module tree_stage_first
  import nzega_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   restart,
  input  logic                   slot,
  input  logic [2*DATA_BITS-1:0] sample,

  output logic [0:0]             lookup_bin,
  output logic                   out_valid,
  output logic [2*LINK_BITS-1:0] out_link,
  output logic                   data_valid,
  output logic [2*DATA_BITS-1:0] data
);

  typedef logic signed [SUM_BITS-1:0] sum_t;

  // ==========================================================================
  // History of ten past samples
  // ==========================================================================

  logic                   history_clk;
  logic [2*DATA_BITS-1:0] history [10];
  logic [9:0]             history_valid;
  logic [9:0]             tap_valid;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= sample;
    for (int age = 1; age < 10; age++) begin
      history[age] <= history[age-1];
    end
  end

  // Samples before the start of a sequence read as zero
  assign tap_valid = restart ? '0 : history_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (slot) begin
      history_valid <= {tap_valid[8:0], 1'b1};
    end
  end

  logic [2*DATA_BITS-1:0] x2, x4, x5, x6, x8, x10;

  assign x2  = tap_valid[1] ? history[1] : '0;
  assign x4  = tap_valid[3] ? history[3] : '0;
  assign x5  = tap_valid[4] ? history[4] : '0;
  assign x6  = tap_valid[5] ? history[5] : '0;
  assign x8  = tap_valid[7] ? history[7] : '0;
  assign x10 = tap_valid[9] ? history[9] : '0;

  // ==========================================================================
  // Shared sum P, per component
  // ==========================================================================

  sum_t sum_i;
  sum_t sum_q;
  sum_t outer_i, middle_i, inner_i;
  sum_t outer_q, middle_q, inner_q;

  assign outer_i  = sum_t'($signed(sample[31:16])) - sum_t'($signed(x10[31:16]));
  assign middle_i = sum_t'($signed(x2[31:16]))     - sum_t'($signed(x8[31:16]));
  assign inner_i  = sum_t'($signed(x4[31:16]))     - sum_t'($signed(x6[31:16]));
  assign outer_q  = sum_t'($signed(sample[15:0]))  - sum_t'($signed(x10[15:0]));
  assign middle_q = sum_t'($signed(x2[15:0]))      - sum_t'($signed(x8[15:0]));
  assign inner_q  = sum_t'($signed(x4[15:0]))      - sum_t'($signed(x6[15:0]));

  assign sum_i = (outer_i <<< 4) + (outer_i <<< 1)
               + (middle_i <<< 6) + (middle_i <<< 3) + middle_i
               + (inner_i <<< 8) + (inner_i <<< 6) - (inner_i <<< 3) - inner_i;
  assign sum_q = (outer_q <<< 4) + (outer_q <<< 1)
               + (middle_q <<< 6) + (middle_q <<< 3) + middle_q
               + (inner_q <<< 8) + (inner_q <<< 6) - (inner_q <<< 3) - inner_q;

  // Sample index modulo 4
  logic [1:0] index_count;
  logic [1:0] index;

  assign index = restart ? 2'd0 : index_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_count <= '0;
    end else if (slot) begin
      index_count <= index + 1'b1;
    end
  end

  // Sum register, loaded in every slot
  sum_t                 shared_i;
  sum_t                 shared_q;
  logic [DATA_BITS-1:0] centre_i;
  logic [DATA_BITS-1:0] centre_q;
  logic [1:0]           quadrant;
  logic                 upper_phase;
  logic                 lower_phase;

  always_ff @(posedge history_clk) begin
    shared_i <= sum_i;
    shared_q <= sum_q;
    centre_i <= x5[31:16];
    centre_q <= x5[15:0];
    quadrant <= index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      upper_phase <= slot;
      lower_phase <= 1'b0;
    end else begin
      upper_phase <= slot;
      lower_phase <= upper_phase;
    end
  end

  // ==========================================================================
  // Upper then lower bin, rotated and rounded
  // ==========================================================================

  // U = P - 512 Q5 + j(P + 512 I5) and L = P + 512 Q5 + j(P - 512 I5).
  sum_t centre_term_i;
  sum_t centre_term_q;
  sum_t real_first;
  sum_t real_second;
  sum_t imag_first;
  sum_t imag_second;
  logic swap;
  logic turn;
  logic negate_real_first;
  logic negate_real_second;
  logic negate_imag_first;
  logic negate_imag_second;
  logic [LINK_BITS-1:0] link_i;
  logic [LINK_BITS-1:0] link_q;

  assign centre_term_i = sum_t'($signed(centre_i)) <<< 9;
  assign centre_term_q = sum_t'($signed(centre_q)) <<< 9;
  assign swap          = quadrant[0];
  assign turn          = quadrant[1] ^ quadrant[0];
  assign real_first    = swap ? shared_q : shared_i;
  assign real_second   = swap ? centre_term_i : centre_term_q;
  assign imag_first    = swap ? shared_i : shared_q;
  assign imag_second   = swap ? centre_term_q : centre_term_i;

  always_comb begin
    if (lower_phase) begin
      negate_real_first  = turn;
      negate_real_second = quadrant[1];
      negate_imag_first  = quadrant[1];
      negate_imag_second = !turn;
    end else begin
      negate_real_first  = quadrant[1];
      negate_real_second = !turn;
      negate_imag_first  = turn;
      negate_imag_second = quadrant[1];
    end
  end

  tree_rotate_round u_round_i (
    .first         (real_first),
    .second        (real_second),
    .negate_first  (negate_real_first),
    .negate_second (negate_real_second),
    .link          (link_i)
  );

  tree_rotate_round u_round_q (
    .first         (imag_first),
    .second        (imag_second),
    .negate_first  (negate_imag_first),
    .negate_second (negate_imag_second),
    .link          (link_q)
  );

  assign lookup_bin = lower_phase;

  tree_emit u_emit (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .emit_valid (upper_phase || lower_phase),
    .emit_link  ({link_i, link_q}),
    .out_valid  (out_valid),
    .out_link   (out_link),
    .data_valid (data_valid),
    .data       (data)
  );

endmodule
