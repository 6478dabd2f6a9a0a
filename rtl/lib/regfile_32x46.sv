// ============================================================================
// regfile_32x46.sv
// Two-port 32x46 register file wrapper
// ============================================================================

module regfile_32x46 (
  input  logic           clk,
  input  logic           read_enable,
  input  logic [4:0]     read_addr,
  output logic [45:0]    read_data,
  input  logic           write_enable,
  input  logic [4:0]     write_addr,
  input  logic [45:0]    write_data
);

  fakeregfile_32x46 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
