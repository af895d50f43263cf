module pcd_table_builder
  import pcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cl_wr_req,
  input  logic [7:0]  cl_wr_addr,
  input  logic [31:0] cl_wr_data,
  output logic        cl_wr_gnt,

  input  logic        hdr_slot,
  input  logic        bld_req,
  input  logic [2:0]  bld_kind,
  input  logic [7:0]  bld_index,
  input  logic [9:0]  bld_nsym,
  input  logic        bld_half,
  input  logic        bld_first,
  output logic        bld_done,
  output logic [20:0] bld_desc,
  output logic [1:0]  bld_err,
  output logic        bld_busy,

  input  logic        pdec_req,
  input  logic [20:0] pdec_desc,
  input  logic        cdec_req,
  input  logic [20:0] cdec_desc,
  input  logic [15:0] hw_bits,
  input  logic [7:0]  hw_count,
  input  logic        hw_end,
  output logic        dec_done,
  output logic [10:0] dec_sym,
  output logic [3:0]  dec_len,
  output logic        dec_err,

  output logic [1:0]  desc_re,
  output logic [1:0]  desc_we,
  output logic [7:0]  desc_addr,
  output logic [63:0] desc_wdata,
  input  logic [63:0] desc_rdata,

  output logic        tb_req,
  output logic        tb_we,
  output logic [13:0] tb_addr,
  output logic [63:0] tb_wdata,
  input  logic        tb_gnt,
  input  logic [63:0] tb_rdata,

  input  logic [1:0]  abort,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic        bist_fail
);

  typedef enum logic [3:0] {
    B_IDLE,
    B_COUNT,
    B_SETUP,
    B_PLAN,
    B_CHECK,
    B_EMIT,
    B_FLUSH,
    B_DESC_READ,
    B_DESC_MERGE,
    B_DESC_WRITE,
    B_DONE
  } build_state_t;

  typedef enum logic [2:0] {
    D_IDLE,
    D_ADDR,
    D_ROOT,
    D_ROOT_DATA,
    D_SUB_ADDR,
    D_SUB,
    D_SUB_DATA,
    D_DONE
  } decode_state_t;

  typedef enum logic [1:0] {
    E_ROOT,
    E_SUB,
    E_END
  } emit_mode_t;

  localparam logic [1:0] ERR_NONE      = 2'd0;
  localparam logic [1:0] ERR_TABLES    = 2'd1;
  localparam logic [1:0] ERR_MALFORMED = 2'd2;

  localparam logic [11:0] REGION_WORDS = 12'(REGION_ENTRIES / 4);

  // lowest set bit of mask above position after, as {found, index}
  function automatic logic [4:0] lowest_above(input logic [15:0] mask, input logic [3:0] after);
    logic [4:0] result;
    result = 5'd0;
    for (int i = 15; i >= 1; i--) begin
      if (mask[i] && (4'(i) > after)) begin
        result = {1'b1, 4'(i)};
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

  function automatic logic [6:0] reverse7(input logic [6:0] value);
    logic [6:0] result;
    for (int i = 0; i < 7; i++) begin
      result[i] = value[6 - i];
    end
    return result;
  endfunction

  // second-level table size in words, by its longest code
  function automatic logic [5:0] table_words_of(input logic [3:0] len);
    logic [5:0] result;
    if (len <= 4'd10) begin
      result = 6'd1;
    end else begin
      result = 6'd1 << (len - 4'd10);
    end
    return result;
  endfunction

  build_state_t  state;
  decode_state_t dstate;

  logic       rst_q_n;
  logic       abort_job;
  logic       abort_dec;
  logic       scan_run;

  // job
  logic        job_slot;
  logic [2:0]  job_kind;
  logic [7:0]  job_index;
  logic        job_half;
  logic        job_first;
  logic [7:0]  job_words;
  logic [6:0]  job_last_word;
  logic [7:0]  job_tail_mask;
  logic [11:0] alloc_word;
  logic [11:0] alloc_room;

  // code-length buffer port
  logic        cl_rd;
  logic [7:0]  cl_rd_addr;
  logic        cl_ce;
  logic        cl_we;
  logic [7:0]  cl_addr;
  logic [31:0] cl_rdata;
  logic        count_issue;
  logic        scan_issue;
  logic [7:0]  count_ptr;

  // read capture
  logic        capture_valid;
  logic [6:0]  capture_word;
  logic        capture_last;
  logic [3:0]  capture_len;
  logic [31:0] capture_data;
  logic [7:0]  capture_match;

  // count pipeline
  logic        word_valid;
  logic [6:0]  word_index;
  logic [31:0] word_data;
  logic        hist_valid;
  logic [6:0]  hist_index;
  logic [3:0]  word_hist [1:15];
  logic        word_any;
  logic        word_several;
  logic [7:0]  word_nonzero;
  logic [2:0]  word_used_pos;
  logic [3:0]  hist_count [1:15];
  logic        hist_any;
  logic        hist_several;
  logic [2:0]  hist_used_pos;
  logic [9:0]  len_count [1:15];
  logic [6:0]  first_word [1:15];
  logic [6:0]  last_word [1:15];
  logic [1:0]  used;
  logic [9:0]  single_symbol;

  // tree shape
  logic [15:1] len_mask;
  logic [3:0]  max_len;
  logic [3:0]  root_bits;
  logic [15:0] len_present;
  logic [4:0]  min_found;
  logic [3:0]  max_found;

  // plan pipeline
  logic [4:0]  plan_len;
  logic [9:0]  plan_count;
  logic        plan1_valid;
  logic [3:0]  plan1_len;
  logic [9:0]  plan1_count;
  logic [23:0] plan1_term;
  logic        plan2_valid;
  logic [3:0]  plan2_len;
  logic [8:0]  plan2_low;
  logic [8:0]  plan2_high;
  logic        plan3_valid;
  logic [3:0]  plan3_len;
  logic [8:0]  plan3_tables;
  logic [23:0] kraft;
  logic [23:0] kraft_next;
  logic [9:0]  root_codes;
  logic [13:0] size_words;
  logic [3:0]  setup_root_bits;
  logic [6:0]  setup_root_words;
  logic [8:0]  table_count [9:15];
  logic [15:9] table_mask;
  logic [8:0]  plan_tables;

  // check
  logic        tree_single;
  logic        tree_bad;
  logic [6:0]  root_words;
  logic [14:0] tree_words;
  logic        tree_over;
  logic [4:0]  table_first;

  // scan
  logic        scan_active;
  logic [3:0]  scan_len;
  logic [6:0]  scan_word;
  logic [4:0]  scan_next;
  logic [6:0]  scan_first_min;
  logic [6:0]  scan_first_next;
  logic [6:0]  scan_last;
  logic [2:0]  queue_count;
  logic [1:0]  queue_wr;
  logic [1:0]  queue_rd;
  logic [23:0] queue_pos [0:3];
  logic [3:0]  queue_ones [0:3];
  logic [6:0]  queue_word [0:3];
  logic [3:0]  queue_len [0:3];
  logic        queue_push;
  logic [2:0]  capture_rank [0:7];
  logic [23:0] capture_pos;
  logic [3:0]  capture_ones;
  logic        head_load;
  logic        head_pop;
  logic [23:0] head_pos;
  logic [2:0]  head_off;
  logic [3:0]  head_rest;
  logic [2:0]  head_avail;
  logic [3:0]  head_rest_next;
  logic [4:0]  head_len_one;
  logic [4:0]  head_len_two;

  // emitter
  emit_mode_t  emit_mode;
  logic [11:0] emit_word;
  logic [11:0] emit_root_end;
  logic [1:0]  emit_lane;
  logic [15:0] emit_buffer [0:2];
  logic [9:0]  emit_codes_left;
  logic [3:0]  run_len;
  logic [8:0]  run_left;
  logic [10:0] pointer_offset;
  logic [5:0]  table_words_left;
  logic [4:0]  run_next;
  logic [8:0]  table_count_first;
  logic [8:0]  table_count_next;

  logic        head_valid;
  logic [6:0]  head_word;
  logic [3:0]  head_len;
  logic [2:0]  pick_pos [0:3];
  logic [3:0]  table_top;
  logic        spread_zero;
  logic        spread_one;
  logic        spread_two;
  logic        spread_wide;
  logic [3:0]  spread;
  logic [2:0]  limit;
  logic [2:0]  slots;
  logic [2:0]  take;
  logic [2:0]  new_entries;
  logic [2:0]  lane_sum;
  logic        word_full;
  logic        repeat_done;
  logic        repeat_active;
  logic [4:0]  repeat_left;
  logic        mode_direct;
  logic        mode_pointer;
  logic        root_over;
  logic        fifo_space;
  logic        fire_direct;
  logic        fire_pointer;
  logic        fire;
  logic [3:0]  entry_len;
  logic [3:0]  pointer_bits;
  logic [2:0]  pointer_shift;
  logic [8:0]  run_left_next;
  logic [15:0] lane_data [0:3];
  logic [9:0]  codes_taken;

  // write buffer to table-store port B
  logic        fifo_valid [0:1];
  logic [10:0] fifo_addr [0:1];
  logic [63:0] fifo_data [0:1];
  logic        fifo_push;
  logic [10:0] fifo_push_addr;
  logic [63:0] fifo_push_data;
  logic        fifo_pop;

  // descriptor
  logic [20:0] desc_result;
  logic [1:0]  err_result;
  logic [62:0] desc_old;

  // decode service
  logic        dec_start;
  logic [16:0] dec_req_desc;
  logic [7:0]  dec_root_index;
  logic        dec_slot;
  logic [15:0] dec_bits;
  logic [15:0] dec_fits;
  logic [12:0] dec_base;
  logic [3:0]  dec_root;
  logic [12:0] dec_addr;
  logic [3:0]  dec_pointer_bits;
  logic [10:0] dec_pointer_offset;
  logic [15:0] dec_entry;
  logic [6:0]  dec_after_root;
  logic [6:0]  dec_sub_index;
  logic [10:0] dec_sym_q;
  logic [3:0]  dec_len_q;
  logic        dec_err_q;
  logic [3:0]  dec_sub_len;
  logic        desc_spare_unused;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  assign abort_job = abort[job_slot];
  assign abort_dec = abort[dec_slot];
  assign scan_run = (state == B_PLAN) || (state == B_CHECK) || (state == B_EMIT);
  assign desc_spare_unused = ^{pdec_desc[20:17], cdec_desc[20:17], desc_rdata[63]};

  // code-length buffer, builder reads first
  // A scan read is issued only while the queue has room for its word. Parser
  // writes wait through every builder read, so a long scan can hold them off.
  assign count_issue = (state == B_COUNT) && (count_ptr != job_words);
  assign scan_issue = scan_active && scan_run && ({1'b0, queue_count} + {3'b000, capture_valid} < 4'd4);
  assign cl_rd = count_issue || scan_issue;
  assign cl_rd_addr = (state == B_COUNT) ? {job_half, count_ptr[6:0]} : {job_half, scan_word};
  assign cl_wr_gnt = cl_wr_req && !cl_rd;
  assign cl_ce = cl_rd || cl_wr_req;
  assign cl_we = cl_wr_gnt;
  assign cl_addr = cl_rd ? cl_rd_addr : cl_wr_addr;

  pcd_sram_256x32 u_cl_buf (
    .clk        (clk),
    .ce         (cl_ce),
    .we         (cl_we),
    .addr       (cl_addr),
    .wdata      (cl_wr_data),
    .rdata      (cl_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // lengths past the alphabet read as zero
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (capture_last && !job_tail_mask[i]) begin
        capture_data[4*i +: 4] = 4'd0;
      end else begin
        capture_data[4*i +: 4] = cl_rdata[4*i +: 4];
      end
      capture_match[i] = (capture_data[4*i +: 4] == capture_len);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= cl_rd;
    end
    if (count_issue) begin
      capture_word <= count_ptr[6:0];
      capture_last <= (count_ptr[6:0] == job_last_word);
    end else begin
      capture_word <= scan_word;
      capture_last <= (scan_word == job_last_word);
    end
    capture_len <= scan_len;
  end

  // count pipeline
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      word_valid <= 1'b0;
      hist_valid <= 1'b0;
    end else begin
      word_valid <= capture_valid && (state == B_COUNT);
      hist_valid <= word_valid;
    end
    word_index <= capture_word;
    word_data <= capture_data;
    hist_index <= word_index;
  end

  always_comb begin
    for (int len = 1; len < 16; len++) begin
      word_hist[len] = 4'd0;
      for (int i = 0; i < 8; i++) begin
        word_hist[len] = word_hist[len] + {3'b000, word_data[4*i +: 4] == 4'(len)};
      end
    end
    word_used_pos = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      word_nonzero[i] = (word_data[4*i +: 4] != 4'd0);
      if (word_nonzero[i]) begin
        word_used_pos = 3'(i);
      end
    end
    word_any = (word_nonzero != 8'd0);
    word_several = ((word_nonzero & (word_nonzero - 8'd1)) != 8'd0);
  end

  always_ff @(posedge clk) begin
    for (int len = 1; len < 16; len++) begin
      hist_count[len] <= word_hist[len];
    end
    hist_any <= word_any;
    hist_several <= word_several;
    hist_used_pos <= word_used_pos;
  end

  always_ff @(posedge clk) begin
    if (state == B_IDLE) begin
      for (int len = 1; len < 16; len++) begin
        len_count[len] <= 10'd0;
      end
      used <= 2'd0;
    end else if (hist_valid) begin
      for (int len = 1; len < 16; len++) begin
        if (hist_count[len] != 4'd0) begin
          len_count[len] <= len_count[len] + 10'(hist_count[len]);
          last_word[len] <= hist_index;
          if (len_count[len] == 10'd0) begin
            first_word[len] <= hist_index;
          end
        end
      end
      if ((used == 2'd0) && hist_any) begin
        single_symbol <= {hist_index, hist_used_pos};
      end
      if (hist_several) begin
        used <= 2'd2;
      end else if (hist_any) begin
        used <= (used == 2'd0) ? 2'd1 : 2'd2;
      end
    end
  end

  // tree shape
  always_comb begin
    len_present[0] = 1'b0;
    for (int len = 1; len < 16; len++) begin
      len_present[len] = (len_count[len] != 10'd0);
    end
    min_found = lowest_above(len_present, 4'd0);
    max_found = 4'd0;
    for (int len = 1; len < 16; len++) begin
      if (len_present[len]) begin
        max_found = 4'(len);
      end
    end
  end

  // per-length selects
  always_comb begin
    plan_count = 10'd0;
    scan_first_min = 7'd0;
    scan_first_next = 7'd0;
    scan_last = 7'd0;
    for (int len = 1; len < 16; len++) begin
      if (plan_len == 5'(len)) begin
        plan_count = len_count[len];
      end
      if (min_found[3:0] == 4'(len)) begin
        scan_first_min = first_word[len];
      end
      if (scan_next[3:0] == 4'(len)) begin
        scan_first_next = first_word[len];
      end
      if (scan_len == 4'(len)) begin
        scan_last = last_word[len];
      end
    end
    table_count_first = 9'd0;
    table_count_next = 9'd0;
    for (int len = 9; len < 16; len++) begin
      if (table_first[3:0] == 4'(len)) begin
        table_count_first = table_count[len];
      end
      if (run_next[3:0] == 4'(len)) begin
        table_count_next = table_count[len];
      end
    end
  end

  assign setup_root_bits = (max_found > 4'd8) ? 4'd8 : max_found;
  assign setup_root_words = (setup_root_bits >= 4'd2) ? (7'd1 << (setup_root_bits - 4'd2)) : 7'd1;

  // kraft sum, root codes and second-level tables
  // A second-level table ends where a code of its longest length ends, so the
  // tables whose longest code has length L number E(L+1)/128 - E(L)/128, with
  // E(L) the kraft sum of the lengths below L (root index of 8 bits).
  assign kraft_next = kraft + plan1_term;
  assign plan_tables = plan2_high - plan2_low;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      plan1_valid <= 1'b0;
      plan2_valid <= 1'b0;
      plan3_valid <= 1'b0;
    end else begin
      plan1_valid <= (state == B_PLAN) && (plan_len <= {1'b0, max_len});
      plan2_valid <= plan1_valid;
      plan3_valid <= plan2_valid;
    end
    plan1_len <= plan_len[3:0];
    plan1_count <= plan_count;
    plan1_term <= {14'd0, plan_count} << (5'd15 - plan_len);
    plan2_len <= plan1_len;
    plan2_low <= kraft[15:7];
    plan2_high <= kraft_next[15:7];
    plan3_len <= plan2_len;
    plan3_tables <= plan_tables;
  end

  always_ff @(posedge clk) begin
    if (state == B_SETUP) begin
      plan_len <= 5'd1;
      kraft <= 24'd0;
      root_codes <= 10'd0;
      size_words <= 14'(setup_root_words);
      table_mask <= 7'd0;
    end else if (state == B_PLAN) begin
      if (plan_len <= {1'b0, max_len}) begin
        plan_len <= plan_len + 5'd1;
      end
      if (plan1_valid) begin
        kraft <= kraft_next;
        if (plan1_len <= root_bits) begin
          root_codes <= root_codes + plan1_count;
        end
      end
      if (plan2_valid && (plan2_len >= 4'd9)) begin
        table_count[plan2_len] <= plan_tables;
        table_mask[plan2_len] <= (plan_tables != 9'd0);
      end
      if (plan3_valid && (plan3_len >= 4'd9)) begin
        size_words <= size_words + (14'(plan3_tables) << ((plan3_len <= 4'd10) ? 4'd0 : plan3_len - 4'd10));
      end
    end
  end

  // check
  assign tree_single = (used == 2'd1);
  assign tree_bad = (used == 2'd0) || (!tree_single && (kraft != 24'd32768));
  assign tree_words = tree_single ? 15'd1 : 15'(size_words);
  assign tree_over = tree_words > 15'(alloc_room);
  assign table_first = lowest_above({table_mask, 9'd0}, 4'd8);

  // build sequence
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      state <= B_IDLE;
      job_slot <= 1'b0;
      job_kind <= 3'd0;
      job_index <= 8'd0;
      job_half <= 1'b0;
      job_first <= 1'b0;
      job_words <= 8'd0;
      job_last_word <= 7'd0;
      job_tail_mask <= 8'hff;
      alloc_word <= 12'd0;
      alloc_room <= REGION_WORDS;
      count_ptr <= 8'd0;
      max_len <= 4'd0;
      root_bits <= 4'd0;
      root_words <= 7'd0;
      len_mask <= 15'd0;
      desc_result <= 21'd0;
      err_result <= ERR_NONE;
    end else if ((state != B_IDLE) && abort_job) begin
      state <= B_IDLE;
    end else begin
      case (state)
        B_IDLE: begin
          job_slot <= hdr_slot;
          job_kind <= bld_kind;
          job_index <= bld_index;
          job_half <= bld_half;
          job_first <= bld_first;
          job_words <= 8'((11'(bld_nsym) + 11'd7) >> 3);
          job_last_word <= 7'((bld_nsym - 10'd1) >> 3);
          job_tail_mask <= (bld_nsym[2:0] == 3'd0) ? 8'hff : ((8'd1 << bld_nsym[2:0]) - 8'd1);
          count_ptr <= 8'd0;
          alloc_room <= bld_first ? REGION_WORDS : (REGION_WORDS - alloc_word);
          if (bld_req && (dstate == D_IDLE) && !abort[hdr_slot]) begin
            state <= B_COUNT;
          end
        end
        B_COUNT: begin
          if (job_first) begin
            alloc_word <= 12'd0;
          end
          if (count_issue) begin
            count_ptr <= count_ptr + 8'd1;
          end else if (!capture_valid && !word_valid && !hist_valid) begin
            state <= B_SETUP;
          end
        end
        B_SETUP: begin
          state <= B_PLAN;
          max_len <= max_found;
          root_bits <= setup_root_bits;
          root_words <= setup_root_words;
          len_mask <= len_present[15:1];
        end
        B_PLAN: begin
          if ((plan_len > {1'b0, max_len}) && !plan1_valid && !plan2_valid && !plan3_valid) begin
            state <= B_CHECK;
          end
        end
        B_CHECK: begin
          desc_result <= {4'd0, tree_single ? 4'd0 : root_bits, alloc_word[10:0], 2'b00};
          if (tree_bad) begin
            err_result <= ERR_MALFORMED;
            state <= B_DONE;
          end else if (tree_over) begin
            err_result <= ERR_TABLES;
            state <= B_DONE;
          end else begin
            err_result <= ERR_NONE;
            alloc_word <= alloc_word + tree_words[11:0];
            state <= tree_single ? B_FLUSH : B_EMIT;
          end
        end
        B_EMIT: begin
          if (emit_mode == E_END) begin
            state <= B_FLUSH;
          end
        end
        B_FLUSH: begin
          if (!fifo_valid[0]) begin
            if (job_kind <= TK_DIST) begin
              state <= B_DESC_READ;
            end else begin
              state <= B_DONE;
            end
          end
        end
        B_DESC_READ: begin
          state <= B_DESC_MERGE;
        end
        B_DESC_MERGE: begin
          state <= B_DESC_WRITE;
        end
        B_DESC_WRITE: begin
          state <= B_DONE;
        end
        default: begin
          state <= B_IDLE;
        end
      endcase
    end
  end

  assign bld_done = (state == B_DONE);
  assign bld_desc = desc_result;
  assign bld_err = err_result;
  assign bld_busy = (state != B_IDLE);
  assign desc_addr = job_index;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      desc_old <= 63'd0;
    end else if (state == B_DESC_MERGE) begin
      desc_old <= desc_rdata[62:0];
    end
  end

  always_comb begin
    desc_wdata = {1'b0, desc_old};
    if (job_kind == TK_LIT) begin
      desc_wdata[20:0] = desc_result;
    end else if (job_kind == TK_CMD) begin
      desc_wdata[41:21] = desc_result;
    end else begin
      desc_wdata[62:42] = desc_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      desc_re <= 2'b00;
      desc_we <= 2'b00;
    end else begin
      desc_re <= ((state == B_FLUSH) && !fifo_valid[0] && (job_kind <= TK_DIST) && !abort_job) ? {job_slot, !job_slot} : 2'b00;
      desc_we <= ((state == B_DESC_MERGE) && !abort_job) ? {job_slot, !job_slot} : 2'b00;
    end
  end

  // code-length scan, one length at a time
  // Each length is read only over the words from its first to its last symbol.
  assign scan_next = lowest_above({len_mask, 1'b0}, scan_len);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      scan_active <= 1'b0;
      scan_len <= 4'd0;
      scan_word <= 7'd0;
    end else if (state == B_SETUP) begin
      scan_active <= (used == 2'd2);
      if (min_found[4]) begin
        scan_len <= min_found[3:0];
        scan_word <= scan_first_min;
      end
    end else if (!scan_run) begin
      scan_active <= 1'b0;
    end else if (scan_issue) begin
      if (scan_word != scan_last) begin
        scan_word <= scan_word + 7'd1;
      end else if (scan_next[4]) begin
        scan_len <= scan_next[3:0];
        scan_word <= scan_first_next;
      end else begin
        scan_active <= 1'b0;
      end
    end
  end

  // matched words as position lists, empty ones dropped
  always_comb begin
    capture_pos = 24'd0;
    for (int j = 0; j < 8; j++) begin
      capture_rank[j] = 3'd0;
      for (int i = 0; i < j; i++) begin
        capture_rank[j] = capture_rank[j] + {2'b00, capture_match[i]};
      end
    end
    // constant part-selects, as in the code parser's simple code word
    for (int j = 0; j < 8; j++) begin
      for (int n = 0; n < 8; n++) begin
        if (capture_match[j] && capture_rank[j] == 3'(n)) begin
          capture_pos[3*n +: 3] = 3'(j);
        end
      end
    end
    capture_ones = 4'(capture_rank[7]) + {3'b000, capture_match[7]};
  end

  assign queue_push = capture_valid && scan_run && (capture_match != 8'd0);
  assign head_load = (!head_valid || head_pop) && (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      queue_count <= 3'd0;
      queue_wr <= 2'd0;
      queue_rd <= 2'd0;
      head_valid <= 1'b0;
    end else if (!scan_run) begin
      queue_count <= 3'd0;
      queue_wr <= 2'd0;
      queue_rd <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_wr <= queue_wr + 2'd1;
      end
      if (head_load) begin
        queue_rd <= queue_rd + 2'd1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, head_load};
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
    if (queue_push) begin
      queue_pos[queue_wr] <= capture_pos;
      queue_ones[queue_wr] <= capture_ones;
      queue_word[queue_wr] <= capture_word;
      queue_len[queue_wr] <= capture_len;
    end
    if (head_load) begin
      head_pos <= queue_pos[queue_rd];
      head_rest <= queue_ones[queue_rd];
      head_avail <= (queue_ones[queue_rd] > 4'd4) ? 3'd4 : queue_ones[queue_rd][2:0];
      head_word <= queue_word[queue_rd];
      head_len <= queue_len[queue_rd];
      head_len_one <= {1'b0, queue_len[queue_rd]} + 5'd1;
      head_len_two <= {1'b0, queue_len[queue_rd]} + 5'd2;
      head_off <= 3'd0;
    end else if (fire_direct) begin
      head_off <= head_off + take;
      head_rest <= head_rest_next;
      head_avail <= (head_rest_next > 4'd4) ? 3'd4 : head_rest_next[2:0];
    end
  end

  // up to four codes from the head word
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [2:0] slot;
      slot = head_off + 3'(n);
      pick_pos[n] = head_pos[3*slot +: 3];
    end
  end

  assign head_rest_next = head_rest - {1'b0, take};
  assign head_pop = fire_direct && ({1'b0, take} == head_rest);

  // table words in address order
  // Codes arrive in canonical order, which is address order, so every table is
  // written front to back. A code that fills four entries or more starts on a
  // word boundary, and the codes of one length in one word fill equal runs.
  assign fifo_space = !fifo_valid[1];
  assign mode_direct = ((emit_mode == E_ROOT) && (emit_codes_left != 10'd0)) || (emit_mode == E_SUB);
  assign mode_pointer = (emit_mode == E_ROOT) && (emit_codes_left == 10'd0) && (emit_word != emit_root_end);
  assign root_over = (emit_mode == E_ROOT) && (emit_codes_left == 10'd0) && (emit_word == emit_root_end);
  assign fire_direct = (state == B_EMIT) && mode_direct && head_valid && fifo_space;
  assign fire_pointer = (state == B_EMIT) && mode_pointer && fifo_space;
  assign fire = fire_direct || fire_pointer;

  assign table_top = (emit_mode == E_SUB) ? run_len : root_bits;
  assign spread = table_top - head_len;
  assign spread_zero = (table_top == head_len);
  assign spread_one = ({1'b0, table_top} == head_len_one);
  assign spread_two = ({1'b0, table_top} == head_len_two);
  assign spread_wide = !spread_zero && !spread_one;
  assign entry_len = (emit_mode == E_SUB) ? (head_len - 4'd8) : head_len;
  assign pointer_bits = run_len - 4'd8;
  assign pointer_shift = (pointer_bits >= 4'd2) ? 3'(pointer_bits - 4'd2) : 3'd0;
  assign repeat_done = repeat_active ? (repeat_left == 5'd0) : spread_two;
  assign run_next = lowest_above({table_mask, 9'd0}, run_len);

  always_comb begin
    if (((emit_mode == E_ROOT) && (root_bits == 4'd1)) || ((emit_mode == E_SUB) && (run_len == 4'd9))) begin
      limit = 3'd2;
    end else begin
      limit = 3'd4;
    end
    slots = limit - {1'b0, emit_lane};
    take = 3'd0;
    new_entries = 3'd0;
    if (mode_pointer) begin
      take = (9'(slots) > run_left) ? run_left[2:0] : slots;
      new_entries = take;
    end else if (spread_wide) begin
      take = {2'b00, repeat_done};
      new_entries = 3'd4;
    end else if (spread_one) begin
      take = ({1'b0, slots[2:1]} > head_avail) ? head_avail : {1'b0, slots[2:1]};
      new_entries = {take[1:0], 1'b0};
    end else begin
      take = (slots > head_avail) ? head_avail : slots;
      new_entries = take;
    end
    lane_sum = {1'b0, emit_lane} + new_entries;
    word_full = (lane_sum == limit);
    run_left_next = run_left - 9'(take);
    codes_taken = 10'(take);
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] index;
      logic [1:0] code;
      index = 2'(j) - emit_lane;
      if (spread_zero) begin
        code = index;
      end else if (spread_one) begin
        code = {1'b0, index[1]};
      end else begin
        code = 2'd0;
      end
      if (3'(j) >= limit) begin
        lane_data[j] = 16'd0;
      end else if ((j < 3) && (2'(j) < emit_lane)) begin
        lane_data[j] = emit_buffer[j];
      end else if (mode_pointer) begin
        lane_data[j] = {1'b1, pointer_bits, pointer_offset + (11'(index) << pointer_shift)};
      end else begin
        lane_data[j] = {1'b0, entry_len, 1'b0, head_word, pick_pos[code]};
      end
    end
  end

  assign fifo_push = (fire && word_full) || ((state == B_CHECK) && !tree_bad && !tree_over && tree_single);
  assign fifo_push_addr = (state == B_CHECK) ? alloc_word[10:0] : emit_word[10:0];
  assign fifo_push_data = (state == B_CHECK) ? {48'd0, 5'd0, 1'b0, single_symbol} : {lane_data[3], lane_data[2], lane_data[1], lane_data[0]};

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      emit_mode <= E_ROOT;
      emit_word <= 12'd0;
      emit_root_end <= 12'd0;
      emit_lane <= 2'd0;
      repeat_active <= 1'b0;
      repeat_left <= 5'd0;
      emit_codes_left <= 10'd0;
      run_len <= 4'd0;
      run_left <= 9'd0;
      pointer_offset <= 11'd0;
      table_words_left <= 6'd0;
    end else if (state == B_CHECK) begin
      emit_mode <= E_ROOT;
      emit_word <= alloc_word;
      emit_root_end <= alloc_word + 12'(root_words);
      emit_lane <= 2'd0;
      repeat_active <= 1'b0;
      emit_codes_left <= root_codes;
      pointer_offset <= 11'(root_words);
      if (table_first[4]) begin
        run_len <= table_first[3:0];
        run_left <= table_count_first;
      end
    end else if (state == B_EMIT) begin
      if (root_over) begin
        if (table_first[4]) begin
          emit_mode <= E_SUB;
          run_len <= table_first[3:0];
          run_left <= table_count_first;
          table_words_left <= table_words_of(table_first[3:0]);
        end else begin
          emit_mode <= E_END;
        end
      end
      if (fire) begin
        if (word_full) begin
          emit_word <= emit_word + 12'd1;
          emit_lane <= 2'd0;
        end else begin
          emit_lane <= lane_sum[1:0];
        end
      end
      if (fire_direct && spread_wide) begin
        if (repeat_done) begin
          repeat_active <= 1'b0;
        end else if (!repeat_active) begin
          repeat_active <= 1'b1;
          repeat_left <= 5'((6'd1 << (spread - 4'd2)) - 6'd2);
        end else begin
          repeat_left <= repeat_left - 5'd1;
        end
      end
      if (fire_direct && (emit_mode == E_ROOT)) begin
        emit_codes_left <= emit_codes_left - codes_taken;
      end
      if (fire_pointer) begin
        pointer_offset <= pointer_offset + (11'(take) << pointer_shift);
        if (run_left_next != 9'd0) begin
          run_left <= run_left_next;
        end else if (run_next[4]) begin
          run_len <= run_next[3:0];
          run_left <= table_count_next;
        end else begin
          run_left <= run_left_next;
        end
      end
      if (fire_direct && word_full && (emit_mode == E_SUB)) begin
        if (table_words_left != 6'd1) begin
          table_words_left <= table_words_left - 6'd1;
        end else if (run_left != 9'd1) begin
          run_left <= run_left - 9'd1;
          table_words_left <= table_words_of(run_len);
        end else if (run_next[4]) begin
          run_len <= run_next[3:0];
          run_left <= table_count_next;
          table_words_left <= table_words_of(run_next[3:0]);
        end else begin
          emit_mode <= E_END;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire && !word_full) begin
      for (int j = 0; j < 3; j++) begin
        emit_buffer[j] <= lane_data[j];
      end
    end
  end

  // write buffer, drained on grants
  assign fifo_pop = fifo_valid[0] && tb_gnt;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      fifo_valid[0] <= 1'b0;
      fifo_valid[1] <= 1'b0;
    end else if ((state == B_IDLE) || abort_job) begin
      fifo_valid[0] <= 1'b0;
      fifo_valid[1] <= 1'b0;
    end else if (fifo_pop) begin
      fifo_valid[0] <= fifo_valid[1] || fifo_push;
      fifo_valid[1] <= 1'b0;
    end else if (fifo_push) begin
      fifo_valid[0] <= 1'b1;
      fifo_valid[1] <= fifo_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      fifo_addr[0] <= 11'd0;
      fifo_addr[1] <= 11'd0;
      fifo_data[0] <= 64'd0;
      fifo_data[1] <= 64'd0;
    end else if (fifo_pop) begin
      if (fifo_valid[1]) begin
        fifo_addr[0] <= fifo_addr[1];
        fifo_data[0] <= fifo_data[1];
      end else begin
        fifo_addr[0] <= fifo_push_addr;
        fifo_data[0] <= fifo_push_data;
      end
    end else if (fifo_push) begin
      if (!fifo_valid[0]) begin
        fifo_addr[0] <= fifo_push_addr;
        fifo_data[0] <= fifo_push_data;
      end else begin
        fifo_addr[1] <= fifo_push_addr;
        fifo_data[1] <= fifo_push_data;
      end
    end
  end

  // table-store port B
  assign tb_req = fifo_valid[0] || (dstate == D_ROOT) || (dstate == D_SUB);
  assign tb_we = fifo_valid[0];
  assign tb_addr = fifo_valid[0] ? {job_slot, fifo_addr[0], 2'b00} : {dec_slot, dec_addr[12:2], 2'b00};
  assign tb_wdata = fifo_data[0];

  // decode service
  // The root read waits until the window holds 15 bits or ends, so the result
  // never depends on bits still to arrive.
  assign dec_start = (dstate == D_IDLE) && (pdec_req || cdec_req) && (state == B_IDLE) && !bld_req
                     && !abort[hdr_slot] && ((hw_count >= 8'd15) || hw_end);
  assign dec_req_desc = pdec_req ? pdec_desc[16:0] : cdec_desc[16:0];
  assign dec_root_index = reverse8(dec_bits[7:0]) >> (4'd8 - dec_root);
  assign dec_entry = tb_rdata[16*dec_addr[1:0] +: 16];
  assign dec_after_root = 7'(dec_bits >> dec_root);
  assign dec_sub_index = reverse7(dec_after_root) >> (4'd7 - dec_pointer_bits);
  assign dec_sub_len = dec_root + dec_entry[14:11];

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      dstate <= D_IDLE;
    end else if ((dstate != D_IDLE) && abort_dec) begin
      dstate <= D_IDLE;
    end else begin
      case (dstate)
        D_IDLE: begin
          if (dec_start) begin
            dstate <= D_ADDR;
          end
        end
        D_ADDR: begin
          dstate <= D_ROOT;
        end
        D_ROOT: begin
          if (tb_gnt) begin
            dstate <= D_ROOT_DATA;
          end
        end
        D_ROOT_DATA: begin
          dstate <= dec_entry[15] ? D_SUB_ADDR : D_DONE;
        end
        D_SUB_ADDR: begin
          dstate <= D_SUB;
        end
        D_SUB: begin
          if (tb_gnt) begin
            dstate <= D_SUB_DATA;
          end
        end
        D_SUB_DATA: begin
          dstate <= D_DONE;
        end
        default: begin
          dstate <= D_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      dec_slot <= 1'b0;
      dec_bits <= 16'd0;
      dec_fits <= 16'd0;
      dec_base <= 13'd0;
      dec_root <= 4'd0;
      dec_addr <= 13'd0;
      dec_pointer_bits <= 4'd0;
      dec_pointer_offset <= 11'd0;
      dec_sym_q <= 11'd0;
      dec_len_q <= 4'd0;
      dec_err_q <= 1'b0;
    end else begin
      if (dstate == D_IDLE) begin
        dec_slot <= hdr_slot;
        dec_bits <= hw_bits;
        for (int len = 0; len < 16; len++) begin
          dec_fits[len] <= (hw_count >= 8'(len));
        end
        dec_base <= dec_req_desc[12:0];
        dec_root <= dec_req_desc[16:13];
      end
      if (dstate == D_ADDR) begin
        dec_addr <= dec_base + 13'(dec_root_index);
      end
      if (dstate == D_SUB_ADDR) begin
        dec_addr <= dec_base + {dec_pointer_offset[10:0], 2'b00} + 13'(dec_sub_index);
        dec_fits <= dec_fits >> dec_root;
      end
      if ((dstate == D_ROOT_DATA) && dec_entry[15]) begin
        dec_pointer_bits <= dec_entry[14:11];
        dec_pointer_offset <= dec_entry[10:0];
      end
      if ((dstate == D_ROOT_DATA) && !dec_entry[15]) begin
        dec_sym_q <= dec_entry[10:0];
        dec_len_q <= dec_entry[14:11];
        dec_err_q <= !dec_fits[dec_entry[14:11]];
      end
      if (dstate == D_SUB_DATA) begin
        dec_sym_q <= dec_entry[10:0];
        dec_len_q <= dec_sub_len;
        dec_err_q <= !dec_fits[dec_entry[14:11]];
      end
    end
  end

  assign dec_done = (dstate == D_DONE);
  assign dec_sym = dec_sym_q;
  assign dec_len = dec_len_q;
  assign dec_err = dec_err_q;

endmodule
