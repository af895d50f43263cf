module pcd_ctxmap_decoder
  import pcd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cm_start,
  input  logic         cm_slot,
  input  logic         cm_kind,
  input  logic [13:0]  cm_size,
  input  logic [8:0]   cm_ntrees,
  input  logic [4:0]   cm_rlemax,
  input  logic [20:0]  cm_desc,
  output logic         cm_done,
  output logic         cm_err,
  output logic         cm_trunc,

  input  logic [127:0] hw_bits,
  input  logic [7:0]   hw_count,
  input  logic         hw_end,
  output logic         c_shift_en,
  output logic [6:0]   c_shift_amt,

  output logic         cdec_req,
  output logic [20:0]  cdec_desc,
  input  logic         dec_done,
  input  logic [10:0]  dec_sym,
  input  logic [3:0]   dec_len,

  output logic         map_slot,
  output logic         lmap_ce,
  output logic         lmap_we,
  output logic [8:0]   lmap_addr,
  output logic [63:0]  lmap_wdata,
  input  logic [63:0]  lmap_rdata,
  output logic         dmap_ce,
  output logic         dmap_we,
  output logic [7:0]   dmap_addr,
  output logic [31:0]  dmap_wdata,
  input  logic [31:0]  dmap_rdata,

  input  logic [1:0]   abort
);

  typedef enum logic [3:0] {
    M_IDLE,
    M_REQ,
    M_WAIT,
    M_EXTRA,
    M_CHECK,
    M_FILL,
    M_IMTF,
    M_INIT,
    M_PRE1,
    M_PRE2,
    M_MTF,
    M_WRITE,
    M_FIN,
    M_DONE
  } state_t;

  state_t      state;
  logic        kind;
  logic        single;
  logic [13:0] size;
  logic [4:0]  rlemax;
  logic [13:0] index;
  logic [63:0] word_buf;
  logic [7:0]  run_value;
  logic [16:0] run_left;
  logic [8:0]  sym;
  logic [3:0]  sym_len;
  logic [4:0]  need;
  logic        fail_err;
  logic        fail_trunc;

  // move-to-front list and words in flight
  logic [255:0][7:0] mtf_list;
  logic [63:0] mtf_cur;
  logic [63:0] mtf_next;
  logic [63:0] mtf_out;
  logic [2:0]  mtf_step;
  logic [9:0]  mtf_word;

  logic [30:0] bits;
  logic        unused_bits;

  assign bits = hw_bits[30:0];
  assign unused_bits = ^{hw_bits[127:31], dec_sym[10:9], size[13]};

  // map symbol
  logic        is_run;
  logic [4:0]  extra_bits;
  logic [15:0] extra_value;
  logic [16:0] run_length;
  logic [7:0]  map_value;

  assign is_run = sym != 9'd0 && sym <= {4'd0, rlemax};
  assign extra_bits = is_run ? sym[4:0] : 5'd0;
  assign extra_value = 16'(bits >> sym_len) & 16'((17'd1 << extra_bits) - 17'd1);
  assign run_length = is_run ? (17'd1 << extra_bits) + {1'b0, extra_value} : 17'd1;
  assign map_value = is_run || sym == 9'd0 ? 8'd0 : 8'(sym - {4'd0, rlemax});

  // entry placement
  logic [3:0]  word_entries;
  logic [3:0]  fill_pos;
  logic [3:0]  fill_room;
  logic [3:0]  fill_take;
  logic [3:0]  fill_stop;
  logic        fill_full;
  logic [63:0] fill_word;
  logic [14:0] reach;

  assign word_entries = kind ? 4'd4 : 4'd8;
  assign fill_pos = kind ? {2'd0, index[1:0]} : {1'b0, index[2:0]};
  assign fill_room = word_entries - fill_pos;
  assign fill_take = run_left >= {13'd0, fill_room} ? fill_room : run_left[3:0];
  assign fill_stop = fill_pos + fill_take;
  assign fill_full = fill_stop == word_entries;
  assign reach = {1'b0, index} + run_left[14:0];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (j >= int'(fill_pos) && j < int'(fill_stop)) begin
        fill_word[j*8 +: 8] = run_value;
      end else begin
        fill_word[j*8 +: 8] = word_buf[j*8 +: 8];
      end
    end
  end

  // inverse move-to-front step
  logic [7:0] mtf_index;
  logic [7:0] mtf_value;
  logic [9:0] map_words;
  logic       last_word;

  assign mtf_index = mtf_cur[7:0];
  assign mtf_value = mtf_list[mtf_index];
  assign map_words = kind ? size[11:2] : size[12:3];
  assign last_word = mtf_word == map_words - 10'd1;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= M_IDLE;
      map_slot <= 1'b0;
      cdec_req <= 1'b0;
      c_shift_en <= 1'b0;
      c_shift_amt <= 7'd0;
      cm_done <= 1'b0;
      cm_err <= 1'b0;
      cm_trunc <= 1'b0;
      lmap_ce <= 1'b0;
      lmap_we <= 1'b0;
      dmap_ce <= 1'b0;
      dmap_we <= 1'b0;
      fail_err <= 1'b0;
      fail_trunc <= 1'b0;
    end else begin
      cm_done <= 1'b0;
      cm_err <= 1'b0;
      cm_trunc <= 1'b0;
      c_shift_en <= 1'b0;
      lmap_ce <= 1'b0;
      lmap_we <= 1'b0;
      dmap_ce <= 1'b0;
      dmap_we <= 1'b0;

      case (state)
        M_IDLE: begin
          if (cm_start && !abort[cm_slot]) begin
            map_slot <= cm_slot;
            fail_err <= 1'b0;
            fail_trunc <= 1'b0;
            state <= cm_ntrees == 9'd1 ? M_FILL : M_REQ;
          end
        end

        M_REQ: begin
          if (index == size) begin
            state <= M_IMTF;
          end else if (!c_shift_en && (hw_count >= 8'd15 || hw_end)) begin
            cdec_req <= 1'b1;
            state <= M_WAIT;
          end
        end

        M_WAIT: begin
          if (dec_done) begin
            cdec_req <= 1'b0;
            state <= M_EXTRA;
          end
        end

        M_EXTRA: begin
          state <= M_CHECK;
        end

        M_CHECK: begin
          if ({3'd0, need} > hw_count && hw_end) begin
            fail_trunc <= 1'b1;
            state <= M_DONE;
          end else if ({3'd0, need} > hw_count) begin
            state <= M_EXTRA;
          end else if (reach > {1'b0, size}) begin
            fail_err <= 1'b1;
            state <= M_DONE;
          end else begin
            c_shift_en <= need != 5'd0;
            c_shift_amt <= {2'd0, need};
            state <= M_FILL;
          end
        end

        M_FILL: begin
          if (fill_full) begin
            lmap_ce <= !kind;
            lmap_we <= !kind;
            dmap_ce <= kind;
            dmap_we <= kind;
          end
          if (run_left == {13'd0, fill_take}) begin
            state <= single ? M_DONE : M_REQ;
          end
        end

        M_IMTF: begin
          if (!c_shift_en && hw_count != 8'd0) begin
            c_shift_en <= 1'b1;
            c_shift_amt <= 7'd1;
            state <= bits[0] ? M_INIT : M_DONE;
          end else if (!c_shift_en && hw_end) begin
            fail_trunc <= 1'b1;
            state <= M_DONE;
          end
        end

        M_INIT: begin
          lmap_ce <= !kind;
          dmap_ce <= kind;
          state <= M_PRE1;
        end

        M_PRE1: begin
          state <= M_PRE2;
        end

        M_PRE2: begin
          state <= M_MTF;
        end

        M_MTF: begin
          // Prefetch the next word at step 0 and keep it at step 2, before
          // the write-back of this word replaces the read data.
          if (mtf_step == 3'd0 && !last_word) begin
            lmap_ce <= !kind;
            dmap_ce <= kind;
          end
          if ({1'b0, mtf_step} == word_entries - 4'd1) begin
            state <= M_WRITE;
          end
        end

        M_WRITE: begin
          lmap_ce <= !kind;
          lmap_we <= !kind;
          dmap_ce <= kind;
          dmap_we <= kind;
          state <= last_word ? M_FIN : M_MTF;
        end

        M_FIN: begin
          state <= M_DONE;
        end

        M_DONE: begin
          cm_done <= 1'b1;
          cm_err <= fail_err;
          cm_trunc <= fail_trunc;
          state <= M_IDLE;
        end

        default: state <= M_IDLE;
      endcase

      if (state != M_IDLE && abort[map_slot]) begin
        state <= M_IDLE;
        cdec_req <= 1'b0;
        c_shift_en <= 1'b0;
        cm_done <= 1'b0;
        lmap_ce <= 1'b0;
        lmap_we <= 1'b0;
        dmap_ce <= 1'b0;
        dmap_we <= 1'b0;
      end
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (state == M_IDLE && cm_start && !abort[cm_slot]) begin
      kind <= cm_kind;
      single <= cm_ntrees == 9'd1;
      size <= cm_size;
      rlemax <= cm_rlemax;
      cdec_desc <= cm_desc;
      index <= 14'd0;
      run_value <= 8'd0;
      run_left <= cm_ntrees == 9'd1 ? {3'd0, cm_size} : 17'd0;
    end

    if (state == M_WAIT && dec_done) begin
      sym <= dec_sym[8:0];
      sym_len <= dec_len;
    end

    if (state == M_EXTRA) begin
      need <= {1'b0, sym_len} + extra_bits;
      run_left <= run_length;
      run_value <= map_value;
    end

    if (state == M_FILL) begin
      word_buf <= fill_word;
      index <= index + {10'd0, fill_take};
      run_left <= run_left - {13'd0, fill_take};
      lmap_addr <= index[11:3];
      lmap_wdata <= fill_word;
      dmap_addr <= index[9:2];
      dmap_wdata <= fill_word[31:0];
    end

    if (state == M_INIT) begin
      for (int j = 0; j < 256; j++) begin
        mtf_list[j] <= 8'(j);
      end
      mtf_word <= 10'd0;
      lmap_addr <= 9'd0;
      dmap_addr <= 8'd0;
    end

    if (state == M_PRE2) begin
      mtf_cur <= kind ? {32'd0, dmap_rdata} : lmap_rdata;
      mtf_step <= 3'd0;
    end

    if (state == M_MTF) begin
      mtf_list[0] <= mtf_value;
      for (int j = 1; j < 256; j++) begin
        if (j <= int'(mtf_index)) begin
          mtf_list[j] <= mtf_list[j-1];
        end
      end
      // constant part-selects, as in the code parser's simple code word
      for (int n = 0; n < 8; n++) begin
        if (mtf_step == 3'(n)) begin
          mtf_out[n*8 +: 8] <= mtf_value;
        end
      end
      mtf_cur <= {8'd0, mtf_cur[63:8]};
      mtf_step <= mtf_step + 3'd1;
      if (mtf_step == 3'd0) begin
        lmap_addr <= 9'(mtf_word + 10'd1);
        dmap_addr <= 8'(mtf_word + 10'd1);
      end
      if (mtf_step == 3'd2) begin
        mtf_next <= kind ? {32'd0, dmap_rdata} : lmap_rdata;
      end
    end

    if (state == M_WRITE) begin
      lmap_addr <= mtf_word[8:0];
      lmap_wdata <= mtf_out;
      dmap_addr <= mtf_word[7:0];
      dmap_wdata <= mtf_out[31:0];
      mtf_word <= mtf_word + 10'd1;
      mtf_cur <= mtf_next;
      mtf_step <= 3'd0;
    end
  end

endmodule
