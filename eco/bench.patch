diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -41,6 +41,10 @@
 ``+test=small_drops``           small_drops    As edges.
 ``+test=shift128``              shift128       As edges.
 ``+test=random +seed=7``        mixed          Random and long gaps on both views, random ``tready`` with long stretches low.
+``+test=range``                 range_frames,  Full rate, ``tready`` high apart from 4000 cycles low in each marked row, and a reset before each case. See below.
+                                range_before,
+                                range_after,
+                                range_early
 =============================== ============== =====================================================
 
 The workload run gives two figures. ``cycles_per_pixel`` is the number of
@@ -63,6 +67,34 @@
 reset must be a prefix of reset_before's words, and the words after it must
 equal reset_after's exactly.
 
+The range run checks ``disp_min`` through four cases in a row, all at full
+rate on both views. Both sources offer the first beat of each case through
+the reset before it and the first cycle after the release, so a configuration
+beat at the start of a case arrives before the first frame start. Between two
+cases the bench pulls ``rst_n`` low for 4 cycles, 0.3 cycles after a clock
+edge:
+
+============= ================================================================
+Case          Reset at its end
+============= ================================================================
+range_frames  Once every word is out and the design has been quiet for a partition row time
+range_before  When the left source offers the last beat, with rows still in the partitions and disp_min 100 pending. The words sent before the reset must be a prefix of expect.hex.
+range_after   As range_frames
+range_early   None, the run ends as the other runs do
+============= ================================================================
+
+Each range case holds a ``rows.hex`` with the ``disp_min`` and ``conf_min`` of
+every output row. When a case is loaded the bench checks every expected word
+against them (``valid`` is set in a non-zero word exactly when its confidence
+is at least ``conf_min`` and its bits 11:5 are at least ``disp_min``) and prints
+how many words ``disp_min`` alone clears. The counts leave out words that the
+gate turns all zero. In a row that ``rows.hex`` marks, the sink holds
+``tready`` low for 4000 cycles once it has taken pixel 256. The rest of the
+row waits in the output while the next row, which starts a frame at another
+``disp_min``, finishes in its partition and queues behind it. The run also
+prints, at each left frame start, how many rows before it are not yet out,
+and at the end of each case how many of its checked words the gate cleared.
+
 Random traffic comes from the bench's own generator, seeded by ``+seed``, so
 a run gives the same traffic in both simulators. Each test has a default seed.
 
@@ -94,7 +126,7 @@
 ``+period_ns=F``   Clock period, 6.451 ns by default
 ``+seed=N``        Seed of the random traffic
 ``+cases=DIR``     Folder of the cases, ``tests/cases`` by default
-``+case=NAME``     Another case for the run
+``+case=NAME``     Another case for the run (the first of the range run)
 ``+after_case=N``  Another second case for the reset run
 ``+reset_beat=N``  Left beat of reset_before at which the second reset is applied
 ``+max_cycles=N``  Watchdog limit
diff -ruN a/tb/sme_tb.sv b/tb/sme_tb.sv
--- a/tb/sme_tb.sv
+++ b/tb/sme_tb.sv
@@ -20,6 +20,10 @@
   localparam int ERROR_LIMIT = 64;
   localparam real CYCLES_PER_PIXEL_LIMIT = 8.4;
   localparam real PASS_OVERHEAD_LIMIT = 5.0;
+  localparam int MAX_ROWS = MAX_WORDS / ROW_PIXELS;
+  localparam int RANGE_CASES = 4;
+  localparam int HOLD_PIXEL = 256;
+  localparam int HOLD_CYCLES = 4000;
 
   typedef enum int {FLOW_FULL, FLOW_RANDOM, FLOW_LONG, FLOW_MIXED} flow_t;
   typedef enum int {SINK_HIGH, SINK_RANDOM, SINK_LONG, SINK_MIXED} sink_t;
@@ -84,6 +88,7 @@
   sink_t sink_mode = SINK_HIGH;
   bit reset_test = 1'b0;
   bit workload_test = 1'b0;
+  bit range_test = 1'b0;
 
   // case contents, one set before and one after a mid-run reset; the top bit of each
   // entry stays set where the file gave no value, because $readmemh only warns on a short
@@ -97,6 +102,13 @@
   logic [34:0] second_expect [MAX_WORDS];
   logic [32:0] second_count [3];
 
+  // range run: its cases in order, and the row thresholds of the one under way
+  // ({hold, conf_min, disp_min}, top bit set where rows.hex gave no value)
+  string range_cases [RANGE_CASES] = '{"range_frames", "range_before", "range_after", "range_early"};
+  bit range_reset_at_last_beat [RANGE_CASES] = '{1'b0, 1'b1, 1'b0, 1'b0};
+  logic [17:0] case_rows [MAX_ROWS];
+  int frame_rows [$];
+
   // run state
   longint cycle = 0;
   int errors = 0;
@@ -111,6 +123,11 @@
   longint last_activity = 0;
   longint row4_end = -1;
   longint last_row_end = -1;
+  int range_done = 0;              // range cases finished
+  int frames_started = 0;
+  int range_mismatches = 0;
+  int range_words = 0;
+  int range_cleared = 0;
 
   // fail with a message
   task automatic fail(input string message);
@@ -270,6 +287,10 @@
         right_flow = FLOW_MIXED;
         sink_mode = SINK_MIXED;
       end
+      "range": begin
+        first_case = range_cases[0];
+        range_test = 1'b1;
+      end
       default:
         fail($sformatf("unknown test '%s'", test_name));
     endcase
@@ -439,7 +460,9 @@
       if (row == 3)
         row4_end = cycle;
       last_row_end = cycle;
-      if (restarted)
+      if (range_test)
+        $display("row %0d of %s out at cycle %0d", row, range_cases[range_done], cycle);
+      else if (restarted)
         $display("row %0d of the second case out at cycle %0d", row, cycle);
       else
         $display("row %0d out at cycle %0d", row, cycle);
@@ -476,10 +499,14 @@
             sink_hold = draw(sink_state, 200, 3000);
             sink_stretch_at = draw(sink_state, 0, ROW_PIXELS - 1);
           end
+        if (range_test)
+          hold_output(word_index - 1);
       end
       if (m_depth_tvalid !== 1'b0 || (s_left_tvalid && s_left_tready)
           || (s_right_tvalid && s_right_tready))
         last_activity = cycle;
+      if (range_test && s_left_tvalid && s_left_tready && s_left_tuser == 2'b01)
+        note_frame_start();
 
       // traffic statistics
       if (sources_on && !s_left_tvalid && left_index < count_of(0))
@@ -589,6 +616,133 @@
     reset_done = 1'b1;
   endtask
 
+  // load the row thresholds of a range case
+  task automatic load_rows(input string name);
+    string directory;
+    int rows, given, cleared;
+    logic [33:0] word;
+    logic [17:0] thresholds;
+    directory = {case_root, "/", name};
+    for (int i = 0; i < MAX_ROWS; i++)
+      case_rows[i] = {1'b1, 17'b0};
+    $readmemh({directory, "/rows.hex"}, case_rows);
+    rows = count_of(2) / ROW_PIXELS;
+    given = 0;
+    while (given < MAX_ROWS && case_rows[given][17] === 1'b0)
+      given++;
+    check_length({directory, "/rows.hex"}, rows, given);
+
+    // check the expected words against their rows' thresholds
+    frame_rows.delete();
+    cleared = 0;
+    for (int row = 0; row < rows && row < given; row++) begin
+      thresholds = case_rows[row];
+      word = expected_word(row * ROW_PIXELS);
+      if (word[33])
+        frame_rows.push_back(row);
+      for (int pixel = 0; pixel < ROW_PIXELS; pixel++) begin
+        word = expected_word(row * ROW_PIXELS + pixel);
+        if (word[31:0] != 0 && word[20] !== (word[19:12] >= thresholds[15:8]
+                                             && word[11:5] >= thresholds[6:0]))
+          fail($sformatf("%s: row %0d pixel %0d: %s does not follow conf_min %0d and disp_min %0d",
+                         directory, row, pixel, describe(word), thresholds[15:8], thresholds[6:0]));
+        cleared += gate_cleared(word, thresholds);
+      end
+    end
+    $display("case %s: %0d frames, %0d words cleared by disp_min", directory, frame_rows.size(),
+             cleared);
+  endtask
+
+  // tell whether disp_min alone clears a word
+  function automatic bit gate_cleared(input logic [33:0] word, input logic [17:0] thresholds);
+    return word[31:0] != 0 && word[19:12] >= thresholds[15:8] && word[11:5] < thresholds[6:0];
+  endfunction
+
+  // hold tready low in the marked rows
+  task automatic hold_output(input int index);
+    int row;
+    row = index / ROW_PIXELS;
+    if (index % ROW_PIXELS == HOLD_PIXEL && row < MAX_ROWS && case_rows[row][17:16] == 2'b01) begin
+      sink_hold = HOLD_CYCLES;
+      $display("tready low for %0d cycles from cycle %0d, after row %0d pixel %0d (disp_min %0d)",
+               HOLD_CYCLES, cycle, row, HOLD_PIXEL, case_rows[row][6:0]);
+    end
+  endtask
+
+  // show how many rows of earlier frames a frame start overtakes
+  task automatic note_frame_start();
+    int row;
+    frames_started++;
+    if (frames_started > frame_rows.size()) begin
+      $display("frame start %0d at cycle %0d has no expected row", frames_started, cycle);
+      return;
+    end
+    row = frame_rows[frames_started - 1];
+    $display("frame %0d (disp_min %0d) starts at cycle %0d as row %0d, %0d rows before it not out",
+             frames_started, case_rows[row][6:0], cycle, row, row - word_index / ROW_PIXELS);
+  endtask
+
+  // report the words of a finished range case
+  task automatic report_range_case(input int number, input bit complete);
+    int checked, cleared;
+    checked = word_index < count_of(2) ? word_index : count_of(2);
+    cleared = 0;
+    for (int i = 0; i < checked; i++)
+      cleared += gate_cleared(expected_word(i), case_rows[i / ROW_PIXELS]);
+    if (complete && (left_index < count_of(0) || right_index < count_of(1)))
+      fail($sformatf("%s: inputs stalled: %0d of %0d left and %0d of %0d right beats accepted",
+                     range_cases[number], left_index, count_of(0), right_index, count_of(1)));
+    if (complete && word_index < count_of(2))
+      fail($sformatf("%s: missing words: %0d of %0d out, first missing at row %0d pixel %0d",
+                     range_cases[number], word_index, count_of(2), word_index / ROW_PIXELS,
+                     word_index % ROW_PIXELS));
+    $display("case %s: %0d of %0d words checked, %0d of them cleared by disp_min, %0d differ",
+             range_cases[number], checked, count_of(2), cleared, mismatches - range_mismatches);
+    range_mismatches = mismatches;
+    range_words += checked;
+    range_cleared += cleared;
+    range_done++;
+  endtask
+
+  // go through the range cases, with a reset before each
+  task automatic run_range_cases();
+    for (int number = 1; number < RANGE_CASES; number++) begin
+      if (range_reset_at_last_beat[number - 1]) begin
+        do begin
+          @(posedge clk);
+          #(0.3 * period_ns);
+        end while (left_index < count_of(0) - 1 && cycle - last_activity < QUIET_CYCLES);
+        if (left_index < count_of(0) - 1) begin
+          fail($sformatf("%s: inputs stalled at left beat %0d", range_cases[number - 1], left_index));
+          return;
+        end
+        $display("reset at cycle %0d: left beat %0d, right beat %0d, %0d words out", cycle,
+                 left_index, right_index, word_index);
+      end else begin
+        do
+          @(negedge clk);
+        while (cycle - last_activity < QUIET_CYCLES);
+        @(posedge clk);
+        #(0.3 * period_ns);
+        $display("reset at cycle %0d after a quiet row time", cycle);
+      end
+      report_range_case(number - 1, !range_reset_at_last_beat[number - 1]);
+
+      // start the next case from its first beat
+      rst_n = 1'b0;
+      restarted = 1'b1;
+      load_case(range_cases[number], 1'b1);
+      load_rows(range_cases[number]);
+      word_index = 0;
+      frames_started = 0;
+      left_abort = 1'b1;
+      right_abort = 1'b1;
+      #(RESET_CYCLES * period_ns) rst_n = 1'b1;
+      last_activity = cycle;
+      $display("case %s starts at cycle %0d", range_cases[number], cycle);
+    end
+  endtask
+
   // figures of the workload run
   task automatic report_throughput();
     int rows;
@@ -635,6 +789,14 @@
       $display("%0d extra words", extra_words);
     if (workload_test && word_index >= count_of(2))
       report_throughput();
+    if (range_test) begin
+      if (range_done == RANGE_CASES - 1)
+        report_range_case(RANGE_CASES - 1, 1'b0);
+      else
+        fail($sformatf("the range run stopped in case %s", range_cases[range_done]));
+      $display("range: %0d words checked in %0d cases, %0d of them cleared by disp_min", range_words,
+               range_done, range_cleared);
+    end
     $display("traffic: left idle %0d cycles, right idle %0d cycles, output words waited %0d cycles",
              left_idle, right_idle, output_waits);
     $display("FIGURE cycles %0d", cycle);
@@ -677,6 +839,8 @@
       load_case(second_case, 1'b1);
       choose_reset_beat();
     end
+    if (errors == 0 && range_test)
+      load_rows(first_case);
     if (errors > 0) begin
       $display("BENCH FAIL");
       $finish(0);
@@ -691,6 +855,8 @@
       reset_during_copy();
       reset_mid_run();
     end
+    if (range_test)
+      run_range_cases();
 
     // wait until the design has been quiet for a partition's row time
     inputs_done = 1'b0;
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -129,9 +129,13 @@
         self.left_row(left, frame_start)
         self.right_row(right, frame_start)
 
-    def config(self, texture_min, conf_min, reserved=0, last=0, frame_bit=0):
-        data = (reserved << 16) | (conf_min << 8) | texture_min
-        self.left.append(model.Beat(data, last, 2 | frame_bit))
+    def config(self, texture_min, conf_min, disp_min=0, reserved=0, last=0, frame_bit=0):
+        self.left.append(config_beat(texture_min, conf_min, disp_min, reserved, last, frame_bit))
+
+
+def config_beat(texture_min, conf_min, disp_min=0, reserved=0, last=0, frame_bit=0):
+    data = (reserved << 23) | (disp_min << 16) | (conf_min << 8) | texture_min
+    return model.Beat(data, last, 2 | frame_bit)
 
 
 def row_beats(pixels, frame_start, last):
@@ -169,7 +173,8 @@
     streams = Streams()
     for number in range(8):
         if number == 4:
-            streams.config(10, 250, reserved=rng.getrandbits(48))
+            upper = rng.getrandbits(48)
+            streams.config(10, 250, disp_min=upper & 0x7F, reserved=upper >> 7)
         low = rng.randrange(5, 60)
         left, right, _ = scene_pair(rng, low, low + 60, noise=6, dark_share=30)
         streams.row(left, right, frame_start=number in (0, 4))
@@ -213,8 +218,10 @@
     streams.left.extend(row_beats(noise_left[3:], False, False))
     streams.right_row(random_texture(rng, 4))
 
-    # set texture_min with a beat whose tlast, tuser[0] and reserved bits are set
-    streams.config(EDGE_TEXTURE_MIN, 40, reserved=rng.getrandbits(48), last=1, frame_bit=1)
+    # set texture_min with a beat whose tlast, tuser[0] and upper bits are set
+    upper = rng.getrandbits(48)
+    streams.config(EDGE_TEXTURE_MIN, 40, disp_min=upper & 0x7F, reserved=upper >> 7, last=1,
+                   frame_bit=1)
 
     # row 0: best disparity dmax(x) for x up to 62, then zero and low-texture pixels
     scene = random_texture(rng)
@@ -325,9 +332,122 @@
     return streams, {}
 
 
+# Range gate cases. Frames of one to three rows follow each other, so that at
+# full rate the partitions hold rows of up to four frames at once.
+
+def range_row(rng, low, high, noise=2, dark_share=10, across=None):
+    # disparities from low to high with a few flat, zero pixels
+    scene = random_texture(rng, dark_share=dark_share)
+    for x in rng.sample(range(8, WIDTH), 6):
+        scene[x] = flat_pixel(rng)
+    field = disparity_field(rng, low, high, step=48, max_change=40)
+
+    # ramp slowly through a threshold and stay above it, so that words fall
+    # on both sides of it
+    if across is not None:
+        start = 32 * max(0, across - 3)
+        end = 32 * min(127, across + 3)
+        for offset in range(2 * RAMP_WIDTH):
+            field[RAMP_START + offset] = start + (end - start) * min(offset, RAMP_WIDTH) // RAMP_WIDTH
+    return scene[:WIDTH], right_view(rng, scene, field, noise)
+
+
+def range_config(rng, disp_min, texture_min=0, conf_min=0):
+    return config_beat(texture_min, conf_min, disp_min, reserved=rng.getrandbits(41))
+
+
+def row_with_config(streams, rng, low, high, position, beat, frame_start=False, **scene):
+    left, right = range_row(rng, low, high, **scene)
+    beats = row_beats(left, frame_start, True)
+    streams.left.extend(insert_config(beats, position, beat))
+    streams.right_row(right, frame_start)
+
+
+RANGE_CUT = 300
+RAMP_START = 160
+RAMP_WIDTH = 96
+
+
+def case_range_frames(rng):
+    streams = Streams()
+
+    # frame 1 at disp_min 40, set before the first frame start, and the next
+    # frame's value sent in the middle of its first row
+    streams.left.append(range_config(rng, 40))
+    row_with_config(streams, rng, 10, 70, 256, range_config(rng, 1), frame_start=True, across=40)
+    streams.row(*range_row(rng, 10, 70))
+
+    # frame 2 at 1, one row
+    streams.row(*range_row(rng, 0, 40, across=1), frame_start=True)
+
+    # frame 3 at 127, the last of two beats
+    streams.left.append(range_config(rng, 5))
+    streams.left.append(range_config(rng, 127))
+    streams.row(*range_row(rng, 100, 127, across=127), frame_start=True)
+
+    # frame 4 at 0
+    streams.left.append(range_config(rng, 0))
+    streams.row(*range_row(rng, 0, 127), frame_start=True)
+
+    # frame 5 at 90, its second row cut short by the next frame start
+    streams.left.append(range_config(rng, 90))
+    streams.row(*range_row(rng, 60, 120, across=90), frame_start=True)
+    left, right = range_row(rng, 70, 127)
+    beats = row_beats(left[:RANGE_CUT], False, False)
+    streams.left.extend(insert_config(beats, 150, range_config(rng, 64, 6, 120)))
+    streams.right.extend(row_beats(right[:RANGE_CUT], False, False))
+
+    # frame 6 at 64 with conf_min 120 and texture_min 6, and the next frame's
+    # value sent between its rows
+    streams.row(*range_row(rng, 30, 100, noise=8, dark_share=40, across=64), frame_start=True)
+    streams.left.append(range_config(rng, 20))
+    streams.row(*range_row(rng, 30, 100, noise=8, dark_share=40))
+
+    # frame 7 at 20
+    streams.row(*range_row(rng, 0, 60, across=20), frame_start=True)
+    streams.row(*range_row(rng, 0, 127))
+    streams.row(*range_row(rng, 10, 40))
+    return streams, {"holds": (2, 6)}
+
+
+def case_range_before(rng):
+    streams = Streams()
+    streams.left.append(range_config(rng, 50, conf_min=30))
+    for number in range(7):
+        if number == 5:
+            # leave disp_min 100 pending when the reset comes
+            row_with_config(streams, rng, 20, 90, 256, range_config(rng, 100))
+        else:
+            streams.row(*range_row(rng, 20, 90, across=50 if number == 0 else None),
+                        frame_start=number == 0)
+    return streams, {}
+
+
+def case_range_after(rng):
+    streams = Streams()
+    for number in range(4):
+        streams.row(*range_row(rng, 0, 127), frame_start=number in (0, 2))
+    return streams, {}
+
+
+def case_range_early(rng):
+    streams = Streams()
+    streams.left.append(range_config(rng, 80))
+    streams.row(*range_row(rng, 50, 110, across=80), frame_start=True)
+    row_with_config(streams, rng, 50, 110, 256, range_config(rng, 10))
+    streams.row(*range_row(rng, 0, 40, across=10), frame_start=True)
+    streams.row(*range_row(rng, 0, 40))
+    return streams, {}
+
+
+RANGE_CASES = ("range_frames", "range_before", "range_after", "range_early")
+RANGE_BUILDERS = (case_range_frames, case_range_before, case_range_after, case_range_early)
+RANGE_SEEDS = {"range_frames": 1009, "range_before": 1010, "range_after": 1011, "range_early": 1012}
+
+
 # Files
 
-def write_case(folder, streams, words):
+def write_case(folder, streams, words, rows=None):
     os.makedirs(folder, exist_ok=True)
 
     def write(name, lines):
@@ -344,6 +464,18 @@
                          for data, last, user in words])
     write("count.hex", ["%08x" % len(streams.left), "%08x" % len(streams.right),
                         "%08x" % len(words)])
+    if rows is not None:
+        write("rows.hex", ["%05x" % ((hold << 16) | (conf_min << 8) | disp_min)
+                           for disp_min, conf_min, hold in rows])
+
+
+def row_thresholds(run, holds=()):
+    # disp_min, conf_min and the hold flag of every output row
+    rows = []
+    for number, (i, _) in enumerate(run.pairing.pairs):
+        left_row = run.left.rows[i]
+        rows.append((left_row.disp_min, left_row.conf_min, int(number in holds)))
+    return rows
 
 
 # Statistics
@@ -421,6 +553,40 @@
         first, last, zero, near)
 
 
+def gate_frames(run):
+    # per frame: disp_min, conf_min, rows, words cleared by disp_min, and the
+    # words at the threshold's two sides that pass conf_min
+    frames = []
+    for number, (i, _) in enumerate(run.pairing.pairs):
+        left_row = run.left.rows[i]
+        if left_row.frame_start or not frames:
+            frames.append({"disp_min": left_row.disp_min, "conf_min": left_row.conf_min,
+                           "rows": 0, "cleared": 0, "below": 0, "at": 0})
+        frame = frames[-1]
+        frame["rows"] += 1
+        for record in run.records[number]:
+            if record.invalid:
+                continue
+            disparity, _, confidence = model.depth_fields(record)
+            # a word with zero disparity and confidence turns all zero instead
+            if confidence < left_row.conf_min or disparity == confidence == 0:
+                continue
+            whole = disparity >> 5
+            frame["cleared"] += whole < left_row.disp_min
+            frame["below"] += whole == left_row.disp_min - 1
+            frame["at"] += whole == left_row.disp_min
+    return frames
+
+
+def gate_summary(run):
+    frames = gate_frames(run)
+    cleared = sum(frame["cleared"] for frame in frames)
+    listing = ", ".join("%d (%d cleared in %d row%s)" % (frame["disp_min"], frame["cleared"], frame["rows"],
+                                                        "s" if frame["rows"] > 1 else "")
+                        for frame in frames)
+    return "%d of %d words cleared by disp_min, frames at %s" % (cleared, len(run.words), listing)
+
+
 def stream_summary(run):
     dropped = len(run.pairing.dropped_left) + len(run.pairing.dropped_right)
     cut = sum(row.cut for row in run.left.rows + run.right.rows)
@@ -440,7 +606,8 @@
 def check_case(name, streams, run, extra):
     pairing = run.pairing
     assert not pairing.waiting_left and not pairing.waiting_right, name
-    assert not any(row.cut for row in run.left.rows + run.right.rows), name
+    cuts = sum(row.cut for row in run.left.rows + run.right.rows)
+    assert cuts == (2 if name == "range_frames" else 0), name
     if name != "reset_before":
         assert not run.left.partial and not run.right.partial, name
     if name == "config_frames":
@@ -459,6 +626,35 @@
     if name == "edges":
         assert len(pairing.dropped_right) == 1 and not pairing.dropped_left
         assert run.left.rows[1].beats == 300 and run.left.rows[2].beats == 512
+    if name in RANGE_CASES:
+        check_range_case(name, streams, run, extra)
+
+
+def check_range_case(name, streams, run, extra):
+    # every frame with a range gate has words just below and at its threshold
+    frames = gate_frames(run)
+    for frame in frames:
+        if frame["disp_min"] > 0:
+            assert frame["below"] > 0 and frame["at"] > 0, (name, frame)
+    if name == "range_frames":
+        values = [frame["disp_min"] for frame in frames]
+        assert all(a != b for a, b in zip(values, values[1:])), values
+        assert {0, 1, 127} <= set(values), values
+        assert run.left.rows[6].beats == RANGE_CUT and run.left.rows[6].cut
+        # the cut row has words that only frame 6's thresholds would leave valid
+        between = [word for word, _, _ in run.words[6 * WIDTH:7 * WIDTH]
+                   if 64 <= (word >> 5) & 0x7F < 90 and (word >> 12) & 0xFF >= 120]
+        assert between and not any(word >> 20 & 1 for word in between)
+        for row in extra["holds"]:
+            assert run.left.rows[row + 1].frame_start, row
+    if name == "range_after":
+        # show that a threshold kept from range_before would change words
+        before, _ = case_range_before(random.Random(RANGE_SEEDS["range_before"]))
+        for beat in [beat for beat in before.left if beat.user & 2]:
+            assert model.run_engine([beat] + streams.left, streams.right) != run.words, name
+    if name == "range_early":
+        # show that the first frame depends on the beat before its start
+        assert model.run_engine(streams.left[1:], streams.right) != run.words, name
 
 
 def generate(target, verbose=True):
@@ -488,11 +684,14 @@
     frames = reset_frames(rng)
     cases.append(("reset_before",) + case_reset_before(rng, frames))
     cases.append(("reset_after",) + case_reset_after(rng, frames))
+    for name, builder in zip(RANGE_CASES, RANGE_BUILDERS):
+        cases.append((name,) + builder(random.Random(RANGE_SEEDS[name])))
 
     for name, streams, extra in cases:
         run = model.run_engine_detail(streams.left, streams.right)
         check_case(name, streams, run, extra)
-        write_case(os.path.join(target, name), streams, run.words)
+        rows = row_thresholds(run, extra.get("holds", ())) if name in RANGE_CASES else None
+        write_case(os.path.join(target, name), streams, run.words, rows)
         if verbose:
             print("%-14s %6d left beats, %6d right beats, %s" % (
                 name, len(streams.left), len(streams.right), word_summary(run)))
@@ -503,6 +702,8 @@
                 print("%-14s %s" % ("", edge_summary(run)))
             if name == "small_drops":
                 print("%-14s %s" % ("", drop_summary(run)))
+            if any(row.disp_min for row in run.left.rows) or name in RANGE_CASES:
+                print("%-14s %s" % ("", gate_summary(run)))
     return [name for name, _, _ in cases]
 
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,16 +13,26 @@
 Case            What it checks
 =============== ==========================================================================
 workload        16 rows of one frame, a textured scene with a smooth disparity field from 5 to 120 pixels and fractional shifts. Used to measure throughput.
-mixed           Two frames of 4 rows with a configuration beat before the second, run with random stalls and output back-pressure.
+mixed           Two frames of 4 rows with a configuration beat before the second, whose random upper bits give disp_min 90. Run with random stalls and output back-pressure.
 config_frames   Two frames of 4 rows with different texture_min and conf_min. The beat for frame 2 comes in the middle of frame 1's last row, which must keep frame 1's configuration.
-edges           Beats before the first frame start, a configuration beat with tlast, tuser[0] and reserved bits set, flat and near-threshold pixels, a 300-pixel row, a 600-pixel row, a right row without its frame start (dropped), and best disparities at 0 and at dmax(x).
+edges           Beats before the first frame start, a configuration beat with tlast, tuser[0] and random upper bits set (disp_min 42), flat and near-threshold pixels, a 300-pixel row, a 600-pixel row, a right row without its frame start (dropped), and best disparities at 0 and at dmax(x).
 shift126        8 random rows with the right view shifted by 126 pixels, so a row copy that overwrites right pixels before the last pass reads them changes the result.
 small_drops     8 rows of smooth texture where most pixels have drops a and b below 512, checking the fraction bits.
 shift128        4 rows shifted by 127, 128, 130 and 127.5 pixels, for the runs that build LANES = 2, 3 and 4 and require the same words.
 reset_before    6 rows of one frame on both views, then the first 100 beats of the next frame on the left view. You pulse reset somewhere in this stream, and the words sent before the reset must be a prefix of expect.hex.
 reset_after     The streams after that reset: 40 leftover beats without tuser[0] on the right view, which the engine discards, then 6 rows of the next frame on both views. The configuration of reset_before must not survive.
+range_frames    Seven frames of one to three rows at disp_min 40, 1, 127, 0, 90, 64 and 20. The value of frame 1 comes before the first frame start, the value of frame 2 in the middle of frame 1's first row, and the value of frame 7 between frame 6's two rows. Two beats come before frame 3, and the second (127) wins. Frame 5's second row is cut at 300 pixels by the start of frame 6, which also has conf_min 120 and texture_min 6. Rows 2 and 6 are marked for a hold of tready.
+range_before    disp_min 50 and conf_min 30 before one frame of 7 rows, with a beat for disp_min 100 in the middle of row 5 that no frame start follows. The engine is reset when the left view offers the last beat.
+range_after     Two frames of 2 rows without a configuration beat, sent after that reset. Every word must be the word at disp_min 0 and conf_min 0.
+range_early     disp_min 80 as the first beat, before the first frame start, then a frame of 2 rows, and a frame of 2 rows at disp_min 10, whose beat comes in the middle of the row before.
 =============== ==========================================================================
 
+Every configuration beat of the range cases sets random bits 63:23, which
+the engine ignores. Each frame of these cases with disp_min above 0 holds
+words whose bits 11:5 are one below disp_min and words whose bits 11:5 equal
+it, with a confidence of at least conf_min. The generator fails if a frame
+lacks either.
+
 File format
 -----------
 
@@ -36,6 +46,7 @@
 ``right.hex``  17       (tuser << 65) | (tlast << 64) | tdata, tuser 1 bit
 ``expect.hex`` 9        (tuser << 33) | (tlast << 32) | tdata
 ``count.hex``  8        Left beats, right beats and expected words, one a line
+``rows.hex``   5        (hold << 16) | (conf_min << 8) | disp_min of each output row, range cases only
 ============== ======== ====================================================
 
 Regenerating
