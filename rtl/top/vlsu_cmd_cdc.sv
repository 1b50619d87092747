// Command crossing between hclk and clk

module vlsu_cmd_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // Register side (hclk)
  output logic        command_ready,
  input  logic        command_launch,
  input  logic        command_clear,
  input  logic [1:0]  command_stream,
  input  logic [47:0] command_base,
  input  logic [31:0] command_stride,
  input  logic [19:0] command_count,
  input  logic [1:0]  command_width,
  input  logic        command_store,
  output logic        command_done,
  output logic [2:0]  command_code,
  output logic        command_lost,
  output logic [3:0]  status_busy,
  output logic [3:0]  status_last_err,
  output logic        status_stale,
  output logic        status_core_reset,

  // Core side (clk)
  output logic        cmd_valid,
  output logic        cmd_clear,
  output logic [1:0]  cmd_stream,
  output logic [47:0] cmd_base,
  output logic [31:0] cmd_stride,
  output logic [19:0] cmd_count,
  output logic [1:0]  cmd_width,
  output logic        cmd_store,
  input  logic        cmd_resp_valid,
  input  logic [2:0]  cmd_resp_code,
  input  logic [3:0]  stream_busy,
  input  logic [3:0]  stream_last_err,
  input  logic        stale
);

  logic        core_rst_hclk_n;

  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic [2:0]  acknowledge_code;
  logic        half_running;
  logic        launch_accepted;
  logic        answer;
  logic        command_open;
  logic        core_running_synced;
  logic        waiting;
  logic        capture;

  logic        payload_clear;
  logic [1:0]  payload_stream;
  logic [47:0] payload_base;
  logic [31:0] payload_stride;
  logic [19:0] payload_count;
  logic [1:0]  payload_width;
  logic        payload_store;

  // Synchronize the core reset into hclk
  vlsu_reset_sync u_core_reset_hclk_sync (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_hclk_n)
  );

  // Raise the request and take the answer. Both halves are reset by the core
  // reset alone, so a command raised before an AHB reset runs to its answer
  // and keeps the crossing busy until then.
  assign command_ready = half_running & ~request & ~acknowledge_synced;
  assign launch_accepted = command_launch & command_ready;
  assign answer = request & acknowledge_synced;

  vlsu_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (core_rst_hclk_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge hclk) begin
    if (!core_rst_hclk_n) begin
      half_running <= 1'b0;
      request <= 1'b0;
      command_done <= 1'b0;
      command_code <= 3'd0;
    end else begin
      half_running <= 1'b1;
      command_done <= answer;
      if (launch_accepted) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
      if (answer) begin
        command_code <= acknowledge_code;
      end
    end
  end

  // Hold the payload until the acknowledge has fallen
  always_ff @(posedge hclk) begin
    if (launch_accepted) begin
      payload_clear <= command_clear;
      payload_stream <= command_stream;
      payload_base <= command_base;
      payload_stride <= command_stride;
      payload_count <= command_count;
      payload_width <= command_width;
      payload_store <= command_store;
    end
  end

  // Report a command cut short by a core reset. The tracker forgets a
  // command at an AHB reset, so that its late answer changes nothing.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      command_open <= 1'b0;
      command_lost <= 1'b0;
    end else begin
      command_lost <= command_open & ~half_running;
      if (launch_accepted) begin
        command_open <= 1'b1;
      end else if (command_done || !half_running) begin
        command_open <= 1'b0;
      end
    end
  end

  // Bring the core status into hclk
  vlsu_sync #(
    .WIDTH (4)
  ) u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (stream_busy),
    .q     (status_busy)
  );

  vlsu_sync #(
    .WIDTH (4)
  ) u_last_err_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (stream_last_err),
    .q     (status_last_err)
  );

  vlsu_sync u_stale_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (stale),
    .q     (status_stale)
  );

  // Keep the core reset level through an AHB reset, so that a start right
  // after it is judged on the core's real state
  vlsu_sync u_core_running_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_hclk_n),
    .q     (core_running_synced)
  );

  assign status_core_reset = ~core_running_synced;

  // Take the command and answer it. The core half leaves reset with the
  // acknowledge high and takes no request until it sees the request low,
  // because the AHB half may hold a request from before the reset until its
  // next hclk edge. The synchronizer has no reset, so that it shows a real
  // sample from the first cycle after the reset.
  vlsu_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  assign capture = request_synced & ~waiting & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
      waiting <= 1'b0;
      acknowledge <= 1'b1;
      acknowledge_code <= 3'd0;
    end else begin
      cmd_valid <= capture;
      if (capture) begin
        waiting <= 1'b1;
      end else if (cmd_resp_valid) begin
        waiting <= 1'b0;
      end
      if (waiting && cmd_resp_valid) begin
        acknowledge <= 1'b1;
        acknowledge_code <= cmd_resp_code;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the payload once the request is seen
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_clear <= 1'b0;
      cmd_stream <= 2'd0;
      cmd_base <= 48'd0;
      cmd_stride <= 32'd0;
      cmd_count <= 20'd0;
      cmd_width <= 2'd0;
      cmd_store <= 1'b0;
    end else if (capture) begin
      cmd_clear <= payload_clear;
      cmd_stream <= payload_stream;
      cmd_base <= payload_base;
      cmd_stride <= payload_stride;
      cmd_count <= payload_count;
      cmd_width <= payload_width;
      cmd_store <= payload_store;
    end
  end

endmodule
