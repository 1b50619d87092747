// Store chaining port

module vlsu_lane_store_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_rst_n,
  input  logic        scan_en,
  input  logic [2:0]  lane_id,

  input  logic        st_alloc,
  input  logic [3:0]  st_alloc_slot,
  input  logic [1:0]  st_alloc_stream,
  input  logic [6:0]  st_alloc_count,
  input  logic [1:0]  st_alloc_width,

  input  logic        chn_st_valid,
  input  logic [63:0] chn_st_data,
  input  logic [1:0]  chn_st_stream,
  input  logic        chn_st_last,
  output logic [3:0]  chn_st_ready,

  output logic        buffer_write,
  output logic [6:0]  buffer_write_address,
  output logic [63:0] buffer_write_data,

  output logic        wk_st_done,
  output logic [3:0]  wk_st_done_slot,
  output logic        st_last_err,
  output logic [1:0]  st_last_err_stream
);

  import vlsu_pkg::STREAMS;
  import vlsu_pkg::STORE_SLOTS;

  logic                          alloc_valid;
  logic [3:0]                    alloc_slot;
  logic [1:0]                    alloc_stream;
  logic [6:0]                    alloc_count;
  logic [1:0]                    alloc_width;
  logic [6:0]                    alloc_remaining;
  logic [3:0]                    alloc_elements;
  logic [6:0]                    alloc_bytes;
  logic [3:0]                    alloc_words;

  logic [STORE_SLOTS-1:0][3:0]   slot_words;
  logic [STORE_SLOTS-1:0][3:0]   slot_next;
  logic [STORE_SLOTS-1:0]        done_pending;

  logic [STREAMS-1:0]            fill_valid;
  logic [STREAMS-1:0][3:0]       fill_slot;
  logic [STREAMS-1:0][2:0]       fill_word;
  logic [STREAMS-1:0][3:0]       tail_slot;
  logic [STREAMS-1:0]            fill_valid_next;
  logic                          list_open;
  logic [STREAMS-1:0]            stream_last;
  logic [STREAMS-1:0]            stream_at_tail;
  logic [STREAMS-1:0][3:0]       stream_following;
  logic [STREAMS-1:0]            stream_grows;
  logic [STREAMS-1:0]            take;

  logic [3:0]                    ready_held;
  logic                          transfer;
  logic [3:0]                    word_slot;
  logic [2:0]                    word_index;
  logic                          word_last;
  logic                          word_clock;
  logic                          word_done;
  logic [3:0]                    word_done_slot;

  logic [3:0]                    done_turn;
  logic                          done_pick_valid;
  logic [3:0]                    done_pick;
  logic [STORE_SLOTS-1:0]        done_set;
  logic [STORE_SLOTS-1:0]        done_ahead;

  // Register the allocation
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= st_alloc;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot <= st_alloc_slot;
    alloc_stream <= st_alloc_stream;
    alloc_count <= st_alloc_count;
    alloc_width <= st_alloc_width;
  end

  // Count the lane's words of the group
  assign alloc_remaining = alloc_count - {4'b0000, lane_id};
  assign alloc_elements = (alloc_count > {4'b0000, lane_id}) ? 4'((alloc_remaining + 7'd7) >> 3) : 4'd0;
  assign alloc_bytes = {3'b000, alloc_elements} << alloc_width;
  assign alloc_words = 4'((alloc_bytes + 7'd7) >> 3);

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_words[alloc_slot] <= alloc_words;
    end
  end

  // Prepare each stream's next word
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_last[s] = ({1'b0, fill_word[s]} + 4'd1) == slot_words[fill_slot[s]];
      stream_at_tail[s] = fill_slot[s] == tail_slot[s];
      stream_following[s] = slot_next[fill_slot[s]];
      stream_grows[s] = alloc_valid & (alloc_stream == 2'(s)) & (alloc_words != 4'd0);
      take[s] = chn_st_valid & rst_n & ready_held[s] & (chn_st_stream == 2'(s));
    end
  end

  // Take a word from the port
  assign transfer = |take;
  assign word_slot = fill_slot[chn_st_stream];
  assign word_index = fill_word[chn_st_stream];
  assign word_last = stream_last[chn_st_stream];

  // Follow each stream's slots in group order
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      fill_valid_next[s] = stream_grows[s] | (fill_valid[s] & ~(take[s] & stream_last[s] & stream_at_tail[s]));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!lane_rst_n) begin
        fill_valid[s] <= 1'b0;
        fill_word[s] <= 3'd0;
      end else begin
        fill_valid[s] <= fill_valid_next[s];
        if (take[s] & ~stream_last[s]) begin
          fill_word[s] <= fill_word[s] + 3'd1;
        end else if (take[s] | ~fill_valid[s]) begin
          fill_word[s] <= 3'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (take[s] & stream_last[s] & ~stream_at_tail[s]) begin
        fill_slot[s] <= stream_following[s];
      end else if (stream_grows[s] & ~(fill_valid[s] & ~(take[s] & stream_last[s]))) begin
        fill_slot[s] <= alloc_slot;
      end
      if (stream_grows[s]) begin
        tail_slot[s] <= alloc_slot;
      end
    end
  end

  // Link a new slot behind a list that stays open
  assign list_open = fill_valid[alloc_stream] & ~(take[alloc_stream] & stream_last[alloc_stream] & stream_at_tail[alloc_stream]);

  always_ff @(posedge clk) begin
    if (alloc_valid & (alloc_words != 4'd0) & list_open) begin
      slot_next[tail_slot[alloc_stream]] <= alloc_slot;
    end
  end

  // Raise ready while a slot still needs words
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      ready_held <= 4'd0;
    end else begin
      ready_held <= fill_valid_next;
    end
  end

  assign chn_st_ready = ready_held & {4{rst_n}};

  // Check the last bit
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      st_last_err <= 1'b0;
    end else begin
      st_last_err <= transfer & (chn_st_last != word_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      st_last_err_stream <= 2'd0;
    end else if (transfer) begin
      st_last_err_stream <= chn_st_stream;
    end
  end

  // Register the word for the store buffer
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      buffer_write <= 1'b0;
      word_done <= 1'b0;
    end else begin
      buffer_write <= transfer;
      word_done <= transfer & word_last;
    end
  end

  always_ff @(posedge clk) begin
    buffer_write_address <= {word_slot, word_index};
    word_done_slot <= word_slot;
  end

  vlsu_clock_gate u_word_gate (
    .clk     (clk),
    .en      (transfer),
    .test_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    buffer_write_data <= chn_st_data;
  end

  // Report held slots one per cycle, taking turns
  assign done_ahead = done_pending & ~((STORE_SLOTS'(1) << done_turn) - STORE_SLOTS'(1));

  always_comb begin
    done_pick_valid = |done_pending;
    done_pick = 4'd0;
    for (int i = STORE_SLOTS - 1; i >= 0; i--) begin
      if (done_ahead[i] | (~(|done_ahead) & done_pending[i])) begin
        done_pick = 4'(i);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < STORE_SLOTS; q++) begin
      done_set[q] = (word_done & (word_done_slot == 4'(q))) | (alloc_valid & (alloc_words == 4'd0) & (alloc_slot == 4'(q)));
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      done_pending <= '0;
      done_turn <= 4'd0;
      wk_st_done <= 1'b0;
    end else begin
      done_pending <= (done_pending & ~(STORE_SLOTS'(done_pick_valid) << done_pick)) | done_set;
      wk_st_done <= done_pick_valid;
      if (done_pick_valid) begin
        done_turn <= done_pick + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wk_st_done_slot <= done_pick;
  end

endmodule
