// Read request generator

module vlsu_read_gen
  import vlsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_n_raw,

  // Stream state
  input  logic [STREAMS-1:0]       busy,
  input  logic [STREAMS-1:0]       store,
  input  logic [STREAMS-1:0]       cursor_ready,
  input  logic [STREAMS-1:0][47:0] cursor_address,
  input  logic [STREAMS-1:0][5:0]  cursor_line,
  input  logic [STREAMS-1:0]       cursor_first,
  input  logic [STREAMS-1:0]       next_clear,
  input  logic [STREAMS-1:0]       slot_ok,
  input  logic [STREAMS-1:0][5:0]  slot_choice,
  input  logic [STREAMS-1:0]       room,

  // Issue
  output logic [STREAMS-1:0]       advance,
  output logic [STREAMS-1:0]       group_enter,
  output logic                     alloc,
  output logic [1:0]               alloc_stream,
  output logic [5:0]               alloc_slot,
  output logic                     issue,
  output logic [1:0]               issue_stream,

  // Memory read requests
  output logic                     mem_rd_req_valid,
  input  logic                     mem_rd_req_ready,
  output logic [41:0]              mem_rd_req_addr,
  output logic [13:0]              mem_rd_req_tag
);

  logic [STREAMS-1:0][5:0] group_slot;
  logic [STREAMS-1:0]      eligible;
  logic [1:0]              turn;
  logic [5:0]              slot;

  // Request queue: the port register and one more entry behind it
  logic                    head_valid;
  logic [41:0]             head_addr;
  logic [13:0]             head_tag;
  logic                    spare_valid;
  logic [41:0]             spare_addr;
  logic [13:0]             spare_tag;
  logic                    taken;
  logic                    queue_room;
  logic [41:0]             new_addr;
  logic [13:0]             new_tag;

  assign queue_room = !spare_valid;

  // A stream may issue when its next request needs nothing it lacks
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      eligible[s] = busy[s] && !store[s] && cursor_ready[s] && room[s] && queue_room &&
                    (!cursor_first[s] || (slot_ok[s] && next_clear[s]));
    end
  end

  // Turn by turn among the eligible streams
  always_comb begin
    issue = 1'b0;
    issue_stream = turn;
    for (int k = STREAMS - 1; k >= 0; k--) begin
      if (eligible[2'(turn + 2'(k))]) begin
        issue = 1'b1;
        issue_stream = turn + 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (issue) begin
      turn <= issue_stream + 2'd1;
    end
  end

  // The first read of a group takes a slot and enters the group
  assign slot = cursor_first[issue_stream] ? slot_choice[issue_stream] : group_slot[issue_stream];
  assign alloc = issue && cursor_first[issue_stream];
  assign alloc_stream = issue_stream;
  assign alloc_slot = slot;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      advance[s] = issue && (issue_stream == 2'(s));
      group_enter[s] = advance[s] && cursor_first[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (group_enter[s]) begin
        group_slot[s] <= slot_choice[s];
      end
    end
  end

  // Request queue
  assign new_addr = cursor_address[issue_stream][47:6];
  assign new_tag = {issue_stream, slot, cursor_line[issue_stream]};
  assign taken = head_valid && mem_rd_req_ready && rst_n_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!head_valid || taken) begin
        head_valid <= spare_valid || issue;
        spare_valid <= 1'b0;
      end else if (issue) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || taken) begin
      head_addr <= spare_valid ? spare_addr : new_addr;
      head_tag <= spare_valid ? spare_tag : new_tag;
    end
    if (issue && head_valid && !taken) begin
      spare_addr <= new_addr;
      spare_tag <= new_tag;
    end
  end

  assign mem_rd_req_valid = head_valid & rst_n_raw;
  assign mem_rd_req_addr = head_addr;
  assign mem_rd_req_tag = head_tag;

endmodule
