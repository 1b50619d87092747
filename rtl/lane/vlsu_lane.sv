// Lane partition of the load-store unit

module vlsu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_rst_n,
  input  logic [2:0]   lane_id,

  // Line broadcast
  input  logic         ln_valid,
  input  logic [511:0] ln_data,
  input  logic [1:0]   ln_stream,
  input  logic [5:0]   ln_slot,
  input  logic [5:0]   ln_first,
  input  logic [6:0]   ln_count,
  input  logic [5:0]   ln_offset,
  input  logic [5:0]   ln_stride,
  input  logic [1:0]   ln_width,
  input  logic         ln_last,

  // Load wakeup
  output logic         wk_ld_done,
  output logic [5:0]   wk_ld_done_slot,
  input  logic         wk_ld_rel,
  input  logic [5:0]   wk_ld_rel_slot,
  input  logic [1:0]   wk_ld_rel_stream,
  output logic         wk_ld_free,
  output logic [5:0]   wk_ld_free_slot,

  // Store allocation and wakeup
  input  logic         st_alloc,
  input  logic [3:0]   st_alloc_slot,
  input  logic [1:0]   st_alloc_stream,
  input  logic [6:0]   st_alloc_count,
  input  logic [1:0]   st_alloc_width,
  output logic         wk_st_done,
  output logic [3:0]   wk_st_done_slot,
  output logic         st_last_err,
  output logic [1:0]   st_last_err_stream,

  // Store drain
  input  logic         dr_valid,
  input  logic [3:0]   dr_slot,
  input  logic [5:0]   dr_first,
  input  logic [6:0]   dr_count,
  input  logic [5:0]   dr_offset,
  input  logic [5:0]   dr_stride,
  input  logic [1:0]   dr_width,
  input  logic         dr_last,
  output logic [511:0] dr_data,
  output logic [63:0]  dr_mask,

  // Load chaining port
  output logic         chn_ld_valid,
  output logic [63:0]  chn_ld_data,
  output logic [1:0]   chn_ld_stream,
  output logic         chn_ld_last,
  input  logic [3:0]   chn_ld_ready,

  // Store chaining port
  input  logic         chn_st_valid,
  input  logic [63:0]  chn_st_data,
  input  logic [1:0]   chn_st_stream,
  input  logic         chn_st_last,
  output logic [3:0]   chn_st_ready,

  // Scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]   scan_out
);

  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_final;

  logic [1:0]  done_stream;
  logic [3:0]  done_words;

  logic        release_hit;
  logic [3:0]  release_words;
  logic        release_read;
  logic        lookup_valid;
  logic [5:0]  lookup_slot;
  logic        lookup_hit;
  logic [3:0]  lookup_words;
  logic        lookup_read;
  logic [3:0]  record_words;

  logic        read_valid;
  logic        read_bank;
  logic [7:0]  read_address;
  logic [63:0] read_data;

  logic        buffer_write;
  logic [6:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic        buffer_read;
  logic [6:0]  buffer_read_address;
  logic [63:0] buffer_read_data;

  // Pick the lane's elements from each line
  vlsu_lane_select u_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_rst_n    (lane_rst_n),
    .scan_en       (scan_en),
    .lane_id       (lane_id),
    .line_valid    (ln_valid),
    .line_data     (ln_data),
    .line_stream   (ln_stream),
    .line_slot     (ln_slot),
    .line_first    (ln_first),
    .line_count    (ln_count),
    .line_offset   (ln_offset),
    .line_stride   (ln_stride),
    .line_width    (ln_width),
    .line_last     (ln_last),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .write_final   (write_final),
    .done_valid    (wk_ld_done),
    .done_slot     (wk_ld_done_slot),
    .done_stream   (done_stream),
    .done_words    (done_words)
  );

  // Keep the loaded words
  vlsu_lane_load_buffer u_load_buffer (
    .clk           (clk),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Keep each load group's record
  vlsu_lane_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_rst_n     (lane_rst_n),
    .record_valid   (wk_ld_done),
    .record_slot    (wk_ld_done_slot),
    .record_stream  (done_stream),
    .record_words   (done_words),
    .release_valid  (wk_ld_rel),
    .release_slot   (wk_ld_rel_slot),
    .release_stream (wk_ld_rel_stream),
    .release_hit    (release_hit),
    .release_words  (release_words),
    .release_read   (release_read),
    .lookup_valid   (lookup_valid),
    .lookup_slot    (lookup_slot),
    .lookup_hit     (lookup_hit),
    .lookup_words   (lookup_words),
    .lookup_read    (lookup_read),
    .read_words     (record_words)
  );

  // Send released words to the lane
  vlsu_lane_load_chain u_load_chain (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_rst_n     (lane_rst_n),
    .scan_en        (scan_en),
    .release_valid  (wk_ld_rel),
    .release_slot   (wk_ld_rel_slot),
    .release_stream (wk_ld_rel_stream),
    .release_hit    (release_hit),
    .release_words  (release_words),
    .release_read   (release_read),
    .lookup_valid   (lookup_valid),
    .lookup_slot    (lookup_slot),
    .lookup_hit     (lookup_hit),
    .lookup_words   (lookup_words),
    .lookup_read    (lookup_read),
    .record_words   (record_words),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_data      (read_data),
    .free_valid     (wk_ld_free),
    .free_slot      (wk_ld_free_slot),
    .chn_ld_valid   (chn_ld_valid),
    .chn_ld_data    (chn_ld_data),
    .chn_ld_stream  (chn_ld_stream),
    .chn_ld_last    (chn_ld_last),
    .chn_ld_ready   (chn_ld_ready)
  );

  // Take store words from the lane
  vlsu_lane_store_chain u_store_chain (
    .clk                  (clk),
    .rst_n                (rst_n),
    .lane_rst_n           (lane_rst_n),
    .scan_en              (scan_en),
    .lane_id              (lane_id),
    .st_alloc             (st_alloc),
    .st_alloc_slot        (st_alloc_slot),
    .st_alloc_stream      (st_alloc_stream),
    .st_alloc_count       (st_alloc_count),
    .st_alloc_width       (st_alloc_width),
    .chn_st_valid         (chn_st_valid),
    .chn_st_data          (chn_st_data),
    .chn_st_stream        (chn_st_stream),
    .chn_st_last          (chn_st_last),
    .chn_st_ready         (chn_st_ready),
    .buffer_write         (buffer_write),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .wk_st_done           (wk_st_done),
    .wk_st_done_slot      (wk_st_done_slot),
    .st_last_err          (st_last_err),
    .st_last_err_stream   (st_last_err_stream)
  );

  // Keep the store words
  // Every store word is written whole, so the bit mask is held open.
  vlsu_regfile_128x64 u_store_buffer (
    .clk           (clk),
    .write         (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .write_mask    ({64{1'b1}}),
    .read          (buffer_read),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // Place drained elements into the line
  vlsu_lane_place u_place (
    .clk                 (clk),
    .lane_rst_n          (lane_rst_n),
    .scan_en             (scan_en),
    .lane_id             (lane_id),
    .dr_valid            (dr_valid),
    .dr_slot             (dr_slot),
    .dr_first            (dr_first),
    .dr_count            (dr_count),
    .dr_offset           (dr_offset),
    .dr_stride           (dr_stride),
    .dr_width            (dr_width),
    .dr_last             (dr_last),
    .buffer_read         (buffer_read),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .dr_data             (dr_data),
    .dr_mask             (dr_mask)
  );

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 6'd0;

  // Check that the final write of a group follows its report by one cycle,
  // ahead of any release that the report can bring
  final_write_after_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || lane_rst_n !== 1'b1)
    wk_ld_done |=> write_final && ({write_address[7:3], write_bank} == $past(wk_ld_done_slot)));

  // Check that a read never meets the write in its bank
  read_apart_from_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || lane_rst_n !== 1'b1)
    !(read_valid && write_valid) || (read_bank != write_bank));

endmodule
