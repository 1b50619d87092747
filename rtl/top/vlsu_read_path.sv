// Read path from the memory port to the lanes

module vlsu_read_path
  import vlsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_n_raw,
  input  logic                     scan_en,

  // Stream parameters
  input  logic [STREAMS-1:0]       store,
  input  logic [STREAMS-1:0]       unit_up,
  input  logic [STREAMS-1:0]       unit_down,
  input  logic [STREAMS-1:0]       long_stride,
  input  logic [STREAMS-1:0][1:0]  width,
  input  logic [STREAMS-1:0][31:0] stride,
  input  logic [STREAMS-1:0][13:0] last_group,
  input  logic [STREAMS-1:0][6:0]  last_count,
  input  logic [STREAMS-1:0]       cursor_done,
  input  logic                     start,
  input  logic [1:0]               start_stream,
  input  logic [5:0]               start_offset,

  // Requests in flight
  input  logic                     issue,
  input  logic [1:0]               issue_stream,
  output logic [STREAMS-1:0]       room,
  output logic [STREAMS-1:0]       group_done,
  input  logic                     stale_clear,
  input  logic                     write_stale,
  output logic                     stale,

  // Memory read responses
  input  logic                     mem_rd_rsp_valid,
  output logic                     mem_rd_rsp_ready,
  input  logic [511:0]             mem_rd_rsp_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0]              mem_rd_rsp_tag,
  // verilator lint_on UNUSEDSIGNAL

  // Line broadcast, west lanes
  output logic                     west_valid,
  output logic [511:0]             west_data,
  output logic [1:0]               west_stream,
  output logic [5:0]               west_slot,
  output logic [5:0]               west_first,
  output logic [6:0]               west_count,
  output logic [5:0]               west_offset,
  output logic [5:0]               west_stride,
  output logic [1:0]               west_width,
  output logic                     west_last,

  // Line broadcast, east lanes
  output logic                     east_valid,
  output logic [511:0]             east_data,
  output logic [1:0]               east_stream,
  output logic [5:0]               east_slot,
  output logic [5:0]               east_first,
  output logic [6:0]               east_count,
  output logic [5:0]               east_offset,
  output logic [5:0]               east_stride,
  output logic [1:0]               east_width,
  output logic                     east_last
);

  localparam logic [5:0] OUTSTANDING_LIMIT = 6'd32;

  logic [STREAMS-1:0][5:0]  outstanding;
  logic [STREAMS-1:0]       final_line;
  logic                     ready;
  logic                     accept;
  logic [1:0]               response_stream;
  logic                     response_stale;
  logic                     stale_next;

  // Input register
  logic                     input_gclk;
  logic                     input_valid;
  logic [13:6]              input_tag;
  logic [511:0]             input_data;
  logic [1:0]               line_stream;

  // Replay of each stream's request sequence
  logic [STREAMS-1:0][5:0]  replay_offset;
  logic [STREAMS-1:0][5:0]  replay_element;
  logic [STREAMS-1:0][13:0] replay_group;
  logic [6:0]               group_size;
  logic [6:0]               remaining;
  logic [6:0]               count;
  logic                     last;
  logic [5:0]               offset_step;
  logic [5:0]               line_room;
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]               room_count;
  logic                     room_last;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]               line_stride;

  logic                     west_gclk;
  logic                     east_gclk;

  // Responses that may come: a response for a stream with none is stale
  assign response_stream = mem_rd_rsp_tag[13:12];
  assign response_stale = outstanding[response_stream] == 6'd0;
  assign accept = mem_rd_rsp_valid && mem_rd_rsp_ready;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      room[s] = outstanding[s] < OUTSTANDING_LIMIT;
      final_line[s] = cursor_done[s] && !store[s] && (outstanding[s] == 6'd1) && (last_count[s] != 7'd64);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        outstanding[s] <= outstanding[s] + {5'd0, issue && (issue_stream == 2'(s))} -
                          {5'd0, accept && !response_stale && (response_stream == 2'(s))};
      end
    end
  end

  // Leave the cycle after the last line of a short group empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= !(accept && !response_stale && final_line[response_stream]);
    end
  end

  assign mem_rd_rsp_ready = ready & rst_n_raw;

  // Flag a stale response even in the cycles that the reset synchronizer
  // still holds after rst_n has risen, because the ports are ready from the
  // first edge. The raw reset clears the flag for the same reason, sampled
  // like the ready outputs that it gates.
  assign stale_next = (accept && response_stale) || write_stale || (stale && rst_n_raw && !stale_clear);

  always_ff @(posedge clk) begin
    stale <= stale_next;
  end

  // Input register
  vlsu_clock_gate u_input_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (input_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept && !response_stale;
    end
  end

  always_ff @(posedge input_gclk) begin
    input_tag <= mem_rd_rsp_tag[13:6];
    input_data <= mem_rd_rsp_data;
  end

  // Element run of the line, from the stream's replay state
  assign line_stream = input_tag[13:12];
  assign group_size = (replay_group[line_stream] == last_group[line_stream]) ? last_count[line_stream] : 7'd64;
  assign remaining = group_size - {1'b0, replay_element[line_stream]};

  vlsu_run_length u_run_length (
    .offset       (replay_offset[line_stream]),
    .stride_short (stride[line_stream][6:0]),
    .unit_up      (unit_up[line_stream]),
    .unit_down    (unit_down[line_stream]),
    .long_stride  (long_stride[line_stream]),
    .width        (width[line_stream]),
    .remaining    (remaining),
    .count        (count),
    .last         (last)
  );

  // Take the room alone from a copy that never reaches the end of the group
  // A remaining count of 127 is above every room, so this copy's count is the room.
  vlsu_run_length u_room_length (
    .offset       (replay_offset[line_stream]),
    .stride_short (stride[line_stream][6:0]),
    .unit_up      (unit_up[line_stream]),
    .unit_down    (unit_down[line_stream]),
    .long_stride  (long_stride[line_stream]),
    .width        (width[line_stream]),
    .remaining    (7'd127),
    .count        (room_count),
    .last         (room_last)
  );

  // Multiply both candidates for the count and pick by the end of group
  // The remaining count is known early, so the compare inside the run length
  // no longer sits in front of the multiply.
  assign line_room = room_count[5:0];
  assign line_stride = stride[line_stream][5:0];
  assign offset_step = last ? remaining[5:0] * line_stride : line_room * line_stride;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (start && start_stream == 2'(s)) begin
        replay_offset[s] <= start_offset;
        replay_element[s] <= 6'd0;
        replay_group[s] <= 14'd0;
      end else if (input_valid && line_stream == 2'(s)) begin
        replay_offset[s] <= replay_offset[s] + offset_step;
        if (last) begin
          replay_element[s] <= 6'd0;
          replay_group[s] <= replay_group[s] + 14'd1;
        end else begin
          replay_element[s] <= replay_element[s] + count[5:0];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      group_done[s] = input_valid && last && (line_stream == 2'(s));
    end
  end

  // Broadcast registers beside the input register, one for each half
  vlsu_clock_gate u_west_gate (
    .clk     (clk),
    .en      (input_valid),
    .test_en (scan_en),
    .gclk    (west_gclk)
  );

  vlsu_clock_gate u_east_gate (
    .clk     (clk),
    .en      (input_valid),
    .test_en (scan_en),
    .gclk    (east_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= input_valid;
      east_valid <= input_valid;
    end
  end

  always_ff @(posedge west_gclk) begin
    west_data <= input_data;
    west_stream <= line_stream;
    west_slot <= input_tag[11:6];
    west_first <= replay_element[line_stream];
    west_count <= count;
    west_offset <= replay_offset[line_stream];
    west_stride <= stride[line_stream][5:0];
    west_width <= width[line_stream];
    west_last <= last;
  end

  always_ff @(posedge east_gclk) begin
    east_data <= input_data;
    east_stream <= line_stream;
    east_slot <= input_tag[11:6];
    east_first <= replay_element[line_stream];
    east_count <= count;
    east_offset <= replay_offset[line_stream];
    east_stride <= stride[line_stream][5:0];
    east_width <= width[line_stream];
    east_last <= last;
  end

endmodule
