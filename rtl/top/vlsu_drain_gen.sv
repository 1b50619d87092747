// Store drain generator

module vlsu_drain_gen
  import vlsu_pkg::*;
#(
  parameter int TAG_ENTRIES = 16,
  parameter int QUEUE_DEPTH = 7
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Stream cursors
  input  logic [STREAMS-1:0][31:0]             stride,
  input  logic [STREAMS-1:0][1:0]              width,
  input  logic [STREAMS-1:0]                   cursor_ready,
  input  logic [STREAMS-1:0][47:0]             cursor_address,
  input  logic [STREAMS-1:0][5:0]              cursor_element,
  input  logic [STREAMS-1:0][6:0]              cursor_count,
  input  logic [STREAMS-1:0]                   cursor_last,
  output logic [STREAMS-1:0]                   advance,

  // Released groups
  input  logic                                 pick_valid,
  input  logic [1:0]                           pick_stream,
  input  logic [3:0]                           pick_slot,
  input  logic [$clog2(TAG_ENTRIES)-1:0]       pick_entry,
  output logic                                 pick_take,
  output logic                                 slot_free,
  output logic [3:0]                           slot_free_index,
  output logic [1:0]                           slot_free_stream,

  // Writes counted in the range-tag table
  output logic                                 drain_issue,
  output logic [$clog2(TAG_ENTRIES)-1:0]       drain_entry,
  output logic                                 drain_group_last,

  // Write queue
  input  logic                                 depart,
  output logic                                 line_issue,
  output logic [41:0]                          line_addr,
  output logic [1:0]                           line_stream,
  output logic [$clog2(TAG_ENTRIES)-1:0]       line_entry,

  // Drain broadcast to the lanes
  output logic                                 dr_valid,
  output logic [3:0]                           dr_slot,
  output logic [5:0]                           dr_first,
  output logic [6:0]                           dr_count,
  output logic [5:0]                           dr_offset,
  output logic [5:0]                           dr_stride,
  output logic [1:0]                           dr_width,
  output logic                                 dr_last
);

  localparam int INDEX_BITS = $clog2(TAG_ENTRIES);
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                   current_valid;
  logic [1:0]             current_stream;
  logic [3:0]             current_slot;
  logic [INDEX_BITS-1:0]  current_entry;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;
  logic                   last;

  // Issue a line only with room for it in the write queue
  assign issue = current_valid && (credits != '0) && cursor_ready[current_stream];
  assign last = cursor_last[current_stream];
  assign pick_take = pick_valid && (!current_valid || (issue && last));

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      advance[s] = issue && (current_stream == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      credits <= CREDIT_BITS'(QUEUE_DEPTH);
    end else begin
      if (pick_take) begin
        current_valid <= 1'b1;
      end else if (issue && last) begin
        current_valid <= 1'b0;
      end
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(depart);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      current_stream <= pick_stream;
      current_slot <= pick_slot;
      current_entry <= pick_entry;
    end
  end

  // Bookkeeping of the line
  assign drain_issue = issue;
  assign drain_entry = current_entry;
  assign drain_group_last = last;
  assign slot_free = issue && last;
  assign slot_free_index = current_slot;
  assign slot_free_stream = current_stream;
  assign line_issue = issue;
  assign line_addr = cursor_address[current_stream][47:6];
  assign line_stream = current_stream;
  assign line_entry = current_entry;

  // Drain register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      dr_slot <= current_slot;
      dr_first <= cursor_element[current_stream];
      dr_count <= cursor_count[current_stream];
      dr_offset <= cursor_address[current_stream][5:0];
      dr_stride <= stride[current_stream][5:0];
      dr_width <= width[current_stream];
      dr_last <= last;
    end
  end

endmodule
