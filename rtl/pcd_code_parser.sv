module pcd_code_parser
  import pcd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   hdr_req,
  input  logic [1:0]   hdr_first,
  output logic         hdr_grant,
  output logic         hdr_slot,

  input  logic [127:0] hw_bits,
  input  logic [7:0]   hw_count,
  input  logic         hw_end,
  input  logic [31:0]  hw_bit_pos,
  output logic         p_shift_en,
  output logic [6:0]   p_shift_amt,

  output logic         cl_wr_req,
  output logic [7:0]   cl_wr_addr,
  output logic [31:0]  cl_wr_data,
  input  logic         cl_wr_gnt,

  output logic         bld_req,
  output logic [2:0]   bld_kind,
  output logic [7:0]   bld_index,
  output logic [9:0]   bld_nsym,
  output logic         bld_half,
  output logic         bld_first,
  input  logic         bld_done,
  input  logic [20:0]  bld_desc,
  input  logic [1:0]   bld_err,

  output logic         pdec_req,
  output logic [20:0]  pdec_desc,
  input  logic         dec_done,
  input  logic [10:0]  dec_sym,
  input  logic [3:0]   dec_len,

  output logic         cm_start,
  output logic         cm_kind,
  output logic [13:0]  cm_size,
  output logic [8:0]   cm_ntrees,
  output logic [4:0]   cm_rlemax,
  output logic [20:0]  cm_desc,
  input  logic         cm_done,
  input  logic         cm_err,
  input  logic         cm_trunc,

  output logic         hdr_done,
  output pcd_hdr_t     hdr_out,
  output logic         hdr_stop,
  output logic [7:0]   hdr_stop_reason,

  input  logic [1:0]   abort
);

  typedef enum logic [4:0] {
    S_IDLE,
    S_WBITS,
    S_HEAD,
    S_MLEN,
    S_META,
    S_MSKIP,
    S_ALIGN,
    S_SKIP,
    S_NBLT,
    S_BTYPE,
    S_FCWAIT,
    S_FCDEC,
    S_FCEXTRA,
    S_POSTFIX,
    S_CMODE,
    S_NTREES,
    S_RLEMAX,
    S_CMAP,
    S_CMWAIT,
    S_CMRUN,
    S_HSKIP,
    S_SSYM,
    S_SFILL,
    S_CLCL,
    S_CLINIT,
    S_CLFILL,
    S_SYMS,
    S_TAIL,
    S_ISSUE,
    S_FINISH,
    S_DRAIN
  } state_t;

  state_t      state;
  logic        last_slot;
  logic [1:0][4:0] slot_wbits;
  pcd_hdr_t    header;

  // meta-block fields
  logic [2:0]  nibbles;
  logic [1:0]  skip_bytes;
  logic [26:0] skip_bits;
  logic [1:0]  category;
  logic        map_sel;
  logic [8:0]  ntrees_lit;
  logic [8:0]  ntrees_dist;
  logic [4:0]  rlemax;
  logic [9:0]  dist_nsym;
  logic [6:0]  cmode_count;
  logic        first_pending;
  logic        cm_busy;

  // tree being parsed
  logic [2:0]  tree_kind;
  logic [7:0]  tree_index;
  logic [9:0]  tree_nsym;
  logic [3:0]  tree_abits;
  logic [6:0]  tree_words;
  logic        fill_half;
  logic        keep_start_pos;
  logic [4:0]  fill_code;
  logic [4:0]  fill_pattern;
  logic [4:0]  fill_mask;
  logic [2:0]  fill_len;
  logic [6:0]  word_index;

  // simple code
  logic [1:0]  simple_count;
  logic [1:0]  simple_index;
  logic [3:0][9:0] simple_sym;
  logic        simple_select;

  // code-length code
  logic [4:0]  clc_index;
  logic [17:0][2:0] clc_len;
  logic signed [6:0] clc_space;
  logic [4:0]  clc_codes;
  logic [4:0][4:0] clc_count;
  logic [4:0][4:0] clc_next;
  logic [4:0]  clc_fill;
  logic        clc_single;
  logic [31:0][4:0] table_sym;
  logic [31:0][2:0] table_len;
  logic [31:0][3:0] table_need;

  // code-length symbols
  logic        sym_valid;
  logic [4:0]  sym_code;
  logic [2:0]  sym_extra;
  logic [15:0] cl_space;
  logic [10:0] cl_symbols;
  logic [3:0]  cl_prev;
  logic [12:0] cl_repeat;
  logic        cl_rep16;
  logic        cl_rep17;

  // run expansion and word packing
  logic        run_valid;
  logic [3:0]  run_value;
  logic [10:0] run_left;
  logic [31:0] pack_word;
  logic [2:0]  pack_pos;

  // first block count
  logic [4:0]  count_sym;
  logic [3:0]  count_len;
  logic [23:0] count_extra;
  logic        count_pending;
  logic [1:0]  count_category;
  logic [23:0] mlen_minus1;
  logic        mlen_pending;
  logic [23:0] skip_minus1;

  logic [39:0] bits;
  logic        unused_bits;

  assign bits = hw_bits[39:0];
  assign unused_bits = ^{hw_bits[127:40], dec_sym[10:5]};

  assign hdr_out = header;
  assign pdec_desc = header.bcount_desc[category];

  // block count code
  logic [4:0]  count_extra_bits;
  logic [24:0] count_base;

  always_comb begin
    case (count_sym)
      5'd0:    count_extra_bits = 5'd2;
      5'd1:    count_extra_bits = 5'd2;
      5'd2:    count_extra_bits = 5'd2;
      5'd3:    count_extra_bits = 5'd2;
      5'd4:    count_extra_bits = 5'd3;
      5'd5:    count_extra_bits = 5'd3;
      5'd6:    count_extra_bits = 5'd3;
      5'd7:    count_extra_bits = 5'd3;
      5'd8:    count_extra_bits = 5'd4;
      5'd9:    count_extra_bits = 5'd4;
      5'd10:   count_extra_bits = 5'd4;
      5'd11:   count_extra_bits = 5'd4;
      5'd12:   count_extra_bits = 5'd5;
      5'd13:   count_extra_bits = 5'd5;
      5'd14:   count_extra_bits = 5'd5;
      5'd15:   count_extra_bits = 5'd5;
      5'd16:   count_extra_bits = 5'd6;
      5'd17:   count_extra_bits = 5'd6;
      5'd18:   count_extra_bits = 5'd7;
      5'd19:   count_extra_bits = 5'd8;
      5'd20:   count_extra_bits = 5'd9;
      5'd21:   count_extra_bits = 5'd10;
      5'd22:   count_extra_bits = 5'd11;
      5'd23:   count_extra_bits = 5'd12;
      5'd24:   count_extra_bits = 5'd13;
      default: count_extra_bits = 5'd24;
    endcase
  end

  always_comb begin
    case (count_sym)
      5'd0:    count_base = 25'd1;
      5'd1:    count_base = 25'd5;
      5'd2:    count_base = 25'd9;
      5'd3:    count_base = 25'd13;
      5'd4:    count_base = 25'd17;
      5'd5:    count_base = 25'd25;
      5'd6:    count_base = 25'd33;
      5'd7:    count_base = 25'd41;
      5'd8:    count_base = 25'd49;
      5'd9:    count_base = 25'd65;
      5'd10:   count_base = 25'd81;
      5'd11:   count_base = 25'd97;
      5'd12:   count_base = 25'd113;
      5'd13:   count_base = 25'd145;
      5'd14:   count_base = 25'd177;
      5'd15:   count_base = 25'd209;
      5'd16:   count_base = 25'd241;
      5'd17:   count_base = 25'd305;
      5'd18:   count_base = 25'd369;
      5'd19:   count_base = 25'd497;
      5'd20:   count_base = 25'd753;
      5'd21:   count_base = 25'd1265;
      5'd22:   count_base = 25'd2289;
      5'd23:   count_base = 25'd4337;
      5'd24:   count_base = 25'd8433;
      default: count_base = 25'd16625;
    endcase
  end

  // code-length code order
  logic [4:0] clc_symbol;

  always_comb begin
    case (clc_index)
      5'd0:    clc_symbol = 5'd1;
      5'd1:    clc_symbol = 5'd2;
      5'd2:    clc_symbol = 5'd3;
      5'd3:    clc_symbol = 5'd4;
      5'd4:    clc_symbol = 5'd0;
      5'd5:    clc_symbol = 5'd5;
      5'd6:    clc_symbol = 5'd17;
      5'd7:    clc_symbol = 5'd6;
      5'd8:    clc_symbol = 5'd16;
      5'd9:    clc_symbol = 5'd7;
      5'd10:   clc_symbol = 5'd8;
      5'd11:   clc_symbol = 5'd9;
      5'd12:   clc_symbol = 5'd10;
      5'd13:   clc_symbol = 5'd11;
      5'd14:   clc_symbol = 5'd12;
      5'd15:   clc_symbol = 5'd13;
      5'd16:   clc_symbol = 5'd14;
      default: clc_symbol = 5'd15;
    endcase
  end

  // code-length code length, fixed code
  logic [2:0] clcl_value;
  logic [2:0] clcl_bits;

  always_comb begin
    if (bits[1:0] == 2'b00) begin
      clcl_value = 3'd0;
      clcl_bits = 3'd2;
    end else if (bits[1:0] == 2'b01) begin
      clcl_value = 3'd4;
      clcl_bits = 3'd2;
    end else if (bits[1:0] == 2'b10) begin
      clcl_value = 3'd3;
      clcl_bits = 3'd2;
    end else if (!bits[2]) begin
      clcl_value = 3'd2;
      clcl_bits = 3'd3;
    end else if (!bits[3]) begin
      clcl_value = 3'd1;
      clcl_bits = 3'd4;
    end else begin
      clcl_value = 3'd5;
      clcl_bits = 3'd4;
    end
  end

  logic signed [6:0] clcl_space_next;

  assign clcl_space_next = clc_space - (clcl_value == 3'd0 ? 7'sd0 : 7'sd32 >>> clcl_value);

  // NBLTYPES and NTREES code
  logic [3:0] vlc_bits;
  logic [8:0] vlc_value;
  logic [6:0] vlc_mask;

  assign vlc_mask = 7'((8'd1 << bits[3:1]) - 8'd1);
  assign vlc_bits = bits[0] ? 4'd4 + {1'b0, bits[3:1]} : 4'd1;
  assign vlc_value = bits[0] ? (9'd1 << bits[3:1]) + 9'd1 + {2'b0, bits[10:4] & vlc_mask} : 9'd1;

  // window size
  logic [4:0] wbits_value;

  always_comb begin
    if (!bits[0]) begin
      wbits_value = 5'd16;
    end else if (bits[3:1] != 3'd0) begin
      wbits_value = 5'd17 + {2'd0, bits[3:1]};
    end else if (bits[6:4] == 3'd0) begin
      wbits_value = 5'd17;
    end else begin
      wbits_value = 5'd8 + {2'd0, bits[6:4]};
    end
  end

  // MLEN nibbles
  logic [23:0] mlen_value;
  logic        mlen_exuberant;
  logic        mlen_uncompressed;

  always_comb begin
    case (nibbles)
      3'd4: begin
        mlen_value = {8'd0, bits[15:0]};
        mlen_exuberant = 1'b0;
        mlen_uncompressed = bits[16];
      end
      3'd5: begin
        mlen_value = {4'd0, bits[19:0]};
        mlen_exuberant = bits[19:16] == 4'd0;
        mlen_uncompressed = bits[20];
      end
      default: begin
        mlen_value = bits[23:0];
        mlen_exuberant = bits[23:20] == 4'd0;
        mlen_uncompressed = bits[24];
      end
    endcase
  end

  // MSKIPLEN bytes
  logic [23:0] skip_value;
  logic        skip_exuberant;

  always_comb begin
    case (skip_bytes)
      2'd1: begin
        skip_value = {16'd0, bits[7:0]};
        skip_exuberant = 1'b0;
      end
      2'd2: begin
        skip_value = {8'd0, bits[15:0]};
        skip_exuberant = bits[15:8] == 8'd0;
      end
      default: begin
        skip_value = bits[23:0];
        skip_exuberant = bits[23:16] == 8'd0;
      end
    endcase
  end

  // padding to the byte boundary
  logic [2:0] pad_bits;
  logic [6:0] pad_mask;

  assign pad_bits = 3'd0 - hw_bit_pos[2:0];
  assign pad_mask = 7'((8'd1 << pad_bits) - 8'd1);

  // block count extra bits
  logic [23:0] count_shifted;
  logic [23:0] count_mask;
  logic [24:0] count_value;

  assign count_shifted = 24'(bits >> count_len);
  assign count_mask = 24'((25'd1 << count_extra_bits) - 25'd1);
  assign count_value = count_base + {1'b0, count_extra};

  // context modes
  logic [6:0] cmode_left;
  logic [3:0] cmode_take;

  assign cmode_left = header.nbltypes[0][6:0] - cmode_count;
  assign cmode_take = cmode_left >= 7'd8 ? 4'd8 : cmode_left[3:0];

  // simple code symbol
  logic [9:0]  simple_mask;
  logic [9:0]  simple_value;
  logic        simple_last;
  logic        simple_tree_bit;
  logic        simple_dup;

  assign simple_mask = 10'((11'd1 << tree_abits) - 11'd1);
  assign simple_value = bits[9:0] & simple_mask;
  assign simple_last = simple_index == simple_count;
  assign simple_tree_bit = bits[{2'd0, tree_abits}];

  always_comb begin
    simple_dup = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (k < int'(simple_index) && simple_sym[k] == simple_value) begin
        simple_dup = 1'b1;
      end
    end
  end

  // simple code lengths
  // A one-symbol code is written as a single length of 1, so exactly one
  // nonzero length tells the builder to make a zero-bit tree.
  logic [3:0][3:0] simple_len;

  always_comb begin
    simple_len[0] = 4'd1;
    simple_len[1] = 4'd1;
    simple_len[2] = 4'd2;
    simple_len[3] = 4'd2;
    if (simple_count == 2'd1) begin
      simple_len[1] = 4'd1;
    end else if (simple_count == 2'd2) begin
      simple_len[1] = 4'd2;
    end else if (simple_count == 2'd3) begin
      simple_len[0] = simple_select ? 4'd1 : 4'd2;
      simple_len[1] = 4'd2;
      simple_len[2] = simple_select ? 4'd3 : 4'd2;
      simple_len[3] = simple_select ? 4'd3 : 4'd2;
    end
  end

  logic [31:0] simple_word;

  // Every nibble is written through a constant part-select. A part-select
  // with a variable base on the left is converted to a shift by a negative
  // amount, which Verilator evaluates wrongly in the mutant check's netlist.
  always_comb begin
    simple_word = 32'd0;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 8; n++) begin
        if (k <= int'(simple_count) && simple_sym[k][9:3] == word_index && simple_sym[k][2:0] == 3'(n)) begin
          simple_word[n*4 +: 4] = simple_len[k];
        end
      end
    end
  end

  // code-length symbol lookup
  logic [4:0] look_sym;
  logic [2:0] look_len;
  logic [1:0] look_extra_bits;
  logic [3:0] look_need;
  logic [2:0] look_shifted;
  logic [2:0] look_extra;
  logic       loop_end;

  assign look_sym = table_sym[bits[4:0]];
  assign look_len = table_len[bits[4:0]];
  assign look_extra_bits = look_sym == 5'd16 ? 2'd2 : (look_sym == 5'd17 ? 2'd3 : 2'd0);
  assign look_need = table_need[bits[4:0]];
  assign look_shifted = 3'(bits[7:0] >> look_len);
  assign look_extra = look_shifted & ~(3'b111 << look_extra_bits);
  assign loop_end = cl_space == 16'd0 || cl_symbols == {1'b0, tree_nsym};

  // code-length accounting
  logic [3:0]  acct_value;
  logic [12:0] acct_repeat;
  logic [12:0] acct_delta;
  logic [26:0] acct_cost;
  logic        acct_fault;

  always_comb begin
    if (!sym_code[4]) begin
      acct_value = sym_code[3:0];
      acct_repeat = 13'd0;
      acct_delta = 13'd1;
      acct_cost = sym_code[3:0] == 4'd0 ? 27'd0 : 27'd32768 >> sym_code[3:0];
    end else if (!sym_code[0]) begin
      acct_value = cl_prev;
      acct_repeat = (cl_rep16 ? (cl_repeat - 13'd2) << 2 : 13'd0) + 13'd3 + {11'd0, sym_extra[1:0]};
      acct_delta = acct_repeat - (cl_rep16 ? cl_repeat : 13'd0);
      acct_cost = {14'd0, acct_delta} << (4'd15 - cl_prev);
    end else begin
      acct_value = 4'd0;
      acct_repeat = (cl_rep17 ? (cl_repeat - 13'd2) << 3 : 13'd0) + 13'd3 + {10'd0, sym_extra};
      acct_delta = acct_repeat - (cl_rep17 ? cl_repeat : 13'd0);
      acct_cost = 27'd0;
    end
  end

  // An over-subscribed code stops at the symbol that overflows the space,
  // before the rest of its lengths are read.
  assign acct_fault = {1'b0, cl_symbols} + {1'b0, acct_delta[10:0]} > {2'd0, tree_nsym} || acct_delta[12:11] != 2'd0 || acct_cost > {11'd0, cl_space};

  // run fill
  logic [3:0]  fill_room;
  logic [3:0]  fill_take;
  logic [3:0]  fill_stop;
  logic [31:0] fill_word;
  logic        fill_full;
  logic        out_free;

  assign fill_room = 4'd8 - {1'b0, pack_pos};
  assign fill_take = run_left >= {7'd0, fill_room} ? fill_room : run_left[3:0];
  assign fill_stop = {1'b0, pack_pos} + fill_take;
  assign fill_full = fill_stop[3];
  assign out_free = !cl_wr_req || cl_wr_gnt;

  logic fill_go;
  logic sfill_go;
  logic acct_go;
  logic tail_go;
  logic tail_run;

  assign fill_go = run_valid && (!fill_full || out_free);
  assign sfill_go = state == S_SFILL && out_free;
  assign acct_go = state == S_SYMS && sym_valid && !run_valid;
  assign tail_go = state == S_SYMS && !sym_valid && loop_end && !run_valid;
  assign tail_run = {1'b0, tree_words, 3'd0} != cl_symbols;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (j >= int'(pack_pos) && j < int'(fill_stop)) begin
        fill_word[j*4 +: 4] = run_value;
      end else begin
        fill_word[j*4 +: 4] = pack_word[j*4 +: 4];
      end
    end
  end

  // step of the current state
  logic       want;
  logic [6:0] need;
  logic       enough;

  function automatic logic fits(input logic [6:0] bits_needed);
    return {1'b0, bits_needed} <= hw_count;
  endfunction

  always_comb begin
    want = 1'b1;
    need = 7'd0;
    enough = 1'b1;
    case (state)
      S_WBITS: begin
        need = !bits[0] ? 7'd1 : (bits[3:1] != 3'd0 ? 7'd4 : 7'd7);
        enough = !bits[0] ? fits(7'd1) : (bits[3:1] != 3'd0 ? fits(7'd4) : fits(7'd7));
      end
      S_HEAD: begin
        need = bits[0] ? (bits[1] ? 7'd2 : 7'd4) : 7'd3;
        enough = bits[0] ? (bits[1] ? fits(7'd2) : fits(7'd4)) : fits(7'd3);
      end
      S_MLEN: begin
        need = {2'd0, nibbles, 2'd0} + {6'd0, !header.islast};
        enough = fits(need);
      end
      S_META: begin
        need = 7'd3;
        enough = fits(7'd3);
      end
      S_MSKIP: begin
        need = {2'd0, skip_bytes, 3'd0};
        enough = fits(need);
      end
      S_ALIGN: begin
        need = {4'd0, pad_bits};
        enough = fits(need);
      end
      S_SKIP: begin
        want = skip_bits != 27'd0;
        need = skip_bits > 27'd64 ? 7'd64 : skip_bits[6:0];
        enough = fits(need);
      end
      S_NBLT, S_NTREES: begin
        need = {3'd0, vlc_bits};
        enough = !bits[0] ? fits(7'd1) : fits(7'd4 + {4'd0, bits[3:1]});
      end
      S_FCEXTRA: begin
        need = {3'd0, count_len} + {2'd0, count_extra_bits};
        enough = fits(need);
      end
      S_POSTFIX: begin
        need = 7'd6;
        enough = fits(7'd6);
      end
      S_CMODE: begin
        need = {2'd0, cmode_take, 1'b0};
        enough = fits(need);
      end
      S_RLEMAX: begin
        need = bits[0] ? 7'd5 : 7'd1;
        enough = bits[0] ? fits(7'd5) : fits(7'd1);
      end
      S_HSKIP: begin
        need = bits[1:0] == 2'd1 ? 7'd4 : 7'd2;
        enough = bits[1:0] == 2'd1 ? fits(7'd4) : fits(7'd2);
      end
      S_SSYM: begin
        need = {3'd0, tree_abits} + {6'd0, simple_last && simple_count == 2'd3};
        enough = fits(need);
      end
      S_CLCL: begin
        need = {4'd0, clcl_bits};
        enough = fits(need);
      end
      S_SYMS: begin
        want = !sym_valid && !loop_end;
        need = {3'd0, look_need};
        enough = fits(need);
      end
      default: want = 1'b0;
    endcase
  end

  // bits that decide the step's fault
  // A step can read a field that may be malformed together with the bits after
  // it (MLEN with ISUNCOMPRESSED, the reserved bit with MSKIPBYTES, the fourth
  // simple symbol with the tree select). The field is judged on its own bits, so
  // data that ends in the later bits still stops with the field's fault.
  logic [6:0] judge_need;

  always_comb begin
    case (state)
      S_MLEN:  judge_need = {2'd0, nibbles, 2'd0};
      S_META:  judge_need = 7'd1;
      S_SSYM:  judge_need = {3'd0, tree_abits};
      default: judge_need = need;
    endcase
  end

  logic step;
  logic fire;
  logic judged;
  logic starve;

  // The window still shows the old bits in the cycle of a registered shift, so
  // every field step is followed by one idle cycle, in which the unpacker refills.
  assign step = want && !p_shift_en;
  assign fire = step && enough;
  assign judged = step && fits(judge_need);
  assign starve = step && !enough && hw_end;

  // field errors
  logic malformed;
  logic too_many_types;

  always_comb begin
    malformed = 1'b0;
    too_many_types = 1'b0;
    case (state)
      S_WBITS: malformed = bits[0] && bits[3:1] == 3'd0 && bits[6:4] == 3'd1;
      S_MLEN: malformed = mlen_exuberant;
      S_META: malformed = bits[0];
      S_MSKIP: malformed = skip_exuberant;
      S_ALIGN: malformed = (bits[6:0] & pad_mask) != 7'd0;
      S_NBLT: too_many_types = category == 2'd0 && bits[0] && bits[3:1] >= 3'd6;
      S_SSYM: malformed = simple_value >= tree_nsym || simple_dup;
      default: malformed = 1'b0;
    endcase
  end

  // next tree after a build request
  logic       start_tree;
  logic [2:0] start_kind;
  logic [7:0] start_index;
  logic [9:0] start_nsym;

  always_comb begin
    start_tree = 1'b0;
    start_kind = TK_LIT;
    start_index = 8'd0;
    start_nsym = 10'd256;
    if (state == S_BTYPE) begin
      start_tree = 1'b1;
      start_kind = TK_BTYPE;
      start_index = {6'd0, category};
      start_nsym = {1'b0, header.nbltypes[category]} + 10'd2;
    end else if (state == S_CMAP) begin
      start_tree = 1'b1;
      start_kind = TK_CMAP;
      start_index = {7'd0, map_sel};
      start_nsym = (map_sel ? {1'b0, ntrees_dist} : {1'b0, ntrees_lit}) + {5'd0, rlemax};
    end else if (state == S_CMRUN && cm_done && !cm_err && !cm_trunc && map_sel) begin
      start_tree = 1'b1;
    end else if (state == S_CMWAIT && !bld_req && !cm_busy && map_sel && ntrees_dist == 9'd1) begin
      start_tree = 1'b1;
    end else if (state == S_ISSUE && !bld_req) begin
      case (tree_kind)
        TK_BTYPE: begin
          start_tree = 1'b1;
          start_kind = TK_BCOUNT;
          start_index = tree_index;
          start_nsym = 10'd26;
        end
        TK_LIT: begin
          start_tree = 1'b1;
          if ({1'b0, tree_index} + 9'd1 < ntrees_lit) begin
            start_index = tree_index + 8'd1;
          end else begin
            start_kind = TK_CMD;
            start_nsym = 10'd704;
          end
        end
        TK_CMD: begin
          start_tree = 1'b1;
          if ({1'b0, tree_index} + 9'd1 < header.nbltypes[1]) begin
            start_kind = TK_CMD;
            start_index = tree_index + 8'd1;
            start_nsym = 10'd704;
          end else begin
            start_kind = TK_DIST;
            start_nsym = dist_nsym;
          end
        end
        TK_DIST: begin
          start_tree = {1'b0, tree_index} + 9'd1 < ntrees_dist;
          start_kind = TK_DIST;
          start_index = tree_index + 8'd1;
          start_nsym = dist_nsym;
        end
        default: start_tree = 1'b0;
      endcase
    end
  end

  // stops
  logic       stop_now;
  logic [7:0] stop_code;

  always_comb begin
    stop_now = 1'b0;
    stop_code = RSN_MALFORMED;
    if (bld_req && bld_done && bld_err != 2'd0) begin
      stop_now = 1'b1;
      stop_code = bld_err == 2'd1 ? RSN_TABLES : RSN_MALFORMED;
    end else if (state == S_CMRUN && cm_done && (cm_err || cm_trunc)) begin
      stop_now = 1'b1;
      stop_code = cm_trunc ? RSN_TRUNCATED : RSN_MALFORMED;
    end else if (judged && malformed) begin
      stop_now = 1'b1;
    end else if (starve) begin
      stop_now = 1'b1;
      stop_code = RSN_TRUNCATED;
    end else if (fire && too_many_types) begin
      stop_now = 1'b1;
      stop_code = RSN_BLOCK_TYPES;
    end else if (state == S_CLINIT && !(clc_codes == 5'd1 || clc_space == 7'sd0)) begin
      stop_now = 1'b1;
    end else if (acct_go && acct_fault) begin
      stop_now = 1'b1;
    end else if (tail_go && cl_space != 16'd0) begin
      stop_now = 1'b1;
    end
    if (state == S_IDLE || state == S_DRAIN) begin
      stop_now = 1'b0;
    end
  end

  // slot to serve next
  logic pick;

  assign pick = hdr_req == 2'b11 ? ~last_slot : hdr_req[1];

  // handshake and control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      last_slot <= 1'b0;
      hdr_slot <= 1'b0;
      hdr_grant <= 1'b0;
      hdr_done <= 1'b0;
      hdr_stop <= 1'b0;
      hdr_stop_reason <= 8'd0;
      slot_wbits <= '0;
      p_shift_en <= 1'b0;
      p_shift_amt <= 7'd0;
      cl_wr_req <= 1'b0;
      bld_req <= 1'b0;
      pdec_req <= 1'b0;
      cm_start <= 1'b0;
      cm_busy <= 1'b0;
      sym_valid <= 1'b0;
      run_valid <= 1'b0;
      first_pending <= 1'b0;
      mlen_pending <= 1'b0;
      count_pending <= 1'b0;
    end else begin
      hdr_grant <= 1'b0;
      hdr_done <= 1'b0;
      hdr_stop <= 1'b0;
      cm_start <= 1'b0;
      mlen_pending <= state == S_MLEN && fire;
      count_pending <= state == S_FCEXTRA && fire;
      p_shift_en <= fire && need != 7'd0;
      p_shift_amt <= need;

      if (cl_wr_gnt) begin
        cl_wr_req <= 1'b0;
      end

      if (bld_req && bld_done) begin
        bld_req <= 1'b0;
      end

      if (cm_done) begin
        cm_busy <= 1'b0;
      end

      if (fill_go && run_left == {7'd0, fill_take}) begin
        run_valid <= 1'b0;
      end

      if ((fill_go && fill_full) || sfill_go) begin
        cl_wr_req <= 1'b1;
      end

      if (acct_go || (tail_go && tail_run)) begin
        run_valid <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (hdr_req != 2'b00 && !abort[pick]) begin
            hdr_grant <= 1'b1;
            hdr_slot <= pick;
            last_slot <= pick;
            state <= hdr_first[pick] ? S_WBITS : S_HEAD;
          end
        end

        S_WBITS: begin
          if (fire) begin
            state <= S_HEAD;
            slot_wbits[hdr_slot] <= wbits_value;
          end
        end

        S_HEAD: begin
          if (fire) begin
            first_pending <= 1'b1;
            if (bits[0] && bits[1]) begin
              state <= S_FINISH;
            end else if ((bits[0] ? bits[3:2] : bits[2:1]) == 2'd3) begin
              state <= S_META;
            end else begin
              state <= S_MLEN;
            end
          end
        end

        S_MLEN: begin
          if (fire) begin
            state <= !header.islast && mlen_uncompressed ? S_ALIGN : S_NBLT;
          end
        end

        S_META: begin
          if (fire) begin
            state <= bits[2:1] == 2'd0 ? S_ALIGN : S_MSKIP;
          end
        end

        S_MSKIP: begin
          if (fire) begin
            state <= S_ALIGN;
          end
        end

        S_ALIGN: begin
          if (fire) begin
            state <= header.uncompressed ? S_FINISH : S_SKIP;
          end
        end

        S_SKIP: begin
          if (skip_bits == 27'd0) begin
            state <= header.islast ? S_FINISH : S_HEAD;
          end
        end

        S_NBLT: begin
          if (fire && !bits[0]) begin
            state <= category == 2'd2 ? S_POSTFIX : S_NBLT;
          end else if (fire) begin
            state <= S_BTYPE;
          end
        end

        S_BTYPE: begin
          state <= S_HSKIP;
        end

        S_FCWAIT: begin
          if (!bld_req) begin
            state <= S_FCDEC;
          end
        end

        S_FCDEC: begin
          if (pdec_req && dec_done) begin
            pdec_req <= 1'b0;
            state <= S_FCEXTRA;
          end else if (!pdec_req && !p_shift_en && (hw_count >= 8'd15 || hw_end)) begin
            pdec_req <= 1'b1;
          end
        end

        S_FCEXTRA: begin
          if (fire) begin
            state <= category == 2'd2 ? S_POSTFIX : S_NBLT;
          end
        end

        S_POSTFIX: begin
          if (fire) begin
            state <= S_CMODE;
          end
        end

        S_CMODE: begin
          if (fire && cmode_left <= 7'd8) begin
            state <= S_NTREES;
          end
        end

        S_NTREES: begin
          if (fire) begin
            state <= !bits[0] ? S_CMWAIT : S_RLEMAX;
          end
        end

        S_RLEMAX: begin
          if (fire) begin
            state <= S_CMAP;
          end
        end

        S_CMAP: begin
          state <= S_HSKIP;
        end

        S_CMWAIT: begin
          if (!bld_req && !cm_busy) begin
            cm_start <= 1'b1;
            cm_busy <= 1'b1;
            if ((map_sel ? ntrees_dist : ntrees_lit) != 9'd1) begin
              state <= S_CMRUN;
            end else if (!map_sel) begin
              state <= S_NTREES;
            end
          end
        end

        S_CMRUN: begin
          if (cm_done && !map_sel) begin
            state <= S_NTREES;
          end
        end

        S_HSKIP: begin
          if (fire) begin
            state <= bits[1:0] == 2'd1 ? S_SSYM : S_CLCL;
          end
        end

        S_SSYM: begin
          if (fire) begin
            state <= simple_last ? S_SFILL : S_SSYM;
          end
        end

        S_SFILL: begin
          if (out_free && word_index == tree_words - 7'd1) begin
            state <= S_TAIL;
          end
        end

        S_CLCL: begin
          if (fire && ((clcl_value != 3'd0 && clcl_space_next <= 7'sd0) || clc_index == 5'd17)) begin
            state <= S_CLINIT;
          end
        end

        S_CLINIT: begin
          state <= S_CLFILL;
        end

        S_CLFILL: begin
          if (clc_fill == 5'd17) begin
            state <= S_SYMS;
          end
        end

        S_SYMS: begin
          if (tail_go) begin
            state <= S_TAIL;
          end
        end

        S_TAIL: begin
          if (!run_valid && !cl_wr_req) begin
            state <= S_ISSUE;
          end
        end

        S_ISSUE: begin
          if (!bld_req) begin
            bld_req <= 1'b1;
            first_pending <= 1'b0;
            case (tree_kind)
              TK_BCOUNT: state <= S_FCWAIT;
              TK_CMAP: state <= S_CMWAIT;
              default: state <= S_FINISH;
            endcase
          end
        end

        S_FINISH: begin
          if (!bld_req && !cm_busy && !p_shift_en) begin
            hdr_done <= 1'b1;
            state <= S_IDLE;
          end
        end

        S_DRAIN: begin
          if (!bld_req && !cm_busy) begin
            hdr_stop <= 1'b1;
            state <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase

      if (state == S_SYMS && fire) begin
        sym_valid <= 1'b1;
      end

      if (acct_go) begin
        sym_valid <= 1'b0;
      end

      if (start_tree) begin
        state <= S_HSKIP;
      end

      if (stop_now) begin
        hdr_stop_reason <= stop_code;
        state <= S_DRAIN;
        cl_wr_req <= 1'b0;
        pdec_req <= 1'b0;
        sym_valid <= 1'b0;
        run_valid <= 1'b0;
      end

      if (state != S_IDLE && abort[hdr_slot]) begin
        state <= S_IDLE;
        cl_wr_req <= 1'b0;
        bld_req <= 1'b0;
        pdec_req <= 1'b0;
        cm_start <= 1'b0;
        cm_busy <= 1'b0;
        sym_valid <= 1'b0;
        run_valid <= 1'b0;
        p_shift_en <= 1'b0;
        hdr_stop <= 1'b0;
        hdr_done <= 1'b0;
      end
    end
  end

  // code-length half and start offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      keep_start_pos <= 1'b0;
    end else begin
      if (state == S_ISSUE && !bld_req) begin
        fill_half <= ~fill_half;
      end

      if (state == S_WBITS && fire) begin
        keep_start_pos <= 1'b1;
      end else if ((state == S_HEAD && fire) || state == S_IDLE) begin
        keep_start_pos <= 1'b0;
      end
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      header.wbits <= slot_wbits[pick];
    end

    if (state == S_WBITS && !p_shift_en) begin
      header.hdr_bit_pos <= hw_bit_pos;
    end

    if (state == S_WBITS && fire) begin
      header.wbits <= wbits_value;
    end

    // a stop in the first meta-block reports offset 0, so the host rereads WBITS too
    if (state == S_HEAD && !p_shift_en && !keep_start_pos) begin
      header.hdr_bit_pos <= hw_bit_pos;
    end

    if (state == S_HEAD && fire) begin
      header.islast <= bits[0];
      header.uncompressed <= 1'b0;
      header.mlen <= 25'd0;
      nibbles <= 3'd4 + {1'b0, bits[0] ? bits[3:2] : bits[2:1]};
    end

    if (mlen_pending) begin
      header.mlen <= {1'b0, mlen_minus1} + 25'd1;
    end

    if (state == S_MLEN && fire) begin
      mlen_minus1 <= mlen_value;
      header.uncompressed <= !header.islast && mlen_uncompressed;
      category <= 2'd0;
    end

    if (state == S_META && fire) begin
      skip_bytes <= bits[2:1];
      skip_bits <= 27'd0;
    end

    if (state == S_MSKIP && fire) begin
      skip_minus1 <= skip_value;
    end

    if (state == S_ALIGN && skip_bytes != 2'd0) begin
      skip_bits <= {skip_minus1 + 24'd1, 3'd0};
    end

    if (state == S_SKIP && fire) begin
      skip_bits <= skip_bits - {20'd0, need};
    end

    if (state == S_NBLT && fire) begin
      header.nbltypes[category] <= vlc_value;
      if (!bits[0]) begin
        header.btype_desc[category] <= 21'd0;
        header.bcount_desc[category] <= 21'd0;
        header.first_count[category] <= 25'h1000000;
        category <= category + 2'd1;
      end
    end

    if (state == S_FCDEC && pdec_req && dec_done) begin
      count_sym <= dec_sym[4:0];
      count_len <= dec_len;
    end

    if (state == S_FCEXTRA && fire) begin
      count_extra <= count_shifted & count_mask;
      count_category <= category;
      category <= category + 2'd1;
    end

    if (count_pending) begin
      header.first_count[count_category] <= count_value;
    end

    if (state == S_POSTFIX && fire) begin
      header.npostfix <= bits[1:0];
      header.ndirect <= {3'd0, bits[5:2]} << bits[1:0];
      dist_nsym <= 10'd16 + ({6'd0, bits[5:2]} << bits[1:0]) + (10'd48 << bits[1:0]);
      cmode_count <= 7'd0;
    end

    if (state == S_CMODE && fire) begin
      for (int j = 0; j < 8; j++) begin
        header.cmode[{cmode_count[5:3], 3'(j)}] <= j < int'(cmode_take) ? bits[j*2 +: 2] : 2'd0;
      end
      cmode_count <= cmode_count + {3'd0, cmode_take};
      map_sel <= 1'b0;
    end

    if (state == S_NTREES && fire) begin
      rlemax <= 5'd0;
      if (map_sel) begin
        ntrees_dist <= vlc_value;
      end else begin
        ntrees_lit <= vlc_value;
      end
    end

    if (state == S_RLEMAX && fire) begin
      rlemax <= bits[0] ? {1'b0, bits[4:1]} + 5'd1 : 5'd0;
    end

    if (state == S_CMWAIT && !bld_req && !cm_busy) begin
      cm_kind <= map_sel;
      cm_size <= map_sel ? {3'd0, header.nbltypes[2], 2'd0} : {header.nbltypes[0][7:0], 6'd0};
      cm_ntrees <= map_sel ? ntrees_dist : ntrees_lit;
      cm_rlemax <= rlemax;
      if (!map_sel && ntrees_lit == 9'd1) begin
        map_sel <= 1'b1;
      end
    end

    if (state == S_CMRUN && cm_done) begin
      map_sel <= 1'b1;
    end

    if (bld_req && bld_done) begin
      if (bld_kind == TK_BTYPE) begin
        header.btype_desc[bld_index[1:0]] <= bld_desc;
      end
      if (bld_kind == TK_BCOUNT) begin
        header.bcount_desc[bld_index[1:0]] <= bld_desc;
      end
      if (bld_kind == TK_CMAP) begin
        cm_desc <= bld_desc;
      end
    end

    if (state == S_ISSUE && !bld_req) begin
      bld_kind <= tree_kind;
      bld_index <= tree_index;
      bld_nsym <= tree_nsym;
      bld_half <= fill_half;
      bld_first <= first_pending;
    end

    // run fill
    if (fill_go) begin
      run_left <= run_left - {7'd0, fill_take};
      pack_word <= fill_word;
      pack_pos <= fill_full ? 3'd0 : fill_stop[2:0];
    end

    if (fill_go && fill_full) begin
      cl_wr_addr <= {fill_half, word_index};
      cl_wr_data <= fill_word;
      word_index <= word_index + 7'd1;
    end

    if (sfill_go) begin
      cl_wr_addr <= {fill_half, word_index};
      cl_wr_data <= simple_word;
      word_index <= word_index + 7'd1;
    end

    if (tail_go) begin
      run_value <= 4'd0;
      run_left <= {1'b0, tree_words, 3'd0} - cl_symbols;
    end

    // tree start
    if (start_tree) begin
      tree_kind <= start_kind;
      tree_index <= start_index;
      tree_nsym <= start_nsym;
      word_index <= 7'd0;
      pack_pos <= 3'd0;
      cl_space <= 16'd32768;
      cl_symbols <= 11'd0;
      cl_prev <= 4'd8;
      cl_repeat <= 13'd0;
      cl_rep16 <= 1'b0;
      cl_rep17 <= 1'b0;
    end

    if (state == S_HSKIP) begin
      tree_words <= 7'((tree_nsym + 10'd7) >> 3);
      tree_abits <= 4'd0;
      for (int b = 0; b < 10; b++) begin
        if (((tree_nsym - 10'd1) >> b) != 10'd0) begin
          tree_abits <= 4'(b + 1);
        end
      end
    end

    if (state == S_HSKIP && fire) begin
      simple_count <= bits[3:2];
      simple_index <= 2'd0;
      simple_select <= 1'b0;
      clc_index <= {3'd0, bits[1:0]};
      clc_len <= '0;
      clc_space <= 7'sd32;
      clc_codes <= 5'd0;
      clc_count <= '0;
    end

    if (state == S_SSYM && fire) begin
      simple_sym[simple_index] <= simple_value;
      simple_index <= simple_index + 2'd1;
      if (simple_last && simple_count == 2'd3) begin
        simple_select <= simple_tree_bit;
      end
    end

    if (state == S_CLCL && fire) begin
      clc_len[clc_symbol] <= clcl_value;
      clc_index <= clc_index + 5'd1;
      if (clcl_value != 3'd0) begin
        clc_space <= clcl_space_next;
        clc_codes <= clc_codes + 5'd1;
        clc_count[clcl_value - 3'd1] <= clc_count[clcl_value - 3'd1] + 5'd1;
      end
    end

    if (state == S_CLINIT) begin
      clc_next[0] <= 5'd0;
      clc_next[1] <= clc_count[0] << 1;
      clc_next[2] <= ((clc_count[0] << 1) + clc_count[1]) << 1;
      clc_next[3] <= ((((clc_count[0] << 1) + clc_count[1]) << 1) + clc_count[2]) << 1;
      clc_next[4] <= ((((((clc_count[0] << 1) + clc_count[1]) << 1) + clc_count[2]) << 1) + clc_count[3]) << 1;
      clc_single <= clc_codes == 5'd1;
      clc_fill <= 5'd0;
    end

    if (state == S_CLFILL) begin
      clc_fill <= clc_fill + 5'd1;
      if (clc_len[clc_fill] != 3'd0) begin
        clc_next[clc_len[clc_fill] - 3'd1] <= clc_next[clc_len[clc_fill] - 3'd1] + 5'd1;
        for (int e = 0; e < 32; e++) begin
          if (clc_single || ((5'(e) ^ fill_pattern) & fill_mask) == 5'd0) begin
            table_sym[e] <= clc_fill;
            table_len[e] <= clc_single ? 3'd0 : clc_len[clc_fill];
            table_need[e] <= (clc_single ? 4'd0 : {1'b0, clc_len[clc_fill]}) + (clc_fill == 5'd16 ? 4'd2 : (clc_fill == 5'd17 ? 4'd3 : 4'd0));
          end
        end
      end
    end

    if (state == S_SYMS && fire) begin
      sym_code <= look_sym;
      sym_extra <= look_extra;
    end

    if (acct_go) begin
      run_value <= acct_value;
      run_left <= acct_delta[10:0];
      cl_symbols <= cl_symbols + acct_delta[10:0];
      cl_space <= cl_space - acct_cost[15:0];
      cl_repeat <= acct_repeat;
      cl_rep16 <= sym_code == 5'd16;
      cl_rep17 <= sym_code == 5'd17;
      if (!sym_code[4] && sym_code[3:0] != 4'd0) begin
        cl_prev <= sym_code[3:0];
      end
    end
  end

  // code of the symbol being placed in the lookup table
  // The first stream bit is the code's most significant bit, so the table
  // index is the code reversed.
  assign fill_len = clc_len[clc_fill];
  assign fill_code = clc_next[fill_len - 3'd1];
  assign fill_pattern = {fill_code[0], fill_code[1], fill_code[2], fill_code[3], fill_code[4]} >> (3'd5 - fill_len);
  assign fill_mask = 5'((6'd1 << fill_len) - 6'd1);

endmodule
