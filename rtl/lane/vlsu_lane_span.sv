// Lane span of a line

module vlsu_lane_span (
  input  logic [2:0]      lane_id,
  input  logic [5:0]      first,
  input  logic [6:0]      count,
  input  logic [5:0]      offset,
  input  logic [5:0]      stride,
  input  logic [1:0]      width,
  output logic [3:0]      bytes,
  output logic [6:0]      start,
  output logic [7:0][5:0] source
);

  logic [2:0] skip;
  logic [3:0] elements_before;
  logic [6:0] remaining;
  logic [3:0] elements;
  logic [5:0] skip_bytes;
  logic [5:0] base;

  // Count the lane's elements before the line and in it
  assign skip = lane_id - first[2:0];
  assign elements_before = {1'b0, first[5:3]} + {3'b000, first[2:0] > lane_id};
  assign remaining = count - {4'b0000, skip};
  assign elements = (count > {4'b0000, skip}) ? 4'((remaining + 7'd7) >> 3) : 4'd0;

  // Scale by the element width
  assign bytes = elements << width;
  assign start = {3'b000, elements_before} << width;

  // Locate the lane's first element in the line
  assign skip_bytes = 6'(skip * stride);
  assign base = offset + skip_bytes;

  // Locate every byte of the run
  for (genvar d = 0; d < 8; d++) begin : g_source
    logic [2:0] element;
    logic [2:0] byte_index;
    logic [2:0] step;

    assign element = 3'(d) >> width;
    assign byte_index = 3'(d) & ~(3'b111 << width);
    assign step = 3'(element * stride[2:0]);
    assign source[d] = base + {step, byte_index};
  end

endmodule
