// Address walk of one stream

module vlsu_stream_cursor (
  input  logic        clk,
  input  logic        rst_n,

  // Stream set-up
  input  logic        start,
  input  logic [47:0] start_base,
  input  logic [31:0] stride,
  input  logic [1:0]  width,
  input  logic        unit_up,
  input  logic        unit_down,
  input  logic        long_stride,
  input  logic [13:0] last_group,
  input  logic [6:0]  last_count,

  // Current request, taken by the read or drain side
  input  logic        advance,
  output logic        ready,
  output logic [47:0] address,
  output logic [5:0]  element,
  output logic [5:0]  line_index,
  output logic [6:0]  count,
  output logic        group_first,
  output logic        group_last,
  output logic        done
);

  logic        primed;
  logic [13:0] groups_left;

  logic [10:0] short_step [1:8];
  logic [10:0] stride_step;
  logic [9:0]  unit_step;
  logic [47:0] address_step;
  logic        step_down;
  logic [47:0] next_address;
  logic [6:0]  group_size;
  logic [6:0]  next_group_size;
  logic [6:0]  left_in_group;
  logic [5:0]  count_step;
  logic [5:0]  line_slot [0:3];
  logic [5:0]  up_slot [0:3];
  logic [5:0]  down_slot [0:3];
  logic [6:0]  slot_count;
  logic        partial_slot;
  logic [6:0]  room_up;
  logic [6:0]  room_down;
  logic [5:0]  short_offset_at [1:8];
  logic [8:1]  step_select;
  logic [8:1]  short_select;
  logic [5:0]  short_offset;
  logic [6:0]  run_remaining;
  logic [6:0]  up_count;
  logic [6:0]  down_count;
  logic [6:0]  other_count;
  logic        up_last;
  logic        down_last;
  logic        other_last;
  logic [6:0]  run_count;
  logic        run_last;

  // Multiples of a short stride, for up to eight elements
  assign short_step[1] = {{4{stride[6]}}, stride[6:0]};
  assign short_step[2] = {short_step[1][9:0], 1'b0};
  assign short_step[3] = short_step[1] + short_step[2];
  assign short_step[4] = {short_step[1][8:0], 2'd0};
  assign short_step[5] = short_step[4] + short_step[1];
  assign short_step[6] = {short_step[3][9:0], 1'b0};
  assign short_step[8] = {short_step[1][7:0], 3'd0};
  assign short_step[7] = short_step[8] - short_step[1];

  // Select with one flat level, since the count matches one value at most
  assign step_select[1] = count[3:0] == 4'd1 || count[3:0] == 4'd0 || count[3:0] > 4'd8;

  always_comb begin
    for (int k = 2; k <= 8; k++) begin
      step_select[k] = count[3:0] == 4'(k);
    end
  end

  always_comb begin
    stride_step = 11'd0;
    for (int k = 1; k <= 8; k++) begin
      stride_step = stride_step | ({11{step_select[k]}} & short_step[k]);
    end
  end

  // Step to the first element of the next request
  assign unit_step = {3'd0, count} << width;

  // Step down as the inverted unit step plus a carry in, so no negation
  // stands between count and the address add
  assign step_down = !unit_up && unit_down;

  always_comb begin
    if (unit_up) begin
      address_step = {38'd0, unit_step};
    end else if (unit_down) begin
      address_step = ~{38'd0, unit_step};
    end else if (long_stride) begin
      address_step = {{16{stride[31]}}, stride};
    end else begin
      address_step = {{37{stride_step[10]}}, stride_step};
    end
  end

  assign next_address = address + address_step + {47'd0, step_down};

  // Elements left in the group after this request
  assign group_size = (groups_left == 14'd0) ? last_count : 7'd64;
  assign next_group_size = (groups_left == 14'd1) ? last_count : 7'd64;
  assign left_in_group = group_size - {1'b0, element} - count;

  always_comb begin
    if (!primed) begin
      run_remaining = (last_group == 14'd0) ? last_count : 7'd64;
    end else if (group_last) begin
      run_remaining = next_group_size;
    end else begin
      run_remaining = left_in_group;
    end
  end

  // Room of a unit stride for each width
  // A unit step moves the element slot (offset >> width) by count, and the
  // bytes below the first element stay put. Working in slots for every width
  // at once keeps both shifts of the offset off the path from count.
  assign count_step = primed ? count[5:0] : 6'd0;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      line_slot[w] = address[5:0] >> w;
      up_slot[w] = (line_slot[w] + count_step) & (6'h3f >> w);
      down_slot[w] = (line_slot[w] - count_step) & (6'h3f >> w);
    end
  end

  assign slot_count = 7'd64 >> width;
  assign partial_slot = (address[5:0] & ~(6'h3f << width)) != 6'd0;
  assign room_up = slot_count - {1'b0, up_slot[width]} - {6'd0, partial_slot};
  assign room_down = {1'b0, down_slot[width]} + 7'd1;
  assign up_last = room_up >= run_remaining;
  assign down_last = room_down >= run_remaining;
  assign up_count = up_last ? run_remaining : room_up;
  assign down_count = down_last ? run_remaining : room_down;

  // Add every short step ahead and pick by count, as the stride step does
  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      short_offset_at[k] = address[5:0] + short_step[k][5:0];
    end
  end

  assign short_select = primed ? step_select : 8'd0;

  always_comb begin
    short_offset = primed ? 6'd0 : address[5:0];
    for (int k = 1; k <= 8; k++) begin
      short_offset = short_offset | ({6{short_select[k]}} & short_offset_at[k]);
    end
  end

  // Run length of the other strides
  vlsu_run_length u_run_other (
    .offset       (short_offset),
    .stride_short (stride[6:0]),
    .unit_up      (1'b0),
    .unit_down    (1'b0),
    .long_stride  (long_stride),
    .width        (width),
    .remaining    (run_remaining),
    .count        (other_count),
    .last         (other_last)
  );

  // Choose by stride class last
  always_comb begin
    if (unit_up) begin
      run_count = up_count;
      run_last = up_last;
    end else if (unit_down) begin
      run_count = down_count;
      run_last = down_last;
    end else begin
      run_count = other_count;
      run_last = other_last;
    end
  end

  // Walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
      done <= 1'b1;
      address <= 48'd0;
      element <= 6'd0;
      line_index <= 6'd0;
      groups_left <= 14'd0;
      count <= 7'd0;
      group_last <= 1'b0;
    end else if (start) begin
      primed <= 1'b0;
      done <= 1'b0;
      address <= start_base;
      element <= 6'd0;
      line_index <= 6'd0;
    end else if (!primed && !done) begin
      primed <= 1'b1;
      groups_left <= last_group;
      count <= run_count;
      group_last <= run_last;
    end else if (advance) begin
      address <= next_address;
      count <= run_count;
      group_last <= run_last;
      if (group_last) begin
        element <= 6'd0;
        line_index <= 6'd0;
        groups_left <= groups_left - 14'd1;
        done <= groups_left == 14'd0;
      end else begin
        element <= element + count[5:0];
        line_index <= line_index + 6'd1;
      end
    end
  end

  assign ready = primed & ~done;
  assign group_first = element == 6'd0;

endmodule
