// Partition testbench
//
// Drives one sme_part (instance dut) through its ports alone, as the spine
// would, and checks the partition's rules of the interface: the reset and
// sts_idle, the idle and scheduled row copies with delays k of 0, 256 and one
// drawn at random, commands, credits against a 16-word result buffer, every
// depth word against the specification's arithmetic, computed here from the
// normalized pixels, and a reset in test mode. See tb/README.rst.

`timescale 1ns/1ps

module sme_part_tb;

  import sme_pkg::*;

  localparam int ROWS = 6;
  localparam int BUFFER_WORDS = RESULT_BUFFER_WORDS;
  localparam int STS_HIGH_CYCLES = STS_LEAD + ROW_PIXELS;
  // The partition's own synchronizer releases its reset at the second edge
  // after rst_n rises, so sts_idle, a register, can rise at the third at the
  // earliest. IDLE_BY bounds it from above.
  localparam int IDLE_NOT_BEFORE = 3;
  // In test mode the synchronizer is bypassed, and sts_idle rises by the second.
  localparam int TEST_IDLE_BY = 2;
  localparam int IDLE_BY = 8;
  localparam int RESET_CYCLES = 4;
  localparam int ERROR_LIMIT = 32;

  typedef enum int {COPY_IDLE_SHUFFLED, COPY_IDLE_FULL_RATE, COPY_SCHEDULED} copy_t;

  // design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        dsp_left_valid = 1'b0;
  logic [8:0]  dsp_left_addr = '0;
  logic [63:0] dsp_left_data = '0;
  logic        dsp_right_valid = 1'b0;
  logic [8:0]  dsp_right_addr = '0;
  logic [63:0] dsp_right_data = '0;
  logic        cmd_valid = 1'b0;
  logic [7:0]  cmd_conf_min = '0;
  wire         sts_last_pass;
  wire         sts_idle;
  wire         res_valid;
  wire  [31:0] res_data;
  wire         res_last;
  logic        res_credit = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = '0;
  wire  [1:0]  scan_out;

  sme_part dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .dsp_left_valid  (dsp_left_valid),
    .dsp_left_addr   (dsp_left_addr),
    .dsp_left_data   (dsp_left_data),
    .dsp_right_valid (dsp_right_valid),
    .dsp_right_addr  (dsp_right_addr),
    .dsp_right_data  (dsp_right_data),
    .cmd_valid       (cmd_valid),
    .cmd_conf_min    (cmd_conf_min),
    .sts_last_pass   (sts_last_pass),
    .sts_idle        (sts_idle),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_last        (res_last),
    .res_credit      (res_credit),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run settings
  string test_name = "partition";
  real period_ns = 6.451;
  int unsigned seed = 1;
  longint max_cycles = 400_000;

  // run state
  longint edges = 0;               // rising edges so far
  int errors = 0;
  int unsigned state = 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR edge %0d: %s", edges, message);
  endtask

  // xorshift, the same in every simulator
  function automatic int unsigned draw(input int unsigned low, input int unsigned high);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return low + state % (high - low + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Rows: normalized pixels and the expected depth words

  logic [63:0] row_left [ROWS][ROW_PIXELS];
  logic [63:0] row_right [ROWS][ROW_PIXELS];
  logic [7:0]  row_conf_min [ROWS];
  logic [31:0] row_expect [ROWS][ROW_PIXELS];
  int          dots [ROW_PIXELS][128];

  function automatic int isqrt(input longint value);
    longint low, high, middle;
    low = 0;
    high = 8192;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (middle * middle <= value)
        low = middle;
      else
        high = middle;
    end
    return int'(low);
  endfunction

  // the specification's normalization, with texture_min 0
  function automatic logic [63:0] normalize(input logic [63:0] raw);
    int t [8];
    int total, norm, magnitude;
    longint energy;
    logic [63:0] pixel;
    total = 0;
    for (int k = 0; k < 8; k++)
      total += int'(raw[8*k +: 8]);
    energy = 0;
    for (int k = 0; k < 8; k++) begin
      t[k] = 8 * int'(raw[8*k +: 8]) - total;
      energy += longint'(t[k]) * t[k];
    end
    norm = isqrt(energy);
    pixel = '0;
    if (norm > 0) begin
      for (int k = 0; k < 8; k++) begin
        magnitude = (254 * (t[k] < 0 ? -t[k] : t[k]) + norm) / (2 * norm);
        pixel[8*k +: 8] = 8'(t[k] < 0 ? -magnitude : magnitude);
      end
    end
    return pixel;
  endfunction

  function automatic int sample(input logic [63:0] pixel, input int k);
    return int'(signed'(pixel[8*k +: 8]));
  endfunction

  function automatic int enc(input int value);
    int k;
    if (value < 64)
      return value;
    k = 16;
    while (!value[k])
      k--;
    return ((k - 5) << 6) | ((value >> (k - 6)) - 64);
  endfunction

  function automatic int dec(input int code);
    if (code >> 6 == 0)
      return code & 63;
    return (64 + (code & 63)) << ((code >> 6) - 1);
  endfunction

  function automatic int score(input int x, input int d);
    int value;
    value = dots[x][d];
    if (x > 0)
      value += dots[x-1][d];
    if (x < ROW_PIXELS - 1)
      value += dots[x+1][d];
    if (value > 65535)
      value = 65535;
    if (value < -65536)
      value = -65536;
    return value;
  endfunction

  // the winner record and depth word of the matching arithmetic
  task automatic compute_expected(input int r);
    int best, bd, prev, a, b, pending, s, dmax;
    int drop_a, drop_b, total, magnitude, fraction, sharpness, confidence, disparity;
    bit valid;
    for (int x = 0; x < ROW_PIXELS; x++)
      for (int d = 0; d < 128; d++) begin
        dots[x][d] = 0;
        if (x >= d)
          for (int k = 0; k < 8; k++)
            dots[x][d] += sample(row_left[r][x], k) * sample(row_right[r][x-d], k);
      end
    for (int x = 0; x < ROW_PIXELS; x++) begin
      if (x == 0 || row_left[r][x] == 64'd0) begin
        row_expect[r][x] = 32'd0;
        continue;
      end
      dmax = (x - 1 < 127) ? x - 1 : 127;
      s = score(x, 0);
      best = s;
      bd = 0;
      prev = s;
      a = 0;
      b = 0;
      pending = 1;
      for (int d = 1; d <= dmax; d++) begin
        s = score(x, d);
        if (s > best) begin
          a = enc(s - prev);
          best = s;
          bd = d;
          pending = 1;
        end else if (pending == 1) begin
          b = enc(best - s);
          pending = 0;
        end
        prev = s;
      end
      drop_a = dec(a);
      drop_b = dec(b);
      if (bd == 0 || pending == 1) begin
        fraction = 0;
      end else begin
        total = drop_a + drop_b;
        magnitude = (32 * (drop_a >= drop_b ? drop_a - drop_b : drop_b - drop_a) + total) / (2 * total);
        fraction = (drop_a >= drop_b) ? magnitude : -magnitude;
      end
      if (bd == 0 && pending == 1)
        sharpness = 0;
      else if (bd == 0)
        sharpness = 2 * drop_b;
      else if (pending == 1)
        sharpness = 2 * drop_a;
      else
        sharpness = drop_a + drop_b;
      confidence = (sharpness / 128 > 255) ? 255 : sharpness / 128;
      disparity = 32 * bd + fraction;
      valid = confidence >= int'(row_conf_min[r]);
      row_expect[r][x] = {11'd0, valid, 8'(confidence), 12'(disparity)};
    end
  endtask

  // A textured right scene, random in even rows and smooth in odd ones, which
  // gives small drops, and a left view that sees it shifted by a disparity
  // that changes in steps, with noise and some flat (zero) pixels.
  task automatic make_row(input int r);
    logic [63:0] raw_right [ROW_PIXELS];
    logic [63:0] raw;
    int shift, y, phase;
    for (int x = 0; x < ROW_PIXELS; x++) begin
      for (int k = 0; k < 8; k++) begin
        phase = (x * (k + 5) * 3 + k * 40 + r * 7) % 256;
        raw_right[x][8*k +: 8] = (r % 2 == 0) ? 8'(draw(0, 255))
                                              : 8'(64 + (phase < 128 ? phase : 255 - phase));
      end
      if (draw(0, 39) == 0)
        raw_right[x] = {8{8'(draw(0, 255))}};
    end
    for (int x = 0; x < ROW_PIXELS; x++) begin
      shift = ((x / 29) * 37 + r * 11) % 128;
      y = x - shift;
      if (y >= 0 && draw(0, 9) != 0) begin
        raw = raw_right[y];
        for (int k = 0; k < 8; k++)
          if (draw(0, 3) == 0)
            raw[8*k +: 8] = raw[8*k +: 8] ^ 8'(draw(0, 15));
      end else begin
        for (int k = 0; k < 8; k++)
          raw[8*k +: 8] = 8'(draw(0, 255));
      end
      if (draw(0, 29) == 0)
        raw = {8{8'(draw(0, 255))}};
      row_left[r][x] = normalize(raw);
      row_right[r][x] = normalize(raw_right[x]);
    end
    case (r % 3)
      0: row_conf_min[r] = 8'd0;
      1: row_conf_min[r] = 8'(draw(1, 60));
      default: row_conf_min[r] = 8'(draw(100, 255));
    endcase
    compute_expected(r);
  endtask

  // ---------------------------------------------------------------------------
  // Plan: how each row is copied, and the resets
  //
  // row 0  idle copy after the first reset, words in random order with gaps,
  //        and the first credit in the cycle of the command
  // row 1  scheduled copy, k = 0, its drain held up by a full result buffer
  // row 2  scheduled copy, k = 256
  // row 3  scheduled copy, k drawn; a reset in the middle of its drain
  // row 4  idle copy, cut off by a reset after 300 words
  // row 5  idle copy at full rate, left and right in the same cycles
  // then   a reset in test mode, which bypasses the partition's synchronizer

  copy_t copy_kind [ROWS];
  int    copy_k [ROWS];
  localparam int DRAIN_RESET_ROW = 3;
  localparam int DRAIN_RESET_WORDS = 100;
  localparam int COPY_RESET_ROW = 4;
  localparam int COPY_RESET_WORDS = 300;
  localparam int STALL_ROW = 1;

  // ---------------------------------------------------------------------------
  // Clock

  // No rising edge comes before clock_free_at: after a change of test_mode,
  // or of rst_n in test mode, the next edge must wait 7 periods (45.157 ns),
  // the multicycle path of the specification's test port timing.
  localparam real TEST_PORT_PERIODS = 7.5;
  realtime clock_free_at = 0.0;

  task automatic hold_clock();
    clock_free_at = $realtime + TEST_PORT_PERIODS * period_ns;
  endtask

  initial begin : clock
    int unsigned period_ps, high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      if ($realtime < clock_free_at)
        #(clock_free_at - $realtime);
      clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    edges <= edges + 1;

  // ---------------------------------------------------------------------------
  // Spine model: copies, commands and credits, all driven at the falling edge
  // from the outputs after the rising edge, so they reach the next one.

  bit in_reset = 1'b1;           // the bench's reset, from its assertion to its release
  longint release_edge = -1;     // the edge at which rst_n rose
  bit released = 1'b0;           // rst_n rose, and release_edge is not yet taken
  bit idle_seen = 1'b0;          // sts_idle has risen since the last release
  int next_row = 0;              // next row to copy
  int copy_row = -1;             // row under copy
  int copy_sent_left = 0;
  int copy_sent_right = 0;
  int copy_order_left [ROW_PIXELS];
  int copy_order_right [ROW_PIXELS];
  longint copy_p0 = -1;          // P0 of a scheduled copy
  int cmd_delay = -1;            // falling edges to the command after the last word
  longint cmd_edge = -1;         // edge that captured the last command
  bit cmd_at_idle = 1'b0;
  int rows_commanded = 0;        // since the last reset
  bit last_pass_was = 1'b0;
  longint last_pass_rise = -1;
  int last_pass_cycles = 0;
  bit trigger_reset = 1'b0;
  bit drain_reset_done = 1'b0;
  bit copy_reset_done = 1'b0;

  // credits and the result buffer
  longint credits_given = 0;
  longint words_taken = 0;       // words seen at res_valid since the last reset
  int buffered = 0;
  int stall = 0;

  // words expected, in order
  int expect_row [$];
  int expect_pixel [$];
  int row_words_seen [ROWS];
  bit row_done [ROWS];

  task automatic shuffle(ref int order [ROW_PIXELS]);
    int j, swap;
    for (int i = 0; i < ROW_PIXELS; i++)
      order[i] = i;
    for (int i = ROW_PIXELS - 1; i > 0; i--) begin
      j = draw(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endtask

  task automatic start_copy(input int r, input longint p0);
    copy_row = r;
    copy_sent_left = 0;
    copy_sent_right = 0;
    copy_p0 = p0;
    if (copy_kind[r] == COPY_IDLE_SHUFFLED) begin
      shuffle(copy_order_left);
      shuffle(copy_order_right);
    end else begin
      for (int i = 0; i < ROW_PIXELS; i++) begin
        copy_order_left[i] = i;
        copy_order_right[i] = i;
      end
    end
    $display("row %0d: %s copy from edge %0d%s", r,
             copy_kind[r] == COPY_SCHEDULED ? "scheduled" : "idle", edges,
             copy_kind[r] == COPY_SCHEDULED ? $sformatf(", P0 at edge %0d, k = %0d", p0, copy_k[r]) : "");
  endtask

  // drive the copy words for the next rising edge
  task automatic copy_step();
    int a, right_addr;
    dsp_left_valid = 1'b0;
    dsp_right_valid = 1'b0;
    if (copy_row < 0 || cmd_delay >= 0)
      return;
    if (copy_kind[copy_row] == COPY_SCHEDULED) begin
      // left word a is captured at edge P0 + a + 1 + k, with the right word
      // (a - D) mod 512 beside it
      a = int'(edges - copy_p0) - copy_k[copy_row];
      if (a < 0)
        return;
      if (a != copy_sent_left)
        fail($sformatf("scheduled copy of row %0d lost its step at word %0d", copy_row, a));
      right_addr = (a - LAST_D0 + ROW_PIXELS) % ROW_PIXELS;
      dsp_left_valid = 1'b1;
      dsp_left_addr = 9'(a);
      dsp_left_data = row_left[copy_row][a];
      dsp_right_valid = 1'b1;
      dsp_right_addr = 9'(right_addr);
      dsp_right_data = row_right[copy_row][right_addr];
      copy_sent_left++;
      copy_sent_right++;
    end else begin
      if (copy_sent_left < ROW_PIXELS
          && (copy_kind[copy_row] == COPY_IDLE_FULL_RATE || draw(0, 3) != 0)) begin
        a = copy_order_left[copy_sent_left];
        dsp_left_valid = 1'b1;
        dsp_left_addr = 9'(a);
        dsp_left_data = row_left[copy_row][a];
        copy_sent_left++;
      end
      if (copy_sent_right < ROW_PIXELS
          && (copy_kind[copy_row] == COPY_IDLE_FULL_RATE || draw(0, 3) != 0)) begin
        a = copy_order_right[copy_sent_right];
        dsp_right_valid = 1'b1;
        dsp_right_addr = 9'(a);
        dsp_right_data = row_right[copy_row][a];
        copy_sent_right++;
      end
    end
    if (copy_row == COPY_RESET_ROW && !copy_reset_done && copy_sent_left >= COPY_RESET_WORDS) begin
      copy_reset_done = 1'b1;
      trigger_reset = 1'b1;
    end
    if (copy_sent_left == ROW_PIXELS && copy_sent_right == ROW_PIXELS)
      cmd_delay = (copy_kind[copy_row] == COPY_IDLE_SHUFFLED) ? draw(0, 5) : 0;
  endtask

  // the command, one or more cycles after the last word
  task automatic command_step();
    cmd_valid = 1'b0;
    if (cmd_delay < 0)
      return;
    if (cmd_delay > 0) begin
      cmd_delay--;
      return;
    end
    cmd_valid = 1'b1;
    cmd_conf_min = row_conf_min[copy_row];
    cmd_edge = edges + 1;
    cmd_at_idle = sts_idle;
    for (int x = 0; x < ROW_PIXELS; x++) begin
      expect_row.push_back(copy_row);
      expect_pixel.push_back(x);
    end
    rows_commanded++;
    $display("row %0d: command at edge %0d, conf_min %0d", copy_row, cmd_edge, row_conf_min[copy_row]);
    copy_row = -1;
    cmd_delay = -1;
  endtask

  // credits against a 16-word buffer that empties at a random rate
  task automatic credit_step();
    if (buffered > 0) begin
      if (stall > 0)
        stall--;
      else if (draw(0, 3) != 0)
        buffered--;
    end
    res_credit = 1'b0;
    if (credits_given < 512 * longint'(rows_commanded)
        && (credits_given - words_taken) + buffered < BUFFER_WORDS) begin
      res_credit = 1'b1;
      credits_given++;
    end
  endtask

  // take a word
  task automatic take_word();
    int r, x;
    words_taken++;
    buffered++;
    if (words_taken > credits_given)
      fail($sformatf("word %0d sent with only %0d credits given", words_taken, credits_given));
    if (expect_row.size() == 0) begin
      fail($sformatf("unexpected word %08h (last %0d)", res_data, res_last));
      return;
    end
    r = expect_row.pop_front();
    x = expect_pixel.pop_front();
    if (res_data !== row_expect[r][x])
      fail($sformatf("row %0d pixel %0d: expected %08h, got %08h", r, x, row_expect[r][x], res_data));
    if (res_last !== (x == ROW_PIXELS - 1))
      fail($sformatf("row %0d pixel %0d: res_last is %0d", r, x, res_last));
    row_words_seen[r]++;
    if (r == STALL_ROW && x == 50)
      stall = 2000;
    if (r == DRAIN_RESET_ROW && x == DRAIN_RESET_WORDS - 1 && !drain_reset_done) begin
      drain_reset_done = 1'b1;
      trigger_reset = 1'b1;
    end
    if (x == ROW_PIXELS - 1) begin
      row_done[r] = 1'b1;
      $display("row %0d: last word at edge %0d", r, edges);
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      // every control register is reset at once, and the outputs come from them
      if (sts_idle !== 1'b0 || sts_last_pass !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("in reset: sts_idle %b, sts_last_pass %b, res_valid %b", sts_idle,
                       sts_last_pass, res_valid));
    end else if (released) begin
      // rst_n rose at the last rising edge
      released = 1'b0;
      release_edge = edges;
    end
    if (rst_n && release_edge >= 0) begin
      if ($isunknown({sts_idle, sts_last_pass, res_valid, res_last}))
        fail("a status or result output is unknown");

      // sts_idle after the release: not before the partition's own release
      if (!idle_seen && sts_idle === 1'b1) begin
        if (!test_mode && edges - release_edge < IDLE_NOT_BEFORE)
          fail($sformatf("sts_idle rose at edge %0d after the reset release, before the partition's own two-stage release",
                         edges - release_edge));
        idle_seen = 1'b1;
      end
      if (!idle_seen && edges - release_edge >= (test_mode ? TEST_IDLE_BY : IDLE_BY))
        fail($sformatf("sts_idle still low %0d edges after the reset release%s", edges - release_edge,
                       test_mode ? " in test mode, which bypasses the synchronizer" : ""));
      if (sts_idle === 1'b1 && expect_row.size() > 0 && !(cmd_edge >= 0 && edges < cmd_edge + 2))
        fail($sformatf("sts_idle high with %0d words of commanded rows not sent", expect_row.size()));
      if (cmd_at_idle && cmd_edge >= 0 && edges == cmd_edge + 2 && sts_idle !== 1'b0)
        fail("sts_idle still high 2 cycles after a command");

      // sts_last_pass: 16 cycles before P0 until the last pass has read pixel 511
      if (sts_last_pass === 1'b1) begin
        if (!last_pass_was)
          last_pass_rise = edges;
        last_pass_cycles++;
      end else if (last_pass_was) begin
        if (last_pass_cycles != STS_HIGH_CYCLES)
          fail($sformatf("sts_last_pass high for %0d cycles, not %0d", last_pass_cycles, STS_HIGH_CYCLES));
        last_pass_cycles = 0;
      end

      // results
      if (res_valid === 1'b1)
        take_word();
      else if (res_data !== 32'd0 || res_last !== 1'b0)
        fail($sformatf("res_data %08h and res_last %0d while res_valid is low", res_data, res_last));

      // The spine keeps going until the reset, which clears its registers at once.
      if (!in_reset) begin
        // a scheduled copy starts at the rise of sts_last_pass
        if (!trigger_reset && sts_last_pass === 1'b1 && !last_pass_was && copy_row < 0
            && next_row < ROWS && copy_kind[next_row] == COPY_SCHEDULED) begin
          start_copy(next_row, last_pass_rise + STS_LEAD);
          next_row++;
        end
        // an idle copy starts while sts_idle is high
        if (!trigger_reset && idle_seen && sts_idle === 1'b1 && copy_row < 0 && next_row < ROWS
            && copy_kind[next_row] != COPY_SCHEDULED) begin
          start_copy(next_row, -1);
          next_row++;
        end
        command_step();
        copy_step();
        credit_step();
      end
      last_pass_was = sts_last_pass === 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset: asserted off the clock edge with the spine's registers, released
  // at a rising edge like the spine's synchronizer

  task automatic apply_reset();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    if (test_mode)
      hold_clock();
    in_reset = 1'b1;
    dsp_left_valid = 1'b0;
    dsp_right_valid = 1'b0;
    cmd_valid = 1'b0;
    res_credit = 1'b0;
    // a reset discards every row in progress and every word not yet sent
    expect_row.delete();
    expect_pixel.delete();
    if (copy_row >= 0)
      $display("row %0d: copy cut off by the reset after %0d left and %0d right words", copy_row,
               copy_sent_left, copy_sent_right);
    copy_row = -1;
    cmd_delay = -1;
    cmd_edge = -1;
    cmd_at_idle = 1'b0;
    rows_commanded = 0;
    credits_given = 0;
    words_taken = 0;
    buffered = 0;
    stall = 0;
    last_pass_was = 1'b0;
    last_pass_cycles = 0;
    idle_seen = 1'b0;
    $display("reset at edge %0d", edges);
    repeat (RESET_CYCLES) @(posedge clk);
    // just after the edge, as from the spine's synchronizer register
    #(0.1 * period_ns) rst_n = 1'b1;
    if (test_mode)
      hold_clock();
    released = 1'b1;
    release_edge = -1;
    in_reset = 1'b0;
    trigger_reset = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (test_name != "partition") begin
      $display("ERROR: unknown test '%s'", test_name);
      $display("BENCH FAIL");
      $finish(0);
    end
    state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    if (state == 0)
      state = 1;
    $display("partition test, seed %0d, period %0.3f ns, %0d lanes", seed, period_ns, LANES);
    copy_kind = '{COPY_IDLE_SHUFFLED, COPY_SCHEDULED, COPY_SCHEDULED, COPY_SCHEDULED,
                  COPY_IDLE_SHUFFLED, COPY_IDLE_FULL_RATE};
    copy_k = '{0, 0, 256, 0, 0, 0};
    copy_k[3] = 2 * draw(1, 127);
    for (int r = 0; r < ROWS; r++) begin
      make_row(r);
      row_words_seen[r] = 0;
      row_done[r] = 1'b0;
    end

    #(0.25 * period_ns) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    // just after the edge, as from the spine's synchronizer register
    #(0.1 * period_ns) rst_n = 1'b1;
    released = 1'b1;
    in_reset = 1'b0;

    forever begin
      @(posedge clk);
      if (trigger_reset)
        apply_reset();
      if (edges >= max_cycles) begin
        fail($sformatf("watchdog: %0d cycles", max_cycles));
        break;
      end
      if (next_row == ROWS && copy_row < 0 && cmd_delay < 0 && expect_row.size() == 0
          && idle_seen && sts_idle === 1'b1)
        break;
    end

    // wait a while for any word that should not come
    repeat (2 * ROW_PIXELS) @(posedge clk);

    // Test mode: the clock gates open and the reset synchronizer is bypassed.
    // Each change of test_mode, and of rst_n in test mode, holds the clock.
    @(posedge clk);
    #(0.1 * period_ns) test_mode = 1'b1;
    hold_clock();
    repeat (4) @(posedge clk);
    apply_reset();
    repeat (IDLE_BY) @(posedge clk);
    if (!idle_seen)
      fail("sts_idle did not rise after the reset in test mode");
    #(0.1 * period_ns) test_mode = 1'b0;
    hold_clock();
    repeat (4) @(posedge clk);
    for (int r = 0; r < ROWS; r++) begin
      if (r == DRAIN_RESET_ROW) begin
        // the words before the reset were checked as they came
        if (row_words_seen[r] < DRAIN_RESET_WORDS || row_done[r])
          fail($sformatf("row %0d: %0d words, where the reset should have cut it after %0d or a few more",
                         r, row_words_seen[r], DRAIN_RESET_WORDS));
      end else if (r == COPY_RESET_ROW) begin
        if (row_words_seen[r] != 0)
          fail($sformatf("row %0d: %0d words from a copy that the reset cut off", r, row_words_seen[r]));
      end else if (!row_done[r] || row_words_seen[r] != ROW_PIXELS) begin
        fail($sformatf("row %0d: %0d of %0d words", r, row_words_seen[r], ROW_PIXELS));
      end
    end
    $display("FIGURE cycles %0d", edges);
    $display("partition test: %0d edges, %0d errors", edges, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
