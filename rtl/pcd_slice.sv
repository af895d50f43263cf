module pcd_slice
  import pcd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic              in_slot,
  input  logic              in_config,
  input  logic              in_config_bad,
  input  logic              in_last,
  input  logic [BEAT_W-1:0] in_data,
  input  logic [KEEP_W-1:0] in_keep,
  output logic [1:0]        credit,

  output logic              sym_valid,
  output logic [SYM_W-1:0]  sym_data,
  input  logic              sym_credit,

  input  logic              ret_valid,
  input  logic [RET_W-1:0]  ret_data,

  input  logic              wrck,
  input  logic              wrstn,
  input  logic              selectwir,
  input  logic              shiftwr,
  input  logic              capturewr,
  input  logic              updatewr,
  input  logic              wsi,
  output logic              wso,
  output logic              serial_scan,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]        scan_in,
  output logic [1:0]        scan_out
);

  // boundary registers
  logic              rst_q;
  logic              in_valid_q;
  logic              in_slot_q;
  logic              in_config_q;
  logic              in_config_bad_q;
  logic              in_last_q;
  logic [BEAT_W-1:0] in_data_q;
  logic [KEEP_W-1:0] in_keep_q;
  logic [1:0]        credit_q;
  logic              sym_credit_q;
  logic              ret_valid_q;
  logic [RET_W-1:0]  ret_data_q;

  // unpackers
  logic [1:0]          unp_credit;
  logic [1:0]          beat_dropped;
  logic [1:0][127:0]   win_bits;
  logic [1:0][7:0]     win_count;
  logic [1:0]          win_end;
  logic [1:0][31:0]    bit_pos;
  logic [1:0]          shift_en;
  logic [1:0][6:0]     shift_amt;
  logic [1:0]          cfg_pending;
  logic [1:0][7:0]     cfg_opcode;
  logic [1:0]          cfg_bad;

  // lookup side
  logic [1:0]          lk_shift_en;
  logic [1:0][6:0]     lk_shift_amt;
  logic [1:0]          discard;
  logic [1:0]          cfg_take;
  logic [1:0]          cfg_open;
  logic                hold;
  logic [1:0]          abort;
  logic                lk_valid;
  logic [13:0]         lk_addr;
  logic [ENTRY_W-1:0]  lk_entry;
  logic [3:0]          lk_lmap_ce;
  logic [1:0][7:0]     lk_lmap_addr;
  logic [1:0]          lk_desc_ce;
  logic [1:0][7:0]     lk_desc_addr;
  logic [1:0][63:0]    lk_desc_rdata;
  logic [1:0]          lk_dmap_ce;
  logic [1:0][7:0]     lk_dmap_addr;
  logic [1:0][31:0]    lk_dmap_rdata;

  // parser handshake
  logic [1:0]          hdr_req;
  logic [1:0]          hdr_first;
  logic                hdr_grant;
  logic                hdr_slot;
  logic                hdr_done;
  pcd_hdr_t            hdr_out;
  logic                hdr_stop;
  logic [7:0]          hdr_stop_reason;

  // header window of the served slot
  logic [127:0]        hw_bits;
  logic [7:0]          hw_count;
  logic                hw_end;
  logic [31:0]         hw_bit_pos;
  logic                p_shift_en;
  logic [6:0]          p_shift_amt;
  logic                c_shift_en;
  logic [6:0]          c_shift_amt;
  logic                hdr_shift_en;
  logic [6:0]          hdr_shift_amt;

  // parser to builder and context-map decoder
  logic                cl_wr_req;
  logic [7:0]          cl_wr_addr;
  logic [31:0]         cl_wr_data;
  logic                cl_wr_gnt;
  logic                bld_req;
  logic [2:0]          bld_kind;
  logic [7:0]          bld_index;
  logic [9:0]          bld_nsym;
  logic                bld_half;
  logic                bld_first;
  logic                bld_done;
  logic [20:0]         bld_desc;
  logic [1:0]          bld_err;
  logic                pdec_req;
  logic [20:0]         pdec_desc;
  logic                cdec_req;
  logic [20:0]         cdec_desc;
  logic                dec_done;
  logic [10:0]         dec_sym;
  logic [3:0]          dec_len;
  logic                cm_start;
  logic                cm_kind;
  logic [13:0]         cm_size;
  logic [8:0]          cm_ntrees;
  logic [4:0]          cm_rlemax;
  logic [20:0]         cm_desc;
  logic                cm_done;
  logic                cm_err;
  logic                cm_trunc;

  // builder memories
  logic [1:0]          desc_we;
  logic [7:0]          desc_addr;
  logic [63:0]         desc_wdata;
  logic [1:0]          desc_re;
  logic [63:0]         desc_rdata;
  logic                build_slot_q;
  logic                tb_req;
  logic                tb_we;
  logic [13:0]         tb_addr;
  logic [63:0]         tb_wdata;
  logic                tb_gnt;
  logic [63:0]         tb_rdata;

  // context-map writes
  logic                map_slot;
  logic                cm_lmap_ce;
  logic                cm_lmap_we;
  logic [8:0]          cm_lmap_addr;
  logic [63:0]         cm_lmap_wdata;
  logic [63:0]         cm_lmap_rdata;
  logic                cm_dmap_ce;
  logic                cm_dmap_we;
  logic [7:0]          cm_dmap_addr;
  logic [31:0]         cm_dmap_wdata;
  logic [31:0]         cm_dmap_rdata;
  logic [1:0]          cm_lmap_sel_q;
  logic                cm_dmap_slot_q;

  // per-slot macros
  logic [1:0][1:0][63:0] lmap_rdata;
  logic [1:0][63:0]      desc_store_rdata;
  logic [1:0][31:0]      dmap_rdata;

  // memory BIST
  logic                  bist_active;
  logic                  bist_done;
  logic [NUM_MACROS-1:0] mbist_fail;
  logic                  bist_en;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_cmp;
  logic                  bist_clear;
  logic [NUM_MACROS-1:0] bist_fail;
  logic                  start_request;
  logic                  wrapper_live;
  logic                  wsp_wso;

  // scan chain stubs
  logic [1:0]            chain_in;
  logic [1:0]            chain_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]            chain_head;
  logic                  bld_busy;
  logic                  dec_err;
  /* verilator lint_on UNUSEDSIGNAL */

  // inputs
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid_q   <= 1'b0;
      credit_q     <= '0;
      sym_credit_q <= 1'b0;
      ret_valid_q  <= 1'b0;
    end else begin
      in_valid_q   <= in_valid;
      credit_q     <= unp_credit;
      sym_credit_q <= sym_credit;
      ret_valid_q  <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_slot_q       <= in_slot;
    in_config_q     <= in_config;
    in_config_bad_q <= in_config_bad;
    in_last_q       <= in_last;
    in_data_q       <= in_data;
    in_keep_q       <= in_keep;
    ret_data_q      <= ret_data;
  end

  assign credit = credit_q;

  // shifts of the served slot come from the header side
  assign hdr_shift_en  = p_shift_en || c_shift_en;
  assign hdr_shift_amt = c_shift_en ? c_shift_amt : p_shift_amt;

  for (genvar s = 0; s < 2; s++) begin : g_shift
    logic header_side;

    assign header_side  = hdr_shift_en && (hdr_slot == s);
    assign shift_en[s]  = lk_shift_en[s] || header_side;
    assign shift_amt[s] = header_side ? hdr_shift_amt : lk_shift_amt[s];
  end

  pcd_unpacker u_unpacker0 (
    .clk             (clk),
    .rst_n           (rst_q),
    .beat_valid      (in_valid_q && !in_slot_q),
    .beat_config     (in_config_q),
    .beat_config_bad (in_config_bad_q),
    .beat_last       (in_last_q),
    .beat_data       (in_data_q),
    .beat_keep       (in_keep_q),
    .credit          (unp_credit[0]),
    .beat_dropped    (beat_dropped[0]),
    .win_bits        (win_bits[0]),
    .win_count       (win_count[0]),
    .win_end         (win_end[0]),
    .bit_pos         (bit_pos[0]),
    .shift_en        (shift_en[0]),
    .shift_amt       (shift_amt[0]),
    .discard         (discard[0]),
    .cfg_pending     (cfg_pending[0]),
    .cfg_opcode      (cfg_opcode[0]),
    .cfg_bad         (cfg_bad[0]),
    .cfg_take        (cfg_take[0]),
    .cfg_open        (cfg_open[0]),
    .hold            (hold)
  );

  pcd_unpacker u_unpacker1 (
    .clk             (clk),
    .rst_n           (rst_q),
    .beat_valid      (in_valid_q && in_slot_q),
    .beat_config     (in_config_q),
    .beat_config_bad (in_config_bad_q),
    .beat_last       (in_last_q),
    .beat_data       (in_data_q),
    .beat_keep       (in_keep_q),
    .credit          (unp_credit[1]),
    .beat_dropped    (beat_dropped[1]),
    .win_bits        (win_bits[1]),
    .win_count       (win_count[1]),
    .win_end         (win_end[1]),
    .bit_pos         (bit_pos[1]),
    .shift_en        (shift_en[1]),
    .shift_amt       (shift_amt[1]),
    .discard         (discard[1]),
    .cfg_pending     (cfg_pending[1]),
    .cfg_opcode      (cfg_opcode[1]),
    .cfg_bad         (cfg_bad[1]),
    .cfg_take        (cfg_take[1]),
    .cfg_open        (cfg_open[1]),
    .hold            (hold)
  );

  // header window
  assign hw_bits    = win_bits[hdr_slot];
  assign hw_count   = win_count[hdr_slot];
  assign hw_end     = win_end[hdr_slot];
  assign hw_bit_pos = bit_pos[hdr_slot];

  pcd_code_parser u_parser (
    .clk             (clk),
    .rst_n           (rst_q),
    .hdr_req         (hdr_req),
    .hdr_first       (hdr_first),
    .hdr_grant       (hdr_grant),
    .hdr_slot        (hdr_slot),
    .hw_bits         (hw_bits),
    .hw_count        (hw_count),
    .hw_end          (hw_end),
    .hw_bit_pos      (hw_bit_pos),
    .p_shift_en      (p_shift_en),
    .p_shift_amt     (p_shift_amt),
    .cl_wr_req       (cl_wr_req),
    .cl_wr_addr      (cl_wr_addr),
    .cl_wr_data      (cl_wr_data),
    .cl_wr_gnt       (cl_wr_gnt),
    .bld_req         (bld_req),
    .bld_kind        (bld_kind),
    .bld_index       (bld_index),
    .bld_nsym        (bld_nsym),
    .bld_half        (bld_half),
    .bld_first       (bld_first),
    .bld_done        (bld_done),
    .bld_desc        (bld_desc),
    .bld_err         (bld_err),
    .pdec_req        (pdec_req),
    .pdec_desc       (pdec_desc),
    .dec_done        (dec_done),
    .dec_sym         (dec_sym),
    .dec_len         (dec_len),
    .cm_start        (cm_start),
    .cm_kind         (cm_kind),
    .cm_size         (cm_size),
    .cm_ntrees       (cm_ntrees),
    .cm_rlemax       (cm_rlemax),
    .cm_desc         (cm_desc),
    .cm_done         (cm_done),
    .cm_err          (cm_err),
    .cm_trunc        (cm_trunc),
    .hdr_done        (hdr_done),
    .hdr_out         (hdr_out),
    .hdr_stop        (hdr_stop),
    .hdr_stop_reason (hdr_stop_reason),
    .abort           (abort)
  );

  pcd_table_builder u_builder (
    .clk         (clk),
    .rst_n       (rst_q),
    .hdr_slot    (hdr_slot),
    .cl_wr_req   (cl_wr_req),
    .cl_wr_addr  (cl_wr_addr),
    .cl_wr_data  (cl_wr_data),
    .cl_wr_gnt   (cl_wr_gnt),
    .bld_req     (bld_req),
    .bld_kind    (bld_kind),
    .bld_index   (bld_index),
    .bld_nsym    (bld_nsym),
    .bld_half    (bld_half),
    .bld_first   (bld_first),
    .bld_done    (bld_done),
    .bld_desc    (bld_desc),
    .bld_err     (bld_err),
    .bld_busy    (bld_busy),
    .pdec_req    (pdec_req),
    .pdec_desc   (pdec_desc),
    .cdec_req    (cdec_req),
    .cdec_desc   (cdec_desc),
    .hw_bits     (hw_bits[15:0]),
    .hw_count    (hw_count),
    .hw_end      (hw_end),
    .dec_done    (dec_done),
    .dec_sym     (dec_sym),
    .dec_len     (dec_len),
    .dec_err     (dec_err),
    .desc_re     (desc_re),
    .desc_we     (desc_we),
    .desc_addr   (desc_addr),
    .desc_wdata  (desc_wdata),
    .desc_rdata  (desc_rdata),
    .tb_req      (tb_req),
    .tb_we       (tb_we),
    .tb_addr     (tb_addr),
    .tb_wdata    (tb_wdata),
    .tb_gnt      (tb_gnt),
    .tb_rdata    (tb_rdata),
    .abort       (abort),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[24])
  );

  pcd_ctxmap_decoder u_ctxmap (
    .clk         (clk),
    .rst_n       (rst_q),
    .cm_start    (cm_start),
    .cm_slot     (hdr_slot),
    .cm_kind     (cm_kind),
    .cm_size     (cm_size),
    .cm_ntrees   (cm_ntrees),
    .cm_rlemax   (cm_rlemax),
    .cm_desc     (cm_desc),
    .cm_done     (cm_done),
    .cm_err      (cm_err),
    .cm_trunc    (cm_trunc),
    .hw_bits     (hw_bits),
    .hw_count    (hw_count),
    .hw_end      (hw_end),
    .c_shift_en  (c_shift_en),
    .c_shift_amt (c_shift_amt),
    .cdec_req    (cdec_req),
    .cdec_desc   (cdec_desc),
    .dec_done    (dec_done),
    .dec_sym     (dec_sym),
    .dec_len     (dec_len),
    .map_slot    (map_slot),
    .lmap_ce     (cm_lmap_ce),
    .lmap_we     (cm_lmap_we),
    .lmap_addr   (cm_lmap_addr),
    .lmap_wdata  (cm_lmap_wdata),
    .lmap_rdata  (cm_lmap_rdata),
    .dmap_ce     (cm_dmap_ce),
    .dmap_we     (cm_dmap_we),
    .dmap_addr   (cm_dmap_addr),
    .dmap_wdata  (cm_dmap_wdata),
    .dmap_rdata  (cm_dmap_rdata),
    .abort       (abort)
  );

  pcd_lookup u_lookup (
    .clk             (clk),
    .rst_n           (rst_q),
    .lk_valid        (lk_valid),
    .lk_addr         (lk_addr),
    .lk_entry        (lk_entry),
    .lmap_ce         (lk_lmap_ce),
    .lmap_addr       (lk_lmap_addr),
    .lmap_rdata      (lmap_rdata),
    .desc_ce         (lk_desc_ce),
    .desc_addr       (lk_desc_addr),
    .desc_rdata      (lk_desc_rdata),
    .dmap_ce         (lk_dmap_ce),
    .dmap_addr       (lk_dmap_addr),
    .dmap_rdata      (lk_dmap_rdata),
    .win_bits        (win_bits),
    .win_count       (win_count),
    .win_end         (win_end),
    .bit_pos         (bit_pos),
    .shift_en        (lk_shift_en),
    .shift_amt       (lk_shift_amt),
    .discard         (discard),
    .cfg_pending     (cfg_pending),
    .cfg_opcode      (cfg_opcode),
    .cfg_bad         (cfg_bad),
    .cfg_take        (cfg_take),
    .cfg_open        (cfg_open),
    .hold            (hold),
    .beat_dropped    (beat_dropped),
    .hdr_req         (hdr_req),
    .hdr_first       (hdr_first),
    .hdr_grant       (hdr_grant),
    .hdr_slot        (hdr_slot),
    .hdr_done        (hdr_done),
    .hdr_out         (hdr_out),
    .hdr_stop        (hdr_stop),
    .hdr_stop_reason (hdr_stop_reason),
    .abort           (abort),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .sym_credit      (sym_credit_q),
    .ret_valid       (ret_valid_q),
    .ret_data        (ret_data_q),
    .bist_active     (bist_active)
  );

  pcd_table_store u_table_store (
    .clk        (clk),
    .rst_n      (rst_q),
    .lk_valid   (lk_valid),
    .lk_addr    (lk_addr),
    .lk_entry   (lk_entry),
    .tb_req     (tb_req),
    .tb_we      (tb_we),
    .tb_addr    (tb_addr),
    .tb_wdata   (tb_wdata),
    .tb_gnt     (tb_gnt),
    .tb_rdata   (tb_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[15:0])
  );

  // per-slot memories, the header side on the slot that it serves and the lookup on the other
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic       lmap_header;
    logic       desc_header;
    logic       dmap_header;
    logic       desc_ce;
    logic [7:0] desc_addr_mux;
    logic       dmap_ce;
    logic [7:0] dmap_addr_mux;

    assign lmap_header = cm_lmap_ce && (map_slot == s);
    assign desc_header = desc_we[s] || desc_re[s];
    assign dmap_header = cm_dmap_ce && (map_slot == s);

    for (genvar m = 0; m < 2; m++) begin : g_lmap
      logic       ce;
      logic [7:0] addr;

      assign ce   = lmap_header ? (cm_lmap_addr[8] == m) : lk_lmap_ce[2*s + m];
      assign addr = lmap_header ? cm_lmap_addr[7:0] : lk_lmap_addr[s];

      pcd_sram_256x64 u_lit_map (
        .clk        (clk),
        .ce         (ce),
        .we         (lmap_header && cm_lmap_we),
        .addr       (addr),
        .wdata      (cm_lmap_wdata),
        .rdata      (lmap_rdata[s][m]),
        .bist_en    (bist_en),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[16 + 2*s + m])
      );
    end

    assign desc_ce       = desc_header || lk_desc_ce[s];
    assign desc_addr_mux = desc_header ? desc_addr : lk_desc_addr[s];

    pcd_sram_256x64 u_desc_store (
      .clk        (clk),
      .ce         (desc_ce),
      .we         (desc_we[s]),
      .addr       (desc_addr_mux),
      .wdata      (desc_wdata),
      .rdata      (desc_store_rdata[s]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_cmp   (bist_cmp),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[20 + s])
    );

    assign dmap_ce       = dmap_header || lk_dmap_ce[s];
    assign dmap_addr_mux = dmap_header ? cm_dmap_addr : lk_dmap_addr[s];

    pcd_sram_256x32 u_dist_map (
      .clk        (clk),
      .ce         (dmap_ce),
      .we         (dmap_header && cm_dmap_we),
      .addr       (dmap_addr_mux),
      .wdata      (cm_dmap_wdata),
      .rdata      (dmap_rdata[s]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_cmp   (bist_cmp),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[22 + s])
    );

    assign lk_desc_rdata[s] = desc_store_rdata[s];
    assign lk_dmap_rdata[s] = dmap_rdata[s];
  end

  // read data back to the requester of the previous cycle
  always_ff @(posedge clk) begin
    if (cm_lmap_ce) begin
      cm_lmap_sel_q <= {map_slot, cm_lmap_addr[8]};
    end
    if (cm_dmap_ce) begin
      cm_dmap_slot_q <= map_slot;
    end
    if (desc_re != 2'b00) begin
      build_slot_q <= desc_re[1];
    end
  end

  assign cm_lmap_rdata = lmap_rdata[cm_lmap_sel_q[1]][cm_lmap_sel_q[0]];
  assign cm_dmap_rdata = dmap_rdata[cm_dmap_slot_q];
  assign desc_rdata    = desc_store_rdata[build_slot_q];

  // memory BIST and the wrapper serial port
  pcd_mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_q),
    .start_request (start_request),
    .wrapper_live  (wrapper_live),
    .bist_active   (bist_active),
    .done          (bist_done),
    .fail          (mbist_fail),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  pcd_wsp u_wsp (
    .wrck          (wrck),
    .wrstn         (wrstn),
    .selectwir     (selectwir),
    .shiftwr       (shiftwr),
    .capturewr     (capturewr),
    .updatewr      (updatewr),
    .wsi           (wsi),
    .wso           (wsp_wso),
    .serial_scan   (serial_scan),
    .start_request (start_request),
    .live          (wrapper_live),
    .core_rst_n    (rst_q),
    .bist_active   (bist_active),
    .bist_done     (bist_done),
    .bist_fail     (mbist_fail)
  );

  // Scan chain stubs. The stitcher connects the scanned flops between each
  // head and tail buffer; until then the tails drive a constant low.
  assign chain_in[0] = serial_scan ? wsi : scan_in[0];
  assign chain_in[1] = serial_scan ? chain_out[0] : scan_in[1];

  (* dont_touch = "true" *)
  BUFx2_ASAP7_75t_R u_chain_head0 (
    .A (chain_in[0]),
    .Y (chain_head[0])
  );

  (* dont_touch = "true" *)
  BUFx2_ASAP7_75t_R u_chain_head1 (
    .A (chain_in[1]),
    .Y (chain_head[1])
  );

  (* dont_touch = "true" *)
  BUFx2_ASAP7_75t_R u_chain_tail0 (
    .A (1'b0),
    .Y (chain_out[0])
  );

  (* dont_touch = "true" *)
  BUFx2_ASAP7_75t_R u_chain_tail1 (
    .A (1'b0),
    .Y (chain_out[1])
  );

  // The instruction register stays on wso while selectwir is high, so that
  // serial scan can be left by shifting a new instruction.
  assign scan_out = chain_out;
  assign wso      = (serial_scan && !selectwir) ? chain_out[1] : wsp_wso;

endmodule
