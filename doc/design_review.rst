Design review
=============

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it. Each row below is a fault
that was shown with a failing case, together with its fix and the test or run
that covers it. Rows N1 and N2 come from a second reading of the plan, and
rows F1 to F4 from the review of the floorplan revised at the RTL freeze
(turned memories), by one reader with the requirements and the plan only.
Rows S1 to S4 come from the review of the plan for the shift-mode budgets at
the partition boundary after release 1.1, by one reader with the
requirements, the plan and the design of release 1.1. Rows G1 to G5 come from
the review of the plan for the 180 MHz grade after release 1.2, by one reader
with the requirements, the plan and the design of release 1.2, who looked for
faults in its budgets.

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
   * - F1
     - Layout A (the old column with 10 or 11-row channels) cannot route.
       About 152 nets leave each channel mouth on Metal3 and Metal5 at a
       0.48 um pitch: 157 tracks at 10 rows (97% used, needed for 1.40:1)
       and 173 at 11 rows (88%, 1.35:1), where the 60 um channel at 250
       tracks (61%) already overflowed.
     - medium
     - Layout B (turned memories) is the floorplan. Layout A stays a
       fallback, tried only if B fails.
     - Global-route overflow of each layout tried on one partition
       (runs/floorplan_b.rst).
     - B: 1 edge in trial-b1, 0 in trial-b2 and after, clean detailed route.
       A was not tried, because B routed.
   * - F2
     - With every memory in R90, the east memory of each pair faces the
       8 um gap between pairs with its pins, and a fixed orientation per
       instance would fail on all 12 north memories.
     - medium
     - West memory R90 and east memory MXR90 in the partition, both pin
       edges on the channel with bit 0 at the bottom. The check composes the
       partition's orientations with each instance's.
     - The floorplan check of both levels (``make sme_part-check``,
       ``sme_top-check``, in every placement stage): each pair's pin edges
       face each other in the partition and in all four instances.
     - Passes in trial-b2 and later. A partition layout with the winner
       pair's east memory turned to R90 fails it ("pins east ... pins east:
       NOT faced", runs/floorplan_b.rst).
   * - F3
     - Metal5 over the memories has about 1,634 tracks, but a strap on each
       of a memory's 136 supply bars leaves about 640, and half the
       functional pins sit at a bar's height.
     - low
     - One Metal5 strap on every fourth bar of each net (34 a memory, about
       238 tracks), placed from the bars' positions. A net under a strap
       jogs on Metal4 in the channel.
     - The partition's global route with its grid in place, and the static
       drop of the sign-off's ir check within 2.0%.
     - No overflow from trial-b2 on. Static drop 0.10% (1.23 mV) in the
       trial sign-off of the partition at 97c9c34.
   * - F4
     - The left staging pair at the die's west edge has one usable channel
       mouth for about 152 nets, in a spine of about 505 um.
     - low
     - The staging channels are 20 rows (75.6 um, 312 tracks, 49% used), the
       left pair is set in 60 um from the west edge, corridors of 30 um free
       of logic lie beside every mouth, and the spine is 529.2 um tall.
     - The top's global route: no overflow beside either staging pair.
     - Not met. 573 edges in trial-b1 fell to 59 in the release run
       (signoff-4) over the reserve-adjusted capacity by up to 6 tracks,
       none short of tracks, around the right pair's corners; the detailed
       route is clean. Open (runs/floorplan_b.rst).
   * - S1
     - Holding ``rst_n`` at 1 in shift by case analysis alone hides its miss.
       The flat check then reads the four partition pins as constant, judges
       them against no budget and reports them as neither timed nor untimed,
       while the scan flush releases ``rst_n`` through the bypass in test
       mode, which then lies in no mode.
     - high
     - The case analysis rests on a tester rule in the specification ("Test
       port timing"): ``rst_n`` is high from before ``scan_en`` rises until
       after it falls. The port rules assert it, and the integration notes
       state that the reset release in test mode is timed by no sign-off
       mode, and that the protocol leaves two rising edges and 105 ns before
       the first shift edge.
     - The port-rule assertion in every scan flush, and
       ``scripts/scan_flush.py --reset-pulse``. The flat check names held
       ports and reports a group whose ports are all held as HELD.
     - The scan flush of signoff-6 passes 10 of 10 with the assertion. The
       reset pulse fails it ("rst_n changed to 0 at 385.000 ns while scan_en
       was high", runs/shift_budgets.rst). The flat run of signoff-6 reports
       ``rst_n`` held at 1 in all four instances in shift.
   * - S2
     - The conclusion that ``scan_in`` cannot meet both budgets holds only
       for a shift clock at 50% duty. The functional budget asks for 48.8 to
       71.3% of the period after the edge and the shift budget for at most
       40%, but the requirements fix 20 MHz and not the duty cycle.
     - medium
     - The shift clock is high from 0 to 15 ns in both levels' shift
       constraints and in the tester timing of the integration notes. The
       lockup latches then open 15 ns after the edge.
     - Flat timing in shift, and both levels' sign-off at the new waveform
       (pulse width, clock gating and memory checks).
     - ``scan_in`` at 16.1 ns against 20 ns in the worst instance, with
       15.1 ns of hold, in signoff-6. Both levels' timing checks pass in
       shift (runs/signoff.rst).
   * - S3
     - A tail flip-flop after the partition fails the floorplan and scan
       check, which requires the partition's ``scan_out`` to reach the port
       through buffers only. An added cell would also change equivalence.
     - medium
     - The tail comes from the spine's own flip-flops nearest the pin, and
       the stitch and the check change together.
     - The floorplan check in every placement stage follows each chain
       through head, lockup latch, partition and tail. Equivalence and scan
       flush of the release run.
     - The check passes on signoff-6 (8 chains, 4 tail flip-flops each) and
       fails on the placed top of signoff-5, whose chains have no tail.
       Equivalence 2 of 2 and scan flush 10 of 10 in signoff-6.
   * - S4
     - A flip-flop beside the pin breaks the functional minimum of
       ``scan_out`` (0.2 ns): about -0.05 to 0.15 ns at the fast corner.
     - low
     - The top's hold repair pads the net to the minimum with margin,
       through the budget model's hold check.
     - Flat timing, functional hold of ``scan_out`` against 0.2 ns in all
       four instances.
     - 0.502 ns in ``u_part_ne``, the lowest instance, in signoff-6.
   * - G1
     - The top's memory budgets left out the on-chip variation on the memory
       branch. The staging memories ran 0.866 ns ahead of a 2.884 ns mean
       with almost nothing shared, so 5% costs about 0.245 ns: the staging
       read keeps about +0.14 ns, not +0.4 ns, input hold is about 0.18 ns
       short and the input setup budget is about 3.06 ns.
     - costs margin
     - Budgets stated net of the derate. The memories' branch leaves the
       register tree at the deepest net that the staging pairs' capture
       flops share and that is driven by 1.0 ns, and the top's offset aims
       at 1.15 ns, which the routed layout takes to about 1.06 ns.
     - Sign-off of ``sme_top_180``: setup at every staging memory's read
       capture and hold at its inputs, slow and fast corners. The offsets in
       the flow's clock report.
     - The read capture set the top's worst setup slack at the grade,
       +0.058 ns in trial-g4 at a routed offset of 0.864 ns. With the aim
       raised, trial-g6 gave +0.163 ns at 1.062 ns, and the input setup
       keeps more than 1 ns (runs/grade_trials.rst). In signoff-8 the
       flow's final report gives an offset of 1.172 ns at the slow corner,
       and no staging read is among the top's worst paths (+0.100 ns, in a
       normalizer's divider).
   * - G2
     - The top's port budgets ignored the derate on 2.9 ns of insertion
       delay and the port registers' 0.134 ns skew. From ``m_depth_tready``
       to about 70 load enables 1.78 ns remain (1.69 ns nominal), and the
       output unit's worst register in release 1.2 sat 1.3 mm from the east
       pins.
     - costs margin
     - Port budgets stated net of derate and skew. The output unit's
       registers are held in the south-east corner of the spine through
       global placement, the output and spare registers in the columns
       nearest the east pins.
     - Sign-off of ``sme_top_180``: the port paths of ``m_depth_*`` and
       ``s_*``. The floorplan check's placement of the held registers.
     - ``m_depth_tready`` to the load enables at +0.194 ns and the output
       unit's own paths no longer among the worst in trial-g4, from
       -0.750 ns on the release layout (runs/grade_baseline.rst). The whole
       sign-off of ``sme_top_180`` passed in signoff-7 (+0.195 ns) and in
       signoff-8, the release run (+0.100 ns; ``m_depth_tready`` to the
       spare registers +0.123 ns in flat timing).
   * - G3
     - A row-copy stage of 5.2 ns does not fit: it needs
       0.2 + 1.05 x 5.2 + 0.1 = 5.76 ns plus about 0.15 ns of derate. The
       ``dsp_left`` stage of release 1.2 already misses by about 0.02 ns at
       5.555 ns, and the 5-cycle latency allows no added register.
     - blocks the grade
     - The second bus registers towards the east partitions are held west of
       the right pair, about midway along the copy, and the grade's budget
       of ``dsp_left_data`` falls to 2.7 ns.
     - Flat timing at 5.555 ns of every row-copy stage into all four
       instances, and the specification's row copy table.
     - ``dsp_left_data``'s worst outside delay fell from 4.358 ns (release
       layout, -0.022 ns flat) to 2.353 ns in trial-g1, and every row-copy
       port holds the grade's table in all four instances from trial-g2 on.
       In signoff-8 the row copy's worst setup slack into any instance at
       5.555 ns is +2.026 ns on ``dsp_left`` and +1.473 ns on
       ``dsp_right``.
   * - G4
     - A grade table derived afresh by the 155 MHz rule can be looser than
       the locked table: ``dsp_left_addr`` would get 2.8 ns against 2.5 ns,
       and ``dsp_left_data`` a minimum of 0.05 ns against 0.10 ns. A spine
       built to it fails the 155 MHz flat check.
     - blocks the grade
     - The grade's table started from the 155 MHz table with only
       ``scan_in``'s functional row moved by the half-period difference, and
       the one rebudget only tightened rows on the spine's side.
     - Flat timing at both clocks with both tables in all four instances,
       and the rebudget record with each port's slack before and after.
     - Seventeen rows tightened and none loosened (7eed891). Both tables
       held in all four instances in trial-g2, trial-g11 and signoff-8, 828 checks
       passed at each clock. Signoff-7's layout missed the shared
       ``res_data`` row by 0.017 ns at both clocks, which holding the west
       result registers beside their pins mended (runs/grade_trials.rst).
   * - G5
     - The outline has no room. A 2% growth of a partition's cells at 75%
       density widens it by 13.3 um and the die to 7.05 mm2; the first run
       at the grade's constraints did widen the die to 7.036 mm2.
     - blocks the grade
     - The outline is fixed: the partition's core width and the spine's
       140 rows no longer follow the synthesized area, and the floorplan
       stops above 0.76 of the partition's core or 0.72 of the spine.
     - Synthesis and floorplan estimate against the allowance, the
       floorplan check and the global route of both levels at the present
       outline.
     - No cell was added to the RTL. The estimate is 0.744 of the
       partition's core and 0.673 of the spine, and the die stays 6.990 mm2
       in signoff-8 (partition at 75.5% utilization). The top's global
       route overflows 24 edges in signoff-8 against 8 in release 1.2, and
       stays open (runs/grade_trials.rst).

Range gate ECO
--------------

Rows E1 to E5 come from the review of the plan for the range gate ECO after
release 2.0, by one reader with the requirements and the plan only. Rows P1
to P19 come from the review of the RTL and model patch, by one reader who
had no part in the patch, with the requirements and the revised interface
document. That reader saw the patch before the compare moved ahead of the
word selection (P11), and did not read the ECO's layout stage, its bench or
its configurations. Results name the trial or run that gave them.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 20 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - Compared with "the oldest row's value", words of the next row that
       enter the buffer while the last row's tail waits behind
       ``m_depth_tready`` are judged by the wrong frame, and a compare
       register without reset keeps the last frame's value for the first row
       after a reset.
     - high
     - The compare register holds the value of the row whose words arrive,
       loaded when the queue's read pointer moves or the slot under it is
       written, and resets to 0 (specification, "Range gate").
     - ECO bench run ``range``: ``m_depth_tready`` low for 4,000 cycles
       across two frame boundaries whose frames differ in ``disp_min``, a
       reset in mid-traffic and a frame without a configuration beat.
     - ``range`` passes on the patched RTL in both simulators, with 2,368
       words cleared in ``range_frames``; the release RTL fails it.
   * - E2
     - A new flip-flop on a leaf below a normalizer's clock gate misses a
       ``disp_min`` written before the first frame, and one on the memories'
       branch is clocked 0.866 ns early.
     - high
     - Each new flip-flop joins the ungated tree of its group: a leaf with
       room, or a new leaf buffer on the parent of a group leaf, never below
       a clock gate or on a branch that clocks a macro.
     - ECO bench on the ECO's netlist (the sign-off's gate simulation):
       ``disp_min`` set before the first frame after reset. The clock-range
       check of every sink on a leaf that gained one, at every corner
       (``make eco-clock-range``).
     - In signoff-9, the release run of release 2.1 (layout equal to trial
       eco-12), the 91 new sinks lie within the other spine registers' range
       at all three corners (2.799 to 2.840 ns against 2.705 to 2.994 ns at
       the slow corner), and the sign-off's gate simulation passes all 12
       runs, ``range`` included, on the synthesized and the final netlist
       (24 of 24 items) at both grades.
   * - E3
     - With every start cell locked the filled start has no free site, and
       removing fill removes start cells.
     - high
     - Filler is taken out before placement and inserted again after the
       route, and left out of the ECO's counts.
     - The frozen check of both ECO configurations; the ECO's cell counts.
     - The frozen check of signoff-9 passes at both grades with the new
       flip-flops, their 12 leaf buffers and one dead gate excepted, and
       counts no filler: 772 cells added, 1 removed, none moved or resized,
       1,699 nets routed again, within the ECO's targets (goals check). DRC
       and LVS pass at both grades.
   * - E4
     - The stage read sign-off parasitics of the start, which a clean
       ``make signoff`` never writes.
     - high
     - The stage times on the flow's own fitted estimates and extraction,
       and the ECO's configurations extract the result.
     - Correlation of the touched paths in both extractions; CI's ECO stage
       and its equivalence proof.
     - The flow's extraction gave -0.26 ns on the row queue's write path
       where the sign-off gave -0.259 ns (trial eco-7); on the 244 touched
       ends of signoff-9 (and eco-12) the flow is 0.014 ns pessimistic on
       the mean and 0.071 ns at the worst (``runs/eco.rst``). The ECO's
       netlist is proved equal to the patched RTL in signoff-9 and in CI.
   * - E5
     - The compare register as a fallback after the first layout would
       exceed a cell target set from synthesis before it.
     - low
     - The register is in the patch from the start, and the targets come
       from the patched synthesis.
     - The ECO's synthesis count against its targets (``runs/eco.rst``).
     - 91 flip-flops and 395 cells more than release 2.0's synthesis.
   * - P1
     - Field: bits 22:16, reset 0, bits 63:23 ignored, in RTL and model.
     - none
     - 
     - Model test of the field with bits 63:23 set; ``range_frames`` draws
       random bits 63:23.
     - Both pass.
   * - P2
     - Rule: integer part below ``disp_min`` clears bit 20 alone, and
       all-zero words stay zero.
     - none
     - 
     - Every bench word against the model; the review's unit bench of the
       output unit over 60 seeds, where ``<=`` in place of ``<`` fails.
     - Pass.
   * - P3
     - Timing of a change through staging, dispatcher and row queue, also
       for words that wait behind ``m_depth_tready``.
     - none
     - 
     - Release 2.0's runs with the review's own cases; ``range``.
     - Pass.
   * - P4
     - Reset: pending and active cleared, a value written before the first
       frame start taken.
     - none
     - 
     - ``range`` (``range_before``, ``range_after``, ``range_early``).
     - Pass; an RTL copy without the pending value's reset fails it.
   * - P5
     - E1's orderings of push, last word, empty queue and reset.
     - none
     - 
     - A k-induction proof of the output unit (``make eco-formal``, in CI
       and ``make signoff``): the register equals the slot under the read
       pointer whenever the queue holds a row, and bit 20 of an arriving
       word follows it.
     - Proved in 2 s; a copy without the bypass fails its base case. In the
       review, copies without the empty-queue load or with the wrong
       slot failed it too.
   * - P6
     - A push in the same cycle as the last word of the only queued row
       needs the bypass, and no bench run reaches it.
     - low
     - Listed as a weakness of the bench: a copy of the RTL without the
       bypass passes all 12 runs. The ordering is proved instead (P5).
     - ``make eco-formal``.
     - Proved; no port-level test reaches the ordering.
   * - P7
     - No cycle added on the row copy, the result and credit loop or the
       output stage.
     - none
     - 
     - Release 2.0's and the patched output unit side by side; the
       workload's figures.
     - 8.2632 cycles a pixel and the same cycle counts in every release
       run.
   * - P8
     - About 91 flip-flops, load enables, no clock gate.
     - none
     - 
     - The patched synthesis.
     - 6,590 registers against 6,499 and two clock gates, as before.
   * - P9
     - The compare register loads an unwritten slot when the queue empties
       and holds an unknown value in four-state simulation until the next
       row arrives; no output becomes unknown.
     - low
     - 
     - The four-state reset check of the patched RTL.
     - 11 of 11 outputs known after reset.
   * - P10
     - Path timing of the output unit before layout.
     - none
     - 
     - The review's timing of both synthesized netlists at 5.555 ns.
     - Worst output-unit slack 2.254 ns against 2.605 ns.
   * - P11
     - The specification said that each partition's word is compared before
       the selection, while the RTL compared after it.
     - low
     - The RTL compares each partition's word before the selection, after
       the first layout trial missed 1.9 ns on the compare in series with the
       selection (``runs/eco.rst``).
     - Equivalence of the ECO's netlist with the patched RTL; every bench
       run.
     - The patch and the specification agree.
   * - P12
     - The model test of ``disp_min`` 0 compared the patched model with
       itself.
     - medium
     - It compares with the rule without the gate, word by word and over a
       whole run with configuration beats.
     - A model copy with ``>`` in place of ``>=`` for ``conf_min``.
     - The copy fails the test.
   * - P13
     - No model test had a row start after a beat within the same frame.
     - medium
     - The timing test sends beats between the rows of a frame.
     - A model copy that applies ``disp_min`` at the beat.
     - The copy fails the test.
   * - P14
     - The zero-word test claimed that no word stays valid at 127, which the
       rule does not say.
     - low
     - It checks a word at disparity 127 staying valid at 127.
     - The model test.
     - Passes.
   * - P15
     - Release 2.0's cases with bits 22:16 set change only in bit 20.
     - none
     - 
     - The regenerated ``mixed`` and ``edges``.
     - 1,505 and 1,713 words cleared.
   * - P16
     - The interface document's compatibility statement.
     - none
     - 
     - Read.
     - Correct.
   * - P17
     - The integration notes lacked the field and the new chain lengths, and
       a source of release 2.0 traffic must write bits 22:16 as zero.
     - medium
     - The integration notes give the field, its compatibility and the
       ECO'd top's views and chains.
     - The release run's scan flush and views.
     - See the integration notes, "Range gate".
   * - P18
     - The patch left out the case generator and the testbench.
     - low
     - ``eco/bench.patch`` holds them.
     - ``make eco-src`` on a clean checkout.
     - The copy builds and its cases match.
   * - P19
     - New lint warnings.
     - none
     - 
     - Lint of both RTL copies.
     - Three, of kinds that release 2.0 has.

Handshake ECO
-------------

Rows H1 to H5 come from the review of the plan for the handshake ECO after
release 2.1, by two readers with the requirements and the plan only; its
first version gated the ports with two new enable flip-flops, and the plan
was rewritten with the fixes below. Rows K1 to K4 come from the review of
the patch (``eco/handshake.patch``) and its ECO stage by one reader who had
no part in them, with the requirements and the revised interface document,
who measured the reset assertion on both layouts and ran the bench and
scratch benches that start in reset. Row K5 comes from the simulations made
for the argument of the new surviving mutant. Results name the trial or run that
gave them.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 20 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - H1
     - ``sme_reset_sync`` is also the partition's synchronizer. A design
       description that takes the partition from ``rtl/`` and a changed
       synchronizer from the patched copy elaborates two bodies of one
       module, so either the top loses its change or the partitions gain
       flip-flops.
     - high
     - The patch changes the three port assignments of ``sme_top`` alone;
       ``sme_reset_sync`` and every partition file are untouched.
     - ``lock`` and ``design`` of both ECO configurations; the partition
       rebuilt byte for byte in the release run.
     - ``lock`` and ``design`` pass in both ECO configurations in signoff-10,
       and the partition's routed DEF and netlist equal signoff-8's.
   * - H2
     - Port enable flip-flops never decide a port at a clock edge, since the
       registers behind the ports are cleared by the same reset and first
       load 1 on the edge on which an enable would rise, so mutants of the
       enables survive every bench. The same holds for release 2.1's AND
       with ``rst_sync_n``.
     - high
     - The reset term is dropped: each AND gate's reset input moves onto
       the register's net, as a metal-only ECO. The interface document
       states the ports before a simulation's first clock edge.
     - The ECO's bench on the patched RTL and the ECO's netlist; equivalence
       of the written and the final netlist with the patched RTL; the layer
       comparison below Metal1.
     - The bench passes 15 of 15 on the patched RTL and the gate simulation
       24 of 24 on the synthesized and final netlists at both grades in
       signoff-10; it fails with ``ready_q``'s reset tied high. Both
       netlists are proved equal to the patched RTL, and the 10 layers below
       Metal1 equal release 2.1's. See K1 for the silicon case.
   * - H3
     - The plan's budget left out the bypass stage and the east distance,
       and a floor of +0.028 ns would have passed an east enable 0.6 ns of
       wire away.
     - medium
     - No enable and no bypass; each of the three port paths must keep at
       least 0.2 ns at 5.555 ns in flat timing and in the sign-off.
     - Flat timing at both clocks; ``make eco2-ports`` with a floor of
       0.2 ns at 5.555 ns in the flow's and the sign-off's extraction.
     - Flat timing 828 of 828 at both clocks in signoff-10; the three paths
       keep +0.888, +0.588 and +0.943 ns at 5.555 ns in the sign-off's
       extraction and +0.876, +0.582 and +0.937 ns in the flow's.
   * - H4
     - Release 2.1 was called signed off at both grades while flat timing
       missed at 5.555 ns, the ECO's route ceiling was set at release 2.1's
       170 edges, and the sign-off's port check and flat timing disagree by
       0.217 ns on one path.
     - medium
     - Release 2.1 is stated as not signed off at 180 MHz. The route
       target stays no overflow, with 170 (15 and 24 for release 2.0) listed
       as a miss; the gap is explained term by term (``runs/port_gap.rst``)
       before either timer judges the ECO.
     - ``signoff/pending``; ``make eco2-congestion``; both timers' figures
       of the three paths side by side.
     - Release 2.1 is stated as not signed off at 180 MHz in the README and
       the release notes; 174 edges for the ECO (170, 15) in
       ``signoff/pending``; the gap explained before the ECO was judged.
   * - H5
     - A new leaf buffer on a leaf's parent could break the fanout limit of
       8 or delay every sink below it.
     - low
     - No clock sink or buffer is added; the frozen table keeps the clock
       tree with no exception, and the stage holds every clock net's wires.
     - The frozen check of both ECO configurations.
     - The frozen check of both configurations passes in signoff-10 with no
       exception (clock tree, placement and base layers unchanged).
   * - K1
     - In silicon the handshakes now fall after the logic behind them is in
       reset. At the slow corner ``s_left_tready`` falls 5.65 ns after
       ``rst_n`` where the last reset pin of ``u_input_left`` is low at
       4.06 ns (5.72 and 4.38 ns on the right, 4.01 and 3.71 ns at the
       output). Release 2.1's AND inputs on the reset tree fell 1.3 to
       1.9 ns sooner. At 155 MHz, with ``rst_n`` falling 0.3 cycles after an
       edge in mid-traffic, the next edge sees ``tready`` high with the input
       unit in reset. The specification's and interface document's first
       claims ("in silicon at no time", "low at all times") were wrong.
     - medium
     - Release 2.3's reset gate ECO ANDs each handshake with ``rst_n``
       itself, moving the same gate input onto the raw reset's buffered
       trunk, metal only.
     - ``make reset-ports``: each handshake's latest fall against the
       earliest reset pin of its unit at every corner, failing where the
       handshake is later; run by ``make signoff`` on the sign-off's
       extraction, and seen failing on release 2.2's layout (``make
       eco2-reset-ports``).
     - Closed by the reset gate ECO at the port: in signoff-12 the
       handshakes fall 0.69 to 2.39 ns ahead of their units' first reset
       pins at the slow corner and 0.27 to 0.99 ns at the fast one
       (sign-off's extraction), where release 2.2's fall 0.79 to 2.63 ns
       after them (flow's extraction). A receiver's view stays open (L1).
   * - K2
     - A two-state simulation that starts with ``rst_n`` low shows the
       registers' random start values at the first edge: with
       ``test_mode`` at 1 and seed 1 release 2.1 gives 0, 0, 0 and release
       2.2 gives 1, 1, 0 for the three ports. Release 2.1 was also high at
       that edge with other seeds. Both are low from the second edge.
     - low
     - The specification no longer claims an equal port at every edge, and
       the interface document states the start values up to the first edge.
     - Scratch bench holding ``rst_n`` low from time 0, in Verilator with
       seeds 1 to 8 in both modes.
     - As stated for release 2.2; no project bench starts in reset. The
       reset gate ECO of release 2.3 holds the three ports low whenever
       ``rst_n`` is low, from any start.
   * - K3
     - With ``test_mode`` at 1 a four-state simulation that starts in reset
       shows the three ports low from the start, not unknown.
     - low
     - The interface document says so.
     - The same scratch bench in the four-state simulator.
     - As stated.
   * - K4
     - The bench's new check runs half a cycle after each fall of ``rst_n``,
       which for the first reset (at 0.25 cycles) is after the first rising
       edge, so the bench README's "ahead of the next clock edge" is wrong
       there. In zero-delay simulation it repeats the check at each edge: a
       copy with ``ready_q`` reset at the clock edge fails both at the same
       reset.
     - low
     - The reset gate patch replaces the check and the README line: the
       handshakes must be low a hundredth of a period after each fall of
       ``rst_n``, and none may rise while it is low.
     - The sign-off's gate simulation with ``u_input_left.ready_q``'s reset
       tied high (``runs/eco2.rst``, "Bench").
     - Both checks fail on that netlist from every start. Closed in release
       2.3 by the new checks.
   * - K5
     - From a random start state in which ``u_reset_sync.stage2`` starts at
       0, ``rst_sync_n`` is low from the start and the fall of ``rst_n``
       gives it no edge, so the handshake registers keep their start values
       up to the first rising edge. The bench checks the handshakes at that
       edge and fails on release 2.2's RTL for some start values; release
       2.1's AND held them low.
     - low
     - The reset gate ECO holds the handshakes low whenever ``rst_n`` is,
       whatever the registers' start values, so the check at the first edge
       holds from every start.
     - Verilator runs of the 12 bench runs with random start values, made
       while arguing mutant 18 of the ECO's run (``runs/eco2.rst``,
       "Mutants").
     - Closed by the reset gate ECO. The sign-off's bench and gate
       simulation, from three random starts and from all ones, passed in
       signoff-10, and on the reset gate ECO's RTL and netlists in trial
       reset-1 and signoff-12 (bench 15 of 15, gate simulation 24 of 24).

Reset gate ECO
--------------

Rows L1 to L5 come from the review of the reset gate ECO after release 2.2
(``eco/reset_gate.patch``, its stage and ``make reset-ports``) by one reader
who had no part in it, with the requirements, the specification's and
interface document's sections on the gates and reset, and the trial's
layout. The reader timed the flow's extraction of trial reset-1 and ran a
scratch simulation of the gate.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 20 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - The check holds each handshake's fall at the port against the first
       reset pin of its unit, but the DMA and the post-filter may take the
       port up to its output delay (2.6 ns, 3.2 ns on ``m_depth_tvalid``)
       before their edge. At the fast corner, with ``rst_n`` falling 2.0 ns
       before an edge, ``s_left_tready`` falls 1.62 ns before it, inside the
       DMA's budget, while every reset pin of ``u_input_left`` is low 0.24 ns
       before it. Such windows are 0.21 to 2.50 ns wide at the slow corner
       and 1.61 to 2.92 ns at the fast one.
     - blocks
     - None that a metal-only change can make: the units' reset would have
       to come 1.6 to 2.9 ns later at the fast corner. A synchronizer that
       also asserts on the clock (trial reset-2) meets it with 3.05 ns to
       spare, but from an unknown start the partitions' own checks then see
       an unknown reset for two edges, and the partition's RTL would have
       to change. The integration notes require the DMA and the post-filter
       to take the same ``rst_n``, so that a beat in that window is dropped
       on both sides.
     - ``make reset-ports``, whose verdict is now the receiver's margin at
       each corner, in ``make signoff`` and CI; ``runs/eco3.rst``,
       "Review", and ``runs/eco4.rst``.
     - Closed by the reset delay ECO of release 2.4 (``make eco4``,
       ``runs/eco4.rst``): 16 delay cells ahead of the top's synchronizer
       put every register of each unit in reset 0.706 ns or more after the
       receiver's last view of its handshake at every corner (signoff-13),
       and ``make reset-ports`` now fails on the receiver's margin. The documents no longer require the DMA and the
       post-filter to share ``rst_n``. In signoff-12 the receiver's margin
       was -0.50 to -3.09 ns.
   * - L2
     - In a simulation ``rst_n`` clears the synchronizer and, through it,
       the handshake registers in the same time step, so the bench's new
       checks pass with the gate or without it. A scratch bench with the
       ECO's RTL gave no failure either way.
     - medium
     - No bench can show the gate, since it acts only between the fall of
       ``rst_n`` and the clears at the ends of the tree, and the bench may
       not reach inside the design. The gate is verified by the timing check
       alone, which the specification states.
     - ``make reset-ports``, seen failing on release 2.2's layout.
     - As stated.
   * - L3
     - A low pulse on ``rst_n`` now reaches the handshakes. One too short to
       clear the synchronizer drops ``tready`` at the port while the input
       unit, which reads ``ready_q``, still takes the beat, so the DMA sends
       it twice. One that clears it alone gives ``tready`` 1, 0, 1, 0.
     - low
     - The interface document and the integration notes require ``rst_n``
       to be free of any low pulse shorter than its 4 rising edges.
     - The documents.
     - As stated.
   * - L4
     - The gate input on ``rst_n`` stuck at 1 is untestable by scan: in
       every mode ``rst_n`` low also clears the register on the other input.
       A die with that defect passes scan and behaves as release 2.2.
     - low
     - None; the fault is listed as untestable.
     - ``runs/eco3.rst``, "Review".
     - Open.
   * - L5
     - The bound of 6.0 ns on ``rst_n`` leaves ``m_depth_tvalid`` 2.8 ns,
       while the first reset pin of ``u_output`` falls at 0.90 ns at the fast
       corner, so a new route could break the order and still meet timing.
       The constraints gave no reason for the fall's path to the ports.
     - low
     - The constraints give the fall its reason, and CI runs the reset
       ports check on the flow's extraction.
     - ``make reset-ports-flow`` in CI.
     - As stated.

Rows M1 to M11 come from the review of the reset delay ECO after release
2.3 (``eco/reset_delay.patch``, its netlist script and stage, the
constraints, ``make reset-ports`` and ``make router-reports``) by one reader
who had no part in it, with the requirements' rule, the sections on reset
of the specification, the interface document and the integration notes, and
the trial's layout. The reader ran the check and scripts of their own on the
flow's extraction, and no sign-off, simulation or DRC.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 20 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M1
     - After a reset of the minimum length the gates reopen with ``rst_n``
       0.42 ns after it rises, while the delayed reset clears the handshake
       registers only 15.88 ns after it falls (slow corner). At 180 MHz 4
       rising edges can be 16.67 ns, which leaves 1.21 ns, and the bound of
       13 ns on the delay cells would allow about 0.2 ns. If the register
       input is still high, the port reopens while its unit enters reset.
     - medium
     - ``make reset-ports`` judges the release too: 3 periods of each grade
       plus the earliest return of ``rst_n`` at the gate, against the latest
       fall of the gate's register input. The interface document states the
       time that the 4 edges must cover.
     - ``make reset-ports``, seen failing at the slow corner with a reset of
       3 edges (``RESET_PORTS_LOW_EDGES=3``).
     - Closed: 1.251 ns or more at 180 MHz and 3.939 ns at 155 MHz (slow
       corner, signoff-13).
   * - M2
     - No timing check of the sign-off command holds the delay cells'
       minimum delay, since ``rst_n`` has no hold check. A later ECO, a
       resize or a new library could make the chain faster.
     - medium
     - ``make reset-ports`` is the check. It runs in ``make signoff`` on the
       sign-off's extraction and in CI on the flow's, at every corner and
       both grades, so any change that shortens the chain fails there. A
       minimum delay in the constraints would repeat it with a stand-in
       figure.
     - ``make reset-ports`` and ``make reset-ports-flow``.
     - As stated.
   * - M3
     - The check took the unit's clock skew in place of each register's own
       clock against the receiver's. The receiver's edge is the clock at the
       port budgets' reference register, and the setup uncertainty of 0.2 ns
       was left out, so the check could pass where a unit's clock runs
       later than the reference.
     - low
     - The check takes each reset pin's fall less its register's late clock,
       plus the reference register's early clock, less the setup
       uncertainty.
     - ``make reset-ports``.
     - Closed: the fast corner's smallest margin is 0.706 ns in
       signoff-13, where the skew form gave 0.861 ns on the same
       extraction (trial delay-1).
   * - M4
     - The reason of the 13 ns bound gave two periods of the 155 MHz clock
       (12.9 ns), stood unchanged in the 180 MHz constraints and was not
       derived from what it protects.
     - medium
     - The reason now derives 13 ns from the release at 180 MHz: the
       shortest reset, 16.7 ns, less the 4 ns from the synchronizer's clear
       to the handshake registers at the slow corner. Both grades share the
       layout and the bound.
     - The sign-off's exceptions check, and ``make reset-ports`` for the
       release itself.
     - Closed.
   * - M5
     - The ECO's target of nets routed again rose from 17 to 24 after the
       trial, and the frozen table's list of removed filler was dropped. The
       stage held 41,275 nets, yet the router moved 7 of them, a clock leaf
       among them.
     - medium
     - The sign-off's frozen check counts no filler, so the list matched
       nothing. The 7 nets had short Metal2 and Metal3 pieces over the new
       cells' pins, which the router moved although their wires were held.
       The configurations give both reasons, and the release run signs off
       both grades.
     - The sign-off's frozen, goals and slack checks at both grades.
     - As stated.
   * - M6
     - A pending row without a count let any number of router markers
       through, and a wildcard row did so on every route it matched. An
       empty report counts as clean.
     - low
     - A row must open with a count of markers, which bounds each route it
       matches. The router's check of each final database writes its own
       count beside its report, and a report that disagrees with it fails.
       An empty file is the router's own form of a clean report, and every
       route is also checked in its final database.
     - ``make router-reports``, seen failing on a row without a count, on a
       count over the row and on a count file that disagrees.
     - Closed.
   * - M7
     - A low pulse that reaches the synchronizer but ends before the
       handshake registers clear reopens a handshake while its unit enters
       reset, and a beat taken then is lost.
     - low
     - The interface document and the integration notes forbid low pulses
       shorter than 4 rising edges and now state this outcome.
     - The documents.
     - As stated.
   * - M8
     - Until the delayed clear arrives, the units run on for up to two
       edges with the handshakes held low. Each unit reads its own register,
       so an input unit can take a beat that the DMA does not see accepted
       and the output unit can drop a word that the post-filter never sees.
     - low
     - The reset discards both, with every row in progress. The
       specification states the window.
     - Reasoning; no bench models the delay.
     - As stated.
   * - M9
     - ``make reset-ports`` ran with the 155 MHz constraints alone, and an
       empty list of corners passed.
     - low
     - It runs every corner with each grade's constraints, and fails when
       nothing runs.
     - ``make reset-ports``.
     - Closed.
   * - M10
     - In test mode the synchronizer's own flip-flops take their clear up to
       11.7 ns after ``rst_n``, later than a model without delay assumes.
     - low
     - The rule that ``rst_n`` changes with no clock edge for seven periods
       after it in test mode covers the delay. The specification says so.
     - ``make scan-flush`` and the testbench module ``sme_port_rules``.
     - As stated.
   * - M11
     - The interface document's table was a placeholder, and the
       specification's times came from the flow's extraction.
     - low
     - The table and the times come from the sign-off's extraction of the
       release run signoff-13.
     - The documents.
     - Closed.
