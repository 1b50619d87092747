// Vector load-store unit

module vlsu
  import vlsu_pkg::*;
#(
  parameter int TAG_ENTRIES = 16
) (
  // Clocks and resets
  input  logic                   clk,
  // The assertions read the raw reset as well, to stay quiet before it acts
  // verilator lint_off SYNCASYNCNET
  input  logic                   rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                   hclk,
  input  logic                   hresetn,

  // Memory read port
  output logic                   mem_rd_req_valid,
  input  logic                   mem_rd_req_ready,
  output logic [41:0]            mem_rd_req_addr,
  output logic [13:0]            mem_rd_req_tag,
  input  logic                   mem_rd_rsp_valid,
  output logic                   mem_rd_rsp_ready,
  input  logic [511:0]           mem_rd_rsp_data,
  input  logic [13:0]            mem_rd_rsp_tag,

  // Memory write port
  output logic                   mem_wr_req_valid,
  input  logic                   mem_wr_req_ready,
  output logic [41:0]            mem_wr_req_addr,
  output logic [511:0]           mem_wr_req_data,
  output logic [63:0]            mem_wr_req_mask,
  output logic [13:0]            mem_wr_req_tag,
  input  logic                   mem_wr_rsp_valid,
  output logic                   mem_wr_rsp_ready,
  input  logic [13:0]            mem_wr_rsp_tag,

  // Load chaining ports
  output logic [7:0]             chn_ld_valid,
  output logic [511:0]           chn_ld_data,
  output logic [15:0]            chn_ld_stream,
  output logic [7:0]             chn_ld_last,
  input  logic [31:0]            chn_ld_ready,

  // Store chaining ports
  input  logic [7:0]             chn_st_valid,
  input  logic [511:0]           chn_st_data,
  input  logic [15:0]            chn_st_stream,
  input  logic [7:0]             chn_st_last,
  output logic [31:0]            chn_st_ready,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // Scan, stitched after placement
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int INDEX_BITS = $clog2(TAG_ENTRIES);

  // Four lines in the lanes, one in the merge, one at the port and the
  // cycle that returns the credit: the drain loop is this many lines long.
  localparam int QUEUE_DEPTH = DRAIN_LATENCY + 3;

  logic                                core_rst_n;
  logic [LANES-1:0]                    lane_rst_n;

  // Command crossing
  logic                                command_ready;
  logic                                command_launch;
  logic                                command_clear;
  logic [1:0]                          command_stream;
  logic [47:0]                         command_base;
  logic [31:0]                         command_stride;
  logic [19:0]                         command_count;
  logic [1:0]                          command_width;
  logic                                command_store;
  logic                                command_done;
  logic [2:0]                          command_code;
  logic                                command_lost;
  logic [3:0]                          status_busy;
  logic [3:0]                          status_last_err;
  logic                                status_stale;
  logic                                status_core_reset;
  logic                                cmd_valid;
  logic                                cmd_clear;
  logic [1:0]                          cmd_stream;
  logic [47:0]                         cmd_base;
  logic [31:0]                         cmd_stride;
  logic [19:0]                         cmd_count;
  logic [1:0]                          cmd_width;
  logic                                cmd_store;
  logic                                cmd_resp_valid;
  logic [2:0]                          cmd_resp_code;
  logic                                stale_clear;
  logic                                stale;

  // Stream table
  logic [STREAMS-1:0]                  busy;
  logic [STREAMS-1:0]                  last_error;
  logic [STREAMS-1:0]                  store;
  logic [STREAMS-1:0]                  negative;
  logic [STREAMS-1:0]                  unit_up;
  logic [STREAMS-1:0]                  unit_down;
  logic [STREAMS-1:0]                  long_stride;
  logic [STREAMS-1:0][1:0]             width;
  logic [STREAMS-1:0][31:0]            stride;
  logic [STREAMS-1:0][13:0]            last_group;
  logic [STREAMS-1:0][6:0]             last_count;
  logic [STREAMS-1:0][3:0]             entry_groups;
  logic [STREAMS-1:0][STREAMS-1:0]     older;
  logic                                start;
  logic [1:0]                          start_stream;
  logic                                start_negative;
  logic [47:0]                         start_base;
  logic [47:0]                         start_near;
  logic [47:0]                         start_far;
  logic [47:0]                         start_group_low;
  logic [47:0]                         start_group_high;

  // Cursors
  logic [STREAMS-1:0]                  cursor_advance;
  logic [STREAMS-1:0]                  cursor_ready;
  logic [STREAMS-1:0][47:0]            cursor_address;
  logic [STREAMS-1:0][5:0]             cursor_element;
  logic [STREAMS-1:0][5:0]             cursor_line;
  logic [STREAMS-1:0][6:0]             cursor_count;
  logic [STREAMS-1:0]                  cursor_first;
  logic [STREAMS-1:0]                  cursor_last;
  logic [STREAMS-1:0]                  cursor_done;

  // Range-tag table
  logic [STREAMS-1:0]                  group_enter;
  logic [STREAMS-1:0]                  load_group_done;
  logic [STREAMS-1:0]                  next_clear;
  logic [STREAMS-1:0]                  entry_ok;
  logic [STREAMS-1:0][INDEX_BITS-1:0]  entry_index;
  logic [STREAMS-1:0]                  store_idle;
  logic [STREAMS-1:0][47:0]            footprint_low;
  logic [STREAMS-1:0][47:0]            footprint_high;
  logic [STREAMS-1:0]                  footprint_valid;
  logic [STREAMS-1:0][6:0]             read_ahead;
  logic [STREAMS-1:0]                  load_group_taken;

  // Load side
  logic [STREAMS-1:0]                  slot_ok;
  logic [STREAMS-1:0][5:0]             slot_choice;
  logic [STREAMS-1:0]                  load_idle;
  logic [STREAMS-1:0]                  read_advance;
  logic [STREAMS-1:0]                  read_enter;
  logic                                alloc;
  logic [1:0]                          alloc_stream;
  logic [5:0]                          alloc_slot;
  logic                                issue;
  logic [1:0]                          issue_stream;
  logic [STREAMS-1:0]                  room;

  // Store side
  logic [STREAMS-1:0]                  group_release;
  logic [STREAMS-1:0]                  drain_advance;
  logic                                pick_valid;
  logic [1:0]                          pick_stream;
  logic [3:0]                          pick_slot;
  logic [INDEX_BITS-1:0]               pick_entry;
  logic                                pick_take;
  logic                                slot_free;
  logic [3:0]                          slot_free_index;
  logic [1:0]                          slot_free_stream;
  logic                                drain_issue;
  logic [INDEX_BITS-1:0]               drain_entry;
  logic                                drain_group_last;
  logic                                depart;
  logic                                line_issue;
  logic [41:0]                         line_addr;
  logic [1:0]                          line_stream;
  logic [INDEX_BITS-1:0]               line_entry;
  logic                                write_ack;
  logic [INDEX_BITS-1:0]               write_ack_entry;
  logic                                write_stale;

  // Line broadcast
  logic                                west_valid;
  logic [511:0]                        west_data;
  logic [1:0]                          west_stream;
  logic [5:0]                          west_slot;
  logic [5:0]                          west_first;
  logic [6:0]                          west_count;
  logic [5:0]                          west_offset;
  logic [5:0]                          west_stride;
  logic [1:0]                          west_width;
  logic                                west_last;
  logic                                east_valid;
  logic [511:0]                        east_data;
  logic [1:0]                          east_stream;
  logic [5:0]                          east_slot;
  logic [5:0]                          east_first;
  logic [6:0]                          east_count;
  logic [5:0]                          east_offset;
  logic [5:0]                          east_stride;
  logic [1:0]                          east_width;
  logic                                east_last;

  // Lane wakeup, allocation and drain
  logic [LANES-1:0]                    wk_ld_done;
  logic [LANES-1:0][5:0]               wk_ld_done_slot;
  logic [LANES-1:0]                    wk_ld_free;
  logic [LANES-1:0][5:0]               wk_ld_free_slot;
  logic                                wk_ld_rel;
  logic [5:0]                          wk_ld_rel_slot;
  logic [1:0]                          wk_ld_rel_stream;
  logic                                st_alloc;
  logic [3:0]                          st_alloc_slot;
  logic [1:0]                          st_alloc_stream;
  logic [6:0]                          st_alloc_count;
  logic [1:0]                          st_alloc_width;
  logic [LANES-1:0]                    wk_st_done;
  logic [LANES-1:0][3:0]               wk_st_done_slot;
  logic [LANES-1:0]                    st_last_err;
  logic [LANES-1:0][1:0]               st_last_err_stream;
  logic                                dr_valid;
  logic [3:0]                          dr_slot;
  logic [5:0]                          dr_first;
  logic [6:0]                          dr_count;
  logic [5:0]                          dr_offset;
  logic [5:0]                          dr_stride;
  logic [1:0]                          dr_width;
  logic                                dr_last;
  logic [LANES-1:0][511:0]             dr_data;
  logic [LANES-1:0][63:0]              dr_mask;
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0][5:0]               lane_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // Core reset, and one register for each lane's reset beside the lane
  vlsu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  always_ff @(posedge clk) begin
    lane_rst_n <= {LANES{core_rst_n}};
  end

  // AHB-Lite registers and the command crossing
  vlsu_ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .command_ready     (command_ready),
    .command_launch    (command_launch),
    .command_clear     (command_clear),
    .command_stream    (command_stream),
    .command_base      (command_base),
    .command_stride    (command_stride),
    .command_count     (command_count),
    .command_width     (command_width),
    .command_store     (command_store),
    .command_done      (command_done),
    .command_code      (command_code),
    .command_lost      (command_lost),
    .status_busy       (status_busy),
    .status_last_err   (status_last_err),
    .status_stale      (status_stale),
    .status_core_reset (status_core_reset)
  );

  vlsu_cmd_cdc u_cmd_cdc (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .command_ready     (command_ready),
    .command_launch    (command_launch),
    .command_clear     (command_clear),
    .command_stream    (command_stream),
    .command_base      (command_base),
    .command_stride    (command_stride),
    .command_count     (command_count),
    .command_width     (command_width),
    .command_store     (command_store),
    .command_done      (command_done),
    .command_code      (command_code),
    .command_lost      (command_lost),
    .status_busy       (status_busy),
    .status_last_err   (status_last_err),
    .status_stale      (status_stale),
    .status_core_reset (status_core_reset),
    .cmd_valid         (cmd_valid),
    .cmd_clear         (cmd_clear),
    .cmd_stream        (cmd_stream),
    .cmd_base          (cmd_base),
    .cmd_stride        (cmd_stride),
    .cmd_count         (cmd_count),
    .cmd_width         (cmd_width),
    .cmd_store         (cmd_store),
    .cmd_resp_valid    (cmd_resp_valid),
    .cmd_resp_code     (cmd_resp_code),
    .stream_busy       (busy),
    .stream_last_err   (last_error),
    .stale             (stale)
  );

  // Stream table
  vlsu_stream_table u_stream_table (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cmd_valid          (cmd_valid),
    .cmd_clear          (cmd_clear),
    .cmd_stream         (cmd_stream),
    .cmd_base           (cmd_base),
    .cmd_stride         (cmd_stride),
    .cmd_count          (cmd_count),
    .cmd_width          (cmd_width),
    .cmd_store          (cmd_store),
    .cmd_resp_valid     (cmd_resp_valid),
    .cmd_resp_code      (cmd_resp_code),
    .stale_clear        (stale_clear),
    .busy               (busy),
    .last_error         (last_error),
    .store              (store),
    .negative           (negative),
    .unit_up            (unit_up),
    .unit_down          (unit_down),
    .long_stride        (long_stride),
    .width              (width),
    .stride             (stride),
    .last_group         (last_group),
    .last_count         (last_count),
    .entry_groups       (entry_groups),
    .older              (older),
    .start              (start),
    .start_stream       (start_stream),
    .start_negative     (start_negative),
    .start_base         (start_base),
    .start_near         (start_near),
    .start_far          (start_far),
    .start_group_low    (start_group_low),
    .start_group_high   (start_group_high),
    .cursor_done        (cursor_done),
    .load_idle          (load_idle),
    .store_idle         (store_idle),
    .st_last_err        (st_last_err),
    .st_last_err_stream (st_last_err_stream),
    .footprint_low      (footprint_low),
    .footprint_high     (footprint_high),
    .footprint_valid    (footprint_valid),
    .read_ahead         (read_ahead)
  );

  // One address walk for each stream, read or drained
  assign cursor_advance = read_advance | drain_advance;

  for (genvar s = 0; s < STREAMS; s++) begin : g_cursor
    vlsu_stream_cursor u_cursor (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .start       (start && (start_stream == 2'(s))),
      .start_base  (start_base),
      .stride      (stride[s]),
      .width       (width[s]),
      .unit_up     (unit_up[s]),
      .unit_down   (unit_down[s]),
      .long_stride (long_stride[s]),
      .last_group  (last_group[s]),
      .last_count  (last_count[s]),
      .advance     (cursor_advance[s]),
      .ready       (cursor_ready[s]),
      .address     (cursor_address[s]),
      .element     (cursor_element[s]),
      .line_index  (cursor_line[s]),
      .count       (cursor_count[s]),
      .group_first (cursor_first[s]),
      .group_last  (cursor_last[s]),
      .done        (cursor_done[s])
    );
  end

  // Range-tag table
  assign group_enter = read_enter | group_release;

  vlsu_range_table #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_range_table (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .busy             (busy),
    .store            (store),
    .negative         (negative),
    .stride           (stride),
    .last_group       (last_group),
    .entry_groups     (entry_groups),
    .older            (older),
    .start            (start),
    .start_stream     (start_stream),
    .start_negative   (start_negative),
    .start_near       (start_near),
    .start_far        (start_far),
    .start_group_low  (start_group_low),
    .start_group_high (start_group_high),
    .group_enter      (group_enter),
    .load_group_done  (load_group_done),
    .load_group_taken (load_group_taken),
    .drain_issue      (drain_issue),
    .drain_entry      (drain_entry),
    .drain_group_last (drain_group_last),
    .write_ack        (write_ack),
    .write_ack_entry  (write_ack_entry),
    .next_clear       (next_clear),
    .entry_ok         (entry_ok),
    .entry_index      (entry_index),
    .store_idle       (store_idle),
    .footprint_low    (footprint_low),
    .footprint_high   (footprint_high),
    .footprint_valid  (footprint_valid),
    .read_ahead       (read_ahead)
  );

  // Load slots and wakeup
  vlsu_load_wakeup u_load_wakeup (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_n_raw        (rst_n),
    .busy             (busy),
    .store            (store),
    .older            (older),
    .alloc            (alloc),
    .alloc_stream     (alloc_stream),
    .alloc_slot       (alloc_slot),
    .slot_ok          (slot_ok),
    .slot_choice      (slot_choice),
    .wk_ld_done       (wk_ld_done),
    .wk_ld_done_slot  (wk_ld_done_slot),
    .wk_ld_free       (wk_ld_free),
    .wk_ld_free_slot  (wk_ld_free_slot),
    .wk_ld_rel        (wk_ld_rel),
    .wk_ld_rel_slot   (wk_ld_rel_slot),
    .wk_ld_rel_stream (wk_ld_rel_stream),
    .load_idle        (load_idle),
    .group_taken      (load_group_taken)
  );

  // Read requests
  vlsu_read_gen u_read_gen (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_n_raw        (rst_n),
    .busy             (busy),
    .store            (store),
    .cursor_ready     (cursor_ready),
    .cursor_address   (cursor_address),
    .cursor_line      (cursor_line),
    .cursor_first     (cursor_first),
    .next_clear       (next_clear),
    .slot_ok          (slot_ok),
    .slot_choice      (slot_choice),
    .room             (room),
    .advance          (read_advance),
    .group_enter      (read_enter),
    .alloc            (alloc),
    .alloc_stream     (alloc_stream),
    .alloc_slot       (alloc_slot),
    .issue            (issue),
    .issue_stream     (issue_stream),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_req_addr  (mem_rd_req_addr),
    .mem_rd_req_tag   (mem_rd_req_tag)
  );

  // Read responses to the lanes
  vlsu_read_path u_read_path (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_n_raw        (rst_n),
    .scan_en          (scan_en),
    .store            (store),
    .unit_up          (unit_up),
    .unit_down        (unit_down),
    .long_stride      (long_stride),
    .width            (width),
    .stride           (stride),
    .last_group       (last_group),
    .last_count       (last_count),
    .cursor_done      (cursor_done),
    .start            (start),
    .start_stream     (start_stream),
    .start_offset     (start_base[5:0]),
    .issue            (issue),
    .issue_stream     (issue_stream),
    .room             (room),
    .group_done       (load_group_done),
    .stale_clear      (stale_clear),
    .write_stale      (write_stale),
    .stale            (stale),
    .mem_rd_rsp_valid (mem_rd_rsp_valid),
    .mem_rd_rsp_ready (mem_rd_rsp_ready),
    .mem_rd_rsp_data  (mem_rd_rsp_data),
    .mem_rd_rsp_tag   (mem_rd_rsp_tag),
    .west_valid       (west_valid),
    .west_data        (west_data),
    .west_stream      (west_stream),
    .west_slot        (west_slot),
    .west_first       (west_first),
    .west_count       (west_count),
    .west_offset      (west_offset),
    .west_stride      (west_stride),
    .west_width       (west_width),
    .west_last        (west_last),
    .east_valid       (east_valid),
    .east_data        (east_data),
    .east_stream      (east_stream),
    .east_slot        (east_slot),
    .east_first       (east_first),
    .east_count       (east_count),
    .east_offset      (east_offset),
    .east_stride      (east_stride),
    .east_width       (east_width),
    .east_last        (east_last)
  );

  // Store slots and wakeup
  vlsu_store_wakeup #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_store_wakeup (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_n_raw        (rst_n),
    .busy             (busy),
    .store            (store),
    .older            (older),
    .width            (width),
    .last_group       (last_group),
    .last_count       (last_count),
    .start            (start),
    .start_stream     (start_stream),
    .wk_st_done       (wk_st_done),
    .wk_st_done_slot  (wk_st_done_slot),
    .st_alloc         (st_alloc),
    .st_alloc_slot    (st_alloc_slot),
    .st_alloc_stream  (st_alloc_stream),
    .st_alloc_count   (st_alloc_count),
    .st_alloc_width   (st_alloc_width),
    .next_clear       (next_clear),
    .entry_ok         (entry_ok),
    .entry_index      (entry_index),
    .group_release    (group_release),
    .pick_valid       (pick_valid),
    .pick_stream      (pick_stream),
    .pick_slot        (pick_slot),
    .pick_entry       (pick_entry),
    .pick_take        (pick_take),
    .slot_free        (slot_free),
    .slot_free_index  (slot_free_index),
    .slot_free_stream (slot_free_stream)
  );

  // Store drain
  vlsu_drain_gen #(
    .TAG_ENTRIES (TAG_ENTRIES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_drain_gen (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stride           (stride),
    .width            (width),
    .cursor_ready     (cursor_ready),
    .cursor_address   (cursor_address),
    .cursor_element   (cursor_element),
    .cursor_count     (cursor_count),
    .cursor_last      (cursor_last),
    .advance          (drain_advance),
    .pick_valid       (pick_valid),
    .pick_stream      (pick_stream),
    .pick_slot        (pick_slot),
    .pick_entry       (pick_entry),
    .pick_take        (pick_take),
    .slot_free        (slot_free),
    .slot_free_index  (slot_free_index),
    .slot_free_stream (slot_free_stream),
    .drain_issue      (drain_issue),
    .drain_entry      (drain_entry),
    .drain_group_last (drain_group_last),
    .depart           (depart),
    .line_issue       (line_issue),
    .line_addr        (line_addr),
    .line_stream      (line_stream),
    .line_entry       (line_entry),
    .dr_valid         (dr_valid),
    .dr_slot          (dr_slot),
    .dr_first         (dr_first),
    .dr_count         (dr_count),
    .dr_offset        (dr_offset),
    .dr_stride        (dr_stride),
    .dr_width         (dr_width),
    .dr_last          (dr_last)
  );

  // Merge and write port
  vlsu_write_path #(
    .TAG_ENTRIES (TAG_ENTRIES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_write_path (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_n_raw        (rst_n),
    .scan_en          (scan_en),
    .dr_data          (dr_data),
    .dr_mask          (dr_mask),
    .line_issue       (line_issue),
    .line_addr        (line_addr),
    .line_stream      (line_stream),
    .line_entry       (line_entry),
    .depart           (depart),
    .write_ack        (write_ack),
    .write_ack_entry  (write_ack_entry),
    .write_stale      (write_stale),
    .mem_wr_req_valid (mem_wr_req_valid),
    .mem_wr_req_ready (mem_wr_req_ready),
    .mem_wr_req_addr  (mem_wr_req_addr),
    .mem_wr_req_data  (mem_wr_req_data),
    .mem_wr_req_mask  (mem_wr_req_mask),
    .mem_wr_req_tag   (mem_wr_req_tag),
    .mem_wr_rsp_valid (mem_wr_rsp_valid),
    .mem_wr_rsp_ready (mem_wr_rsp_ready),
    .mem_wr_rsp_tag   (mem_wr_rsp_tag)
  );

  // Lane 0
  vlsu_lane u_lane0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_rst_n         (lane_rst_n[0]),
    .lane_id            (3'd0),
    .ln_valid           (west_valid),
    .ln_data            (west_data),
    .ln_stream          (west_stream),
    .ln_slot            (west_slot),
    .ln_first           (west_first),
    .ln_count           (west_count),
    .ln_offset          (west_offset),
    .ln_stride          (west_stride),
    .ln_width           (west_width),
    .ln_last            (west_last),
    .wk_ld_done         (wk_ld_done[0]),
    .wk_ld_done_slot    (wk_ld_done_slot[0]),
    .wk_ld_rel          (wk_ld_rel),
    .wk_ld_rel_slot     (wk_ld_rel_slot),
    .wk_ld_rel_stream   (wk_ld_rel_stream),
    .wk_ld_free         (wk_ld_free[0]),
    .wk_ld_free_slot    (wk_ld_free_slot[0]),
    .st_alloc           (st_alloc),
    .st_alloc_slot      (st_alloc_slot),
    .st_alloc_stream    (st_alloc_stream),
    .st_alloc_count     (st_alloc_count),
    .st_alloc_width     (st_alloc_width),
    .wk_st_done         (wk_st_done[0]),
    .wk_st_done_slot    (wk_st_done_slot[0]),
    .st_last_err        (st_last_err[0]),
    .st_last_err_stream (st_last_err_stream[0]),
    .dr_valid           (dr_valid),
    .dr_slot            (dr_slot),
    .dr_first           (dr_first),
    .dr_count           (dr_count),
    .dr_offset          (dr_offset),
    .dr_stride          (dr_stride),
    .dr_width           (dr_width),
    .dr_last            (dr_last),
    .dr_data            (dr_data[0]),
    .dr_mask            (dr_mask[0]),
    .chn_ld_valid       (chn_ld_valid[0]),
    .chn_ld_data        (chn_ld_data[63:0]),
    .chn_ld_stream      (chn_ld_stream[1:0]),
    .chn_ld_last        (chn_ld_last[0]),
    .chn_ld_ready       (chn_ld_ready[3:0]),
    .chn_st_valid       (chn_st_valid[0]),
    .chn_st_data        (chn_st_data[63:0]),
    .chn_st_stream      (chn_st_stream[1:0]),
    .chn_st_last        (chn_st_last[0]),
    .chn_st_ready       (chn_st_ready[3:0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:0]),
    .scan_out           (lane_scan_out[0])
  );

  // Lane 1
  vlsu_lane u_lane1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_rst_n         (lane_rst_n[1]),
    .lane_id            (3'd1),
    .ln_valid           (west_valid),
    .ln_data            (west_data),
    .ln_stream          (west_stream),
    .ln_slot            (west_slot),
    .ln_first           (west_first),
    .ln_count           (west_count),
    .ln_offset          (west_offset),
    .ln_stride          (west_stride),
    .ln_width           (west_width),
    .ln_last            (west_last),
    .wk_ld_done         (wk_ld_done[1]),
    .wk_ld_done_slot    (wk_ld_done_slot[1]),
    .wk_ld_rel          (wk_ld_rel),
    .wk_ld_rel_slot     (wk_ld_rel_slot),
    .wk_ld_rel_stream   (wk_ld_rel_stream),
    .wk_ld_free         (wk_ld_free[1]),
    .wk_ld_free_slot    (wk_ld_free_slot[1]),
    .st_alloc           (st_alloc),
    .st_alloc_slot      (st_alloc_slot),
    .st_alloc_stream    (st_alloc_stream),
    .st_alloc_count     (st_alloc_count),
    .st_alloc_width     (st_alloc_width),
    .wk_st_done         (wk_st_done[1]),
    .wk_st_done_slot    (wk_st_done_slot[1]),
    .st_last_err        (st_last_err[1]),
    .st_last_err_stream (st_last_err_stream[1]),
    .dr_valid           (dr_valid),
    .dr_slot            (dr_slot),
    .dr_first           (dr_first),
    .dr_count           (dr_count),
    .dr_offset          (dr_offset),
    .dr_stride          (dr_stride),
    .dr_width           (dr_width),
    .dr_last            (dr_last),
    .dr_data            (dr_data[1]),
    .dr_mask            (dr_mask[1]),
    .chn_ld_valid       (chn_ld_valid[1]),
    .chn_ld_data        (chn_ld_data[127:64]),
    .chn_ld_stream      (chn_ld_stream[3:2]),
    .chn_ld_last        (chn_ld_last[1]),
    .chn_ld_ready       (chn_ld_ready[7:4]),
    .chn_st_valid       (chn_st_valid[1]),
    .chn_st_data        (chn_st_data[127:64]),
    .chn_st_stream      (chn_st_stream[3:2]),
    .chn_st_last        (chn_st_last[1]),
    .chn_st_ready       (chn_st_ready[7:4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:6]),
    .scan_out           (lane_scan_out[1])
  );

  // Lane 2
  vlsu_lane u_lane2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_rst_n         (lane_rst_n[2]),
    .lane_id            (3'd2),
    .ln_valid           (west_valid),
    .ln_data            (west_data),
    .ln_stream          (west_stream),
    .ln_slot            (west_slot),
    .ln_first           (west_first),
    .ln_count           (west_count),
    .ln_offset          (west_offset),
    .ln_stride          (west_stride),
    .ln_width           (west_width),
    .ln_last            (west_last),
    .wk_ld_done         (wk_ld_done[2]),
    .wk_ld_done_slot    (wk_ld_done_slot[2]),
    .wk_ld_rel          (wk_ld_rel),
    .wk_ld_rel_slot     (wk_ld_rel_slot),
    .wk_ld_rel_stream   (wk_ld_rel_stream),
    .wk_ld_free         (wk_ld_free[2]),
    .wk_ld_free_slot    (wk_ld_free_slot[2]),
    .st_alloc           (st_alloc),
    .st_alloc_slot      (st_alloc_slot),
    .st_alloc_stream    (st_alloc_stream),
    .st_alloc_count     (st_alloc_count),
    .st_alloc_width     (st_alloc_width),
    .wk_st_done         (wk_st_done[2]),
    .wk_st_done_slot    (wk_st_done_slot[2]),
    .st_last_err        (st_last_err[2]),
    .st_last_err_stream (st_last_err_stream[2]),
    .dr_valid           (dr_valid),
    .dr_slot            (dr_slot),
    .dr_first           (dr_first),
    .dr_count           (dr_count),
    .dr_offset          (dr_offset),
    .dr_stride          (dr_stride),
    .dr_width           (dr_width),
    .dr_last            (dr_last),
    .dr_data            (dr_data[2]),
    .dr_mask            (dr_mask[2]),
    .chn_ld_valid       (chn_ld_valid[2]),
    .chn_ld_data        (chn_ld_data[191:128]),
    .chn_ld_stream      (chn_ld_stream[5:4]),
    .chn_ld_last        (chn_ld_last[2]),
    .chn_ld_ready       (chn_ld_ready[11:8]),
    .chn_st_valid       (chn_st_valid[2]),
    .chn_st_data        (chn_st_data[191:128]),
    .chn_st_stream      (chn_st_stream[5:4]),
    .chn_st_last        (chn_st_last[2]),
    .chn_st_ready       (chn_st_ready[11:8]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[17:12]),
    .scan_out           (lane_scan_out[2])
  );

  // Lane 3
  vlsu_lane u_lane3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_rst_n         (lane_rst_n[3]),
    .lane_id            (3'd3),
    .ln_valid           (west_valid),
    .ln_data            (west_data),
    .ln_stream          (west_stream),
    .ln_slot            (west_slot),
    .ln_first           (west_first),
    .ln_count           (west_count),
    .ln_offset          (west_offset),
    .ln_stride          (west_stride),
    .ln_width           (west_width),
    .ln_last            (west_last),
    .wk_ld_done         (wk_ld_done[3]),
    .wk_ld_done_slot    (wk_ld_done_slot[3]),
    .wk_ld_rel          (wk_ld_rel),
    .wk_ld_rel_slot     (wk_ld_rel_slot),
    .wk_ld_rel_stream   (wk_ld_rel_stream),
    .wk_ld_free         (wk_ld_free[3]),
    .wk_ld_free_slot    (wk_ld_free_slot[3]),
    .st_alloc           (st_alloc),
    .st_alloc_slot      (st_alloc_slot),
    .st_alloc_stream    (st_alloc_stream),
    .st_alloc_count     (st_alloc_count),
    .st_alloc_width     (st_alloc_width),
    .wk_st_done         (wk_st_done[3]),
    .wk_st_done_slot    (wk_st_done_slot[3]),
    .st_last_err        (st_last_err[3]),
    .st_last_err_stream (st_last_err_stream[3]),
    .dr_valid           (dr_valid),
    .dr_slot            (dr_slot),
    .dr_first           (dr_first),
    .dr_count           (dr_count),
    .dr_offset          (dr_offset),
    .dr_stride          (dr_stride),
    .dr_width           (dr_width),
    .dr_last            (dr_last),
    .dr_data            (dr_data[3]),
    .dr_mask            (dr_mask[3]),
    .chn_ld_valid       (chn_ld_valid[3]),
    .chn_ld_data        (chn_ld_data[255:192]),
    .chn_ld_stream      (chn_ld_stream[7:6]),
    .chn_ld_last        (chn_ld_last[3]),
    .chn_ld_ready       (chn_ld_ready[15:12]),
    .chn_st_valid       (chn_st_valid[3]),
    .chn_st_data        (chn_st_data[255:192]),
    .chn_st_stream      (chn_st_stream[7:6]),
    .chn_st_last        (chn_st_last[3]),
    .chn_st_ready       (chn_st_ready[15:12]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:18]),
    .scan_out           (lane_scan_out[3])
  );

  // Lane 4
  vlsu_lane u_lane4 (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_rst_n         (lane_rst_n[4]),
    .lane_id            (3'd4),
    .ln_valid           (east_valid),
    .ln_data            (east_data),
    .ln_stream          (east_stream),
    .ln_slot            (east_slot),
    .ln_first           (east_first),
    .ln_count           (east_count),
    .ln_offset          (east_offset),
    .ln_stride          (east_stride),
    .ln_width           (east_width),
    .ln_last            (east_last),
    .wk_ld_done         (wk_ld_done[4]),
    .wk_ld_done_slot    (wk_ld_done_slot[4]),
    .wk_ld_rel          (wk_ld_rel),
    .wk_ld_rel_slot     (wk_ld_rel_slot),
    .wk_ld_rel_stream   (wk_ld_rel_stream),
    .wk_ld_free         (wk_ld_free[4]),
    .wk_ld_free_slot    (wk_ld_free_slot[4]),
    .st_alloc           (st_alloc),
    .st_alloc_slot      (st_alloc_slot),
    .st_alloc_stream    (st_alloc_stream),
    .st_alloc_count     (st_alloc_count),
    .st_alloc_width     (st_alloc_width),
    .wk_st_done         (wk_st_done[4]),
    .wk_st_done_slot    (wk_st_done_slot[4]),
    .st_last_err        (st_last_err[4]),
    .st_last_err_stream (st_last_err_stream[4]),
    .dr_valid           (dr_valid),
    .dr_slot            (dr_slot),
    .dr_first           (dr_first),
    .dr_count           (dr_count),
    .dr_offset          (dr_offset),
    .dr_stride          (dr_stride),
    .dr_width           (dr_width),
    .dr_last            (dr_last),
    .dr_data            (dr_data[4]),
    .dr_mask            (dr_mask[4]),
    .chn_ld_valid       (chn_ld_valid[4]),
    .chn_ld_data        (chn_ld_data[319:256]),
    .chn_ld_stream      (chn_ld_stream[9:8]),
    .chn_ld_last        (chn_ld_last[4]),
    .chn_ld_ready       (chn_ld_ready[19:16]),
    .chn_st_valid       (chn_st_valid[4]),
    .chn_st_data        (chn_st_data[319:256]),
    .chn_st_stream      (chn_st_stream[9:8]),
    .chn_st_last        (chn_st_last[4]),
    .chn_st_ready       (chn_st_ready[19:16]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[29:24]),
    .scan_out           (lane_scan_out[4])
  );

  // Lane 5
  vlsu_lane u_lane5 (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_rst_n         (lane_rst_n[5]),
    .lane_id            (3'd5),
    .ln_valid           (east_valid),
    .ln_data            (east_data),
    .ln_stream          (east_stream),
    .ln_slot            (east_slot),
    .ln_first           (east_first),
    .ln_count           (east_count),
    .ln_offset          (east_offset),
    .ln_stride          (east_stride),
    .ln_width           (east_width),
    .ln_last            (east_last),
    .wk_ld_done         (wk_ld_done[5]),
    .wk_ld_done_slot    (wk_ld_done_slot[5]),
    .wk_ld_rel          (wk_ld_rel),
    .wk_ld_rel_slot     (wk_ld_rel_slot),
    .wk_ld_rel_stream   (wk_ld_rel_stream),
    .wk_ld_free         (wk_ld_free[5]),
    .wk_ld_free_slot    (wk_ld_free_slot[5]),
    .st_alloc           (st_alloc),
    .st_alloc_slot      (st_alloc_slot),
    .st_alloc_stream    (st_alloc_stream),
    .st_alloc_count     (st_alloc_count),
    .st_alloc_width     (st_alloc_width),
    .wk_st_done         (wk_st_done[5]),
    .wk_st_done_slot    (wk_st_done_slot[5]),
    .st_last_err        (st_last_err[5]),
    .st_last_err_stream (st_last_err_stream[5]),
    .dr_valid           (dr_valid),
    .dr_slot            (dr_slot),
    .dr_first           (dr_first),
    .dr_count           (dr_count),
    .dr_offset          (dr_offset),
    .dr_stride          (dr_stride),
    .dr_width           (dr_width),
    .dr_last            (dr_last),
    .dr_data            (dr_data[5]),
    .dr_mask            (dr_mask[5]),
    .chn_ld_valid       (chn_ld_valid[5]),
    .chn_ld_data        (chn_ld_data[383:320]),
    .chn_ld_stream      (chn_ld_stream[11:10]),
    .chn_ld_last        (chn_ld_last[5]),
    .chn_ld_ready       (chn_ld_ready[23:20]),
    .chn_st_valid       (chn_st_valid[5]),
    .chn_st_data        (chn_st_data[383:320]),
    .chn_st_stream      (chn_st_stream[11:10]),
    .chn_st_last        (chn_st_last[5]),
    .chn_st_ready       (chn_st_ready[23:20]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[35:30]),
    .scan_out           (lane_scan_out[5])
  );

  // Lane 6
  vlsu_lane u_lane6 (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_rst_n         (lane_rst_n[6]),
    .lane_id            (3'd6),
    .ln_valid           (east_valid),
    .ln_data            (east_data),
    .ln_stream          (east_stream),
    .ln_slot            (east_slot),
    .ln_first           (east_first),
    .ln_count           (east_count),
    .ln_offset          (east_offset),
    .ln_stride          (east_stride),
    .ln_width           (east_width),
    .ln_last            (east_last),
    .wk_ld_done         (wk_ld_done[6]),
    .wk_ld_done_slot    (wk_ld_done_slot[6]),
    .wk_ld_rel          (wk_ld_rel),
    .wk_ld_rel_slot     (wk_ld_rel_slot),
    .wk_ld_rel_stream   (wk_ld_rel_stream),
    .wk_ld_free         (wk_ld_free[6]),
    .wk_ld_free_slot    (wk_ld_free_slot[6]),
    .st_alloc           (st_alloc),
    .st_alloc_slot      (st_alloc_slot),
    .st_alloc_stream    (st_alloc_stream),
    .st_alloc_count     (st_alloc_count),
    .st_alloc_width     (st_alloc_width),
    .wk_st_done         (wk_st_done[6]),
    .wk_st_done_slot    (wk_st_done_slot[6]),
    .st_last_err        (st_last_err[6]),
    .st_last_err_stream (st_last_err_stream[6]),
    .dr_valid           (dr_valid),
    .dr_slot            (dr_slot),
    .dr_first           (dr_first),
    .dr_count           (dr_count),
    .dr_offset          (dr_offset),
    .dr_stride          (dr_stride),
    .dr_width           (dr_width),
    .dr_last            (dr_last),
    .dr_data            (dr_data[6]),
    .dr_mask            (dr_mask[6]),
    .chn_ld_valid       (chn_ld_valid[6]),
    .chn_ld_data        (chn_ld_data[447:384]),
    .chn_ld_stream      (chn_ld_stream[13:12]),
    .chn_ld_last        (chn_ld_last[6]),
    .chn_ld_ready       (chn_ld_ready[27:24]),
    .chn_st_valid       (chn_st_valid[6]),
    .chn_st_data        (chn_st_data[447:384]),
    .chn_st_stream      (chn_st_stream[13:12]),
    .chn_st_last        (chn_st_last[6]),
    .chn_st_ready       (chn_st_ready[27:24]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[41:36]),
    .scan_out           (lane_scan_out[6])
  );

  // Lane 7
  vlsu_lane u_lane7 (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_rst_n         (lane_rst_n[7]),
    .lane_id            (3'd7),
    .ln_valid           (east_valid),
    .ln_data            (east_data),
    .ln_stream          (east_stream),
    .ln_slot            (east_slot),
    .ln_first           (east_first),
    .ln_count           (east_count),
    .ln_offset          (east_offset),
    .ln_stride          (east_stride),
    .ln_width           (east_width),
    .ln_last            (east_last),
    .wk_ld_done         (wk_ld_done[7]),
    .wk_ld_done_slot    (wk_ld_done_slot[7]),
    .wk_ld_rel          (wk_ld_rel),
    .wk_ld_rel_slot     (wk_ld_rel_slot),
    .wk_ld_rel_stream   (wk_ld_rel_stream),
    .wk_ld_free         (wk_ld_free[7]),
    .wk_ld_free_slot    (wk_ld_free_slot[7]),
    .st_alloc           (st_alloc),
    .st_alloc_slot      (st_alloc_slot),
    .st_alloc_stream    (st_alloc_stream),
    .st_alloc_count     (st_alloc_count),
    .st_alloc_width     (st_alloc_width),
    .wk_st_done         (wk_st_done[7]),
    .wk_st_done_slot    (wk_st_done_slot[7]),
    .st_last_err        (st_last_err[7]),
    .st_last_err_stream (st_last_err_stream[7]),
    .dr_valid           (dr_valid),
    .dr_slot            (dr_slot),
    .dr_first           (dr_first),
    .dr_count           (dr_count),
    .dr_offset          (dr_offset),
    .dr_stride          (dr_stride),
    .dr_width           (dr_width),
    .dr_last            (dr_last),
    .dr_data            (dr_data[7]),
    .dr_mask            (dr_mask[7]),
    .chn_ld_valid       (chn_ld_valid[7]),
    .chn_ld_data        (chn_ld_data[511:448]),
    .chn_ld_stream      (chn_ld_stream[15:14]),
    .chn_ld_last        (chn_ld_last[7]),
    .chn_ld_ready       (chn_ld_ready[31:28]),
    .chn_st_valid       (chn_st_valid[7]),
    .chn_st_data        (chn_st_data[511:448]),
    .chn_st_stream      (chn_st_stream[15:14]),
    .chn_st_last        (chn_st_last[7]),
    .chn_st_ready       (chn_st_ready[31:28]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[47:42]),
    .scan_out           (lane_scan_out[7])
  );

  // Lane chains pass through; the top's own chains are stitched after placement
  assign scan_out[6*LANES-1:0] = lane_scan_out;
  assign scan_out[SCAN_CHAINS-1:6*LANES] = '0;

endmodule
