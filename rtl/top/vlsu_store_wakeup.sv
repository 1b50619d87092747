// Store slots and group wakeup

module vlsu_store_wakeup
  import vlsu_pkg::*;
#(
  parameter int TAG_ENTRIES = 16
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                        rst_n_raw,
  // verilator lint_on UNUSEDSIGNAL

  // Stream state
  input  logic [STREAMS-1:0]                          busy,
  input  logic [STREAMS-1:0]                          store,
  input  logic [STREAMS-1:0][STREAMS-1:0]             older,
  input  logic [STREAMS-1:0][1:0]                     width,
  input  logic [STREAMS-1:0][13:0]                    last_group,
  input  logic [STREAMS-1:0][6:0]                     last_count,
  input  logic                                        start,
  input  logic [1:0]                                  start_stream,

  // Lanes
  input  logic [LANES-1:0]                            wk_st_done,
  input  logic [LANES-1:0][3:0]                       wk_st_done_slot,
  output logic                                        st_alloc,
  output logic [3:0]                                  st_alloc_slot,
  output logic [1:0]                                  st_alloc_stream,
  output logic [6:0]                                  st_alloc_count,
  output logic [1:0]                                  st_alloc_width,

  // Release into the range-tag table
  input  logic [STREAMS-1:0]                          next_clear,
  input  logic [STREAMS-1:0]                          entry_ok,
  input  logic [STREAMS-1:0][$clog2(TAG_ENTRIES)-1:0] entry_index,
  output logic [STREAMS-1:0]                          group_release,

  // Drain
  output logic                                        pick_valid,
  output logic [1:0]                                  pick_stream,
  output logic [3:0]                                  pick_slot,
  output logic [$clog2(TAG_ENTRIES)-1:0]              pick_entry,
  input  logic                                        pick_take,
  input  logic                                        slot_free,
  input  logic [3:0]                                  slot_free_index,
  input  logic [1:0]                                  slot_free_stream
);

  localparam int INDEX_BITS = $clog2(TAG_ENTRIES);

  // Slot state
  logic [STORE_SLOTS-1:0]                  free_map;
  logic [4:0]                              free_count;
  logic [STORE_SLOTS-1:0][3:0]             next_slot;
  logic [STORE_SLOTS-1:0][LANES-1:0]       hold;
  logic [STORE_SLOTS-1:0]                  all_hold;
  logic [STORE_SLOTS-1:0][INDEX_BITS-1:0]  slot_entry;

  // Stream state
  logic [STREAMS-1:0][13:0]                alloc_group;
  logic [STREAMS-1:0]                      alloc_done;
  logic [STREAMS-1:0][3:0]                 tail;
  logic [STREAMS-1:0][3:0]                 release_slot;
  logic [STREAMS-1:0][4:0]                 unreleased;
  logic [STREAMS-1:0][4:0]                 held;
  logic [STREAMS-1:0][3:0]                 drain_slot;
  logic [STREAMS-1:0][4:0]                 undrained;
  logic [STREAMS-1:0][4:0]                 drain_pending;

  logic                                    free_found;
  logic [3:0]                              free_index;
  logic [STREAMS-1:0]                      needs_slot;
  logic [STREAMS-1:0][2:0]                 reserve_others;
  logic [STREAMS-1:0]                      may_alloc;
  logic [1:0]                              alloc_turn;
  logic                                    alloc;
  logic [1:0]                              alloc_stream;
  logic [STREAMS-1:0]                      alloc_for;
  logic [STREAMS-1:0]                      take_for;
  logic [STREAMS-1:0]                      free_for;
  logic [STORE_SLOTS-1:0]                  alloc_here;
  logic [STORE_SLOTS-1:0][LANES-1:0]       hold_set;
  logic [STREAMS-1:0]                      pickable;
  logic [STREAMS-1:0]                      pick_select;
  logic [3:0]                              pick_next;
  logic [STREAMS-1:0]                      head_complete;
  logic [STREAMS-1:0]                      head_held;

  // Next store slot
  vlsu_lead_one #(
    .WIDTH (STORE_SLOTS)
  ) u_free_slot (
    .bits  (free_map),
    .found (free_found),
    .index (free_index)
  );

  // Keep one free slot for every other stream number that holds none,
  // running or not
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      needs_slot[s] = busy[s] && store[s] && !alloc_done[s];
    end
    for (int s = 0; s < STREAMS; s++) begin
      reserve_others[s] = 3'd0;
      for (int t = 0; t < STREAMS; t++) begin
        if (t != s && held[t] == 5'd0) begin
          reserve_others[s] = reserve_others[s] + 3'd1;
        end
      end
      may_alloc[s] = needs_slot[s] && (free_count > {2'd0, reserve_others[s]});
    end
  end

  // One slot per cycle, turn by turn
  always_comb begin
    alloc = 1'b0;
    alloc_stream = alloc_turn;
    for (int k = STREAMS - 1; k >= 0; k--) begin
      if (may_alloc[2'(alloc_turn + 2'(k))]) begin
        alloc = free_found;
        alloc_stream = alloc_turn + 2'(k);
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      alloc_for[s] = alloc && (alloc_stream == 2'(s));
      take_for[s] = pick_take && (pick_stream == 2'(s));
      free_for[s] = slot_free && (slot_free_stream == 2'(s));
    end
    for (int q = 0; q < STORE_SLOTS; q++) begin
      alloc_here[q] = alloc && (free_index == 4'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_turn <= 2'd0;
      st_alloc <= 1'b0;
    end else begin
      st_alloc <= alloc;
      if (alloc) begin
        alloc_turn <= alloc_stream + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    st_alloc_slot <= free_index;
    st_alloc_stream <= alloc_stream;
    st_alloc_count <= (alloc_group[alloc_stream] == last_group[alloc_stream]) ? last_count[alloc_stream] : 7'd64;
    st_alloc_width <= width[alloc_stream];
  end

  // Hold bits and the all-lanes-hold vector
  always_comb begin
    for (int q = 0; q < STORE_SLOTS; q++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hold_set[q][lane] = wk_st_done[lane] && (wk_st_done_slot[lane] == 4'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
      all_hold <= '0;
    end else begin
      for (int q = 0; q < STORE_SLOTS; q++) begin
        if (alloc_here[q]) begin
          hold[q] <= '0;
          all_hold[q] <= 1'b0;
        end else begin
          hold[q] <= hold[q] | hold_set[q];
          all_hold[q] <= (hold[q] | hold_set[q]) == '1;
        end
      end
    end
  end

  // Free map: a slot returns when its last line has drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 5'd16;
    end else begin
      for (int q = 0; q < STORE_SLOTS; q++) begin
        if (alloc_here[q]) begin
          free_map[q] <= 1'b0;
        end else if (slot_free && slot_free_index == 4'(q)) begin
          free_map[q] <= 1'b1;
        end
      end
      free_count <= free_count - {4'd0, alloc} + {4'd0, slot_free};
    end
  end

  // Release at the stream's head, one group per stream and cycle
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      group_release[s] = busy[s] && store[s] && (unreleased[s] != 5'd0) && all_hold[release_slot[s]] &&
                         next_clear[s] && entry_ok[s];
    end
  end

  // Drain the oldest stream's released groups first
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      pickable[s] = drain_pending[s] != 5'd0;
    end
    pick_valid = 1'b0;
    pick_stream = 2'd0;
    for (int s = 0; s < STREAMS; s++) begin
      pick_select[s] = pickable[s] && ((pickable & older[s]) == '0);
      if (pick_select[s]) begin
        pick_valid = 1'b1;
        pick_stream = 2'(s);
      end
    end
  end

  assign pick_slot = drain_slot[pick_stream];
  assign pick_entry = slot_entry[pick_slot];
  assign pick_next = next_slot[pick_slot];

  // Slot links and the entry of each released group. A tail that has gone
  // to the drain may already belong to another stream, so it is not linked.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (alloc_for[s] && undrained[s] != 5'd0) begin
        next_slot[tail[s]] <= free_index;
      end
      if (group_release[s]) begin
        slot_entry[release_slot[s]] <= entry_index[s];
      end
    end
  end

  // Counts per stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_group <= '0;
      alloc_done <= '1;
      unreleased <= '0;
      held <= '0;
      undrained <= '0;
      drain_pending <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (start && start_stream == 2'(s)) begin
          alloc_group[s] <= 14'd0;
          alloc_done[s] <= 1'b0;
        end else if (alloc_for[s]) begin
          alloc_group[s] <= alloc_group[s] + 14'd1;
          alloc_done[s] <= alloc_group[s] == last_group[s];
        end
        unreleased[s] <= unreleased[s] + {4'd0, alloc_for[s]} - {4'd0, group_release[s]};
        held[s] <= held[s] + {4'd0, alloc_for[s]} - {4'd0, free_for[s]};
        undrained[s] <= undrained[s] + {4'd0, alloc_for[s]} - {4'd0, take_for[s]};
        drain_pending[s] <= drain_pending[s] + {4'd0, group_release[s]} - {4'd0, take_for[s]};
      end
    end
  end

  // List pointers: the next group to release and the next to drain
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (alloc_for[s]) begin
        tail[s] <= free_index;
      end
      if (unreleased[s] == 5'd0 || (unreleased[s] == 5'd1 && group_release[s])) begin
        if (alloc_for[s]) begin
          release_slot[s] <= free_index;
        end
      end else if (group_release[s]) begin
        release_slot[s] <= next_slot[release_slot[s]];
      end
      if (undrained[s] == 5'd0 || (undrained[s] == 5'd1 && take_for[s])) begin
        if (alloc_for[s]) begin
          drain_slot[s] <= free_index;
        end
      end else if (take_for[s]) begin
        drain_slot[s] <= pick_next;
      end
    end
  end

  // A released group must hold its data in every lane, and a group that
  // every lane holds and that waits on nothing is released by the next cycle
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      head_complete[s] = busy[s] && store[s] && (unreleased[s] != 5'd0) &&
                         ((hold[release_slot[s]] | hold_set[release_slot[s]]) == '1);
      head_held[s] = hold[release_slot[s]] == '1;
    end
  end

  // The checks take whole vectors, because the simulator shares $past
  // between the copies of a generate loop
  release_after_hold : assert property (@(posedge clk) disable iff (rst_n_raw !== 1'b1 || rst_n !== 1'b1)
    (group_release & ~head_held) == '0);

  release_in_time : assert property (@(posedge clk) disable iff (rst_n_raw !== 1'b1 || rst_n !== 1'b1)
    ($past(head_complete) & next_clear & entry_ok & ~group_release & ~$past(group_release)) == '0);

endmodule
