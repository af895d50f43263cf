module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [0:255];
  logic        stuck_cell = 1'b0;

  // +ram_stuck_cell holds bit 0 of word 255 at 1 on every read, a cell fault for memory BIST runs
  initial
    stuck_cell = $test$plusargs("ram_stuck_cell");

  // A write replaces the word and a read returns the word before the write.
  // An unknown enable or address makes the read unknown and, when a write may
  // take place, the whole array, as the kit's own model does.
  always_ff @(posedge clk) begin
    if ((ce_in !== 1'b0) && ((^{ce_in, we_in, addr_in}) === 1'bx)) begin
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | {31'd0, stuck_cell && addr_in == 8'd255};
    end
  end

endmodule
