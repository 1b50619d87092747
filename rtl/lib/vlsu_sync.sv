// Two-flop synchronizer

module vlsu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // Take the foreign signal into the first stage alone, without a reset
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
  end

  // Clear the second stage with the domain's reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage2 <= '0;
    end else begin
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
