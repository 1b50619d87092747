// Load element select

module vlsu_lane_select (
  input  logic         clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         lane_rst_n,
  input  logic         scan_en,
  input  logic [2:0]   lane_id,

  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic [1:0]   line_stream,
  input  logic [5:0]   line_slot,
  input  logic [5:0]   line_first,
  input  logic [6:0]   line_count,
  input  logic [5:0]   line_offset,
  input  logic [5:0]   line_stride,
  input  logic [1:0]   line_width,
  input  logic         line_last,

  output logic         write_valid,
  output logic         write_bank,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data,
  output logic         write_final,

  output logic         done_valid,
  output logic [5:0]   done_slot,
  output logic [1:0]   done_stream,
  output logic [3:0]   done_words
);

  import vlsu_pkg::LINE_BYTES;
  import vlsu_pkg::STREAMS;

  logic                      line_clock;
  logic                      input_valid;
  logic [LINE_BYTES-1:0][7:0] input_data;
  logic [1:0]                input_stream;
  logic [5:0]                input_slot;
  logic [5:0]                input_first;
  logic [6:0]                input_count;
  logic [5:0]                input_offset;
  logic [5:0]                input_stride;
  logic [1:0]                input_width;
  logic                      input_last;

  logic [3:0]                span_bytes;
  logic [6:0]                span_start;
  logic [7:0][5:0]           span_source;
  logic [2:0]                fill;
  logic [4:0]                reach;
  logic                      complete;
  logic                      spill;
  logic                      write_now;
  logic [3:0]                total_words;
  logic [7:0][5:0]           byte_source;
  logic [7:0]                byte_in_run;

  logic                      pick_clock;
  logic                      pick_valid;
  logic [LINE_BYTES-1:0][7:0] pick_data;
  logic [1:0]                pick_stream;
  logic [5:0]                pick_slot;
  logic [2:0]                pick_word;
  logic                      pick_last;
  logic                      pick_complete;
  logic                      pick_spill;
  logic                      pick_write;
  logic [3:0]                pick_words;
  logic [7:0][5:0]           pick_source;
  logic [7:0]                pick_in_run;
  logic [2:0]                pick_fill;
  logic [7:0]                pick_held;

  logic [7:0][7:0]           picked;
  logic [1:0]                partial_stream;
  logic [7:0][7:0]           partial;
  logic [7:0][7:0]           low_word;
  logic [7:0][7:0]           high_word;
  logic [STREAMS-1:0]        partial_load;
  logic [STREAMS-1:0]        partial_clock;
  logic [STREAMS-1:0][63:0]  partial_word;

  logic                      flush_valid;
  logic [1:0]                flush_stream;
  logic [5:0]                flush_slot;
  logic [2:0]                flush_word;

  logic                      write_next;
  logic                      data_clock;

  // Register the line
  vlsu_clock_gate u_line_gate (
    .clk     (clk),
    .en      (line_valid),
    .test_en (scan_en),
    .gclk    (line_clock)
  );

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= line_valid;
    end
  end

  always_ff @(posedge line_clock) begin
    input_data <= line_data;
    input_stream <= line_stream;
    input_slot <= line_slot;
    input_first <= line_first;
    input_count <= line_count;
    input_offset <= line_offset;
    input_stride <= line_stride;
    input_width <= line_width;
    input_last <= line_last;
  end

  // Find the lane's bytes in the line
  vlsu_lane_span u_span (
    .lane_id (lane_id),
    .first   (input_first),
    .count   (input_count),
    .offset  (input_offset),
    .stride  (input_stride),
    .width   (input_width),
    .bytes   (span_bytes),
    .start   (span_start),
    .source  (span_source)
  );

  // Place the run at its word position
  assign fill = span_start[2:0];
  assign reach = {2'b00, fill} + {1'b0, span_bytes};
  assign complete = reach >= 5'd8;
  assign spill = reach > 5'd8;
  assign write_now = complete | (input_last & (reach != 5'd0));
  assign total_words = 4'(({1'b0, span_start} + {4'b0000, span_bytes} + 8'd7) >> 3);

  for (genvar b = 0; b < 8; b++) begin : g_rotate
    logic [2:0] run_index;

    assign run_index = 3'(b) - fill;
    assign byte_source[b] = span_source[run_index];
    assign byte_in_run[b] = {1'b0, run_index} < span_bytes;
  end

  // Register the select stage
  vlsu_clock_gate u_pick_gate (
    .clk     (clk),
    .en      (input_valid),
    .test_en (scan_en),
    .gclk    (pick_clock)
  );

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= input_valid;
    end
  end

  always_ff @(posedge pick_clock) begin
    pick_data <= input_data;
    pick_stream <= input_stream;
    pick_slot <= input_slot;
    pick_word <= span_start[5:3];
    pick_last <= input_last;
    pick_complete <= complete;
    pick_spill <= spill;
    pick_write <= write_now;
    pick_words <= total_words;
    pick_source <= byte_source;
    pick_in_run <= byte_in_run;
    pick_fill <= fill;
  end

  // Report a finished group
  // A group whose last line spills into a second word finishes one cycle
  // later. The top leaves that cycle free of lines, so the two never meet.
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= (input_valid & input_last & ~spill) | (pick_valid & pick_last & pick_spill);
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      done_slot <= 6'd0;
    end else if (pick_valid & pick_last & pick_spill) begin
      done_slot <= pick_slot;
    end else if (input_valid & input_last) begin
      done_slot <= input_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid & pick_last & pick_spill) begin
      done_stream <= pick_stream;
      done_words <= pick_words;
    end else begin
      done_stream <= input_stream;
      done_words <= total_words;
    end
  end

  // Pick the bytes
  assign pick_held = ~(8'hff << pick_fill);

  for (genvar b = 0; b < 8; b++) begin : g_pick
    assign picked[b] = pick_data[pick_source[b]];
  end

  // Merge with the stream's partial word
  assign partial_stream = flush_valid ? flush_stream : pick_stream;
  assign partial = partial_word[partial_stream];

  for (genvar b = 0; b < 8; b++) begin : g_merge
    assign low_word[b] = pick_held[b] ? partial[b] : (pick_in_run[b] ? picked[b] : 8'h00);
    assign high_word[b] = (pick_held[b] & pick_in_run[b]) ? picked[b] : 8'h00;
  end

  // Keep the partial word of each stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_partial
    assign partial_load[s] = pick_valid & (pick_stream == 2'(s)) & (|pick_in_run) & (pick_spill | ~pick_complete);

    vlsu_clock_gate u_partial_gate (
      .clk     (clk),
      .en      (partial_load[s]),
      .test_en (scan_en),
      .gclk    (partial_clock[s])
    );

    logic [63:0] held_word;

    always_ff @(posedge partial_clock[s]) begin
      held_word <= pick_spill ? high_word : low_word;
    end

    assign partial_word[s] = held_word;
  end

  // Flush the second word of a spilling last line
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= pick_valid & pick_last & pick_spill;
    end
  end

  always_ff @(posedge clk) begin
    flush_stream <= pick_stream;
    flush_slot <= pick_slot;
    flush_word <= pick_word + 3'd1;
  end

  // Register the buffer write
  assign write_next = (pick_valid & pick_write) | flush_valid;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      write_valid <= 1'b0;
      write_final <= 1'b0;
    end else begin
      write_valid <= write_next;
      write_final <= (pick_valid & pick_last & ~pick_spill) | flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      write_bank <= flush_slot[0];
      write_address <= {flush_slot[5:1], flush_word};
    end else begin
      write_bank <= pick_slot[0];
      write_address <= {pick_slot[5:1], pick_word};
    end
  end

  vlsu_clock_gate u_data_gate (
    .clk     (clk),
    .en      (write_next),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= flush_valid ? partial : low_word;
  end

  // Check the line against the lane's limits
  run_fits_word : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || lane_rst_n !== 1'b1)
    !input_valid || (span_bytes <= 4'd8));

  free_cycle_after_spill : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || lane_rst_n !== 1'b1)
    !flush_valid || !pick_valid);

endmodule
