// ============================================================================
// chn_link_fifo.sv
// Link FIFO of one partition
// ============================================================================

module chn_link_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // Partition link
  input  logic        link_valid,
  input  logic [45:0] link_data,
  output logic        link_ready,
  output logic        link_stall,

  // Arbiter side
  input  logic        pop,
  output logic        not_empty,
  output logic [45:0] read_data
);

  logic       push;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] write_next;
  logic [5:0] read_next;
  logic       full_next;

  // Pointers
  assign push       = link_valid & link_ready;
  assign link_stall = link_valid & ~link_ready;
  assign write_next = write_pointer + {5'd0, push};
  assign read_next  = read_pointer + {5'd0, pop};
  assign full_next  = (write_next[5] != read_next[5]) && (write_next[4:0] == read_next[4:0]);

  // Ready is judged on the next occupancy, so the word it admits always has an entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      link_ready    <= 1'b0;
      not_empty     <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= read_next;
      link_ready    <= ~full_next;
      not_empty     <= write_next != read_next;
    end
  end

  // Storage
  regfile_32x46 u_ram (
    .clk          (clk),
    .read_enable  (pop),
    .read_addr    (read_pointer[4:0]),
    .read_data    (read_data),
    .write_enable (push),
    .write_addr   (write_pointer[4:0]),
    .write_data   (link_data)
  );

endmodule
