Stereo matching engine specification
====================================

The stereo matching engine computes depth for a structured-light camera. For
each pixel of the left view it finds the horizontal shift, or disparity, at
which the right view matches best, over 128 disparities, and reports that
disparity with a sub-pixel fraction and a confidence. The engine is built in
IHP SG13G2 at 155 MHz as the block ``sme_top``, which holds a spine and four
placed instances of one hardened partition, ``sme_part``.

You find the ports, stream formats and protocol outcomes in the interface
document (Interface of the stereo matching engine). This document covers the
arithmetic, the architecture and its schedules, the memories, clocks, resets
and modes, and the floorplan and power plan.

Data flow
---------

#. The spine accepts both views, one pixel a beat on each, and decodes
   configuration beats on the left stream.
#. A normalizer for each view removes each pixel's temporal mean and scales
   the pixel to unit norm in signed 8-bit samples.
#. A staging buffer for each view holds one normalized row.
#. The dispatcher copies each pair of staged rows into one partition, row r
   into partition r mod 4, in the order ``u_part_sw``, ``u_part_nw``,
   ``u_part_se``, ``u_part_ne``.
#. The partition sweeps the 128 disparities in passes of ``LANES`` lanes and
   keeps a winner record for each pixel. After the last pass it drains the 512
   depth words to the spine against credits.
#. The output unit takes the depth words in row order and sends them on the
   output stream with row and frame markers.

Matching arithmetic
-------------------

All arithmetic is on integers and is exact. The reference model
(``model/sme_model.py``) follows this section line by line, and the RTL
matches it bit for bit.

Normalization
~~~~~~~~~~~~~

For an input pixel with samples s[k], k = 0 to 7:

* sum = s[0] + ... + s[7]
* t[k] = 8 s[k] - sum, in -1785 to 1785
* V = t[0]^2 + ... + t[7]^2, below 2^25
* N = floor(sqrt(V)), the integer square root, below 2^13

The pixel is a zero pixel when N <= 4 x T, where T is ``texture_min`` of the
frame's configuration for the left view and 0 for the right view. A zero pixel
is written as all zeros. Otherwise each sample is

  n[k] = sign(t[k]) x floor((254 abs(t[k]) + N) / (2N))

which rounds 127 t[k] / N to the nearest integer, halves away from zero.
Because abs(t[k]) <= N, n[k] lies in -127 to 127. A pixel that is not a zero pixel
has at least one sample that is not zero, so a partition recognizes a zero
pixel as the value 0.

Scores
~~~~~~

Let L(x) and R(y) be the normalized left and right pixels of a row, with
R(y) = 0 for y < 0. For pixel x and disparity d:

* D(x, d) = sum over k of L(x)[k] x R(x - d)[k], with D(-1, d) = D(512, d) = 0
* S(x, d) = D(x - 1, d) + D(x, d) + D(x + 1, d), clamped to -65536 to 65535

The clamp keeps S in 17 bits. The largest magnitude of S that normalized pixels can
reach is 58,524 (three times the 19,508 of the pixel 0, 0, 0, 0, 0, 1, 1, 1,
whose N is 10), found by the model's exhaustive search, so the clamp acts
only on inputs that a normalizer can't produce. The largest drop is then
117,048.

The candidates of pixel x are d = 0 to dmax(x) = min(127, x - 1). All three
right pixels of every candidate lie inside the row. Pixel 0 has no candidate.

Winner record
~~~~~~~~~~~~~

The candidates of a pixel are taken in increasing order of d. The winner
record holds the best score, its disparity, the score of the last candidate
taken, the drops a = S(bd) - S(bd - 1) and b = S(bd) - S(bd + 1), a flag for a
drop b not yet known, and the pixel's invalid flag.

For d = 0 the record is set to best = S, bd = 0, prev = S, a = 0, b = 0,
pending = 1. Each later candidate (d, s) then updates it as follows:

#. If s > best: a = enc(s - prev), best = s, bd = d, pending = 1.
#. Otherwise, if pending = 1: b = enc(best - s), pending = 0.
#. In both cases prev = s.

Ties keep the smaller disparity. Both drops are computed exactly from 17-bit
scores and encoded once. The order of candidates is that of d alone, so the
result does not depend on ``LANES``.

The drops are encoded in 10 bits as a 4-bit exponent e (bits 9:6) and a 6-bit
mantissa m (bits 5:0).
For v below 64, e = 0 and m = v. Otherwise, with k = floor(log2(v)),
e = k - 5 and m = floor(v / 2^(k - 6)) - 64. Decoding gives dec = m for e = 0
and dec = (64 + m) x 2^(e - 1) otherwise. Values below 128 are exact, and
larger ones keep 7 significant bits, truncated.

The record is 64 bits wide:

========= ======= ==========================================
Bits      Field   Content
========= ======= ==========================================
16:0      best    Best score, signed
23:17     bd      Disparity of the best score
40:24     prev    Score of the last candidate taken, signed
50:41     a       Encoded drop a
60:51     b       Encoded drop b
61        pending b is not known yet
62        invalid Pixel 0 or a left zero pixel
63        zero    Always 0
========= ======= ==========================================

In an invalid record only the flag is defined, since its depth word is zero.

Depth word
~~~~~~~~~~

When the last pass is done, pending = 1 means that bd = dmax(x), so b has no
neighbour. The depth word of pixel x is all zeros if the record is invalid.
Otherwise, with A = dec(a), B = dec(b), a_edge = (bd = 0) and
b_edge = pending:

* frac = 0 if a_edge or b_edge, else
  sign(A - B) x floor((32 abs(A - B) + (A + B)) / (2 (A + B))),
  which is 16 (A - B) / (A + B) rounded, in -16 to 16
* disparity = 32 bd + frac, in 0 to 4064
* C = A + B if neither edge, 2B if only a_edge, 2A if only b_edge, 0 if both
* confidence = min(255, floor(C / 128))
* valid = (confidence >= conf_min) and (floor(disparity / 32) >= disp_min)

The fraction follows from a parabola through S(bd - 1), S(bd) and S(bd + 1),
whose peak lies (a - b) / (2 (a + b)) from bd.

Architecture
------------

Partition
~~~~~~~~~

A partition holds one left row and one right row, each in two 256x64
memories banked by pixel parity, and the winner records in two more. Pixel x
lies in bank x mod 2 at word x / 2.

A row takes P = ceil(128 / L) passes, where L is ``LANES`` (4, and 2 to 4 are
allowed). Pass p covers disparities d0 = pL to pL + L - 1. Lanes with d above
127 are masked. In each pass the partition reads left pixel x and right pixel
x - d0 in cycle x, for x = 0 to 511, one word a cycle from alternating banks.
The right pixels pass through a shift register, so lane j sees R(x - d0 - j).
Each lane forms D and S for its disparity, and the winner logic updates the
record of pixel x with the lanes in order of d. Pass 0 writes the record
without reading it.

Passes follow each other with no gap. Each record is read once a pass and
written back an odd number of cycles later, so a read and a write never meet
in one bank. The next pass reads each record 512 cycles after the previous
read, after its write.

The record is written back 7 cycles after its read at L = 4 and L = 3, and 5
cycles after it at L = 2. Once the last pass has written its last record, the
drain reads the 512
records in order, one a cycle while credits last, computes the depth words and
sends them to the spine, 10 cycles after each read. The credit counter is on
the ungated clock, because a credit can arrive in the cycle of the command,
before the partition's clock gate opens. After the drain, the partition starts its next row
if a command is waiting, or raises ``sts_idle``.

At L = 4 a row takes 32 x 512 = 16,384 cycles of passes. The drain adds 512
cycles and the pipelines 27, so a row takes 16,923 cycles, 3.3% over the
passes alone and within the 5% that is allowed.

Row copy schedule
~~~~~~~~~~~~~~~~~

The spine copies the next row into a busy partition during its last pass.
Left pixel a is written one cycle after the last pass reads it. The last pass
reads right pixel y in the same cycle as left pixel y + D, where D is its
first disparity, and never reads right pixels above 511 - D. The right copy
therefore starts with addresses 512 - D to 511 and then follows the reads,
each address again one cycle after its read. A read and a write in the same
cycle are one address apart, so they fall in different banks.

The copy's latency, from the staging memory's read edge to the row buffer's
write edge, is 5 cycles for all four partitions:

===== ============================================================== =====
Edge  Event                                                          Where
===== ============================================================== =====
0     Staging memory samples its read address                        spine
1     Read data captured beside the staging memory                   spine
2     Row-copy bus register, first logic area                        spine
3     Row-copy bus register, second logic area                       spine
4     ``dsp`` capture register, in the row buffer's macro channel    partition
5     Row buffer samples the write                                   partition
===== ============================================================== =====

The west partitions' bus passes one more register in the west logic area, in
place of the east register, so all four have the same latency. The dispatcher
starts a scheduled copy a fixed number of cycles after it sees
``sts_last_pass`` rise, and that number follows from this table and the
16 cycles of the interface.

If the staged rows are not ready when ``sts_last_pass`` rises, the dispatcher
starts the copy as soon as they are, delayed by an even number of cycles k of
at most 256, so that every write still trails its read and falls in the other
bank. The copy then ends well before the drain ends, since the drain takes at
least 512 cycles. Only rows that are later still wait until the partition is idle. The
late start matters in steady state, where the partitions' last passes can lie
less than the staging buffers' 1,050 cycles a row apart.

Spine
~~~~~

The input unit registers both streams and decodes configuration beats.
Configuration beats are decoded even before the first frame start after
reset, and only pixel beats are discarded there. The input unit holds up
to two beats in its port and spill registers. A row's first pixel waits
there until its view's staging buffer is free, so the input takes up to two
beats of the row and then holds ``tready`` low until the buffer is free.
From then on the row takes every beat, configuration beats included,
without a stall. The pixels that complete a short row pass through the normalizer as
zero pixels, one a cycle, and a frame start in the middle of a row waits
until they are done.

Each normalizer is a pipeline of 15 stages that takes one pixel a cycle: the
sum, the magnitudes and signs of t, the squares, V, six square-root stages,
the numerator and zero test, and four divider stages. The left threshold
``texture_min`` is latched as each row's first pixel enters, so pixels of the
previous frame that are still in the pipeline keep their own. A zero pixel is
divided as 0 / (2N + 1), so the dividers need no special case.

The staging buffer of a view fills with one row and accepts no more until the
dispatcher has read it. A row's frame-start flag and, for the left view, its
``conf_min`` and ``disp_min`` are kept with it.

The dispatcher waits until both views hold a row. If exactly one of the two
rows starts a frame, it drops the other and waits again. Otherwise it copies
the pair into the next partition in order, sends the command one cycle after
the last word, and records the row's frame-start flag and ``disp_min`` for the
output unit.
Idle and scheduled copies use the same order. The status outputs of every
partition pass two registers in the spine, and the scheduled copy loads the
staging read address for pixel 0 twelve cycles after ``sts_last_pass`` rises,
so that the word reaches the partition port 16 cycles after the rise. A
partition counts as busy from its command until its next ``sts_last_pass``
rise. One register set drives the data, address and ``cmd_conf_min`` of each
pair of partitions, and one valid register drives each partition.

The output unit has a 16-word result buffer of flip-flops. It gives credits
only to the partition that holds the oldest row, at most 512 for that row and
never more than the buffer has room for, and moves to the next partition after
that row's last word. Results and credits pass two registers for the west pair
and one for the east pair. ``m_depth_tready`` drives the load enable of the
output register and of one spare register behind it, so the output can send a
word every cycle. Registering ``tready`` first would halve the output rate.

The output unit keeps the frame-start flag and ``disp_min`` of up to eight
rows in a queue, in dispatch order, and holds the ``disp_min`` of the row
whose words are arriving in a register of its own. The range gate compares
bits 11:5 of each partition's registered word with that register and clears
bit 20 of the chosen word before it enters the result buffer or passes it.

Throughput
~~~~~~~~~~

A partition spends 16,923 cycles on a row at L = 4, and the four work on
interleaved rows. The engine therefore gives one depth word every 8.26 cycles,
or 95 frames a second at 512 x 384. This holds only if no partition waits for
its results: the west pair's credit round trip, from a credit to the freeing
of its word's buffer slot, is exactly 16 cycles and fits the 16-word result
buffer, because a word that finds the buffer empty goes straight to the
output stage and a slot can be credited again in the cycle it frees. The staging buffers and
normalizers take about 1,050 cycles a row, well within the 4,200 cycles that a
row may take.

Memories
--------

All 28 memories are ``RM_IHPSG13_1P_256x64_c2_bm_bist``, each behind the
wrapper ``sme_sram_256x64``. The wrapper ties the BIST inputs low, ``A_DLY``
high as the datasheet asks, and the bit mask to all ones.

================== ========= ======= ==========================================
Memory             Level     Count   Use
================== ========= ======= ==========================================
Staging buffer     spine     2 x 2   One row of each view, even and odd pixels
Left row buffer    partition 2 x 4   Left row, even and odd pixels
Right row buffer   partition 2 x 4   Right row, even and odd pixels
Winner record      partition 2 x 4   512 records, even and odd pixels
================== ========= ======= ==========================================

Read data is captured by a flip-flop beside the memory's pins, with no logic
in front of it.

Clock offset of the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the memory's read access is 5.15 to 5.46 ns, and its inputs
need up to 1.05 ns of hold and up to 1.0 ns of setup. Each memory is clocked
from its own branch of the tree, an offset t ahead of the registers around it.
An early memory clock adds t to the read path and to the input hold, and takes
t from the input setup:

* Read: 6.451 - 0.2 - 1.05 x 5.46 - 0.1 = 0.42 ns of slack, plus t.
* Input hold: 1.05 - 0.30 + 0.05 = 0.80 ns short at t = 0, with 0.30 ns of
  clock-to-output and wire.
* Input setup: 6.451 - 0.2 - 1.0 - t = 5.25 - t ns for the address, enable
  and bank multiplexer logic.

An offset of t = 0.9 ns at the slow corner closes the input hold with 0.1 ns
to spare and leaves 4.35 ns for the input logic. For the 180 MHz grade the
offsets are larger, and at the top the branch leaves the register tree, not
the clock port (see Speed grades). At the fast corner the same
branch is about 0.45 ns early against 0.4 ns of hold, and delay cells mend
what remains.

Floorplan
---------

The memories block Metal1 to Metal4 over their whole area and have all their
pins, 0.26 um Metal2 squares, on one long edge. Metal3 and Metal5 run
east-west and Metal2 and Metal4 north-south, and TopMetal1 and TopMetal2
carry power. A signal can therefore cross a memory only on Metal5 and only
at right angles to its long edge when the memory is turned.

Partition
~~~~~~~~~

The partition is drawn for the south instance (R0), with the spine edge at
the top. Its six memories are turned by 90 degrees and stand upright in the
west part, on the south edge, as three face-to-face pairs side by side:
right row buffer, winner record and left row buffer, from the west edge. In
each pair the west memory is R90 (pins on its east edge) and the east one
MXR90 (pins on its west edge), so both pin edges face the channel between
them with bit 0 at the bottom, and the bank multiplexer pairs bits at the
same height. The north instances are the same layout placed in MX, so their
memories' orientations are the partition's composed with MX, and the pins
of each pair still face its channel.

=============================== ====================================================
Item                            Size
=============================== ====================================================
Memory, turned                  118.78 x 784.48 um, 0.0932 mm2
Pair                            2 x 118.78 + 45.38 (channel) = 282.94 um wide
Memory group                    3 pairs, 8.42 um apart: 865.66 um wide, from 4.80 um
Keep-out around each memory     3.78 um
Partition core                  210 rows for the memories and keep-outs and 15 rows
                                for the spine edge, 225 rows = 850.50 um, with one
                                row of margin above and below
Logic area                      874.24 um to the east edge, 665 um wide, full height
Partition                       1540.32 x 858.06 um, 1.322 mm2
Memories in the partition       6 x 0.0932 = 0.559 mm2
Utilization                     (0.559 + 0.424) / 1.322 = 74.4% after routing, at least 66%
=============================== ====================================================

The height follows from the turned memories and the strip of 15 rows
(56.7 um) along the spine edge, and the width from the utilization:
(0.559 mm2 of memories + 0.409 mm2 of placed cells) / 0.74 / 850.50 um gives
1538.4 um of core. The channel of 45.38 um holds the read capture registers,
each beside its memory's read data pin at the pin's height, and the bank
multiplexers between them. The pair gap of 8.42 um holds no rows.

The buses run as follows:

* Row copy. The spine drives the ``dsp`` ports on the spine edge above the
  logic area. The row buffer's write register takes them there, and its
  data, address and enables run west through the strip along the spine edge
  and down the pair's channel, up to about 790 um, to the write pins at each
  bit's height. The memories' clock is 0.9 ns early, and the copy keeps its
  latency of 5 cycles.
* Lane reads. Each read data pin is captured beside the pin, the bank
  multiplexer between the two capture registers selects the bank, and the
  read bus climbs to Metal5 in the channel at the pin's height and crosses
  the memories east to the logic area. The left pair, whose reads feed the
  tightest paths (the zero-pixel test and the lanes), stands nearest the
  logic area, and the right pair at the west edge.
* Winner read-modify-write. The winner record is read as the rows are, and
  the write-back from the winner logic crosses west on Metal5 to the winner
  pair's channel and its write pins.
* Drain. The drain reads the winner records through the same capture
  registers, computes the depth words in the logic area and sends them
  through the ``res`` ports on the spine edge above it.

Every signal port sits on the spine edge above the logic area, so no bus of
the spine passes under a staging pair to reach a partition.

Top
~~~

The four partitions form a 2 x 2 array on both sides of a west-to-east spine,
the south pair in R0 and the north pair in MX, so every partition's ports
face the spine. The channel between the west and east partitions is 20.16 um
and holds no cells. The staging pairs stay face-to-face (R0 over MX) and lie
in the spine in line with the memory groups of the partitions, the left pair
60 um from the west edge and the right pair 60 um from the east partitions'
west edge. The left pair's buses leave its channel at the east end only, so
its channel is 20 rows (75.6 um, 312 tracks on Metal3 and Metal5, about half
used by 152 nets), and the right pair has the same. Beside every channel
mouth a corridor of 30 um over the pair's height is kept free of logic,
where the buses turn north and south. The spine then has three logic areas:
the west strip and bands around the left pair, which hold the input
registers, the middle area, which holds the normalizers and the dispatcher,
and the east area, which holds the result collection and the output unit.
Inputs enter on the west edge, beside the bands above and below the left
pair, and the output leaves on the east edge.

Two groups of registers are held in place through global placement, beside
the read capture flops. The output unit's registers fill the south-east
corner of the spine, east of the south-east partition's row-copy pins and
about 260 um tall, with the output and spare registers in the columns
nearest the east pins. Only the first result registers of the west pair
(``west_*``) and their credit registers stay free, near the west
partitions' pins. The row copy's second data registers towards the east
partitions (``east_left_data``) stand in a box 80 um wide west of the right
pair's corridor, about midway between the left pair's mouth and the east
partitions' pins, so that neither stage of that copy crosses the whole
spine.

=============================== ====================================================
Item                            Size
=============================== ====================================================
Staging pair                    2 x 118.78 + 75.60 = 313.16 um tall, 784.48 um wide
Spine                           (0.722 mm2 of cells + 0.373 mm2 of memories) / 0.67
                                / 3100.80 um = 529.20 um tall (140 rows)
Die                             2 x 1540.32 + 20.16 + 2 x 0.96 = 3102.72 um wide,
                                2 x 858.06 + 529.20 + 2 x 3.78 = 2252.88 um tall
Outline                         6.990 mm2, 1.377:1 (the limits: at most 7 mm2,
                                1.35 to 1.45)
=============================== ====================================================

The spine's utilization of 0.67 takes the outline to 6.99 mm2, because the
buses past the staging pairs need the height of the bands above and below
them (about 104 um each).

Size
~~~~

At LANES = 4, the largest value allowed, synthesis gives 18,315 cells a
partition and about 32,900 for the spine, so the block holds about 106,000
cells (4 x 18,315 + 32,900). This is the planned size of the block. The
first estimate of 26,000 cells a partition and 134,000 in all was made
before any synthesis, and the plan now follows the synthesized RTL at its
freeze. Nothing is added to reach the estimate.

Power
-----

The partition has Metal1 rails, Metal5 straps over its memories and
TopMetal1 straps, which are its supply pins. Once a memory is turned, its
Metal4 supply bars run east-west, parallel to Metal5, so each Metal5 strap
is laid over a bar along its length. The straps are placed from the bars'
positions in the memory's abstract: one on every fourth bar of each net,
the ground straps half a step after the power ones, 2.0 um wide inside the
2.81 um bars, 34 a memory. Each takes about 7 of the 1,867 Metal5 tracks over
the memory's height, so about 1,630 remain for the buses that cross it. A
net whose pin lies under a strap jogs on Metal4 in the channel before it
climbs. The TopMetal1 straps, 75.6 um apart, cross the Metal5 straps and the
rails.

The top adds TopMetal2 straps across the die, which are its supply pins, and
joins each partition's TopMetal1. In the spine the TopMetal1 straps are
placed from the staging memories' keep-outs: each stretch of rows between
two keep-outs gets a strap of both nets near each end, 20 um clear of the
keep-out so that the via stacks leave the channel mouths free. The 3% static
drop is shared as 2.0% inside a partition and 1.0% at the top.

Clocks, resets and modes
------------------------

There is one clock, ``clk``, and no asynchronous clock.

========= =========== ============= ======================================
Mode      ``scan_en`` ``test_mode`` Clock
========= =========== ============= ======================================
``func``  0           0             155 MHz, period 6.451 ns, or 180 MHz, period 5.555 ns
``shift`` 1           1             20 MHz, period 50 ns, high for 15 ns
========= =========== ============= ======================================

``rst_n`` is released through the two-stage synchronizer ``sme_reset_sync`` at
the top, and again through one in each partition, on the ungated clock. At
the top it reaches the synchronizer's clear through 16 delay cells
(``sg13g2_dlygate4sd3_1``), for the handshake gates (see "Handshake gates").
Every control register is reset asynchronously. Datapath registers have no
reset and are qualified by reset valid bits. ``rst_n`` must be low over at
least 4 rising edges of ``clk`` (interface document, "Reset"): one edge
would clear every register, and the other three let each lane clock gate's
latch close on a low enable before the release. The delay cells shift both
edges of the synchronizer's clear and can make its low time up to 1.6 ns
shorter than that of ``rst_n`` (slow corner, signoff-13), so a clear from a
4-edge reset spans at least 2 rising edges. The synchronizer keeps the
reset low over the next 2 edges after the clear rises, so the synchronized
reset still spans 4 edges and the minimum stays 4. The partition's own
clock gate is held open while its synchronized reset is low, so every
register behind it takes its reset, and it closes in the first cycle after
the release.

Every flip-flop is a mux-D scan flip-flop. Each partition has 2 scan chains.
The top has 8, each a head of spine flip-flops, a lockup latch, one partition
chain and a tail of 4 spine flip-flops. The tail is taken from the spine
flip-flops nearest the partition's ``scan_out`` pin, so the partition's
``scan_out`` drives a flip-flop beside it and not the top's port. ``test_mode`` opens every clock
gate and bypasses the reset synchronizers.

The clock gates, ``sme_clock_gate`` around ``sg13g2_slgcp_1``, stop each lane
of an idle pass, each normalizer without input, and the passes, winner logic
and drain of an idle partition. The partition's reset synchronizer, its
``dsp`` and ``cmd`` capture registers and the gates' enable registers stay on
the ungated clock, so a copy into an idle partition is always captured.

Test port timing
~~~~~~~~~~~~~~~~

The layout flow reads each level's functional SDC with ``FLOW_SCAN_FREE`` at
1, which leaves ``scan_en`` and ``test_mode`` free so that shift paths are
timed and repaired. Paths from ``scan_en``, ``test_mode`` and ``rst_n`` then
have a multicycle path of 7 for setup and 6 for hold. The setup check moves to
the seventh rising edge after the launching edge, 7 x 6.451 = 45.157 ns later,
and the hold check stays at the launching edge. This is sound only if no
rising edge of ``clk`` before then can capture the new value, so the tester
and every testbench must keep this rule:

* After every change of ``scan_en`` or ``test_mode``, the next rising edge of
  ``clk`` comes no sooner than 45.157 ns later. The 180 MHz grade's seven
  periods are 38.885 ns, so the same rule covers both grades.
* The same holds for every change of ``rst_n`` while ``test_mode`` is high.
* ``rst_n`` is high from before ``scan_en`` rises until after it falls. The
  shift mode's constraints of the top hold ``rst_n`` at 1, so a reset during
  shift is timed by no mode.

The reset release in test mode (``test_mode`` high, ``scan_en`` low) lies in
neither sign-off mode, because the functional mode holds ``test_mode`` at 0 and
the shift mode holds ``rst_n`` at 1. Only the layout flow's multicycle path
times it. The scan flush releases ``rst_n`` 50 ns before a rising edge, gives
that edge with ``scan_en`` low, and raises ``scan_en`` 50 ns before the first
shift edge, so the release comes two rising edges and 105 ns before the first
shift edge.

With the 50 ns shift clock, a change must follow a rising edge by at most
4.84 ns, or the clock must be held until 45.157 ns have passed. The hold side
is that of any input, and the change comes after the rising edge, no earlier
than the mean clock arrival at the level's registers.

Timing the routed netlists with ``FLOW_SCAN_FREE`` at 1 shows which paths the
multicycle path reaches:

============= ========= =========================================================
Port          Level     Paths timed over 7 periods
============= ========= =========================================================
``scan_en``   both      Scan enable of every flip-flop and test enable of every clock gate
``test_mode`` both      Select of the reset synchronizer's bypass, and through it the asynchronous reset of every register and the clock gates' enables. At the top also the three outputs that the synchronized reset gates.
``rst_n``     partition The synchronizer's two flip-flops, and through the bypass the asynchronous reset of every register and the partition clock gate's enable
``rst_n``     top       None
============= ========= =========================================================

At the top, ``set_max_delay 6.0`` and ``set_false_path -hold`` from ``rst_n``
take precedence over the multicycle path, because SDC ranks a false path above
a path delay and both above a multicycle path. Every path from the top's
``rst_n`` must arrive within 6.0 ns and has no removal check. That includes
the paths through the bypass to the spine's registers, the gated outputs and
the four partitions' ``rst_n``. The paths through the delay cells ahead of
the top's synchronizer, which reach only its two flip-flops, are bounded at
13 ns instead.

``rst_n`` is checked in test mode only. With ``test_mode`` low it reaches only
the reset synchronizers and, at the top, the gated outputs. At the top the
path to the synchronizer is bounded by the 13 ns, which does not depend on
the clock. In test mode the top's synchronizer flip-flops still take their
clear through the delay cells, up to 11.7 ns after ``rst_n``, well inside
the seven periods. The partition's ``rst_n`` is the second stage of
the top's synchronizer, which changes at a rising edge, so the partition's
synchronizer sees the next edge one period later and the multicycle path's
assumption does not hold there. This is safe because the synchronizer's two
flip-flops are the only endpoints. The first may go metastable on a missed
recovery check, which the second stage resolves, and the second still has 0
at its input at that edge. The partition's release can then come one cycle
late. Flat timing reads the top's SDC without ``FLOW_SCAN_FREE``, and there
this is a one-cycle recovery path. With ``test_mode`` high, ``rst_n`` passes
both bypasses to every register, and in the partition only the multicycle
path times it.

The testbench module ``sme_port_rules`` (``tb/sme_port_rules.sv``) checks the
rule. It is bound into every instance of ``sme_top`` and ``sme_part``, and at
each rising edge of ``clk`` it raises ``$error`` when a port changed less than
45.157 ns before. A change at the instant of a rising edge counts as launched
by that edge. Changes at time 0 and from an unknown value are not counted.
It also raises ``$error`` when ``rst_n`` changes while ``scan_en`` is high,
and when ``scan_en`` changes while ``rst_n`` is low or in the same instant
as a change of ``rst_n``.

============== ========================== =====================================
Bench          Command                    Changes checked
============== ========================== =====================================
``sme_tb``     ``make bench``,            None, because ``scan_en`` and ``test_mode`` stay low and ``rst_n`` changes in functional mode only.
               ``make four-state``
``reset_tb``   ``make four-state-reset``  None in the normal run. ``scripts/four_state.sh --test-mode-reset`` holds ``test_mode`` high, so the release meets an edge 1.3 ns later and the check fails.
``scan_flush`` ``make scan-flush``        Entry into test mode, the reset release in test mode, and entry into and exit from shift, each 50 ns before the next edge. ``scripts/scan_flush.py --short-gap NAME`` gives the change of port NAME 3 periods, and the check fails. ``rst_n`` stays high through shift, and ``scripts/scan_flush.py --reset-pulse`` pulses it low during shift, which fails the check.
============== ========================== =====================================

The check does not cover:

* The hold side. The benches have no clock tree, so a change at the edge
  cannot be told from one after the mean clock arrival.
* Removal at the top's registers in test mode, which ``set_false_path -hold``
  leaves untimed and no bench checks.
* The tester program, whose timing set must keep the rule itself.
* A bench that does not compile ``tb/sme_port_rules.sv``.

Speed grades
------------

The block is delivered in two speed grades from one layout. The 180 MHz grade
lets a camera with a faster projector run the same silicon at about 110 frames
a second. Both grades share the function, the ports, the memories, the
outline, the shift mode and every constraint that does not rest on the
period.

=============================== ============================ ==================================
Item                            155 MHz grade                180 MHz grade
=============================== ============================ ==================================
Functional period               6.451 ns                     5.555 ns
Frames a second at 512 x 384    95 (8.263 cycles a pixel)    110 (at least 108)
Configurations                  ``signoff/sme_part.toml``,   ``signoff/sme_part_180.toml``,
                                ``signoff/sme_top.toml``     ``signoff/sme_top_180.toml``
Functional constraints          ``sme_part_func.sdc``,       ``sme_part_180_func.sdc``,
                                ``sme_top_func.sdc``         ``sme_top_180_func.sdc``
Partition budget table          the rebudgeted table of      the 155 MHz table, tightened on
                                release 1.1                  the spine's side (see below)
=============================== ============================ ==================================

Uncertainty (0.2 ns setup, 0.05 ns hold), the 5% derate, the corners, the
DMA and post-filter port delays (2.6 ns and 3.2 ns) and the shift mode
(20 MHz, high from 0 to 15 ns) are the same in both grades. The layout is
implemented against the 180 MHz grade's constraints, which are the tighter,
and signed off against both.

Budgets at 5.555 ns
~~~~~~~~~~~~~~~~~~~

Every budget below is net of the 5% derate on the clock paths that launch
and capture do not share. At the top those paths are long: the registers'
mean insertion delay is about 2.9 ns at the slow corner.

* Memory read. 5.555 - 0.2 - 1.05 x 5.46 - 0.1 = -0.48 ns before the early
  memory clock, so the read rests on the offset t. At the top the memories'
  branch leaves the register tree at the deepest net that the staging pairs'
  capture flops share and that is driven by 1.0 ns, so about 0.8 ns of the
  tree is shared and not derated. The flow aims t at 1.15 ns at the top and
  1.0 ns in the partition when it builds the branch, and the routed layouts
  end about 0.1 ns lower, at about 1.06 ns and 0.93 ns. The staging read is
  edge 0 of the row copy and cannot take a register.
* Memory inputs. The early clock leaves 5.555 - 0.2 - 1.0 - t ns for the
  address, enables and data, less the derate: about 3.1 ns at the top and
  3.3 ns in the partition. Input hold gains t and is mended by delay cells.
* Top ports. From a DMA input to its register the nominal path has
  5.555 - 2.6 - 0.2 = 2.755 ns, and 2.155 ns from an output register to
  ``m_depth_*``. The derate on the capture clock (about 0.14 ns), the port
  register's distance from the mean arrival (up to 0.3 ns, which the sign-off
  allows) and the register's setup come off that. From ``m_depth_tready`` to
  the load enables of the output and spare registers, about 70 flip-flops,
  about 1.7 ns of nominal delay remain. The output unit's registers are
  therefore held beside the east pins (see Floorplan).
* Row copy. A middle stage of nominal delay D needs 0.2 + 1.05 D + 0.1 ns plus
  the derate on its unshared clock, at least 0.15 ns into a partition, so D
  must stay within about 4.7 ns. The last stage, from the ``dsp`` capture
  register to the row buffer's write, lies in the partition within its memory
  input budget. The latency stays 5 cycles, so no register can be added.
* Results and credits. The west pair's credit round trip fills the 16-word
  result buffer exactly, so the grade adds no register on the result or
  credit path.

================================= ================== ============================================
Row copy stage                    Nominal delay      Where at the 180 MHz grade
================================= ================== ============================================
Read capture to first bus         within 4.7 ns      Staging channel to the pair's mouth
register (edges 1 to 2)
First to second bus register      within 4.7 ns      Left pair to the relay registers west of the
(edges 2 to 3)                                       right pair, for the east partitions
Second bus register to ``dsp``    within 4.7 ns,     Relay to the east partitions' pins. The
capture register (edges 3 to 4)   budget 2.7 ns      partition's ``dsp_left_data`` row is 2.7 ns.
                                  outside
================================= ================== ============================================

Partition budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 155 MHz table holds absolute outside delays, and the one layout must
meet every row of both tables. Only ``scan_in``'s functional row rests on the
period: it comes from the lockup latch that opens half a period after the
edge, 0.448 ns earlier at 5.555 ns. The grade's table therefore started as the
155 MHz table with that row moved to a maximum of 4.2 ns and a minimum of
2.70 ns. It was rebudgeted once, from the grade's first flat run, and a row
could only be tightened on the spine's side: a smaller maximum or a larger
minimum outside delay, each the worst outside delay over the four instances
plus 0.3 ns for setup and less 0.1 ns for hold. A spine that meets the
grade's table therefore meets the 155 MHz table too. The integration notes,
"Partition port budgets", give both tables.

Area
~~~~

The outline does not grow with the grade. The partition's core is fixed at
1538.40 um by 850.50 um and the spine at 140 rows, and the floorplan stops if
the cells at placement and the memories would fill more than 0.76 of the
partition's core (about 80% in its logic area) or 0.72 of the spine. The
grade adds no cell to the RTL: the 180 MHz grade's constraints at synthesis
and the flow's repair close the paths, at 0.744 of the partition's core and
0.673 of the spine.

Levels
------

========= ============ ============================== ================ ===================
Level     Module       Configurations                 Signal layers    Supply layers
========= ============ ============================== ================ ===================
top       ``sme_top``  ``signoff/sme_top.toml``,      Metal1 to Metal5 TopMetal1, TopMetal2
                       ``signoff/sme_top_180.toml``
partition ``sme_part`` ``signoff/sme_part.toml``,     Metal1 to Metal5 TopMetal1
                       ``signoff/sme_part_180.toml``
========= ============ ============================== ================ ===================

The partition instances are ``u_part_sw``, ``u_part_nw``, ``u_part_se`` and
``u_part_ne``. The partition has one constraint set and one port budget table
for all four placements.

Port delays count from the mean clock arrival at a level's own registers.
At the top these are the spine's registers alone, not those inside the
partitions, which the top sees as macros. The top's sign-off, its flat
timing with the partitions' netlists and its timing model all use this
reference. The partition's ports count from the mean arrival at the
partition's own registers, in each of the four instances.

The top is implemented against the partition's budgets, not against its
paths. From the floorplan to routing its flow reads a budget model of the
partition, whose checks and clock-to-output delays put every pin at its
budget against the partition's reference register, the same in all four
instances. The finish, the sign-off, flat timing and the block's timing
model read the partition's real timing views. The spine then leaves the
partition the whole of each budget, so the partition can be implemented
again within its own constraints without failing the block. Flat timing
holds every port's outside delay to its budget in each instance and mode.
The integration notes, "Partition port budgets", give the model's values.

RTL freeze
----------

The RTL is frozen at commit a306bbf. Every later change of ``rtl/`` needs a
reason from a report, a review or a failing test, written in its commit
message. At the freeze the routed top measures 2886.72 x 2396.52 um
(6.92 mm2), each partition 1432.32 x 922.32 um at 75.3% utilization, and the
channel between the west and east partitions is 20.16 um. The floorplan was
revised after the freeze to meet the outline's aspect ratio (see
Floorplan), with no change of the RTL. The 180 MHz grade changed no RTL
either: implemented at that grade's constraints, with the flow's wire values
fitted to the sign-off's extraction, the paths that had failed on the
release 1.2 layout at 5.555 ns closed in the layout alone.

Range gate
----------

Release 2.1 adds ``disp_min``, a lower bound on the disparity below which a
depth word is marked invalid, so that depth beyond the camera's working
distance reaches the post-filter as invalid. The interface document gives
the field and its rule. The value takes the path that ``conf_min`` and the
row's frame-start flag already take, and no cycle is added on the row copy,
the result and credit loop or the output stage, so throughput and latency
are those of release 2.0.

============================ ============================================= ==========
Unit                         Registers                                     Flip-flops
============================ ============================================= ==========
Input unit (left)            Pending and active ``disp_min``, with reset   14
Left staging buffer          The row's ``disp_min``, beside ``conf_min``   7
Dispatcher                   The row's ``disp_min``, beside its frame flag 7
Output unit, row queue       8 slots of 7 bits, beside ``row_frames``      56
Output unit, compare         ``disp_min`` of the arriving row, with reset  7
============================ ============================================= ==========

Every new register has a load enable built from a multiplexer, and none
needs a new clock gate. The dispatcher pushes the row's value into the row
queue with the same ``row_push`` as its frame flag. The queue's read pointer
moves on the last word of a row, and credits go only to the partition of
that row, so every word that arrives belongs to the row under the pointer.
The compare register is loaded when the pointer moves, from the slot that
it moves to, and when the slot under the pointer is written, which happens
only while the queue is empty. It resets to 0, so the first row after a
reset can never be judged by a value of before it. Each of the four
partitions' registered words is compared with the register, and the
partition's result is chosen afterwards, so the compare runs beside the
selection rather than after it.

ECO on release 2.0's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The range gate is built as a functional ECO on release 2.0's routed top.
The partition, its views and both budget tables are those of release 2.0,
and ``make`` still builds release 2.0's databases. The change is a patch in
``eco/`` (RTL, model, case generator and testbench) that make applies to a
copy under ``build/eco/src``, and the ECO stage works on that copy's
synthesis:

#. The patched RTL of the spine is synthesized with release 2.0's settings,
   the partition a black box. That netlist is the reference of equivalence.
#. ``scripts/eco_target.py`` gives it the start layout's scan flip-flops,
   chains and lockup latches, and puts each new flip-flop in a chain right
   after a start register of its group (``eco/groups``), where the start
   register's next element takes its data straight from it.
#. ``flow/eco_stage.tcl`` takes the filler out of release 2.0's routed top,
   holds every start cell, and takes on the target netlist. Cells and nets
   that still serve stay, the new cells are placed by the cells that they
   connect to, and the gates that the change leaves without a load go.
   The clock pins of the start are checked and put back where the netlist
   change moved them.
#. Each new flip-flop joins the clock tree of its group, never below a
   clock gate and never on a branch that clocks a macro. Every leaf of the
   start near the new flip-flops already drives the constraints' limit of
   8 sinks, so the flip-flops hang on 12 new leaf buffers, ``sg13g2_buf_8``,
   each on the parent of one of its group's leaves and beside that leaf's
   buffer. The parents stay within the limit, and the new sinks arrive
   within the range of the spine's other registers at every corner.
#. The changed nets are routed globally. Slew, load and timing are
   repaired on the changed paths alone, with every start cell held, the
   partitions timed by their real views, and the registers that the change
   reaches given 0.45 ns more setup uncertainty while the repair runs, in
   three rounds of repair, legalizing and routing.
#. The flow's own detailed route follows. The changed paths, and the start
   paths below 0.1 ns of setup slack after that route, are repaired again on
   the flow's extraction of the routed wires, to 0.1 ns beyond 0, with the
   start cells held. Fill and the flow's finish follow as for the start,
   into the flow variant ``eco`` (``build/sme_top/results/.../eco``).

The stage keeps the ports, pins, outline, placement and clock tree of the
start, which the sign-off's frozen check compares.

The patched spine synthesizes to 33,401 cells with 6,590 registers, 395
cells and 91 registers more than release 2.0's. In the layout the ECO adds
772 cells (the new logic, a tie cell for each new flip-flop without reset,
the 12 leaf buffers and the repair's buffers), removes one gate that the
change left without a load, and moves or resizes no start cell; 1,699 nets
are routed again. These are the figures of the release run signoff-9,
within the ECO's own targets of at most 990 cells added, 10 removed and
2,500 nets routed again (``runs/eco.rst``).

Handshake gates
---------------

``s_left_tready``, ``s_right_tready`` and ``m_depth_tvalid`` are each the
AND of their register (``ready_q`` of each input unit, ``m_tvalid`` of the
output unit) and the raw reset ``rst_n``. The DMA and the post-filter
sample a handshake as late as its output delay before their clock edge
(2.6 ns, 3.2 ns on ``m_depth_tvalid``), so they see its fall that much
after the port does. The units behind the ports must enter reset later
still, and ``rst_n`` reaches the top's synchronizer through 16 delay cells,
after which its clear falls 4.4 to 4.9 ns after ``rst_n`` at the fast
corner and 10.6 to 11.7 ns at the slow one (signoff-13). At every corner
each handshake's latest fall at the port plus its output delay then comes
before the fall at every reset pin of its unit, each taken against its
register's clock and the receiver's, so the receiver sees the handshake low
at every edge at which any register of the unit is in reset. ``make
reset-ports`` checks this on the sign-off's extraction, and CI on the
flow's (interface document, "Reset"). In a simulation ``rst_n`` clears the
registers in the same time step as it falls, since the cell models have no
delay, so the gate shows only from a start in which the synchronizer is
already low, and the order of the falls is verified by the check alone.

Until the clear arrives, the units run on for up to two clock edges with
the three handshakes held low at the ports. An input unit can then take a
beat that the DMA does not see accepted, and the output unit can drop a
word that the post-filter does not see, since each unit reads its own
register. The reset discards both, with the rest of the traffic in flight.

On release the registers stay cleared until the synchronizer lets them go,
two rising edges after the delayed clear rises, so the rise of ``rst_n``
changes no port. Its paths to the three ports therefore share the bounded
delay (6.0 ns) and the missing hold check of its other paths. The paths
through the delay cells have a bound of their own, 13 ns, since they are
slow on purpose (integration notes, "Reset"). Test mode takes ``rst_n``
past the delay cells and the synchronizer to every register, as before. In
a simulation the three ports are low whenever ``rst_n`` is, whatever state
the registers start in. ``rst_n`` must have no low pulse shorter than its 4
rising edges, since a shorter one reaches the ports. The reference model is
unchanged, since it has no delays and no port of it changes at a clock
edge.

ECO on release 2.2's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates are built by two metal-only ECOs, which add, remove, move or
resize no cell and keep the filler. The handshake ECO (``make eco2``) moves
one input of each of release 2.1's three gates off the reset tree onto its
register's net. The reset gate ECO (``make eco3``) moves that input onto
the raw reset's buffered trunk. Releases 2.0, 2.1 and 2.2 keep their RTL,
patches and scripts, so ``make`` still builds their routed tops byte for
byte. The patches ``eco/handshake.patch`` and ``eco/reset_gate.patch`` are
applied in that order after the range gate's patches, to copies under
``build/eco2/src`` and ``build/eco3/src``. The second ANDs the three ports
with ``rst_n`` in ``sme_top`` and adds the testbench's checks of the
handshakes through each reset.

#. ``scripts/eco_reset_gate.py`` writes the ECO's netlist from release
   2.2's final netlist and DEF. It follows ``rst_n`` through its buffers to
   the synchronizer and moves the gate input that the handshake ECO moved
   onto the trunk net whose pins lie nearest the gate: ``net15595`` for both
   input handshakes, ``net13183`` beside the synchronizer for
   ``m_depth_tvalid``.
#. The patched RTL is synthesized with release 2.0's settings for the
   sign-off's comparison, and the equivalence checker proves the written
   netlist and the layout's final netlist equal to the RTL with all three
   patches.
#. ``flow/pin_move_stage.tcl`` loads release 2.2's routed top, makes the
   three pin moves, takes the wires off the five nets that they change,
   holds the wires of every other net, the clock nets among them, and routes
   the five nets globally and in detail. Nothing is repaired. The flow's
   final report and GDS merge follow, into the flow variant ``eco3``.

The ECO's own targets, which the sign-off's frozen check measures, are no
cell added, removed, moved or resized and at most five nets routed again.
The GDS equals release 2.2's on every layer below Metal1, contacts
included, which ``make eco3-layers`` compares.

Reset delay ECO on release 2.3's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay cells are added by a third ECO on the routed top (``make eco4``),
which starts from release 2.3's layout and keeps every other cell where it
is. Release 2.3 keeps its RTL, patches and scripts, so ``make`` still
builds its routed top byte for byte (``make reset-gate-check``). The patch
``eco/reset_delay.patch`` is applied after the reset gate's, to a copy
under ``build/eco4/src``. It puts the 16 cells in ``sme_top`` between
``rst_n`` and the synchronizer's input, ties the synchronizer's own
test-mode bypass off and selects ``rst_n`` itself for the synchronized
reset in test mode, as release 2.3's netlist already does.

#. ``scripts/eco_reset_delay.py`` takes the delay cells from the patched
   RTL's synthesis and writes the ECO's netlist from release 2.3's final
   netlist. It follows ``rst_n`` through its buffers and puts the chain
   ahead of the buffer that serves the synchronizer's two clears alone,
   ``rebuffer7247``, fed from the trunk net ``net13183``.
#. The patched RTL is synthesized with release 2.0's settings for the
   sign-off's comparison, and the equivalence checker proves the written
   netlist and the layout's final netlist equal to the RTL with all four
   patches.
#. ``flow/cell_add_stage.tcl`` loads release 2.3's routed top and places
   each delay cell on the nearest run of filler wide enough for it, the
   first beside the trunk net's driver and each further one beside the
   cell before it. It takes out the filler under each cell and fills the
   sites left over with one-site filler. It then connects the chain, moves
   the buffer's input onto its end, takes the wires off the trunk net,
   holds the wires of every other net and routes the changed nets globally
   and in detail. Nothing is repaired. The flow's final report and GDS
   merge follow, into the flow variant ``eco4``.

The ECO's own targets, which the sign-off's frozen check measures, are the
16 cells added, no cell removed, moved or resized, and at most 24 nets
routed again: the trunk net, the chain's 16 nets and 7 neighbouring nets
whose short Metal2 and Metal3 pieces crossed the new cells' pins, which the
router moved although their wires were held.
