// ============================================================================
// tree_halfband.sv
// Split filter, rotation and lower-result delay of a stage
// ============================================================================

module tree_halfband
  import nzega_pkg::*;
#(
  parameter int STAGE = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        restart,

  // Operands of one branch
  input  logic                        in_valid,
  input  logic                        in_odd,
  input  logic [STAGE-2:0]            in_branch,
  input  logic [1:0]                  in_quadrant,
  input  logic [2*DATA_BITS-1:0]      x0,
  input  logic [2*DATA_BITS-1:0]      x2,
  input  logic [2*DATA_BITS-1:0]      x4,
  input  logic [2*DATA_BITS-1:0]      x5,
  input  logic [2*DATA_BITS-1:0]      x6,
  input  logic [2*DATA_BITS-1:0]      x8,
  input  logic [2*DATA_BITS-1:0]      x10,

  // Bin offered to the output register
  output logic                        emit_valid,
  output logic [STAGE-1:0]            emit_bin,
  output logic [2*LINK_BITS-1:0]      emit_link
);

  localparam int BRANCHES = 1 << (STAGE - 1);

  typedef logic signed [SUM_BITS-1:0] sum_t;

  // Sample components
  sum_t i0, i2, i4, i5, i6, i8, i10;
  sum_t q0, q2, q4, q5, q6, q8, q10;

  assign i0  = sum_t'($signed(x0[31:16]));
  assign q0  = sum_t'($signed(x0[15:0]));
  assign i2  = sum_t'($signed(x2[31:16]));
  assign q2  = sum_t'($signed(x2[15:0]));
  assign i4  = sum_t'($signed(x4[31:16]));
  assign q4  = sum_t'($signed(x4[15:0]));
  assign i5  = sum_t'($signed(x5[31:16]));
  assign q5  = sum_t'($signed(x5[15:0]));
  assign i6  = sum_t'($signed(x6[31:16]));
  assign q6  = sum_t'($signed(x6[15:0]));
  assign i8  = sum_t'($signed(x8[31:16]));
  assign q8  = sum_t'($signed(x8[15:0]));
  assign i10 = sum_t'($signed(x10[31:16]));
  assign q10 = sum_t'($signed(x10[15:0]));

  // ==========================================================================
  // Partial sums
  // ==========================================================================

  // H(v) = 18 v0 - 311 v4 - 73 v8 - 362 v5 and G(v) = 73 v2 + 311 v6 - 18 v10
  // + 362 v5 give U = H(I) + G(Q) + j(H(Q) - G(I)), L = H(I) - G(Q) + j(H(Q) + G(I)).
  // The 362 v5 terms are repeated in each sum rather than shared, so that every
  // sum is one adder tree with a single carry network.
  sum_t h_i;
  sum_t h_q;
  sum_t g_i;
  sum_t g_q;

  assign h_i = (i0 <<< 4) + (i0 <<< 1)
             - (i4 <<< 8) - (i4 <<< 6) + (i4 <<< 3) + i4
             - (i8 <<< 6) - (i8 <<< 3) - i8
             - (i5 <<< 8) - (i5 <<< 7) + (i5 <<< 4) + (i5 <<< 2) + (i5 <<< 1);
  assign h_q = (q0 <<< 4) + (q0 <<< 1)
             - (q4 <<< 8) - (q4 <<< 6) + (q4 <<< 3) + q4
             - (q8 <<< 6) - (q8 <<< 3) - q8
             - (q5 <<< 8) - (q5 <<< 7) + (q5 <<< 4) + (q5 <<< 2) + (q5 <<< 1);
  assign g_i = (i2 <<< 6) + (i2 <<< 3) + i2
             + (i6 <<< 8) + (i6 <<< 6) - (i6 <<< 3) - i6
             - (i10 <<< 4) - (i10 <<< 1)
             + (i5 <<< 8) + (i5 <<< 7) - (i5 <<< 4) - (i5 <<< 2) - (i5 <<< 1);
  assign g_q = (q2 <<< 6) + (q2 <<< 3) + q2
             + (q6 <<< 8) + (q6 <<< 6) - (q6 <<< 3) - q6
             - (q10 <<< 4) - (q10 <<< 1)
             + (q5 <<< 8) + (q5 <<< 7) - (q5 <<< 4) - (q5 <<< 2) - (q5 <<< 1);

  // Partial sum register, loaded in even periods
  logic       partial_enable;
  logic       partial_clk;
  sum_t       partial_h_i;
  sum_t       partial_h_q;
  sum_t       partial_g_i;
  sum_t       partial_g_q;
  logic       partial_valid;
  logic       partial_odd;
  logic [STAGE-2:0] partial_branch;
  logic [1:0] partial_quadrant;

  assign partial_enable = in_valid && !in_odd;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_h_i      <= h_i;
    partial_h_q      <= h_q;
    partial_g_i      <= g_i;
    partial_g_q      <= g_q;
    partial_quadrant <= in_quadrant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
    end
    partial_odd    <= in_odd;
    partial_branch <= in_branch;
  end

  // ==========================================================================
  // Rotation by powers of j and rounding
  // ==========================================================================

  logic swap;
  logic negate_a;
  logic negate_b;
  logic negate_c;
  sum_t real_h;
  sum_t real_g;
  sum_t imag_h;
  sum_t imag_g;
  logic [LINK_BITS-1:0] upper_i;
  logic [LINK_BITS-1:0] upper_q;
  logic [LINK_BITS-1:0] lower_i;
  logic [LINK_BITS-1:0] lower_q;

  assign swap     = partial_quadrant[0];
  assign negate_a = partial_quadrant[1];
  assign negate_b = partial_quadrant[1] ^ partial_quadrant[0];
  assign negate_c = !partial_quadrant[1];
  assign real_h   = swap ? partial_h_q : partial_h_i;
  assign real_g   = swap ? partial_g_i : partial_g_q;
  assign imag_h   = swap ? partial_h_i : partial_h_q;
  assign imag_g   = swap ? partial_g_q : partial_g_i;

  tree_rotate_round u_upper_i (
    .first         (real_h),
    .second        (real_g),
    .negate_first  (negate_a),
    .negate_second (negate_b),
    .link          (upper_i)
  );

  tree_rotate_round u_upper_q (
    .first         (imag_h),
    .second        (imag_g),
    .negate_first  (negate_b),
    .negate_second (negate_c),
    .link          (upper_q)
  );

  tree_rotate_round u_lower_i (
    .first         (real_h),
    .second        (real_g),
    .negate_first  (negate_b),
    .negate_second (negate_c),
    .link          (lower_i)
  );

  tree_rotate_round u_lower_q (
    .first         (imag_h),
    .second        (imag_g),
    .negate_first  (negate_a),
    .negate_second (negate_b),
    .link          (lower_q)
  );

  // Upper result register, loaded in even periods
  logic                   result_enable;
  logic                   result_clk;
  logic [2*LINK_BITS-1:0] result_upper;
  logic                   result_valid;
  logic                   result_odd;
  logic [STAGE-2:0]       result_branch;

  assign result_enable = partial_valid && !partial_odd;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_upper <= {upper_i, upper_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= partial_valid;
    end
    result_odd    <= partial_odd;
    result_branch <= partial_branch;
  end

  // ==========================================================================
  // Lower-result store
  // ==========================================================================

  // The lower result of even slot k is held in word k until odd slot k. Each
  // word is clocked only in the cycle that writes it, and the read select
  // rests at word 0 through even periods so that the read mux stays still.
  // The words are separate registers rather than an array, so that no tool
  // reads them as a memory.
  logic [BRANCHES*2*LINK_BITS-1:0] lower_words;
  logic [STAGE-2:0]                lower_select;

  for (genvar word = 0; word < BRANCHES; word++) begin : g_lower
    logic                   write_enable;
    logic                   write_clk;
    logic [2*LINK_BITS-1:0] value;

    assign write_enable = result_enable && (partial_branch == (STAGE-1)'(word));

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      value <= {lower_i, lower_q};
    end

    assign lower_words[word*2*LINK_BITS +: 2*LINK_BITS] = value;
  end

  assign lower_select = result_odd ? result_branch : '0;

  assign emit_valid = result_valid;
  assign emit_bin   = {result_odd, result_branch};
  assign emit_link  = result_odd ? lower_words[lower_select*2*LINK_BITS +: 2*LINK_BITS] : result_upper;

endmodule
