// ============================================================================
// chn_counters.sv
// Drop, slip and stall counters per partition
// ============================================================================

module chn_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Events
  input  logic [3:0][2:0]  stat_drop,
  input  logic [3:0]       stat_slip,
  input  logic [3:0]       link_stall,

  // Software access, index {kind, partition} with kind 1 drop, 2 slip, 3 stall
  input  logic             clear,
  input  logic [3:0]       index,
  output logic [31:0]      value
);

  logic [11:0][31:0] count;
  logic [11:0][2:0]  amount;
  logic [11:0]       count_clk;

  // The events come straight from partition pins, so they are registered
  // before the adders, and the clear with its index beside them. Every count
  // then moves one cycle later, and a clear still wins over the events of
  // its own cycle.
  logic [3:0][2:0] drop_events;
  logic [3:0]      slip_events;
  logic [3:0]      stall_events;
  logic            clear_held;
  logic [3:0]      clear_index;

  // The partitions enter reset a cycle after the top, so their last events
  // arrive while the reset is low. They are cleared here, not counted after
  // the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_events  <= '0;
      slip_events  <= '0;
      stall_events <= '0;
      clear_held   <= 1'b0;
    end else begin
      drop_events  <= stat_drop;
      slip_events  <= stat_slip;
      stall_events <= link_stall;
      clear_held   <= clear;
    end
  end

  always_ff @(posedge clk) begin
    clear_index <= index;
  end

  // Counter k serves kind k div 4 + 1 and partition k mod 4
  for (genvar p = 0; p < 4; p++) begin : gen_amount
    assign amount[p]     = drop_events[p];
    assign amount[4 + p] = {2'd0, slip_events[p]};
    assign amount[8 + p] = {2'd0, stall_events[p]};
  end

  for (genvar k = 0; k < 12; k++) begin : gen_count
    logic        cleared;
    logic [32:0] total;
    logic [31:0] counter;

    assign cleared = clear_held && clear_index == 4'(k + 4);
    assign total   = {1'b0, counter} + {30'd0, amount[k]};

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | cleared | (amount[k] != '0)),
      .test_enable (scan_en),
      .gated_clk   (count_clk[k])
    );

    // Saturates at all ones, and a clear wins over the events of its cycle
    always_ff @(posedge count_clk[k]) begin
      if (!rst_n || cleared) begin
        counter <= '0;
      end else if (total[32]) begin
        counter <= '1;
      end else begin
        counter <= total[31:0];
      end
    end

    assign count[k] = counter;
  end

  // Read
  always_comb begin
    value = '0;
    for (int k = 0; k < 12; k++) begin
      if (index == 4'(k + 4)) begin
        value = count[k];
      end
    end
  end

endmodule
