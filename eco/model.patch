--- a/model/sme_model.py
+++ b/model/sme_model.py
@@ -212,11 +212,12 @@
     return 32 * record.bd + fraction, fraction, min(255, sharpness // 128)
 
 
-def depth_word(record, conf_min=0):
+def depth_word(record, conf_min=0, disp_min=0):
     if record.invalid:
         return 0
     disparity, _, confidence = depth_fields(record)
-    valid = int(confidence >= conf_min)
+    # the range gate compares the disparity's integer part, bits 11:5
+    valid = int(confidence >= conf_min and (disparity >> 5) >= disp_min)
     return disparity | (confidence << 12) | (valid << 20)
 
 
@@ -224,8 +225,8 @@
     return word & 0xFFF, (word >> 12) & 0xFF, (word >> 20) & 1
 
 
-def row_words(left, right, conf_min=0):
-    return [depth_word(record, conf_min) for record in row_records(left, right)]
+def row_words(left, right, conf_min=0, disp_min=0):
+    return [depth_word(record, conf_min, disp_min) for record in row_records(left, right)]
 
 
 # Lane schedule
@@ -289,6 +290,7 @@
     frame_start: bool
     texture_min: int
     conf_min: int
+    disp_min: int
     beats: int
     cut: bool
 
@@ -306,18 +308,18 @@
     discarding = False
     discarded = 0
     configs = 0
-    pending = (0, 0)
-    active = (0, 0)
+    pending = (0, 0, 0)
+    active = (0, 0, 0)
     current = None
 
     def close(cut):
         pixels, frame_start, config = current
-        rows.append(ViewRow(pixels, frame_start, config[0], config[1], len(pixels), cut))
+        rows.append(ViewRow(pixels, frame_start, config[0], config[1], config[2], len(pixels), cut))
 
     for data, last, user in beats:
         # decode a configuration beat
         if left and user & 2:
-            pending = (data & 0xFF, (data >> 8) & 0xFF)
+            pending = (data & 0xFF, (data >> 8) & 0xFF, (data >> 16) & 0x7F)
             configs += 1
             continue
 
@@ -400,7 +402,7 @@
         for x, record in enumerate(row):
             user = int(x == 0 and left_row.frame_start)
             last = int(x == ROW_PIXELS - 1)
-            words.append((depth_word(record, left_row.conf_min), last, user))
+            words.append((depth_word(record, left_row.conf_min, left_row.disp_min), last, user))
     return EngineRun(words, left, right, pairing, records)
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -428,8 +428,9 @@
     return beats
 
 
-def config_beat(texture_min, conf_min, last=0, frame_bit=0, reserved=0):
-    return model.Beat((reserved << 16) | (conf_min << 8) | texture_min, last, 2 | frame_bit)
+def config_beat(texture_min, conf_min, last=0, frame_bit=0, reserved=0, disp_min=0):
+    data = (reserved << 23) | (disp_min << 16) | (conf_min << 8) | texture_min
+    return model.Beat(data, last, 2 | frame_bit)
 
 
 def matched_rows(rng, shift=20, dark_share=0):
@@ -546,7 +547,7 @@
     print("checks that tlast, tuser[0] and reserved bits of a configuration beat are ignored")
     rng = random.Random(23)
     left, right = matched_rows(rng)
-    odd = config_beat(0, 255, last=1, frame_bit=1, reserved=(1 << 48) - 1)
+    odd = config_beat(0, 255, last=1, frame_bit=1, reserved=(1 << 41) - 1, disp_min=127)
     left_beats = beats_of(left[:100], True, last=False) + [odd] + beats_of(left[100:])
     run = model.run_engine_detail(left_beats, beats_of(right, True))
     assert [row.beats for row in run.left.rows] == [WIDTH] and run.left.configs == 1
@@ -635,3 +636,116 @@
             assert model.lane_records(left_pixels, right_pixels, lanes) == run.records[number]
         pending = sum(1 for record in run.records[number] if record.bd == 127 and record.pending)
         print("  row %d equal at 2, 3 and 4 lanes, %d pixels won at d = 127" % (number, pending))
+
+
+# Range gate
+
+def range_rows(seed, count, dark_share=0):
+    rng = random.Random(seed)
+    return [matched_rows(rng, shift=10 + 25 * n, dark_share=dark_share) for n in range(count)]
+
+
+def gate(word, disp_min):
+    # the specification's rule, on the depth word alone
+    if (word >> 5) & 0x7F < disp_min:
+        return word & ~(1 << 20)
+    return word
+
+
+def release_2_0_word(record, conf_min):
+    # the depth word of the engine without the range gate
+    if record.invalid:
+        return 0
+    disparity, _, confidence = model.depth_fields(record)
+    return disparity | (confidence << 12) | (int(confidence >= conf_min) << 20)
+
+
+def test_range_gate_zero_is_release_2_0():
+    print("checks that disp_min 0 gives the words of the engine without the range gate")
+    rng = random.Random(40)
+    checked = 0
+    for _ in range(3):
+        left, right = matched_rows(rng, shift=rng.randrange(1, 127), dark_share=30)
+        for record in model.row_records(normalized(left, 5), normalized(right)):
+            for conf_min in (0, 17, 200):
+                assert model.depth_word(record, conf_min, 0) == release_2_0_word(record, conf_min)
+                checked += 1
+
+    # whole runs with configuration beats whose bits 22:16 are zero
+    rows = range_rows(44, 3, dark_share=20)
+    left = [config_beat(4, 30, reserved=(1 << 41) - 1)]
+    right = []
+    for number, (left_row, right_row) in enumerate(rows):
+        left += beats_of(left_row, number == 0)
+        right += beats_of(right_row, number == 0)
+    run = model.run_engine_detail(left, right)
+    expected = [release_2_0_word(record, 30) for row in run.records for record in row]
+    assert [w for w, _, _ in run.words] == expected
+    checked += len(expected)
+    print("  %d words equal to the rule without the gate, at conf_min 0, 17, 30 and 200" % checked)
+
+
+def test_range_gate_clears_valid():
+    print("checks that disp_min clears valid below it, on words that pass conf_min")
+    rows = range_rows(41, 2)
+    cleared = 0
+    for disp_min in (1, 20, 64, 127):
+        for left, right in rows:
+            records = model.row_records(normalized(left), normalized(right))
+            for record in records:
+                base = model.depth_word(record, 10)
+                word = model.depth_word(record, 10, disp_min)
+                assert word == gate(base, disp_min)
+                if base != word:
+                    assert (base >> 12) & 0xFF >= 10 and (base >> 5) & 0x7F < disp_min
+                    assert base ^ word == 1 << 20
+                    cleared += 1
+    assert cleared > 0
+    print("  %d words lose valid with confidence at least conf_min, other bits unchanged" % cleared)
+
+
+def test_range_gate_field_and_timing():
+    print("checks bits 22:16 as disp_min, bits 63:23 ignored, and the change at a frame start")
+    rows = range_rows(42, 6)
+    left = [config_beat(0, 0, disp_min=40, reserved=(1 << 41) - 1)]
+    right = []
+    for number, (left_row, right_row) in enumerate(rows):
+        beats = beats_of(left_row, number in (0, 3))
+        if number == 1:
+            # between the rows of frame 1, so row 2 keeps 40
+            beats = [config_beat(0, 0, disp_min=3)] + beats
+        if number == 2:
+            beats = beats[:200] + [config_beat(0, 0, disp_min=90)] + beats[200:]
+        left += beats
+        right += beats_of(right_row, number in (0, 3))
+    run = model.run_engine_detail(left, right)
+    assert [row.disp_min for row in run.left.rows] == [40, 40, 40, 90, 90, 90]
+    assert [row.conf_min for row in run.left.rows] == [0] * 6
+    for number, (left_row, right_row) in enumerate(rows):
+        disp_min = run.left.rows[number].disp_min
+        base = model.row_words(normalized(left_row), normalized(right_row))
+        words = [w for w, _, _ in run.words[number * WIDTH:(number + 1) * WIDTH]]
+        assert words == [gate(w, disp_min) for w in base]
+        assert words != base
+    print("  rows 0 to 2 keep 40 through two beats in mid-frame, rows 3 to 5 take the last beat 90")
+
+
+def test_range_gate_zero_words():
+    print("checks that all-zero words stay all zeros at disp_min 127, and integer part 127 stays valid")
+    rows = range_rows(43, 1, dark_share=60)
+    left_row, right_row = rows[0]
+    left = [config_beat(30, 0, disp_min=127)] + beats_of(left_row, True)
+    run = model.run_engine_detail(left, beats_of(right_row, True))
+    words = [w for w, _, _ in run.words]
+    base = model.row_words(normalized(left_row, 30), normalized(right_row))
+    zeros = [x for x, w in enumerate(base) if w == 0]
+    assert all(words[x] == 0 for x in zeros) and len(zeros) > 1
+    assert words == [gate(w, 127) for w in base]
+
+    # a peak at d = 127, whose integer part is 127
+    scores = [1000 * d for d in range(128)]
+    record = model.record_from_scores(scores)
+    word = model.depth_word(record, 0, 127)
+    assert (word >> 5) & 0x7F == 127 and word & (1 << 20)
+    assert model.depth_word(record, 0, 127) == model.depth_word(record, 0, 0)
+    print("  %d zero words stay zero, and a word at disparity 127 stays valid at disp_min 127" % len(zeros))
