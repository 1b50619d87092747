// AHB-Lite control registers

module vlsu_ahb_regs
  import vlsu_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Command crossing
  input  logic        command_ready,
  output logic        command_launch,
  output logic        command_clear,
  output logic [1:0]  command_stream,
  output logic [47:0] command_base,
  output logic [31:0] command_stride,
  output logic [19:0] command_count,
  output logic [1:0]  command_width,
  output logic        command_store,
  input  logic        command_done,
  input  logic [2:0]  command_code,
  input  logic        command_lost,
  input  logic [3:0]  status_busy,
  input  logic [3:0]  status_last_err,
  input  logic        status_stale,
  input  logic        status_core_reset
);

  localparam logic [31:0] ID_VALUE = 32'h564C_5355;
  localparam logic [2:0] RESET_WAIT_LIMIT = 3'd7;

  // Register offsets within a stream block
  localparam logic [2:0] OFFSET_BASE_LO = 3'd0;
  localparam logic [2:0] OFFSET_BASE_HI = 3'd1;
  localparam logic [2:0] OFFSET_STRIDE = 3'd2;
  localparam logic [2:0] OFFSET_COUNT = 3'd3;
  localparam logic [2:0] OFFSET_CONFIG = 3'd4;
  localparam logic [2:0] OFFSET_CONTROL = 3'd5;
  localparam logic [2:0] OFFSET_STATUS = 3'd6;

  // Refusal codes
  localparam logic [2:0] CODE_BASE = 3'd1;
  localparam logic [2:0] CODE_STRIDE = 3'd2;
  localparam logic [2:0] CODE_STORE_STRIDE = 3'd3;
  localparam logic [2:0] CODE_COUNT = 3'd4;
  localparam logic [2:0] CODE_CORE_RESET = 3'd7;

  logic [47:0] stream_base [STREAMS];
  logic [31:0] stream_stride [STREAMS];
  logic [19:0] stream_count [STREAMS];
  logic [1:0]  stream_width [STREAMS];
  logic        stream_store [STREAMS];
  logic        stream_error [STREAMS];
  logic [2:0]  stream_code [STREAMS];
  logic        core_reset_seen;
  logic        start_pending;
  logic [1:0]  pending_stream;

  logic        transfer;
  logic        size_ok;
  logic        aligned;
  logic        stream_register;
  logic        unit_register;
  logic        access_ok;
  logic        command_write;
  logic        crossing_free;
  logic        command_data;

  logic        response_ready;
  logic        response_error;
  logic        response_hold;
  logic        next_ready;
  logic        next_error;
  logic        next_hold;
  logic [2:0]  reset_wait;

  logic        data_valid;
  logic        data_write;
  logic        data_unit;
  logic [1:0]  data_stream;
  logic [2:0]  data_offset;

  logic        commit;
  logic        error_first;
  logic [3:0]  select_stream;
  logic        select_control;
  logic        select_unit_status;
  logic        start;
  logic        clear_request;
  logic [2:0]  width_mask;
  logic        base_misaligned;
  logic        stride_misaligned;
  logic        store_zero_stride;
  logic        count_zero;
  logic [2:0]  refusal_code;
  logic        answer_refused;
  logic [3:0]  busy;
  logic [31:0] read_data;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign size_ok = ahb_hsize == 3'b010;
  assign aligned = ahb_haddr[1:0] == 2'b00;
  assign stream_register = (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[4:2] != 3'd7);
  assign unit_register = ahb_haddr[11:3] == 9'h010;
  assign access_ok = size_ok & aligned & (stream_register | unit_register);
  assign command_write = ahb_hwrite & ((stream_register & (ahb_haddr[4:2] == OFFSET_CONTROL)) | (unit_register & ahb_haddr[2]));

  // Count the crossing busy from a launch on and while the core is in reset
  assign crossing_free = command_ready & ~command_launch & ~status_core_reset;

  // Choose the response. A CONTROL or UNIT_STATUS write that finds the
  // crossing busy takes one wait state, because its data comes too late to
  // set hreadyout in the first data cycle. That cycle then ends a write that
  // is neither a start nor a clear, and holds the others.
  always_comb begin
    next_ready = 1'b1;
    next_error = 1'b0;
    next_hold = 1'b0;
    if (response_ready) begin
      if (transfer && !access_ok) begin
        next_ready = 1'b0;
        next_error = 1'b1;
      end else if (transfer && command_write && !crossing_free) begin
        next_ready = 1'b0;
        next_hold = 1'b1;
      end
    end else if (response_hold) begin
      if (command_ready || !command_data) begin
        next_ready = 1'b1;
      end else if (status_core_reset && reset_wait == RESET_WAIT_LIMIT) begin
        next_ready = 1'b0;
        next_error = 1'b1;
      end else begin
        next_ready = 1'b0;
        next_hold = 1'b1;
      end
    end else begin
      // Second cycle of an ERROR response
      next_error = 1'b1;
    end
  end

  // The register block resets from hresetn itself, which AHB-Lite releases
  // synchronously to hclk. Through the reset synchronizer it would stay in
  // reset for two more cycles and miss a transfer in the first cycle.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      response_ready <= 1'b1;
      response_error <= 1'b0;
      response_hold <= 1'b0;
    end else begin
      response_ready <= next_ready;
      response_error <= next_error;
      response_hold <= next_hold;
    end
  end

  // Count held cycles in a core reset. The limit outlasts the synchronizer
  // delay after the core reset ends, so that a start held across its end
  // is carried out instead of refused.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_wait <= 3'd0;
    end else if (response_hold && status_core_reset && reset_wait != RESET_WAIT_LIMIT) begin
      reset_wait <= reset_wait + 3'd1;
    end else if (!response_hold || !status_core_reset) begin
      reset_wait <= 3'd0;
    end
  end

  // Capture the address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
    end else if (response_ready) begin
      data_valid <= transfer & access_ok;
    end
  end

  always_ff @(posedge hclk) begin
    if (response_ready) begin
      data_write <= ahb_hwrite;
      data_unit <= ahb_haddr[7];
      data_stream <= ahb_haddr[6:5];
      data_offset <= ahb_haddr[4:2];
    end
  end

  // Select the register of the data phase
  assign commit = data_valid & data_write & response_ready & ~response_error;
  assign error_first = data_valid & data_write & ~response_ready & response_error;
  assign select_control = ~data_unit & (data_offset == OFFSET_CONTROL);
  assign select_unit_status = data_unit & data_offset[0];
  assign command_data = (select_control & ahb_hwdata[0]) | (select_unit_status & ahb_hwdata[8]);

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      select_stream[s] = ~data_unit & (data_stream == s[1:0]);
    end
  end

  // Send a copy of the stream's registers with the command
  assign command_clear = data_unit;
  assign command_stream = data_stream;
  assign command_base = stream_base[data_stream];
  assign command_stride = stream_stride[data_stream];
  assign command_count = stream_count[data_stream];
  assign command_width = stream_width[data_stream];
  assign command_store = stream_store[data_stream];

  // Check a start
  always_comb begin
    case (command_width)
      WIDTH_8: width_mask = 3'b000;
      WIDTH_16: width_mask = 3'b001;
      WIDTH_32: width_mask = 3'b011;
      WIDTH_64: width_mask = 3'b111;
    endcase
  end

  assign base_misaligned = |(command_base[2:0] & width_mask);
  assign stride_misaligned = |(command_stride[2:0] & width_mask);
  assign store_zero_stride = command_store & (command_stride == 32'd0);
  assign count_zero = command_count == 20'd0;

  always_comb begin
    if (!command_ready) begin
      refusal_code = CODE_CORE_RESET;
    end else if (base_misaligned) begin
      refusal_code = CODE_BASE;
    end else if (stride_misaligned) begin
      refusal_code = CODE_STRIDE;
    end else if (store_zero_stride) begin
      refusal_code = CODE_STORE_STRIDE;
    end else if (count_zero) begin
      refusal_code = CODE_COUNT;
    end else begin
      refusal_code = 3'd0;
    end
  end

  assign start = commit & select_control & ahb_hwdata[0];
  assign clear_request = commit & select_unit_status & ahb_hwdata[8];
  assign command_launch = (start & (refusal_code == 3'd0)) | (clear_request & command_ready);

  // Write the stream configuration
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_base[s] <= 48'd0;
        stream_stride[s] <= 32'd0;
        stream_count[s] <= 20'd0;
        stream_width[s] <= 2'd0;
        stream_store[s] <= 1'b0;
      end
    end else if (commit) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (select_stream[s] && data_offset == OFFSET_BASE_LO) begin
          stream_base[s][31:0] <= ahb_hwdata;
        end
        if (select_stream[s] && data_offset == OFFSET_BASE_HI) begin
          stream_base[s][47:32] <= ahb_hwdata[15:0];
        end
        if (select_stream[s] && data_offset == OFFSET_STRIDE) begin
          stream_stride[s] <= ahb_hwdata;
        end
        if (select_stream[s] && data_offset == OFFSET_COUNT) begin
          stream_count[s] <= ahb_hwdata[19:0];
        end
        if (select_stream[s] && data_offset == OFFSET_CONFIG) begin
          stream_width[s] <= ahb_hwdata[1:0];
          stream_store[s] <= ahb_hwdata[4];
        end
      end
    end
  end

  // Track the start in the crossing
  assign answer_refused = command_done & (command_code != 3'd0);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start_pending <= 1'b0;
      pending_stream <= 2'd0;
    end else if (start && command_launch) begin
      start_pending <= 1'b1;
      pending_stream <= data_stream;
    end else if (command_done || command_lost) begin
      start_pending <= 1'b0;
    end
  end

  // Set and clear the error code. A refusal that comes with a clear wins,
  // so that it is never lost.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_error[s] <= 1'b0;
        stream_code[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (start && select_stream[s] && refusal_code != 3'd0) begin
          stream_error[s] <= 1'b1;
          stream_code[s] <= refusal_code;
        end else if (error_first && select_stream[s] && select_control && ahb_hwdata[0]) begin
          stream_error[s] <= 1'b1;
          stream_code[s] <= CODE_CORE_RESET;
        end else if (start_pending && pending_stream == s[1:0] && command_lost) begin
          stream_error[s] <= 1'b1;
          stream_code[s] <= CODE_CORE_RESET;
        end else if (start_pending && pending_stream == s[1:0] && answer_refused) begin
          stream_error[s] <= 1'b1;
          stream_code[s] <= command_code;
        end else if (commit && select_stream[s] && data_offset == OFFSET_STATUS && ahb_hwdata[1]) begin
          stream_error[s] <= 1'b0;
          stream_code[s] <= 3'd0;
        end
      end
    end
  end

  // Record a core reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_reset_seen <= 1'b0;
    end else if (status_core_reset) begin
      core_reset_seen <= 1'b1;
    end else if (commit && select_unit_status && ahb_hwdata[1]) begin
      core_reset_seen <= 1'b0;
    end
  end

  // Show a stream busy while the core runs it or its start is crossing, and
  // never in a core reset
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      busy[s] = ~status_core_reset & (status_busy[s] | (start_pending & (pending_stream == s[1:0])));
    end
  end

  // Select the read data
  always_comb begin
    read_data = 32'd0;
    if (data_unit) begin
      if (data_offset[0]) begin
        read_data[0] = status_core_reset;
        read_data[1] = core_reset_seen;
        read_data[2] = status_stale;
      end else begin
        read_data = ID_VALUE;
      end
    end else begin
      case (data_offset)
        OFFSET_BASE_LO: read_data = stream_base[data_stream][31:0];
        OFFSET_BASE_HI: read_data[15:0] = stream_base[data_stream][47:32];
        OFFSET_STRIDE: read_data = stream_stride[data_stream];
        OFFSET_COUNT: read_data[19:0] = stream_count[data_stream];
        OFFSET_CONFIG: begin
          read_data[1:0] = stream_width[data_stream];
          read_data[4] = stream_store[data_stream];
        end
        OFFSET_STATUS: begin
          read_data[0] = busy[data_stream];
          read_data[1] = stream_error[data_stream];
          read_data[6:4] = stream_code[data_stream];
          read_data[8] = status_last_err[data_stream];
        end
        default: read_data = 32'd0;
      endcase
    end
  end

  assign ahb_hrdata = (data_valid & ~data_write & ~response_error) ? read_data : 32'd0;

  // Drive the response straight from its registers, which the reset sets
  // to ready and OKAY at the first hclk edge
  assign ahb_hreadyout = response_ready;
  assign ahb_hresp = response_error;

endmodule
