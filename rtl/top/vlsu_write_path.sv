// Write path from the lanes to the memory port

module vlsu_write_path
  import vlsu_pkg::*;
#(
  parameter int TAG_ENTRIES = 16,
  parameter int QUEUE_DEPTH = 7
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 rst_n_raw,
  input  logic                                 scan_en,

  // Placed lines from the lanes
  input  logic [LANES-1:0][511:0]              dr_data,
  input  logic [LANES-1:0][63:0]               dr_mask,

  // Lines issued by the drain generator
  input  logic                                 line_issue,
  input  logic [41:0]                          line_addr,
  input  logic [1:0]                           line_stream,
  input  logic [$clog2(TAG_ENTRIES)-1:0]       line_entry,
  output logic                                 depart,

  // Acknowledged writes
  output logic                                 write_ack,
  output logic [$clog2(TAG_ENTRIES)-1:0]       write_ack_entry,
  output logic                                 write_stale,

  // Memory write port
  output logic                                 mem_wr_req_valid,
  input  logic                                 mem_wr_req_ready,
  output logic [41:0]                          mem_wr_req_addr,
  output logic [511:0]                         mem_wr_req_data,
  output logic [63:0]                          mem_wr_req_mask,
  output logic [13:0]                          mem_wr_req_tag,
  input  logic                                 mem_wr_rsp_valid,
  output logic                                 mem_wr_rsp_ready,
  input  logic [13:0]                          mem_wr_rsp_tag
);

  localparam int INDEX_BITS = $clog2(TAG_ENTRIES);
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int ARRIVAL = DRAIN_LATENCY + 1;

  // Tags shared by the writes of all streams
  localparam int WRITE_TAGS = 64;
  localparam int TAG_BITS = $clog2(WRITE_TAGS);

  // Running OR of the lanes' lines, west half and east half
  // Each partial OR is kept as a net of its own, so that synthesis cannot
  // turn the chain into a tree. A tree ORs every lane's line at one place,
  // which brings all of a half's lines along the strip side by side: the
  // first global route found up to 2,792 nets across one cut of the strip,
  // against about 1,240 with the chain (see the floorplan in the plan).
  (* keep *) logic [3:0][511:0]            west_data;
  (* keep *) logic [3:0][63:0]             west_mask;
  (* keep *) logic [7:4][511:0]            east_data;
  (* keep *) logic [7:4][63:0]             east_mask;
  logic [511:0]                            merged_data;
  logic [63:0]                             merged_mask;

  // Queue entries
  logic [ARRIVAL-1:0]                      arrival;
  logic                                    arrive;
  logic [QUEUE_DEPTH-1:0]                  full;
  logic [QUEUE_DEPTH-1:0][41:0]            entry_addr;
  logic [QUEUE_DEPTH-1:0][1:0]             entry_stream;
  logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0]  entry_index;
  logic [QUEUE_DEPTH-1:0][511:0]           entry_data;
  logic [QUEUE_DEPTH-1:0][63:0]            entry_mask;
  logic [QUEUE_DEPTH-1:0]                  header_gclk;
  logic [QUEUE_DEPTH-1:0]                  line_gclk;
  logic [POINTER_BITS-1:0]                 issue_pointer;
  logic [POINTER_BITS-1:0]                 fill_pointer;
  logic [QUEUE_DEPTH-1:0]                  head;
  logic [POINTER_BITS:0]                   occupancy;
  logic                                    fill_full;

  // Head of the queue
  logic                                    head_full;
  logic [41:0]                             head_addr;
  logic [1:0]                              head_stream;
  logic [INDEX_BITS-1:0]                   head_index;
  logic [511:0]                            head_data;
  logic [63:0]                             head_mask;

  // Write tag pool
  logic [WRITE_TAGS-1:0]                   outstanding;
  logic [WRITE_TAGS-1:0]                   held;
  logic                                    pick_found;
  logic [TAG_BITS-1:0]                     pick_tag;
  logic                                    offer_load;
  logic                                    offer_valid;
  logic [TAG_BITS-1:0]                     offer_tag;
  logic                                    spare_valid;
  logic [TAG_BITS-1:0]                     spare_tag;

  // Outstanding writes by tag
  logic [WRITE_TAGS-1:0][1:0]              tag_stream;
  logic [WRITE_TAGS-1:0][INDEX_BITS-1:0]   tag_entry;
  logic                                    sent;
  logic [TAG_BITS-1:0]                     sent_tag;
  logic [1:0]                              sent_stream;
  logic [INDEX_BITS-1:0]                   sent_index;

  // Write responses
  logic                                    response_seen;
  logic [13:0]                             response_tag;
  logic [TAG_BITS-1:0]                     response_index;
  logic                                    response_known;
  logic                                    response_taken;

  // Drop points from lane 0 east and from lane 7 west
  assign west_data[0] = dr_data[0];
  assign west_mask[0] = dr_mask[0];
  assign east_data[7] = dr_data[7];
  assign east_mask[7] = dr_mask[7];

  for (genvar lane = 1; lane < 4; lane++) begin : g_west
    assign west_data[lane] = west_data[lane-1] | dr_data[lane];
    assign west_mask[lane] = west_mask[lane-1] | dr_mask[lane];
  end

  for (genvar lane = 6; lane >= 4; lane--) begin : g_east
    assign east_data[lane] = east_data[lane+1] | dr_data[lane];
    assign east_mask[lane] = east_mask[lane+1] | dr_mask[lane];
  end

  assign merged_data = west_data[3] | east_data[4];
  assign merged_mask = west_mask[3] | east_mask[4];

  // The lanes' lines come back a fixed time after the drain register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
    end else begin
      arrival <= {arrival[ARRIVAL-2:0], line_issue};
    end
  end

  assign arrive = arrival[ARRIVAL-1];

  // Write the header at issue, data and mask on arrival
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    vlsu_clock_gate u_header_gate (
      .clk     (clk),
      .en      (line_issue && (issue_pointer == POINTER_BITS'(k))),
      .test_en (scan_en),
      .gclk    (header_gclk[k])
    );

    vlsu_clock_gate u_line_gate (
      .clk     (clk),
      .en      (arrive && (fill_pointer == POINTER_BITS'(k))),
      .test_en (scan_en),
      .gclk    (line_gclk[k])
    );

    logic [41:0]           addr_q;
    logic [1:0]            stream_q;
    logic [INDEX_BITS-1:0] index_q;
    logic [511:0]          data_q;
    logic [63:0]           mask_q;

    always_ff @(posedge header_gclk[k]) begin
      addr_q <= line_addr;
      stream_q <= line_stream;
      index_q <= line_entry;
    end

    always_ff @(posedge line_gclk[k]) begin
      data_q <= merged_data;
      mask_q <= merged_mask;
    end

    assign entry_addr[k] = addr_q;
    assign entry_stream[k] = stream_q;
    assign entry_index[k] = index_q;
    assign entry_data[k] = data_q;
    assign entry_mask[k] = mask_q;
  end

  // Queue pointers. The head is one-hot, so that its select never leaves
  // the queue when the depth is not a power of two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      issue_pointer <= '0;
      fill_pointer <= '0;
      head <= QUEUE_DEPTH'(1);
      occupancy <= '0;
    end else begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (arrive && fill_pointer == POINTER_BITS'(k)) begin
          full[k] <= 1'b1;
        end else if (depart && head[k]) begin
          full[k] <= 1'b0;
        end
      end
      if (line_issue) begin
        issue_pointer <= step(issue_pointer);
      end
      if (arrive) begin
        fill_pointer <= step(fill_pointer);
      end
      if (depart) begin
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      end
      occupancy <= occupancy + (POINTER_BITS + 1)'(line_issue) - (POINTER_BITS + 1)'(depart);
    end
  end

  function automatic logic [POINTER_BITS-1:0] step(logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Select the head entry
  always_comb begin
    head_full = 1'b0;
    head_addr = '0;
    head_stream = '0;
    head_index = '0;
    head_data = '0;
    head_mask = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      head_full = head_full | (head[k] & full[k]);
      head_addr = head_addr | ({42{head[k]}} & entry_addr[k]);
      head_stream = head_stream | ({2{head[k]}} & entry_stream[k]);
      head_index = head_index | ({INDEX_BITS{head[k]}} & entry_index[k]);
      head_data = head_data | ({512{head[k]}} & entry_data[k]);
      head_mask = head_mask | ({64{head[k]}} & entry_mask[k]);
    end
  end

  // Pick the lowest free tag each cycle. The picked tag waits in the spare
  // register and then in the offer register beside the port, so that a write
  // can leave with a tag in every cycle although the pick takes a cycle.
  always_comb begin
    for (int t = 0; t < WRITE_TAGS; t++) begin
      held[t] = outstanding[t] || (offer_valid && offer_tag == TAG_BITS'(t)) ||
                (spare_valid && spare_tag == TAG_BITS'(t)) || (sent && sent_tag == TAG_BITS'(t));
    end
  end

  vlsu_lead_one #(
    .WIDTH (WRITE_TAGS)
  ) u_free_tag (
    .bits  (~held),
    .found (pick_found),
    .index (pick_tag)
  );

  assign offer_load = !offer_valid || depart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (offer_load) begin
        offer_valid <= spare_valid || pick_found;
      end
      if (offer_load || !spare_valid) begin
        spare_valid <= spare_valid ? pick_found : (pick_found && !offer_load);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_tag <= spare_valid ? spare_tag : pick_tag;
    end
    if (spare_valid ? offer_load : !offer_load) begin
      spare_tag <= pick_tag;
    end
  end

  // Write port
  assign mem_wr_req_valid = head_full & offer_valid & rst_n_raw;
  assign mem_wr_req_addr = head_addr;
  assign mem_wr_req_tag = {head_stream, {(12 - TAG_BITS){1'b0}}, offer_tag};
  assign mem_wr_req_data = head_data;
  assign mem_wr_req_mask = head_mask;
  assign depart = mem_wr_req_valid & mem_wr_req_ready;

  // Note the departed write in the tag table one cycle later. Its response
  // can be looked up no earlier than the cycle after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= depart;
    end
  end

  always_ff @(posedge clk) begin
    if (depart) begin
      sent_tag <= offer_tag;
      sent_stream <= head_stream;
      sent_index <= head_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int t = 0; t < WRITE_TAGS; t++) begin
        if (sent && sent_tag == TAG_BITS'(t)) begin
          outstanding[t] <= 1'b1;
        end else if (response_taken && response_index == TAG_BITS'(t)) begin
          outstanding[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < WRITE_TAGS; t++) begin
      if (sent && sent_tag == TAG_BITS'(t)) begin
        tag_stream[t] <= sent_stream;
        tag_entry[t] <= sent_index;
      end
    end
  end

  // Register the responses. The port is ready from the first edge after
  // rst_n rises, so the response register runs free of the synchronized
  // reset, and a response in those cycles is flagged as stale.
  assign mem_wr_rsp_ready = rst_n_raw;

  always_ff @(posedge clk) begin
    response_seen <= mem_wr_rsp_valid & mem_wr_rsp_ready;
    response_tag <= mem_wr_rsp_tag;
  end

  // Free the tag of a known response and count it at its table entry
  assign response_index = response_tag[TAG_BITS-1:0];
  assign response_known = outstanding[response_index] && (tag_stream[response_index] == response_tag[13:12]) &&
                          (response_tag[11:TAG_BITS] == '0);
  assign response_taken = response_seen && response_known && rst_n;
  assign write_stale = response_seen && !response_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ack <= 1'b0;
    end else begin
      write_ack <= response_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (response_taken) begin
      write_ack_entry <= tag_entry[response_index];
    end
  end

  // The drain credits keep the queue from overflowing
  queue_no_overflow : assert property (@(posedge clk) disable iff (rst_n_raw !== 1'b1 || rst_n !== 1'b1)
    occupancy <= (POINTER_BITS + 1)'(QUEUE_DEPTH));

  always_comb begin
    fill_full = 1'b0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      fill_full = fill_full | (full[k] && fill_pointer == POINTER_BITS'(k));
    end
  end

  queue_no_overwrite : assert property (@(posedge clk) disable iff (rst_n_raw !== 1'b1 || rst_n !== 1'b1)
    !arrive || !fill_full);

  // A write leaves only with a tag that no other write holds
  tag_unique : assert property (@(posedge clk) disable iff (rst_n_raw !== 1'b1 || rst_n !== 1'b1)
    !depart || !outstanding[offer_tag]);

endmodule
