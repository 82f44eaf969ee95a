// =============================================================================
// so_cluster_tb.sv : self-checking testbench of the partition
// =============================================================================

`timescale 1ns / 1ps

module so_cluster_tb;

  import so_pkg::LANES;

  // ===========================================================================
  // Limits and case format
  // ===========================================================================

  localparam int WORD_SLOTS     = 16 / LANES;
  localparam int PEAK_DWORDS    = 4 * LANES;
  localparam int CREDITS        = 64;
  localparam int EARLY_BEATS    = 2;
  localparam int RELEASE_CYCLES = 32;
  localparam int STALL_CYCLES   = 3000;
  localparam int EDGE_LIMIT     = 400000;
  localparam int MAX_ERRORS     = 10;
  localparam int RATE_MIN_PCT   = 95;

  // Below 4 lanes a four-dword attribute takes two chunks, so the packers
  // and not the banks bound the intake rate, and its bar falls in proportion.
  localparam int  ATTRIBUTE_CHUNKS = (4 + LANES - 1) / LANES;
  localparam real INTAKE_MIN_PCT   = real'(RATE_MIN_PCT) / ATTRIBUTE_CHUNKS;
  localparam int INITIAL_RESET  = 8;

  localparam int STIM_DEPTH   = 1 << 16;
  localparam int GOLDEN_DEPTH = 1 << 18;
  localparam int PRIMITIVE_DEPTH   = 1 << 14;
  localparam int PHASE_DEPTH  = 64;
  localparam int LOAD_DEPTH   = 1024;
  localparam int QUEUE_DEPTH  = 256;

  localparam logic [3:0] RECORD_END   = 4'h0;
  localparam logic [3:0] RECORD_LOAD  = 4'h1;
  localparam logic [3:0] RECORD_CFG   = 4'h2;
  localparam logic [3:0] RECORD_PRIMITIVE  = 4'h3;
  localparam logic [3:0] RECORD_PHASE = 4'h4;
  localparam logic [3:0] RECORD_WINDOW = 4'h5;

  localparam int NORMAL       = 0;
  localparam int DRAIN        = 1;
  localparam int RATE         = 2;
  localparam int CREDIT_LIMIT = 3;

  localparam int SCRAMBLE      = 1;
  localparam int WAIT_LOADS    = 2;
  localparam int CFG_GAPS      = 4;
  localparam int RESET_CREDITS = 8;
  localparam int CREDIT_BURSTS = 16;

  localparam logic [5:0] ADDRESS_DRAW = 6'd36;

  // ===========================================================================
  // Partition
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         att_valid;
  logic         att_ready;
  logic [127:0] att_data;
  logic [15:0]  att_seq;
  logic [15:0]  att_draw;
  logic         att_last_attr;
  logic         att_last_vtx;
  logic         cfg_valid;
  logic         cfg_set;
  logic [5:0]   cfg_addr;
  logic [15:0]  cfg_data;
  logic [1:0][15:0] cfg_win_start;
  logic [1:0][15:0] cfg_win_end;
  logic [1:0]   cfg_win_wrap;
  logic [1:0]   cfg_win_all;
  logic         out_valid;
  logic [511:0] out_data;
  logic [15:0]  out_strb;
  logic [19:0]  out_count;
  logic [15:0]  out_seq;
  logic [1:0]   out_nvert;
  logic         out_last;
  logic         out_credit;

  so_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .att_valid     (att_valid),
    .att_ready     (att_ready),
    .att_data      (att_data),
    .att_seq       (att_seq),
    .att_draw      (att_draw),
    .att_last_attr (att_last_attr),
    .att_last_vtx  (att_last_vtx),
    .cfg_valid     (cfg_valid),
    .cfg_set       (cfg_set),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_win_start (cfg_win_start),
    .cfg_win_end   (cfg_win_end),
    .cfg_win_wrap  (cfg_win_wrap),
    .cfg_win_all   (cfg_win_all),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_strb      (out_strb),
    .out_count     (out_count),
    .out_seq       (out_seq),
    .out_nvert     (out_nvert),
    .out_last      (out_last),
    .out_credit    (out_credit)
  );

  // ===========================================================================
  // Clock
  // ===========================================================================

  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ===========================================================================
  // Case memories and their index
  // ===========================================================================

  logic [63:0] stimulus   [0:STIM_DEPTH-1];
  logic [63:0] golden [0:GOLDEN_DEPTH-1];

  int phase_count;
  int phase_record     [0:PHASE_DEPTH-1];
  int phase_first      [0:PHASE_DEPTH-1];
  int phase_end        [0:PHASE_DEPTH-1];
  int phase_load_first [0:PHASE_DEPTH-1];
  int phase_load_end   [0:PHASE_DEPTH-1];

  int primitive_count;
  int primitive_record [0:PRIMITIVE_DEPTH-1];
  int primitive_golden [0:PRIMITIVE_DEPTH-1];
  int primitive_load   [0:PRIMITIVE_DEPTH-1];

  // each load's draw window as the top holds it, and its primitives
  int          load_count;
  int          load_record       [0:LOAD_DEPTH-1];
  logic [15:0] load_window_first [0:LOAD_DEPTH-1];
  longint      load_window_count [0:LOAD_DEPTH-1];
  int          load_primitives   [0:LOAD_DEPTH-1];
  int          load_window_waits [0:LOAD_DEPTH-1];

  function automatic int primitive_vertices(int p);
    return int'(stimulus[primitive_record[p]][59:58]);
  endfunction

  function automatic int primitive_attributes(int p, int v);
    logic [63:0] r;
    r = stimulus[primitive_record[p]];
    if (v == 0)
      return int'(r[55:51]) + 1;
    if (v == 1)
      return int'(r[50:46]) + 1;
    return int'(r[45:41]) + 1;
  endfunction

  function automatic logic [15:0] primitive_draw(int p);
    return stimulus[primitive_record[p]][31:16];
  endfunction

  function automatic logic [15:0] primitive_seq(int p);
    return stimulus[primitive_record[p]][15:0];
  endfunction

  function automatic int golden_count(int p, int b);
    logic [63:0] header;
    header = golden[primitive_golden[p]];
    return int'(header[16 + 11 * b +: 11]);
  endfunction

  // Dword c of attribute a of vertex v of primitive p, as sent on att_data.
  // The fields make a misplaced dword name its source in the failure line.
  function automatic logic [31:0] dword_value(int p, int v, int a, int c);
    logic [31:0] index;
    logic [31:0] mix;
    index = p;
    mix = p * 5 + a * 3 + c + v * 7;
    return {index[15:0], v[1:0], a[4:0], c[1:0], mix[6:0]};
  endfunction

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string test_name;
  int    seed;
  int    error_count;
  int    edge_count;
  int    last_progress;
  int    resets;
  logic [31:0] random_state;

  // outputs as seen at the coming rising edge
  logic         seen_att_ready;
  logic         seen_out_valid;
  logic [511:0] seen_out_data;
  logic [15:0]  seen_out_strb;
  logic [19:0]  seen_out_count;
  logic [15:0]  seen_out_seq;
  logic [1:0]   seen_out_nvert;
  logic         seen_out_last;

  // reset tracking
  logic rst_drive;
  bit   armed;
  bit   in_reset;
  bit   low_required;
  bit   ready_required;
  bit   reset_credit_pulses;
  int   pending_phase;

  // phase in progress
  int current_phase;
  int phase_kind;
  int phase_gap;
  int phase_flags;
  int credit_delay;

  // draw sets as written over cfg_
  bit          set_valid   [0:1];
  logic [15:0] set_draw    [0:1];
  int          set_pending [0:1];
  int          set_load    [0:1];

  // Sequence window of each set's draw. The start moves past a primitive
  // when its last word is taken, which lags the top's start of it, and the
  // window closes when the last primitive of its load has left.
  int          window_load       [0:1];
  logic [15:0] window_start      [0:1];
  longint      window_left       [0:1];
  int          window_unreceived [0:1];

  // word checker
  int check_primitive;
  int check_end;
  int word_position [0:3];
  int words_in_primitive;

  // beat driver
  bit          beat_enabled;
  bit          beat_on;
  bit          beat_taken;
  int          beat_primitive;
  int          beat_end;
  int          beat_vertex;
  int          beat_attribute;
  int          gap_left;
  int          wait_loads_count;
  int          early_beats;
  int          early_load;
  bit          early_valid;

  // configuration driver
  int          load_next;
  int          load_end;
  bit          load_busy;
  int          load_write;
  int          load_left;
  int          hold_count;
  int          draw_write_primitives;
  bit          draw_write_release;
  bit          draw_write_window;
  int          draw_write_load;
  bit          release_armed;
  logic [15:0] release_draw;
  int          release_deadline;

  // top model: word queue returning one credit per word
  int credit_due [0:QUEUE_DEPTH-1];
  int credit_head;
  int credit_queued;
  int credit_last_due;
  bit credits_enabled;
  int outstanding;

  // statistics
  longint word_total;
  longint dword_total;
  longint beat_total;
  longint primitives_checked;
  int     most_outstanding;
  int     last_word_edge;
  int     last_beat_edge;
  longint drain_dwords;
  longint drain_cycles;
  longint rate_beats;
  longint rate_cycles;
  realtime activity_from;
  realtime activity_to;

  // ===========================================================================
  // Utilities
  // ===========================================================================

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  function automatic string window_text(int s);
    if (window_load[s] < 0)
      return "empty";
    return $sformatf("from %h, %0d numbers", window_start[s], window_left[s]);
  endfunction

  task automatic finish_run();
    real pct;
    $display("summary: %0d primitives checked, %0d words, %0d dwords, %0d beats, %0d resets, %0d edges, at most %0d words in flight",
             primitives_checked, word_total, dword_total, beat_total, resets, edge_count,
             most_outstanding);
    if (drain_cycles > 0) begin
      pct = 100.0 * drain_dwords / (PEAK_DWORDS * drain_cycles);
      $display("FIGURE pack_rate_pct %0.1f", pct);
      $display("FIGURE activity_from_ns %0.1f", activity_from);
      $display("FIGURE activity_to_ns %0.1f", activity_to);
      if (pct < RATE_MIN_PCT && error_count < MAX_ERRORS) begin
        error_count++;
        $display("BENCH FAIL pack rate %0.1f%% is below %0d%%", pct, RATE_MIN_PCT);
      end
    end
    if (rate_cycles > 0) begin
      pct = 100.0 * rate_beats / rate_cycles;
      $display("FIGURE intake_rate_pct %0.1f", pct);
      if (pct < INTAKE_MIN_PCT && error_count < MAX_ERRORS) begin
        error_count++;
        $display("BENCH FAIL intake rate %0.1f%% is below %0.1f%%", pct, INTAKE_MIN_PCT);
      end
    end
    $display("FIGURE cycles %0d", edge_count);
    if (error_count != 0)
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL %s edge %0d (%0.3f ns): %s", test_name, edge_count, $realtime, message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic show_state();
    $display("  phase %0d, beat primitive %0d of %0d (vertex %0d, attribute %0d, valid %0d, draw %h)",
             current_phase, beat_primitive, beat_end, beat_vertex, beat_attribute, beat_on,
             beat_primitive < beat_end ? primitive_draw(beat_primitive) : 16'h0);
    $display("  words due for primitive %0d of %0d, sets %0d:%h (%0d left) %0d:%h (%0d left)",
             check_primitive, check_end, set_valid[0], set_draw[0], set_pending[0],
             set_valid[1], set_draw[1], set_pending[1]);
    $display("  load %0d of %0d (busy %0d), %0d words in flight, %0d credits queued",
             load_next, load_end, load_busy, outstanding, credit_queued);
    for (int s = 0; s < 2; s++)
      $display("  set %0d: load %0d, window of load %0d from %h, %0d numbers, %0d primitives left",
               s, set_load[s], window_load[s], window_start[s], window_left[s],
               window_unreceived[s]);
  endtask

  // ===========================================================================
  // Case loading
  // ===========================================================================

  task automatic load_case();
    string base;
    int i;
    int g;
    int total;
    int owner [0:1];
    logic [63:0] r;

    // unwritten words decode as bad records, so a missing file cannot pass
    for (i = 0; i < STIM_DEPTH; i++)
      stimulus[i] = '1;
    for (i = 0; i < GOLDEN_DEPTH; i++)
      golden[i] = '1;
    // A four-dword attribute takes two chunks at 3 lanes, so the drain at 3
    // lanes declares attributes of three components.
    if (test_name == "random")
      base = $sformatf("tests/cases/cluster/random_seed%0d", seed);
    else if (test_name == "workload" && LANES == 3)
      base = "tests/cases/cluster/workload_lanes3";
    else
      base = $sformatf("tests/cases/cluster/%s", test_name);
    $readmemh({base, ".stimulus.hex"}, stimulus);
    $readmemh({base, ".golden.hex"}, golden);

    phase_count = 0;
    primitive_count = 0;
    load_count = 0;
    i = 0;
    g = 0;
    forever begin
      if (i >= STIM_DEPTH) begin
        fail({base, ".stimulus.hex has no end record"});
        finish_run();
      end
      r = stimulus[i];
      if (r[63:60] == RECORD_END || r[63:60] == RECORD_PHASE) begin
        if (phase_count > 0) begin
          phase_end[phase_count - 1] = primitive_count;
          phase_load_end[phase_count - 1] = load_count;
        end
        if (r[63:60] == RECORD_END)
          break;

        // a reset before the phase empties both sets
        if (phase_count == 0 || r[39:32] != 0 || stimulus[phase_record[phase_count - 1]][31:16] != 0) begin
          owner[0] = -1;
          owner[1] = -1;
        end
        phase_record[phase_count] = i;
        phase_first[phase_count] = primitive_count;
        phase_load_first[phase_count] = load_count;
        phase_count++;
        i++;
      end else if (r[63:60] == RECORD_LOAD && phase_count > 0) begin
        load_record[load_count] = i;
        i += 1 + int'(r[21:16]);
        if (stimulus[i][63:60] != RECORD_WINDOW) begin
          fail($sformatf("%s.stimulus.hex: load at %0d has no window record", base, load_record[load_count]));
          finish_run();
        end
        load_window_first[load_count] = stimulus[i][15:0];
        load_window_count[load_count] = longint'(stimulus[i][59:16]);
        load_primitives[load_count] = 0;
        load_window_waits[load_count] = 0;
        if (r[56])
          owner[r[32]] = load_count;
        load_count++;
        i++;
      end else if (r[63:60] == RECORD_PRIMITIVE && phase_count > 0) begin
        if (owner[r[16]] < 0 || stimulus[load_record[owner[r[16]]]][47:32] != r[31:16]) begin
          fail($sformatf("%s.stimulus.hex: primitive at %0d has no load of its draw", base, i));
          finish_run();
        end
        primitive_load[primitive_count] = owner[r[16]];
        load_primitives[owner[r[16]]]++;
        primitive_record[primitive_count] = i;
        primitive_golden[primitive_count] = g;
        if (golden[g][63:62] != 2'b11 || golden[g][15:0] != r[15:0]
            || golden[g][61:60] != r[59:58]) begin
          fail($sformatf("%s.golden.hex is out of step with the stimulus at primitive %0d",
                         base, primitive_count));
          finish_run();
        end
        total = 0;
        for (int b = 0; b < 4; b++)
          total += golden_count(primitive_count, b);
        g += 1 + total;
        primitive_count++;
        i++;
      end else begin
        fail($sformatf("%s.stimulus.hex: bad record %h at %0d", base, r, i));
        finish_run();
      end
    end
    if (phase_count == 0 || primitive_count == 0) begin
      fail({base, " holds no primitive"});
      finish_run();
    end
    $display("case %s: %0d phases, %0d loads, %0d primitives, %0d golden dwords", base,
             phase_count, load_count, primitive_count, g - primitive_count);
  endtask

  // ===========================================================================
  // Phase arming and reset of the bench's own state
  // ===========================================================================

  task automatic arm_phase(input int ph);
    logic [63:0] r;
    r = stimulus[phase_record[ph]];
    current_phase = ph;
    phase_kind = int'(r[59:56]);
    phase_gap = int'(r[55:48]);
    credit_delay = int'(r[47:40]);
    phase_flags = int'(r[7:0]);
    credits_enabled = !(phase_kind == DRAIN || phase_kind == CREDIT_LIMIT);

    check_primitive = phase_first[ph];
    check_end = phase_end[ph];
    for (int b = 0; b < 4; b++)
      word_position[b] = 0;
    words_in_primitive = 0;

    beat_on = 1'b0;
    beat_taken = 1'b0;
    beat_primitive = phase_first[ph];
    beat_end = phase_end[ph];
    beat_vertex = 0;
    beat_attribute = 0;
    gap_left = 0;
    wait_loads_count = 0;
    beat_enabled = (phase_flags & WAIT_LOADS) == 0;

    load_next = phase_load_first[ph];
    load_end = phase_load_end[ph];
    load_busy = 1'b0;
    hold_count = 0;
  endtask

  task automatic clear_state();
    for (int s = 0; s < 2; s++) begin
      set_valid[s] = 1'b0;
      set_draw[s] = 16'h0;
      set_pending[s] = 0;
      set_load[s] = -1;
      window_load[s] = -1;
    end
    credit_head = 0;
    credit_queued = 0;
    credit_last_due = 0;
    outstanding = 0;
    release_armed = 1'b0;
    early_valid = 1'b0;
    early_beats = 0;
    if (pending_phase >= 0) begin
      arm_phase(pending_phase);
    end else begin
      check_primitive = 0;
      check_end = 0;
      beat_on = 1'b0;
      beat_enabled = 1'b0;
      load_next = 0;
      load_end = 0;
      load_busy = 1'b0;
    end
    pending_phase = -1;
  endtask

  // ===========================================================================
  // Edge accounting
  // ===========================================================================

  task automatic take_beat();
    logic [15:0] draw;
    int load;
    draw = primitive_draw(beat_primitive);
    load = primitive_load[beat_primitive];
    beat_taken = 1'b1;
    beat_total++;
    last_beat_edge = edge_count;
    last_progress = edge_count;

    // The port registers its inputs, so a beat of a draw whose set is not
    // loaded can land before att_ready falls. Only the two beats that a
    // registered-ready port can hold are allowed in. An earlier draw of the
    // same number in the set does not count as loaded.
    if (!(set_valid[draw[0]] && set_load[draw[0]] == load)) begin
      if (early_valid && early_load == load) begin
        early_beats++;
      end else begin
        early_valid = 1'b1;
        early_load = load;
        early_beats = 1;
      end
      if (early_beats > EARLY_BEATS && set_valid[draw[0]] && set_draw[draw[0]] == draw)
        fail($sformatf("beat %0d of draw %h (sequence %h) taken while set %0d holds an earlier draw of that number, window %s",
                       early_beats, draw, primitive_seq(beat_primitive), draw[0],
                       window_text(draw[0])));
      else if (early_beats > EARLY_BEATS && set_valid[draw[0]])
        fail($sformatf("beat %0d of draw %h taken while set %0d holds draw %h", early_beats, draw,
                       draw[0], set_draw[draw[0]]));
      else if (early_beats > EARLY_BEATS)
        fail($sformatf("beat %0d of draw %h taken while set %0d is not valid", early_beats, draw,
                       draw[0]));
    end
    if (release_armed && release_draw == draw)
      release_armed = 1'b0;
  endtask

  task automatic finish_primitive();
    logic [15:0] draw;
    logic [15:0] next_start;
    longint step;
    int s;
    draw = primitive_draw(check_primitive);
    if (set_valid[draw[0]] && set_draw[draw[0]] == draw && set_pending[draw[0]] > 0)
      set_pending[draw[0]]--;

    // window start past the primitive
    s = int'(draw[0]);
    if (window_load[s] == primitive_load[check_primitive]) begin
      next_start = primitive_seq(check_primitive) + 16'd1;
      step = longint'(16'(next_start - window_start[s]));
      if (step == 0 || step > window_left[s])
        fail($sformatf("primitive %0d (sequence %h) lies outside its window %s", check_primitive,
                       primitive_seq(check_primitive), window_text(s)));
      window_start[s] = next_start;
      window_left[s] -= step;
      window_unreceived[s]--;
      if (window_unreceived[s] <= 0 || window_left[s] <= 0)
        window_load[s] = -1;
    end
    primitives_checked++;
    check_primitive++;
    for (int b = 0; b < 4; b++)
      word_position[b] = 0;
    words_in_primitive = 0;
  endtask

  task automatic take_word();
    int p;
    int lane;
    int count;
    int total;
    int offset;
    int used;
    int index;
    int due;
    logic [15:0] draw;
    logic [63:0] entry;
    logic [31:0] expected;
    logic [31:0] actual;
    bit bad;

    word_total++;
    last_word_edge = edge_count;
    last_progress = edge_count;

    // credits
    if (outstanding + 1 > CREDITS)
      fail($sformatf("word sent with %0d words already in flight on %0d credits", outstanding,
                     CREDITS));
    outstanding++;
    if (outstanding > most_outstanding)
      most_outstanding = outstanding;
    if (credit_queued < QUEUE_DEPTH) begin
      due = edge_count + 1 + (credit_delay > 0 ? random_below(credit_delay + 1) : 0);
      if (due < credit_last_due)
        due = credit_last_due;
      credit_last_due = due;
      credit_due[(credit_head + credit_queued) % QUEUE_DEPTH] = due;
      credit_queued++;
    end

    if (check_primitive >= check_end) begin
      fail($sformatf("word of sequence %h with no primitive outstanding", seen_out_seq));
      return;
    end
    p = check_primitive;
    draw = primitive_draw(p);
    if (seen_out_seq !== primitive_seq(p) || seen_out_nvert !== 2'(primitive_vertices(p))) begin
      fail($sformatf("word of sequence %h, %0d vertices where primitive %0d (sequence %h, %0d vertices) is due",
                     seen_out_seq, seen_out_nvert, p, primitive_seq(p), primitive_vertices(p)));
      return;
    end
    if (!(set_valid[draw[0]] && set_draw[draw[0]] == draw))
      fail($sformatf("word of primitive %0d of draw %h before set %0d holds that draw", p, draw,
                     draw[0]));
    else if (set_load[draw[0]] != primitive_load[p])
      fail($sformatf("word of primitive %0d (draw %h, sequence %h) while set %0d holds an earlier draw of that number",
                     p, draw, primitive_seq(p), draw[0]));

    // slots in buffer order
    lane = 0;
    offset = 1;
    bad = 1'b0;
    for (int b = 0; b < 4 && !bad; b++) begin
      count = int'(seen_out_count[5 * b +: 5]);
      total = golden_count(p, b);
      used = (count + LANES - 1) / LANES * LANES;
      if (count > 16 || lane + used > WORD_SLOTS * LANES) begin
        fail($sformatf("primitive %0d: counts %h overflow the word's %0d slots", p,
                       seen_out_count, WORD_SLOTS));
        bad = 1'b1;
      end else if (word_position[b] + count > total) begin
        fail($sformatf("primitive %0d buffer %0d: %0d dwords after %0d of %0d", p, b, count,
                       word_position[b], total));
        bad = 1'b1;
      end else begin
        for (int j = 0; j < count; j++) begin
          index = word_position[b] + j;
          entry = golden[primitive_golden[p] + offset + index];
          actual = seen_out_data[32 * (lane + j) +: 32];
          if (seen_out_strb[lane + j] !== entry[9]) begin
            fail($sformatf("primitive %0d buffer %0d dword %0d (lane %0d): strobe %b, layout says %b",
                           p, b, index, lane + j, seen_out_strb[lane + j], entry[9]));
          end else if (entry[9]) begin
            expected = dword_value(p, int'(entry[8:7]), int'(entry[6:2]), int'(entry[1:0]));
            if (actual !== expected)
              fail($sformatf("primitive %0d buffer %0d dword %0d (lane %0d): %h, expected %h (vertex %0d attribute %0d component %0d)",
                             p, b, index, lane + j, actual, expected, entry[8:7], entry[6:2],
                             entry[1:0]));
          end
        end
        for (int j = count; j < used; j++)
          if (seen_out_strb[lane + j] !== 1'b0)
            fail($sformatf("primitive %0d buffer %0d: strobe on lane %0d past the buffer's %0d dwords",
                           p, b, lane + j, count));
        word_position[b] += count;
        dword_total += count;
        lane += used;
      end
      offset += total;
    end
    words_in_primitive++;

    if (seen_out_last === 1'b1) begin
      for (int b = 0; b < 4; b++)
        if (word_position[b] != golden_count(p, b))
          fail($sformatf("primitive %0d buffer %0d: last word after %0d of %0d dwords", p, b,
                         word_position[b], golden_count(p, b)));

      // Runs that fit one word travel as one, and a stream to one buffer
      // fills whole words. Elsewhere the split is free.
      used = 0;
      count = 0;
      for (int b = 0; b < 4; b++) begin
        total = golden_count(p, b);
        used += (total + LANES - 1) / LANES;
        count += total > 0;
      end
      if ((used <= WORD_SLOTS || count == 1) && words_in_primitive != (used + WORD_SLOTS - 1) / WORD_SLOTS
          && !(used == 0 && words_in_primitive == 1))
        fail($sformatf("primitive %0d: %0d words for %0d slots in %0d buffers", p, words_in_primitive,
                       used, count));
      finish_primitive();
    end else if (seen_out_last !== 1'b0) begin
      fail("out_last unknown");
    end
  endtask

  task automatic take_cfg();
    last_progress = edge_count;
    if (cfg_addr == ADDRESS_DRAW) begin
      if (draw_write_window && load_window_waits[draw_write_load] == 0)
        fail($sformatf("draw %h loaded, but none of its beats waited behind the open window of an earlier draw of that number",
                       cfg_data));
      else if (draw_write_window)
        $display("draw %h loaded after %0d cycles of its beat refused behind the window of an earlier draw of that number",
                 cfg_data, load_window_waits[draw_write_load]);
      set_valid[cfg_set] = 1'b1;
      set_draw[cfg_set] = cfg_data;
      set_pending[cfg_set] = draw_write_primitives;
      set_load[cfg_set] = draw_write_load;

      // the window opens after the draw number has been taken
      window_load[cfg_set] = draw_write_load;
      window_start[cfg_set] = load_window_first[draw_write_load];
      window_left[cfg_set] = load_window_count[draw_write_load];
      window_unreceived[cfg_set] = load_primitives[draw_write_load];
      if (window_left[cfg_set] == 0)
        window_load[cfg_set] = -1;
      if (draw_write_release && beat_on && beat_primitive < beat_end
          && primitive_draw(beat_primitive) == cfg_data) begin
        release_armed = 1'b1;
        release_draw = cfg_data;
        release_deadline = edge_count + RELEASE_CYCLES;
      end
    end
  endtask

  task automatic account();
    edge_count++;
    if (edge_count > EDGE_LIMIT) begin
      fail("watchdog: edge limit reached");
      finish_run();
    end

    // A = 0: low from just after the edge that samples rst_n low until just
    // after the edge that samples it high, then a transfer at the next edge
    if (armed && low_required) begin
      if (seen_att_ready !== 1'b0)
        fail($sformatf("att_ready %b while the partition is in reset", seen_att_ready));
      if (seen_out_valid !== 1'b0)
        fail($sformatf("out_valid %b while the partition is in reset", seen_out_valid));
    end
    if (ready_required) begin
      ready_required = 1'b0;
      if (att_valid && seen_att_ready !== 1'b1)
        fail("beat offered since reset not taken in the first cycle after release");
    end

    if (armed && !low_required) begin
      if (seen_att_ready !== 1'b0 && seen_att_ready !== 1'b1)
        fail("att_ready unknown");
      if (seen_out_valid !== 1'b0 && seen_out_valid !== 1'b1)
        fail("out_valid unknown");
      if (att_valid && seen_att_ready === 1'b0)
        note_window_wait();
      if (att_valid && seen_att_ready === 1'b1)
        take_beat();
      if (seen_out_valid === 1'b1)
        take_word();
      if (out_credit)
        outstanding--;
      if (cfg_valid)
        take_cfg();
      if (release_armed && edge_count > release_deadline) begin
        fail($sformatf("beat of draw %h still waits %0d cycles after its set was loaded",
                       release_draw, RELEASE_CYCLES));
        release_armed = 1'b0;
      end
    end

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        low_required = 1'b1;
        armed = 1'b1;
        resets++;
        last_progress = edge_count;
        clear_state();
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      low_required = 1'b0;
      ready_required = 1'b1;
      last_progress = edge_count;
    end
  endtask

  // A beat refused while its set holds an earlier draw of the same number
  // whose window is still open.
  task automatic note_window_wait();
    logic [15:0] draw;
    int s;
    if (!beat_on || beat_primitive >= beat_end)
      return;
    draw = primitive_draw(beat_primitive);
    s = int'(draw[0]);
    if (set_valid[s] && set_draw[s] == draw && set_load[s] >= 0
        && set_load[s] != primitive_load[beat_primitive] && window_load[s] == set_load[s]) begin
      if (load_window_waits[primitive_load[beat_primitive]] == 0)
        $display("beat of draw %h (sequence %h) refused while set %0d holds an earlier draw of that number, window start %h end %h wrap %b all %b",
                 draw, primitive_seq(beat_primitive), s, cfg_win_start[s], cfg_win_end[s],
                 cfg_win_wrap[s], cfg_win_all[s]);
      load_window_waits[primitive_load[beat_primitive]]++;
    end
  endtask

  task automatic look();
    seen_att_ready = att_ready;
    seen_out_valid = out_valid;
    seen_out_data = out_data;
    seen_out_strb = out_strb;
    seen_out_count = out_count;
    seen_out_seq = out_seq;
    seen_out_nvert = out_nvert;
    seen_out_last = out_last;
  endtask

  // ===========================================================================
  // Drivers
  // ===========================================================================

  task automatic present_beat();
    int p;
    int v;
    int a;
    bit first;
    bit last_attr;
    p = beat_primitive;
    v = beat_vertex;
    a = beat_attribute;
    first = v == 0 && a == 0;
    last_attr = a == primitive_attributes(p, v) - 1;
    for (int c = 0; c < 4; c++)
      att_data[32 * c +: 32] = dword_value(p, v, a, c);
    att_last_attr = last_attr;

    // seq, draw and last_vtx are read only where the format says so
    if (first || (phase_flags & SCRAMBLE) == 0) begin
      att_seq = primitive_seq(p);
      att_draw = primitive_draw(p);
    end else begin
      att_seq = 16'(random_below(65536));
      att_draw = 16'(random_below(65536));
    end
    if (last_attr)
      att_last_vtx = v == primitive_vertices(p) - 1;
    else
      att_last_vtx = (phase_flags & SCRAMBLE) != 0 ? 1'(random_below(2)) : 1'b0;
    att_valid = 1'b1;
    beat_on = 1'b1;
  endtask

  task automatic drive_beats();
    if (beat_on && beat_taken) begin
      beat_on = 1'b0;
      beat_attribute++;
      if (beat_attribute == primitive_attributes(beat_primitive, beat_vertex)) begin
        beat_attribute = 0;
        beat_vertex++;
        if (beat_vertex == primitive_vertices(beat_primitive)) begin
          beat_vertex = 0;
          beat_primitive++;
        end
      end
      if (phase_gap > 0 && random_below(100) < phase_gap)
        gap_left = 1 + random_below(3);
    end
    beat_taken = 1'b0;

    if (!beat_enabled && (phase_flags & WAIT_LOADS) != 0 && load_next >= load_end && !load_busy
        && rst_drive) begin
      wait_loads_count++;
      if (wait_loads_count >= 4)
        beat_enabled = 1'b1;
    end

    if (!beat_on && beat_enabled && beat_primitive < beat_end) begin
      if (gap_left > 0)
        gap_left--;
      else
        present_beat();
    end
    if (!beat_on) begin
      att_valid = 1'b0;
      if ((phase_flags & SCRAMBLE) != 0) begin
        att_data[31:0] = random_state;
        att_seq = 16'(random_below(65536));
        att_draw = 16'(random_below(65536));
        att_last_attr = 1'(random_below(2));
        att_last_vtx = 1'(random_below(2));
      end
    end
  endtask

  task automatic drive_cfg(input bit released);
    logic [63:0] r;
    logic [63:0] w;
    cfg_valid = 1'b0;
    cfg_set = 1'b0;
    cfg_addr = 6'(random_below(64));
    cfg_data = 16'(random_below(65536));
    if (!released || load_next >= load_end)
      return;
    r = stimulus[load_record[load_next]];

    // a load waits for its set to be free, and for a beat to have waited
    if (!load_busy) begin
      if (set_pending[r[32]] > 0)
        return;
      if (r[55:48] != 0) begin
        if (beat_on && beat_primitive < beat_end && primitive_draw(beat_primitive) == r[15:0])
          hold_count++;
        if (hold_count < int'(r[55:48]))
          return;
      end
      load_busy = 1'b1;
      load_write = load_record[load_next] + 1;
      load_left = int'(r[21:16]);
    end
    if ((phase_flags & CFG_GAPS) != 0 && random_below(4) == 0)
      return;

    if (load_left > 0) begin
      w = stimulus[load_write];
      cfg_valid = 1'b1;
      cfg_set = w[48];
      cfg_addr = w[45:40];
      cfg_data = w[15:0];
      load_write++;
      load_left--;
    end else begin
      if (r[56]) begin
        cfg_valid = 1'b1;
        cfg_set = r[32];
        cfg_addr = ADDRESS_DRAW;
        cfg_data = r[47:32];
        draw_write_primitives = int'(r[31:22]);
        draw_write_release = r[57];
        draw_write_window = r[58];
        draw_write_load = load_next;
      end
      load_busy = 1'b0;
      load_next++;
      hold_count = 0;
    end
  endtask

  task automatic drive_credit(input bit reset_held);
    out_credit = 1'b0;
    if (reset_held) begin
      out_credit = reset_credit_pulses;
    end else if (rst_drive && credits_enabled && credit_queued > 0
                 && credit_due[credit_head] <= edge_count + 1
                 && ((phase_flags & CREDIT_BURSTS) == 0 || edge_count % 384 >= 256)) begin
      out_credit = 1'b1;
      credit_head = (credit_head + 1) % QUEUE_DEPTH;
      credit_queued--;
    end
  endtask

  // Encoded as the top's reorder store gives it: the end modulo 2^16, wrap
  // on a carry out of start plus count, all from 65,536 numbers on.
  task automatic drive_window();
    logic [16:0] stop;
    for (int s = 0; s < 2; s++) begin
      if (window_load[s] < 0) begin
        cfg_win_start[s] = 16'h0;
        cfg_win_end[s] = 16'h0;
        cfg_win_wrap[s] = 1'b0;
        cfg_win_all[s] = 1'b0;
      end else begin
        stop = {1'b0, window_start[s]} + {1'b0, 16'(window_left[s])};
        cfg_win_start[s] = window_start[s];
        cfg_win_end[s] = stop[15:0];
        cfg_win_wrap[s] = stop[16];
        cfg_win_all[s] = window_left[s] >= 65536;
      end
    end
  endtask

  task automatic drive();
    bit released;
    bit reset_held;
    released = rst_drive && rst_n;
    reset_held = !rst_drive && !rst_n;
    rst_n = rst_drive;
    drive_beats();
    drive_cfg(released);
    drive_credit(reset_held);
    drive_window();
  endtask

  task automatic cycle();
    @(negedge clk);
    account();
    look();
    drive();
    if (edge_count - last_progress > STALL_CYCLES) begin
      fail($sformatf("no transfer, word or configuration write for %0d cycles", STALL_CYCLES));
      show_state();
      finish_run();
    end
  endtask

  // ===========================================================================
  // Phases
  // ===========================================================================

  task automatic reset_for(input int cycles);
    rst_drive = 1'b0;
    repeat (cycles) cycle();
    rst_drive = 1'b1;
  endtask

  task automatic wait_idle();
    while (check_primitive < check_end || credit_queued > 0 || outstanding > 0)
      cycle();
    repeat (4) cycle();
  endtask

  task automatic run_phase(input int ph, output bit cut);
    logic [63:0] r;
    int start;
    int quiet;
    int first;
    int last;
    int first_beat;
    longint words_before;
    longint dwords_before;
    longint beats_before;
    r = stimulus[phase_record[ph]];
    cut = 1'b0;
    start = edge_count;

    if (phase_kind == DRAIN) begin
      // fill with credits held back, until every beat is in and words stop
      if (activity_from == 0.0)
        activity_from = $realtime;
      quiet = 0;
      while (beat_primitive < beat_end || quiet < 64) begin
        words_before = word_total;
        beats_before = beat_total;
        cycle();
        if (word_total != words_before || beat_total != beats_before)
          quiet = 0;
        else
          quiet++;
        if (quiet >= 600) begin
          fail($sformatf("intake stopped with %0d primitives unsent on a drain fill of 32 vertices",
                         beat_end - beat_primitive));
          show_state();
          break;
        end
        last_progress = edge_count;
      end

      // drain
      credits_enabled = 1'b1;
      dwords_before = dword_total;
      words_before = word_total;
      first = -1;
      last = -1;
      while (check_primitive < check_end) begin
        cycle();
        if (word_total != words_before) begin
          if (first < 0)
            first = edge_count;
          last = edge_count;
          words_before = word_total;
        end
      end
      if (first >= 0) begin
        drain_dwords += dword_total - dwords_before;
        drain_cycles += last - first + 1;
        $display("phase %0d drain: %0d dwords in %0d cycles, %0.1f%% of %0d a cycle", ph,
                 dword_total - dwords_before, last - first + 1,
                 100.0 * (dword_total - dwords_before) / (PEAK_DWORDS * (last - first + 1)),
                 PEAK_DWORDS);
      end
      activity_to = $realtime;

    end else if (phase_kind == CREDIT_LIMIT) begin
      // 64 words may leave on the credits held after reset, and no more
      words_before = word_total;
      quiet = 0;
      while (quiet < 100) begin
        beats_before = word_total;
        cycle();
        if (word_total != beats_before)
          quiet = 0;
        else
          quiet++;
        last_progress = edge_count;
      end
      if (word_total - words_before != CREDITS)
        fail($sformatf("%0d words sent on the %0d credits held after reset",
                       word_total - words_before, CREDITS));
      credits_enabled = 1'b1;
      while (check_primitive < check_end)
        cycle();

    end else begin
      beats_before = beat_total;
      first_beat = -1;
      while (check_primitive < check_end) begin
        words_before = beat_total;
        cycle();
        if (beat_total != words_before && first_beat < 0)
          first_beat = edge_count;
        if (r[31:16] != 0 && edge_count - start >= int'(r[31:16])) begin
          // reset in mid-traffic, with the next phase armed during it
          $display("phase %0d: reset after %0d cycles, %0d of %0d primitives out, %0d words in flight, beat %0d of vertex %0d offered",
                   ph, edge_count - start, check_primitive - phase_first[ph],
                   phase_end[ph] - phase_first[ph], outstanding, beat_attribute, beat_vertex);
          pending_phase = ph + 1 < phase_count ? ph + 1 : -1;
          reset_credit_pulses = (phase_flags & RESET_CREDITS) != 0;
          reset_for(int'(r[15:8]));
          reset_credit_pulses = 1'b0;
          cut = 1'b1;
          return;
        end
      end
      if (r[31:16] != 0)
        fail($sformatf("phase %0d ended before its mid-traffic reset", ph));
      if (phase_kind == RATE && first_beat >= 0) begin
        rate_beats += beat_total - beats_before;
        rate_cycles += last_beat_edge - first_beat + 1;
        $display("phase %0d intake: %0d beats in %0d cycles", ph, beat_total - beats_before,
                 last_beat_edge - first_beat + 1);
      end
    end
    $display("phase %0d done: %0d primitives, %0d cycles", ph, phase_end[ph] - phase_first[ph],
             edge_count - start);
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================

  initial begin
    bit cut;
    bit next_armed;
    logic [63:0] r;

    rst_n = 1'b0;
    rst_drive = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    att_valid = 1'b0;
    att_data = '0;
    att_seq = 16'h0;
    att_draw = 16'h0;
    att_last_attr = 1'b0;
    att_last_vtx = 1'b0;
    cfg_valid = 1'b0;
    cfg_set = 1'b0;
    cfg_addr = 6'h0;
    cfg_data = 16'h0;
    cfg_win_start = '0;
    cfg_win_end = '0;
    cfg_win_wrap = '0;
    cfg_win_all = '0;
    out_credit = 1'b0;

    error_count = 0;
    edge_count = 0;
    last_progress = 0;
    resets = 0;
    armed = 1'b0;
    in_reset = 1'b0;
    low_required = 1'b0;
    ready_required = 1'b0;
    reset_credit_pulses = 1'b0;
    pending_phase = -1;
    current_phase = 0;
    phase_kind = NORMAL;
    phase_gap = 0;
    phase_flags = 0;
    credit_delay = 0;
    check_primitive = 0;
    check_end = 0;
    beat_enabled = 1'b0;
    beat_on = 1'b0;
    beat_taken = 1'b0;
    beat_primitive = 0;
    beat_end = 0;
    load_next = 0;
    load_end = 0;
    load_busy = 1'b0;
    hold_count = 0;
    draw_write_primitives = 0;
    draw_write_release = 1'b0;
    draw_write_window = 1'b0;
    draw_write_load = 0;
    release_armed = 1'b0;
    credits_enabled = 1'b1;
    credit_head = 0;
    credit_queued = 0;
    credit_last_due = 0;
    outstanding = 0;
    word_total = 0;
    dword_total = 0;
    beat_total = 0;
    primitives_checked = 0;
    most_outstanding = 0;
    drain_dwords = 0;
    drain_cycles = 0;
    rate_beats = 0;
    rate_cycles = 0;
    activity_from = 0.0;
    activity_to = 0.0;
    seen_att_ready = 1'b0;
    seen_out_valid = 1'b0;
    seen_out_last = 1'b0;
    for (int s = 0; s < 2; s++) begin
      set_valid[s] = 1'b0;
      set_draw[s] = 16'h0;
      set_pending[s] = 0;
      set_load[s] = -1;
      window_load[s] = -1;
      window_start[s] = 16'h0;
      window_left[s] = 0;
      window_unreceived[s] = 0;
    end
    early_valid = 1'b0;
    early_beats = 0;
    early_load = -1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ seed;
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 33 + test_name[i];
    if (random_state == 0)
      random_state = 1;
    load_case();

    // initial reset, with the first phase presenting its first beat
    pending_phase = 0;
    reset_for(INITIAL_RESET);
    next_armed = 1'b1;

    for (int ph = 0; ph < phase_count; ph++) begin
      r = stimulus[phase_record[ph]];
      if (!next_armed) begin
        wait_idle();
        if (r[39:32] != 0) begin
          pending_phase = ph;
          reset_for(int'(r[39:32]));
        end else begin
          arm_phase(ph);
        end
      end
      run_phase(ph, cut);
      next_armed = cut;
    end

    // nothing more may come out
    wait_idle();
    repeat (50) cycle();
    if (load_next < load_end || beat_primitive < beat_end)
      fail("case ended with loads or beats unsent");
    finish_run();
  end

endmodule
