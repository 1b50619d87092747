// Load scoreboard slice

module vlsu_lane_scoreboard (
  input  logic       clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic       rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic       lane_rst_n,

  input  logic       record_valid,
  input  logic [5:0] record_slot,
  input  logic [1:0] record_stream,
  input  logic [3:0] record_words,

  input  logic       release_valid,
  input  logic [5:0] release_slot,
  input  logic [1:0] release_stream,
  output logic       release_hit,
  output logic [3:0] release_words,
  output logic       release_read,

  input  logic       lookup_valid,
  input  logic [5:0] lookup_slot,
  output logic       lookup_hit,
  output logic [3:0] lookup_words,
  output logic       lookup_read,

  output logic [3:0] read_words
);

  localparam int RECENT = 4;

  logic [RECENT-1:0]      recent_valid;
  logic [RECENT-1:0]      recent_written;
  logic [RECENT-1:0][5:0] recent_slot;
  logic [RECENT-1:0][1:0] recent_stream;
  logic [RECENT-1:0][3:0] recent_words;

  logic                   forced;
  logic                   write_back;
  logic [1:0]             write_back_index;
  logic [RECENT-1:0]      unwritten;
  logic                   sram_enable;
  logic                   sram_write;
  logic [5:0]             sram_address;
  logic [27:0]            sram_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0]            sram_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [RECENT-1:0]      written_next;
  logic [1:0]             release_hit_stream;
  logic [1:0]             read_stream;

  // Search the recent records, newest first
  always_comb begin
    release_hit = 1'b0;
    release_words = 4'd0;
    release_hit_stream = 2'd0;
    lookup_hit = 1'b0;
    lookup_words = 4'd0;
    for (int i = RECENT - 1; i >= 0; i--) begin
      if (recent_valid[i] & (recent_slot[i] == release_slot)) begin
        release_hit = 1'b1;
        release_words = recent_words[i];
        release_hit_stream = recent_stream[i];
      end
      if (recent_valid[i] & (recent_slot[i] == lookup_slot)) begin
        lookup_hit = 1'b1;
        lookup_words = recent_words[i];
      end
    end
  end

  // Find the oldest record not yet in the SRAM
  assign unwritten = recent_valid & ~recent_written;

  always_comb begin
    write_back_index = 2'd0;
    for (int i = 0; i < RECENT; i++) begin
      if (unwritten[i]) begin
        write_back_index = 2'(i);
      end
    end
  end

  // Grant the single port
  // The oldest record must be written before a new one pushes it out, so
  // that write goes first and a read of an older record waits a cycle.
  assign forced = record_valid & unwritten[RECENT-1];
  assign release_read = release_valid & ~release_hit & ~forced;
  assign lookup_read = lookup_valid & ~lookup_hit & ~forced & ~release_read;
  assign write_back = (|unwritten) & ~forced & ~release_read & ~lookup_read;

  assign sram_enable = forced | release_read | lookup_read | write_back;
  assign sram_write = forced | write_back;

  always_comb begin
    if (release_read) begin
      sram_address = release_slot;
    end else if (lookup_read) begin
      sram_address = lookup_slot;
    end else begin
      sram_address = recent_slot[write_back_index];
    end
  end

  // Pack the record
  assign sram_wdata = {22'd0, recent_stream[write_back_index], recent_words[write_back_index]};

  vlsu_ram_64x28 u_records (
    .clk     (clk),
    .enable  (sram_enable),
    .write   (sram_write),
    .address (sram_address),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  assign read_words = sram_rdata[3:0];
  assign read_stream = sram_rdata[5:4];

  // Mark the record just written
  always_comb begin
    written_next = recent_written;
    if (write_back) begin
      written_next[write_back_index] = 1'b1;
    end
  end

  // Shift in a new record
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      recent_valid <= '0;
      recent_written <= '0;
    end else if (record_valid) begin
      recent_valid <= {recent_valid[RECENT-2:0], 1'b1};
      recent_written <= {written_next[RECENT-2:0], 1'b0};
    end else begin
      recent_written <= written_next;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      recent_slot <= {recent_slot[RECENT-2:0], record_slot};
      recent_stream <= {recent_stream[RECENT-2:0], record_stream};
      recent_words <= {recent_words[RECENT-2:0], record_words};
    end
  end

  // Check that a release names the stream of the slot's record
  release_matches_recent : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || lane_rst_n !== 1'b1)
    !(release_valid && release_hit) || (release_hit_stream == release_stream));

  release_matches_record : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || lane_rst_n !== 1'b1)
    $past(release_read) |-> (read_stream == $past(release_stream)));

endmodule
