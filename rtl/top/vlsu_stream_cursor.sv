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
  logic [47:0] delta;
  logic [47:0] next_address;
  logic [6:0]  group_size;
  logic [6:0]  next_group_size;
  logic [6:0]  left_in_group;
  logic [5:0]  run_offset;
  logic [6:0]  run_remaining;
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

  always_comb begin
    stride_step = short_step[1];
    for (int k = 1; k <= 8; k++) begin
      if (count[3:0] == 4'(k)) begin
        stride_step = short_step[k];
      end
    end
  end

  // Step to the first element of the next request
  assign unit_step = {3'd0, count} << width;

  always_comb begin
    if (unit_up) begin
      delta = {38'd0, unit_step};
    end else if (unit_down) begin
      delta = 48'd0 - {38'd0, unit_step};
    end else if (long_stride) begin
      delta = {{16{stride[31]}}, stride};
    end else begin
      delta = {{37{stride_step[10]}}, stride_step};
    end
  end

  assign next_address = address + delta;

  // Elements left in the group after this request
  assign group_size = (groups_left == 14'd0) ? last_count : 7'd64;
  assign next_group_size = (groups_left == 14'd1) ? last_count : 7'd64;
  assign left_in_group = group_size - {1'b0, element} - count;

  always_comb begin
    if (!primed) begin
      run_offset = address[5:0];
      run_remaining = (last_group == 14'd0) ? last_count : 7'd64;
    end else if (group_last) begin
      run_offset = next_address[5:0];
      run_remaining = next_group_size;
    end else begin
      run_offset = next_address[5:0];
      run_remaining = left_in_group;
    end
  end

  vlsu_run_length u_run_length (
    .offset       (run_offset),
    .stride_short (stride[6:0]),
    .unit_up      (unit_up),
    .unit_down    (unit_down),
    .long_stride  (long_stride),
    .width        (width),
    .remaining    (run_remaining),
    .count        (run_count),
    .last         (run_last)
  );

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
