// Load buffer

module vlsu_lane_load_buffer (
  input  logic        clk,

  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_data;
  logic             read_bank_held;

  // Let the write win its bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write_valid & (write_bank == 1'(b));
    assign bank_read[b] = read_valid & (read_bank == 1'(b)) & ~bank_write[b];
    assign bank_address[b] = bank_write[b] ? write_address : read_address;
  end

  vlsu_ram_256x64 u_bank0 (
    .clk     (clk),
    .enable  (bank_write[0] | bank_read[0]),
    .write   (bank_write[0]),
    .address (bank_address[0]),
    .wdata   (write_data),
    .rdata   (bank_data[0])
  );

  vlsu_ram_256x64 u_bank1 (
    .clk     (clk),
    .enable  (bank_write[1] | bank_read[1]),
    .write   (bank_write[1]),
    .address (bank_address[1]),
    .wdata   (write_data),
    .rdata   (bank_data[1])
  );

  // Return the data of the bank read
  always_ff @(posedge clk) begin
    read_bank_held <= read_bank;
  end

  assign read_data = bank_data[read_bank_held];

endmodule
