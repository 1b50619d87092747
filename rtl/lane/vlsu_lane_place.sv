// Store element placement

module vlsu_lane_place (
  input  logic         clk,
  input  logic         lane_rst_n,
  input  logic         scan_en,
  input  logic [2:0]   lane_id,

  input  logic         dr_valid,
  input  logic [3:0]   dr_slot,
  input  logic [5:0]   dr_first,
  input  logic [6:0]   dr_count,
  input  logic [5:0]   dr_offset,
  input  logic [5:0]   dr_stride,
  input  logic [1:0]   dr_width,
  input  logic         dr_last,

  output logic         buffer_read,
  output logic [6:0]   buffer_read_address,
  input  logic [63:0]  buffer_read_data,

  output logic [511:0] dr_data,
  output logic [63:0]  dr_mask
);

  import vlsu_pkg::LINE_BYTES;

  logic                        line_valid;
  logic [3:0]                  line_slot;
  logic [5:0]                  line_first;
  logic [6:0]                  line_count;
  logic [5:0]                  line_offset;
  logic [5:0]                  line_stride;
  logic [1:0]                  line_width;
  logic                        line_last;

  logic [3:0]                  span_bytes;
  logic [6:0]                  span_start;
  logic [7:0][5:0]             span_source;
  logic [2:0]                  last_word;
  logic                        word_held;
  logic                        window_planned;
  logic [2:0]                  window_word;

  logic                        fetch_valid;
  logic                        fetch_read;
  logic                        fetch_spill;
  logic [2:0]                  fetch_fill;
  logic [3:0]                  fetch_bytes;
  logic [7:0][5:0]             fetch_source;

  logic                        window_clock;
  logic [1:0][7:0][7:0]        window;

  logic                        place_valid;
  logic                        place_spill;
  logic [2:0]                  place_fill;
  logic [3:0]                  place_bytes;
  logic [7:0][5:0]             place_source;
  logic [3:0]                  run_base;
  logic [15:0][7:0]            window_bytes;
  logic [7:0][7:0]             run;
  logic [7:0][LINE_BYTES-1:0]  hit;
  logic [LINE_BYTES-1:0][7:0]  placed;
  logic [LINE_BYTES-1:0]       placed_mask;

  logic                        out_valid;
  logic                        out_load;
  logic                        out_clock;

  // Register the drain request
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= dr_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_slot <= dr_slot;
    line_first <= dr_first;
    line_count <= dr_count;
    line_offset <= dr_offset;
    line_stride <= dr_stride;
    line_width <= dr_width;
    line_last <= dr_last;
  end

  // Find the lane's bytes in the line
  vlsu_lane_span u_span (
    .lane_id (lane_id),
    .first   (line_first),
    .count   (line_count),
    .offset  (line_offset),
    .stride  (line_stride),
    .width   (line_width),
    .bytes   (span_bytes),
    .start   (span_start),
    .source  (span_source)
  );

  // Read the word that ends the run unless the window holds it
  assign last_word = 3'((span_start + {3'b000, span_bytes} - 7'd1) >> 3);
  assign word_held = window_planned & (window_word == last_word);

  assign buffer_read = line_valid & (span_bytes != 4'd0) & ~word_held;
  assign buffer_read_address = {line_slot, last_word};

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      window_planned <= 1'b0;
    end else if (line_valid & line_last) begin
      window_planned <= 1'b0;
    end else if (buffer_read) begin
      window_planned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read) begin
      window_word <= last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_read <= buffer_read;
    fetch_spill <= ({2'b00, span_start[2:0]} + {1'b0, span_bytes}) > 5'd8;
    fetch_fill <= span_start[2:0];
    fetch_bytes <= span_bytes;
    fetch_source <= span_source;
  end

  // Shift the word into the two-word window
  vlsu_clock_gate u_window_gate (
    .clk     (clk),
    .en      (fetch_read),
    .test_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window[0] <= window[1];
    window[1] <= buffer_read_data;
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      place_bytes <= 4'd0;
    end else begin
      place_bytes <= fetch_valid ? fetch_bytes : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    place_spill <= fetch_spill;
    place_fill <= fetch_fill;
    place_source <= fetch_source;
  end

  // Line up the run from the window
  assign window_bytes = window;
  assign run_base = place_spill ? {1'b0, place_fill} : {1'b1, place_fill};

  for (genvar d = 0; d < 8; d++) begin : g_run
    logic [3:0] run_index;

    assign run_index = run_base + 4'(d);
    assign run[d] = window_bytes[run_index];
    assign hit[d] = (4'(d) < place_bytes) ? (LINE_BYTES'(1) << place_source[d]) : '0;
  end

  // Place each byte of the line
  always_comb begin
    for (int y = 0; y < LINE_BYTES; y++) begin
      placed[y] = 8'h00;
      placed_mask[y] = 1'b0;
      for (int d = 0; d < 8; d++) begin
        placed[y] = placed[y] | (run[d] & {8{hit[d][y]}});
        placed_mask[y] = placed_mask[y] | hit[d][y];
      end
    end
  end

  // Register the lane's line, zero when idle
  assign out_load = place_valid | out_valid | ~lane_rst_n;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= place_valid;
    end
  end

  vlsu_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    dr_data <= placed;
    dr_mask <= placed_mask;
  end

endmodule
