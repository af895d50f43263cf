module pcd_dispatch
  import pcd_pkg::*;
#(
  parameter int NUM_SLICES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic [BEAT_W-1:0]       s_axis_tdata,
  input  logic [KEEP_W-1:0]       s_axis_tkeep,
  input  logic                    s_axis_tlast,
  input  logic [3:0]              s_axis_tid,
  input  logic                    beat_config,
  input  logic                    beat_config_bad,
  output logic [2*NUM_SLICES-1:0] s_axis_credit,

  output logic [NUM_SLICES-1:0]   in_valid,
  output logic                    in_slot,
  output logic                    in_config,
  output logic                    in_config_bad,
  output logic                    in_last,
  output logic [BEAT_W-1:0]       in_data,
  output logic [KEEP_W-1:0]       in_keep,
  input  logic [2*NUM_SLICES-1:0] slice_credit,

  output logic                    port_open
);

  logic       accept;
  logic [2:0] release_count;

  // hold-off after reset
  // The port opens on the eighth clk edge after rst_n is released. The reset
  // synchronizer takes the first two of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (!s_axis_tready) begin
      release_count <= release_count + 3'd1;
    end
  end

  // The port registers are cleared as the synchronizer's output falls, so that
  // no transfer completes at the first clk edge after rst_n is asserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= s_axis_tready | (release_count == 3'd5);
    end
  end

  assign port_open = s_axis_tready;
  assign accept = s_axis_tvalid & s_axis_tready;

  // west-edge beat register, which drives the spine bus
  // A stream ID above the last slice matches no valid and the beat is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        in_valid[slice] <= accept & (s_axis_tid[3:1] == 3'(slice));
      end
    end
  end

  // The payload is taken in every cycle to keep the enable off the bus. Slices
  // read it only under their valid.
  always_ff @(posedge clk) begin
    in_slot <= s_axis_tid[0];
    in_config <= beat_config;
    in_config_bad <= beat_config_bad;
    in_last <= s_axis_tlast;
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
  end

  // credit return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_credit <= '0;
    end else begin
      s_axis_credit <= slice_credit;
    end
  end

endmodule
