module pcd_lookup
  import pcd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // table store port A
  output logic              lk_valid,
  output logic [13:0]       lk_addr,
  input  logic [15:0]       lk_entry,

  // per-slot memories
  output logic [3:0]        lmap_ce,
  output logic [1:0][7:0]   lmap_addr,
  input  logic [3:0][63:0]  lmap_rdata,
  output logic [1:0]        desc_ce,
  output logic [1:0][7:0]   desc_addr,
  input  logic [1:0][63:0]  desc_rdata,
  output logic [1:0]        dmap_ce,
  output logic [1:0][7:0]   dmap_addr,
  input  logic [1:0][31:0]  dmap_rdata,

  // bit windows
  input  logic [1:0][127:0] win_bits,
  input  logic [1:0][7:0]   win_count,
  input  logic [1:0]        win_end,
  input  logic [1:0][31:0]  bit_pos,
  output logic [1:0]        shift_en,
  output logic [1:0][6:0]   shift_amt,
  output logic [1:0]        discard,
  input  logic [1:0]        cfg_pending,
  input  logic [1:0][7:0]   cfg_opcode,
  input  logic [1:0]        cfg_bad,
  output logic [1:0]        cfg_take,
  output logic [1:0]        cfg_open,
  output logic              hold,
  input  logic [1:0]        beat_dropped,

  // header handshake
  output logic [1:0]        hdr_req,
  output logic [1:0]        hdr_first,
  input  logic              hdr_grant,
  input  logic              hdr_slot,
  input  logic              hdr_done,
  input  pcd_hdr_t          hdr_out,
  input  logic              hdr_stop,
  input  logic [7:0]        hdr_stop_reason,
  output logic [1:0]        abort,

  // symbol and return lanes
  output logic              sym_valid,
  output logic [47:0]       sym_data,
  input  logic              sym_credit,
  input  logic              ret_valid,
  input  logic [16:0]       ret_data,

  input  logic              bist_active
);

  localparam int QDEPTH = 4;
  localparam logic [5:0] COUNT_TOP = 6'd63;
  localparam int DROP_W = 16;

  // stream states
  localparam logic [2:0] S_IDLE      = 3'd0;
  localparam logic [2:0] S_HDR_WAIT  = 3'd1;
  localparam logic [2:0] S_HDR       = 3'd2;
  localparam logic [2:0] S_DECODE    = 3'd3;
  localparam logic [2:0] S_STOP_EMIT = 3'd4;
  localparam logic [2:0] S_STOPPED   = 3'd5;
  localparam logic [2:0] S_TEST      = 3'd6;

  // decode phases
  localparam logic [2:0] PH_WAIT   = 3'd0;
  localparam logic [2:0] PH_CMD    = 3'd1;
  localparam logic [2:0] PH_DIST   = 3'd2;
  localparam logic [2:0] PH_LIT    = 3'd3;
  localparam logic [2:0] PH_ISSUE  = 3'd4;
  localparam logic [2:0] PH_UNCOMP = 3'd5;
  localparam logic [2:0] PH_END    = 3'd6;

  // literal context steps
  localparam logic [2:0] L_IDLE  = 3'd0;
  localparam logic [2:0] L_WAIT  = 3'd1;
  localparam logic [2:0] L_MAP   = 3'd2;
  localparam logic [2:0] L_SEL   = 3'd3;
  localparam logic [2:0] L_DESC  = 3'd4;
  localparam logic [2:0] L_READY = 3'd5;

  // descriptor reload steps
  localparam logic [3:0] RL_IDLE      = 4'd0;
  localparam logic [3:0] RL_CMD       = 4'd1;
  localparam logic [3:0] RL_CMD_DATA  = 4'd2;
  localparam logic [3:0] RL_DMAP      = 4'd3;
  localparam logic [3:0] RL_DMAP_DATA = 4'd4;
  localparam logic [3:0] RL_D0        = 4'd5;
  localparam logic [3:0] RL_D1        = 4'd6;
  localparam logic [3:0] RL_D3        = 4'd8;
  localparam logic [3:0] RL_D4        = 4'd9;

  // distance classes
  localparam logic [1:0] DC_RING    = 2'd0;
  localparam logic [1:0] DC_DIRECT  = 2'd1;
  localparam logic [1:0] DC_COMPLEX = 2'd2;

  typedef struct packed {
    logic [3:0]  bits;
    logic [12:0] base;
  } tree_t;

  // insert-and-copy length codes, RFC 7932 section 5
  localparam logic [24:0] INSERT_BASE [24] = '{
    25'd0, 25'd1, 25'd2, 25'd3, 25'd4, 25'd5, 25'd6, 25'd8,
    25'd10, 25'd14, 25'd18, 25'd26, 25'd34, 25'd50, 25'd66, 25'd98,
    25'd130, 25'd194, 25'd322, 25'd578, 25'd1090, 25'd2114, 25'd6210, 25'd22594
  };
  localparam logic [4:0] INSERT_EXTRA [24] = '{
    5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd1, 5'd1,
    5'd2, 5'd2, 5'd3, 5'd3, 5'd4, 5'd4, 5'd5, 5'd5,
    5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd12, 5'd14, 5'd24
  };
  localparam logic [24:0] COPY_BASE [24] = '{
    25'd2, 25'd3, 25'd4, 25'd5, 25'd6, 25'd7, 25'd8, 25'd9,
    25'd10, 25'd12, 25'd14, 25'd18, 25'd22, 25'd30, 25'd38, 25'd54,
    25'd70, 25'd102, 25'd134, 25'd198, 25'd326, 25'd582, 25'd1094, 25'd2118
  };
  localparam logic [4:0] COPY_EXTRA [24] = '{
    5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0,
    5'd1, 5'd1, 5'd2, 5'd2, 5'd3, 5'd3, 5'd4, 5'd4,
    5'd5, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd24
  };

  // insert and copy code groups of each 64-symbol cell
  localparam logic [1:0] INSERT_GROUP [16] = '{
    2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd0, 2'd2,
    2'd1, 2'd2, 2'd2, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0
  };
  localparam logic [1:0] COPY_GROUP [16] = '{
    2'd0, 2'd1, 2'd0, 2'd1, 2'd0, 2'd1, 2'd2, 2'd0,
    2'd2, 2'd1, 2'd2, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0
  };

  // block count codes, RFC 7932 section 6
  localparam logic [24:0] COUNT_BASE [32] = '{
    25'd1, 25'd5, 25'd9, 25'd13, 25'd17, 25'd25, 25'd33, 25'd41,
    25'd49, 25'd65, 25'd81, 25'd97, 25'd113, 25'd145, 25'd177, 25'd209,
    25'd241, 25'd305, 25'd369, 25'd497, 25'd753, 25'd1265, 25'd2289, 25'd4337,
    25'd8433, 25'd16625, 25'd0, 25'd0, 25'd0, 25'd0, 25'd0, 25'd0
  };
  localparam logic [4:0] COUNT_EXTRA [32] = '{
    5'd2, 5'd2, 5'd2, 5'd2, 5'd3, 5'd3, 5'd3, 5'd3,
    5'd4, 5'd4, 5'd4, 5'd4, 5'd5, 5'd5, 5'd5, 5'd5,
    5'd6, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12,
    5'd13, 5'd24, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0
  };

  // distance short codes, RFC 7932 section 4
  localparam logic [1:0] RING_SLOT [16] = '{
    2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd0, 2'd0, 2'd0,
    2'd0, 2'd0, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1
  };
  localparam logic [2:0] RING_DELTA [16] = '{
    3'd0, 3'd0, 3'd0, 3'd0, 3'd7, 3'd1, 3'd6, 3'd2,
    3'd5, 3'd3, 3'd7, 3'd1, 3'd6, 3'd2, 3'd5, 3'd3
  };

  // literal context lookup, RFC 7932 section 7.1
  localparam logic [5:0] UTF8_LAST [256] = '{
    6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd4, 6'd4, 6'd0, 6'd0, 6'd4, 6'd0, 6'd0,
    6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0,
    6'd8, 6'd12, 6'd16, 6'd12, 6'd12, 6'd20, 6'd12, 6'd16, 6'd24, 6'd28, 6'd12, 6'd12, 6'd32, 6'd12, 6'd36, 6'd12,
    6'd44, 6'd44, 6'd44, 6'd44, 6'd44, 6'd44, 6'd44, 6'd44, 6'd44, 6'd44, 6'd32, 6'd32, 6'd24, 6'd40, 6'd28, 6'd12,
    6'd12, 6'd48, 6'd52, 6'd52, 6'd52, 6'd48, 6'd52, 6'd52, 6'd52, 6'd48, 6'd52, 6'd52, 6'd52, 6'd52, 6'd52, 6'd48,
    6'd52, 6'd52, 6'd52, 6'd52, 6'd52, 6'd48, 6'd52, 6'd52, 6'd52, 6'd52, 6'd52, 6'd24, 6'd12, 6'd28, 6'd12, 6'd12,
    6'd12, 6'd56, 6'd60, 6'd60, 6'd60, 6'd56, 6'd60, 6'd60, 6'd60, 6'd56, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd56,
    6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd56, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd24, 6'd12, 6'd28, 6'd12, 6'd0,
    6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1,
    6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1,
    6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1,
    6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1, 6'd0, 6'd1,
    6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3,
    6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3,
    6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3,
    6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3, 6'd2, 6'd3
  };

  localparam logic [1:0] UTF8_BEFORE [256] = '{
    2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0,
    2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0,
    2'd0, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1,
    2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1,
    2'd1, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2,
    2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1,
    2'd1, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3,
    2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd1, 2'd1, 2'd1, 2'd1, 2'd0,
    2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0,
    2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0,
    2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0,
    2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0,
    2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0,
    2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0,
    2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2,
    2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2
  };

  localparam logic [2:0] SIGNED_CLASS [256] = '{
    3'd0, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1,
    3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2,
    3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2,
    3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2,
    3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3,
    3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3,
    3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3,
    3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3,
    3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4,
    3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4,
    3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4,
    3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4,
    3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5,
    3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5,
    3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5, 3'd5,
    3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd7
  };

  // stream control
  logic [2:0]  state_q       [2];
  logic [2:0]  phase_q       [2];
  logic        first_q       [2];
  logic        islast_q      [2];
  logic [7:0]  stop_reason_q [2];
  logic [2:0]  stop_index_q  [2];
  logic        stop_pulse_q  [2];
  logic [DROP_W-1:0] drop_count_q [2];
  logic        drop_any_q    [2];
  logic        test_q;
  logic        test_record_q;

  // lookup in flight
  logic        slot_q;
  logic        issued_q;
  logic        from_entry_q;
  logic        pend_q        [2];
  logic [2:0]  tree_kind_q   [2];
  logic [1:0]  tree_cat_q    [2];
  logic        tree_second_q [2];
  tree_t       tree_q        [2];

  // meta-block parameters
  logic [8:0]  nbltypes_q    [2][3];
  logic [2:0]  multi_q       [2];
  tree_t       btype_tree_q  [2][3];
  tree_t       count_tree_q  [2][3];
  logic [1:0]  npostfix_q    [2];
  logic [6:0]  ndirect_q     [2];
  logic [7:0]  dist_base_q   [2];
  logic [127:0] cmode_q      [2];
  logic [23:0] window_q      [2];

  // block switching
  logic [24:0] blen_q        [2][3];
  logic [7:0]  btype_q       [2][3];
  logic [7:0]  btype_prev_q  [2][3];
  logic [1:0]  lit_mode_q    [2];
  tree_t       cmd_tree_q    [2];
  tree_t       dist_tree_q   [2][4];

  // command progress
  logic [24:0] rem_q         [2];
  logic [24:0] ins_left_q    [2];
  logic [24:0] ins_len_q     [2];
  logic [24:0] copy_len_q    [2];
  logic        copy_sub_q    [2];
  logic        explicit_q    [2];
  logic [1:0]  dist_ctx_q    [2];

  // output history
  logic [23:0] ring_q        [2][4];
  logic [31:0] bytes_q       [2];
  logic        bytes_big_q   [2];
  logic [7:0]  p1_q          [2];
  logic [7:0]  p2_q          [2];
  logic        newest_copy_q [2];
  logic [5:0]  outstanding_q [2];

  // restart state
  logic [31:0] saved_pos_q   [2];
  logic [31:0] saved_bytes_q [2];
  logic [23:0] saved_ring_q  [2][4];

  // literal context path
  logic [2:0]  lit_q         [2];
  logic        lit_macro_q   [2];
  logic [2:0]  lit_lane_q    [2];
  logic [7:0]  lit_index_q   [2];
  tree_t       lit_tree_q    [2];

  // descriptor reload
  logic [3:0]  rl_q          [2];
  logic        rl_start_q    [2];
  logic [31:0] rl_map_q      [2];

  // record queues
  logic [46:0] queue_q       [2][QDEPTH];
  logic [1:0]  queue_wp_q    [2];
  logic [1:0]  queue_rp_q    [2];
  logic [2:0]  queue_used_q  [2];
  logic [2:0]  queue_res_q   [2];
  logic        room_q;
  logic        room_pair_q;
  logic        count_top_q;
  logic [3:0]  credit_q;
  logic        sym_valid_q;
  logic [47:0] sym_data_q;

  // extra-bit stage
  logic        b_valid;
  logic        b_slot;
  logic [2:0]  b_kind;
  logic [1:0]  b_cat;
  logic [10:0] b_sym;
  logic [3:0]  b_len;
  logic [62:0] b_win;
  logic [4:0]  b_extra1;
  logic [4:0]  b_extra2;
  logic [4:0]  b_ins_code;
  logic [4:0]  b_copy_code;
  logic        b_copy;

  // command check and distance stage
  logic        c_cmd;
  logic        c_copy;
  logic        c_slot;
  logic [9:0]  c_code;
  logic [23:0] c_extra;

  // distance finish stage
  logic        d_valid;
  logic        d_slot;
  logic [1:0]  d_class;
  logic [25:0] d_simple;
  logic [25:0] d_partial;
  logic [2:0]  d_lcode;
  logic [1:0]  d_post;
  logic [7:0]  d_ndirect_plus;
  logic        d_code_zero;
  logic [24:0] d_copy_len;
  logic        d_over;
  logic        d_long;

  // distance check stage
  logic        x_valid;
  logic        x_slot;
  logic [29:0] x_dist;
  logic        x_ring_bad;
  logic        x_code_zero;
  logic [24:0] x_copy_len;
  logic        x_over;
  logic        x_long;

  // copy record stage
  logic        w_valid;
  logic        w_slot;
  logic [23:0] w_dist;
  logic        w_code_zero;
  logic [24:0] w_copy_len;

  function automatic logic [5:0] context_id(input logic [1:0] mode, input logic [7:0] last, input logic [7:0] prior);
    logic [5:0] by_mode [4];
    by_mode[0] = last[5:0];
    by_mode[1] = last[7:2];
    by_mode[2] = UTF8_LAST[last] | {4'd0, UTF8_BEFORE[prior]};
    by_mode[3] = {SIGNED_CLASS[last], SIGNED_CLASS[prior]};
    return by_mode[mode];
  endfunction

  // entry decode, in the cycle the table entry arrives
  logic       r;
  pcd_entry_t arriving;
  logic [2:0] r_kind;
  logic [1:0] r_cat;

  assign r = !slot_q;
  assign arriving = lk_entry;
  assign r_kind = tree_kind_q[r];
  assign r_cat = tree_cat_q[r];

  // command symbol
  logic [3:0] cmd_cell;
  logic [4:0] ins_code;
  logic [4:0] copy_code;
  logic       implicit_dist;
  logic       ins_zero;
  logic [1:0] cmd_ctx;

  assign cmd_cell = arriving.value[9:6];
  assign ins_code = {INSERT_GROUP[cmd_cell], arriving.value[5:3]};
  assign copy_code = {COPY_GROUP[cmd_cell], arriving.value[2:0]};
  assign implicit_dist = (arriving.value[9:7] == 3'd0);
  assign ins_zero = (ins_code == 5'd0);
  assign cmd_ctx = (copy_code > 5'd2) ? 2'd3 : copy_code[1:0];

  // distance symbol, extra bits 1 + ((symbol - 16 - NDIRECT) >> (NPOSTFIX + 1))
  logic [10:0] dist_rel;
  logic [10:0] dist_scaled;
  logic        dist_long;

  assign dist_rel = {1'b0, arriving.value[9:0]} - {3'd0, dist_base_q[r]};
  assign dist_long = !dist_rel[10];
  assign dist_scaled = dist_rel >> ({1'b0, npostfix_q[r]} + 3'd1);

  // bits consumed by the next step
  logic [4:0] add_a;
  logic [4:0] add_b;
  logic       add_carry;
  logic [5:0] consume;

  always_comb begin
    add_a = 5'd0;
    add_b = 5'd0;
    add_carry = 1'b0;
    if (r_kind == TK_CMD) begin
      add_a = INSERT_EXTRA[ins_code];
      add_b = COPY_EXTRA[copy_code];
    end else if (r_kind == TK_DIST) begin
      add_a = dist_long ? dist_scaled[4:0] : 5'd0;
      add_carry = dist_long;
    end else if (r_kind == TK_BCOUNT) begin
      add_a = COUNT_EXTRA[arriving.value[4:0]];
    end
  end

  assign consume = arriving.pointer ? {2'd0, tree_q[r].bits} : ({2'd0, arriving.length} + {1'b0, add_a} + {1'b0, add_b} + {5'd0, add_carry});

  // what follows the symbol
  logic r_last_lit;
  logic r_rem_zero;
  logic r_copy_here;
  logic r_rec_here;
  logic r_want_dist;
  logic r_want_lit;
  logic r_want_count;
  logic r_mb_done;
  logic r_cmd_switch;
  logic r_dist_switch;
  logic r_lit_switch;
  logic r_chain;
  logic r_cmd_like;
  logic [1:0] r_ctx;

  assign r_last_lit = (ins_left_q[r] == 25'd1);
  assign r_rem_zero = (rem_q[r] == 25'd0);
  assign r_copy_here = !arriving.pointer && (((r_kind == TK_CMD) && implicit_dist && ins_zero) || ((r_kind == TK_LIT) && r_last_lit && !r_rem_zero && !explicit_q[r]) || (r_kind == TK_DIST));
  assign r_rec_here = !arriving.pointer && (r_kind == TK_LIT);
  assign r_want_dist = ((r_kind == TK_CMD) && ins_zero && !implicit_dist) || ((r_kind == TK_LIT) && r_last_lit && !r_rem_zero && explicit_q[r]);
  assign r_want_lit = ((r_kind == TK_CMD) && !ins_zero) || ((r_kind == TK_LIT) && !r_last_lit);
  assign r_want_count = (r_kind == TK_BTYPE);
  assign r_mb_done = (r_kind == TK_LIT) && r_last_lit && r_rem_zero;
  assign r_cmd_switch = multi_q[r][CAT_CMD] && ((r_kind == TK_CMD) ? (blen_q[r][CAT_CMD] == 25'd1) : (blen_q[r][CAT_CMD] == 25'd0));
  assign r_dist_switch = multi_q[r][CAT_DIST] && (blen_q[r][CAT_DIST] == 25'd0);
  assign r_lit_switch = multi_q[r][CAT_LIT] && ((r_kind == TK_LIT) ? (blen_q[r][CAT_LIT] == 25'd1) : (blen_q[r][CAT_LIT] == 25'd0));
  assign r_chain = arriving.pointer || r_want_count || r_copy_here || r_want_dist || (r_want_lit && r_lit_switch);
  assign r_cmd_like = (r_kind == TK_CMD) || ((r_kind == TK_BTYPE) && (r_cat == 2'(CAT_CMD)));
  assign r_ctx = (r_kind == TK_CMD) ? cmd_ctx : dist_ctx_q[r];

  // tree of the chained lookup
  logic [2:0] r_next_kind;
  logic [1:0] r_next_cat;
  logic       r_next_second;
  tree_t      r_next_tree;

  always_comb begin
    r_next_kind = r_kind;
    r_next_cat = r_cat;
    r_next_second = 1'b0;
    r_next_tree = btype_tree_q[r][CAT_LIT];
    if (arriving.pointer) begin
      r_next_second = 1'b1;
      r_next_tree.bits = arriving.length;
      r_next_tree.base = tree_q[r].base + {arriving.value, 2'd0};
    end else if (r_want_count) begin
      r_next_kind = TK_BCOUNT;
      r_next_tree = count_tree_q[r][r_cat];
    end else if (r_copy_here) begin
      r_next_kind = r_cmd_switch ? TK_BTYPE : TK_CMD;
      r_next_cat = 2'(CAT_CMD);
      r_next_tree = r_cmd_switch ? btype_tree_q[r][CAT_CMD] : cmd_tree_q[r];
    end else if (r_want_dist) begin
      r_next_kind = r_dist_switch ? TK_BTYPE : TK_DIST;
      r_next_cat = 2'(CAT_DIST);
      r_next_tree = r_dist_switch ? btype_tree_q[r][CAT_DIST] : dist_tree_q[r][r_ctx];
    end else begin
      r_next_kind = TK_BTYPE;
      r_next_cat = 2'(CAT_LIT);
    end
  end

  // decoded entry register
  pcd_entry_t e_ent;
  logic [2:0] e_kind;
  logic [1:0] e_cat;
  logic [5:0] e_offset;
  logic       e_copy_here;
  logic       e_rec_here;
  logic       e_want_lit;
  logic       e_mb_done;
  logic       e_lit_switch;
  logic       e_chain;
  logic       e_cmd_like;
  logic       e_implicit;
  logic [1:0] e_cmd_ctx;
  logic [4:0] e_extra1;
  logic [4:0] e_extra2;
  logic [4:0] e_ins_code;
  logic [4:0] e_copy_code;
  logic [2:0] e_next_kind;
  logic [1:0] e_next_cat;
  logic       e_next_second;
  tree_t      e_next_tree;

  always_ff @(posedge clk) begin
    if (issued_q) begin
      e_ent <= arriving;
      e_kind <= r_kind;
      e_cat <= r_cat;
      e_offset <= consume;
      e_copy_here <= r_copy_here;
      e_rec_here <= r_rec_here;
      e_want_lit <= r_want_lit && !arriving.pointer;
      e_mb_done <= r_mb_done && !arriving.pointer;
      e_lit_switch <= r_lit_switch;
      e_chain <= r_chain;
      e_cmd_like <= r_cmd_like;
      e_implicit <= implicit_dist;
      e_cmd_ctx <= cmd_ctx;
      e_extra1 <= add_a + {4'd0, add_carry};
      e_extra2 <= add_b;
      e_ins_code <= ins_code;
      e_copy_code <= copy_code;
      e_next_kind <= r_next_kind;
      e_next_cat <= r_next_cat;
      e_next_second <= r_next_second;
      e_next_tree <= r_next_tree;
    end
  end

  // step view of the current slot
  logic         p;
  logic [127:0] win;
  logic [7:0]   wcount;
  logic         wend;
  logic         st_decode;
  logic         have;
  logic [2:0]   kind;
  logic         direct;

  assign p = slot_q;
  assign win = win_bits[p];
  assign wcount = win_count[p];
  assign wend = win_end[p];
  assign st_decode = (state_q[p] == S_DECODE);
  assign have = pend_q[p];
  assign kind = e_kind;
  assign direct = !e_ent.pointer;

  // bits consumed by this step
  logic [5:0] offset;
  logic       enough;
  logic [7:0] avail;
  logic       lots;

  assign offset = from_entry_q ? e_offset : 6'd0;
  assign enough = ({2'd0, offset} <= wcount);
  assign avail = wcount - {2'd0, offset};
  assign lots = (avail >= 8'd15) || wend;

  // sequencing conditions
  logic room;
  logic space;
  logic mb_end;
  logic ent_drop;
  logic live;
  logic copy_here;
  logic rec_here;
  logic go;
  logic trunc;
  logic want_lit;
  logic mb_done;
  logic lit_switch;

  assign room = ({1'b0, queue_used_q[p]} + {1'b0, queue_res_q[p]}) < 4'(QDEPTH);
  assign mb_end = copy_sub_q[p] ? (rem_q[p] == copy_len_q[p]) : (rem_q[p] == 25'd0);
  // a command lookup chained behind a copy is issued before that copy's length is known, so drop it when the meta-block ends with the copy
  assign ent_drop = have && e_cmd_like && mb_end;
  assign live = have && !ent_drop;
  assign copy_here = e_copy_here;
  assign rec_here = e_rec_here;
  // the last literal before an implicit distance writes its record and reserves its copy's entry, so it needs two free entries
  assign space = (copy_here && rec_here) ? room_pair_q : (room_q || !(copy_here || rec_here));
  assign go = live && enough && space && !(copy_here && count_top_q);
  assign trunc = live && !enough && wend;
  assign want_lit = e_want_lit;
  assign mb_done = e_mb_done;
  assign lit_switch = e_lit_switch;

  // uncompressed bytes
  logic uncomp;
  logic uncomp_go;
  logic uncomp_trunc;

  assign uncomp = st_decode && !pend_q[p] && (phase_q[p] == PH_UNCOMP);
  assign uncomp_go = uncomp && (wcount >= 8'd8) && room;
  assign uncomp_trunc = uncomp && (wcount < 8'd8) && wend;

  // next lookup
  logic        chain_want;
  logic        fresh_want;
  logic        issue;
  logic [2:0]  sel_kind;
  logic [1:0]  sel_cat;
  logic        sel_second;
  tree_t       sel_tree;

  assign chain_want = go && e_chain;
  assign fresh_want = st_decode && !pend_q[p] && ((phase_q[p] == PH_CMD) || (phase_q[p] == PH_DIST) || (phase_q[p] == PH_ISSUE) || ((phase_q[p] == PH_LIT) && (lit_q[p] == L_READY)));
  assign issue = (chain_want || fresh_want) && lots;

  always_comb begin
    sel_kind = tree_kind_q[p];
    sel_cat = tree_cat_q[p];
    sel_second = tree_second_q[p];
    sel_tree = tree_q[p];
    if (from_entry_q) begin
      sel_kind = e_next_kind;
      sel_cat = e_next_cat;
      sel_second = e_next_second;
      sel_tree = e_next_tree;
    end else if (phase_q[p] == PH_CMD) begin
      sel_kind = TK_CMD;
      sel_cat = 2'(CAT_CMD);
      sel_second = 1'b0;
      sel_tree = cmd_tree_q[p];
    end else if (phase_q[p] == PH_DIST) begin
      sel_kind = TK_DIST;
      sel_cat = 2'(CAT_DIST);
      sel_second = 1'b0;
      sel_tree = dist_tree_q[p][dist_ctx_q[p]];
    end else if (phase_q[p] == PH_LIT) begin
      sel_kind = TK_LIT;
      sel_cat = 2'(CAT_LIT);
      sel_second = 1'b0;
      sel_tree = lit_tree_q[p];
    end
  end

  // peek the index bits, first bit read as the msb
  logic [7:0] peek_slot [2];
  logic [7:0] peek_bits;
  logic [7:0] peek_reversed;
  logic [3:0] peek_align;
  logic [7:0] peek_index;

  assign peek_slot[0] = win_bits[0][{1'b0, offset} +: 8];
  assign peek_slot[1] = win_bits[1][{1'b0, offset} +: 8];
  assign peek_bits = peek_slot[p];
  assign peek_align = 4'd8 - sel_tree.bits;

  for (genvar j = 0; j < 8; j++) begin : g_peek
    assign peek_reversed[j] = peek_bits[7 - j];
  end

  assign peek_index = peek_reversed >> peek_align;

  assign lk_valid = issue;
  assign lk_addr = {p, sel_tree.base + {5'd0, peek_index}};

  // window shift
  logic [6:0] step_shift;

  assign step_shift = uncomp_go ? 7'd8 : {1'b0, offset};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      shift_en[s] = (p == 1'(s)) && (go || uncomp_go);
      shift_amt[s] = step_shift;
    end
  end

  // step record
  logic        step_rec_valid;
  logic [46:0] step_rec;
  logic        step_stop;
  logic        copy_trig;

  assign step_rec_valid = (go && rec_here) || uncomp_go;
  assign step_rec = {KIND_LITERAL, 37'd0, uncomp_go ? win[7:0] : e_ent.value[7:0]};
  assign step_stop = trunc || uncomp_trunc;
  assign copy_trig = go && copy_here;

  // stream events
  logic test_start;
  logic open_now   [2];
  logic grant_now  [2];
  logic done_now   [2];
  logic hstop_now  [2];
  logic stop_now   [2];
  logic override   [2];
  logic end_now    [2];
  logic [7:0] reason_now [2];

  // literal context path
  logic       ret_hit   [2];
  logic       ctx_ready [2];
  logic       step_lit  [2];
  logic       lit_fire  [2];
  logic       lit_issue [2];
  logic [5:0] lit_ctx   [2];
  logic [5:0] lit_btype [2];
  logic [7:0] lit_last  [2];
  logic [7:0] lit_before [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ret_hit[s] = ret_valid && (ret_data[16] == 1'(s));
      ctx_ready[s] = !newest_copy_q[s] || (outstanding_q[s] == 6'd0) || (ret_hit[s] && (outstanding_q[s] == 6'd1));
      step_lit[s] = (p == 1'(s)) && go && want_lit && !lit_switch;
      lit_fire[s] = (step_lit[s] && ((kind == TK_LIT) || ctx_ready[s])) || ((lit_q[s] == L_WAIT) && ctx_ready[s]);
      lit_issue[s] = (p == 1'(s)) && issue && !have && (phase_q[s] == PH_LIT);
      lit_last[s] = p1_q[s];
      lit_before[s] = p2_q[s];
      if (step_lit[s] && (kind == TK_LIT)) begin
        lit_last[s] = e_ent.value[7:0];
        lit_before[s] = p1_q[s];
      end else if (ret_hit[s] && newest_copy_q[s]) begin
        lit_last[s] = ret_data[15:8];
        lit_before[s] = ret_data[7:0];
      end
      lit_ctx[s] = context_id(lit_mode_q[s], lit_last[s], lit_before[s]);
      lit_btype[s] = btype_q[s][CAT_LIT][5:0];
      lmap_ce[2 * s] = lit_fire[s] && !lit_btype[s][5];
      lmap_ce[2 * s + 1] = lit_fire[s] && lit_btype[s][5];
      lmap_addr[s] = {lit_btype[s][4:0], lit_ctx[s][5:3]};
    end
  end

  // descriptor and distance map reads
  logic       rl_finish [2];
  logic [2:0] rl_then   [2];
  logic [3:0] rl_byte   [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      rl_byte[s] = rl_q[s] - RL_D0;
      rl_finish[s] = ((rl_q[s] == RL_CMD_DATA) && !rl_start_q[s]) || (rl_q[s] == RL_D4);
      rl_then[s] = ((rl_q[s] == RL_D4) && !rl_start_q[s]) ? PH_DIST : PH_CMD;
      desc_ce[s] = (lit_q[s] == L_SEL) || (rl_q[s] == RL_CMD) || ((rl_q[s] >= RL_D0) && (rl_q[s] <= RL_D3));
      if (lit_q[s] == L_SEL) begin
        desc_addr[s] = lit_index_q[s];
      end else if (rl_q[s] == RL_CMD) begin
        desc_addr[s] = btype_q[s][CAT_CMD];
      end else begin
        desc_addr[s] = rl_map_q[s][8 * rl_byte[s][1:0] +: 8];
      end
      dmap_ce[s] = (rl_q[s] == RL_DMAP);
      dmap_addr[s] = btype_q[s][CAT_DIST];
    end
  end

  // extra bits of the previous step
  logic [23:0] b_shift1;
  logic [5:0]  b_pos2;
  logic [23:0] b_shift2;
  logic [23:0] b_mask1;
  logic [23:0] b_mask2;
  logic [23:0] b_val1;
  logic [23:0] b_val2;
  logic [24:0] b_ins_len;
  logic [24:0] b_copy_len;
  logic [24:0] b_count;
  logic [7:0]  b_type_last;
  logic [8:0]  b_type_next;
  logic [7:0]  b_type_code;
  logic [7:0]  b_type_new;
  logic        b_live;
  logic        b_kill;

  assign b_shift1 = 24'(b_win >> b_len);
  assign b_pos2 = {2'd0, b_len} + {1'b0, b_extra1};
  assign b_shift2 = 24'(b_win >> b_pos2);
  assign b_mask1 = ~(24'hffffff << b_extra1);
  assign b_mask2 = ~(24'hffffff << b_extra2);
  assign b_val1 = b_shift1 & b_mask1;
  assign b_val2 = b_shift2 & b_mask2;
  assign b_ins_len = INSERT_BASE[b_ins_code] + {1'b0, b_val1};
  assign b_copy_len = COPY_BASE[b_copy_code] + {1'b0, b_val2};
  assign b_count = COUNT_BASE[b_sym[4:0]] + {1'b0, b_val1};
  assign b_type_last = btype_q[b_slot][b_cat];
  assign b_type_next = {1'b0, b_type_last} + 9'd1;
  assign b_type_code = b_sym[7:0] - 8'd2;

  always_comb begin
    if (b_sym[8:0] == 9'd0) begin
      b_type_new = btype_prev_q[b_slot][b_cat];
    end else if (b_sym[8:0] == 9'd1) begin
      b_type_new = (b_type_next == nbltypes_q[b_slot][b_cat]) ? 8'd0 : b_type_next[7:0];
    end else begin
      b_type_new = b_type_code;
    end
  end

  // distance finish
  logic [29:0] d_complex;
  logic [29:0] d_dist;

  assign d_complex = ({4'd0, d_partial} << d_post) + {27'd0, d_lcode} + {22'd0, d_ndirect_plus};
  assign d_dist = (d_class == DC_COMPLEX) ? d_complex : {4'd0, d_simple};

  // distance check, a failing copy stops the stream
  logic        x_dict;
  logic        x_stop;
  logic [7:0]  x_reason;

  assign x_dict = (x_dist > {6'd0, window_q[x_slot]}) || (!bytes_big_q[x_slot] && ({2'd0, x_dist} > bytes_q[x_slot]));
  assign x_stop = x_valid && (x_ring_bad || x_dict || x_over || x_long);

  always_comb begin
    if (x_ring_bad) begin
      x_reason = RSN_MALFORMED;
    end else if (x_dict) begin
      x_reason = RSN_DICTIONARY;
    end else if (x_over) begin
      x_reason = RSN_MALFORMED;
    end else begin
      x_reason = RSN_LENGTH;
    end
  end

  logic [46:0] w_record;

  assign w_record = {KIND_COPY, w_copy_len[20:0], w_dist};

  // anything in the extra-bit stage after a stop is younger than the stop and is dropped
  assign b_live = b_valid && (state_q[b_slot] == S_DECODE);
  assign b_kill = b_valid && b_copy && !b_live;

  // distance start
  logic [23:0] c_ring_now [4];
  logic [23:0] c_ring;
  logic [25:0] c_delta;
  logic [9:0]  c_rel;
  logic [9:0]  c_hcode;
  logic [4:0]  c_nbits;
  logic [25:0] c_offset;
  logic [1:0]  c_class;
  logic [25:0] c_simple;
  logic        c_stop;
  logic        c_kill;

  // the copy ahead in the check stage has not written the ring yet
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      c_ring_now[i] = ring_q[c_slot][i];
    end
    if (x_valid && (x_slot == c_slot) && !x_code_zero) begin
      c_ring_now[0] = x_dist[23:0];
      for (int i = 1; i < 4; i++) begin
        c_ring_now[i] = ring_q[c_slot][i - 1];
      end
    end
  end

  assign c_ring = c_ring_now[RING_SLOT[c_code[3:0]]];
  assign c_delta = {{23{RING_DELTA[c_code[3:0]][2]}}, RING_DELTA[c_code[3:0]]};
  assign c_rel = c_code - 10'd16 - {3'd0, ndirect_q[c_slot]};
  assign c_hcode = c_rel >> npostfix_q[c_slot];
  assign c_nbits = c_hcode[5:1] + 5'd1;
  assign c_offset = ({24'd0, 1'b1, c_hcode[0]} << c_nbits) - 26'd4;

  always_comb begin
    if (c_code < 10'd16) begin
      c_class = DC_RING;
      c_simple = {2'd0, c_ring} + c_delta;
    end else if (c_code < (10'd16 + {3'd0, ndirect_q[c_slot]})) begin
      c_class = DC_DIRECT;
      c_simple = {16'd0, c_code} - 26'd15;
    end else begin
      c_class = DC_COMPLEX;
      c_simple = 26'd0;
    end
  end

  assign c_stop = c_cmd && (state_q[c_slot] == S_DECODE) && (ins_len_q[c_slot] > rem_q[c_slot]);
  assign c_kill = c_copy && x_stop && (x_slot == c_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_cmd <= 1'b0;
      c_copy <= 1'b0;
      d_valid <= 1'b0;
      x_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      b_valid <= go && direct && ((kind != TK_LIT) || copy_here);
      c_cmd <= b_live && (b_kind == TK_CMD);
      c_copy <= b_live && b_copy;
      d_valid <= c_copy && !c_kill && !test_start;
      x_valid <= d_valid && !test_start;
      w_valid <= x_valid && !x_stop && !test_start;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      b_slot <= p;
      b_kind <= e_kind;
      b_cat <= e_cat;
      b_sym <= e_ent.value;
      b_len <= e_ent.length;
      b_win <= win[62:0];
      b_extra1 <= e_extra1;
      b_extra2 <= e_extra2;
      b_ins_code <= e_ins_code;
      b_copy_code <= e_copy_code;
      b_copy <= copy_here;
    end
    if (b_valid) begin
      c_slot <= b_slot;
      c_code <= (b_kind == TK_DIST) ? b_sym[9:0] : 10'd0;
      c_extra <= b_val1;
    end
    if (c_copy) begin
      d_slot <= c_slot;
      d_class <= c_class;
      d_simple <= c_simple;
      d_partial <= c_offset + {2'd0, c_extra};
      d_lcode <= c_rel[2:0] & ~(3'b111 << npostfix_q[c_slot]);
      d_post <= npostfix_q[c_slot];
      d_ndirect_plus <= {1'b0, ndirect_q[c_slot]} + 8'd1;
      d_code_zero <= (c_code == 10'd0);
      d_copy_len <= copy_len_q[c_slot];
      d_over <= (copy_len_q[c_slot] > rem_q[c_slot]);
      d_long <= (copy_len_q[c_slot] > 25'd2097151);
    end
    if (d_valid) begin
      x_slot <= d_slot;
      x_dist <= d_dist;
      x_ring_bad <= (d_class == DC_RING) && (d_simple[25] || (d_simple == 26'd0));
      x_code_zero <= d_code_zero;
      x_copy_len <= d_copy_len;
      x_over <= d_over;
      x_long <= d_long;
    end
    if (x_valid) begin
      w_slot <= x_slot;
      w_dist <= x_dist[23:0];
      w_code_zero <= x_code_zero;
      w_copy_len <= x_copy_len;
    end
  end

  // queue and status writes
  logic        room_s     [2];
  logic        d_wr       [2];
  logic        step_qwr   [2];
  logic        step_res   [2];
  logic        sg_want    [2];
  logic        sg_grant   [2];
  logic [46:0] sg_rec     [2];
  logic        sg_drop    [2];
  logic        drop_inc   [2];
  logic        drop_dec   [2];
  logic [DROP_W-1:0] drop_next [2];
  logic        bypass;
  logic        qsel;
  logic        q_any;
  logic        send;
  logic        pop        [2];
  logic [47:0] send_rec;

  assign bypass = step_rec_valid && (queue_used_q[p] == 3'd0) && (queue_res_q[p] == 3'd0) && (credit_q != 4'd0);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      room_s[s] = ({1'b0, queue_used_q[s]} + {1'b0, queue_res_q[s]}) < 4'(QDEPTH);
      d_wr[s] = w_valid && (w_slot == 1'(s));
      step_qwr[s] = (p == 1'(s)) && step_rec_valid && !bypass;
      step_res[s] = (p == 1'(s)) && copy_trig;
      sg_drop[s] = 1'b0;
      sg_want[s] = 1'b0;
      sg_rec[s] = {KIND_STATUS, ST_DROPPED, 40'd0};
      if ((state_q[s] == S_STOP_EMIT) && (queue_res_q[s] == 3'd0)) begin
        sg_want[s] = 1'b1;
        if (stop_index_q[s] == 3'd0) begin
          sg_rec[s] = {KIND_STATUS, ST_STOP, stop_reason_q[s], saved_pos_q[s]};
        end else if (stop_index_q[s] == 3'd1) begin
          sg_rec[s] = {KIND_STATUS, ST_STOP_BYTES, 8'd0, saved_bytes_q[s]};
        end else begin
          sg_rec[s] = {KIND_STATUS, ST_STOP_DIST, 6'd0, stop_index_q[s][1:0] - 2'd2, 8'd0, saved_ring_q[s][stop_index_q[s][1:0] - 2'd2]};
        end
      end else if ((state_q[s] == S_DECODE) && (phase_q[s] == PH_END) && islast_q[s] && (queue_res_q[s] == 3'd0)) begin
        sg_want[s] = 1'b1;
        sg_rec[s] = {KIND_STATUS, ST_STREAM_END, 8'd0, bytes_q[s]};
      end else if (((state_q[s] == S_IDLE) || (state_q[s] == S_STOPPED)) && cfg_pending[s] && cfg_bad[s] && !bist_active) begin
        sg_want[s] = 1'b1;
        sg_rec[s] = {KIND_STATUS, ST_CONFIG_ERROR, 32'd0, cfg_opcode[s]};
      end else if (drop_any_q[s] && (state_q[s] != S_STOP_EMIT) && (state_q[s] != S_TEST)) begin
        sg_want[s] = 1'b1;
        sg_drop[s] = 1'b1;
      end
      sg_grant[s] = sg_want[s] && room_s[s] && !d_wr[s] && !step_qwr[s] && !step_res[s];
      // drops waiting for their DROPPED records: a drop and a grant in one cycle leave the count
      // as it was, and a drop at the top is counted only if a grant makes room in that cycle
      drop_dec[s] = sg_grant[s] && sg_drop[s];
      drop_inc[s] = beat_dropped[s] && !test_q && ((drop_count_q[s] != {DROP_W{1'b1}}) || drop_dec[s]);
      drop_next[s] = drop_count_q[s] + DROP_W'(drop_inc[s]) - DROP_W'(drop_dec[s]);
    end
  end

  assign qsel = (queue_used_q[p] != 3'd0) ? p : !p;
  assign q_any = (queue_used_q[qsel] != 3'd0);
  assign send = (credit_q != 4'd0) && (test_record_q || bypass || q_any);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pop[s] = send && !test_record_q && !bypass && (qsel == 1'(s));
    end
    if (test_record_q) begin
      send_rec = {1'b0, KIND_STATUS, ST_TEST, 40'd0};
    end else if (bypass) begin
      send_rec = {p, step_rec};
    end else begin
      send_rec = {qsel, queue_q[qsel][queue_rp_q[qsel]]};
    end
  end

  // stream events
  always_comb begin
    test_start = bist_active && !test_q;
    for (int s = 0; s < 2; s++) begin
      open_now[s] = ((state_q[s] == S_IDLE) || (state_q[s] == S_STOPPED)) && cfg_pending[s] && !cfg_bad[s] && !bist_active;
      grant_now[s] = (state_q[s] == S_HDR_WAIT) && hdr_grant && (hdr_slot == 1'(s));
      done_now[s] = (state_q[s] == S_HDR) && hdr_done && (hdr_slot == 1'(s));
      hstop_now[s] = (state_q[s] == S_HDR) && hdr_stop && (hdr_slot == 1'(s));
      end_now[s] = (state_q[s] == S_DECODE) && (phase_q[s] == PH_END) && (queue_res_q[s] == 3'd0);
      override[s] = (state_q[s] == S_STOP_EMIT) && x_stop && (x_slot == 1'(s));
      stop_now[s] = hstop_now[s];
      reason_now[s] = hdr_stop_reason;
      if (state_q[s] == S_DECODE) begin
        if (x_stop && (x_slot == 1'(s))) begin
          stop_now[s] = 1'b1;
          reason_now[s] = x_reason;
        end else if (c_stop && (c_slot == 1'(s))) begin
          stop_now[s] = 1'b1;
          reason_now[s] = RSN_MALFORMED;
        end else if (step_stop && (p == 1'(s))) begin
          stop_now[s] = 1'b1;
          reason_now[s] = RSN_TRUNCATED;
        end
      end
    end
  end

  // stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_q <= 1'b0;
      test_record_q <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        state_q[s] <= S_IDLE;
        first_q[s] <= 1'b0;
        islast_q[s] <= 1'b0;
        stop_reason_q[s] <= 8'd0;
        stop_index_q[s] <= 3'd0;
        stop_pulse_q[s] <= 1'b0;
        drop_count_q[s] <= '0;
        drop_any_q[s] <= 1'b0;
        saved_pos_q[s] <= 32'd0;
        saved_bytes_q[s] <= 32'd0;
        for (int i = 0; i < 4; i++) begin
          saved_ring_q[s][i] <= 24'd0;
        end
      end
    end else begin
      test_q <= test_q || bist_active;
      if (test_start) begin
        test_record_q <= 1'b1;
      end else if (send) begin
        test_record_q <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        stop_pulse_q[s] <= stop_now[s] && !hstop_now[s];
        drop_count_q[s] <= drop_next[s];
        drop_any_q[s] <= (drop_next[s] != '0);
        if (test_start) begin
          state_q[s] <= S_TEST;
        end else if (open_now[s]) begin
          state_q[s] <= S_HDR_WAIT;
          first_q[s] <= 1'b1;
        end else if (grant_now[s]) begin
          state_q[s] <= S_HDR;
          saved_bytes_q[s] <= bytes_q[s];
          for (int i = 0; i < 4; i++) begin
            saved_ring_q[s][i] <= ring_q[s][i];
          end
        end else if (done_now[s]) begin
          state_q[s] <= S_DECODE;
          first_q[s] <= 1'b0;
          islast_q[s] <= hdr_out.islast;
          saved_pos_q[s] <= hdr_out.hdr_bit_pos;
        end else if (stop_now[s]) begin
          state_q[s] <= S_STOP_EMIT;
          stop_reason_q[s] <= reason_now[s];
          stop_index_q[s] <= 3'd0;
          if (hstop_now[s]) begin
            saved_pos_q[s] <= hdr_out.hdr_bit_pos;
          end
        end else if (override[s]) begin
          stop_reason_q[s] <= x_reason;
        end else if (end_now[s] && !islast_q[s]) begin
          state_q[s] <= S_HDR_WAIT;
        end else if (end_now[s] && sg_grant[s]) begin
          state_q[s] <= S_IDLE;
        end else if ((state_q[s] == S_STOP_EMIT) && sg_grant[s]) begin
          stop_index_q[s] <= stop_index_q[s] + 3'd1;
          if (stop_index_q[s] == 3'd5) begin
            state_q[s] <= S_STOPPED;
          end
        end
      end
    end
  end

  // lookup sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      issued_q <= 1'b0;
      from_entry_q <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        pend_q[s] <= 1'b0;
        phase_q[s] <= PH_WAIT;
        tree_kind_q[s] <= TK_LIT;
        tree_cat_q[s] <= 2'd0;
        tree_second_q[s] <= 1'b0;
        tree_q[s] <= '0;
      end
    end else begin
      slot_q <= !slot_q;
      issued_q <= issue;
      from_entry_q <= issued_q;
      for (int s = 0; s < 2; s++) begin
        if (test_start || stop_now[s]) begin
          pend_q[s] <= 1'b0;
          phase_q[s] <= PH_WAIT;
        end else if (done_now[s]) begin
          pend_q[s] <= 1'b0;
          if (hdr_out.uncompressed) begin
            phase_q[s] <= PH_UNCOMP;
          end else if (hdr_out.mlen == 25'd0) begin
            phase_q[s] <= PH_END;
          end else begin
            phase_q[s] <= PH_WAIT;
          end
        end else if (rl_finish[s]) begin
          phase_q[s] <= rl_then[s];
        end else if (b_live && (b_slot == 1'(s)) && (b_kind == TK_BCOUNT) && (b_cat == 2'(CAT_LIT))) begin
          phase_q[s] <= PH_LIT;
        end else if (p == 1'(s)) begin
          if (ent_drop) begin
            pend_q[s] <= 1'b0;
            phase_q[s] <= PH_END;
          end else if (go) begin
            pend_q[s] <= issue;
            if (chain_want) begin
              phase_q[s] <= PH_ISSUE;
            end else if (want_lit) begin
              phase_q[s] <= PH_LIT;
            end else if (mb_done) begin
              phase_q[s] <= PH_END;
            end else begin
              phase_q[s] <= PH_WAIT;
            end
          end else if (have) begin
            pend_q[s] <= 1'b0;
            phase_q[s] <= PH_ISSUE;
          end else if (fresh_want && issue) begin
            pend_q[s] <= 1'b1;
            phase_q[s] <= PH_ISSUE;
          end else if (uncomp_go && (rem_q[s] == 25'd1)) begin
            phase_q[s] <= PH_END;
          end
          if (chain_want || (fresh_want && issue)) begin
            tree_kind_q[s] <= sel_kind;
            tree_cat_q[s] <= sel_cat;
            tree_second_q[s] <= sel_second;
            tree_q[s] <= sel_tree;
          end
        end
      end
    end
  end

  // meta-block parameters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 3; c++) begin
          nbltypes_q[s][c] <= 9'd1;
          multi_q[s][c] <= 1'b0;
          btype_tree_q[s][c] <= '0;
          count_tree_q[s][c] <= '0;
        end
        npostfix_q[s] <= 2'd0;
        ndirect_q[s] <= 7'd0;
        dist_base_q[s] <= 8'd16;
        cmode_q[s] <= '0;
        window_q[s] <= 24'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (done_now[s]) begin
          for (int c = 0; c < 3; c++) begin
            nbltypes_q[s][c] <= hdr_out.nbltypes[c];
            multi_q[s][c] <= (hdr_out.nbltypes[c] != 9'd1);
            btype_tree_q[s][c] <= hdr_out.btype_desc[c][16:0];
            count_tree_q[s][c] <= hdr_out.bcount_desc[c][16:0];
          end
          npostfix_q[s] <= hdr_out.npostfix;
          ndirect_q[s] <= hdr_out.ndirect;
          dist_base_q[s] <= {1'b0, hdr_out.ndirect} + 8'd16;
          cmode_q[s] <= hdr_out.cmode;
          if (first_q[s]) begin
            window_q[s] <= 24'((25'd1 << hdr_out.wbits) - 25'd16);
          end
        end
      end
    end
  end

  // block switching
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 3; c++) begin
          blen_q[s][c] <= 25'd0;
          btype_q[s][c] <= 8'd0;
          btype_prev_q[s][c] <= 8'd1;
        end
        lit_mode_q[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (done_now[s]) begin
          for (int c = 0; c < 3; c++) begin
            blen_q[s][c] <= hdr_out.first_count[c];
            btype_q[s][c] <= 8'd0;
            btype_prev_q[s][c] <= 8'd1;
          end
          lit_mode_q[s] <= hdr_out.cmode[0];
        end else begin
          if ((p == 1'(s)) && go && direct && (kind <= TK_DIST)) begin
            blen_q[s][kind[1:0]] <= blen_q[s][kind[1:0]] - 25'd1;
          end
          if (b_live && (b_slot == 1'(s)) && (b_kind == TK_BCOUNT)) begin
            blen_q[s][b_cat] <= b_count;
          end
          if (b_live && (b_slot == 1'(s)) && (b_kind == TK_BTYPE)) begin
            btype_q[s][b_cat] <= b_type_new;
            btype_prev_q[s][b_cat] <= b_type_last;
            if (b_cat == 2'(CAT_LIT)) begin
              lit_mode_q[s] <= cmode_q[s][2 * b_type_new[5:0] +: 2];
            end
          end
        end
      end
    end
  end

  // command progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        rem_q[s] <= 25'd0;
        ins_left_q[s] <= 25'd0;
        ins_len_q[s] <= 25'd0;
        copy_len_q[s] <= 25'd0;
        copy_sub_q[s] <= 1'b0;
        explicit_q[s] <= 1'b0;
        dist_ctx_q[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (done_now[s]) begin
          rem_q[s] <= hdr_out.mlen;
          ins_left_q[s] <= 25'd0;
          copy_sub_q[s] <= 1'b0;
        end else begin
          if ((p == 1'(s)) && go && direct && (kind == TK_CMD)) begin
            explicit_q[s] <= !e_implicit;
            dist_ctx_q[s] <= e_cmd_ctx;
          end
          if ((p == 1'(s)) && go && rec_here) begin
            ins_left_q[s] <= ins_left_q[s] - 25'd1;
          end
          if (b_live && (b_slot == 1'(s)) && (b_kind == TK_CMD)) begin
            ins_len_q[s] <= b_ins_len;
            copy_len_q[s] <= b_copy_len;
            ins_left_q[s] <= b_ins_len;
          end
          if ((p == 1'(s)) && uncomp_go) begin
            rem_q[s] <= rem_q[s] - 25'd1;
          end else if ((c_cmd || c_copy) && (c_slot == 1'(s))) begin
            rem_q[s] <= rem_q[s] - (c_cmd ? ins_len_q[s] : 25'd0) - (c_copy ? copy_len_q[s] : 25'd0);
          end
          if ((p == 1'(s)) && copy_trig) begin
            copy_sub_q[s] <= 1'b1;
          end else if (c_copy && (c_slot == 1'(s))) begin
            copy_sub_q[s] <= 1'b0;
          end
        end
      end
    end
  end

  // output history and returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        ring_q[s][0] <= 24'd4;
        ring_q[s][1] <= 24'd11;
        ring_q[s][2] <= 24'd15;
        ring_q[s][3] <= 24'd16;
        bytes_q[s] <= 32'd0;
        bytes_big_q[s] <= 1'b0;
        p1_q[s] <= 8'd0;
        p2_q[s] <= 8'd0;
        newest_copy_q[s] <= 1'b0;
        outstanding_q[s] <= 6'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        outstanding_q[s] <= outstanding_q[s] + {5'd0, step_res[s]} - {5'd0, ret_hit[s]} - {5'd0, x_stop && (x_slot == 1'(s))} - {5'd0, c_kill && (c_slot == 1'(s))} - {5'd0, b_kill && (b_slot == 1'(s))};
        if (open_now[s]) begin
          ring_q[s][0] <= 24'd4;
          ring_q[s][1] <= 24'd11;
          ring_q[s][2] <= 24'd15;
          ring_q[s][3] <= 24'd16;
          bytes_q[s] <= 32'd0;
          bytes_big_q[s] <= 1'b0;
        end else if ((p == 1'(s)) && step_rec_valid) begin
          bytes_q[s] <= bytes_q[s] + 32'd1;
          bytes_big_q[s] <= bytes_big_q[s] || (bytes_q[s][31:24] != 8'd0);
        end else if (w_valid && (w_slot == 1'(s))) begin
          bytes_q[s] <= bytes_q[s] + {7'd0, w_copy_len};
          bytes_big_q[s] <= bytes_big_q[s] || (bytes_q[s][31:24] != 8'd0);
          if (!w_code_zero) begin
            ring_q[s][0] <= w_dist;
            ring_q[s][1] <= ring_q[s][0];
            ring_q[s][2] <= ring_q[s][1];
            ring_q[s][3] <= ring_q[s][2];
          end
        end
        if (open_now[s]) begin
          p1_q[s] <= 8'd0;
          p2_q[s] <= 8'd0;
          newest_copy_q[s] <= 1'b0;
        end else if ((p == 1'(s)) && step_rec_valid) begin
          p1_q[s] <= step_rec[7:0];
          p2_q[s] <= p1_q[s];
          newest_copy_q[s] <= copy_trig;
        end else if ((p == 1'(s)) && copy_trig) begin
          newest_copy_q[s] <= 1'b1;
        end else if (ret_hit[s] && newest_copy_q[s]) begin
          p1_q[s] <= ret_data[15:8];
          p2_q[s] <= ret_data[7:0];
        end
      end
    end
  end

  // literal context path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        lit_q[s] <= L_IDLE;
        lit_macro_q[s] <= 1'b0;
        lit_lane_q[s] <= 3'd0;
        lit_index_q[s] <= 8'd0;
        lit_tree_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (lit_fire[s]) begin
          lit_macro_q[s] <= lit_btype[s][5];
          lit_lane_q[s] <= lit_ctx[s][2:0];
        end
        if (test_start || stop_now[s]) begin
          lit_q[s] <= L_IDLE;
        end else begin
          case (lit_q[s])
            L_IDLE: begin
              if (lit_fire[s]) begin
                lit_q[s] <= L_MAP;
              end else if (step_lit[s] || (b_live && (b_slot == 1'(s)) && (b_kind == TK_BCOUNT) && (b_cat == 2'(CAT_LIT)))) begin
                lit_q[s] <= L_WAIT;
              end
            end
            L_WAIT: begin
              if (lit_fire[s]) begin
                lit_q[s] <= L_MAP;
              end
            end
            L_MAP: begin
              lit_index_q[s] <= lmap_rdata[{1'(s), lit_macro_q[s]}][8 * lit_lane_q[s] +: 8];
              lit_q[s] <= L_SEL;
            end
            L_SEL: begin
              lit_q[s] <= L_DESC;
            end
            L_DESC: begin
              lit_tree_q[s] <= desc_rdata[s][16:0];
              lit_q[s] <= L_READY;
            end
            default: begin
              if (lit_issue[s]) begin
                lit_q[s] <= L_IDLE;
              end
            end
          endcase
        end
      end
    end
  end

  // descriptor reload at a block switch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        rl_q[s] <= RL_IDLE;
        rl_start_q[s] <= 1'b0;
        rl_map_q[s] <= 32'd0;
        cmd_tree_q[s] <= '0;
        for (int i = 0; i < 4; i++) begin
          dist_tree_q[s][i] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (rl_q[s] == RL_CMD_DATA) begin
          cmd_tree_q[s] <= desc_rdata[s][37:21];
        end
        if (rl_q[s] == RL_DMAP_DATA) begin
          rl_map_q[s] <= dmap_rdata[s];
        end
        if ((rl_q[s] >= RL_D1) && (rl_q[s] <= RL_D4)) begin
          dist_tree_q[s][rl_byte[s][1:0] - 2'd1] <= desc_rdata[s][58:42];
        end
        if (test_start || stop_now[s]) begin
          rl_q[s] <= RL_IDLE;
        end else if (done_now[s]) begin
          rl_q[s] <= (hdr_out.uncompressed || (hdr_out.mlen == 25'd0)) ? RL_IDLE : RL_CMD;
          rl_start_q[s] <= 1'b1;
        end else if (b_live && (b_slot == 1'(s)) && (b_kind == TK_BCOUNT) && (b_cat != 2'(CAT_LIT))) begin
          rl_q[s] <= (b_cat == 2'(CAT_CMD)) ? RL_CMD : RL_DMAP;
          rl_start_q[s] <= 1'b0;
        end else if (rl_q[s] == RL_CMD_DATA) begin
          rl_q[s] <= rl_start_q[s] ? RL_DMAP : RL_IDLE;
        end else if ((rl_q[s] == RL_D4) || (rl_q[s] == RL_IDLE)) begin
          rl_q[s] <= RL_IDLE;
        end else begin
          rl_q[s] <= rl_q[s] + 4'd1;
        end
      end
    end
  end

  // flags of the slot that steps in the next cycle, registered to keep the counts off the lookup loop.
  // that slot does not step in this cycle, so only a status record granted now can add to its queue.
  logic [3:0] next_fill;

  assign next_fill = {1'b0, queue_used_q[!p]} + {1'b0, queue_res_q[!p]} + {3'd0, sg_grant[!p]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b1;
      room_pair_q <= 1'b1;
      count_top_q <= 1'b0;
    end else begin
      room_q <= next_fill < 4'(QDEPTH);
      room_pair_q <= next_fill < 4'(QDEPTH - 1);
      // a copy waits while the slot's count is at its top, so the count never wraps
      count_top_q <= (outstanding_q[!p] == COUNT_TOP);
    end
  end

  // record queues, one per slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        queue_wp_q[s] <= 2'd0;
        queue_rp_q[s] <= 2'd0;
        queue_used_q[s] <= 3'd0;
        queue_res_q[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (test_start) begin
          queue_wp_q[s] <= 2'd0;
          queue_rp_q[s] <= 2'd0;
          queue_used_q[s] <= 3'd0;
          queue_res_q[s] <= 3'd0;
        end else begin
          if (d_wr[s] || step_qwr[s] || sg_grant[s]) begin
            queue_wp_q[s] <= queue_wp_q[s] + 2'd1;
          end
          if (pop[s]) begin
            queue_rp_q[s] <= queue_rp_q[s] + 2'd1;
          end
          queue_used_q[s] <= queue_used_q[s] + {2'd0, d_wr[s] || step_qwr[s] || sg_grant[s]} - {2'd0, pop[s]};
          queue_res_q[s] <= queue_res_q[s] + {2'd0, step_res[s]} - {2'd0, w_valid && (w_slot == 1'(s))} - {2'd0, x_stop && (x_slot == 1'(s))} - {2'd0, c_kill && (c_slot == 1'(s))} - {2'd0, b_kill && (b_slot == 1'(s))};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (d_wr[s]) begin
        queue_q[s][queue_wp_q[s]] <= w_record;
      end else if (step_qwr[s]) begin
        queue_q[s][queue_wp_q[s]] <= step_rec;
      end else if (sg_grant[s]) begin
        queue_q[s][queue_wp_q[s]] <= sg_rec[s];
      end
    end
  end

  // output register and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 4'(LANE_DEPTH);
      sym_valid_q <= 1'b0;
      sym_data_q <= 48'd0;
    end else begin
      credit_q <= credit_q - {3'd0, send} + {3'd0, sym_credit};
      sym_valid_q <= send;
      if (send) begin
        sym_data_q <= send_rec;
      end
    end
  end

  assign sym_valid = sym_valid_q;
  assign sym_data = sym_data_q;
  assign hold = test_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      hdr_req[s] = (state_q[s] == S_HDR_WAIT);
      hdr_first[s] = first_q[s];
      discard[s] = (state_q[s] == S_IDLE) || (state_q[s] == S_STOP_EMIT) || (state_q[s] == S_STOPPED);
      abort[s] = test_q || stop_pulse_q[s];
      cfg_open[s] = open_now[s];
      cfg_take[s] = open_now[s] || (sg_grant[s] && ((state_q[s] == S_IDLE) || (state_q[s] == S_STOPPED)) && cfg_pending[s] && cfg_bad[s]);
    end
  end

  // fields that this unit does not read
  logic unused;

  assign unused = ^{bit_pos[0], bit_pos[1], win_bits[0][127:71], win_bits[1][127:71], win[127:63], dist_scaled[10:5], desc_rdata[0][63:59], desc_rdata[1][63:59], desc_rdata[0][41:38], desc_rdata[1][41:38], desc_rdata[0][20:17], desc_rdata[1][20:17], x_dist[29:24], hdr_out.btype_desc[0][20:17], hdr_out.btype_desc[1][20:17], hdr_out.btype_desc[2][20:17], hdr_out.bcount_desc[0][20:17], hdr_out.bcount_desc[1][20:17], hdr_out.bcount_desc[2][20:17], c_hcode[9:6], b_sym[10:9]};

endmodule
