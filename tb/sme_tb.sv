// Stereo matching engine testbench

`timescale 1ns/1ps

module sme_tb;

  import sme_pkg::*;

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_WORDS = 1 << 16;
  localparam int RESET_CYCLES = 4;
  localparam int READY_EDGES = 3;
  // A left beat that waits this long at startup waits for a row copy (see reset_during_copy).
  localparam int COPY_WAIT_CYCLES = 256;
  localparam int ROW_CYCLES = PASSES * ROW_PIXELS;
  // A row the design should not have sent can start its drain up to one partition row
  // after the last expected word, so a run ends only after that much quiet.
  localparam int QUIET_CYCLES = ROW_CYCLES + 4096;
  localparam int REPORT_LIMIT = 8;
  localparam int ERROR_LIMIT = 64;
  localparam real CYCLES_PER_PIXEL_LIMIT = 8.4;
  localparam real PASS_OVERHEAD_LIMIT = 5.0;

  typedef enum int {FLOW_FULL, FLOW_RANDOM, FLOW_LONG, FLOW_MIXED} flow_t;
  typedef enum int {SINK_HIGH, SINK_RANDOM, SINK_LONG, SINK_MIXED} sink_t;

  // design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] s_left_tdata = '0;
  logic        s_left_tvalid = 1'b0;
  wire         s_left_tready;
  logic        s_left_tlast = 1'b0;
  logic [1:0]  s_left_tuser = '0;
  logic [63:0] s_right_tdata = '0;
  logic        s_right_tvalid = 1'b0;
  wire         s_right_tready;
  logic        s_right_tlast = 1'b0;
  logic        s_right_tuser = 1'b0;
  wire  [31:0] m_depth_tdata;
  wire         m_depth_tvalid;
  logic        m_depth_tready = 1'b0;
  wire         m_depth_tlast;
  wire         m_depth_tuser;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  sme_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_left_tdata   (s_left_tdata),
    .s_left_tvalid  (s_left_tvalid),
    .s_left_tready  (s_left_tready),
    .s_left_tlast   (s_left_tlast),
    .s_left_tuser   (s_left_tuser),
    .s_right_tdata  (s_right_tdata),
    .s_right_tvalid (s_right_tvalid),
    .s_right_tready (s_right_tready),
    .s_right_tlast  (s_right_tlast),
    .s_right_tuser  (s_right_tuser),
    .m_depth_tdata  (m_depth_tdata),
    .m_depth_tvalid (m_depth_tvalid),
    .m_depth_tready (m_depth_tready),
    .m_depth_tlast  (m_depth_tlast),
    .m_depth_tuser  (m_depth_tuser),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "";
  string case_root = "tests/cases";
  string first_case = "";
  string second_case = "";
  real period_ns = 6.451;
  int unsigned seed = 1;
  longint max_cycles = 3_000_000;
  flow_t left_flow = FLOW_FULL;
  flow_t right_flow = FLOW_FULL;
  sink_t sink_mode = SINK_HIGH;
  bit reset_test = 1'b0;
  bit workload_test = 1'b0;

  // case contents, one set before and one after a mid-run reset; the top bit of each
  // entry stays set where the file gave no value, because $readmemh only warns on a short
  // or missing file
  logic [67:0] first_left [MAX_BEATS];
  logic [66:0] first_right [MAX_BEATS];
  logic [34:0] first_expect [MAX_WORDS];
  logic [32:0] first_count [3];
  logic [67:0] second_left [MAX_BEATS];
  logic [66:0] second_right [MAX_BEATS];
  logic [34:0] second_expect [MAX_WORDS];
  logic [32:0] second_count [3];

  // run state
  longint cycle = 0;
  int errors = 0;
  int mismatches = 0;
  int extra_words = 0;
  bit sources_on = 1'b0;
  bit restarted = 1'b0;            // the second case is under way
  bit reset_done = 1'b0;
  bit copy_reset_done = 1'b0;
  int reset_beat = -1;
  int words_before_reset = 0;
  longint last_activity = 0;
  longint row4_end = -1;
  longint last_row_end = -1;

  // fail with a message
  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // xorshift, so both simulators see the same sequence
  // The state is passed by reference. Verilator 5.046 can pass an inout
  // argument in as zero here, which froze the traffic in its sign-off build.
  function automatic int unsigned draw(ref int unsigned state, input int unsigned low,
                                       input int unsigned high);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return low + state % (high - low + 1);
  endfunction

  function automatic int unsigned seed_state(input int unsigned base, input int unsigned stream);
    int unsigned state;
    state = (base + 1) * 32'h9E37_79B9 ^ stream * 32'h85EB_CA6B;
    if (state == 0)
      state = 32'h1234_5678;
    return state;
  endfunction

  function automatic int count_of(input int index);
    return restarted ? int'(second_count[index][31:0]) : int'(first_count[index][31:0]);
  endfunction

  // load one case into the first or second set
  task automatic load_case(input string name, input bit second);
    string directory;
    directory = {case_root, "/", name};
    if (second) begin
      for (int i = 0; i < MAX_BEATS; i++) begin
        second_left[i] = {1'b1, 67'b0};
        second_right[i] = {1'b1, 66'b0};
      end
      for (int i = 0; i < MAX_WORDS; i++)
        second_expect[i] = {1'b1, 34'b0};
      second_count = '{default: {1'b1, 32'b0}};
      $readmemh({directory, "/left.hex"}, second_left);
      $readmemh({directory, "/right.hex"}, second_right);
      $readmemh({directory, "/expect.hex"}, second_expect);
      $readmemh({directory, "/count.hex"}, second_count);
    end else begin
      for (int i = 0; i < MAX_BEATS; i++) begin
        first_left[i] = {1'b1, 67'b0};
        first_right[i] = {1'b1, 66'b0};
      end
      for (int i = 0; i < MAX_WORDS; i++)
        first_expect[i] = {1'b1, 34'b0};
      first_count = '{default: {1'b1, 32'b0}};
      $readmemh({directory, "/left.hex"}, first_left);
      $readmemh({directory, "/right.hex"}, first_right);
      $readmemh({directory, "/expect.hex"}, first_expect);
      $readmemh({directory, "/count.hex"}, first_count);
    end
    check_case(directory, second);
  endtask

  // compare the files' lengths with count.hex
  task automatic check_length(input string path, input int count, input int given);
    if (given < count)
      fail($sformatf("%s has %0d values, count.hex gives %0d", path, given, count));
    else if (given > count)
      fail($sformatf("%s has more values than the %0d that count.hex gives", path, count));
  endtask

  task automatic check_case(input string directory, input bit second);
    logic [32:0] counts [3];
    int left_beats, right_beats, words, given;
    counts = second ? second_count : first_count;
    if ($isunknown({counts[0], counts[1], counts[2]}) || counts[0][32] || counts[1][32]
        || counts[2][32]) begin
      fail($sformatf("%s/count.hex is missing or has fewer than three counts", directory));
      return;
    end
    if (counts[0] > MAX_BEATS || counts[1] > MAX_BEATS || counts[2] > MAX_WORDS) begin
      fail($sformatf("%s: counts %0d, %0d, %0d are above %0d beats or %0d words", directory,
                     counts[0], counts[1], counts[2], MAX_BEATS, MAX_WORDS));
      return;
    end
    left_beats = counts[0];
    right_beats = counts[1];
    words = counts[2];

    // count the values each file gave
    given = 0;
    while (given < MAX_BEATS && (second ? second_left[given][67] : first_left[given][67]) === 1'b0)
      given++;
    check_length({directory, "/left.hex"}, left_beats, given);
    given = 0;
    while (given < MAX_BEATS
           && (second ? second_right[given][66] : first_right[given][66]) === 1'b0)
      given++;
    check_length({directory, "/right.hex"}, right_beats, given);
    given = 0;
    while (given < MAX_WORDS
           && (second ? second_expect[given][34] : first_expect[given][34]) === 1'b0)
      given++;
    check_length({directory, "/expect.hex"}, words, given);

    if (words % ROW_PIXELS != 0)
      fail($sformatf("%s: %0d expected words are not whole rows", directory, words));
    $display("case %s: %0d left beats, %0d right beats, %0d words (%0d rows)", directory,
             left_beats, right_beats, words, words / ROW_PIXELS);
  endtask

  // pick the case and traffic of a run
  task automatic configure();
    case (test_name)
      "workload": begin
        first_case = "workload";
        workload_test = 1'b1;
      end
      "backpressure": begin
        first_case = "mixed";
        sink_mode = SINK_LONG;
        seed = 2;
      end
      "left_stall": begin
        first_case = "mixed";
        left_flow = FLOW_LONG;
        seed = 3;
      end
      "right_stall": begin
        first_case = "mixed";
        right_flow = FLOW_LONG;
        seed = 4;
      end
      "config":
        first_case = "config_frames";
      "reset": begin
        first_case = "reset_before";
        second_case = "reset_after";
        reset_test = 1'b1;
        seed = 5;
      end
      "edges", "shift126", "small_drops", "shift128": begin
        first_case = test_name;
        left_flow = FLOW_RANDOM;
        right_flow = FLOW_RANDOM;
        sink_mode = SINK_RANDOM;
        case (test_name)
          "edges": seed = 11;
          "shift126": seed = 12;
          "small_drops": seed = 13;
          default: seed = 14;
        endcase
      end
      "random": begin
        first_case = "mixed";
        left_flow = FLOW_MIXED;
        right_flow = FLOW_MIXED;
        sink_mode = SINK_MIXED;
      end
      default:
        fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // clock
  initial begin : clock
    real period;
    int unsigned period_ps, high_ps;
    period = 6.451;
    void'($value$plusargs("period_ns=%f", period));
    period_ps = $rtoi(period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // short gap before the next input beat
  function automatic int draw_gap(input flow_t flow, ref int unsigned state);
    int gap;
    gap = 0;
    if (flow == FLOW_RANDOM || flow == FLOW_MIXED) begin
      case (draw(state, 0, 99)) inside
        [0:1]: gap = draw(state, 8, 96);
        [2:29]: gap = draw(state, 1, 3);
        default: gap = 0;
      endcase
    end
    return gap;
  endfunction

  function automatic bit long_flow(input flow_t flow);
    return flow == FLOW_LONG || flow == FLOW_MIXED;
  endfunction

  // left source
  int left_index = 0;
  int left_gap = 0;
  int left_next_long = 0;
  int unsigned left_state = 1;
  bit left_abort = 1'b0;

  function automatic logic [66:0] left_beat(input int index);
    return restarted ? second_left[index][66:0] : first_left[index][66:0];
  endfunction

  always @(posedge clk) begin
    if (left_abort) begin
      left_abort = 1'b0;
      left_index = 0;
      left_gap = 0;
      left_next_long = draw(left_state, 256, 1536);
      s_left_tvalid <= 1'b1;
      {s_left_tuser, s_left_tlast, s_left_tdata} <= left_beat(0);
    end else if (!s_left_tvalid || s_left_tready === 1'b1) begin
      if (s_left_tvalid) begin
        left_index++;
        left_gap = draw_gap(left_flow, left_state);
        if (long_flow(left_flow) && left_index >= left_next_long) begin
          left_next_long = left_index + draw(left_state, 256, 1536);
          left_gap = draw(left_state, 300, 3000);
        end
      end
      if (!sources_on || left_index >= count_of(0)) begin
        s_left_tvalid <= 1'b0;
      end else if (left_gap > 0) begin
        left_gap--;
        s_left_tvalid <= 1'b0;
      end else begin
        s_left_tvalid <= 1'b1;
        {s_left_tuser, s_left_tlast, s_left_tdata} <= left_beat(left_index);
      end
    end
  end

  // right source
  int right_index = 0;
  int right_gap = 0;
  int right_next_long = 0;
  int unsigned right_state = 1;
  bit right_abort = 1'b0;

  function automatic logic [65:0] right_beat(input int index);
    return restarted ? second_right[index][65:0] : first_right[index][65:0];
  endfunction

  always @(posedge clk) begin
    if (right_abort) begin
      right_abort = 1'b0;
      right_index = 0;
      right_gap = 0;
      right_next_long = draw(right_state, 256, 1536);
      s_right_tvalid <= 1'b1;
      {s_right_tuser, s_right_tlast, s_right_tdata} <= right_beat(0);
    end else if (!s_right_tvalid || s_right_tready === 1'b1) begin
      if (s_right_tvalid) begin
        right_index++;
        right_gap = draw_gap(right_flow, right_state);
        if (long_flow(right_flow) && right_index >= right_next_long) begin
          right_next_long = right_index + draw(right_state, 256, 1536);
          right_gap = draw(right_state, 300, 3000);
        end
      end
      if (!sources_on || right_index >= count_of(1)) begin
        s_right_tvalid <= 1'b0;
      end else if (right_gap > 0) begin
        right_gap--;
        s_right_tvalid <= 1'b0;
      end else begin
        s_right_tvalid <= 1'b1;
        {s_right_tuser, s_right_tlast, s_right_tdata} <= right_beat(right_index);
      end
    end
  end

  // depth word fields for messages
  function automatic string describe(input logic [33:0] word);
    return $sformatf("%08h (disparity %0d/32, confidence %0d, valid %0d, last %0d, user %0d)",
                     word[31:0], word[11:0], word[19:12], word[20], word[32], word[33]);
  endfunction

  // output sink and checker
  int word_index = 0;
  int sink_hold = 0;
  int sink_stretch_at = 0;
  int unsigned sink_state = 1;
  int edges_after_release = 0;
  bit word_waiting = 1'b0;
  longint left_idle = 0;
  longint right_idle = 0;
  longint output_waits = 0;
  logic [33:0] waiting_word = '0;

  function automatic logic [33:0] expected_word(input int index);
    return restarted ? second_expect[index][33:0] : first_expect[index][33:0];
  endfunction

  task automatic take_word(input logic [33:0] word);
    logic [33:0] expected;
    int row, pixel;
    row = word_index / ROW_PIXELS;
    pixel = word_index % ROW_PIXELS;
    if (word_index >= count_of(2)) begin
      extra_words++;
      if (extra_words <= REPORT_LIMIT)
        fail($sformatf("extra word %0d (row %0d pixel %0d) after the %0d expected: %s",
                       word_index, row, pixel, count_of(2), describe(word)));
      else
        errors++;
    end else begin
      expected = expected_word(word_index);
      if (word !== expected) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          fail($sformatf("row %0d pixel %0d: expected %s, got %s", row, pixel,
                         describe(expected), describe(word)));
        else
          errors++;
      end
    end
    if (pixel == ROW_PIXELS - 1) begin
      if (row == 3)
        row4_end = cycle;
      last_row_end = cycle;
      if (restarted)
        $display("row %0d of the second case out at cycle %0d", row, cycle);
      else
        $display("row %0d out at cycle %0d", row, cycle);
    end
    word_index++;
  endtask

  always @(posedge clk) begin
    // protocol
    if (!rst_n) begin
      edges_after_release = 0;
      word_waiting = 1'b0;
      if (m_depth_tvalid !== 1'b0)
        fail("m_depth_tvalid is not low in reset");
      if (s_left_tready !== 1'b0 || s_right_tready !== 1'b0)
        fail("an input tready is not low in reset");
    end else begin
      if ($isunknown({m_depth_tvalid, s_left_tready, s_right_tready}))
        fail("a tvalid or tready is unknown");
      if (edges_after_release < READY_EDGES && (s_left_tready || s_right_tready))
        fail($sformatf("tready is high at edge %0d after the reset release", edges_after_release + 1));
      if (edges_after_release < READY_EDGES)
        edges_after_release++;
      if (word_waiting && (m_depth_tvalid !== 1'b1
                           || {m_depth_tuser, m_depth_tlast, m_depth_tdata} !== waiting_word))
        fail($sformatf("output word changed before it was accepted: %s, then %s",
                       describe(waiting_word), describe({m_depth_tuser, m_depth_tlast, m_depth_tdata})));
      word_waiting = m_depth_tvalid === 1'b1 && !m_depth_tready;
      waiting_word = {m_depth_tuser, m_depth_tlast, m_depth_tdata};
      if (m_depth_tvalid === 1'b1 && m_depth_tready) begin
        take_word({m_depth_tuser, m_depth_tlast, m_depth_tdata});
        if (sink_mode == SINK_LONG || sink_mode == SINK_MIXED)
          if ((word_index - 1) % ROW_PIXELS == sink_stretch_at) begin
            sink_hold = draw(sink_state, 200, 3000);
            sink_stretch_at = draw(sink_state, 0, ROW_PIXELS - 1);
          end
      end
      if (m_depth_tvalid !== 1'b0 || (s_left_tvalid && s_left_tready)
          || (s_right_tvalid && s_right_tready))
        last_activity = cycle;

      // traffic statistics
      if (sources_on && !s_left_tvalid && left_index < count_of(0))
        left_idle++;
      if (sources_on && !s_right_tvalid && right_index < count_of(1))
        right_idle++;
      if (m_depth_tvalid === 1'b1 && !m_depth_tready)
        output_waits++;
    end

    // ready pattern
    if (sink_hold > 0) begin
      sink_hold--;
      m_depth_tready <= 1'b0;
    end else if (sink_mode == SINK_RANDOM || sink_mode == SINK_MIXED) begin
      case (draw(sink_state, 0, 199)) inside
        [0:1]: begin
          sink_hold = draw(sink_state, 16, 160);
          m_depth_tready <= 1'b0;
        end
        [2:70]: m_depth_tready <= 1'b0;
        default: m_depth_tready <= 1'b1;
      endcase
    end else begin
      m_depth_tready <= 1'b1;
    end
  end

  // reset off the clock edge, with the clock running
  task automatic pulse_reset(input real offset);
    #(offset * period_ns) rst_n = 1'b0;
    #(RESET_CYCLES * period_ns) rst_n = 1'b1;
  endtask

  // reset test: stop the first case at the chosen beat and restart with the second
  task automatic choose_reset_beat();
    int starts, frame_start;
    logic [66:0] beat;
    starts = 0;
    frame_start = -1;
    for (int i = 0; i < first_count[0]; i++) begin
      beat = first_left[i][66:0];
      if (beat[66:65] == 2'b01) begin
        starts++;
        if (starts == 2 && frame_start < 0)
          frame_start = i;
      end
    end
    if (!$value$plusargs("reset_beat=%d", reset_beat)) begin
      if (frame_start >= 0 && frame_start < int'(first_count[0]) - 1)
        reset_beat = draw(left_state, frame_start + 1, first_count[0][31:0] - 1);
      else
        reset_beat = first_count[0] * 3 / 4;
    end
    if (reset_beat > int'(first_count[0]) - 1)
      reset_beat = first_count[0] - 1;
    $display("reset planned at left beat %0d (second frame starts at left beat %0d)", reset_beat,
             frame_start);
  endtask

  // Reset the engine in the middle of its first row copy, into u_part_sw. At
  // full rate on both views the first beats of row 1 wait until the dispatcher
  // has read row 0 out of the staging buffers, which is the 512 cycles of the
  // idle copy into the first partition, so the first wait of this length on the
  // left view lies inside that copy. Both sources then start the case again.
  task automatic reset_during_copy();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      #(0.3 * period_ns);
      if (s_left_tvalid && s_left_tready !== 1'b1)
        waited++;
      else
        waited = 0;
    end while (waited < COPY_WAIT_CYCLES && cycle - last_activity < QUIET_CYCLES);
    if (waited < COPY_WAIT_CYCLES)
      return;
    $display("reset during the first row copy at cycle %0d: left beat %0d, right beat %0d, %0d words out",
             cycle, left_index, right_index, word_index);
    if (word_index != 0)
      fail($sformatf("%0d words out before the first row copy has ended", word_index));
    rst_n = 1'b0;
    word_index = 0;
    left_abort = 1'b1;
    right_abort = 1'b1;
    #(RESET_CYCLES * period_ns) rst_n = 1'b1;
    copy_reset_done = 1'b1;
  endtask

  task automatic reset_mid_run();
    do begin
      @(posedge clk);
      #(0.3 * period_ns);
    end while (left_index < reset_beat && cycle - last_activity < QUIET_CYCLES);
    if (left_index < reset_beat)
      return;
    $display("reset at cycle %0d: left beat %0d, right beat %0d, %0d words out", cycle,
             left_index, right_index, word_index);
    rst_n = 1'b0;
    words_before_reset = word_index;
    restarted = 1'b1;
    word_index = 0;
    left_abort = 1'b1;
    right_abort = 1'b1;
    #(RESET_CYCLES * period_ns) rst_n = 1'b1;
    reset_done = 1'b1;
  endtask

  // figures of the workload run
  task automatic report_throughput();
    int rows;
    real cycles_per_pixel, pass_overhead_pct;
    rows = count_of(2) / ROW_PIXELS;
    if (rows < 5 || row4_end < 0 || last_row_end <= row4_end) begin
      fail($sformatf("throughput needs at least 5 rows out, the case has %0d", rows));
      return;
    end
    cycles_per_pixel = real'(last_row_end - row4_end) / real'((rows - 4) * ROW_PIXELS);
    pass_overhead_pct = 100.0 * (cycles_per_pixel * 4.0 * LANES / 128.0 - 1.0);
    $display("cycles_per_pixel: %0.3f cycles a pixel over rows 4 to %0d, %0d cycles (limit %0.1f)",
             cycles_per_pixel, rows - 1, last_row_end - row4_end, CYCLES_PER_PIXEL_LIMIT);
    $display("pass_overhead_pct: %0.2f%% above %0d passes of 512 cycles a partition row (limit %0.1f%%)",
             pass_overhead_pct, 128 / LANES, PASS_OVERHEAD_LIMIT);
    $display("FIGURE cycles_per_pixel %0.4f", cycles_per_pixel);
    $display("FIGURE pass_overhead_pct %0.3f", pass_overhead_pct);
    if (cycles_per_pixel > CYCLES_PER_PIXEL_LIMIT)
      fail($sformatf("cycles_per_pixel %0.3f is above the limit of %0.1f", cycles_per_pixel,
                     CYCLES_PER_PIXEL_LIMIT));
    if (pass_overhead_pct > PASS_OVERHEAD_LIMIT)
      fail($sformatf("pass_overhead_pct %0.2f is above the limit of %0.1f", pass_overhead_pct,
                     PASS_OVERHEAD_LIMIT));
  endtask

  // end of run
  task automatic finish_run();
    if (reset_test) begin
      $display("%0d words before the reset matched reset_before", words_before_reset);
      if (!reset_done)
        fail("the reset was never applied");
      if (!copy_reset_done)
        fail("the reset during the first row copy was never applied");
    end
    if (left_index < count_of(0) || right_index < count_of(1))
      fail($sformatf("inputs stalled: %0d of %0d left and %0d of %0d right beats accepted",
                     left_index, count_of(0), right_index, count_of(1)));
    if (word_index < count_of(2))
      fail($sformatf("missing words: %0d of %0d out, first missing at row %0d pixel %0d",
                     word_index, count_of(2), word_index / ROW_PIXELS, word_index % ROW_PIXELS));
    if (mismatches > 0)
      $display("%0d words differ", mismatches);
    if (extra_words > 0)
      $display("%0d extra words", extra_words);
    if (workload_test && word_index >= count_of(2))
      report_throughput();
    $display("traffic: left idle %0d cycles, right idle %0d cycles, output words waited %0d cycles",
             left_idle, right_idle, output_waits);
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d cycles, %0d words, %0d errors", test_name, cycle, word_index, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // watchdog
  always @(posedge clk)
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      finish_run();
    end

  // run
  initial begin : run
    bit inputs_done;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    configure();
    void'($value$plusargs("case=%s", first_case));
    void'($value$plusargs("after_case=%s", second_case));
    void'($value$plusargs("seed=%d", seed));
    left_state = seed_state(seed, 1);
    right_state = seed_state(seed, 2);
    sink_state = seed_state(seed, 3);
    left_next_long = draw(left_state, 256, 1536);
    right_next_long = draw(right_state, 256, 1536);
    sink_stretch_at = draw(sink_state, 0, ROW_PIXELS - 1);
    $display("test %s, seed %0d, period %0.3f ns, %0d lanes", test_name, seed, period_ns, LANES);
    if (errors == 0)
      load_case(first_case, 1'b0);
    if (errors == 0 && reset_test) begin
      load_case(second_case, 1'b1);
      choose_reset_beat();
    end
    if (errors > 0) begin
      $display("BENCH FAIL");
      $finish(0);
    end

    // start after the minimum reset
    pulse_reset(0.25);
    sources_on = 1'b1;
    last_activity = cycle;

    if (reset_test) begin
      reset_during_copy();
      reset_mid_run();
    end

    // wait until the design has been quiet for a partition's row time
    inputs_done = 1'b0;
    do begin
      @(negedge clk);
      if (!inputs_done && left_index >= count_of(0) && right_index >= count_of(1)) begin
        inputs_done = 1'b1;
        $display("inputs sent at cycle %0d", cycle);
      end
    end while (cycle - last_activity < QUIET_CYCLES && errors < ERROR_LIMIT);
    finish_run();
  end

endmodule
