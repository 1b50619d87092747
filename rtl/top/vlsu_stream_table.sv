// Stream table and command handling

module vlsu_stream_table
  import vlsu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Commands from the crossing
  input  logic                             cmd_valid,
  input  logic                             cmd_clear,
  input  logic [1:0]                       cmd_stream,
  input  logic [47:0]                      cmd_base,
  input  logic [31:0]                      cmd_stride,
  input  logic [19:0]                      cmd_count,
  input  logic [1:0]                       cmd_width,
  input  logic                             cmd_store,
  output logic                             cmd_resp_valid,
  output logic [2:0]                       cmd_resp_code,
  output logic                             stale_clear,

  // Stream parameters
  output logic [STREAMS-1:0]               busy,
  output logic [STREAMS-1:0]               last_error,
  output logic [STREAMS-1:0]               store,
  output logic [STREAMS-1:0]               negative,
  output logic [STREAMS-1:0]               unit_up,
  output logic [STREAMS-1:0]               unit_down,
  output logic [STREAMS-1:0]               long_stride,
  output logic [STREAMS-1:0][1:0]          width,
  output logic [STREAMS-1:0][31:0]         stride,
  output logic [STREAMS-1:0][13:0]         last_group,
  output logic [STREAMS-1:0][6:0]          last_count,
  output logic [STREAMS-1:0][3:0]          entry_groups,
  output logic [STREAMS-1:0][STREAMS-1:0]  older,

  // Start of a stream
  output logic                             start,
  output logic [1:0]                       start_stream,
  output logic                             start_negative,
  output logic [47:0]                      start_base,
  output logic [47:0]                      start_near,
  output logic [47:0]                      start_far,
  output logic [47:0]                      start_group_low,
  output logic [47:0]                      start_group_high,

  // Completion
  input  logic [STREAMS-1:0]               cursor_done,
  input  logic [STREAMS-1:0]               load_idle,
  input  logic [STREAMS-1:0]               store_idle,
  input  logic [LANES-1:0]                 st_last_err,
  input  logic [LANES-1:0][1:0]            st_last_err_stream,

  // Footprints, and groups read ahead of the lanes
  input  logic [STREAMS-1:0][47:0]         footprint_low,
  input  logic [STREAMS-1:0][47:0]         footprint_high,
  input  logic [STREAMS-1:0]               footprint_valid,
  input  logic [STREAMS-1:0][6:0]          read_ahead
);

  localparam logic [2:0] CODE_ACCEPTED = 3'd0;
  localparam logic [2:0] CODE_BUSY = 3'd5;
  localparam logic [2:0] CODE_OVERLAP = 3'd6;

  typedef enum logic [3:0] {
    IDLE,
    MULTIPLY,
    HIGH,
    CHECK_FIRST,
    CHECK_BACK,
    CHECK_LIMIT,
    CHECK_STRIDE,
    CHECK_RANGE,
    GROUP_SPAN,
    GROUP_FAR,
    GROUP_FAR_BYTE,
    ACCEPT
  } state_t;

  state_t      state;

  // Command being handled
  logic [1:0]  command_stream;
  logic        command_store;
  logic [1:0]  command_width;
  logic [31:0] command_stride;
  logic [47:0] base;
  logic [47:0] multiplicand;
  logic [19:0] count_left;
  logic [13:0] command_last_group;
  logic [6:0]  command_last_count;
  logic [47:0] total;
  logic [47:0] high;
  logic [47:0] point;
  logic [48:0] limit;
  logic [1:0]  check_stream;
  logic [6:0]  groups_back;
  logic        faster;
  logic        refuse;

  logic [STREAMS-1:0][STREAMS-1:0] started_before;

  logic [48:0] adder_a;
  logic [48:0] adder_b;
  logic        adder_carry;
  logic [48:0] sum;
  logic [47:0] command_step;
  logic [2:0]  element_last_byte;
  logic        command_negative;
  logic [47:0] low;
  logic [19:0] count_minus_one;
  logic        command_unit_up;
  logic        command_unit_down;
  logic        command_short;
  logic        command_long;
  logic [5:0]  low_byte;
  logic        misaligned;
  logic [3:0]  group_lines;
  logic [3:0]  command_entry_groups;

  logic [2:0]  other_last_byte;
  logic [47:0] other_step;
  logic [47:0] other_group_step;
  logic        other_zero;
  logic        opposite;
  logic        overlap;
  logic        ahead;
  logic        check_skip;
  logic        check_refuse;
  logic [STREAMS-1:0] finished;
  logic [STREAMS-1:0] error_pulse;

  // Shared adder, one bit wider than an address so that a limit past either
  // end of the space shows in bit 48
  assign sum = adder_a + adder_b + {48'd0, adder_carry};

  assign command_step = {{16{command_stride[31]}}, command_stride};
  assign element_last_byte = (3'd1 << command_width) - 3'd1;
  assign command_negative = command_stride[31];
  assign low = command_negative ? total : base;
  assign count_minus_one = cmd_count - 20'd1;

  // Stride class and lines per group of the new stream
  assign command_unit_up = command_step == (48'd1 << command_width);
  assign command_unit_down = command_step == (48'd0 - (48'd1 << command_width));
  // Take -64 as a long stride although its bits above bit 5 are all ones, because
  // the run length would negate its 7-bit field to a magnitude of 0
  assign command_short = (command_step[47:6] == 42'd0) ||
                         ((command_step[47:6] == {42{1'b1}}) && (command_step[5:0] != 6'd0));
  assign command_long = !command_short;
  assign low_byte = command_negative ? base[5:0] + 6'(4'd1 << command_width) : base[5:0];
  assign misaligned = low_byte != 6'd0;
  assign group_lines = (4'd1 << command_width) + {3'd0, misaligned};

  // An entry takes groups while it covers fewer than eight lines
  always_comb begin
    if (!(command_unit_up || command_unit_down)) begin
      command_entry_groups = 4'd1;
    end else begin
      case (group_lines)
        4'd1: command_entry_groups = 4'd8;
        4'd2: command_entry_groups = 4'd4;
        4'd3: command_entry_groups = 4'd3;
        4'd4: command_entry_groups = 4'd2;
        4'd5: command_entry_groups = 4'd2;
        default: command_entry_groups = 4'd1;
      endcase
    end
  end

  // Check a new store against an older stream. It is refused when it
  // overlaps the footprint and lies ahead of the limit or moves faster in the
  // same direction. A load of stride 0 counts as slower than every store.
  assign other_last_byte = (3'd1 << width[check_stream]) - 3'd1;
  assign other_step = {{16{stride[check_stream][31]}}, stride[check_stream]};
  assign other_group_step = other_step << 6;
  assign other_zero = stride[check_stream] == 32'd0;
  assign opposite = !other_zero && (stride[check_stream][31] != command_negative);
  assign overlap = (low <= footprint_high[check_stream]) && (footprint_low[check_stream] <= high);
  assign ahead = !limit[48] && (negative[check_stream] ? (base < limit[47:0]) : (base > limit[47:0]));
  assign check_refuse = refuse | (overlap & (ahead | faster));
  assign check_skip = !busy[check_stream] || (check_stream == command_stream) || !footprint_valid[check_stream];

  // Adder operands by step
  always_comb begin
    adder_a = {1'b0, total};
    adder_b = {multiplicand[47], multiplicand};
    adder_carry = 1'b0;
    case (state)
      HIGH: begin
        adder_a = {1'b0, command_negative ? base : total};
        adder_b = {46'd0, element_last_byte};
      end
      CHECK_FIRST: begin
        adder_a = {1'b0, negative[check_stream] ? footprint_high[check_stream] : footprint_low[check_stream]};
        adder_b = negative[check_stream] ? ~{46'd0, other_last_byte} : 49'd0;
        adder_carry = negative[check_stream];
      end
      // Step a load's point back to the lanes, which feed a store from there
      CHECK_BACK: begin
        adder_a = {1'b0, point};
        adder_b = ~{multiplicand[47], multiplicand};
        adder_carry = 1'b1;
      end
      // Allow four groups ahead of a load and none ahead of a store
      CHECK_LIMIT: begin
        adder_a = {1'b0, point};
        adder_b = store[check_stream] ? 49'd0 : {other_step[47], other_step << 8};
      end
      // Compare stride magnitudes, in the store's direction
      CHECK_STRIDE: begin
        adder_a = command_negative ? {command_step[47], command_step} : {other_step[47], other_step};
        adder_b = command_negative ? ~{other_step[47], other_step} : ~{command_step[47], command_step};
        adder_carry = 1'b1;
      end
      GROUP_SPAN: begin
        adder_a = {1'b0, command_step << 6};
        adder_b = ~{command_step[47], command_step};
        adder_carry = 1'b1;
      end
      GROUP_FAR: begin
        adder_a = {1'b0, base};
        adder_b = {1'b0, point};
      end
      GROUP_FAR_BYTE: begin
        adder_a = {1'b0, point};
        adder_b = {46'd0, element_last_byte};
      end
      default: begin
        adder_a = {1'b0, total};
        adder_b = {multiplicand[47], multiplicand};
      end
    endcase
  end

  // Command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_resp_valid <= 1'b0;
      cmd_resp_code <= CODE_ACCEPTED;
      stale_clear <= 1'b0;
      check_stream <= 2'd0;
      refuse <= 1'b0;
    end else begin
      cmd_resp_valid <= 1'b0;
      stale_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_valid && cmd_clear) begin
            cmd_resp_valid <= 1'b1;
            cmd_resp_code <= CODE_ACCEPTED;
            stale_clear <= 1'b1;
          end else if (cmd_valid && busy[cmd_stream]) begin
            cmd_resp_valid <= 1'b1;
            cmd_resp_code <= CODE_BUSY;
          end else if (cmd_valid) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (count_left == 20'd0) begin
            state <= HIGH;
          end
        end
        HIGH: begin
          check_stream <= 2'd0;
          refuse <= 1'b0;
          state <= command_store ? CHECK_FIRST : GROUP_SPAN;
        end
        CHECK_FIRST: begin
          if (!check_skip && !store[check_stream] && read_ahead[check_stream] != 7'd0) begin
            state <= CHECK_BACK;
          end else if (!check_skip) begin
            state <= CHECK_LIMIT;
          end else if (check_stream != 2'(STREAMS - 1)) begin
            check_stream <= check_stream + 2'd1;
          end else if (refuse) begin
            state <= IDLE;
            cmd_resp_valid <= 1'b1;
            cmd_resp_code <= CODE_OVERLAP;
          end else begin
            state <= GROUP_SPAN;
          end
        end
        CHECK_BACK: begin
          if (groups_back[6:1] == 6'd0) begin
            state <= CHECK_LIMIT;
          end
        end
        CHECK_LIMIT: begin
          state <= CHECK_STRIDE;
        end
        CHECK_STRIDE: begin
          state <= CHECK_RANGE;
        end
        CHECK_RANGE: begin
          refuse <= check_refuse;
          if (check_stream != 2'(STREAMS - 1)) begin
            check_stream <= check_stream + 2'd1;
            state <= CHECK_FIRST;
          end else if (check_refuse) begin
            state <= IDLE;
            cmd_resp_valid <= 1'b1;
            cmd_resp_code <= CODE_OVERLAP;
          end else begin
            state <= GROUP_SPAN;
          end
        end
        GROUP_SPAN: begin
          state <= GROUP_FAR;
        end
        GROUP_FAR: begin
          state <= GROUP_FAR_BYTE;
        end
        GROUP_FAR_BYTE: begin
          state <= ACCEPT;
        end
        ACCEPT: begin
          state <= IDLE;
          cmd_resp_valid <= 1'b1;
          cmd_resp_code <= CODE_ACCEPTED;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command operands and partial sums
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        command_stream <= cmd_stream;
        command_store <= cmd_store;
        command_width <= cmd_width;
        command_stride <= cmd_stride;
        base <= cmd_base;
        total <= cmd_base;
        multiplicand <= {{16{cmd_stride[31]}}, cmd_stride};
        count_left <= count_minus_one;
        command_last_group <= count_minus_one[19:6];
        command_last_count <= {1'b0, count_minus_one[5:0]} + 7'd1;
      end
      MULTIPLY: begin
        if (count_left[0]) begin
          total <= sum[47:0];
        end
        multiplicand <= multiplicand << 1;
        count_left <= count_left >> 1;
      end
      HIGH: begin
        high <= sum[47:0];
      end
      CHECK_FIRST: begin
        point <= sum[47:0];
        multiplicand <= other_group_step;
        groups_back <= read_ahead[check_stream];
      end
      CHECK_BACK: begin
        if (groups_back[0]) begin
          point <= sum[47:0];
        end
        multiplicand <= multiplicand << 1;
        groups_back <= groups_back >> 1;
      end
      CHECK_LIMIT: begin
        limit <= sum;
      end
      CHECK_STRIDE: begin
        faster <= sum[48] && !opposite;
      end
      GROUP_SPAN: begin
        point <= sum[47:0];
      end
      GROUP_FAR: begin
        point <= sum[47:0];
      end
      GROUP_FAR_BYTE: begin
        limit <= sum;
      end
      default: begin
      end
    endcase
  end

  // First group's byte range and the stream's own ends. Every unit takes
  // them in the cycle that sets busy.
  assign start = state == ACCEPT;
  assign start_stream = command_stream;
  assign start_negative = command_negative;
  assign start_base = base;
  assign start_near = command_negative ? high : low;
  assign start_far = command_negative ? low : high;

  always_comb begin
    if (command_last_group == 14'd0) begin
      start_group_low = low;
      start_group_high = high;
    end else if (command_negative) begin
      start_group_low = point;
      start_group_high = high;
    end else begin
      start_group_low = base;
      start_group_high = limit[47:0];
    end
  end

  // Per-stream parameters, copied at the start
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (start && command_stream == 2'(s)) begin
        store[s] <= command_store;
        negative[s] <= command_negative;
        unit_up[s] <= command_unit_up;
        unit_down[s] <= command_unit_down;
        long_stride[s] <= command_long;
        width[s] <= command_width;
        stride[s] <= command_stride;
        last_group[s] <= command_last_group;
        last_count[s] <= command_last_count;
        entry_groups[s] <= command_entry_groups;
      end
    end
  end

  // Busy from the start until every transfer has ended
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      finished[s] = cursor_done[s] & (store[s] ? store_idle[s] : load_idle[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      started_before <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (start && command_stream == 2'(s)) begin
          busy[s] <= 1'b1;
        end else if (finished[s]) begin
          busy[s] <= 1'b0;
        end
        for (int t = 0; t < STREAMS; t++) begin
          if (start && command_stream == 2'(s)) begin
            started_before[s][t] <= busy[t] && (t != s);
          end else if (start && command_stream == 2'(t)) begin
            started_before[s][t] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      older[s] = started_before[s] & busy;
    end
  end

  // Last-word mismatches reported by the lanes
  always_comb begin
    error_pulse = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (st_last_err[lane]) begin
        error_pulse[st_last_err_stream[lane]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_error <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (start && command_stream == 2'(s)) begin
          last_error[s] <= 1'b0;
        end else if (error_pulse[s]) begin
          last_error[s] <= 1'b1;
        end
      end
    end
  end

endmodule
