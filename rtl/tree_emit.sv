// ============================================================================
// tree_emit.sv
// Stage output register and rounding to stage data
// ============================================================================

module tree_emit
  import nzega_pkg::*;
#(
  parameter bit FEEDS_NEXT = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart,

  input  logic                   emit_valid,
  input  logic [2*LINK_BITS-1:0] emit_link,

  // Bin towards the merge FIFO
  output logic                   out_valid,
  output logic [2*LINK_BITS-1:0] out_link,

  // Stage data towards the next stage
  output logic                   data_valid,
  output logic [2*DATA_BITS-1:0] data
);

  localparam logic signed [DATA_BITS:0] DATA_MAX = (1 <<< (DATA_BITS - 1)) - 1;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit_valid;
    end
    out_link <= emit_link;
  end

  // Second rounding step, per component
  if (FEEDS_NEXT) begin : g_data
    logic [2*DATA_BITS-1:0] rounded;

    for (genvar part = 0; part < 2; part++) begin : g_round
      logic signed [LINK_BITS-1:0] component;
      logic signed [LINK_BITS:0]   sum;
      logic signed [DATA_BITS:0]   shifted;

      assign component = out_link[part*LINK_BITS +: LINK_BITS];
      assign sum       = (LINK_BITS + 1)'(component) + (LINK_BITS + 1)'(8);
      assign shifted   = (DATA_BITS + 1)'(sum >>> 4);

      always_comb begin
        if (shifted > DATA_MAX) begin
          rounded[part*DATA_BITS +: DATA_BITS] = DATA_MAX[DATA_BITS-1:0];
        end else if (shifted < -DATA_MAX) begin
          rounded[part*DATA_BITS +: DATA_BITS] = -DATA_MAX[DATA_BITS-1:0];
        end else begin
          rounded[part*DATA_BITS +: DATA_BITS] = shifted[DATA_BITS-1:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        data_valid <= 1'b0;
      end else begin
        data_valid <= out_valid;
      end
      data <= rounded;
    end
  end else begin : g_last
    // The deepest stage feeds only the merge FIFO
    assign data_valid = 1'b0;
    assign data       = '0;
  end

endmodule
