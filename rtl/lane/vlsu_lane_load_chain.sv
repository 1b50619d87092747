// Load chaining port

module vlsu_lane_load_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_rst_n,
  input  logic        scan_en,

  input  logic        release_valid,
  input  logic [5:0]  release_slot,
  input  logic [1:0]  release_stream,

  input  logic        release_hit,
  input  logic [3:0]  release_words,
  input  logic        release_read,
  output logic        lookup_valid,
  output logic [5:0]  lookup_slot,
  input  logic        lookup_hit,
  input  logic [3:0]  lookup_words,
  input  logic        lookup_read,
  input  logic [3:0]  record_words,

  input  logic        write_valid,
  input  logic        write_bank,
  output logic        read_valid,
  output logic        read_bank,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,

  output logic        free_valid,
  output logic [5:0]  free_slot,

  output logic        chn_ld_valid,
  output logic [63:0] chn_ld_data,
  output logic [1:0]  chn_ld_stream,
  output logic        chn_ld_last,
  input  logic [3:0]  chn_ld_ready
);

  import vlsu_pkg::STREAMS;
  import vlsu_pkg::RELEASE_WINDOW;

  localparam int DEPTH = RELEASE_WINDOW;
  localparam int INDEX = $clog2(DEPTH);
  localparam int POINTER = INDEX + 1;

  // Released groups of each stream, oldest at the head
  logic [STREAMS-1:0][DEPTH-1:0][5:0]   queue_slot;
  logic [STREAMS-1:0][DEPTH-1:0][3:0]   queue_words;
  logic [STREAMS-1:0][DEPTH-1:0]        queue_known;
  logic [STREAMS-1:0][POINTER-1:0]      head;
  logic [STREAMS-1:0][POINTER-1:0]      tail;
  logic [STREAMS-1:0][2:0]              commit_word;
  logic [STREAMS-1:0][POINTER-1:0]      issue_entry;
  logic [STREAMS-1:0][3:0]              issue_word;

  logic [3:0]                           ready_held;

  // Issue pointers after skipping a finished group
  logic [STREAMS-1:0]                   at_end;
  logic [STREAMS-1:0][POINTER-1:0]      next_entry;
  logic [STREAMS-1:0][3:0]              next_word;
  logic [STREAMS-1:0][5:0]              next_slot;
  logic [STREAMS-1:0]                   idle;
  logic [STREAMS-1:0]                   candidate;

  logic [1:0]                           turn;
  logic                                 pick_valid;
  logic [1:0]                           pick;
  logic                                 fast;
  logic                                 fast_bank_free;

  logic                                 issue_valid;
  logic [1:0]                           issue_stream;
  logic [INDEX-1:0]                     issue_index;
  logic [2:0]                           issue_offset;

  logic                                 data_valid;
  logic [1:0]                           data_stream;
  logic [INDEX-1:0]                     data_index;
  logic [2:0]                           data_word;
  logic                                 lookup_pending;
  logic [1:0]                           lookup_pending_stream;
  logic [INDEX-1:0]                     lookup_pending_index;
  logic                                 data_fresh;
  logic                                 data_known;
  logic [3:0]                           data_words;
  logic                                 data_unknown;
  logic                                 data_exists;
  logic                                 data_last;

  logic                                 out_valid;
  logic [1:0]                           out_stream;
  logic                                 out_last;
  logic                                 out_clock;
  logic                                 transfer;
  logic                                 refused;
  logic [STREAMS-1:0]                   rewind;
  logic [STREAMS-1:0]                   transfer_stream;
  logic [STREAMS-1:0]                   pop;
  logic [STREAMS-1:0][POINTER-1:0]      head_next;
  logic [STREAMS-1:0][2:0]              commit_next;

  logic [STREAMS-1:0]                   empty_group;
  logic                                 empty_pop_valid;
  logic [1:0]                           empty_pop;

  logic [STREAMS-1:0]                   unknown_valid;
  logic [STREAMS-1:0][INDEX-1:0]        unknown_index;
  logic [1:0]                           lookup_turn;
  logic [1:0]                           lookup_stream;
  logic [INDEX-1:0]                     lookup_index;

  logic [STREAMS-1:0][DEPTH-1:0]        entry_released;
  logic [STREAMS-1:0][DEPTH-1:0]        entry_fetched;
  logic [STREAMS-1:0][DEPTH-1:0]        entry_found;

  // Hold the ready bits for the issue choice
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      ready_held <= 4'd0;
    end else begin
      ready_held <= chn_ld_ready;
    end
  end

  // Find each stream's next word
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      at_end[s] = (issue_entry[s] != tail[s]) & queue_known[s][issue_entry[s][INDEX-1:0]] & (issue_word[s] >= queue_words[s][issue_entry[s][INDEX-1:0]]);
      next_entry[s] = issue_entry[s] + POINTER'(at_end[s]);
      next_word[s] = at_end[s] ? 4'd0 : issue_word[s];
      next_slot[s] = queue_slot[s][next_entry[s][INDEX-1:0]];
      idle[s] = next_entry[s] == tail[s];
      candidate[s] = ~idle[s] & queue_known[s][next_entry[s][INDEX-1:0]] & (next_word[s] < queue_words[s][next_entry[s][INDEX-1:0]]) & ready_held[s] & ~(write_valid & (write_bank == next_slot[s][0]));
    end
  end

  // Take turns between the streams
  always_comb begin
    pick_valid = 1'b0;
    pick = turn;
    for (int i = STREAMS - 1; i >= 0; i--) begin
      if (candidate[2'(turn + 2'(i))]) begin
        pick_valid = 1'b1;
        pick = 2'(turn + 2'(i));
      end
    end
  end

  // Read a new group's first word straight from the release
  assign fast_bank_free = ~(write_valid & (write_bank == release_slot[0]));
  assign fast = release_valid & idle[release_stream] & ready_held[release_stream] & fast_bank_free;

  assign issue_valid = fast | pick_valid;
  assign issue_stream = fast ? release_stream : pick;
  assign issue_index = fast ? tail[release_stream][INDEX-1:0] : next_entry[pick][INDEX-1:0];
  assign issue_offset = fast ? 3'd0 : next_word[pick][2:0];

  assign read_valid = issue_valid;
  assign read_bank = fast ? release_slot[0] : next_slot[pick][0];
  assign read_address = fast ? {release_slot[5:1], 3'd0} : {next_slot[pick][5:1], next_word[pick][2:0]};

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      turn <= 2'd0;
    end else if (pick_valid & ~fast) begin
      turn <= pick + 2'd1;
    end
  end

  // Check the word against its group's record
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= issue_valid & ~rewind[issue_stream];
    end
  end

  always_ff @(posedge clk) begin
    data_stream <= issue_stream;
    data_index <= issue_index;
    data_word <= issue_offset;
  end

  assign data_fresh = lookup_pending & (lookup_pending_stream == data_stream) & (lookup_pending_index == data_index);
  assign data_known = queue_known[data_stream][data_index] | data_fresh;
  assign data_words = data_fresh ? record_words : queue_words[data_stream][data_index];
  assign data_unknown = data_valid & ~data_known;
  assign data_exists = data_valid & data_known & ({1'b0, data_word} < data_words);
  assign data_last = {1'b0, data_word} == (data_words - 4'd1);

  // Offer the word
  assign transfer = out_valid & rst_n & chn_ld_ready[out_stream];
  assign refused = out_valid & ~transfer;

  // Replay a stream from its oldest word not taken
  // A refused word and every later word of its stream already read are
  // dropped, and the stream's reads start again from the refused word.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      rewind[s] = (refused & (out_stream == 2'(s))) | (data_unknown & (data_stream == 2'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= data_exists & ~rewind[data_stream];
    end
  end

  always_ff @(posedge clk) begin
    out_stream <= data_stream;
    out_last <= data_exists & data_last;
  end

  vlsu_clock_gate u_out_gate (
    .clk     (clk),
    .en      (data_valid),
    .test_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    chn_ld_data <= read_data;
  end

  assign chn_ld_valid = out_valid & rst_n;
  assign chn_ld_stream = out_stream;
  assign chn_ld_last = out_last;

  // Free groups with no word at this lane
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      empty_group[s] = (head[s] != tail[s]) & queue_known[s][head[s][INDEX-1:0]] & (queue_words[s][head[s][INDEX-1:0]] == 4'd0);
    end
  end

  always_comb begin
    empty_pop_valid = 1'b0;
    empty_pop = 2'd0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (empty_group[s]) begin
        empty_pop_valid = 1'b1;
        empty_pop = 2'(s);
      end
    end
  end

  // Advance the commit point
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      transfer_stream[s] = transfer & (out_stream == 2'(s));
      pop[s] = (transfer_stream[s] & out_last) | (~(transfer & out_last) & empty_pop_valid & (empty_pop == 2'(s)));
      head_next[s] = head[s] + POINTER'(pop[s]);
      if (pop[s]) begin
        commit_next[s] = 3'd0;
      end else if (transfer_stream[s]) begin
        commit_next[s] = commit_word[s] + 3'd1;
      end else begin
        commit_next[s] = commit_word[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= |pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      free_slot <= 6'd0;
    end else if (transfer & out_last) begin
      free_slot <= queue_slot[out_stream][head[out_stream][INDEX-1:0]];
    end else if (empty_pop_valid) begin
      free_slot <= queue_slot[empty_pop][head[empty_pop][INDEX-1:0]];
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!lane_rst_n) begin
        head[s] <= '0;
        tail[s] <= '0;
        commit_word[s] <= 3'd0;
        issue_entry[s] <= '0;
        issue_word[s] <= 4'd0;
      end else begin
        head[s] <= head_next[s];
        commit_word[s] <= commit_next[s];
        if (release_valid & (release_stream == 2'(s))) begin
          tail[s] <= tail[s] + POINTER'(1);
        end
        if (rewind[s]) begin
          issue_entry[s] <= head_next[s];
          issue_word[s] <= {1'b0, commit_next[s]};
        end else if (fast & (release_stream == 2'(s))) begin
          issue_entry[s] <= tail[s];
          issue_word[s] <= 4'd1;
        end else if (pick_valid & ~fast & (pick == 2'(s))) begin
          if ((next_word[s] + 4'd1) == queue_words[s][next_entry[s][INDEX-1:0]]) begin
            issue_entry[s] <= next_entry[s] + POINTER'(1);
            issue_word[s] <= 4'd0;
          end else begin
            issue_entry[s] <= next_entry[s];
            issue_word[s] <= next_word[s] + 4'd1;
          end
        end else begin
          issue_entry[s] <= next_entry[s];
          issue_word[s] <= next_word[s];
        end
      end
    end
  end

  // Look up records not known at the release
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      unknown_valid[s] = 1'b0;
      unknown_index[s] = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if ((POINTER'(i) < POINTER'(tail[s] - head[s])) & ~queue_known[s][INDEX'(head[s][INDEX-1:0] + INDEX'(i))] & ~(lookup_pending & (lookup_pending_stream == 2'(s)) & (lookup_pending_index == INDEX'(head[s][INDEX-1:0] + INDEX'(i))))) begin
          unknown_valid[s] = 1'b1;
          unknown_index[s] = INDEX'(head[s][INDEX-1:0] + INDEX'(i));
        end
      end
    end
  end

  always_comb begin
    lookup_valid = 1'b0;
    lookup_stream = lookup_turn;
    for (int i = STREAMS - 1; i >= 0; i--) begin
      if (unknown_valid[2'(lookup_turn + 2'(i))]) begin
        lookup_valid = 1'b1;
        lookup_stream = 2'(lookup_turn + 2'(i));
      end
    end
  end

  assign lookup_index = unknown_index[lookup_stream];
  assign lookup_slot = queue_slot[lookup_stream][lookup_index];

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      lookup_turn <= 2'd0;
    end else if (lookup_valid & (lookup_hit | lookup_read)) begin
      lookup_turn <= lookup_stream + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= release_read | lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (release_read) begin
      lookup_pending_stream <= release_stream;
      lookup_pending_index <= tail[release_stream][INDEX-1:0];
    end else begin
      lookup_pending_stream <= lookup_stream;
      lookup_pending_index <= lookup_index;
    end
  end

  // Fill the queue entries
  // A release always writes the tail entry, which no lookup can name, so the
  // three writes never meet and the late release decides last.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_released[s][i] = release_valid & (release_stream == 2'(s)) & (tail[s][INDEX-1:0] == INDEX'(i));
        entry_fetched[s][i] = lookup_pending & (lookup_pending_stream == 2'(s)) & (lookup_pending_index == INDEX'(i));
        entry_found[s][i] = lookup_valid & lookup_hit & (lookup_stream == 2'(s)) & (lookup_index == INDEX'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (!lane_rst_n) begin
          queue_known[s][i] <= 1'b0;
        end else if (entry_released[s][i]) begin
          queue_known[s][i] <= release_hit;
        end else if (entry_fetched[s][i] | entry_found[s][i]) begin
          queue_known[s][i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_released[s][i]) begin
          queue_slot[s][i] <= release_slot;
          queue_words[s][i] <= release_words;
        end else if (entry_fetched[s][i]) begin
          queue_words[s][i] <= record_words;
        end else if (entry_found[s][i]) begin
          queue_words[s][i] <= lookup_words;
        end
      end
    end
  end

endmodule
