// Two-port register file, 128 words of 64 bits

module vlsu_regfile_128x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Clock both ports from the core clock
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
