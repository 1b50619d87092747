// Elements of a group in one line request

module vlsu_run_length (
  input  logic [5:0] offset,
  input  logic [6:0] stride_short,
  input  logic       unit_up,
  input  logic       unit_down,
  input  logic       long_stride,
  input  logic [1:0] width,
  input  logic [6:0] remaining,
  output logic [6:0] count,
  output logic       last
);

  logic [6:0] room_up;
  logic [6:0] room_down;
  logic [5:0] negated;
  logic [5:0] magnitude;
  logic [5:0] limit;
  logic [8:0] multiple [1:7];
  logic [7:1] in_line;
  logic [6:0] room_short;
  logic [6:0] room;

  // Unit strides fill the line up or down from the first element
  assign room_up = (7'd64 - {1'b0, offset}) >> width;
  assign room_down = ({1'b0, offset} >> width) + 7'd1;

  // Other strides below 64 bytes carry up to eight elements
  assign negated = 6'd0 - stride_short[5:0];
  assign magnitude = stride_short[6] ? negated : stride_short[5:0];
  assign limit = stride_short[6] ? offset : 6'd63 - offset;

  assign multiple[1] = {3'd0, magnitude};
  assign multiple[2] = {2'd0, magnitude, 1'b0};
  assign multiple[3] = multiple[1] + multiple[2];
  assign multiple[4] = {1'd0, magnitude, 2'd0};
  assign multiple[5] = multiple[4] + multiple[1];
  assign multiple[6] = {multiple[3][7:0], 1'b0};
  assign multiple[7] = {magnitude, 3'd0} - multiple[1];

  // Element k stays in the line while k times the stride fits
  always_comb begin
    for (int k = 1; k <= 7; k++) begin
      in_line[k] = multiple[k] <= {3'd0, limit};
    end
  end

  always_comb begin
    room_short = 7'd8;
    for (int k = 7; k >= 1; k--) begin
      if (!in_line[k]) begin
        room_short = 7'(k);
      end
    end
  end

  // Choose by stride class, then cut at the end of the group
  always_comb begin
    if (unit_up) begin
      room = room_up;
    end else if (unit_down) begin
      room = room_down;
    end else if (long_stride) begin
      room = 7'd1;
    end else begin
      room = room_short;
    end
  end

  assign last = room >= remaining;
  assign count = last ? remaining : room;

endmodule
