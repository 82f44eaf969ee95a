// =============================================================================
// tropea_so_tb.sv : self-checking top-level testbench of Tropea-SO
// =============================================================================

`timescale 1ns/1ps

module tropea_so_tb;

  import so_pkg::LANES;

  // ===========================================================================
  // Sizes and codes
  // ===========================================================================
  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_RUNS     = 4096;
  localparam int MAX_LINES    = 8192;
  localparam int MAX_COUNTERS = 64;
  localparam int MAX_DRAINS   = 256;
  localparam int TABLE        = 16384;
  localparam int QUEUE        = 64;
  localparam int RESET_CYCLES = 6;
  localparam int CASE_RESET   = 8;
  localparam int LATENCY_A    = 3;
  localparam int RULES        = 24;
  localparam int STALL_MARGIN = 200;
  localparam int SETTLE       = 16;
  localparam int HELD_SETTLE  = 100;

  localparam int CTRL_PAUSE       = 1;
  localparam int CTRL_SPURIOUS    = 2;
  localparam int CTRL_STALL_AXI   = 3;
  localparam int CTRL_IDLE_WINDOW = 4;

  localparam int WINDOW_OFF     = 0;
  localparam int WINDOW_ARMED   = 1;
  localparam int WINDOW_STALLED = 2;
  localparam int WINDOW_DRAIN   = 3;
  localparam int WINDOW_SETTLED = 4;

  localparam int TRIGGER_RESET_BUSY      = 1;
  localparam int TRIGGER_RESET_IDLE      = 2;
  localparam int TRIGGER_RESET_DATA_SENT = 3;
  localparam int TRIGGER_RESET_ON_IDLE   = 4;
  localparam int TRIGGER_RESET_PORT_HELD = 5;

  localparam int CHECK_DRAIN       = 1;
  localparam int CHECK_RESET_VALID = 2;

  localparam int MEASURE_LINE   = 1;
  localparam int MEASURE_COMMIT = 2;
  localparam int MEASURE_INPUT  = 3;

  // The cases declare mostly four-dword attributes, which take two chunks
  // below 4 lanes (and a 16-dword point two words at 3 lanes), so the rates'
  // bars are halved there.
  localparam int ATTRIBUTE_CHUNKS = (4 + LANES - 1) / LANES;

  // ===========================================================================
  // Clock
  // ===========================================================================
  real  period_ns;
  real  high_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic          rst_n;
  logic [15:0]   scan_out;

  logic [3:0]    cl_valid;
  logic [3:0]    cl_ready;
  logic [127:0]  cl_data      [0:3];
  logic [15:0]   cl_seq       [0:3];
  logic [15:0]   cl_draw      [0:3];
  logic [3:0]    cl_last_attr;
  logic [3:0]    cl_last_vtx;

  logic          cmd_valid;
  logic          cmd_ready;
  logic [63:0]   cmd_data;

  logic          pos_in_valid;
  logic [511:0]  pos_in_data;
  logic          pos_out_valid;
  logic [511:0]  pos_out_data;

  logic          axi_awvalid;
  logic          axi_awready;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [511:0]  axi_wdata;
  logic [63:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_idle;

  tropea_so dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .cl0_valid     (cl_valid[0]),
    .cl0_ready     (cl_ready[0]),
    .cl0_data      (cl_data[0]),
    .cl0_seq       (cl_seq[0]),
    .cl0_draw      (cl_draw[0]),
    .cl0_last_attr (cl_last_attr[0]),
    .cl0_last_vtx  (cl_last_vtx[0]),
    .cl1_valid     (cl_valid[1]),
    .cl1_ready     (cl_ready[1]),
    .cl1_data      (cl_data[1]),
    .cl1_seq       (cl_seq[1]),
    .cl1_draw      (cl_draw[1]),
    .cl1_last_attr (cl_last_attr[1]),
    .cl1_last_vtx  (cl_last_vtx[1]),
    .cl2_valid     (cl_valid[2]),
    .cl2_ready     (cl_ready[2]),
    .cl2_data      (cl_data[2]),
    .cl2_seq       (cl_seq[2]),
    .cl2_draw      (cl_draw[2]),
    .cl2_last_attr (cl_last_attr[2]),
    .cl2_last_vtx  (cl_last_vtx[2]),
    .cl3_valid     (cl_valid[3]),
    .cl3_ready     (cl_ready[3]),
    .cl3_data      (cl_data[3]),
    .cl3_seq       (cl_seq[3]),
    .cl3_draw      (cl_draw[3]),
    .cl3_last_attr (cl_last_attr[3]),
    .cl3_last_vtx  (cl_last_vtx[3]),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .pos_in_valid  (pos_in_valid),
    .pos_in_data   (pos_in_data),
    .pos_out_valid (pos_out_valid),
    .pos_out_data  (pos_out_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_idle      (axi_idle)
  );

  // ===========================================================================
  // Case files
  // ===========================================================================
  string        test_name;
  string        case_dir;
  int unsigned  seed;
  logic         trace;
  string        test_list;
  int           case_start;

  logic [63:0]  params        [0:79];
  logic [79:0]  commands      [0:MAX_COMMANDS-1];
  logic [95:0]  runs0         [0:MAX_RUNS-1];
  logic [95:0]  runs1         [0:MAX_RUNS-1];
  logic [95:0]  runs2         [0:MAX_RUNS-1];
  logic [95:0]  runs3         [0:MAX_RUNS-1];
  logic [623:0] expected      [0:MAX_LINES-1];
  logic [623:0] lossy_lines   [0:MAX_LINES-1];
  logic [655:0] counter_lines [0:MAX_COUNTERS-1];
  logic [79:0]  drains        [0:MAX_DRAINS-1];
  int           run_index     [0:3][0:MAX_RUNS-1];

  function automatic logic [95:0] run_word(input int cluster, input int index);
    case (cluster)
      0:       return runs0[index];
      1:       return runs1[index];
      2:       return runs2[index];
      default: return runs3[index];
    endcase
  endfunction

  // ===========================================================================
  // Utility tasks
  // ===========================================================================
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] dword_value(input logic [2:0] salt, input int cluster,
                                              input int index, input int vertex,
                                              input int attribute, input int component);
    logic [1:0]  c;
    logic [17:0] k;
    logic [1:0]  v;
    logic [4:0]  a;
    logic [1:0]  w;
    c = cluster[1:0];
    k = index[17:0];
    v = vertex[1:0];
    a = attribute[4:0];
    w = component[1:0];
    return {salt, c, k, v, a, w};
  endfunction

  function automatic string describe(input logic [31:0] value);
    return $sformatf("%08h (cluster %0d primitive %0d vertex %0d attribute %0d component %0d)", value,
                     value[28:27], value[26:9], value[8:7], value[6:2], value[1:0]);
  endfunction

  function automatic logic [31:0] byte_hash(input logic [39:0] address, input logic [7:0] value);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] data;
    low  = address[31:0];
    high = {24'h0, address[39:32]};
    data = {24'h0, value} + 32'd1;
    return low * 32'h9E3779B1 + data * 32'h85EBCA6B + high * 32'hC2B2AE35;
  endfunction

  function automatic int packet_words(input logic [3:0] opcode);
    case (opcode)
      4'h1:    return 2;
      4'h4:    return 3;
      4'h7:    return 2;
      default: return 1;
    endcase
  endfunction

  // ===========================================================================
  // Bench state
  // ===========================================================================
  int          errors;
  int          case_errors;
  int          cycle;
  logic [2:0]  salt;
  int          phase;
  int          phase_count;
  int          command_end;
  int          run_end      [0:3];
  logic        finishing;
  int          finish_wait;
  int          idle_cycles;
  int          last_progress;

  // reset timing, in rising edges
  logic        rst_sampled;
  int          first_low_edge;
  int          low_edge;
  int          high_edge;
  logic        reset_busy;
  int          reset_release_at;
  logic        reset_was_idle;
  logic        drivers_stopped;
  logic        expect_first_command;
  logic        reset_checked;

  // random streams
  logic [31:0] random_cluster [0:3];
  logic [31:0] random_command;
  logic [31:0] random_aw;
  logic [31:0] random_w;
  logic [31:0] random_b;
  logic [31:0] random_position;

  // policy
  int          pct_cluster;
  int          pct_command;
  int          pct_aw;
  int          pct_w;
  int          latency_min;
  int          latency_max;
  int          pct_position;
  logic        full_rate;
  int          stall_until;
  int          pct_each     [0:3];
  int          port_checks;

  // command driver
  int          command_index;
  logic        command_gate_done;
  int          command_pause;
  logic        spurious_request;
  int          words_left;
  logic        draw_started [0:65535];
  logic        beat_seen    [0:65535];

  // cluster drivers
  int          cl_run       [0:3];
  int          cl_primitive [0:3];
  int          cl_vertex    [0:3];
  int          cl_attribute [0:3];
  int          cl_wait      [0:3];
  logic        cl_loaded    [0:3];
  int          cl_early     [0:3];
  logic [15:0] cl_early_draw[0:3];

  // idle window around a stalled draw
  int           window_state;
  logic [15:0]  window_draw;
  int           window_lines;
  int           window_base;
  int           window_count;
  logic         window_stall;

  // L2 model
  logic [39:0]  aw_queue   [0:QUEUE-1];
  logic [511:0] w_queue    [0:QUEUE-1];
  logic [63:0]  ws_queue   [0:QUEUE-1];
  int           b_due      [0:QUEUE-1];
  logic [1:0]   b_code     [0:QUEUE-1];
  int           aw_head;
  int           aw_tail;
  int           w_head;
  int           w_tail;
  int           b_head;
  int           b_tail;
  int           aw_count;
  int           w_count;
  int           b_count;
  logic         b_spurious;
  logic         error_line_done;
  logic         l2_reset;
  logic         b_counter  [0:QUEUE-1];
  int           data_responses;
  int           counter_responses;

  // lines due before axi_idle may rise, after a flush or counter write
  int           drain_next;
  logic         drain_armed;
  int           drain_edge;
  int           drain_lines;
  int           drain_counters;

  // memory image
  logic [511:0] memory_data  [0:TABLE-1];
  logic [63:0]  memory_strb  [0:TABLE-1];
  logic [19:0]  memory_tag   [0:TABLE-1];
  logic         memory_valid [0:TABLE-1];
  logic [63:0]  checksum;
  int           written_bytes;
  int           data_writes;
  int           lossy_index  [0:TABLE-1];
  logic         lossy_closed;
  int           counter_index;

  // AXI protocol history
  logic         last_awvalid;
  logic         last_awready;
  logic [39:0]  last_awaddr;
  logic [7:0]   last_awlen;
  logic [2:0]   last_awsize;
  logic [1:0]   last_awburst;
  logic         last_wvalid;
  logic         last_wready;
  logic [511:0] last_wdata;
  logic [63:0]  last_wstrb;
  logic         last_wlast;
  int           max_open;

  // position bus history
  logic         pos_valid_history [1:3];
  logic [511:0] pos_data_history  [1:3];

  // measurements
  int           measure_start   [0:1];
  int           measure_stop    [0:1];
  longint       measure_bytes   [0:1];
  int           input_beats;

  // ===========================================================================
  // Reporting
  // ===========================================================================
  int    kind_errors  [0:RULES-1];
  string kind_message [0:RULES-1];

  task automatic fail(input string message);
    errors = errors + 1;
    case_errors = case_errors + 1;
    if (case_errors <= 40)
      $display("ERROR cycle %0d [%s]: %s", cycle, test_name, message);
  endtask

  // A rule broken every cycle is reported three times and then only counted.
  task automatic fail_rule(input int rule, input string message);
    kind_errors[rule] = kind_errors[rule] + 1;
    if (kind_errors[rule] == 1)
      kind_message[rule] = message;
    if (kind_errors[rule] <= 3) begin
      fail(message);
    end else begin
      errors = errors + 1;
      case_errors = case_errors + 1;
    end
  endtask

  // ===========================================================================
  // Loading
  // ===========================================================================
  // +test= names one case or a comma-separated list, run in turn
  task automatic next_test_name();
    int comma;
    comma = -1;
    for (int i = 0; i < test_list.len() && comma < 0; i++)
      if (test_list.getc(i) == ",")
        comma = i;
    if (comma < 0) begin
      test_name = test_list;
      test_list = "";
    end else begin
      test_name = test_list.substr(0, comma - 1);
      test_list = test_list.substr(comma + 1, test_list.len() - 1);
    end
  endtask

  task automatic load_case();
    logic [95:0] word;
    int total;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    case_dir = {"tests/cases/top/", test_name, "/"};

    for (int i = 0; i < 80; i++)
      params[i] = 64'h0;
    for (int i = 0; i < MAX_COMMANDS; i++)
      commands[i] = 80'h0;
    for (int i = 0; i < MAX_RUNS; i++) begin
      runs0[i] = 96'h0;
      runs1[i] = 96'h0;
      runs2[i] = 96'h0;
      runs3[i] = 96'h0;
    end
    $readmemh({case_dir, "params.hex"}, params);
    if (params[0] != 64'h50A00001) begin
      $display("ERROR [%s]: no case in %s", test_name, case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    if (params[1] > MAX_COMMANDS || params[2] > MAX_LINES || params[3] > MAX_COUNTERS
        || params[24] > MAX_LINES || params[26] > MAX_DRAINS || params[19] > MAX_RUNS || params[20] > MAX_RUNS
        || params[21] > MAX_RUNS || params[22] > MAX_RUNS) begin
      $display("ERROR [%s]: case exceeds the testbench tables", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (params[1] > 0)
      $readmemh({case_dir, "cmd.hex"}, commands, 0, int'(params[1]) - 1);
    if (params[19] > 0)
      $readmemh({case_dir, "cl0.hex"}, runs0, 0, int'(params[19]) - 1);
    if (params[20] > 0)
      $readmemh({case_dir, "cl1.hex"}, runs1, 0, int'(params[20]) - 1);
    if (params[21] > 0)
      $readmemh({case_dir, "cl2.hex"}, runs2, 0, int'(params[21]) - 1);
    if (params[22] > 0)
      $readmemh({case_dir, "cl3.hex"}, runs3, 0, int'(params[22]) - 1);
    if (params[2] > 0)
      $readmemh({case_dir, "lines.hex"}, expected, 0, int'(params[2]) - 1);
    if (params[24] > 0)
      $readmemh({case_dir, "lossy.hex"}, lossy_lines, 0, int'(params[24]) - 1);
    if (params[3] > 0)
      $readmemh({case_dir, "counters.hex"}, counter_lines, 0, int'(params[3]) - 1);
    if (params[26] > 0)
      $readmemh({case_dir, "drains.hex"}, drains, 0, int'(params[26]) - 1);

    // primitive index at each run start
    for (int c = 0; c < 4; c++) begin
      total = 0;
      for (int r = 0; r < MAX_RUNS; r++) begin
        run_index[c][r] = total;
        if (r < int'(params[19 + c])) begin
          word = run_word(c, r);
          total = total + int'(word[79:56]);
        end
      end
    end

    for (int i = 0; i < TABLE; i++) begin
      memory_valid[i] = 1'b0;
      memory_strb[i] = 64'h0;
      memory_tag[i] = 20'h0;
      lossy_index[i] = -1;
    end
    for (int i = 0; i < int'(params[24]); i++)
      lossy_index[lossy_lines[i][595:582]] = i;
    for (int i = 0; i < 65536; i++) begin
      draw_started[i] = 1'b0;
      beat_seen[i] = 1'b0;
    end

    salt = params[8][2:0];
    phase_count = int'(params[17]);
    pct_cluster = int'(params[9]);
    pct_command = int'(params[10]);
    pct_aw = int'(params[11]);
    pct_w = int'(params[12]);
    latency_min = int'(params[13]);
    latency_max = int'(params[14]);
    pct_position = int'(params[23]);
    for (int c = 0; c < 4; c++)
      pct_each[c] = params[25][63] ? int'(params[25][8 * c +: 8]) : pct_cluster;
    port_checks = int'(params[31]);
    void'($value$plusargs("port_checks=%d", port_checks));
  endtask

  // ===========================================================================
  // Phases
  // ===========================================================================
  task automatic enter_phase(input int number);
    phase = number;
    command_index = int'(params[32 + 8 * number]);
    command_end = (number + 1 < phase_count) ? int'(params[32 + 8 * (number + 1)]) : int'(params[1]);
    for (int c = 0; c < 4; c++) begin
      cl_run[c] = int'(params[33 + 8 * number + c]);
      run_end[c] = (number + 1 < phase_count) ? int'(params[33 + 8 * (number + 1) + c]) : int'(params[19 + c]);
      cl_primitive[c] = 0;
      cl_vertex[c] = 0;
      cl_attribute[c] = 0;
      cl_loaded[c] = 1'b0;
      cl_early[c] = 0;
    end
    counter_index = int'(params[38 + 8 * number]);
    command_gate_done = 1'b0;
    command_pause = -1;
    words_left = 0;
    drain_armed = 1'b0;
    drain_next = 0;
    while (drain_next < int'(params[26]) && int'(drains[drain_next][79:48]) < command_index)
      drain_next = drain_next + 1;
  endtask

  function automatic int phase_trigger();
    return int'(params[37 + 8 * phase]);
  endfunction

  function automatic int phase_counter_end();
    return (phase + 1 < phase_count) ? int'(params[38 + 8 * (phase + 1)]) : int'(params[3]);
  endfunction

  function automatic logic traffic_done();
    logic done;
    done = (command_index >= command_end) && !cmd_valid;
    for (int c = 0; c < 4; c++)
      done = done && (cl_run[c] >= run_end[c]) && !cl_valid[c];
    return done;
  endfunction

  function automatic logic axi_quiet();
    return aw_count == b_count && w_count == b_count && b_head == b_tail
           && !axi_awvalid && !axi_wvalid && !b_spurious && !axi_bvalid;
  endfunction

  // ===========================================================================
  // Cluster drivers
  // ===========================================================================
  task automatic present_beat(input int c);
    logic [95:0] word;
    int          count;
    int          vertices;
    int          attributes;
    int          index;
    logic [15:0] sequence_number;
    logic [15:0] position;
    word = run_word(c, cl_run[c]);
    count = int'(word[79:56]);
    vertices = int'(word[15:8]);
    attributes = int'(word[7:0]);
    index = run_index[c][cl_run[c]] + cl_primitive[c];
    position = cl_primitive[c][15:0];
    sequence_number = word[55:40] + {8'h0, word[39:32]} * position;
    for (int w = 0; w < 4; w++)
      cl_data[c][32 * w +: 32] <= dword_value(salt, c, index, cl_vertex[c], cl_attribute[c], w);
    cl_seq[c] <= sequence_number;
    cl_draw[c] <= word[31:16];
    cl_last_attr[c] <= (cl_attribute[c] == attributes - 1);
    cl_last_vtx[c] <= (cl_attribute[c] == attributes - 1) && (cl_vertex[c] == vertices - 1);
    if (count == 0 || vertices == 0 || attributes == 0)
      fail($sformatf("cluster %0d run %0d is empty", c, cl_run[c]));
  endtask

  task automatic advance_beat(input int c);
    logic [95:0] word;
    word = run_word(c, cl_run[c]);
    cl_attribute[c] = cl_attribute[c] + 1;
    if (cl_attribute[c] == int'(word[7:0])) begin
      cl_attribute[c] = 0;
      cl_vertex[c] = cl_vertex[c] + 1;
      if (cl_vertex[c] == int'(word[15:8])) begin
        cl_vertex[c] = 0;
        cl_primitive[c] = cl_primitive[c] + 1;
        if (cl_primitive[c] == int'(word[79:56])) begin
          cl_primitive[c] = 0;
          cl_run[c] = cl_run[c] + 1;
          cl_loaded[c] = 1'b0;
        end
      end
    end
  endtask

  task automatic drive_cluster(input int c);
    logic [95:0] word;
    logic        taken;
    taken = cl_valid[c] && cl_ready[c];
    if (taken) begin
      last_progress = cycle;
      // The partition's landing and skid registers may take two beats of a
      // draw that its set does not hold yet, and no more.
      if (draw_started[cl_draw[c]])
        cl_early[c] = 0;
      else if (cl_early[c] > 0 && cl_early_draw[c] == cl_draw[c])
        cl_early[c] = cl_early[c] + 1;
      else
        cl_early[c] = 1;
      cl_early_draw[c] = cl_draw[c];
      beat_seen[cl_draw[c]] = 1'b1;
      if (cl_early[c] > 2)
        fail($sformatf("cluster %0d took a third beat of draw %04h before its draw start", c, cl_draw[c]));
      if (c == 0)
        input_beats = input_beats + 1;
      if (trace && cl_attribute[c] == 0 && cl_vertex[c] == 0)
        $display("%0d cl%0d draw %04h seq %04h", cycle, c, cl_draw[c], cl_seq[c]);
      advance_beat(c);
    end
    random_cluster[c] = next_random(random_cluster[c]);
    if (drivers_stopped) begin
      cl_valid[c] <= 1'b0;
    end else if (cl_valid[c] && !taken) begin
      cl_valid[c] <= 1'b1;
    end else if (cl_run[c] >= run_end[c]) begin
      cl_valid[c] <= 1'b0;
    end else begin
      if (!cl_loaded[c]) begin
        word = run_word(c, cl_run[c]);
        cl_wait[c] = int'(word[95:80]);
        cl_loaded[c] = 1'b1;
      end
      if (cl_wait[c] > 0) begin
        cl_wait[c] = cl_wait[c] - 1;
        cl_valid[c] <= 1'b0;
      end else if (full_rate || int'(random_cluster[c] % 100) < pct_each[c]) begin
        present_beat(c);
        cl_valid[c] <= 1'b1;
      end else begin
        cl_valid[c] <= 1'b0;
      end
    end
  endtask

  // ===========================================================================
  // Command driver
  // ===========================================================================
  task automatic drive_command();
    logic [79:0] command_entry;
    logic        taken;
    int          kind;
    taken = cmd_valid && cmd_ready;
    if (taken) begin
      last_progress = cycle;
      command_entry = commands[command_index];
      if (trace)
        $display("%0d cmd %016h", cycle, cmd_data);
      if (expect_first_command && cycle + 1 != high_edge + LATENCY_A + 1)
        fail($sformatf("first command after reset taken at edge %0d, release edge %0d",
                       cycle + 1, high_edge));
      expect_first_command = 1'b0;

      // packet tracking for the draw-start check
      if (words_left == 0) begin
        if (cmd_data[63:60] == 4'h1)
          draw_started[cmd_data[47:32]] = 1'b1;
        words_left = packet_words(cmd_data[63:60]) - 1;
      end else begin
        words_left = words_left - 1;
      end
      if (int'(command_entry[79:76]) == CTRL_STALL_AXI)
        stall_until = cycle + int'(command_entry[75:64]);
      if (int'(command_entry[79:76]) == CTRL_IDLE_WINDOW)
        open_window(cmd_data[47:32], int'(command_entry[75:64]));

      // last word of a flush or counter write
      if (drain_next < int'(params[26]) && int'(drains[drain_next][79:48]) == command_index) begin
        drain_armed = 1'b1;
        drain_edge = cycle + 1;
        drain_lines = int'(drains[drain_next][47:16]);
        drain_counters = int'(drains[drain_next][15:0]);
        drain_next = drain_next + 1;
      end
      command_index = command_index + 1;
      command_gate_done = 1'b0;
      command_pause = -1;
    end

    random_command = next_random(random_command);
    if (drivers_stopped) begin
      cmd_valid <= 1'b0;
    end else if (cmd_valid && !taken) begin
      cmd_valid <= 1'b1;
    end else if (command_index >= command_end || (window_state != WINDOW_OFF && words_left == 0)) begin
      cmd_valid <= 1'b0;
    end else begin
      command_entry = commands[command_index];
      kind = int'(command_entry[79:76]);
      if (!command_gate_done) begin
        if (kind == CTRL_PAUSE) begin
          if (command_pause < 0)
            command_pause = int'(command_entry[75:64]);
          else if (command_pause > 0)
            command_pause = command_pause - 1;
          if (command_pause == 0)
            command_gate_done = 1'b1;
        end else if (kind == CTRL_SPURIOUS) begin
          if (command_pause < 0 && axi_quiet() && axi_idle) begin
            spurious_request = 1'b1;
            command_pause = 1;
          end else if (command_pause == 1 && !spurious_request && !b_spurious) begin
            command_gate_done = 1'b1;
          end
        end else if (kind == CTRL_IDLE_WINDOW) begin
          if (axi_quiet() && axi_idle)
            command_gate_done = 1'b1;
        end else begin
          command_gate_done = 1'b1;
        end
      end
      if (command_gate_done && (full_rate || expect_first_command
                                || int'(random_command % 100) < pct_command)) begin
        cmd_valid <= 1'b1;
        cmd_data <= command_entry[63:0];
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  endtask

  // ===========================================================================
  // L2 model
  // ===========================================================================
  task automatic apply_write(input logic [39:0] address, input logic [511:0] data,
                             input logic [63:0] strobe);
    int          slot;
    logic [19:0] tag;
    logic [7:0]  old_byte;
    logic [7:0]  new_byte;
    logic [623:0] line;
    logic [655:0] counter;
    int          latency;
    logic [1:0]  code;

    code = 2'b00;
    if (params[15][63] && !error_line_done && address == params[15][39:0]) begin
      code = 2'b10;
      error_line_done = 1'b1;
    end

    if (address[39:36] == 4'hF) begin
      // counter line
      if (counter_index >= phase_counter_end()) begin
        fail($sformatf("unexpected counter line at %010h", address));
      end else begin
        counter = counter_lines[counter_index];
        if (address != counter[647:608])
          fail($sformatf("counter line %0d at %010h, expected %010h", counter_index, address,
                         counter[647:608]));
        if (strobe != {64{1'b1}})
          fail($sformatf("counter line %0d strobes %016h", counter_index, strobe));
        for (int d = 0; d < 16; d++)
          if (data[32 * d +: 32] != counter[32 * d +: 32])
            fail($sformatf("counter line %0d dword %0d is %08h, expected %08h", counter_index, d,
                           data[32 * d +: 32], counter[32 * d +: 32]));
        if (written_bytes != int'(counter[543:512]))
          fail($sformatf("counter line %0d sent with %0d bytes of the memory image written, the model has %0d",
                         counter_index, written_bytes, counter[543:512]));
        else if (checksum != counter[607:544])
          fail($sformatf("counter line %0d sent with a memory image that differs from the model", counter_index));
        counter_index = counter_index + 1;
      end
    end else begin
      slot = int'(address[19:6]);
      tag = address[39:20];
      if (strobe == 64'h0)
        fail($sformatf("line %010h written with no strobe", address));
      if (params[16][63] && tag == params[16][19:0]) begin
        // lines of a phase ended by reset: a subset of the model's image
        if (lossy_closed)
          fail($sformatf("line %010h from before the reset written after it", address));
        if (lossy_index[slot] < 0) begin
          fail($sformatf("line %010h not in the image before reset", address));
        end else begin
          line = lossy_lines[lossy_index[slot]];
          if (line[623:576] != {8'h0, address})
            fail($sformatf("line %010h not in the image before reset", address));
          for (int b = 0; b < 64; b++)
            if (strobe[b] && (!line[512 + b] || data[8 * b +: 8] != line[8 * b +: 8]))
              fail($sformatf("line %010h byte %0d is %02h, not in the image before reset",
                             address, b, data[8 * b +: 8]));
        end
      end else begin
        data_writes = data_writes + 1;
        if (memory_valid[slot] && memory_tag[slot] != tag) begin
          fail($sformatf("line %010h written, outside every buffer of the case", address));
        end else begin
          memory_valid[slot] = 1'b1;
          memory_tag[slot] = tag;
          for (int b = 0; b < 64; b++) begin
            if (strobe[b]) begin
              new_byte = data[8 * b +: 8];
              if (memory_strb[slot][b]) begin
                old_byte = memory_data[slot][8 * b +: 8];
                checksum = checksum - {32'h0, byte_hash(address + b, old_byte)};
              end else begin
                written_bytes = written_bytes + 1;
              end
              checksum = checksum + {32'h0, byte_hash(address + b, new_byte)};
              memory_data[slot][8 * b +: 8] = new_byte;
              memory_strb[slot][b] = 1'b1;
            end
          end
        end
        measure_bytes_add(strobe);
      end
    end

    random_b = next_random(random_b);
    latency = latency_min;
    if (latency_max > latency_min)
      latency = latency_min + int'(random_b % (latency_max - latency_min + 1));
    if (full_rate)
      latency = 8;
    if (phase_trigger() == TRIGGER_RESET_BUSY || phase_trigger() == TRIGGER_RESET_DATA_SENT)
      latency = 400;
    b_due[b_tail % QUEUE] = cycle + latency;
    b_code[b_tail % QUEUE] = code;
    b_counter[b_tail % QUEUE] = address[39:36] == 4'hF;
    b_tail = b_tail + 1;
  endtask

  task automatic clear_l2();
    aw_head = 0;
    aw_tail = 0;
    w_head = 0;
    w_tail = 0;
    b_head = 0;
    b_tail = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    b_spurious = 1'b0;
    spurious_request = 1'b0;
    data_responses = 0;
    counter_responses = 0;
  endtask

  task automatic drive_l2();
    logic aw_taken;
    logic w_taken;
    logic b_taken;
    aw_taken = axi_awvalid && axi_awready;
    w_taken = axi_wvalid && axi_wready;
    b_taken = axi_bvalid && axi_bready;

    if (trace && aw_taken)
      $display("%0d aw %010h", cycle, axi_awaddr);
    if (trace && w_taken)
      $display("%0d w %016h %08h %08h %08h %08h", cycle, axi_wstrb, axi_wdata[31:0], axi_wdata[159:128],
               axi_wdata[287:256], axi_wdata[415:384]);
    if (trace && b_taken)
      $display("%0d b %0d", cycle, axi_bresp);
    if (aw_taken) begin
      aw_queue[aw_tail % QUEUE] = axi_awaddr;
      aw_tail = aw_tail + 1;
      aw_count = aw_count + 1;
      last_progress = cycle;
    end
    if (w_taken) begin
      w_queue[w_tail % QUEUE] = axi_wdata;
      ws_queue[w_tail % QUEUE] = axi_wstrb;
      w_tail = w_tail + 1;
      w_count = w_count + 1;
      last_progress = cycle;
    end
    if (b_taken) begin
      if (b_spurious) begin
        b_spurious = 1'b0;
      end else begin
        if (b_counter[b_head % QUEUE])
          counter_responses = counter_responses + 1;
        else
          data_responses = data_responses + 1;
        b_head = b_head + 1;
        b_count = b_count + 1;
      end
    end
    if (aw_head != aw_tail && w_head != w_tail) begin
      apply_write(aw_queue[aw_head % QUEUE], w_queue[w_head % QUEUE], ws_queue[w_head % QUEUE]);
      aw_head = aw_head + 1;
      w_head = w_head + 1;
    end
    if (aw_count - b_count > max_open)
      max_open = aw_count - b_count;
    if (aw_count - b_count > 32 || w_count - b_count > 32)
      fail($sformatf("%0d writes awaiting their response", aw_count - b_count));

    // ready policy
    random_aw = next_random(random_aw);
    random_w = next_random(random_w);
    if (l2_reset || cycle < stall_until || window_stall || phase_trigger() == TRIGGER_RESET_PORT_HELD) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else if (phase_trigger() == TRIGGER_RESET_BUSY) begin
      axi_awready <= 1'b1;
      axi_wready <= (w_count < 3);
    end else if (phase_trigger() == TRIGGER_RESET_DATA_SENT) begin
      axi_awready <= (aw_count < 3);
      axi_wready <= 1'b1;
    end else if (full_rate) begin
      axi_awready <= 1'b1;
      axi_wready <= 1'b1;
    end else begin
      axi_awready <= int'(random_aw % 100) < pct_aw;
      axi_wready <= int'(random_w % 100) < pct_w;
    end

    // responses in order, and one that answers nothing
    if (l2_reset) begin
      axi_bvalid <= 1'b0;
    end else if (spurious_request && b_head == b_tail && !b_spurious) begin
      spurious_request = 1'b0;
      b_spurious = 1'b1;
      axi_bvalid <= 1'b1;
      axi_bresp <= 2'b00;
    end else if (b_spurious) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= 2'b00;
    end else if (b_head != b_tail && b_due[b_head % QUEUE] <= cycle + 1) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= b_code[b_head % QUEUE];
    end else begin
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
    end
  endtask

  // ===========================================================================
  // Measurements
  // ===========================================================================
  task automatic measure_bytes_add(input logic [63:0] strobe);
    int ones;
    ones = 0;
    for (int b = 0; b < 64; b++)
      ones = ones + int'(strobe[b]);
    for (int m = 0; m < 2; m++) begin
      if (params[64 + 8 * m] == MEASURE_LINE || params[64 + 8 * m] == MEASURE_COMMIT) begin
        if (data_writes == int'(params[65 + 8 * m]))
          measure_start[m] = cycle;
        if (data_writes > int'(params[65 + 8 * m]) && data_writes <= int'(params[66 + 8 * m]))
          measure_bytes[m] = measure_bytes[m] + ones;
        if (data_writes == int'(params[66 + 8 * m]))
          measure_stop[m] = cycle;
      end
    end
  endtask

  task automatic measure_input();
    for (int m = 0; m < 2; m++) begin
      if (params[64 + 8 * m] == MEASURE_INPUT) begin
        if (input_beats == int'(params[65 + 8 * m]) && measure_start[m] < 0)
          measure_start[m] = cycle;
        if (input_beats == int'(params[66 + 8 * m]) && measure_stop[m] < 0)
          measure_stop[m] = cycle;
      end
    end
  endtask

  function automatic logic measures_open();
    logic open;
    open = 1'b0;
    for (int m = 0; m < 2; m++)
      if (params[64 + 8 * m] != 0 && measure_stop[m] < 0)
        open = 1'b1;
    return open;
  endfunction

  task automatic report_measures();
    longint span;
    longint amount;
    int     percent;
    int     bar;
    string  name;
    for (int m = 0; m < 2; m++) begin
      if (params[64 + 8 * m] != 0) begin
        if (measure_start[m] < 0 || measure_stop[m] <= measure_start[m]) begin
          fail($sformatf("measurement %0d never completed", m));
        end else begin
          span = measure_stop[m] - measure_start[m];
          amount = params[66 + 8 * m] - params[65 + 8 * m];
          if (params[64 + 8 * m] == MEASURE_COMMIT)
            amount = measure_bytes[m] / longint'(params[67 + 8 * m]);
          percent = int'((amount * 100) / span);
          case (int'(params[64 + 8 * m]))
            MEASURE_LINE:   name = "line_rate_pct";
            MEASURE_COMMIT: name = "commit_rate_pct";
            default:        name = "input_rate_pct";
          endcase
          if (params[69 + 8 * m] != 0)
            $display("FIGURE %s %0d", name, percent);
          else
            $display("MEASURE %s %0d (%0d in %0d cycles)", name, percent, amount, span);
          bar = int'(params[68 + 8 * m]) / ATTRIBUTE_CHUNKS;
          if (percent < bar)
            fail($sformatf("%s %0d below %0d", name, percent, bar));
        end
      end
    end
  endtask

  // ===========================================================================
  // Port checks
  // ===========================================================================
  task automatic check_ports(input int edge_number);
    logic quiet_window;
    logic protocol_on;
    logic [8:0] outputs;
    outputs = {cl_ready, cmd_ready, axi_awvalid, axi_wvalid, axi_bready, axi_idle};

    // ready, valid and idle low from edge k + A to edge m + A
    quiet_window = (edge_number > low_edge + LATENCY_A)
                   && (reset_busy || edge_number <= high_edge + LATENCY_A);
    if (first_low_edge > 0 && quiet_window && outputs !== 9'h0)
      fail_rule(11, $sformatf("outputs %b not low in reset (edges %0d to %0d)", outputs, low_edge, high_edge));

    // AXI4 valids low from the first edge that samples rst_n low, after a
    // reset in mid-run (the reset from time zero has no defined state before it)
    if ((port_checks & CHECK_RESET_VALID) != 0 && reset_checked && edge_number > low_edge
        && (reset_busy || edge_number <= high_edge + LATENCY_A)
        && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
      fail_rule(21, $sformatf("axi_awvalid %b axi_wvalid %b after edge %0d, with rst_n sampled low from edge %0d",
                              axi_awvalid, axi_wvalid, edge_number - 1, low_edge));

    // exact latency on the ports that idle high
    if (!reset_busy && high_edge > 0 && edge_number == high_edge + LATENCY_A + 1) begin
      if (cmd_ready !== 1'b1 || axi_bready !== 1'b1 || axi_idle !== 1'b1)
        fail($sformatf("cmd_ready %b bready %b idle %b not high at edge m + A + 1",
                       cmd_ready, axi_bready, axi_idle));
    end
    if (reset_busy && reset_was_idle && edge_number == low_edge + LATENCY_A) begin
      if (cmd_ready !== 1'b1 || axi_bready !== 1'b1 || axi_idle !== 1'b1)
        fail($sformatf("cmd_ready %b bready %b idle %b not high before edge k + A",
                       cmd_ready, axi_bready, axi_idle));
    end

    // AXI master rules out of reset
    protocol_on = first_low_edge > 0 && !reset_busy && edge_number > high_edge + LATENCY_A
                  && !drivers_stopped;
    if (protocol_on) begin
      if (axi_bready !== 1'b1)
        fail_rule(0, "bready low out of reset");
      if (last_awvalid && !last_awready) begin
        if (!axi_awvalid)
          fail_rule(1, "awvalid dropped before its handshake");
        else if (axi_awaddr != last_awaddr || axi_awlen != last_awlen || axi_awsize != last_awsize
                 || axi_awburst != last_awburst)
          fail_rule(2, "write address changed while waiting");
      end
      if (last_wvalid && !last_wready) begin
        if (!axi_wvalid)
          fail_rule(3, "wvalid dropped before its handshake");
        else if (axi_wdata != last_wdata || axi_wstrb != last_wstrb || axi_wlast != last_wlast)
          fail_rule(4, "write data changed while waiting");
      end
      if (axi_awvalid && (axi_awlen != 8'd0 || axi_awsize != 3'd6 || axi_awburst != 2'd1
                          || axi_awaddr[5:0] != 6'd0))
        fail_rule(5, $sformatf("write address %010h len %0d size %0d burst %0d", axi_awaddr, axi_awlen,
                       axi_awsize, axi_awburst));
      if (axi_wvalid && !axi_wlast)
        fail_rule(6, "wlast low");
      if (axi_awvalid && aw_count > w_count)
        fail_rule(7, "write address offered ahead of the data of the previous line");
      if (axi_wvalid && w_count > aw_count)
        fail_rule(8, "write data offered ahead of the address of the previous line");
      if (aw_count == w_count && axi_awvalid != axi_wvalid)
        fail_rule(9, "write address and data of a line not offered together");
      if (axi_awvalid && axi_awaddr[39:36] == 4'hF && !(last_awvalid && !last_awready)
          && (aw_count != b_count || w_count != b_count))
        fail($sformatf("counter line offered with %0d writes awaiting their response",
                       aw_count - b_count));
      if (axi_idle && (axi_awvalid || axi_wvalid || aw_count != b_count || w_count != b_count))
        fail_rule(10, "axi_idle high with a write waiting or awaiting its response");
    end

    last_awvalid = axi_awvalid;
    last_awready = axi_awready;
    last_awaddr = axi_awaddr;
    last_awlen = axi_awlen;
    last_awsize = axi_awsize;
    last_awburst = axi_awburst;
    last_wvalid = axi_wvalid;
    last_wready = axi_wready;
    last_wdata = axi_wdata;
    last_wstrb = axi_wstrb;
    last_wlast = axi_wlast;
  endtask

  // From the cycle after the last word of a flush or counter write is taken,
  // axi_idle stays low until every line that the model writes up to it in
  // the phase, and every counter line, has its response. Earlier lines count
  // too, because the flush's own lines are only formed behind them.
  task automatic check_drain();
    if (!drain_armed)
      return;
    if (data_responses >= drain_lines && counter_responses >= drain_counters) begin
      drain_armed = 1'b0;
    end else if ((port_checks & CHECK_DRAIN) != 0 && axi_idle !== 1'b0) begin
      fail_rule(20, $sformatf("axi_idle high after edge %0d, behind the flush or counter write taken at edge %0d, with %0d of %0d data lines and %0d of %0d counter lines answered",
                              cycle, drain_edge, data_responses, drain_lines, counter_responses,
                              drain_counters));
    end
  endtask

  task automatic drive_position(input int edge_number);
    logic [511:0] data;
    logic         valid;
    if (edge_number > 3) begin
      if (pos_out_valid !== pos_valid_history[3] || pos_out_data !== pos_data_history[3])
        fail_rule(12, "pos_out differs from pos_in of two cycles before");
    end
    random_position = next_random(random_position);
    valid = int'(random_position % 100) < pct_position;
    for (int w = 0; w < 16; w++) begin
      random_position = next_random(random_position);
      data[32 * w +: 32] = random_position;
    end
    pos_valid_history[3] = pos_valid_history[2];
    pos_data_history[3] = pos_data_history[2];
    pos_valid_history[2] = pos_valid_history[1];
    pos_data_history[2] = pos_data_history[1];
    pos_valid_history[1] = valid;
    pos_data_history[1] = data;
    pos_in_valid <= valid;
    pos_in_data <= data;
  endtask

  // ===========================================================================
  // Idle window around a stalled draw
  // ===========================================================================
  // The port is held from the draw start until every beat of the draw has
  // been taken and STALL_MARGIN cycles more, far beyond the pipeline's depth,
  // so every line of the draw is complete when the port is released. From
  // then on axi_idle must stay low until the last of those lines has its
  // response, and be high in the cycle after it.
  task automatic open_window(input logic [15:0] draw, input int lines);
    window_draw = draw;
    window_lines = lines;
    window_base = data_writes;
    window_count = 0;
    window_stall = 1'b1;
    window_state = beat_seen[draw] ? WINDOW_STALLED : WINDOW_ARMED;
  endtask

  task automatic check_window();
    logic        beats_left;
    logic        drained;
    logic [95:0] word;
    case (window_state)
      WINDOW_ARMED: begin
        if (beat_seen[window_draw])
          window_state = WINDOW_STALLED;
        else if (axi_idle !== 1'b1)
          fail_rule(16, "axi_idle low before any beat of the stalled draw was taken");
      end

      WINDOW_STALLED: begin
        beats_left = 1'b0;
        for (int c = 0; c < 4; c++) begin
          if (cl_run[c] < run_end[c]) begin
            word = run_word(c, cl_run[c]);
            if (word[31:16] == window_draw)
              beats_left = 1'b1;
          end
        end
        if (!beats_left)
          window_count = window_count + 1;
        if (window_count > STALL_MARGIN) begin
          if (axi_awvalid !== 1'b1 || axi_wvalid !== 1'b1)
            fail("no line offered at the end of the AXI stall");
          window_state = WINDOW_DRAIN;
          window_stall = 1'b0;
          window_count = 0;
        end
      end

      WINDOW_DRAIN, WINDOW_SETTLED: begin
        drained = data_writes - window_base >= window_lines && axi_quiet();
        if (data_writes - window_base > window_lines)
          fail_rule(17, $sformatf("%0d lines written behind the AXI stall, expected %0d",
                                  data_writes - window_base, window_lines));
        if (!drained) begin
          if (axi_idle !== 1'b0)
            fail_rule(18, $sformatf("axi_idle high with %0d of %0d lines behind the AXI stall written",
                                    data_writes - window_base, window_lines));
        end else begin
          if (axi_idle !== 1'b1)
            fail_rule(19, "axi_idle low after the last response behind the AXI stall");
          window_state = WINDOW_SETTLED;
          window_count = window_count + 1;
          if (window_count >= SETTLE)
            window_state = WINDOW_OFF;
        end
      end

      default: ;
    endcase
  endtask

  // ===========================================================================
  // Reset sequencing
  // ===========================================================================
  task automatic start_reset(input logic idle);
    rst_n <= 1'b0;
    reset_release_at = cycle + RESET_CYCLES;
    reset_was_idle = idle;
    reset_checked = 1'b1;
    drivers_stopped = 1'b1;
    l2_reset = 1'b1;
    drain_armed = 1'b0;
    window_state = WINDOW_OFF;
    window_stall = 1'b0;
    lossy_closed = params[39 + 8 * phase] == 0;
    clear_l2();
    cmd_valid <= 1'b0;
    cl_valid <= 4'h0;
    axi_awready <= 1'b0;
    axi_wready <= 1'b0;
    axi_bvalid <= 1'b0;
    for (int i = 0; i < 65536; i++) begin
      draw_started[i] = 1'b0;
      beat_seen[i] = 1'b0;
    end
    $display("reset at edge %0d (%s)", cycle + 1, idle ? "idle" : "busy");
  endtask

  // Software resets the block alone once axi_idle is high behind its last
  // flush or counter write, so every line of the phase must be answered.
  task automatic check_lines_answered();
    logic [63:0] due;
    due = params[27 + phase];
    if (data_responses != int'(due[31:0]) || counter_responses != int'(due[47:32]))
      fail($sformatf("rst_n asserted on axi_idle high with %0d of %0d data lines and %0d of %0d counter lines of the phase answered",
                     data_responses, due[31:0], counter_responses, due[47:32]));
  endtask

  // ===========================================================================
  // Final checks
  // ===========================================================================
  task automatic final_checks();
    logic [623:0] line;
    int           slot;
    int           lines;
    if (counter_index != int'(params[3]))
      fail($sformatf("%0d counter lines written, expected %0d", counter_index, params[3]));
    if (data_writes != int'(params[18]))
      fail($sformatf("%0d data lines written, the model writes %0d", data_writes, params[18]));
    if (written_bytes != int'(params[5]) || checksum != params[4])
      fail($sformatf("memory image of %0d bytes, checksum %016h; expected %0d bytes, %016h",
                     written_bytes, checksum, params[5], params[4]));
    for (int i = 0; i < int'(params[2]); i++) begin
      line = expected[i];
      slot = int'(line[595:582]);
      if (!memory_valid[slot] || memory_tag[slot] != line[615:596]) begin
        fail_rule(15, $sformatf("line %010h never written", line[615:576]));
      end else begin
        if (memory_strb[slot] != line[575:512])
          fail_rule(14, $sformatf("line %010h strobes %016h, expected %016h", line[615:576],
                         memory_strb[slot], line[575:512]));
        for (int d = 0; d < 16; d++)
          if (line[512 + 4 * d] && memory_data[slot][32 * d +: 32] != line[32 * d +: 32]) begin
            fail_rule(13, $sformatf("line %010h dword %0d is %s, expected %s", line[615:576], d,
                                    describe(memory_data[slot][32 * d +: 32]), describe(line[32 * d +: 32])));
            break;
          end
      end
    end
    if (params[6] == 0) begin
      lines = 0;
      for (int i = 0; i < TABLE; i++)
        if (memory_valid[i] && !(params[16][63] && memory_tag[i] == params[16][19:0]))
          lines = lines + 1;
      if (lines != int'(params[2]))
        fail($sformatf("%0d lines written, the model touches %0d", lines, params[2]));
    end
    if (params[15][63] && !error_line_done)
      fail("the error response was never given");
    report_measures();
  endtask

  // ===========================================================================
  // Main loop
  // ===========================================================================
  // Every case starts with the design and the L2 port in reset, from time
  // zero for the first case and behind the previous case for the others.
  task automatic start_case();
    next_test_name();
    case_errors = 0;
    for (int i = 0; i < RULES; i++)
      kind_errors[i] = 0;
    load_case();
    random_command = 32'h1234567 ^ seed;
    random_aw = 32'h2345678 ^ (seed << 3);
    random_w = 32'h3456789 ^ (seed << 6);
    random_b = 32'h456789A ^ (seed << 9);
    random_position = 32'h56789AB ^ (seed << 12);
    for (int c = 0; c < 4; c++) begin
      random_cluster[c] = 32'h6789ABC + c * 32'h1111 + (seed << 15);
    end
    enter_phase(0);
    finishing = 1'b0;
    finish_wait = 0;
    idle_cycles = 0;
    case_start = cycle;
    last_progress = cycle;
    reset_was_idle = 1'b0;
    reset_checked = 1'b0;
    expect_first_command = 1'b1;
    full_rate = 1'b0;
    stall_until = 0;
    window_state = WINDOW_OFF;
    window_stall = 1'b0;
    spurious_request = 1'b0;
    error_line_done = 1'b0;
    lossy_closed = 1'b0;
    checksum = 64'h0;
    written_bytes = 0;
    data_writes = 0;
    input_beats = 0;
    max_open = 0;
    for (int m = 0; m < 2; m++) begin
      measure_start[m] = -1;
      measure_stop[m] = -1;
      measure_bytes[m] = 0;
    end
    clear_l2();

    // Offer no traffic until the release edge, because the design's ready
    // outputs are undefined until reset has acted at edge k + A.
    reset_release_at = cycle + CASE_RESET;
    drivers_stopped = 1'b1;
    l2_reset = 1'b1;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    rst_sampled = 1'b1;
    first_low_edge = 0;
    low_edge = 0;
    high_edge = 0;
    reset_busy = 1'b0;
    for (int i = 1; i <= 3; i++) begin
      pos_valid_history[i] = 1'b0;
      pos_data_history[i] = 512'h0;
    end
    last_awvalid = 1'b0;
    last_wvalid = 1'b0;
    last_awready = 1'b0;
    last_wready = 1'b0;
    start_case();

    // reset from time zero, with the L2 port in reset alongside
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = 64'h0;
    cl_valid = 4'h0;
    cl_last_attr = 4'h0;
    cl_last_vtx = 4'h0;
    for (int c = 0; c < 4; c++) begin
      cl_data[c] = 128'h0;
      cl_seq[c] = 16'h0;
      cl_draw[c] = 16'h0;
    end
    pos_in_valid = 1'b0;
    pos_in_data = 512'h0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = 2'b00;
  end

  always @(posedge clk) begin : bench
    int edge_number;
    edge_number = cycle + 1;

    // reset edges as the design samples them
    if (!rst_n && rst_sampled) begin
      low_edge = edge_number;
      if (first_low_edge == 0)
        first_low_edge = edge_number;
      reset_busy = 1'b1;
    end
    if (rst_n && !rst_sampled) begin
      high_edge = edge_number;
      reset_busy = 1'b0;
    end
    rst_sampled = rst_n;

    check_ports(edge_number);
    check_drain();
    check_window();
    drive_position(edge_number);

    // reset release, drivers restart at edge m
    if (!rst_n && cycle + 1 >= reset_release_at) begin
      rst_n <= 1'b1;
      l2_reset = 1'b0;
    end
    if (rst_n && drivers_stopped && !reset_busy && high_edge == edge_number) begin
      drivers_stopped = 1'b0;
      expect_first_command = 1'b1;
    end
    if (!reset_busy && high_edge > 0 && edge_number == high_edge + LATENCY_A + 2 && expect_first_command)
      fail("first command word not taken at edge m + A + 1");

    full_rate = measures_open() || (pct_cluster >= 100 && pct_aw >= 100 && pct_w >= 100);
    drive_command();
    for (int c = 0; c < 4; c++)
      drive_cluster(c);
    measure_input();
    drive_l2();

    // phase ends
    if (rst_n && !drivers_stopped && !finishing) begin
      if (phase_trigger() == TRIGGER_RESET_BUSY || phase_trigger() == TRIGGER_RESET_DATA_SENT) begin
        if (phase_trigger() == TRIGGER_RESET_BUSY ? (aw_count > w_count && w_count > b_count && axi_wvalid)
                                                  : (w_count > aw_count && aw_count > b_count && axi_awvalid)) begin
          enter_phase(phase + 1);
          start_reset(1'b0);
        end else if (traffic_done() && cycle - last_progress > 2000) begin
          fail("reset trigger (one channel of a line taken, the other held, responses open) never reached");
          enter_phase(phase + 1);
          start_reset(1'b0);
        end
      end else if (phase_trigger() == TRIGGER_RESET_ON_IDLE) begin
        // integration steps: last packet sent, command stream stopped, reset once axi_idle is high
        if (traffic_done() && axi_idle === 1'b1) begin
          check_lines_answered();
          enter_phase(phase + 1);
          start_reset(1'b1);
        end
      end else if (phase_trigger() == TRIGGER_RESET_PORT_HELD) begin
        // lines waiting at the port with both ready inputs low
        if (traffic_done() && axi_awvalid === 1'b1 && axi_wvalid === 1'b1
            && cycle - last_progress > HELD_SETTLE) begin
          enter_phase(phase + 1);
          start_reset(1'b0);
        end else if (traffic_done() && cycle - last_progress > 2000) begin
          fail("no line offered at the AXI port held not ready");
          enter_phase(phase + 1);
          start_reset(1'b0);
        end
      end else if (traffic_done() && counter_index >= phase_counter_end() && axi_quiet()) begin
        idle_cycles = axi_idle ? idle_cycles + 1 : 0;
        finish_wait = finish_wait + 1;
        if (finish_wait > 200) begin
          fail("axi_idle low with the port quiet after the last counter line");
          finishing = 1'b1;
        end
        if (idle_cycles >= 16) begin
          if (phase_trigger() == TRIGGER_RESET_IDLE) begin
            enter_phase(phase + 1);
            start_reset(1'b1);
            finish_wait = 0;
            idle_cycles = 0;
          end else begin
            finishing = 1'b1;
          end
        end
      end else begin
        finish_wait = 0;
        idle_cycles = 0;
      end
    end

    // watchdogs
    if (cycle - case_start > int'(params[7])) begin
      fail($sformatf("watchdog at cycle %0d: phase %0d, command %0d of %0d, runs %0d %0d %0d %0d, counter lines %0d",
                     cycle, phase, command_index, command_end, cl_run[0], cl_run[1], cl_run[2],
                     cl_run[3], counter_index));
      finishing = 1'b1;
    end else if (cycle - last_progress > 20000) begin
      fail($sformatf("no transfer for 20000 cycles: phase %0d, command %0d of %0d, runs %0d %0d %0d %0d",
                     phase, command_index, command_end, cl_run[0], cl_run[1], cl_run[2], cl_run[3]));
      finishing = 1'b1;
    end

    if (finishing) begin
      final_checks();
      for (int i = 0; i < RULES; i++)
        if (kind_errors[i] > 3)
          $display("ERROR [%s]: %0d times in all: %s", test_name, kind_errors[i], kind_message[i]);
      $display("%0d data lines, %0d bytes, %0d counter lines, at most %0d writes open",
               data_writes, written_bytes, counter_index, max_open);
      $display("case %s: %0d errors", test_name, case_errors);
      if (test_list.len() > 0) begin
        // next case, behind a reset of the design and the L2 port
        rst_n <= 1'b0;
        cmd_valid <= 1'b0;
        cl_valid <= 4'h0;
        axi_awready <= 1'b0;
        axi_wready <= 1'b0;
        axi_bvalid <= 1'b0;
        start_case();
      end else begin
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL (%0d errors)", errors);
        $finish(0);
      end
    end
    cycle = cycle + 1;
  end

endmodule
