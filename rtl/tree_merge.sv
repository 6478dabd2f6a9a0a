// ============================================================================
// tree_merge.sv
// Merge FIFO of tagged samples and link register
// ============================================================================

module tree_merge
  import nzega_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Tagged samples, one per stage
  input  logic [STAGES-1:0]                tag_valid,
  input  logic [STAGES-1:0][WORD_BITS-1:0] tag_word,

  output logic                             link_valid,
  output logic [WORD_BITS-1:0]             link_data,
  input  logic                             link_ready,
  output logic [2:0]                       stat_drop
);

  localparam int POINTER_BITS = STAGES - 1;
  localparam int BANKS        = 8;
  localparam int ROWS         = MERGE_DEPTH / BANKS;
  localparam int ROW_BITS     = POINTER_BITS - 3;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   free;

  assign free = (POINTER_BITS + 1)'(MERGE_DEPTH) - count;

  // ==========================================================================
  // Places of the tagged samples
  // ==========================================================================

  // Samples of one cycle take consecutive places in stage order. Space is
  // judged before this cycle's read, and a sample that finds none is dropped
  // with those of later stages.
  logic [STAGES-1:0]                   accept;
  logic [STAGES-1:0][POINTER_BITS-1:0] place;
  logic [2:0]                          tagged_count;
  logic [2:0]                          accepted_count;

  always_comb begin
    tagged_count   = '0;
    accepted_count = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      accept[stage]  = tag_valid[stage] && ((POINTER_BITS + 1)'(tagged_count) < free);
      place[stage]   = write_pointer + POINTER_BITS'(tagged_count);
      tagged_count   = tagged_count + 3'(tag_valid[stage]);
      accepted_count = accepted_count + 3'(accept[stage]);
    end
  end

  // ==========================================================================
  // Storage in eight banks by place modulo 8
  // ==========================================================================

  // Up to seven consecutive places always fall into different banks, so each
  // bank takes at most one sample per cycle.
  logic [WORD_BITS-1:0] storage [MERGE_DEPTH];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 bank_write;
    logic [WORD_BITS-1:0] bank_word;
    logic [ROW_BITS-1:0]  bank_row;

    always_comb begin
      bank_write = 1'b0;
      bank_word  = '0;
      bank_row   = '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        if (accept[stage] && (place[stage][2:0] == bank)) begin
          bank_write = 1'b1;
          bank_word  = bank_word | tag_word[stage];
          bank_row   = bank_row | place[stage][POINTER_BITS-1:3];
        end
      end
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic entry_enable;
      logic entry_clk;

      assign entry_enable = bank_write && (bank_row == row);

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [WORD_BITS-1:0] value;

      always_ff @(posedge entry_clk) begin
        value <= bank_word;
      end

      assign storage[row*BANKS+bank] = value;
    end
  end

  // ==========================================================================
  // Pointers and link register
  // ==========================================================================

  logic load;
  logic pop;

  assign load = !link_valid || link_ready;
  assign pop  = load && (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      link_valid    <= 1'b0;
      stat_drop     <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(accepted_count);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      count         <= count + (POINTER_BITS + 1)'(accepted_count) - (POINTER_BITS + 1)'(pop);
      stat_drop     <= tagged_count - accepted_count;
      if (load) begin
        link_valid <= (count != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      link_data <= storage[read_pointer];
    end
  end

endmodule
