module pcd_wsp
  import pcd_pkg::*;
(
  input  logic                  wrck,
  input  logic                  wrstn,
  input  logic                  selectwir,
  input  logic                  shiftwr,
  input  logic                  capturewr,
  input  logic                  updatewr,
  input  logic                  wsi,
  output logic                  wso,
  output logic                  serial_scan,
  output logic                  start_request,
  output logic                  live,
  input  logic                  core_rst_n,
  input  logic                  bist_active,
  input  logic                  bist_done,
  input  logic [NUM_MACROS-1:0] bist_fail
);

  // instructions
  localparam logic [2:0] WS_BYPASS    = 3'd0;
  localparam logic [2:0] MBIST_RUN    = 3'd1;
  localparam logic [2:0] MBIST_STATUS = 3'd2;
  localparam logic [2:0] SERIAL_SCAN  = 3'd3;

  localparam int STATUS_W = NUM_MACROS + 2;

  logic                  core_rst_sync;
  logic                  active_sync;
  logic                  done_sync;
  logic                  done_last_q;
  logic                  done_rise;
  logic                  live_q;
  logic [2:0]            wir_shift_q;
  logic [2:0]            wir_q;
  logic                  serial_scan_q;
  logic                  wby_q;
  logic [STATUS_W-1:0]   status_q;
  logic                  request_q;
  logic                  running_q;
  logic                  reset_seen_q;
  logic                  aborted_q;
  logic                  done_seen_q;
  logic [NUM_MACROS-1:0] fail_kept_q;
  logic                  select_status;
  logic                  run_update;
  logic                  run_repeat;
  logic                  run_new;

  // crossings from the clk domain
  pcd_sync #(
    .ASYNC_RESET (1'b1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (wrck),
    .rst_n (wrstn),
    .d     (core_rst_n),
    .q     (core_rst_sync)
  );

  pcd_sync #(
    .ASYNC_RESET (1'b1),
    .RESET_VALUE (1'b0)
  ) u_active_sync (
    .clk   (wrck),
    .rst_n (wrstn),
    .d     (bist_active),
    .q     (active_sync)
  );

  pcd_sync #(
    .ASYNC_RESET (1'b1),
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (wrck),
    .rst_n (wrstn),
    .d     (bist_done),
    .q     (done_sync)
  );

  // port out of reset, for the controller's result clear
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      live_q <= 1'b0;
    end else begin
      live_q <= 1'b1;
    end
  end

  // instruction register
  // The controller starts only one run after each core reset. An update once a
  // run has been requested or started since then is ignored, so the status keeps
  // that run's result. The controller's active state covers a request that a
  // wrapper reset has since cleared here.
  assign run_update = updatewr && selectwir && (wir_shift_q == MBIST_RUN);
  assign run_repeat = run_update && core_rst_sync && (request_q || active_sync);
  assign run_new = run_update && !run_repeat;

  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      wir_shift_q <= WS_BYPASS;
    end else if (selectwir && capturewr) begin
      wir_shift_q <= wir_q;
    end else if (selectwir && shiftwr) begin
      wir_shift_q <= {wsi, wir_shift_q[2:1]};
    end
  end

  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      wir_q         <= WS_BYPASS;
      serial_scan_q <= 1'b0;
    end else if (selectwir && updatewr) begin
      wir_q         <= wir_shift_q;
      serial_scan_q <= wir_shift_q == SERIAL_SCAN;
    end
  end

  assign select_status = wir_q == MBIST_STATUS;

  // bypass register
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      wby_q <= 1'b0;
    end else if (!selectwir && capturewr) begin
      wby_q <= 1'b0;
    end else if (!selectwir && shiftwr) begin
      wby_q <= wsi;
    end
  end

  // Result taken from the controller. The controller keeps its done over a run
  // update until the run starts, so only a rising done is a new result. The fail
  // bits are settled before done rises. A done that falls without an update was
  // cleared by both resets together, and its copy goes too.
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      done_last_q <= 1'b0;
    end else begin
      done_last_q <= done_sync;
    end
  end

  assign done_rise = done_sync && !done_last_q;

  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      done_seen_q <= 1'b0;
      fail_kept_q <= '0;
    end else if (run_new || !done_sync) begin
      done_seen_q <= 1'b0;
      fail_kept_q <= '0;
    end else if (done_rise) begin
      done_seen_q <= 1'b1;
      fail_kept_q <= bist_fail;
    end
  end

  // status register
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      status_q <= '0;
    end else if (!selectwir && select_status && capturewr) begin
      status_q <= {aborted_q, done_seen_q, fail_kept_q};
    end else if (!selectwir && select_status && shiftwr) begin
      status_q <= {wsi, status_q[STATUS_W-1:1]};
    end
  end

  // The controller starts on a rising request only, so that a wrapper or core
  // reset, which can only lower it, never starts a run.
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      request_q <= 1'b0;
    end else if (!core_rst_sync) begin
      request_q <= 1'b0;
    end else if (run_new) begin
      request_q <= 1'b1;
    end
  end

  // abort tracking
  // A run whose done has not risen by the end of a core reset is aborted, and so
  // is an update during the reset, whose request is dropped. The decision waits
  // for the end of the reset because a run that finished just before the
  // controller saw the reset still raises done, and the reset lasts longer than
  // the done takes to cross. After a wrapper reset the run in progress is found
  // again from the controller's state.
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      running_q <= 1'b0;
      reset_seen_q <= 1'b0;
      aborted_q <= 1'b0;
    end else if (run_new) begin
      running_q <= 1'b1;
      reset_seen_q <= !core_rst_sync;
    end else if (done_rise) begin
      running_q <= 1'b0;
    end else if (running_q && !core_rst_sync) begin
      reset_seen_q <= 1'b1;
    end else if (running_q && reset_seen_q) begin
      running_q <= 1'b0;
      aborted_q <= 1'b1;
    end else if (active_sync && !done_sync) begin
      running_q <= 1'b1;
    end
  end

  // serial out
  always_comb begin
    if (selectwir) begin
      wso = wir_shift_q[0];
    end else if (select_status) begin
      wso = status_q[0];
    end else begin
      wso = wby_q;
    end
  end

  assign serial_scan  = serial_scan_q;
  assign start_request = request_q;
  assign live          = live_q;

endmodule
