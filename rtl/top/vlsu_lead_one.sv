// Leading-one detector

module vlsu_lead_one #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE = 1 << LEVELS;

  logic [SIZE-1:0] padded;

  // Bit 0 has the highest priority
  assign padded = SIZE'(bits);

  // Join pairs of nodes, level by level, into one flag and position
  genvar level;
  genvar node;
  generate
    for (level = 0; level <= LEVELS; level++) begin : g_level
      localparam int NODES = SIZE >> level;

      logic [NODES-1:0] any;

      if (level == 0) begin : g_leaf
        assign any = padded;
      end else begin : g_join
        logic [NODES-1:0][level-1:0] position;

        for (node = 0; node < NODES; node++) begin : g_node
          logic low_any;
          logic high_any;

          assign low_any = g_level[level-1].any[2*node];
          assign high_any = g_level[level-1].any[2*node+1];
          assign any[node] = low_any | high_any;

          if (level == 1) begin : g_first
            assign position[node] = ~low_any;
          end else begin : g_next
            assign position[node] = low_any ? {1'b0, g_level[level-1].g_join.position[2*node]}
                                            : {1'b1, g_level[level-1].g_join.position[2*node+1]};
          end
        end
      end
    end
  endgenerate

  assign found = g_level[LEVELS].any[0];
  assign index = g_level[LEVELS].g_join.position[0];

endmodule
