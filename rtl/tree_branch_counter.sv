// ============================================================================
// tree_branch_counter.sv
// Input slot, period and sample count of a stage
// ============================================================================

module tree_branch_counter #(
  parameter int STAGE = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             in_valid,
  output logic [STAGE-2:0] branch,
  output logic             odd,
  output logic [1:0]       quadrant,
  output logic [2:0]       age
);

  logic [STAGE+1:0] count;

  assign branch   = count[STAGE-2:0];
  assign odd      = count[STAGE-1];
  assign quadrant = count[STAGE+1:STAGE];

  // Completed sample pairs since the start, held at 5 where every tap is set
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      count <= '0;
      age   <= '0;
    end else if (in_valid) begin
      count <= count + 1'b1;
      if (odd && (&branch) && (age != 3'd5)) begin
        age <= age + 1'b1;
      end
    end
  end

endmodule
