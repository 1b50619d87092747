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
  logic       last_up;
  logic       last_down;
  logic       last_long;
  logic [5:0] negated;
  logic [5:0] magnitude;
  logic [5:0] limit;
  logic [8:0] multiple [1:7];
  logic [7:1] in_line;
  logic [6:0] room_short;
  logic       last_short;
  logic [6:0] count_up;
  logic [6:0] count_down;
  logic [6:0] count_long;
  logic [6:0] count_short;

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

  // Read the end of the group straight from the fit flags
  // The flags fall from element 1 upwards, because the multiples grow with k,
  // so the group ends in this line when the element before the last one fits.
  always_comb begin
    last_short = remaining <= 7'd1;
    for (int k = 1; k <= 7; k++) begin
      if (remaining == 7'(k + 1)) begin
        last_short = in_line[k];
      end
    end
  end

  // Cut each class at the end of the group
  assign last_up = room_up >= remaining;
  assign last_down = room_down >= remaining;
  assign last_long = remaining <= 7'd1;
  assign count_up = last_up ? remaining : room_up;
  assign count_down = last_down ? remaining : room_down;
  assign count_long = last_long ? remaining : 7'd1;
  assign count_short = last_short ? remaining : room_short;

  // Choose by stride class last
  always_comb begin
    if (unit_up) begin
      count = count_up;
      last = last_up;
    end else if (unit_down) begin
      count = count_down;
      last = last_down;
    end else if (long_stride) begin
      count = count_long;
      last = last_long;
    end else begin
      count = count_short;
      last = last_short;
    end
  end

endmodule
