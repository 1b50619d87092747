// Range-tag table

module vlsu_range_table
  import vlsu_pkg::*;
#(
  parameter int TAG_ENTRIES = 16
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // Stream parameters
  input  logic [STREAMS-1:0]                          busy,
  input  logic [STREAMS-1:0]                          store,
  input  logic [STREAMS-1:0]                          negative,
  input  logic [STREAMS-1:0][31:0]                    stride,
  input  logic [STREAMS-1:0][13:0]                    last_group,
  input  logic [STREAMS-1:0][3:0]                     entry_groups,
  input  logic [STREAMS-1:0][STREAMS-1:0]             older,

  // Start of a stream
  input  logic                                        start,
  input  logic [1:0]                                  start_stream,
  input  logic                                        start_negative,
  input  logic [47:0]                                 start_near,
  input  logic [47:0]                                 start_far,
  input  logic [47:0]                                 start_group_low,
  input  logic [47:0]                                 start_group_high,

  // Group events
  input  logic [STREAMS-1:0]                          group_enter,
  input  logic [STREAMS-1:0]                          load_group_done,
  input  logic [STREAMS-1:0]                          load_group_taken,

  // Store writes
  input  logic                                        drain_issue,
  input  logic [$clog2(TAG_ENTRIES)-1:0]              drain_entry,
  input  logic                                        drain_group_last,
  input  logic                                        write_ack,
  input  logic [$clog2(TAG_ENTRIES)-1:0]              write_ack_entry,

  // Results
  output logic [STREAMS-1:0]                          next_clear,
  output logic [STREAMS-1:0]                          entry_ok,
  output logic [STREAMS-1:0][$clog2(TAG_ENTRIES)-1:0] entry_index,
  output logic [STREAMS-1:0]                          store_idle,
  output logic [STREAMS-1:0][47:0]                    footprint_low,
  output logic [STREAMS-1:0][47:0]                    footprint_high,
  output logic [STREAMS-1:0]                          footprint_valid,
  output logic [STREAMS-1:0][6:0]                     read_ahead
);

  localparam int INDEX_BITS = $clog2(TAG_ENTRIES);

  // Footprint of each stream: its groups not yet retired
  logic [STREAMS-1:0][13:0]                retired;
  logic [STREAMS-1:0][7:0]                 backlog;
  logic [STREAMS-1:0][47:0]                far;

  // Candidate group of each stream and its check
  logic [STREAMS-1:0][47:0]                candidate_low;
  logic [STREAMS-1:0][47:0]                candidate_high;
  logic [STREAMS-1:0]                      candidate_valid;
  logic [STREAMS-1:0][13:0]                candidate_group;
  logic [STREAMS-1:0]                      candidate_clear;
  logic [STREAMS-1:0][STREAMS-1:0]         depends;
  logic [STREAMS-1:0]                      check;
  logic [STREAMS-1:0]                      candidate_pass;
  logic [STREAMS-1:0]                      candidate_step;
  logic [STREAMS-1:0][47:0]                group_step;
  logic [STREAMS-1:0][47:0]                step_low;
  logic [STREAMS-1:0][47:0]                step_high;
  logic [STREAMS-1:0]                      step_last;

  // Store entries
  logic [TAG_ENTRIES-1:0]                  entry_valid;
  logic [TAG_ENTRIES-1:0]                  entry_reserved;
  logic [TAG_ENTRIES-1:0][1:0]             entry_stream;
  logic [TAG_ENTRIES-1:0][3:0]             entry_seq;
  logic [TAG_ENTRIES-1:0][6:0]             entry_writes;
  logic [TAG_ENTRIES-1:0][3:0]             entry_open;
  logic [TAG_ENTRIES-1:0][3:0]             entry_taken;
  logic [TAG_ENTRIES-1:0]                  entry_active;
  logic [TAG_ENTRIES-1:0]                  entry_head;
  logic [TAG_ENTRIES-1:0]                  entry_leave;
  logic [TAG_ENTRIES-1:0]                  entry_acked;
  logic [TAG_ENTRIES-1:0]                  entry_new;
  logic [TAG_ENTRIES-1:0]                  entry_join;
  logic [TAG_ENTRIES-1:0]                  entry_issue;
  logic [TAG_ENTRIES-1:0]                  entry_drained;
  logic [TAG_ENTRIES-1:0]                  entry_returned;

  logic [STREAMS-1:0][3:0]                 create_seq;
  logic [STREAMS-1:0][3:0]                 leave_seq;
  logic [STREAMS-1:0][4:0]                 live;
  logic [STREAMS-1:0][INDEX_BITS-1:0]      spare;
  logic [STREAMS-1:0]                      spare_valid;
  logic [STREAMS-1:0][INDEX_BITS-1:0]      tail;
  logic [STREAMS-1:0]                      tail_valid;
  logic [STREAMS-1:0]                      extend;
  logic [STREAMS-1:0]                      take;
  logic [STREAMS-1:0]                      leave_event;
  logic [STREAMS-1:0][3:0]                 leave_groups;

  logic [TAG_ENTRIES-1:0]                  free_entries;
  logic                                    free_found;
  logic [INDEX_BITS-1:0]                   free_index;
  logic [STREAMS-1:0]                      needs_spare;
  logic [1:0]                              refill_turn;
  logic                                    refill;
  logic [1:0]                              refill_stream;

  // Footprint ends
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      group_step[s] = {{16{stride[s][31]}}, stride[s]} << 6;
      far[s] = negative[s] ? footprint_low[s] : footprint_high[s];
      footprint_valid[s] = retired[s] <= last_group[s];
    end
  end

  // A group waits on an older stream's footprint when the two overlap and
  // either is a store. The footprints only shrink and no older stream can
  // start later, so a candidate found clear stays clear.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int t = 0; t < STREAMS; t++) begin
        if (t == s) begin
          depends[s][t] = 1'b0;
        end else begin
          depends[s][t] = older[s][t] && footprint_valid[t] && (store[s] || store[t]) &&
                          (candidate_low[s] <= footprint_high[t]) &&
                          (footprint_low[t] <= candidate_high[s]);
        end
      end
      candidate_valid[s] = candidate_group[s] <= last_group[s];
      check[s] = candidate_valid[s] && (depends[s] == '0);
      candidate_pass[s] = candidate_valid[s] && (candidate_clear[s] || check[s]);
      candidate_step[s] = (!next_clear[s] || group_enter[s]) && candidate_pass[s];
    end
  end

  // Next candidate group, with the stream's end as the far side of the last
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      step_last[s] = (candidate_group[s] + 14'd1) == last_group[s];
      step_low[s] = candidate_low[s] + group_step[s];
      step_high[s] = candidate_high[s] + group_step[s];
      if (step_last[s] && negative[s]) begin
        step_low[s] = far[s];
      end
      if (step_last[s] && !negative[s]) begin
        step_high[s] = far[s];
      end
    end
  end

  // Candidate and footprint state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_clear <= '0;
      candidate_clear <= '0;
      candidate_group <= '0;
      retired <= '0;
      backlog <= '0;
      read_ahead <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (start && start_stream == 2'(s)) begin
          next_clear[s] <= 1'b0;
          candidate_clear[s] <= 1'b0;
          candidate_group[s] <= 14'd0;
          retired[s] <= 14'd0;
          backlog[s] <= 8'd0;
          read_ahead[s] <= 7'd0;
        end else begin
          // Count groups read ahead of the lanes
          read_ahead[s] <= read_ahead[s] + {6'd0, backlog[s] != 8'd0 && !store[s]} - {6'd0, load_group_taken[s]};
          if (candidate_step[s]) begin
            next_clear[s] <= 1'b1;
            candidate_clear[s] <= 1'b0;
            candidate_group[s] <= candidate_group[s] + 14'd1;
          end else if (group_enter[s]) begin
            next_clear[s] <= 1'b0;
          end else if (next_clear[s]) begin
            candidate_clear[s] <= candidate_clear[s] | check[s];
          end
          if (backlog[s] != 8'd0) begin
            retired[s] <= retired[s] + 14'd1;
          end
          backlog[s] <= backlog[s] - {7'd0, backlog[s] != 8'd0} + {7'd0, load_group_done[s]} +
                        (leave_event[s] ? {4'd0, leave_groups[s]} : 8'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (start && start_stream == 2'(s)) begin
        candidate_low[s] <= start_group_low;
        candidate_high[s] <= start_group_high;
        footprint_low[s] <= start_negative ? start_far : start_near;
        footprint_high[s] <= start_negative ? start_near : start_far;
      end else begin
        if (candidate_step[s]) begin
          candidate_low[s] <= step_low[s];
          candidate_high[s] <= step_high[s];
        end
        if (backlog[s] != 8'd0 && !negative[s]) begin
          footprint_low[s] <= footprint_low[s] + group_step[s];
        end
        if (backlog[s] != 8'd0 && negative[s]) begin
          footprint_high[s] <= footprint_high[s] + group_step[s];
        end
      end
    end
  end

  // Entry that a store group takes at its release: the stream's youngest
  // entry while it is in use and covers fewer than eight lines, else the spare
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      extend[s] = tail_valid[s] && entry_active[tail[s]] && (entry_taken[tail[s]] < entry_groups[s]);
      entry_ok[s] = store[s] && (extend[s] || (spare_valid[s] && live[s] != 5'd16));
      entry_index[s] = extend[s] ? tail[s] : spare[s];
      take[s] = group_enter[s] && store[s];
      store_idle[s] = live[s] == 5'd0;
    end
  end

  // Events of each entry
  always_comb begin
    for (int e = 0; e < TAG_ENTRIES; e++) begin
      entry_active[e] = (entry_writes[e] != 7'd0) || (entry_open[e] != 4'd0);
      entry_head[e] = entry_seq[e] == leave_seq[entry_stream[e]];
      entry_leave[e] = entry_valid[e] && entry_head[e] && !entry_active[e];
      entry_acked[e] = write_ack && (write_ack_entry == INDEX_BITS'(e));
      entry_issue[e] = drain_issue && (drain_entry == INDEX_BITS'(e));
      entry_drained[e] = entry_issue[e] && drain_group_last;
      entry_new[e] = 1'b0;
      entry_join[e] = 1'b0;
      entry_returned[e] = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (take[s] && entry_index[s] == INDEX_BITS'(e)) begin
          entry_join[e] = 1'b1;
          entry_new[e] = !extend[s];
        end
        if (spare_valid[s] && !(busy[s] && store[s]) && spare[s] == INDEX_BITS'(e)) begin
          entry_returned[e] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      leave_event[s] = 1'b0;
      leave_groups[s] = 4'd0;
      for (int e = 0; e < TAG_ENTRIES; e++) begin
        if (entry_leave[e] && entry_stream[e] == 2'(s)) begin
          leave_event[s] = 1'b1;
          leave_groups[s] = entry_taken[e];
        end
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_reserved <= '0;
      entry_writes <= '0;
      entry_open <= '0;
      entry_taken <= '0;
    end else begin
      for (int e = 0; e < TAG_ENTRIES; e++) begin
        if (entry_new[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (entry_leave[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (entry_new[e]) begin
          entry_reserved[e] <= 1'b0;
        end else if (refill && free_index == INDEX_BITS'(e)) begin
          entry_reserved[e] <= 1'b1;
        end else if (entry_returned[e]) begin
          entry_reserved[e] <= 1'b0;
        end
        if (entry_new[e]) begin
          entry_taken[e] <= 4'd1;
        end else if (entry_join[e]) begin
          entry_taken[e] <= entry_taken[e] + 4'd1;
        end
        entry_writes[e] <= entry_writes[e] + {6'd0, entry_issue[e]} - {6'd0, entry_acked[e]};
        entry_open[e] <= entry_open[e] + {3'd0, entry_join[e]} - {3'd0, entry_drained[e]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int e = 0; e < TAG_ENTRIES; e++) begin
        if (take[s] && !extend[s] && spare[s] == INDEX_BITS'(e)) begin
          entry_stream[e] <= 2'(s);
          entry_seq[e] <= create_seq[s];
        end
      end
    end
  end

  // Per-stream entry order and spares
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      create_seq <= '0;
      leave_seq <= '0;
      live <= '0;
      spare_valid <= '0;
      tail_valid <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (take[s] && !extend[s]) begin
          create_seq[s] <= create_seq[s] + 4'd1;
          tail[s] <= spare[s];
          tail_valid[s] <= 1'b1;
          spare_valid[s] <= 1'b0;
        end else if (leave_event[s] && entry_leave[tail[s]]) begin
          tail_valid[s] <= 1'b0;
        end
        if (leave_event[s]) begin
          leave_seq[s] <= leave_seq[s] + 4'd1;
        end
        live[s] <= live[s] + {4'd0, take[s] && !extend[s]} - {4'd0, leave_event[s]};
        if (refill && refill_stream == 2'(s)) begin
          spare[s] <= free_index;
          spare_valid[s] <= 1'b1;
        end else if (spare_valid[s] && !(busy[s] && store[s])) begin
          spare_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Refill one spare per cycle, turn by turn
  assign free_entries = ~entry_valid & ~entry_reserved;

  vlsu_lead_one #(
    .WIDTH (TAG_ENTRIES)
  ) u_free_entry (
    .bits  (free_entries),
    .found (free_found),
    .index (free_index)
  );

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      needs_spare[s] = busy[s] && store[s] && !spare_valid[s];
    end
    refill = 1'b0;
    refill_stream = refill_turn;
    for (int k = STREAMS - 1; k >= 0; k--) begin
      if (needs_spare[2'(refill_turn + 2'(k))]) begin
        refill = free_found;
        refill_stream = refill_turn + 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_turn <= 2'd0;
    end else if (refill) begin
      refill_turn <= refill_stream + 2'd1;
    end
  end

endmodule
