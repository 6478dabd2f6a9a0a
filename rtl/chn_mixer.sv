// ============================================================================
// chn_mixer.sv
// Quadrant fold, complex multiply, gain and rounding
// ============================================================================

module chn_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Phase step
  input  logic        step_valid,
  input  logic [5:0]  step_channel,
  input  logic [19:0] step_i,
  input  logic [19:0] step_q,
  input  logic [1:0]  step_quadrant,
  input  logic [2:0]  step_gain,
  input  logic        step_enable,
  input  logic [31:0] table_read_data,

  // Output buffer
  output logic        out_valid,
  output logic        out_discard,
  output logic [41:0] out_data
);

  // ==========================================================================
  // Fold: quarter-wave entry to phasor, as radix-4 digits
  // ==========================================================================

  // The phasor is kept as the table word X and a sign, and X is recoded into
  // eight Booth digits here, so that the multiplier stage starts at its rows.
  // Negating every digit negates the product, which also covers -(-32768).
  logic               rotate_valid;
  logic [5:0]         rotate_channel;
  logic [2:0]         rotate_gain;
  logic signed [19:0] rotate_i;
  logic signed [19:0] rotate_q;
  logic [7:0]         c_one;
  logic [7:0]         c_two;
  logic [7:0]         c_negative;
  logic [7:0]         s_one;
  logic [7:0]         s_two;
  logic [7:0]         s_negative;
  logic [15:0]        table_sine;
  logic [15:0]        table_cosine;
  logic [15:0]        word_c;
  logic [15:0]        word_s;
  logic               sign_c;
  logic               sign_s;
  logic [16:0]        bits_c;
  logic [16:0]        bits_s;
  logic               rotate_clk;
  logic               step_pass;

  // A disabled channel leaves here, after its phase has been stepped
  assign step_pass   = step_valid & step_enable;
  assign out_discard = step_valid & ~step_enable;

  assign table_sine   = table_read_data[15:0];
  assign table_cosine = table_read_data[31:16];

  // Quadrants 0 to 3 give c = C, -S, -C, S and s = S, C, -S, -C
  assign word_c = step_quadrant[0] ? table_sine : table_cosine;
  assign word_s = step_quadrant[0] ? table_cosine : table_sine;
  assign sign_c = step_quadrant[0] ^ step_quadrant[1];
  assign sign_s = step_quadrant[1];
  assign bits_c = {word_c, 1'b0};
  assign bits_s = {word_s, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= step_pass;
    end
  end

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (step_pass),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_channel <= step_channel;
    rotate_gain    <= step_gain;
    rotate_i       <= step_i;
    rotate_q       <= step_q;
    for (int k = 0; k < 8; k++) begin
      c_one[k]      <= bits_c[2*k+1] ^ bits_c[2*k];
      c_two[k]      <= (bits_c[2*k+2] & ~bits_c[2*k+1] & ~bits_c[2*k]) | (~bits_c[2*k+2] & bits_c[2*k+1] & bits_c[2*k]);
      c_negative[k] <= bits_c[2*k+2] ^ sign_c;
      s_one[k]      <= bits_s[2*k+1] ^ bits_s[2*k];
      s_two[k]      <= (bits_s[2*k+2] & ~bits_s[2*k+1] & ~bits_s[2*k]) | (~bits_s[2*k+2] & bits_s[2*k+1] & bits_s[2*k]);
      s_negative[k] <= bits_s[2*k+2] ^ sign_s;
    end
  end

  // ==========================================================================
  // Products: four Booth rows each, low and high digit halves
  // ==========================================================================

  // A row d*a is 21 bits signed. Its sign bit is inverted and 2^20 is taken
  // off once for all four rows, so no row needs sign extension.
  localparam logic [27:0] ROW_OFFSET = 28'hAB00000;

  function automatic logic signed [27:0] booth_half(
    input logic signed [19:0] a,
    input logic [3:0]         one,
    input logic [3:0]         two,
    input logic [3:0]         negative
  );
    logic [20:0] multiple;
    logic [20:0] row;
    logic [27:0] total;
    total = ROW_OFFSET;
    for (int k = 0; k < 4; k++) begin
      multiple = ({21{one[k]}} & {a[19], a}) | ({21{two[k]}} & {a, 1'b0});
      row      = multiple ^ {21{negative[k]}};
      total    = total + (28'({~row[20], row[19:0]}) << (2 * k)) + (28'(negative[k]) << (2 * k));
    end
    return total;
  endfunction

  logic               product_valid;
  logic [5:0]         product_channel;
  logic [2:0]         product_gain;
  logic signed [27:0] product_ic_high;
  logic signed [27:0] product_ic_low;
  logic signed [27:0] product_qs_high;
  logic signed [27:0] product_qs_low;
  logic signed [27:0] product_is_high;
  logic signed [27:0] product_is_low;
  logic signed [27:0] product_qc_high;
  logic signed [27:0] product_qc_low;
  logic               product_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= rotate_valid;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rotate_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // The Q*s rows of pi take the opposite sign, for pi = I*c + Q*(-s)
  always_ff @(posedge product_clk) begin
    product_channel <= rotate_channel;
    product_gain    <= rotate_gain;
    product_ic_low  <= booth_half(rotate_i, c_one[3:0], c_two[3:0], c_negative[3:0]);
    product_ic_high <= booth_half(rotate_i, c_one[7:4], c_two[7:4], c_negative[7:4]);
    product_qs_low  <= booth_half(rotate_q, s_one[3:0], s_two[3:0], ~s_negative[3:0]);
    product_qs_high <= booth_half(rotate_q, s_one[7:4], s_two[7:4], ~s_negative[7:4]);
    product_is_low  <= booth_half(rotate_i, s_one[3:0], s_two[3:0], s_negative[3:0]);
    product_is_high <= booth_half(rotate_i, s_one[7:4], s_two[7:4], s_negative[7:4]);
    product_qc_low  <= booth_half(rotate_q, c_one[3:0], c_two[3:0], c_negative[3:0]);
    product_qc_high <= booth_half(rotate_q, c_one[7:4], c_two[7:4], c_negative[7:4]);
  end

  // ==========================================================================
  // Sum: pi and pq with the rounding constant
  // ==========================================================================

  logic               sum_valid;
  logic [5:0]         sum_channel;
  logic [2:0]         sum_gain;
  logic signed [36:0] rounding;
  logic signed [36:0] full_i;
  logic signed [36:0] full_q;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic               sum_clk;

  // Rounding after the gain shift is 2^16, so before it is 2^(16 - g)
  assign rounding = 37'sd1 <<< (5'd16 - {2'd0, product_gain});

  assign full_i = ((37'(product_ic_high) + 37'(product_qs_high)) <<< 8)
                + 37'(product_ic_low) + 37'(product_qs_low) + rounding;
  assign full_q = ((37'(product_is_high) + 37'(product_qc_high)) <<< 8)
                + 37'(product_is_low) + 37'(product_qc_low) + rounding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Bits below 9 cannot reach the result, whose shift is 17 - g with g at most 7
  always_ff @(posedge sum_clk) begin
    sum_channel <= product_channel;
    sum_gain    <= product_gain;
    sum_i       <= 28'(full_i >>> 9);
    sum_q       <= 28'(full_q >>> 9);
  end

  // ==========================================================================
  // Gain shift and symmetric saturation
  // ==========================================================================

  logic [3:0]         shift;
  logic signed [26:0] value_i;
  logic signed [26:0] value_q;
  logic [17:0]        result_i;
  logic [17:0]        result_q;

  assign shift   = 4'd8 - {1'b0, sum_gain};
  assign value_i = 27'(sum_i >>> shift);
  assign value_q = 27'(sum_q >>> shift);

  always_comb begin
    if (value_i > 27'sd131071) begin
      result_i = 18'h1FFFF;
    end else if (value_i < -27'sd131071) begin
      result_i = 18'h20001;
    end else begin
      result_i = value_i[17:0];
    end
    if (value_q > 27'sd131071) begin
      result_q = 18'h1FFFF;
    end else if (value_q < -27'sd131071) begin
      result_q = 18'h20001;
    end else begin
      result_q = value_q[17:0];
    end
  end

  assign out_valid = sum_valid;
  assign out_data  = {sum_channel, result_i, result_q};

endmodule
