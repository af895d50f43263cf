module pcd_lane_fifo
  import pcd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [SYM_W-1:0] in_data,
  output logic             credit,

  output logic             sym_valid,
  output logic [SYM_W-1:0] sym_data,
  input  logic             sym_ready
);

  // the port register holds the eighth record
  localparam int STORE_DEPTH = LANE_DEPTH - 1;

  logic [STORE_DEPTH-1:0][SYM_W-1:0] store;
  logic [SYM_W-1:0]                  head_data;
  logic [2:0]                        head;
  logic [2:0]                        tail;
  logic [2:0]                        count;
  logic                              store_empty;
  logic                              store_full;
  logic                              out_free;
  logic                              free_valid;
  logic [SYM_W-1:0]                  free_data;
  logic                              free_push;
  logic [2:0]                        free_head;
  logic [2:0]                        free_tail;
  logic [2:0]                        free_count;
  logic [2:0]                        hold_tail;
  logic [2:0]                        hold_count;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(STORE_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  assign store_empty = (count == 3'd0);
  assign store_full = (count == 3'(STORE_DEPTH));

  // head read, kept inside the seven slots
  always_comb begin
    head_data = store[0];
    for (int slot = 1; slot < STORE_DEPTH; slot++) begin
      if (head == 3'(slot)) begin
        head_data = store[slot];
      end
    end
  end

  // next state with the port register free, and with it held
  // sym_ready arrives late (the copy engine takes 65% of the cycle), so both
  // are worked out ahead and sym_ready only selects between them.
  assign free_valid = in_valid | ~store_empty;
  assign free_data = store_empty ? in_data : head_data;
  assign free_push = in_valid & ~store_empty;
  assign free_head = store_empty ? head : next_slot(head);
  assign free_tail = free_push ? next_slot(tail) : tail;
  assign free_count = store_empty ? 3'd0 : count - 3'd1 + {2'd0, in_valid};

  assign hold_tail = in_valid ? next_slot(tail) : tail;
  assign hold_count = count + {2'd0, in_valid};

  assign out_free = ~sym_valid | sym_ready;

  // store
  // The slot at tail is written in every cycle unless the store is full, which
  // keeps the incoming valid out of the 48-bit enables at the end of the long
  // lane wires. A record only arrives against a credit, so a full store sees none.
  always_ff @(posedge clk) begin
    if (!store_full) begin
      store[tail] <= in_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else if (out_free) begin
      head <= free_head;
      tail <= free_tail;
      count <= free_count;
    end else begin
      tail <= hold_tail;
      count <= hold_count;
    end
  end

  // port register, cleared as the reset synchronizer's output falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else if (out_free) begin
      sym_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      sym_data <= free_data;
    end
  end

  // credit back to the slice, one per record taken by the copy engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= sym_valid & sym_ready;
    end
  end

  overflow : assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && store_full));

endmodule
