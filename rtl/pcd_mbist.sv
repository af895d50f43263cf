module pcd_mbist
  import pcd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start_request,
  input  logic                  wrapper_live,
  output logic                  bist_active,
  output logic                  done,
  output logic [NUM_MACROS-1:0] fail,
  output logic                  bist_en,
  output logic                  bist_ce,
  output logic                  bist_we,
  output logic [7:0]            bist_addr,
  output logic                  bist_data,
  output logic                  bist_cmp,
  output logic                  bist_clear,
  input  logic [NUM_MACROS-1:0] bist_fail
);

  // march elements
  localparam logic [2:0] EL_UP_W0    = 3'd0;
  localparam logic [2:0] EL_UP_R0W1  = 3'd1;
  localparam logic [2:0] EL_UP_R1W0  = 3'd2;
  localparam logic [2:0] EL_DN_R0W1  = 3'd3;
  localparam logic [2:0] EL_DN_R1W0  = 3'd4;
  localparam logic [2:0] EL_UP_R0    = 3'd5;

  logic                  request_sync;
  logic                  wrapper_live_sync;
  logic                  result_clear;
  logic                  request_prev_q;
  logic                  started_q;
  logic                  start;
  logic                  active_q;
  logic                  running_q;
  logic [2:0]            element_q;
  logic [7:0]            address_q;
  logic                  phase_q;
  logic                  single_op;
  logic                  read_op;
  logic                  down;
  logic                  op_data;
  logic                  last_op;
  logic                  ce_q;
  logic                  we_q;
  logic [7:0]            addr_q;
  logic                  data_q;
  logic                  cmp_q;
  logic                  clear_q;
  logic [2:0]            tail_q;
  logic                  done_q;
  logic [NUM_MACROS-1:0] fail_q;

  // start request from the wrapper serial port
  pcd_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (request_sync)
  );

  // The previous value follows the request during reset too, so a request
  // that rose before or during reset never starts a run.
  always_ff @(posedge clk) begin
    request_prev_q <= request_sync;
  end

  assign start = rst_n && !started_q && request_sync && !request_prev_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      active_q  <= 1'b0;
    end else if (start) begin
      started_q <= 1'b1;
      active_q  <= 1'b1;
    end
  end

  // element decode
  assign single_op = (element_q == EL_UP_W0) || (element_q == EL_UP_R0);
  assign read_op   = (element_q == EL_UP_R0) || (!single_op && !phase_q);
  assign down      = (element_q == EL_DN_R0W1) || (element_q == EL_DN_R1W0);
  assign last_op   = running_q && (element_q == EL_UP_R0) && (address_q == 8'hff);

  always_comb begin
    if (read_op) begin
      op_data = (element_q == EL_UP_R1W0) || (element_q == EL_DN_R1W0);
    end else begin
      op_data = (element_q == EL_UP_R0W1) || (element_q == EL_DN_R0W1);
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      element_q <= EL_UP_W0;
      address_q <= 8'd0;
      phase_q   <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      element_q <= EL_UP_W0;
      address_q <= 8'd0;
      phase_q   <= 1'b0;
    end else if (running_q) begin
      if (!single_op) begin
        phase_q <= !phase_q;
      end
      if (single_op || phase_q) begin
        address_q <= address_q + 8'd1;
        if (address_q == 8'hff) begin
          if (element_q == EL_UP_R0) begin
            running_q <= 1'b0;
          end else begin
            element_q <= element_q + 3'd1;
          end
        end
      end
    end
  end

  // registered broadcast to the wrappers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q    <= 1'b0;
      we_q    <= 1'b0;
      addr_q  <= 8'd0;
      data_q  <= 1'b0;
      cmp_q   <= 1'b0;
      clear_q <= 1'b1;
    end else begin
      ce_q    <= running_q;
      we_q    <= running_q && !read_op;
      addr_q  <= down ? ~address_q : address_q;
      data_q  <= op_data;
      cmp_q   <= ce_q && !we_q;
      clear_q <= !active_q && !start;
    end
  end

  // compare of the last read reaching the fail bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= 3'd0;
    end else begin
      tail_q <= {tail_q[1:0], last_op};
    end
  end

  // wrapper port state, for the result clear
  pcd_sync u_wrapper_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wrapper_live),
    .q     (wrapper_live_sync)
  );

  // Result of the last finished run. A core reset alone keeps it, so that the
  // wrapper port takes it whatever the moment of the reset, and a wrapper reset
  // alone keeps it for the port to take again. Only both resets together, as at
  // power-up, clear it. The fail bits change only as done rises and at that
  // clear, so they are settled whenever the port's synchronized done rises.
  assign result_clear = !rst_n && !wrapper_live_sync;

  always_ff @(posedge clk) begin
    if (result_clear) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else if (tail_q[2]) begin
      done_q <= 1'b1;
      fail_q <= bist_fail;
    end else if (start) begin
      done_q <= 1'b0;
    end
  end

  assign bist_active = active_q;
  assign done        = done_q;
  assign fail        = fail_q;
  assign bist_en     = active_q;
  assign bist_ce     = ce_q;
  assign bist_we     = we_q;
  assign bist_addr   = addr_q;
  assign bist_data   = data_q;
  assign bist_cmp    = cmp_q;
  assign bist_clear  = clear_q;

endmodule
