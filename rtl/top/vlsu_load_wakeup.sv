// Load slots and group wakeup

module vlsu_load_wakeup
  import vlsu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                            rst_n_raw,
  // verilator lint_on UNUSEDSIGNAL

  // Stream state
  input  logic [STREAMS-1:0]              busy,
  input  logic [STREAMS-1:0]              store,
  input  logic [STREAMS-1:0][STREAMS-1:0] older,

  // Allocation at the first read of a group
  input  logic                            alloc,
  input  logic [1:0]                      alloc_stream,
  input  logic [5:0]                      alloc_slot,
  output logic [STREAMS-1:0]              slot_ok,
  output logic [STREAMS-1:0][5:0]         slot_choice,

  // Lanes
  input  logic [LANES-1:0]                wk_ld_done,
  input  logic [LANES-1:0][5:0]           wk_ld_done_slot,
  input  logic [LANES-1:0]                wk_ld_free,
  input  logic [LANES-1:0][5:0]           wk_ld_free_slot,
  output logic                            wk_ld_rel,
  output logic [5:0]                      wk_ld_rel_slot,
  output logic [1:0]                      wk_ld_rel_stream,

  output logic [STREAMS-1:0]              load_idle,
  output logic [STREAMS-1:0]              group_taken
);

  // Slot state
  logic [LOAD_SLOTS-1:0]                   free_map;
  logic [6:0]                              free_count;
  logic [LOAD_SLOTS-1:0][1:0]              slot_stream;
  logic [LOAD_SLOTS-1:0][5:0]              next_slot;
  logic [LOAD_SLOTS-1:0][LANES-1:0]        hold;
  logic [LOAD_SLOTS-1:0]                   all_hold;
  logic [LOAD_SLOTS-1:0][LANES-1:0]        freed;

  // Stream state
  logic [STREAMS-1:0][5:0]                 tail;
  logic [STREAMS-1:0][5:0]                 release_slot;
  logic [STREAMS-1:0][5:0]                 release_next;
  logic [STREAMS-1:0][6:0]                 unreleased;
  logic [STREAMS-1:0][6:0]                 held;
  logic [STREAMS-1:0][3:0]                 in_window;
  logic [STREAMS-1:0]                      last_bank;

  logic [31:0]                             even_free;
  logic [31:0]                             odd_free;
  logic                                    even_found;
  logic                                    odd_found;
  logic [4:0]                              even_index;
  logic [4:0]                              odd_index;
  logic [STREAMS-1:0][3:0]                 reserve;
  logic [STREAMS-1:0][4:0]                 reserve_others;

  logic [LOAD_SLOTS-1:0]                   alloc_here;
  logic [LOAD_SLOTS-1:0][LANES-1:0]        hold_set;
  logic [LOAD_SLOTS-1:0][LANES-1:0]        freed_set;
  logic [LOAD_SLOTS-1:0]                   all_freed;
  logic                                    free_any;
  logic [5:0]                              free_slot;
  logic [1:0]                              free_stream;

  logic [STREAMS-1:0]                      candidate;
  logic [STREAMS-1:0]                      select;
  logic                                    select_any;
  logic [1:0]                              select_stream;
  logic [5:0]                              select_next;
  logic [5:0]                              lookup;
  logic [STREAMS-1:0]                      alloc_for;
  logic [STREAMS-1:0]                      free_for;

  // Free slot in each bank
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      even_free[i] = free_map[2*i];
      odd_free[i] = free_map[2*i+1];
    end
  end

  vlsu_lead_one #(
    .WIDTH (32)
  ) u_even_slot (
    .bits  (even_free),
    .found (even_found),
    .index (even_index)
  );

  vlsu_lead_one #(
    .WIDTH (32)
  ) u_odd_slot (
    .bits  (odd_free),
    .found (odd_found),
    .index (odd_index)
  );

  // Prefer the bank opposite to the stream's previous group
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (last_bank[s] ? even_found : !odd_found) begin
        slot_choice[s] = {even_index, 1'b0};
      end else begin
        slot_choice[s] = {odd_index, 1'b1};
      end
    end
  end

  // Keep four free slots for every other stream number that holds fewer,
  // running or not. A stream that starts after another has taken every slot
  // could otherwise wait for ever on lanes that want its data first. The
  // flag is registered, so one more slot covers this cycle's allocation.
  always_comb begin
    for (int t = 0; t < STREAMS; t++) begin
      if (held[t] < 7'd4) begin
        reserve[t] = 4'd4 - held[t][3:0];
      end else begin
        reserve[t] = 4'd0;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      reserve_others[s] = 5'd1;
      for (int t = 0; t < STREAMS; t++) begin
        if (t != s) begin
          reserve_others[s] = reserve_others[s] + {1'b0, reserve[t]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ok <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        slot_ok[s] <= free_count > {2'd0, reserve_others[s]};
      end
    end
  end

  // Lane reports decoded per slot
  always_comb begin
    for (int q = 0; q < LOAD_SLOTS; q++) begin
      alloc_here[q] = alloc && (alloc_slot == 6'(q));
      for (int lane = 0; lane < LANES; lane++) begin
        hold_set[q][lane] = wk_ld_done[lane] && (wk_ld_done_slot[lane] == 6'(q));
        freed_set[q][lane] = wk_ld_free[lane] && (wk_ld_free_slot[lane] == 6'(q));
      end
      all_freed[q] = !free_map[q] && (freed[q] == '1);
    end
  end

  // One slot that every lane has freed goes back each cycle
  vlsu_lead_one #(
    .WIDTH (LOAD_SLOTS)
  ) u_free_slot (
    .bits  (all_freed),
    .found (free_any),
    .index (free_slot)
  );

  assign free_stream = slot_stream[free_slot];

  // Hold and free bits, and the all-lanes-hold vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
      all_hold <= '0;
      freed <= '0;
    end else begin
      for (int q = 0; q < LOAD_SLOTS; q++) begin
        if (alloc_here[q]) begin
          hold[q] <= '0;
          all_hold[q] <= 1'b0;
        end else begin
          hold[q] <= hold[q] | hold_set[q];
          all_hold[q] <= (hold[q] | hold_set[q]) == '1;
        end
        if (free_any && free_slot == 6'(q)) begin
          freed[q] <= '0;
        end else begin
          freed[q] <= freed[q] | freed_set[q];
        end
      end
    end
  end

  // Free map and slot owners
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 7'd64;
    end else begin
      for (int q = 0; q < LOAD_SLOTS; q++) begin
        if (alloc_here[q]) begin
          free_map[q] <= 1'b0;
        end else if (free_any && free_slot == 6'(q)) begin
          free_map[q] <= 1'b1;
        end
      end
      free_count <= free_count - {6'd0, alloc} + {6'd0, free_any};
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < LOAD_SLOTS; q++) begin
      if (alloc_here[q]) begin
        slot_stream[q] <= alloc_stream;
      end
    end
    // Link only while the tail is unreleased: a released tail may already
    // belong to another stream
    for (int s = 0; s < STREAMS; s++) begin
      if (alloc && alloc_stream == 2'(s) && unreleased[s] != 7'd0) begin
        next_slot[tail[s]] <= alloc_slot;
      end
    end
  end

  // Load select: the oldest stream whose next group every lane holds
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      candidate[s] = busy[s] && !store[s] && (unreleased[s] != 7'd0) && all_hold[release_slot[s]] &&
                     (in_window[s] < 4'(RELEASE_WINDOW));
    end
    select_any = 1'b0;
    select_stream = 2'd0;
    for (int s = 0; s < STREAMS; s++) begin
      select[s] = candidate[s] && ((candidate & older[s]) == '0);
      if (select[s]) begin
        select_any = 1'b1;
        select_stream = 2'(s);
      end
    end
  end

  assign select_next = release_next[select_stream];
  assign lookup = next_slot[select_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wk_ld_rel <= 1'b0;
    end else begin
      wk_ld_rel <= select_any;
    end
  end

  always_ff @(posedge clk) begin
    wk_ld_rel_slot <= release_slot[select_stream];
    wk_ld_rel_stream <= select_stream;
  end

  // Per-stream lists in allocation order
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      alloc_for[s] = alloc && (alloc_stream == 2'(s));
      free_for[s] = free_any && (free_stream == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unreleased <= '0;
      held <= '0;
      in_window <= '0;
      last_bank <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        unreleased[s] <= unreleased[s] + {6'd0, alloc_for[s]} - {6'd0, select[s]};
        held[s] <= held[s] + {6'd0, alloc_for[s]} - {6'd0, free_for[s]};
        in_window[s] <= in_window[s] + {3'd0, select[s]} - {3'd0, free_for[s]};
        if (alloc_for[s]) begin
          last_bank[s] <= alloc_slot[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (alloc_for[s]) begin
        tail[s] <= alloc_slot;
      end
      if (unreleased[s] == 7'd0) begin
        if (alloc_for[s]) begin
          release_slot[s] <= alloc_slot;
        end
      end else if (unreleased[s] == 7'd1) begin
        if (alloc_for[s] && select[s]) begin
          release_slot[s] <= alloc_slot;
        end else if (alloc_for[s]) begin
          release_next[s] <= alloc_slot;
        end
      end else if (unreleased[s] == 7'd2) begin
        if (select[s]) begin
          release_slot[s] <= release_next[s];
        end
        if (select[s] && alloc_for[s]) begin
          release_next[s] <= alloc_slot;
        end
      end else begin
        if (select[s]) begin
          release_slot[s] <= release_next[s];
          release_next[s] <= lookup;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      load_idle[s] = held[s] == 7'd0;
    end
  end

  // Report each group that every lane has taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_taken <= '0;
    end else begin
      group_taken <= free_for;
    end
  end

  // A group is released only once every lane holds it
  release_after_hold : assert property (@(posedge clk) disable iff (rst_n_raw !== 1'b1 || rst_n !== 1'b1)
    !wk_ld_rel || (hold[wk_ld_rel_slot] == '1));

endmodule
