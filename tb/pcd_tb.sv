`timescale 1ns/1ps

module pcd_tb;

  localparam int NUM_SLICES    = 6;
  localparam int NUM_STREAMS   = 2 * NUM_SLICES;
  localparam int NUM_CHAINS    = 2 * NUM_SLICES + 2;

  // Arrays of queues are sized to a power of two, because the simulator indexes them wrongly
  // otherwise. Only the first NUM_STREAMS and NUM_SLICES entries are used.
  localparam int STREAM_SPACE  = 16;
  localparam int LANE_SPACE    = 8;
  localparam int SYM_W         = 48;
  localparam int RET_W         = 17;
  localparam int BEAT_MAX      = 65536;
  localparam int RECORD_MAX    = 524288;
  localparam int MARK_MAX      = 1024;
  localparam int CREDITS       = 4;
  localparam int RESET_CYCLES  = 48;
  localparam int RESET_QUIET   = 8;
  localparam int RESET_TAKES   = 4;
  localparam int TRST_CYCLES   = 3;
  localparam int STATUS_BITS   = 27;
  localparam int WIR_BITS      = 3;
  localparam int STALL_LIMIT   = 20000;
  localparam int DROP_QUIET    = 64;
  localparam int FILL_QUIET    = 300;
  localparam int BURST_LEAD    = 16;
  localparam int BURST_STALL   = 1000;
  localparam int BURST_SETTLE  = 100;
  localparam int TEST_RELEASE  = 100;
  localparam int LOOP_MIN_WAIT = 24;
  localparam int SCAN_LIMIT    = 16384;
  localparam int START_FIRST   = 4;
  localparam int START_LAST    = 26;
  localparam int TEST_LIMIT    = 200;
  localparam int SPARSE_LANES  = 3;
  localparam int RETURN_QUIET  = 600;
  localparam int RETURN_GAP    = 20;
  localparam int EDGE_RESETS   = 4;
  localparam int EDGE_SEARCH   = 20000;
  localparam int WINDOW_STEPS  = 17;
  localparam real EDGE_RESET_NS  = 0.3;
  localparam real EDGE_SAMPLE_NS = 0.1;
  localparam real EDGE_MARGIN_NS = 0.1;
  localparam logic [24:0] STUCK_FAIL = 25'h1c0_0000;
  localparam real TCK_NS       = 10.0;

  // record fields
  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_COPY    = 2'd1;
  localparam logic [1:0] KIND_STATUS  = 2'd2;
  localparam logic [4:0] ST_STREAM_END   = 5'd1;
  localparam logic [4:0] ST_STOP         = 5'd2;
  localparam logic [4:0] ST_STOP_BYTES   = 5'd3;
  localparam logic [4:0] ST_STOP_DIST    = 5'd4;
  localparam logic [4:0] ST_DROPPED      = 5'd5;
  localparam logic [4:0] ST_TEST         = 5'd6;

  // tap and wrapper codes
  localparam logic [3:0]  IR_IDCODE  = 4'h1;
  localparam logic [3:0]  IR_WSP_WIR = 4'h2;
  localparam logic [3:0]  IR_WSP_WDR = 4'h3;
  localparam logic [3:0]  IR_BYPASS  = 4'hF;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE     = 32'h1000_0001;
  localparam logic [2:0]  WIR_BYPASS       = 3'd0;
  localparam logic [2:0]  WIR_MBIST_RUN    = 3'd1;
  localparam logic [2:0]  WIR_MBIST_STATUS = 3'd2;
  localparam logic [2:0]  WIR_SERIAL_SCAN  = 3'd3;

  // sym_ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_SPARSE = 3;

  // drop protocol phases
  localparam int DROP_NONE = 0;
  localparam int DROP_HOLD = 1;
  localparam int DROP_ARM  = 2;
  localparam int DROP_TEST = 3;

  // drop.hex entry kinds
  localparam int ENTRY_STALL   = 0;
  localparam int ENTRY_HOLD    = 1;
  localparam int ENTRY_BURST   = 2;
  localparam int ENTRY_STALLED = 3;
  localparam int ENTRY_TEST    = 4;

  typedef struct packed {
    longint      due;
    logic [16:0] data;
    int          stream;
    int          index;
  } return_t;

  // ports
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b1;
  logic                          test_mode = 1'b0;
  logic                          s_axis_tvalid = 1'b0;
  logic                          s_axis_tready;
  logic [255:0]                  s_axis_tdata = '0;
  logic [31:0]                   s_axis_tkeep = '0;
  logic                          s_axis_tlast = 1'b0;
  logic [3:0]                    s_axis_tid = '0;
  logic                          s_axis_tuser = 1'b0;
  logic [NUM_STREAMS-1:0]        s_axis_credit;
  logic [NUM_SLICES-1:0]         sym_valid;
  logic [NUM_SLICES-1:0]         sym_ready = '0;
  logic [SYM_W*NUM_SLICES-1:0]   sym_data;
  logic [NUM_SLICES-1:0]         ret_valid = '0;
  logic [RET_W*NUM_SLICES-1:0]   ret_data = '0;
  logic                          tap_tck = 1'b0;
  logic                          tap_tms = 1'b1;
  logic                          tap_tdi = 1'b0;
  logic                          tap_tdo;
  logic                          tap_trst_n = 1'b1;
  logic                          scan_en = 1'b0;
  logic [NUM_CHAINS-1:0]         scan_in = '0;
  logic [NUM_CHAINS-1:0]         scan_out;

  pcd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_credit (s_axis_credit),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (tap_trst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  bit          bench_ready = 1'b0;
  bit          failed = 1'b0;
  string       test_name = "";
  string       case_dir = "";
  int unsigned seed = 0;
  real         period_ns = 0.8333;
  longint      max_cycles = 0;
  int          ready_mode = READY_ALWAYS;
  int          return_min = 0;
  int          return_max = 0;
  int          host_idle_pct = 0;
  bit          pace_enable = 1'b0;
  bit          host_random = 1'b0;
  int unsigned random_state = 1;
  bit          clock_enable = 1'b1;
  bit          return_hold = 1'b0;
  bit          literal_order = 1'b0;

  // case files
  logic [295:0] beat_mem [0:BEAT_MAX];
  logic [71:0]  record_mem [0:RECORD_MAX];
  logic [63:0]  mark_mem [0:MARK_MAX];
  logic [63:0]  literal_mem [0:MARK_MAX];
  logic [31:0]  drop_mem [0:MARK_MAX];
  int           beat_count = 0;
  int           record_count = 0;
  int           expected [STREAM_SPACE][$];
  int           stream_beats [STREAM_SPACE][$];
  int           drop_beat [int];
  bit           loop_marked = 1'b0;
  bit           loop_mark [STREAM_SPACE][int];
  int           stray_beats [$];
  longint       stray_after [$];
  int           hold_beat = -1;
  int           hold_stream = -1;
  int           burst_packet = -1;
  int           burst_stream = -1;
  int           burst_count [$];
  bit           burst_stalled [$];
  int           test_stream = -1;
  int           test_drops = 0;
  int           test_first = -1;

  // clock and reset tracking
  longint cycle = 0;
  int     reset_edges = 0;
  int     release_edges = 0;
  bit     armed = 1'b0;
  bit     quiet_now = 1'b0;
  bit     judge_outputs = 1'b1;
  bit     replay_on_reset = 1'b1;
  bit     stale_enable = 1'b0;
  int     core_resets = 0;

  // host
  int      beat_queue [STREAM_SPACE][$];
  int      credits [NUM_STREAMS];
  longint  last_credit [NUM_STREAMS];
  bit      host_enable = 1'b0;
  bit      offer_active = 1'b0;
  bit      offer_taken = 1'b0;
  int      offer_beat = 0;
  bit      offer_uncredited = 1'b0;
  int      offer_stream = 0;
  int      round_robin = 0;
  longint  beats_sent = 0;
  int      drop_phase [NUM_STREAMS];
  int      drop_left [NUM_STREAMS];
  longint  lane_release [NUM_SLICES];
  longint  drop_since [NUM_STREAMS];
  int      drops_sent = 0;
  bit      offer_stray = 1'b0;
  longint  pass_sent = 0;
  int      stray_queue [$];
  longint  stray_due [$];
  int      strays_sent = 0;
  longint  pace_next [NUM_STREAMS];
  bit      hold_active = 1'b0;
  bit      burst_open = 1'b0;
  int      burst_left = 0;
  bit      offer_burst = 1'b0;

  // copy engine
  return_t return_queue [LANE_SPACE][$];
  bit      lane_hold [NUM_SLICES];
  longint  lane_record [NUM_SLICES];
  longint  return_next [NUM_SLICES];
  bit      return_trickle [NUM_SLICES];
  int      stall_left [NUM_SLICES];
  bit      offered_valid [NUM_SLICES];
  logic [SYM_W-1:0] offered_data [NUM_SLICES];
  int      exp_pos [NUM_STREAMS];
  bit      matched [STREAM_SPACE][$];
  longint  deliver_cycle [STREAM_SPACE][$];
  longint  return_cycle [STREAM_SPACE][$];
  bit      return_alone [STREAM_SPACE][$];
  int      copies_out [NUM_STREAMS];
  int      stop_phase [NUM_STREAMS];
  int      stream_ends [NUM_STREAMS];
  longint  records_seen = 0;
  longint  progress_cycle = 0;
  bit      traffic_active = 1'b0;
  int      dropped_seen [NUM_STREAMS];
  longint  last_dropped [NUM_STREAMS];
  bit      lane_steady [NUM_SLICES];

  // memory bist bookkeeping
  bit      test_expected [NUM_SLICES];
  bit      test_seen [NUM_SLICES];
  bit      lane_quiet [NUM_SLICES];
  longint  test_cycle [NUM_SLICES];

  // tap
  bit      dr_in [$];
  bit      dr_out [$];
  logic [3:0] ir_now = IR_IDCODE;
  logic [STATUS_BITS-1:0] status_value [NUM_SLICES];
  bit      tap_armed = 1'b0;
  longint  capture_at = 0;
  longint  trst_cycle = 0;
  longint  update_at = 0;
  event    tap_update;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    forever begin
      #(period_ns / 2.0);
      if (clock_enable)
        clk = ~clk;
    end
  end

  initial begin
    #3.71;
    forever #(TCK_NS / 2.0) tap_tck = ~tap_tck;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // a reset takes no effect while the chains shift
      reset_edges <= scan_en ? 0 : reset_edges + 1;
      release_edges <= 0;
    end else begin
      release_edges <= (release_edges < 1000000) ? release_edges + 1 : release_edges;
      reset_edges <= 0;
    end
  end

  // reporting
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endfunction

  function automatic string describe(logic [SYM_W-1:0] record);
    string pad;
    pad = "";
    if (record[44:8] != 0)
      pad = " with nonzero bits 44:8";
    case (record[46:45])
      KIND_LITERAL: return $sformatf("slot %0d literal 0x%02h%s", record[47], record[7:0], pad);
      KIND_COPY:    return $sformatf("slot %0d copy length %0d distance %0d", record[47],
                                     record[44:24], record[23:0]);
      KIND_STATUS:  return $sformatf("slot %0d status %0d payload 0x%010h", record[47],
                                     record[44:40], record[39:0]);
      default:      return $sformatf("slot %0d kind 3 0x%012h", record[47], record);
    endcase
  endfunction

  // random source
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // plusargs and case files
  task automatic setup();
    string name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if ($value$plusargs("case=%s", name))
      case_dir = {"tests/cases/", name};
    else
      case_dir = {"tests/cases/", test_name};
    if ($value$plusargs("seed=%d", seed))
      host_random = 1'b1;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0107);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;

    case (test_name)
      "workload":     begin ready_mode = READY_ALWAYS; return_min = 0;  return_max = 2;   end
      "virus":        begin ready_mode = READY_ALWAYS; return_min = 0;  return_max = 2;   end
      "literal_loop": begin ready_mode = READY_ALWAYS; return_min = 40; return_max = 40;  end
      "real":         begin ready_mode = READY_RANDOM; return_min = 0;  return_max = 8;   end
      "directed":     begin ready_mode = READY_ALWAYS; return_min = 0;  return_max = 4;
                            pace_enable = 1'b1; end
      "overflow":     begin ready_mode = READY_RANDOM; return_min = 0;  return_max = 8;   end
      "stalls":       begin ready_mode = READY_STALLS; return_min = 0;  return_max = 24;
                            host_idle_pct = 20; end
      "resets":       begin ready_mode = READY_RANDOM; return_min = 0;  return_max = 4;   end
      "tap":          begin ready_mode = READY_ALWAYS; return_min = 0;  return_max = 4;   end
      "returns":      begin ready_mode = READY_ALWAYS; return_min = 16; return_max = 96;  end
      "backlog":      begin ready_mode = READY_SPARSE; return_min = 0;  return_max = 8;
                            return_hold = 1'b1; literal_order = 1'b1; end
      "reset_timing": begin ready_mode = READY_RANDOM; return_min = 0;  return_max = 4;   end
      default:        fail({"unknown test ", test_name});
    endcase
    load_cases();
  endtask

  task automatic load_cases();
    int s;
    int count;
    int kind;
    int amount;
    int index;
    int file;
    string path;
    beat_mem[0] = '0;
    record_mem[0] = '0;
    path = {case_dir, "/beats.hex"};
    $readmemh(path, beat_mem);
    beat_count = int'(beat_mem[0]);
    if (beat_count <= 0 || beat_count > BEAT_MAX)
      fail($sformatf("%s holds no beats or more than %0d", path, BEAT_MAX));
    path = {case_dir, "/records.hex"};
    $readmemh(path, record_mem);
    record_count = int'(record_mem[0]);
    if (record_count <= 0 || record_count > RECORD_MAX)
      fail($sformatf("%s holds no records or more than %0d", path, RECORD_MAX));

    // a beat whose tid names no stream is sent without a credit once as many beats go before it
    for (int i = 1; i <= beat_count; i++) begin
      if ($isunknown(beat_mem[i]))
        fail($sformatf("beats.hex line %0d is missing or unreadable", i));
      s = int'(beat_mem[i][295:292]);
      if (s >= NUM_STREAMS) begin
        stray_after.push_back(longint'(i - 1 - stray_beats.size()));
        stray_beats.push_back(i);
      end else
        stream_beats[s].push_back(i);
    end
    for (int i = 1; i <= record_count; i++) begin
      if ($isunknown(record_mem[i]))
        fail($sformatf("records.hex line %0d is missing or unreadable", i));
      s = int'(record_mem[i][71:68]);
      if (s >= NUM_STREAMS)
        fail($sformatf("records.hex line %0d names stream %0d, which the design does not have", i, s));
      if (record_mem[i][63] != s[0])
        fail($sformatf("records.hex line %0d: slot bit does not match stream %0d", i, s));
      expected[s].push_back(i);
    end

    if (test_name == "stalls") begin
      drop_mem[0] = '0;
      path = {case_dir, "/drop.hex"};
      $readmemh(path, drop_mem);
      count = int'(drop_mem[0]);
      if (count <= 0 || count > MARK_MAX)
        fail({path, " names no packet"});
      for (int i = 1; i <= count; i++) begin
        kind = int'(drop_mem[i][31:28]);
        amount = int'(drop_mem[i][27:16]);
        index = int'(drop_mem[i][15:0]) + 1;
        s = int'(beat_mem[index][295:292]);
        if (index > beat_count || beat_mem[index][291] != (kind != ENTRY_HOLD))
          fail($sformatf("drop.hex entry %0d does not name a %s", i,
                         kind == ENTRY_HOLD ? "data beat" : "configuration packet"));
        case (kind)
          ENTRY_STALL: begin
            if (amount != 1)
              fail($sformatf("drop.hex entry %0d: a stalled lane takes one beat, not %0d", i, amount));
            drop_beat[index] = 1;
          end
          ENTRY_TEST: begin
            if (test_stream >= 0)
              fail("drop.hex stops two slices for memory BIST");
            if (amount == 0)
              fail($sformatf("drop.hex entry %0d: no beat to drop before memory BIST", i));
            drop_beat[index] = amount;
            test_stream = s;
            test_drops = amount;
            test_first = first_after(s, index);
          end
          ENTRY_HOLD: begin
            if (hold_beat >= 0)
              fail("drop.hex holds two streams");
            hold_beat = index;
            hold_stream = s;
          end
          ENTRY_BURST, ENTRY_STALLED: begin
            if (burst_packet >= 0 && burst_packet != index)
              fail($sformatf("drop.hex entry %0d: every burst must name one packet", i));
            if (amount == 0)
              fail($sformatf("drop.hex entry %0d: a burst of no beats", i));
            burst_packet = index;
            burst_stream = s;
            burst_count.push_back(amount);
            burst_stalled.push_back(kind == ENTRY_STALLED);
          end
          default: fail($sformatf("drop.hex entry %0d has kind %0d", i, kind));
        endcase
      end
      if ((hold_stream >= 0 || burst_stream >= 0) && hold_stream != (burst_stream ^ 1))
        fail("drop.hex: the bursts must go to the slot-mate of the held stream");
      if (test_stream >= 0 && burst_stream >= 0 && test_stream / 2 == burst_stream / 2)
        fail("drop.hex: memory BIST would stop the slice of the bursts");
    end
    loop_marked = 1'b0;
    if (test_name == "literal_loop") begin
      file = $fopen({case_dir, "/marks.hex"}, "r");
      if (file != 0) begin
        $fclose(file);
        mark_mem[0] = '0;
        $readmemh({case_dir, "/marks.hex"}, mark_mem);
        if (mark_mem[0] == 0 || mark_mem[0] > MARK_MAX)
          fail("marks.hex holds no range");
        loop_marked = 1'b1;
        for (int m = 1; m <= int'(mark_mem[0]); m++) begin
          s = int'(mark_mem[m][63:56]);
          if ($isunknown(mark_mem[m]) || s >= NUM_STREAMS || mark_mem[m][55:32] > mark_mem[m][31:0] ||
              int'(mark_mem[m][31:0]) + 1 >= expected[s].size())
            fail($sformatf("marks.hex entry %0d is out of range", m));
          for (int i = int'(mark_mem[m][55:32]); i <= int'(mark_mem[m][31:0]); i++) begin
            if (record_mem[expected[s][i]][62:61] != KIND_COPY ||
                record_mem[expected[s][i + 1]][62:61] != KIND_LITERAL)
              fail($sformatf("marks.hex entry %0d: record %0d of stream %0d is not a copy before a literal",
                             m, i, s));
            loop_mark[s][i] = 1'b1;
          end
        end
      end
    end
    if (test_name == "workload") begin
      mark_mem[0] = '0;
      literal_mem[0] = '0;
      $readmemh({case_dir, "/marks.hex"}, mark_mem);
      $readmemh({case_dir, "/literals.hex"}, literal_mem);
      if (mark_mem[0] == 0 || mark_mem[0] > MARK_MAX)
        fail("marks.hex holds no range");
      if (literal_mem[0] == 0 || literal_mem[0] > MARK_MAX)
        fail("literals.hex holds no range");
    end
    $display("case %s: %0d beats, %0d records", case_dir, beat_count, record_count);
  endtask

  // position of the first record of the stream that a configuration packet opens, when every
  // earlier stream of that tid ends with STREAM_END
  function automatic int first_after(int stream, int packet);
    int ends;
    logic [SYM_W-1:0] record;
    ends = 0;
    foreach (stream_beats[stream][i])
      if (stream_beats[stream][i] < packet && beat_mem[stream_beats[stream][i]][291])
        ends++;
    for (int i = 0; i < expected[stream].size() && ends > 0; i++) begin
      record = record_mem[expected[stream][i]][63:16];
      if (record[46:45] == KIND_STATUS && record[44:40] == ST_STREAM_END) begin
        ends--;
        if (ends == 0)
          return i + 1;
      end
    end
    if (ends > 0)
      fail($sformatf("stream %0d: the streams before beats.hex line %0d do not all end with STREAM_END", stream, packet));
    return 0;
  endfunction

  function automatic bit is_dropped(int stream, int position);
    logic [SYM_W-1:0] record;
    record = record_mem[expected[stream][position]][63:16];
    return record[46:45] == KIND_STATUS && record[44:40] == ST_DROPPED;
  endfunction

  function automatic void skip_drops(int stream);
    while (exp_pos[stream] < expected[stream].size() && is_dropped(stream, exp_pos[stream]))
      exp_pos[stream]++;
  endfunction

  // restart of host and copy engine after a core reset has acted
  function automatic void core_restart();
    core_resets++;
    offer_active = 1'b0;
    offer_taken = 1'b0;
    offer_stray = 1'b0;
    pass_sent = 0;
    stray_queue.delete();
    stray_due.delete();
    if (replay_on_reset) begin
      stray_queue = stray_beats;
      stray_due = stray_after;
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      credits[s] = CREDITS;
      last_credit[s] = cycle;
      beat_queue[s].delete();
      if (replay_on_reset)
        beat_queue[s] = stream_beats[s];
      drop_phase[s] = DROP_NONE;
      copies_out[s] = 0;
      stop_phase[s] = 0;
      matched[s].delete();
      deliver_cycle[s].delete();
      return_cycle[s].delete();
      return_alone[s].delete();
      for (int i = 0; i < expected[s].size(); i++) begin
        matched[s].push_back(1'b0);
        deliver_cycle[s].push_back(-1);
        return_cycle[s].push_back(-1);
        return_alone[s].push_back(1'b0);
      end
      exp_pos[s] = replay_on_reset ? 0 : expected[s].size();
      if (!replay_on_reset)
        for (int i = 0; i < expected[s].size(); i++)
          matched[s][i] = 1'b1;
      skip_drops(s);
    end
    for (int l = 0; l < NUM_SLICES; l++) begin
      return_queue[l].delete();
      lane_hold[l] = 1'b0;
      lane_record[l] = cycle;
      return_next[l] = 0;
      return_trickle[l] = 1'b0;
      lane_release[l] = -1;
      offered_valid[l] = 1'b0;
      test_expected[l] = 1'b0;
      test_seen[l] = 1'b0;
      lane_quiet[l] = 1'b0;
    end
    progress_cycle = cycle;
  endfunction

  // reset and output checks
  function automatic void watch_reset();
    // while the chains shift, and until a reset after it has taken, the outputs carry no meaning
    if (scan_en)
      armed = 1'b0;
    quiet_now = (!rst_n && reset_edges >= RESET_TAKES) || (rst_n && release_edges < RESET_QUIET);
    if (!rst_n && reset_edges == RESET_TAKES) begin
      armed = 1'b1;
      core_restart();
    end
  endfunction

  function automatic void check_outputs();
    if (!armed || !judge_outputs)
      return;
    if ($isunknown(s_axis_tready) || $isunknown(s_axis_credit) || $isunknown(sym_valid))
      fail($sformatf("unknown value on a control output at cycle %0d (tready %b credit %b sym_valid %b)",
                     cycle, s_axis_tready, s_axis_credit, sym_valid));
    for (int l = 0; l < NUM_SLICES; l++)
      if (sym_valid[l] && $isunknown(sym_data[SYM_W*l +: SYM_W]))
        fail($sformatf("unknown bits in the record on lane %0d at cycle %0d", l, cycle));
    if (quiet_now) begin
      if (s_axis_tready)
        fail($sformatf("s_axis_tready high in reset or in the %0d cycles after it (cycle %0d)",
                       RESET_QUIET, cycle));
      if (sym_valid != 0)
        fail($sformatf("sym_valid %b in reset or in the %0d cycles after it (cycle %0d)",
                       sym_valid, RESET_QUIET, cycle));
      if (s_axis_credit != 0)
        fail($sformatf("s_axis_credit %b in reset or in the %0d cycles after it (cycle %0d)",
                       s_axis_credit, RESET_QUIET, cycle));
    end else if (rst_n && !s_axis_tready)
      fail($sformatf("s_axis_tready low outside reset at cycle %0d", cycle));
  endfunction

  // host
  function automatic bit part_waits(int s);
    if (s == hold_stream && hold_active)
      return 1'b1;
    return s == burst_stream && !burst_open && beat_queue[s].size() > 0 && beat_queue[s][0] == burst_packet;
  endfunction

  function automatic int pick_stream();
    int start;
    int s;
    start = host_random ? random_range(0, NUM_STREAMS - 1) : round_robin;
    for (int i = 0; i < NUM_STREAMS; i++) begin
      s = (start + i) % NUM_STREAMS;
      if (credits[s] > 0 && beat_queue[s].size() > 0 && cycle >= pace_next[s] && !part_waits(s)) begin
        round_robin = (s + 1) % NUM_STREAMS;
        return s;
      end
    end
    return -1;
  endfunction

  // One stream of each slice (slot 1 of even slices, slot 0 of odd ones) gets a
  // beat only once its buffer is empty, and then after a random wait, so that the
  // header parser runs out of bits at scattered points of its codes.
  function automatic bit paced(int s);
    return pace_enable && (s % 2 != (s / 2) % 2);
  endfunction

  function automatic void credit_returned(int s);
    if (!armed)
      return;
    if (quiet_now) begin
      fail($sformatf("credit for stream %0d in reset at cycle %0d", s, cycle));
      return;
    end
    if (lane_quiet[s / 2] && cycle > test_cycle[s / 2] + 8)
      fail($sformatf("credit for stream %0d after its slice sent TEST (cycle %0d)", s, cycle));
    credits[s]++;
    last_credit[s] = cycle;
    if (paced(s) && credits[s] == CREDITS)
      pace_next[s] = cycle + random_range(100, 700);
    progress_cycle = cycle;
    if (credits[s] > CREDITS)
      fail($sformatf("stream %0d holds %0d credits at cycle %0d", s, credits[s], cycle));
  endfunction

  function automatic void drive_beat(int index);
    s_axis_tdata <= beat_mem[index][255:0];
    s_axis_tkeep <= beat_mem[index][287:256];
    s_axis_tlast <= beat_mem[index][290];
    s_axis_tuser <= beat_mem[index][291];
    s_axis_tid   <= beat_mem[index][295:292];
  endfunction

  function automatic void hold_for_drops(int s);
    drop_phase[s] = DROP_HOLD;
    drop_since[s] = cycle;
    lane_hold[s / 2] = 1'b1;
    lane_release[s / 2] = -1;
  endfunction

  function automatic void host_step();
    int s;
    if (offer_taken) begin
      offer_taken = 1'b0;
      offer_active = 1'b0;
      beats_sent++;
      progress_cycle = cycle;
      if (!offer_stray)
        pass_sent++;
      if (!offer_stray && !offer_uncredited && paced(offer_stream))
        pace_next[offer_stream] = longint'(64'h7fff_ffff_ffff_ffff);
      if (offer_uncredited && !offer_burst && drop_phase[offer_stream] == DROP_NONE)
        lane_release[offer_stream / 2] = cycle + 8;
      if (!offer_uncredited && offer_beat == hold_beat)
        hold_active = 1'b1;
      if (!offer_uncredited && !offer_stray && drop_beat.exists(offer_beat)) begin
        drop_left[offer_stream] = drop_beat[offer_beat];
        if (offer_stream == test_stream)
          drop_phase[offer_stream] = DROP_ARM;
        else
          hold_for_drops(offer_stream);
      end
    end

    for (int i = 0; i < NUM_STREAMS; i++)
      if (s_axis_credit[i] === 1'b1)
        credit_returned(i);

    if (!offer_active && host_enable && armed) begin
      offer_stray = 1'b0;
      offer_burst = 1'b0;

      // a burst goes out one beat a cycle
      if (burst_left > 0) begin
        if (beat_queue[burst_stream].size() == 0)
          fail($sformatf("stream %0d has no beat left to send without a credit", burst_stream));
        offer_active = 1'b1;
        offer_uncredited = 1'b1;
        offer_burst = 1'b1;
        offer_stream = burst_stream;
        offer_beat = beat_queue[burst_stream][0];
        burst_left--;
        drops_sent++;
      end
      if (!offer_active && stray_queue.size() > 0 && pass_sent >= stray_due[0]) begin
        offer_active = 1'b1;
        offer_uncredited = 1'b0;
        offer_stray = 1'b1;
        offer_stream = int'(beat_mem[stray_queue[0]][295:292]);
        offer_beat = stray_queue.pop_front();
        void'(stray_due.pop_front());
        strays_sent++;
      end
      for (int i = 0; i < NUM_STREAMS && !offer_active; i++)
        if (drop_phase[i] == DROP_HOLD && credits[i] == 0 && cycle - last_credit[i] >= DROP_QUIET &&
            (i != test_stream || cycle - drop_since[i] >= DROP_QUIET)) begin
          if (beat_queue[i].size() == 0)
            fail($sformatf("stream %0d has no beat left to send without a credit", i));
          offer_active = 1'b1;
          offer_uncredited = 1'b1;
          offer_stream = i;
          offer_beat = beat_queue[i][0];
          drop_left[i]--;
          if (drop_left[i] == 0)
            drop_phase[i] = (i == test_stream) ? DROP_TEST : DROP_NONE;
          drops_sent++;
        end
      if (!offer_active && random_range(0, 99) >= host_idle_pct) begin
        s = pick_stream();
        if (s >= 0) begin
          offer_active = 1'b1;
          offer_uncredited = 1'b0;
          offer_stream = s;
          offer_beat = beat_queue[s].pop_front();
          credits[s]--;
        end
      end
      if (offer_active)
        drive_beat(offer_beat);
      else
        s_axis_tdata <= {8{random_next()}};
    end

    for (int i = 0; i < NUM_STREAMS; i++)
      if (drop_phase[i] == DROP_HOLD && cycle - drop_since[i] > STALL_LIMIT)
        fail($sformatf("stream %0d: the buffer never filled behind its stalled lane", i));

    s_axis_tvalid <= offer_active;
    if (offer_active && s_axis_tready === 1'b1)
      offer_taken = 1'b1;
  endfunction

  // copy engine
  function automatic bit ready_policy(int lane);
    if (lane_hold[lane] && lane_release[lane] >= 0 && cycle >= lane_release[lane]) begin
      lane_hold[lane] = 1'b0;
      lane_release[lane] = -1;
    end
    if (lane_hold[lane])
      return 1'b0;
    if (lane_steady[lane])
      return 1'b1;
    case (ready_mode)
      READY_RANDOM: return random_range(0, 99) < 75;
      READY_STALLS: begin
        if (stall_left[lane] > 0) begin
          stall_left[lane]--;
          return 1'b0;
        end
        if (random_range(0, 999) < 3)
          stall_left[lane] = random_range(40, 400);
        return random_range(0, 99) < 70;
      end
      // The first lanes take a record in 5 to 15% of cycles, lane 1 in a fixed pattern, and
      // stall for up to 3,000 cycles now and then, so that their slices run out of lane credits.
      READY_SPARSE: begin
        if (lane >= SPARSE_LANES)
          return 1'b1;
        if (stall_left[lane] > 0) begin
          stall_left[lane]--;
          return 1'b0;
        end
        if (random_range(0, 9999) < 2)
          stall_left[lane] = random_range(500, 3000);
        if (lane == 1)
          return cycle % 10 == 0;
        return random_range(0, 99) < (lane == 0 ? 5 : 15);
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void check_stop_sequence(int s, logic [SYM_W-1:0] record, int position);
    bit is_status;
    logic [4:0] code;
    is_status = record[46:45] == KIND_STATUS;
    code = record[44:40];
    if (stop_phase[s] == 0) begin
      if (is_status && code == ST_STOP) begin
        if (record[39:32] < 1 || record[39:32] > 6)
          fail($sformatf("stream %0d record %0d: STOP with reason %0d", s, position, record[39:32]));
        stop_phase[s] = 1;
      end else if (is_status && (code == ST_STOP_BYTES || code == ST_STOP_DIST))
        fail($sformatf("stream %0d record %0d: %s outside a stop sequence", s, position,
                       describe(record)));
    end else if (stop_phase[s] == 1) begin
      if (!(is_status && code == ST_STOP_BYTES))
        fail($sformatf("stream %0d record %0d: %s where STOP_BYTES must follow STOP", s, position,
                       describe(record)));
      stop_phase[s] = 2;
    end else begin
      if (!(is_status && code == ST_STOP_DIST && record[33:32] == stop_phase[s] - 2))
        fail($sformatf("stream %0d record %0d: %s where STOP_DIST %0d must stand", s, position,
                       describe(record), stop_phase[s] - 2));
      stop_phase[s] = (stop_phase[s] == 5) ? 0 : stop_phase[s] + 1;
    end
  endfunction

  function automatic void take_record(int lane, logic [SYM_W-1:0] record);
    int s;
    int position;
    logic [71:0] entry;
    return_t ret;
    longint t;
    string again;
    t = cycle + 1;
    s = 2 * lane + int'(record[47]);
    records_seen++;
    progress_cycle = cycle;
    lane_record[lane] = cycle;

    if (lane_quiet[lane] && record[46:45] == KIND_STATUS && record[44:40] == ST_DROPPED)
      fail($sformatf("stream %0d sent a DROPPED record after the TEST record of lane %0d (cycle %0d)", s, lane,
                     t));
    if (lane_quiet[lane])
      fail($sformatf("lane %0d sent %s after its TEST record (cycle %0d)", lane, describe(record), t));
    if (record[46:45] == 2'd3)
      fail($sformatf("lane %0d sent a record of kind 3: 0x%012h", lane, record));

    // memory bist stop
    if (record[46:45] == KIND_STATUS && record[44:40] == ST_TEST) begin
      again = test_seen[lane] ? ", after its own TEST" : "";
      if (!test_expected[lane] || test_seen[lane])
        fail($sformatf("lane %0d sent an unexpected TEST record at cycle %0d, %0d cycles after the last core reset ended and %0d after the last tap reset began%s",
                       lane, t, release_edges, t - trst_cycle, again));
      if (record[47] != 1'b0 || record[39:0] != 0)
        fail($sformatf("lane %0d TEST record malformed: %s", lane, describe(record)));
      test_seen[lane] = 1'b1;
      lane_quiet[lane] = 1'b1;
      test_cycle[lane] = t;
      return;
    end

    // dropped beats match the first open entry
    if (record[46:45] == KIND_STATUS && record[44:40] == ST_DROPPED) begin
      if (record[39:0] != 0)
        fail($sformatf("stream %0d DROPPED record with payload: %s", s, describe(record)));
      dropped_seen[s]++;
      last_dropped[s] = t;
      for (int i = 0; i < expected[s].size(); i++)
        if (!matched[s][i] && is_dropped(s, i)) begin
          matched[s][i] = 1'b1;
          deliver_cycle[s][i] = t;
          return;
        end
      fail($sformatf("run %s stream %0d: unexpected DROPPED record at cycle %0d", test_name, s, t));
      return;
    end

    position = exp_pos[s];
    if (position >= expected[s].size()) begin
      fail($sformatf("run %s stream %0d: extra record %s at cycle %0d after all %0d expected",
                     test_name, s, describe(record), t, expected[s].size()));
      return;
    end
    entry = record_mem[expected[s][position]];

    // a decoded literal after a copy takes its context from that copy's return
    if (literal_order && record[46:45] == KIND_LITERAL && position > 0 && nsym(s, position) > 0 &&
        record_mem[expected[s][position - 1]][62:61] == KIND_COPY &&
        (return_cycle[s][position - 1] < 0 || return_cycle[s][position - 1] >= t))
      fail($sformatf("run %s stream %0d record %0d: %s at cycle %0d before the return of copy record %0d was sent (%0d returns of the stream outstanding)",
                     test_name, s, position, describe(record), t, position - 1, copies_out[s]));

    if (entry[63:16] !== record) begin
      fail($sformatf("run %s stream %0d record %0d (records.hex line %0d): expected %s got %s at cycle %0d",
                     test_name, s, position, expected[s][position], describe(entry[63:16]),
                     describe(record), t));
      return;
    end
    check_stop_sequence(s, record, position);
    if (record[46:45] == KIND_STATUS && record[44:40] == ST_STREAM_END)
      stream_ends[s]++;
    matched[s][position] = 1'b1;
    deliver_cycle[s][position] = t;
    exp_pos[s]++;
    skip_drops(s);

    // The stream that meets memory BIST is stalled only once it decodes, so that it stops behind the
    // lane and not in a header, and its drops are still waiting for their records.
    if (s == test_stream && drop_phase[s] == DROP_ARM && position >= test_first)
      hold_for_drops(s);

    if (record[46:45] == KIND_COPY) begin
      ret.due = t + random_range(return_min, return_max);
      ret.data = {record[47], entry[15:0]};
      ret.stream = s;
      ret.index = position;
      return_queue[lane].push_back(ret);
      copies_out[s]++;
    end
  endfunction

  // The copy engine of the last lanes holds its returns until the lane has sent no record for
  // RETURN_QUIET cycles, then sends one every RETURN_GAP cycles until none is left.
  function automatic bit return_release(int lane);
    if (!return_hold || lane < SPARSE_LANES)
      return 1'b1;
    if (!return_trickle[lane] && cycle - lane_record[lane] < RETURN_QUIET)
      return 1'b0;
    return_trickle[lane] = 1'b1;
    return cycle >= return_next[lane];
  endfunction

  function automatic void engine_step();
    bit ready;
    logic [SYM_W-1:0] record;
    return_t ret;
    for (int l = 0; l < NUM_SLICES; l++) begin
      ready = ready_policy(l);
      record = sym_data[SYM_W*l +: SYM_W];
      if (armed && judge_outputs && rst_n && release_edges > RESET_QUIET && offered_valid[l] &&
          (sym_valid[l] !== 1'b1 || record !== offered_data[l]))
        fail($sformatf("lane %0d withdrew or changed %s before it was taken (cycle %0d)", l,
                       describe(offered_data[l]), cycle));
      if (armed && judge_outputs && sym_valid[l] === 1'b1 && ready)
        take_record(l, record);
      offered_valid[l] = sym_valid[l] === 1'b1 && !ready;
      offered_data[l] = record;
      sym_ready[l] <= ready;

      if (stale_enable && (!rst_n || release_edges < RESET_QUIET)) begin
        ret_valid[l] <= 1'b1;
        ret_data[RET_W*l +: RET_W] <= RET_W'(random_next());
      end else if (rst_n && !quiet_now && return_queue[l].size() > 0 && return_queue[l][0].due <= cycle + 1 &&
                   return_release(l)) begin
        ret = return_queue[l].pop_front();
        return_next[l] = cycle + RETURN_GAP;
        ret_valid[l] <= 1'b1;
        ret_data[RET_W*l +: RET_W] <= ret.data;
        copies_out[ret.stream]--;
        return_cycle[ret.stream][ret.index] = cycle + 1;
        return_alone[ret.stream][ret.index] = copies_out[ret.stream] == 0;
        if (return_queue[l].size() == 0)
          return_trickle[l] = 1'b0;
      end else begin
        ret_valid[l] <= 1'b0;
        ret_data[RET_W*l +: RET_W] <= RET_W'(random_next());
      end
    end
  endfunction

  function automatic string stream_summary();
    string text;
    text = "";
    for (int s = 0; s < NUM_STREAMS; s++)
      text = {text, $sformatf(" s%0d:%0d/%0d c%0d q%0d", s, exp_pos[s], expected[s].size(), credits[s],
                              beat_queue[s].size())};
    return text;
  endfunction

  function automatic string stuck_summary();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int s = 0; s < NUM_STREAMS && shown < 4; s++)
      if (!lane_quiet[s / 2] && exp_pos[s] < expected[s].size()) begin
        text = {text, $sformatf("; stream %0d waits for record %0d (%s), %0d copies unreturned, lane ready %b valid %b",
                                s, exp_pos[s], describe(record_mem[expected[s][exp_pos[s]]][63:16]),
                                copies_out[s], sym_ready[s / 2], sym_valid[s / 2])};
        shown++;
      end
    return text;
  endfunction

  function automatic void watchdog_step();
    if (cycle >= max_cycles)
      fail($sformatf("watchdog: %0d cycles, records%s", cycle, stream_summary()));
    if (traffic_active && cycle - progress_cycle > STALL_LIMIT)
      fail($sformatf("no progress for %0d cycles at cycle %0d, records%s%s", STALL_LIMIT, cycle,
                     stream_summary(), stuck_summary()));
  endfunction

  always @(negedge clk) begin
    if (bench_ready && !failed) begin
      watch_reset();
      check_outputs();
      host_step();
      engine_step();
      watchdog_step();
    end
  end

  initial begin
    wait (bench_ready);
    #(real'(max_cycles) * period_ns * 4.0 + 200000.0);
    fail("watchdog: simulated time ran out");
  end

  // traffic tasks
  function automatic bit traffic_done();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (lane_quiet[s / 2])
        continue;
      if (exp_pos[s] < expected[s].size() || beat_queue[s].size() > 0 || drop_phase[s] != DROP_NONE)
        return 1'b0;
      for (int i = 0; i < matched[s].size(); i++)
        if (!matched[s][i])
          return 1'b0;
    end
    if (offer_active || stray_queue.size() > 0)
      return 1'b0;
    for (int l = 0; l < NUM_SLICES; l++)
      if (!lane_quiet[l] && return_queue[l].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint records_delivered();
    longint total;
    total = 0;
    for (int s = 0; s < NUM_STREAMS; s++)
      total += exp_pos[s];
    return total;
  endfunction

  task automatic wait_traffic(string phase);
    traffic_active = 1'b1;
    progress_cycle = cycle;
    while (!traffic_done())
      @(negedge clk);
    traffic_active = 1'b0;
    $display("%s: all %0d records at cycle %0d", phase, record_count, cycle);
  endtask

  task automatic wait_fraction(int percent);
    traffic_active = 1'b1;
    progress_cycle = cycle;
    while (records_delivered() * 100 < longint'(record_count) * percent && !traffic_done())
      @(negedge clk);
    traffic_active = 1'b0;
  endtask

  task automatic drain(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check_credits_home(string phase);
    for (int s = 0; s < NUM_STREAMS; s++)
      if (!lane_quiet[s / 2] && credits[s] != CREDITS)
        fail($sformatf("%s: stream %0d holds %0d credits after its traffic ended", phase, s, credits[s]));
  endtask

  // replays the case without a core reset; every stream opens again from its first packet
  task automatic replay();
    @(negedge clk);
    pass_sent = 0;
    stray_queue = stray_beats;
    stray_due = stray_after;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      beat_queue[s] = stream_beats[s];
      exp_pos[s] = 0;
      stop_phase[s] = 0;
      for (int i = 0; i < expected[s].size(); i++) begin
        matched[s][i] = 1'b0;
        deliver_cycle[s][i] = -1;
        return_cycle[s][i] = -1;
      end
      skip_drops(s);
    end
  endtask

  // resets
  // Both resets fall just after time zero: the reset synchronizers assert at the falling edge,
  // and a netlist that starts in any state is then held in reset before its first clock edge.
  task automatic power_on(bit read_idcode);
    #0.05;
    fork
      begin
        tap_trst_n = 1'b0;
        tap_tms = 1'b1;
        repeat (TRST_CYCLES + 1) @(negedge tap_tck);
        #1.3;
        tap_trst_n = 1'b1;
        tap_armed = 1'b1;
        ir_now = IR_IDCODE;
        if (read_idcode)
          check_idcode_after_reset("power-on");
        else
          tap_idle(1);
      end
      begin
        rst_n = 1'b0;
        repeat (RESET_CYCLES + 16) @(posedge clk);
        #(period_ns * 0.41);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic core_reset_now(int cycles);
    rst_n = 1'b0;
    #(real'(cycles) * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
    core_reset_now(cycles);
    repeat (RESET_QUIET + 2) @(posedge clk);
  endtask

  // tap
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tdo = tap_tdo;
    if (tap_armed && $isunknown(tap_tdo))
      fail("tap_tdo unknown");
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  task automatic tap_idle(int cycles);
    bit unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_trst();
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    trst_cycle = cycle;
    tap_tms = 1'b1;
    repeat (TRST_CYCLES) begin
      @(negedge tap_tck);
      if (tap_tdo !== 1'b0)
        fail("tap_tdo not low during tap_trst_n");
    end
    #1.3;
    tap_trst_n = 1'b1;
    ir_now = IR_IDCODE;
  endtask

  task automatic tap_ir(input logic [3:0] ir, output logic [3:0] captured);
    bit b;
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, ir[i], b);
      captured[i] = b;
    end
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    ir_now = ir;
    if (captured !== IR_CAPTURE)
      fail($sformatf("IR captured %b, not %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_select(input logic [3:0] ir);
    logic [3:0] captured;
    if (ir_now !== ir)
      tap_ir(ir, captured);
  endtask

  // a DR scan from Run-Test/Idle back to it; the update event marks the edge into Update-DR
  task automatic tap_dr(int length);
    bit b;
    dr_out.delete();
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    capture_at = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, i < dr_in.size() ? dr_in[i] : 1'b0, b);
      dr_out.push_back(b);
    end
    tap_step(1'b1, 1'b0, b);
    update_at = cycle;
    -> tap_update;
    tap_step(1'b0, 1'b0, b);
  endtask

  function automatic void random_bits(int length);
    dr_in.delete();
    for (int i = 0; i < length; i++)
      dr_in.push_back(random_next() % 2);
  endfunction

  function automatic void zero_bits(int length);
    dr_in.delete();
    for (int i = 0; i < length; i++)
      dr_in.push_back(1'b0);
  endfunction

  function automatic logic [31:0] out_word(int first);
    logic [31:0] word;
    for (int i = 0; i < 32; i++)
      word[i] = dr_out[first + i];
    return word;
  endfunction

  task automatic check_idcode_after_reset(string phase);
    tap_idle(1);
    zero_bits(32);
    tap_dr(32);
    if (out_word(0) !== IDCODE)
      fail($sformatf("%s: IDCODE read 0x%08h after tap_trst_n, not 0x%08h", phase, out_word(0), IDCODE));
  endtask

  // checks that a scan of the selected register shows a path of the given length
  task automatic check_path(input logic [3:0] ir, input int length, input string what);
    tap_select(ir);
    random_bits(24);
    for (int i = 0; i < length; i++)
      dr_in.push_back(1'b0);
    tap_dr(length + 24);
    for (int i = 0; i < 24; i++)
      if (dr_out[length + i] !== dr_in[i])
        fail($sformatf("%s: the path is not %0d bits long (bit %0d)", what, length, i));
  endtask

  task automatic wir_load(input logic [WIR_BITS*NUM_SLICES-1:0] wir);
    tap_select(IR_WSP_WIR);
    dr_in.delete();
    for (int j = NUM_SLICES - 1; j >= 0; j--)
      for (int b = 0; b < WIR_BITS; b++)
        dr_in.push_back(wir[WIR_BITS*j + b]);
    tap_dr(WIR_BITS * NUM_SLICES);
  endtask

  // shifts a wrapper instruction and waits in Pause-DR, so that its update can be placed exactly
  task automatic wir_park(input logic [WIR_BITS*NUM_SLICES-1:0] wir);
    bit b;
    int i;
    tap_select(IR_WSP_WIR);
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    i = 0;
    for (int j = NUM_SLICES - 1; j >= 0; j--)
      for (int k = 0; k < WIR_BITS; k++) begin
        tap_step(i == WIR_BITS * NUM_SLICES - 1, wir[WIR_BITS*j + k], b);
        i++;
      end
    tap_step(1'b0, 1'b0, b);
  endtask

  task automatic wir_unpark();
    bit b;
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b1, 1'b0, b);
    update_at = cycle;
    -> tap_update;
    tap_step(1'b0, 1'b0, b);
  endtask

  function automatic logic [WIR_BITS*NUM_SLICES-1:0] wir_all(logic [2:0] code);
    return {NUM_SLICES{code}};
  endfunction

  // the status registers of the last count slices, which leave first
  task automatic status_read(int count);
    tap_select(IR_WSP_WDR);
    zero_bits(STATUS_BITS * count);
    tap_dr(STATUS_BITS * count);
    for (int k = 0; k < count; k++)
      for (int b = 0; b < STATUS_BITS; b++)
        status_value[NUM_SLICES - 1 - k][b] = dr_out[STATUS_BITS*k + b];
  endtask

  function automatic void check_status(int slice, bit aborted, bit done, bit check_fail, string phase);
    logic [STATUS_BITS-1:0] value;
    value = status_value[slice];
    if (value[26] !== aborted)
      fail($sformatf("%s: slice %0d aborted bit %b, expected %b (status 0x%07h)", phase, slice,
                     value[26], aborted, value));
    if (value[25] !== done)
      fail($sformatf("%s: slice %0d done bit %b, expected %b (status 0x%07h)", phase, slice,
                     value[25], done, value));
    if (check_fail && value[24:0] !== '0)
      fail($sformatf("%s: slice %0d memory BIST fail bits 0x%07h", phase, slice, value[24:0]));
  endfunction

  task automatic expect_test_records();
    for (int l = 0; l < NUM_SLICES; l++) begin
      test_expected[l] = 1'b1;
      test_seen[l] = 1'b0;
    end
  endtask

  // the limit allows for a full lane FIFO ahead of the TEST record; a run takes over 2,500 cycles
  task automatic wait_test_records(string phase);
    bit all_seen;
    do begin
      @(negedge clk);
      all_seen = 1'b1;
      for (int l = 0; l < NUM_SLICES; l++)
        all_seen &= test_seen[l];
      if (cycle - update_at > TEST_LIMIT)
        fail($sformatf("%s: not every lane sent TEST within %0d cycles of the BIST start", phase, TEST_LIMIT));
    end while (!all_seen);
    $display("%s: TEST on every lane by %0d cycles after the update", phase, cycle - update_at);
  endtask

  task automatic wait_bist_done(string phase);
    bit all_done;
    int polls;
    polls = 0;
    do begin
      status_read(NUM_SLICES);
      all_done = 1'b1;
      for (int j = 0; j < NUM_SLICES; j++)
        all_done &= status_value[j][25] === 1'b1;
      polls++;
      if (polls > 40)
        fail({phase, ": memory BIST never reported done"});
    end while (!all_done);
  endtask

  // serial scan through the tap
  task automatic scan_check();
    logic [WIR_BITS*NUM_SLICES-1:0] wir;
    bit b;
    bit pattern [64];
    int found;
    int length;
    int load_length;
    int part;
    int half;
    int first;
    bit all_zero;
    bit inverted;

    wir = wir_all(WIR_BYPASS);
    wir[WIR_BITS-1:0] = WIR_SERIAL_SCAN;
    wir_load(wir);
    judge_outputs = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(posedge clk);
    clock_enable = 1'b0;
    tap_select(IR_WSP_WDR);

    // the first visit finds the path length
    for (int i = 0; i < 64; i++)
      pattern[i] = random_next() % 2;
    dr_out.delete();
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    found = -1;
    all_zero = 1'b1;
    for (int i = 0; i < SCAN_LIMIT && found < 0; i++) begin
      tap_step(1'b0, i < 64 ? pattern[i] : 1'b0, b);
      dr_out.push_back(b);
      if (i >= NUM_SLICES && b !== 1'b0)
        all_zero = 1'b0;
      // a chain of scan flops with only an inverted output inverts when its length is odd
      for (int polarity = 0; polarity < 2 && found < 0 && i >= 63 + NUM_SLICES; polarity++) begin
        found = i - 63;
        inverted = polarity[0];
        for (int k = 0; k < 64; k++)
          if (dr_out[i - 63 + k] !== (pattern[k] ^ inverted))
            found = -1;
      end
    end
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);

    if (found < 0) begin
      if (!all_zero)
        fail($sformatf("serial scan: the pattern did not come back within %0d bits", SCAN_LIMIT));
      $display("serial scan: slice 0 sends a constant 0 on wso (open chain stubs), hold not checked");
    end else begin
      length = found - (NUM_SLICES - 1);
      $display("serial scan: slice 0 path of %0d bits between wsi and wso%s", length,
               inverted ? ", inverting" : "");
      if (length < 4)
        fail($sformatf("serial scan: path of %0d bits is too short to check its hold", length));
      // load a pattern with a pause in the middle, leave through Update-DR, unload in a new visit
      part = (length / 2 < 64) ? length / 2 : 64;
      load_length = part + (length - part) / 2;
      half = load_length / 2;
      tap_step(1'b1, 1'b0, b);
      tap_step(1'b0, 1'b0, b);
      tap_step(1'b0, 1'b0, b);
      for (int i = 0; i < load_length; i++) begin
        tap_step(i == half - 1 || i == load_length - 1, i < part ? pattern[i] : 1'b0, b);
        if (i == half - 1) begin
          tap_step(1'b0, 1'b0, b);
          repeat (8) tap_step(1'b0, 1'b0, b);
          tap_step(1'b1, 1'b0, b);
          tap_step(1'b0, 1'b0, b);
        end
      end
      tap_step(1'b1, 1'b0, b);
      tap_step(1'b0, 1'b0, b);
      tap_idle(8);

      dr_out.delete();
      tap_step(1'b1, 1'b0, b);
      tap_step(1'b0, 1'b0, b);
      tap_step(1'b0, 1'b0, b);
      for (int i = 0; i < found; i++) begin
        tap_step(i == found - 1, 1'b0, b);
        dr_out.push_back(b);
      end
      tap_step(1'b1, 1'b0, b);
      tap_step(1'b0, 1'b0, b);
      first = found - load_length;
      for (int k = 0; k < part; k++)
        if (dr_out[first + k] !== (pattern[k] ^ inverted))
          fail($sformatf("serial scan: bit %0d of the loaded pattern was lost outside Shift-DR", k));
    end

    clock_enable = 1'b1;
    repeat (4) @(posedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    judge_outputs = 1'b1;
    rst_n = 1'b1;
    repeat (RESET_QUIET + 2) @(posedge clk);
  endtask

  // core clock in test mode
  // With test_mode high the core runs on tck, so the port opens on the eighth
  // tck edge after rst_n. Under serial scan the gate passes only the Capture-DR
  // and Shift-DR edges, and with the TAP in Test-Logic-Reset it passes every edge.
  task automatic test_clock_check();
    logic [WIR_BITS*NUM_SLICES-1:0] wir;
    bit b;

    wir = wir_all(WIR_BYPASS);
    wir[WIR_BITS-1:0] = WIR_SERIAL_SCAN;
    wir_load(wir);
    judge_outputs = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    clock_enable = 1'b0;
    tap_select(IR_WSP_WDR);

    // serial scan in Run-Test/Idle holds the core
    @(negedge tap_tck);
    rst_n = 1'b1;
    for (int i = 0; i < 20; i++) begin
      tap_step(1'b0, 1'b0, b);
      if (s_axis_tready !== 1'b0)
        fail($sformatf("test mode: s_axis_tready %b in Run-Test/Idle under serial scan", s_axis_tready));
    end

    // the capture edge and every shift edge reach the core
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    for (int edges = 1; edges <= 12; edges++) begin
      tap_step(edges == 12, 1'b0, b);
      if (s_axis_tready !== (edges >= 8))
        fail($sformatf("test mode: s_axis_tready %b after %0d core edges in Capture-DR and Shift-DR",
                       s_axis_tready, edges));
    end
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);

    // the tap in Test-Logic-Reset opens the gate
    tap_trst();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge tap_tck);
    rst_n = 1'b1;
    for (int edges = 1; edges <= 12; edges++) begin
      @(negedge tap_tck);
      if (s_axis_tready !== (edges >= 8))
        fail($sformatf("test mode: s_axis_tready %b after %0d tck edges in Test-Logic-Reset",
                       s_axis_tready, edges));
    end
    tap_idle(1);

    rst_n = 1'b0;
    clock_enable = 1'b1;
    repeat (4) @(posedge clk);
    test_mode = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    judge_outputs = 1'b1;
    rst_n = 1'b1;
    repeat (RESET_QUIET + 2) @(posedge clk);
  endtask

  // runs
  task automatic run_traffic();
    host_enable = 1'b1;
    power_on(1'b0);
    wait_traffic(test_name);
    drain(400);
    check_credits_home(test_name);
  endtask

  // The held stream holds the parser in its first header while its slot-mate fills its buffer and
  // takes the bursts. Counts are judged only after the last burst, so that one run shows them all.
  task automatic run_bursts();
    int lane;
    int got;
    longint since;
    int earlier;
    string misses;
    string how;

    lane = burst_stream / 2;
    lane_steady[lane] = 1'b1;

    // the held stream takes the parser
    since = cycle;
    while (!(hold_active && credits[hold_stream] == CREDITS && cycle - last_credit[hold_stream] >= DROP_QUIET)) begin
      @(negedge clk);
      if (cycle - since > STALL_LIMIT)
        fail($sformatf("stream %0d: its credits never came back after its named beat", hold_stream));
    end

    // its slot-mate fills its buffer behind it
    burst_open = 1'b1;
    since = cycle;
    while (!(credits[burst_stream] == 0 && cycle - last_credit[burst_stream] >= FILL_QUIET)) begin
      @(negedge clk);
      if (cycle - since > STALL_LIMIT)
        fail($sformatf("stream %0d: the buffer never filled while stream %0d held the parser", burst_stream,
                       hold_stream));
    end

    misses = "";
    for (int i = 0; i < burst_count.size(); i++) begin
      how = burst_stalled[i] ? "into a stalled lane" : "back to back";
      if (burst_stalled[i]) begin
        lane_hold[lane] = 1'b1;
        lane_release[lane] = cycle + BURST_STALL;
        drain(BURST_LEAD);
      end
      earlier = dropped_seen[burst_stream];
      burst_left = burst_count[i];
      while (burst_left > 0 || (offer_active && offer_burst))
        @(negedge clk);
      since = cycle;
      while (lane_hold[lane] || cycle - since < BURST_SETTLE || cycle - last_dropped[burst_stream] < BURST_SETTLE)
        @(negedge clk);
      got = dropped_seen[burst_stream] - earlier;
      $display("stalls: stream %0d, %0d beats dropped %s, %0d DROPPED records", burst_stream, burst_count[i],
               how, got);
      if (got != burst_count[i])
        misses = {misses, $sformatf(", %0d DROPPED records for %0d beats dropped %s", got, burst_count[i], how)};
    end
    if (misses != "")
      fail($sformatf("stalls: stream %0d%s", burst_stream, misses));

    // both streams go on and decode
    hold_active = 1'b0;
    lane_steady[lane] = 1'b0;
  endtask

  // Drops wait for their DROPPED records behind a stalled lane while memory BIST starts on the
  // slice. The lane is released well after the start request has crossed to clk, so that no record
  // of the stopped slice can leave before BIST starts.
  task automatic run_test_stop();
    logic [WIR_BITS*NUM_SLICES-1:0] wir;
    int lane;
    longint taken;

    lane = test_stream / 2;
    while (!(drop_phase[test_stream] == DROP_TEST && !offer_active))
      @(negedge clk);

    // memory bist on this slice alone
    wir = wir_all(WIR_BYPASS);
    wir[WIR_BITS*lane +: WIR_BITS] = WIR_MBIST_RUN;
    test_expected[lane] = 1'b1;
    wir_load(wir);
    while (cycle - update_at < TEST_RELEASE)
      @(negedge clk);
    taken = longint'(exp_pos[2 * lane] + exp_pos[2 * lane + 1]);
    lane_steady[lane] = 1'b1;
    lane_hold[lane] = 1'b0;

    // one TEST record, then nothing
    while (!test_seen[lane]) begin
      @(negedge clk);
      if (cycle - update_at > TEST_RELEASE + TEST_LIMIT)
        fail($sformatf("stalls: lane %0d sent no TEST record within %0d cycles of its release", lane, TEST_LIMIT));
    end
    drain(TEST_LIMIT);
    $display("stalls: stream %0d, %0d beats dropped behind a stalled lane, then memory BIST on slice %0d: %0d records before TEST (%0d after the release), none after it",
             test_stream, test_drops, lane, exp_pos[2 * lane] + exp_pos[2 * lane + 1],
             longint'(exp_pos[2 * lane] + exp_pos[2 * lane + 1]) - taken);
  endtask

  task automatic run_stalls();
    host_enable = 1'b1;
    power_on(1'b0);
    fork
      wait_traffic("stalls");
      if (burst_stream >= 0)
        run_bursts();
      if (test_stream >= 0)
        run_test_stop();
    join
    drain(400);
    check_credits_home("stalls");
    if (drops_sent == 0)
      fail("stalls: no beat was sent without a credit");
    $display("stalls: every beat sent without a credit (%0d) was dropped", drops_sent);
  endtask

  // a core reset whose assertion is placed a number of clk cycles after the edge into Update-DR
  task automatic bist_start_with_reset(int offset_cycles);
    expect_test_records();
    fork
      wir_load(wir_all(WIR_MBIST_RUN));
      begin
        @(tap_update);
        #(real'(offset_cycles) * period_ns + 0.13);
        core_reset_now(RESET_CYCLES);
      end
    join
    repeat (RESET_QUIET + 2) @(posedge clk);
  endtask

  task automatic done_trial(int offset_cycles, output bit aborted);
    tap_trst();
    tap_idle(1);
    bist_start_with_reset(offset_cycles);
    wir_load(wir_all(WIR_MBIST_STATUS));
    status_read(1);
    aborted = status_value[NUM_SLICES - 1][26];
  endtask

  // core resets placed around the end of a run, where the done bit crosses to tck; the boundary
  // between aborted and not aborted is found by bisection and then walked in steps of four cycles
  task automatic done_sweep();
    longint update_cycle;
    longint before_cycle;
    longint seen_cycle;
    int low;
    int high;
    int middle;
    bit aborted;

    tap_trst();
    tap_idle(1);
    expect_test_records();
    wir_load(wir_all(WIR_MBIST_RUN));
    update_cycle = update_at;
    wir_load(wir_all(WIR_MBIST_STATUS));
    seen_cycle = update_cycle;
    do begin
      before_cycle = seen_cycle;
      status_read(1);
      seen_cycle = capture_at;
    end while (status_value[NUM_SLICES - 1][25] !== 1'b1 && seen_cycle - update_cycle < 20000);
    if (status_value[NUM_SLICES - 1][25] !== 1'b1)
      fail("done crossing: memory BIST never reported done");
    core_reset(RESET_CYCLES);
    low = int'(before_cycle - update_cycle) - RESET_CYCLES;
    high = int'(seen_cycle - update_cycle) + RESET_CYCLES;
    done_trial(low, aborted);
    if (!aborted)
      fail($sformatf("done crossing: a core reset %0d cycles after the BIST start did not set aborted", low));
    done_trial(high, aborted);
    if (aborted)
      fail($sformatf("done crossing: a core reset %0d cycles after the BIST start, past done, set aborted", high));
    while (high - low > 12) begin
      middle = (low + high) / 2;
      done_trial(middle, aborted);
      if (aborted)
        low = middle;
      else
        high = middle;
    end

    // the clocks drift by a few cycles over the sweep, so only the far ends are judged
    for (int k = low - 8; k <= high + 8; k += 4) begin
      done_trial(k, aborted);
      if (k <= low - 8 && !aborted)
        fail($sformatf("done crossing: a core reset %0d cycles after the BIST start, before done, left aborted clear", k));
      if (k >= high + 8 && aborted)
        fail($sformatf("done crossing: a core reset %0d cycles after the BIST start, after done, set aborted", k));
    end
    $display("done crossing: between %0d and %0d cycles after the BIST start", low, high);
  endtask

  task automatic run_resets();
    host_enable = 1'b1;
    stale_enable = 1'b1;
    power_on(1'b1);

    // core reset alone in mid-traffic
    wait_fraction(30);
    core_reset(RESET_CYCLES);
    wait_traffic("core reset alone");
    drain(200);
    check_credits_home("core reset alone");

    // tap reset alone in mid-traffic
    wir_load(wir_all(WIR_MBIST_STATUS));
    replay();
    wait_fraction(30);
    tap_trst();
    check_idcode_after_reset("tap reset alone");
    check_path(IR_WSP_WDR, NUM_SLICES, "wrapper bypass after tap_trst_n");
    wait_traffic("tap reset alone");
    drain(200);
    check_credits_home("tap reset alone");

    // both resets together in mid-traffic
    replay();
    wait_fraction(30);
    fork
      core_reset(RESET_CYCLES);
      begin
        @(posedge clk);
        tap_trst();
        check_idcode_after_reset("both resets");
      end
    join
    wait_traffic("both resets");
    drain(200);
    check_credits_home("both resets");

    // a core reset in every clk cycle around the start of memory bist
    host_enable = 1'b0;
    replay_on_reset = 1'b0;
    for (int k = START_FIRST; k <= START_LAST; k++) begin
      tap_trst();
      tap_idle(1);
      bist_start_with_reset(k);
      wir_load(wir_all(WIR_MBIST_STATUS));
      status_read((k == START_FIRST || k == START_LAST) ? NUM_SLICES : 1);
      for (int j = (k == START_FIRST || k == START_LAST) ? 0 : NUM_SLICES - 1; j < NUM_SLICES; j++)
        if (status_value[j][26] !== 1'b1)
          fail($sformatf("reset %0d cycles after the BIST start: slice %0d aborted bit not set", k, j));
    end
    $display("resets: start crossing swept from %0d to %0d cycles after the update", START_FIRST, START_LAST);

    // service after the sweeps
    tap_trst();
    tap_idle(1);
    host_enable = 1'b1;
    replay_on_reset = 1'b1;
    core_reset(RESET_CYCLES);
    wait_traffic("after the sweeps");
    drain(200);
    check_credits_home("after the sweeps");
  endtask

  task automatic run_tap();
    logic [3:0] captured;
    int bits;

    host_enable = 1'b0;
    stale_enable = 1'b1;
    replay_on_reset = 1'b1;
    power_on(1'b1);

    // tap registers
    tap_ir(IR_BYPASS, captured);
    check_path(IR_BYPASS, 1, "BYPASS");
    random_bits(16);
    tap_dr(17);
    if (dr_out[0] !== 1'b0)
      fail("BYPASS did not capture 0");
    tap_ir(4'h7, captured);
    check_path(4'h7, 1, "unused instruction 0x7");
    tap_ir(IR_IDCODE, captured);
    zero_bits(32);
    tap_dr(32);
    if (out_word(0) !== IDCODE)
      fail($sformatf("IDCODE read 0x%08h", out_word(0)));
    check_path(IR_WSP_WIR, WIR_BITS * NUM_SLICES, "WSP_WIR");
    check_path(IR_WSP_WDR, NUM_SLICES, "WSP_WDR in WS_BYPASS");
    wir_load(wir_all(WIR_MBIST_STATUS));
    check_path(IR_WSP_WDR, STATUS_BITS * NUM_SLICES, "WSP_WDR in MBIST_STATUS");
    status_read(NUM_SLICES);
    for (int j = 0; j < NUM_SLICES; j++)
      check_status(j, 1'b0, 1'b0, 1'b0, "status after reset");

    // memory bist in mid-traffic, with a tap reset during the run
    wir_park(wir_all(WIR_MBIST_RUN));
    host_enable = 1'b1;
    wait_fraction(30);
    expect_test_records();
    wir_unpark();
    wait_test_records("memory BIST in mid-traffic");
    if (records_delivered() >= record_count)
      fail("memory BIST started after the traffic had ended");
    $display("tap: memory BIST stopped every slice with %0d of %0d records delivered",
             records_delivered(), record_count);
    tap_trst();
    tap_idle(1);
    wir_load(wir_all(WIR_MBIST_STATUS));
    wait_bist_done("memory BIST in mid-traffic");
    for (int j = 0; j < NUM_SLICES; j++)
      check_status(j, 1'b0, 1'b1, 1'b1, "memory BIST");
    drain(100);
    $display("tap: memory BIST passed on every slice at cycle %0d", cycle);

    // rst_n restores service and keeps the wrapper instruction and status
    core_reset(RESET_CYCLES);
    wait_traffic("service after memory BIST");
    drain(200);
    check_credits_home("service after memory BIST");
    status_read(NUM_SLICES);
    for (int j = 0; j < NUM_SLICES; j++)
      check_status(j, 1'b0, 1'b1, 1'b1, "status kept over a core reset");

    // a core reset during a run sets aborted, and only tap_trst_n clears it
    host_enable = 1'b0;
    replay_on_reset = 1'b0;
    expect_test_records();
    wir_load(wir_all(WIR_MBIST_RUN));
    drain(600);
    core_reset(RESET_CYCLES);
    wir_load(wir_all(WIR_MBIST_STATUS));
    status_read(NUM_SLICES);
    for (int j = 0; j < NUM_SLICES; j++)
      check_status(j, 1'b1, 1'b0, 1'b0, "a core reset during memory BIST");
    tap_trst();
    check_idcode_after_reset("tap reset after an aborted run");
    wir_load(wir_all(WIR_MBIST_STATUS));
    status_read(NUM_SLICES);
    for (int j = 0; j < NUM_SLICES; j++)
      check_status(j, 1'b0, 1'b0, 1'b0, "tap_trst_n after an aborted run");

    // core resets around the end of a run
    done_sweep();
    tap_trst();
    tap_idle(1);

    // serial scan
    scan_check();
    test_clock_check();
    wir_load(wir_all(WIR_BYPASS));
  endtask

  // rst_n falls just after an edge at which a beat can be taken, a record stands on a lane and a
  // credit pulse is out, and the three must be quiet before the next edge and through the reset
  task automatic reset_after_edge();
    int searched;
    longint edge_cycle;
    searched = 0;
    do begin
      @(posedge clk);
      #(EDGE_SAMPLE_NS);
      searched++;
      if (searched > EDGE_SEARCH)
        fail($sformatf("no edge with s_axis_tready, a lane record and a credit pulse in %0d cycles", EDGE_SEARCH));
    end while (!(s_axis_tready === 1'b1 && |sym_valid === 1'b1 && |s_axis_credit === 1'b1));
    edge_cycle = cycle;
    #(EDGE_RESET_NS - EDGE_SAMPLE_NS);
    rst_n = 1'b0;
    $display("reset_timing: rst_n falls %0.1f ns after the edge of cycle %0d (sym_valid %b, s_axis_credit %b)",
             EDGE_RESET_NS, edge_cycle, sym_valid, s_axis_credit);

    for (int k = 1; k <= RESET_TAKES; k++) begin
      @(negedge clk);
      #(period_ns / 2.0 - EDGE_MARGIN_NS);
      if (s_axis_tready !== 1'b0 || sym_valid !== '0 || s_axis_credit !== '0)
        fail($sformatf("rst_n fell %0.1f ns after the edge of cycle %0d: before edge %0d of the reset (%0.3f ns) s_axis_tready %b, sym_valid %b, s_axis_credit %b",
                       EDGE_RESET_NS, edge_cycle, k, $realtime, s_axis_tready, sym_valid, s_axis_credit));
    end
    repeat (RESET_CYCLES - RESET_TAKES) @(posedge clk);
    #(EDGE_RESET_NS);
    rst_n = 1'b1;
    repeat (RESET_QUIET + 2) @(posedge clk);
  endtask

  // a run with a core reset placed offset_ns after the edge into Update-DR; returns the last
  // slice's status
  task automatic bist_reset_trial(input real offset_ns, output logic [STATUS_BITS-1:0] status);
    tap_trst();
    tap_idle(1);
    expect_test_records();
    fork
      wir_load(wir_all(WIR_MBIST_RUN));
      begin
        @(tap_update);
        #(offset_ns);
        core_reset_now(RESET_CYCLES);
      end
    join
    repeat (RESET_QUIET + 2) @(posedge clk);
    wir_load(wir_all(WIR_MBIST_STATUS));
    status_read(1);
    status = status_value[NUM_SLICES - 1];

    // a finished run reports its fail bits whenever the reset came
    if (status[25] === 1'b1 && status[24:0] !== STUCK_FAIL)
      fail($sformatf("memory BIST: a core reset %0.2f ns after the update of MBIST_RUN, at the end of the run, left done 1 with fail bits 0x%07h, not 0x%07h (status 0x%07h)",
                     offset_ns, status[24:0], STUCK_FAIL, status));
    if (status[25] !== 1'b1 && status[26] !== 1'b1)
      fail($sformatf("memory BIST: a core reset %0.2f ns after the update of MBIST_RUN left neither done nor aborted (status 0x%07h)",
                     offset_ns, status));
  endtask

  // Every fakeram7_256x32 (macros 22 to 24) holds a stuck cell in this run. The end of a run is
  // found from the boundary between aborted and finished runs, and resets then fall across the
  // two tck periods in which done crosses to the wrapper.
  task automatic done_window_sweep();
    longint update_cycle;
    longint before_cycle;
    longint seen_cycle;
    real low;
    real high;
    real middle;
    real offset;
    logic [STATUS_BITS-1:0] status;

    // a run without a reset reports the stuck cells
    tap_trst();
    tap_idle(1);
    expect_test_records();
    wir_load(wir_all(WIR_MBIST_RUN));
    update_cycle = update_at;
    wir_load(wir_all(WIR_MBIST_STATUS));
    seen_cycle = update_cycle;
    do begin
      before_cycle = seen_cycle;
      status_read(1);
      seen_cycle = capture_at;
    end while (status_value[NUM_SLICES - 1][25] !== 1'b1 && seen_cycle - update_cycle < 20000);
    check_status(NUM_SLICES - 1, 1'b0, 1'b1, 1'b0, "memory BIST with stuck cells");
    if (status_value[NUM_SLICES - 1][24:0] !== STUCK_FAIL)
      fail($sformatf("memory BIST with stuck cells: fail bits 0x%07h, not 0x%07h", status_value[NUM_SLICES - 1][24:0],
                     STUCK_FAIL));
    core_reset(RESET_CYCLES);

    // boundary
    low = real'(before_cycle - update_cycle - RESET_CYCLES) * period_ns;
    high = real'(seen_cycle - update_cycle + RESET_CYCLES) * period_ns;
    bist_reset_trial(low, status);
    if (status[26] !== 1'b1)
      fail($sformatf("done crossing: a core reset %0.2f ns after the BIST start did not set aborted", low));
    bist_reset_trial(high, status);
    if (status[25] !== 1'b1)
      fail($sformatf("done crossing: a core reset %0.2f ns after the BIST start, past done, lost done", high));
    while (high - low > 1.5) begin
      middle = (low + high) / 2.0;
      bist_reset_trial(middle, status);
      if (status[25] === 1'b1)
        high = middle;
      else
        low = middle;
    end
    $display("done crossing: runs end between %0.2f and %0.2f ns after the update", low, high);

    // the crossing window, in steps of 1.5 ns from just before the boundary
    for (int k = 0; k < WINDOW_STEPS; k++) begin
      offset = high - 1.0 + 1.5 * real'(k);
      bist_reset_trial(offset, status);
      if (status[25] !== 1'b1 && offset > high + 3.0 * period_ns)
        fail($sformatf("done crossing: a core reset %0.2f ns after the update, %0.2f ns after the end of the run, left done 0 (status 0x%07h)",
                       offset, offset - high, status));
    end
    $display("done crossing: %0d core resets from 1.0 ns before to %0.1f ns after the end of the run",
             WINDOW_STEPS, 1.5 * real'(WINDOW_STEPS - 1) - 1.0);
  endtask

  task automatic run_reset_timing();
    host_enable = 1'b1;
    power_on(1'b1);

    // resets just after an edge in mid-traffic
    for (int k = 0; k < EDGE_RESETS; k++) begin
      wait_fraction(5 + 10 * k);
      reset_after_edge();
    end
    wait_traffic("resets after an edge");
    drain(200);
    check_credits_home("resets after an edge");

    // core resets at the end of memory BIST
    host_enable = 1'b0;
    replay_on_reset = 1'b0;
    done_window_sweep();
  endtask

  // figures
  function automatic longint at(int s, int position);
    if (position < 0 || position >= deliver_cycle[s].size())
      return -1;
    return deliver_cycle[s][position];
  endfunction

  function automatic int nsym(int s, int position);
    return int'(record_mem[expected[s][position]][67:64]);
  endfunction

  task automatic workload_figures();
    int mark_first [NUM_STREAMS];
    int mark_last [NUM_STREAMS];
    bit marked [NUM_STREAMS];
    int s;
    int a;
    int b;
    longint start;
    longint stop;
    longint symbols;
    real rate;
    real worst;
    int measured;
    real per_literal;
    real slowest;

    for (int i = 0; i < NUM_STREAMS; i++)
      marked[i] = 1'b0;
    for (int i = 1; i <= int'(mark_mem[0]); i++) begin
      s = int'(mark_mem[i][63:56]);
      if (s >= NUM_STREAMS || int'(mark_mem[i][31:0]) >= expected[s].size() ||
          mark_mem[i][55:32] > mark_mem[i][31:0])
        fail($sformatf("marks.hex entry %0d is out of range", i));
      marked[s] = 1'b1;
      mark_first[s] = int'(mark_mem[i][55:32]);
      mark_last[s] = int'(mark_mem[i][31:0]);
    end

    worst = 1.0e9;
    measured = 0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      a = 2 * k;
      b = 2 * k + 1;
      if (!marked[a] || !marked[b])
        continue;
      start = at(a, mark_first[a]) > at(b, mark_first[b]) ? at(a, mark_first[a]) : at(b, mark_first[b]);
      stop = at(a, mark_last[a]) < at(b, mark_last[b]) ? at(a, mark_last[a]) : at(b, mark_last[b]);
      if (stop - start < 16) begin
        $display("workload: the marked ranges of slice %0d overlap for only %0d cycles", k, stop - start);
        continue;
      end
      symbols = 0;
      for (int j = mark_first[a]; j <= mark_last[a]; j++)
        if (at(a, j) > start && at(a, j) <= stop)
          symbols += nsym(a, j);
      for (int j = mark_first[b]; j <= mark_last[b]; j++)
        if (at(b, j) > start && at(b, j) <= stop)
          symbols += nsym(b, j);
      rate = real'(symbols) / real'(stop - start);
      $display("workload: slice %0d, %0d symbols in %0d cycles (%0d to %0d), %0.3f a cycle", k, symbols,
               stop - start, start, stop, rate);
      measured++;
      if (rate < worst)
        worst = rate;
    end
    if (measured == 0)
      fail("workload: no slice had both streams inside their marked ranges at once");
    $display("workload: the lowest of %0d slices", measured);
    $display("FIGURE slice_symbols_per_cycle %0.3f", worst);

    slowest = 0.0;
    measured = 0;
    for (int i = 1; i <= int'(literal_mem[0]); i++) begin
      s = int'(literal_mem[i][63:56]);
      a = int'(literal_mem[i][55:32]);
      b = int'(literal_mem[i][31:0]);
      if (s >= NUM_STREAMS || b >= expected[s].size() || b <= a)
        fail($sformatf("literals.hex entry %0d is out of range", i));
      per_literal = real'(at(s, b) - at(s, a)) / real'(b - a);
      measured++;
      if (per_literal > slowest)
        slowest = per_literal;
    end
    if (measured == 0)
      fail("workload: no run of literals to measure");
    $display("workload: the slowest of %0d literal runs", measured);
    $display("FIGURE literal_cycles %0.2f", slowest);
  endtask

  task automatic literal_loop_figure();
    int events;
    int over;
    int worst_stream;
    int worst_index;
    longint worst;
    longint cycles;
    logic [SYM_W-1:0] next;
    events = 0;
    over = 0;
    worst = 0;
    worst_stream = 0;
    worst_index = 0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int i = 0; i + 1 < expected[s].size(); i++) begin
        if (loop_marked && !loop_mark[s].exists(i))
          continue;
        if (return_cycle[s][i] < 0 || !return_alone[s][i])
          continue;
        if (return_cycle[s][i] - deliver_cycle[s][i] < LOOP_MIN_WAIT)
          continue;
        next = record_mem[expected[s][i + 1]][63:16];
        if (next[46:45] != KIND_LITERAL || nsym(s, i + 1) == 0)
          continue;
        if (deliver_cycle[s][i + 1] <= return_cycle[s][i])
          continue;
        cycles = deliver_cycle[s][i + 1] - return_cycle[s][i];
        events++;
        if (cycles > 15)
          over++;
        if (cycles > worst) begin
          worst = cycles;
          worst_stream = s;
          worst_index = i;
        end
      end
    end
    if (events == 0)
      fail("literal_loop: no return was followed by a literal of its stream");
    if (loop_marked)
      $display("literal_loop: %0d copies named in marks.hex", int'(mark_mem[0]));
    else
      $display("literal_loop: no marks.hex, so every copy of every stream is measured");
    $display("literal_loop: %0d measured returns, %0d over 15 cycles, the longest after record %0d of stream %0d (copy at cycle %0d, return at %0d, literal at %0d)",
             events, over, worst_index, worst_stream, deliver_cycle[worst_stream][worst_index],
             return_cycle[worst_stream][worst_index], deliver_cycle[worst_stream][worst_index + 1]);
    $display("FIGURE literal_loop_cycles %0d", worst);
  endtask

  task automatic final_checks();
    int ends;
    int expected_ends;
    logic [SYM_W-1:0] record;
    ends = 0;
    expected_ends = 0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      ends += stream_ends[s];
      for (int i = 0; i < expected[s].size(); i++) begin
        record = record_mem[expected[s][i]][63:16];
        if (record[46:45] == KIND_STATUS && record[44:40] == ST_STREAM_END)
          expected_ends++;
      end
    end
    $display("%0d records taken, %0d STREAM_END records over %0d core resets (%0d per pass), %0d cycles",
             records_seen, ends, core_resets, expected_ends, cycle);
    if (stray_beats.size() > 0)
      $display("%0d beats with a tid beyond stream %0d sent, none seen again", strays_sent,
               NUM_STREAMS - 1);
  endtask

  initial begin
    setup();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      credits[s] = CREDITS;
      last_credit[s] = 0;
      drop_phase[s] = DROP_NONE;
      drop_left[s] = 0;
      drop_since[s] = 0;
      exp_pos[s] = 0;
      copies_out[s] = 0;
      stop_phase[s] = 0;
      stream_ends[s] = 0;
      pace_next[s] = 0;
      dropped_seen[s] = 0;
      last_dropped[s] = 0;
    end
    for (int l = 0; l < NUM_SLICES; l++) begin
      lane_hold[l] = 1'b0;
      lane_release[l] = -1;
      lane_record[l] = 0;
      return_next[l] = 0;
      return_trickle[l] = 1'b0;
      stall_left[l] = 0;
      offered_valid[l] = 1'b0;
      offered_data[l] = '0;
      test_expected[l] = 1'b0;
      test_seen[l] = 1'b0;
      lane_quiet[l] = 1'b0;
      test_cycle[l] = 0;
      lane_steady[l] = 1'b0;
    end
    bench_ready = 1'b1;

    case (test_name)
      "stalls": run_stalls();
      "resets": run_resets();
      "tap":    run_tap();
      "reset_timing": run_reset_timing();
      default:  run_traffic();
    endcase

    final_checks();
    if (test_name == "workload")
      workload_figures();
    if (test_name == "literal_loop")
      literal_loop_figure();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
