Design review
=============

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it. Each row below is a fault
that was shown with a failing case, together with its fix and the test or run
that covers it. Rows N1 and N2 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 20 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The row copy overwrites right pixels that the last pass still reads. At
       L = 4 the last pass reads right pixel y at cycle y + 124, so a copy that
       writes address x - 9 at cycle x replaces right pixel 100 at cycle 109,
       before its read at 224. A bank-parity check passes and misses it.
     - high
     - Each address is written one cycle after its last read. The right copy
       starts with addresses 388 to 511, which the last pass never reads
       (specification, "Row copy schedule").
     - Address-level assertion in the partition (write after the last read).
       Bench run ``shift126``: right view equal to the left shifted by 126,
       followed by a random row, checked word by word against the model.
     - Assertions never fired; ``shift126`` passes (commit a306bbf).
   * - R2
     - The 64-bit winner record cannot hold its fields at full precision
       (about 76 bits).
     - medium
     - Best score exact in 17 bits, drops in a 10-bit floating encoding, the
       last score exact. The encoding is fixed in the specification
       ("Winner record").
     - Model tests of the encoding at extreme scores. Every bench run compares
       every depth word with the model.
     - 24 model tests pass; every bench run matches the model word for word.
   * - R3
     - A 32-bit drain word cannot carry disparity, drops, flag and confidence
       inputs, and quantizing them loses the fraction.
     - medium
     - The partition's drain computes the 12-bit disparity and 8-bit
       confidence itself.
     - Bench run ``small_drops`` (drops below 512), bit-exact against the
       model. Workload run: ``pass_overhead_pct`` at most 5.
     - ``small_drops`` passes; pass overhead 3.29%.
   * - R4
     - A configuration change at a frame start reaches the last rows of the
       previous frame, which are still in the partitions.
     - medium
     - Each row carries its frame's ``conf_min`` with its command, and the
       left normalizer takes ``texture_min`` at the frame start.
     - Bench run ``config``: two frames with different configurations, the
       configuration beat sent during the first frame's last row.
     - ``config`` passes.
   * - R5
     - At L = 3 the last pass reaches d = 128, which wraps to 0.
     - medium
     - Lanes above d = 127 are masked, and one edge rule at d = 127 holds for
       every L.
     - Own test that builds L = 2, 3 and 4 on the ``shift128`` case and
       requires identical output. Model test of the pass-by-pass evaluation
       against the sequential definition.
     - All three builds pass ``shift128``.
   * - R6
     - With the idle partition's clock gated after reset, its reset
       synchronizer sees no edge, and the first row copy is lost.
     - medium
     - Reset synchronizer, ``dsp`` and ``cmd`` capture registers and gate
       enables on the ungated clock. ``sts_idle`` resets to 0, and the spine
       waits for it.
     - Assertions in the partition and the dispatcher. Bench run ``reset``
       with a beat offered in the first cycle after release.
     - ``reset`` passes; random-start runs 176 of 176; four-state reset check 11 of 11.
   * - R7
     - A 28 um channel between a memory pair can neither hold nor route its
       logic.
     - high
     - Channels of about 60 um, every bus leaving at the channel's end.
     - Global route of the placed partition and top with a congestion report.
     - Partition: no overflow, routed clean. Top: 236 overflowing global-route edges beside the right staging pair, routed clean (run route-1).
   * - R8
     - The outline exceeds 7 mm2 at the plan's own figures.
     - medium
     - Partitions packed above 66% as far as routing allows. The outline
       follows the first synthesis.
     - Floorplan check in CI: die area, partition utilization, channel width.
     - 6.92 mm2, partitions at 75.3%, channel 20.16 um; aspect ratio 1.20:1 is open.
   * - R9
     - Macro input hold fails at both corners with a 0.4 ns early memory
       clock.
     - medium
     - Memory clock 0.9 ns early at the slow corner, derived in the
       specification ("Clock offset of the memories"). Delay cells mend the
       rest.
     - Placed-partition timing with propagated clocks at both corners: hold at
       every memory pin, and the number of hold cells.
     - Partition memory pins: worst hold +0.34 ns slow, +0.13 ns fast, 181 hold cells (run route-1).
   * - N1
     - After a reset in mid-traffic the two views can stay paired from
       different frames, if the streams were skewed across a frame boundary
       and the engine counts beats from reset.
     - medium
     - The DMA aborts both streams in reset and restarts both at one frame's
       first beat. Each view discards beats before its first frame start, and
       at every frame start a row of the other view that does not start a
       frame is dropped (interface, "Input streams").
     - Bench run ``reset``: left already in the next frame, right with
       leftover beats of the old frame after the release.
     - ``reset`` passes.
   * - N2
     - The register stages named for the row copy add up to 6 cycles against
       the limit of 5.
     - medium
     - The ``dsp`` capture register in the partition is the row buffer's write
       register. The latency is stated edge by edge in the specification
       ("Row copy schedule") and is 5 for every partition.
     - Assertion in the dispatcher: each word reaches the partition port
       exactly 3 cycles after its staging read. In the partition the capture
       register drives the memory's write inputs through the bank
       multiplexer alone, so the write follows one edge later by
       construction. Every bench run checks the copied rows word by word.
     - The assertion never fired in any run.
