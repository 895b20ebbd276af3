Interface of the stereo matching engine
=======================================

The engine ``sme_top`` takes the left and right views of a structured-light
camera as two AXI4-Stream inputs and returns one depth word for every pixel of
the left view on one AXI4-Stream output. Inside, a spine feeds four instances
of the partition ``sme_part``. This document gives what you see at the ports of
both levels, fully enough to verify the design from. The arithmetic behind
each depth word is in the specification, section "Matching arithmetic".

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``,
which is asserted asynchronously.

Top-level ports
---------------

=================== ====== ===== ==============================================
Port                Dir    Width Function
=================== ====== ===== ==============================================
``clk``             in     1     Clock, 155 MHz in functional mode
``rst_n``           in     1     Reset, active low, asserted asynchronously
``s_left_tdata``    in     64    Left view pixel or configuration word
``s_left_tvalid``   in     1     Left beat valid
``s_left_tready``   out    1     Left beat accepted when high with tvalid
``s_left_tlast``    in     1     Last pixel of a row
``s_left_tuser``    in     2     Bit 0 first pixel of a frame, bit 1 configuration beat
``s_right_tdata``   in     64    Right view pixel
``s_right_tvalid``  in     1     Right beat valid
``s_right_tready``  out    1     Right beat accepted
``s_right_tlast``   in     1     Last pixel of a row
``s_right_tuser``   in     1     First pixel of a frame
``m_depth_tdata``   out    32    Depth word
``m_depth_tvalid``  out    1     Depth word valid
``m_depth_tready``  in     1     Depth word accepted
``m_depth_tlast``   out    1     Last word of a row
``m_depth_tuser``   out    1     First word of a frame
``scan_en``         in     1     Scan shift enable
``test_mode``       in     1     Test mode: clock gates open, reset synchronizers bypassed
``scan_in``         in     8     Scan chain inputs
``scan_out``        out    8     Scan chain outputs
=================== ====== ===== ==============================================

In functional mode ``scan_en`` and ``test_mode`` must be held low. The scan
chains are inserted by the flow, so in the RTL ``scan_out`` is driven low.

Pixel format
------------

A pixel is a vector of eight unsigned 8-bit samples, one for each of the last
eight projected patterns. Sample k is ``tdata[8k+7:8k]``. A row holds 512
pixels, numbered x = 0 to 511 in the order of arrival.

Input streams
-------------

Each view is an AXI4-Stream with one pixel a beat. A beat is transferred in a
cycle where ``tvalid`` and ``tready`` are both high. The engine can accept one
beat a cycle on each view, and the two views advance independently.

Row and frame structure:

* ``tuser[0]`` marks the first pixel of a frame. It always starts a new frame
  and a new row, even where the previous row is incomplete.
* A row ends with the beat that has ``tlast`` set, or with its 512th pixel,
  whichever comes first.
* A row that ends before 512 pixels is completed with zero pixels. A zero
  pixel has no texture, so its depth word is invalid.
* After a row has reached 512 pixels without ``tlast``, the following pixel
  beats are discarded up to and including the next beat with ``tlast``. A beat
  with ``tuser[0]`` ends the discard and is taken as a frame start.
* After reset, each view discards beats until its first beat with
  ``tuser[0]``.
* The engine has no frame height. A frame is every row from one frame start
  to the next.

Rows of the two views are paired in order. When one view's next row starts a
frame and the other view's next row does not, the row that does not start a
frame is dropped. A view that has fallen behind by whole rows is realigned in
this way at the next frame start. Configuration beats are decoded at any time,
also before the first frame start after reset.

Stream source requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~

The DMA must meet these rules. The engine does not detect a breach.

* While ``rst_n`` is low, the DMA aborts both streams. After reset it
  restarts both views at the first beat of the same frame.
* In each frame the DMA sends as many pixel beats on one view as on the
  other, configuration beats apart. At any moment either view may be ahead.

Configuration beats
~~~~~~~~~~~~~~~~~~~

A left beat with ``tuser[1]`` set is a configuration beat and carries no
pixel. Its ``tlast`` and ``tuser[0]`` are ignored. A configuration beat is
decoded in every state of the stream, before the first frame start, within a
row and in a discard, and it is not counted as a pixel. Like any beat, it
waits while the input completes a short row or holds a row's first pixel for
the staging buffer.

================ ===== ============== ============= ==========================================
Field            Bits  Reset value    Since release Use
================ ===== ============== ============= ==========================================
``texture_min``  7:0   0              1.0           Left pixels with norm N at most 4 x texture_min are zero pixels
``conf_min``     15:8  0              1.0           Depth words with confidence below conf_min are marked invalid
``disp_min``     22:16 0              2.1           Depth words whose disparity's integer part (bits 11:5) is below disp_min are marked invalid
reserved         63:23                              Ignored
================ ===== ============== ============= ==========================================

Release 2.1 gives bits 22:16 their use as ``disp_min``, the range gate. With
``disp_min`` at 0 every depth word is the word of release 2.0. Before release
2.1 these bits were reserved and ignored, so a source that wrote them as
non-zero sees a different ``valid`` from release 2.1 on.

A configuration beat updates the pending configuration. The pending
configuration becomes active at the next left beat with ``tuser[0]``, and
applies to every row of that frame. If several configuration beats arrive
before a frame start, the last one wins. Each row keeps the configuration of
its own frame through to its depth words, so rows of the previous frame that
are still being processed are not affected by a change.

Output stream
-------------

The output stream carries one 32-bit word for every pixel of every left row
that was paired and dispatched, in row order and pixel order. ``tvalid`` stays
high until ``tready`` is seen, and the word does not change while it waits.
``tready`` may be held low for any time, and no word is lost. After reset
``m_depth_tdata``, ``m_depth_tlast`` and ``m_depth_tuser`` are zero, and they
hold the last word while ``m_depth_tvalid`` is low.

============== ====== ============================================================
Field          Bits   Meaning
============== ====== ============================================================
``disparity``  11:0   Disparity in pixels, unsigned, 7 integer and 5 fraction bits
``confidence`` 19:12  Peak sharpness, 0 to 255
``valid``      20     The word holds a usable depth
reserved       31:21  Zero
============== ====== ============================================================

``m_depth_tlast`` is set on the word of pixel 511 of each row.
``m_depth_tuser`` is set on the word of pixel 0 of a row that started a frame.

A word is all zeros for pixel 0 of a row and for a left zero pixel. Otherwise
``valid`` is set when both thresholds of the row's frame are met:

* the confidence (bits 19:12) is at least ``conf_min``, and
* the disparity's integer part (bits 11:5) is at least ``disp_min``.

Disparity and confidence are given either way, so a word that fails either
threshold differs from a valid one only in bit 20. A word that is all zeros
stays all zeros. A word whose disparity and confidence are both zero is all
zeros once ``disp_min`` is 1 or more, as it is once ``conf_min`` is 1 or
more. ``disp_min`` takes effect with the same timing as ``conf_min``: the
active value of the row's left frame start applies to every word of the row,
including words that wait behind ``m_depth_tready``.

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously inside the
engine, through a chain of delay cells and two flip-flops at the top and two
more flip-flops in each partition.

* ``rst_n`` must be low over at least 4 rising edges of ``clk``, with no
  shorter low pulse, since the handshake gates pass any pulse to the ports.
  The delay cells hold back the clearing of the handshake registers, up to
  15.8 ns after the fall of ``rst_n`` at the slow corner, while the gates
  reopen as soon as ``rst_n`` rises, so the low time must exceed that as
  well. 4 rising edges give at least 16.7 ns at 180 MHz.
* While ``rst_n`` is low, ``s_left_tready``, ``s_right_tready`` and
  ``m_depth_tvalid`` are low. Each is the AND of its register (``ready_q``
  of each input unit, ``m_tvalid`` of the output unit) and ``rst_n``, while
  ``rst_n`` reaches the units behind them through the delay cells ahead of
  the top's synchronizer. Each handshake therefore falls at the port at
  least its output delay ahead of every reset pin of its unit, each pin
  taken against its register's clock (table below), and the DMA and the
  post-filter see it low at every clock edge at which any register of that
  unit is in reset. A simulation shows the three low whenever ``rst_n`` is,
  whatever the registers' start values.
* After the release, ``s_left_tready`` and ``s_right_tready`` rise no earlier
  than the third rising edge of ``clk``. A beat offered in the first cycle
  after the release is therefore held, not lost, and is accepted later.
* A reset discards every row in progress, the pending and active
  configurations and every word not yet sent. Memory contents are not cleared,
  and no row of before the reset is ever sent after it.

The table gives, for each handshake and corner, the time after the fall of
``rst_n`` at which its receiver can last see it high (its latest fall at the
port plus its output delay of 2.6 ns, or 3.2 ns on ``m_depth_tvalid``) and
the earliest time at which a register of the unit behind it is in reset at
a receiver's edge (its reset pin's fall, less its clock's late arrival, plus
the early arrival at the port budgets' reference register, less the setup
uncertainty of 0.2 ns), as seen / reset. The times are taken with the
constraints' loads and 5% derate, in the sign-off's extraction of the
shipped top's layout (release run signoff-13, ``make reset-ports``).

================== ================= ================== ================= =================
Output             Unit behind it    Slow               Typical           Fast
================== ================= ================== ================= =================
``s_left_tready``  ``u_input_left``  3.456 / 12.119 ns  3.150 / 7.505 ns  2.977 / 4.956 ns
``s_right_tready`` ``u_input_right`` 3.593 / 12.455 ns  3.241 / 7.687 ns  3.035 / 5.052 ns
``m_depth_tvalid`` ``u_output``      4.586 / 11.126 ns  4.101 / 6.867 ns  3.820 / 4.526 ns
================== ================= ================== ================= =================

After a reset of the minimum length at 180 MHz, just over 16.7 ns, each
gate's register input is low 1.25 ns or more before ``rst_n`` reaches the
gate again (slow corner, the same run and check).

Partition ports
---------------

The partition ``sme_part`` is hardened once and placed four times. The same
constraints and budgets hold for all four placements. The spine drives every
input from a register, and every output of the partition comes from a
register.

===================== ====== ===== ===========================================
Port                  Dir    Width Function
===================== ====== ===== ===========================================
``clk``               in     1     Clock
``rst_n``             in     1     The spine's synchronized reset
``dsp_left_valid``    in     1     Left row-copy word valid
``dsp_left_addr``     in     9     Left pixel number
``dsp_left_data``     in     64    Normalized left pixel
``dsp_right_valid``   in     1     Right row-copy word valid
``dsp_right_addr``    in     9     Right pixel number
``dsp_right_data``    in     64    Normalized right pixel
``cmd_valid``         in     1     Row start
``cmd_conf_min``      in     8     conf_min of the row's frame
``sts_last_pass``     out    1     The last pass of a row is under way
``sts_idle``          out    1     No row in progress or pending
``res_valid``         out    1     Result word valid
``res_data``          out    32    Depth word, the output stream's format
``res_last``          out    1     Word of pixel 511
``res_credit``        in     1     One credit for one result word
``scan_en``           in     1     Scan shift enable
``test_mode``         in     1     Test mode
``scan_in``           in     2     Scan chain inputs
``scan_out``          out    2     Scan chain outputs
===================== ====== ===== ===========================================

A normalized pixel holds eight signed samples, two's complement, sample k in
bits ``8k+7:8k``. A zero pixel is all zeros.

Row copy
~~~~~~~~

A row copy writes 512 left and 512 right pixels into the partition's row
buffers, one left and one right word a cycle. A word with ``valid`` high in
the cycle before rising edge E is captured at E and written into the row
buffer at the next edge.

The spine copies a row in one of two ways:

* Idle copy: while ``sts_idle`` is high, the words may come in any order and
  at any rate.
* Scheduled copy: during and after the last pass of the partition's current
  row. Let P0 be the rising edge at which the last pass presents left pixel 0
  to its row buffer. ``sts_last_pass`` rises exactly 16 cycles before P0. The
  left word with address a must be valid in the cycle that ends at edge
  P0 + a + 1 + k, for a = 0 to 511, where the delay k is even, 0 to 256, and
  the same for the whole copy. The right word in the same cycle has address
  (a - D) mod 512, where D = L x (ceil(128 / L) - 1) is the first disparity of
  the last pass (124 at L = 4). Each word is then written k + 1 cycles after
  the last pass has read that address. The pass reads address a + k + 1 in
  the same cycle, which is in the other bank because k is even.

Scheduled copy words are accepted from the cycle that ends at P0 + 1 until
the drain's last cycle. Any other ``dsp_*_valid``, including one in the 16
cycles between the rise of ``sts_last_pass`` and P0, is a protocol error,
which the RTL's assertions report.

Commands and status
~~~~~~~~~~~~~~~~~~~

After the last word of a row copy, the spine sends exactly one ``cmd_valid``
pulse for that row, with the row's ``conf_min``. The partition accepts it
while ``sts_idle`` is high, or from the rise of ``sts_last_pass`` until its
drain has finished, and starts the row after the drain. A command in any
other state, or a second command before the row has started, is a protocol
error.

* ``sts_idle`` resets to 0 and rises only after the partition's own reset
  release. It falls within 2 cycles of an accepted ``cmd_valid``.
* ``sts_last_pass`` is high from 16 cycles before P0 until the last pass has
  read pixel 511.
* The spine sends no copy word or command to a partition whose ``sts_idle``
  has not yet risen after reset.

Results and credits
~~~~~~~~~~~~~~~~~~~

After its last pass, the partition drains its 512 depth words in pixel order
as ``res_valid`` pulses with ``res_data``, and ``res_last`` on pixel 511. A
word is sent only against a credit. Each cycle with ``res_credit`` high gives
one credit, and each word uses one. The spine gives exactly 512 credits for
each row and never more than its result buffer can hold. The partition holds
up to 31 unused credits. With no credit, the drain waits, and no word is lost.
``res_data`` is zero while ``res_valid`` is low.

Where requests meet
-------------------

================================================ ===============================================
Case                                             Outcome
================================================ ===============================================
Row copy against the last pass's reads           Each address is written one cycle after the last pass's read of it, so the pass reads the old row. Right addresses 512 - D to 511, which the last pass never reads, are written first.
Winner record read-modify-write                  Each record is read and written once a pass. The write trails the read by an odd number of cycles, so they use different banks, and the next pass reads the written value.
Drain against winner writes                      The drain starts after the last pass's last write.
Staging writes against dispatch reads            A staging buffer holds one row. The input takes up to two beats of the next row, then holds ``tready`` low until the dispatch has read the whole row. From then on that row does not stall.
Configuration beat in mid-frame                  The pending configuration changes. Rows of the current frame keep their configuration.
Configuration and frame start in one cycle       Not possible, since a configuration beat carries no frame start.
Output back-pressure during a drain              The spine gives no credit, the drain waits, and the partition's next row waits for it. The staging buffers and then the inputs back up.
Row shorter than 512 pixels                      Completed with zero pixels, whose words are invalid.
Row longer than 512 pixels                       The extra pixels are discarded up to and including ``tlast``.
Missing frame start on one view                  That view's rows are dropped until its next frame start. The frame is lost on that view, and the views stay one frame apart until a frame start is missing again. The source rules exclude this case.
Frame start missing on both views                The rows count as further rows of the current frame.
Beats before the first frame start after reset   Discarded.
================================================ ===============================================
