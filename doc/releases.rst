Releases
========

Release 2.4
-----------

Release 2.4 is commit e1e5ca7. It puts 16 delay cells between ``rst_n`` and
the top's reset synchronizer, as an ECO on release 2.3's routed top, so
that the DMA and the post-filter see each handshake low at every clock edge
at which the unit behind it is in reset, and CI reads the router's report of
every route that lays wires of the shipped top. The RTL, patches,
synthesis, flow, budget tables and ECO stages of releases 2.0 to 2.3 stay
as they are, the constraints' new bound applies only where the delay cells
exist, and ``make`` still builds their routed tops byte for byte. ``make signoff`` ran once on a clean clone of it (run
signoff-13, 138 minutes): it rebuilt release 2.0's levels and the range
gate, handshake and reset gate ECOs and found their routed DEFs and
netlists byte for byte signoff-8's, signoff-9's and releases 2.2's and
2.3's, ran the reset delay ECO, ran the whole sign-off command on
``sme_part``, ``sme_part_180``, ``sme_top_eco4`` and ``sme_top_eco4_180``,
which all ended in SIGNOFF PASS, and then every own check on the new top at
both clocks, which all passed. The commits after e1e5ca7 add the run's
records, the picture of the delay cells and its target, and change no step
of ``make signoff`` or CI.

Changes since 2.3:

* ``rst_n`` reaches the top's synchronizer through 16
  ``sg13g2_dlygate4sd3_1`` cells, so its clear falls 4.4 to 11.7 ns after
  ``rst_n`` (fast to slow corner), and test mode takes ``rst_n`` past them
  as before (specification, "Handshake gates"). At every corner and both
  grades each handshake's latest fall at the port plus its output delay
  comes 0.706 ns or more before any register of its unit is in reset at a
  receiver's edge (interface document, "Reset"), where release 2.3 missed
  by 0.68 to 3.24 ns. The function at every clock edge is unchanged, and
  the block releases up to 11.2 ns later after ``rst_n`` rises.
* The documents no longer require the DMA and the post-filter to take the
  same ``rst_n``. The minimum reset stays 4 rising edges, which must now
  also cover the 15.8 ns in which the handshake registers clear.
* The patch ``eco/reset_delay.patch``, applied after the reset gate patch,
  with the chain and the top's test-mode bypass.
* The ECO (``make eco4``, ``runs/eco4.rst``): its netlist is written from
  release 2.3's by putting the synthesized delay cells ahead of the
  synchronizer's clear buffer, and the stage (``flow/cell_add_stage.tcl``)
  places them on filler beside the raw reset's trunk of release 2.3's
  routed database and routes the changed nets with every other net held.
* Both functional constraint files bound the paths through the delay cells
  at 13 ns, where those cells exist, with the reason derived from the
  release at 180 MHz.
* Two sign-off configurations, ``sme_top_eco4`` and ``sme_top_eco4_180``,
  with the locked limits of the handshake ECO's, a frozen table from release
  2.3's routed top with no exception, and the ECO's own targets (16 cells
  added, none removed, moved or resized, at most 24 nets routed again).
* ``make reset-ports`` judges each handshake as its receiver sees it,
  every reset pin of the unit against its register's clock and the
  receiver's, with the setup uncertainty, and the release after the
  shortest reset, at every corner with each grade's constraints. It fails on
  release 2.3's layout and, on release 2.4's, with a minimum of 3 edges.
* ``make router-reports`` reads the router's report of release 2.0's route
  and of each ECO's route, and the router's check with its own count on
  each route's final database, against counted pending rows, in CI and
  ``make signoff``. It fails on a report with one marker.
* ``make signoff`` also checks the rebuilt release 2.3 top against
  ``eco/reset_gate.sha256``. CI runs every gate on ``sme_top_eco4`` and
  takes 25 to 29 minutes.
* The design review adds rows M1 to M11 from the review of the change and
  closes row L1.

Sign-off of the release run:

* ``sme_part`` and ``sme_part_180``: SIGNOFF PASS, 29 checks passed each,
  with release 2.0's figures (setup +0.144 and +0.262 ns, hold +0.025 ns).
* ``sme_top_eco4``: SIGNOFF PASS, 31 checks passed, the frozen check with no
  exception and the ECO's targets included (16 cells added, none removed,
  moved or resized, 24 nets routed again), setup +0.903 ns, hold +0.077 ns,
  static drop 0.20%, 272.1 mW, mutants 90% and 90%, coverage 99.2% and
  97.8%.
* ``sme_top_eco4_180``: SIGNOFF PASS, 31 checks passed (setup +0.007 ns,
  hold +0.077 ns, static drop 0.23%, 316.0 mW, 110.8 frames a second).
* Own checks: the four rebuilt tops equal to their releases, equivalence 2
  of 2 and the ECO's 2 of 2 (written and final netlist), the compare
  register's proof, scan flush 10 of 10, four-state reset 11 of 11, the
  reset ports check at 6 of 6 corners and grades, the route checks with one
  known miss (-0.030 ns, listed), the router's reports 10 of 10 with no
  marker, flat timing 828 of 828 at 155 MHz (setup +0.902 ns) and 828 of
  828 at 180 MHz (setup +0.006 ns), both rebudget tables with no negative
  slack, the three handshake paths at +0.953, +0.619 and +0.943 ns at
  5.555 ns (4 of 4 port path runs), the global-route count (162 edges,
  listed), the range gate's sinks within the clock range at 3 of 3
  corners, and the views with all 11 checks passed. The antenna probe, by
  hand, gave no marker.

Open in this release: the gate's ``rst_n`` input stuck at 1 is untestable
by scan (review row L4); no simulation shows the gates or the delay cells
(L2, M8); the top's global-route overflow (162 edges) and the partition's
(2); the flow's -0.030 ns on the right normalizer's divider; the ECO's
target of 24 nets, set from its trial (M5); and the other items of the
README's list.

Release 2.3
-----------

Release 2.3 is commit 4ab4cc5. It gates the three handshake outputs of
release 2.2's routed top with ``rst_n`` itself, as a metal-only ECO, so that
each falls ahead of every reset pin of the unit behind it, and moves CI's
gates onto the top that ships. The RTL, patches, synthesis, flow,
constraints, budget tables and ECO stages of releases 2.0, 2.1 and 2.2 stay
as they are, and ``make`` still builds their routed tops. ``make signoff``
ran once on a clean clone of it (run signoff-12, 119 minutes): it
rebuilt release 2.0's levels and the range gate and handshake ECOs and found
their routed DEFs and netlists byte for byte signoff-8's, signoff-9's and
release 2.2's, ran the reset gate ECO, ran the whole sign-off command on
``sme_part``, ``sme_part_180``, ``sme_top_eco3`` and ``sme_top_eco3_180``,
which all ended in SIGNOFF PASS, and then every own check on the new top at
both clocks, which all passed. A first run of e78c0d1 (signoff-11) passed
the same four sign-off runs and stopped at the handshake port paths, whose
check found each port's second path, from ``rst_n``; 4ab4cc5 times the
output budget from ``clk``. The commits after 4ab4cc5 add the run's records
and change no step of ``make``, ``make signoff`` or CI. The release also
carries six corrections of the specification and the interface document,
whose design was checked against the requirements and kept.

Changes since 2.2:

* ``s_left_tready``, ``s_right_tready`` and ``m_depth_tvalid`` are each the
  AND of their register and ``rst_n`` (specification, "Handshake gates").
  The function at every clock edge is unchanged. Each falls 0.27 ns or more
  ahead of the first reset pin of its unit at every corner (interface
  document, "Reset"), where release 2.2's fell 0.79 to 2.63 ns after it.
* The patch ``eco/reset_gate.patch``, applied after the handshake patch,
  with the bench's checks that the three are low a hundredth of a period
  after each fall of ``rst_n`` and never rise while it is low.
* The ECO (``make eco3``, ``runs/eco3.rst``): its netlist is written from
  release 2.2's by moving each gate's free input onto the nearest net of
  the raw reset's buffered trunk, and the stage, now shared with the
  handshake ECO (``flow/pin_move_stage.tcl``), makes the same moves on
  release 2.2's routed database, holds every other net's wires and routes
  the five changed nets. No cell is added, removed, moved or resized, and
  the layers below Metal1 equal release 2.2's.
* Two sign-off configurations, ``sme_top_eco3`` and ``sme_top_eco3_180``,
  with the locked limits of the handshake ECO's, a frozen table from
  release 2.2's routed top with no exception, and the ECO's own targets (no
  cell changed, at most five nets routed again).
* ``make reset-ports``: each handshake's fall after ``rst_n`` against the
  first reset pin of the unit behind it at each corner, failing where the
  port is later, run by ``make signoff`` on the sign-off's extraction and by
  CI on the flow's. It fails on release 2.2's layout. It also prints the
  margin of a receiver that uses the port's whole output delay, which is
  negative (open, below).
* CI runs on the top that ships: the route checks of the ECO's database,
  flat timing through ``sme_top_eco3``'s extraction, scan flush of its
  netlist, the four-state check of its patched RTL, its early sign-off, its
  mutants and coverage and the equivalence of its layout netlist. A pending
  row with a figure fails a worse miss. Release 2.0's top and base RTL left
  CI. CI takes 25.5 minutes.
* ``make signoff`` also checks the rebuilt release 2.2 top against
  ``eco/handshake.sha256``.
* Documents: the reset is at least 4 rising edges of ``clk`` with no shorter
  pulse, and the DMA and the post-filter take the same ``rst_n``; the
  input's two beats at a row's start, when a configuration beat is taken,
  the disparity range (0 to 4064), 95 frames a second at 155 MHz and the
  views' pixel beats in a frame are stated as the design behaves.

Sign-off of the release run:

* ``sme_part`` and ``sme_part_180``: SIGNOFF PASS, 29 checks passed each,
  with release 2.0's figures (setup +0.144 and +0.262 ns, hold +0.025 ns).
* ``sme_top_eco3``: SIGNOFF PASS, 31 checks passed, the frozen check with no
  exception and the ECO's targets included (0 cells added, removed, moved
  or resized, 5 nets routed again), setup +0.903 ns, hold +0.077 ns,
  static drop 0.20%, 272.1 mW, mutants 90% and 90%.
* ``sme_top_eco3_180``: SIGNOFF PASS, 31 checks passed (setup +0.007 ns,
  hold +0.077 ns, static drop 0.23%, 316.0 mW, 110.8 frames a second).
* Own checks: the three rebuilt tops equal to their releases, equivalence
  2 of 2 and the ECO's 2 of 2 (written and final netlist), the compare
  register's proof, the layers below Metal1 equal (10 of 10), scan flush 10
  of 10, four-state reset 11 of 11, the reset ports check at 3 of 3
  corners, the route checks with one known miss (-0.030 ns, listed), flat
  timing 828 of 828 at 155 MHz (setup +0.903 ns) and 828 of 828 at 180 MHz
  (setup +0.007 ns), both rebudget tables with no negative slack, the
  three handshake paths at +0.953, +0.619 and +0.943 ns at 5.555 ns (4 of 4
  port path runs), the global-route count (162 edges, listed), the range
  gate's sinks within the clock range at 3 of 3 corners, and the views with
  all 11 checks passed.

Open in this release: a receiver that takes a handshake with its whole
output delay can still see it high at an edge at which its unit is partly
in reset, by up to 3.09 ns at the fast corner (review row L1); the gate's
``rst_n`` input stuck at 1 is untestable by scan (L4); the top's
global-route overflow (162 edges) and the partition's (2); the flow's
-0.030 ns on the right normalizer's divider; and the other items of the
README's list.

Release 2.2
-----------

Release 2.2 is commit 464b79d. It takes the reset tree off the three
handshake outputs of release 2.1's routed top, as a metal-only ECO, which
closes flat timing at 180 MHz. Releases 2.0's and 2.1's RTL, patches,
synthesis, flow, constraints, budget tables and the range gate's stage stay
as they are, and ``make`` still builds both routed tops. ``make signoff``
ran once on a clean clone of it (run signoff-10, 187 minutes): it rebuilt
release 2.0's levels and the range gate ECO and found their routed DEFs and
netlists byte for byte signoff-8's and signoff-9's, ran the handshake ECO,
ran the whole sign-off command on ``sme_part``, ``sme_part_180``,
``sme_top_eco2`` and ``sme_top_eco2_180``, which all ended in SIGNOFF PASS,
and then every own check on the handshake ECO's top at both clocks, which
all passed. A first run of 4993eab was stopped when both top runs failed
their design group: ``make eco2`` did not build the patched sources or their
synthesis, which 464b79d adds. The commits after 464b79d add the run's
records and change no step of ``make`` or ``make signoff``.

Changes since 2.1:

* ``s_left_tready``, ``s_right_tready`` and ``m_depth_tvalid`` are driven
  by their registers, without the AND with the synchronized reset
  (specification, "Handshake gates"). The function at every clock edge is
  unchanged. The three fall through their registers' clears after ``rst_n``,
  up to 5.72 ns at the slow corner, 1.3 to 1.9 ns later than in release 2.1
  (interface document, "Reset").
* The patch ``eco/handshake.patch``, applied after the range gate's, with the
  bench's check of the three half a cycle after each fall of ``rst_n``.
* The ECO (``make eco2``, ``runs/eco2.rst``): its netlist is written from
  release 2.1's by moving three gate inputs off the reset tree, and the stage
  makes the same moves on release 2.1's routed database, holds every other
  net's wires and routes the six changed nets. No cell is added, removed,
  moved or resized, and the layers below Metal1 equal release 2.1's.
* Two sign-off configurations, ``sme_top_eco2`` and ``sme_top_eco2_180``,
  with the locked limits of the range gate's, a frozen table from release
  2.1's routed top with no exception, and the ECO's own targets (no cell
  changed, at most six nets routed again).
* ``make signoff`` signs off the partition and the handshake ECO's top at
  both grades, checks both rebuilt tops against their releases (``make
  start-check``, ``make range-check``), and runs every own check on the new
  top, the layer comparison, the three port paths in both extractions and
  the global-route count among them. CI runs the handshake ECO's stage, proof
  and sign-off groups, where the range gate's model tests, bench run and
  proof were.
* Records: the 0.217 ns between flat timing and the sign-off's port check on
  release 2.1 explained (``runs/port_gap.rst``); release 2.1 stated as not
  signed off at 180 MHz; its global-route overflow listed in
  ``signoff/pending``.

Sign-off of the release run:

* ``sme_part`` and ``sme_part_180``: SIGNOFF PASS, 29 checks passed each,
  with release 2.0's figures (setup +0.144 and +0.262 ns, hold +0.025 ns).
* ``sme_top_eco2``: SIGNOFF PASS, 31 checks passed, the frozen check with no
  exception and the ECO's targets included (0 cells added, removed, moved
  or resized, 6 nets routed again), setup +0.903 ns, hold +0.077 ns,
  static drop 0.20%, 272.1 mW.
* ``sme_top_eco2_180``: SIGNOFF PASS, 31 checks passed (setup +0.007 ns,
  hold +0.077 ns, static drop 0.23%, 316.0 mW, 110.8 frames a second).
* Own checks: both rebuilt tops equal to their releases, equivalence 2 of 2
  and the ECO's 2 of 2 (written and final netlist), the compare register's
  proof, the layers below Metal1 equal (10 of 10), scan flush 10 of 10,
  four-state reset 11 of 11, flat timing 828 of 828 at 155 MHz (setup
  +0.903 ns) and 828 of 828 at 180 MHz (setup +0.007 ns) with no pending
  row, all 794 port budget checks within at each clock, both rebudget
  tables with no negative slack, the three handshake paths at +0.888,
  +0.588 and +0.943 ns at 5.555 ns in the sign-off's extraction (6 of 6
  port path runs), the global-route count (174 edges, listed), the range
  gate's sinks within the clock range at 3 of 3 corners, and the views with
  all 11 checks passed.

Releases 2.1 and 2.0 stay buildable: the release run rebuilt their routed
tops byte for byte, and ``make eco`` on a clean clone of 57b9d4d gave
release 2.1's routed DEF and netlist of the range gate top, and the routed
DEFs and netlists of release 2.0's levels, byte for byte
(``runs/signoff.rst``).

What stays open:

* The handshakes fall 1.3 to 1.9 ns later after ``rst_n`` than in release
  2.1, after the logic behind them is in reset, so a clock edge in that
  window sees ``tready`` high (review row K1). The interface document gives
  the delays.
* The bench's check at the first clock edge in reset can fail from a random
  start in which the reset synchronizer starts at 0 (review row K5,
  ``runs/eco2.rst``).
* The top's global-route overflow from placement: 174 edges (170 in
  release 2.1, 15 in release 2.0); the target is none.
* Setup at 180 MHz is +0.007 ns on the right normalizer's divider.
* Carried: the flow's route check of release 2.0's top (-0.070 ns), the
  test-mode reset release timed by no sign-off mode, and surviving mutants
  argued equivalent (nine now).

Release 2.1
-----------

Release 2.1 is commit 57b9d4d. It is signed off at 155 MHz and not at
180 MHz: all four sign-off configurations passed, but the project's flat
timing missed by 0.124 ns at 5.555 ns (What stays open, below). An earlier
version of this entry called it signed off at both grades. It adds the range gate, ``disp_min``
(interface document, "Configuration beats"), as a functional ECO on release
2.0's routed top. Release 2.0's RTL, synthesis, floorplan, flow, constraints,
budget tables, partition and its four instances stay as they are, and
``make`` still builds release 2.0's routed databases. ``make signoff`` ran
once on a clean clone of it (run signoff-9, 185 minutes): it rebuilt
release 2.0's levels to GDS and found their routed DEFs and netlists byte for
byte signoff-8's, ran the ECO stage, ran the whole sign-off command on
``sme_part``, ``sme_part_180``, ``sme_top_eco`` and ``sme_top_eco_180``,
which all ended in SIGNOFF PASS, and then every own check on the ECO'd top
at both clocks. The commits after it add two record targets that no other
target depends on, ``make eco-picture`` (the ECO'd top drawn with its new
cells) and ``make eco-congestion`` (the global-route overflow of the start
and of the ECO'd top), and the run's records in ``runs/``, the README and
the documents; they change no step of ``make`` or ``make signoff``.

Changes since 2.0:

* ``disp_min``, bits 22:16 of the configuration beat, reset value 0: a
  depth word whose integer disparity is below it reaches the post-filter
  with ``valid`` cleared. With ``disp_min`` at 0 every word is release
  2.0's. Bits 22:16 were reserved and ignored before (integration notes,
  "Range gate (release 2.1)").
* The patch in ``eco/`` (RTL, model and its tests, case generator and the
  ECO's bench with the run ``range``), which ``make eco-src`` applies to a
  copy: 91 flip-flops with multiplexer load enables in the input unit, the
  left staging buffer, the dispatcher and the output unit, no new clock gate,
  and no cycle added (specification, "Range gate"). ``make eco-formal``
  proves that the compare register follows the row whose words arrive.
* The ECO stage (``make eco``) on release 2.0's routed top, into the flow
  variant ``eco``: the target netlist keeps the start's scan and puts each
  new flip-flop in a spine chain, every start cell is held, the new
  flip-flops hang on 12 new leaf buffers of their groups' ungated trees, and
  the changed paths are repaired before and after detailed routing on the
  flow's extraction (``runs/eco.rst``). It adds 772 cells, removes
  one dead gate, moves and resizes none and routes 1,699 nets again.
* Two sign-off configurations, ``sme_top_eco`` and ``sme_top_eco_180``,
  with the locked limits of ``sme_top`` and ``sme_top_180``, a frozen table
  that starts from release 2.0's routed top and lists every exception, and
  the ECO's own targets.
* ``make signoff`` signs off the partition and the ECO'd top at both
  grades, checks that the rebuilt start equals signoff-8's layouts, and runs
  every own check on the ECO'd top: equivalence of both levels and of the
  ECO, the proof, scan flush at the new chain lengths (chain 3: 2615, chain
  5: 2649), the four-state reset check of the patched RTL, flat timing at
  both clocks with both budget tables, the clock range of the new sinks, the
  touched paths in both extractions and the views. CI adds the ECO's model
  tests, its proof, ``lock``, ``design`` and ``bench`` of the ECO's
  configurations, the ECO stage and its equivalence.
* Settled from release 2.0: the 180 MHz top configuration counts each
  partition with its 180 MHz power (69.98 mW), and both design descriptions
  name the 180 MHz constraints that the flow implements.

Sign-off of the release run:

* ``sme_part``: SIGNOFF PASS, 29 checks passed (setup +0.144 ns, hold
  +0.025 ns, static drop 0.15%, 60.3 mW), as in release 2.0.
* ``sme_part_180``: SIGNOFF PASS, 29 checks passed (setup +0.262 ns, hold
  +0.025 ns, static drop 0.18%, 70.0 mW), as in release 2.0.
* ``sme_top_eco``: SIGNOFF PASS, 31 checks passed, the frozen check and the
  ECO's targets included (setup +0.903 ns, hold +0.077 ns, static drop
  0.20%, 6.990 mm2 at 1.377:1, 272.1 mW).
* ``sme_top_eco_180``: SIGNOFF PASS, 31 checks passed (setup +0.007 ns,
  hold +0.077 ns, static drop 0.23%, 316.0 mW with the partitions at their
  180 MHz power, 110.8 frames a second against the goal of 108).
* Own checks: the start equal to signoff-8's, equivalence 2 of 2 and the
  ECO's, the compare register's proof, scan flush 10 of 10, four-state
  reset 11 of 11, flat timing 828 of 828 at 155 MHz (setup +0.772 ns) and
  at 180 MHz with one known miss (setup -0.124 ns on ``u_reset_sync.stage2``
  to ``s_left_tready``, listed in ``signoff/pending``), all 794 port budget
  checks within at each clock, both rebudget tables with no negative slack,
  the new sinks' clock range at 3 of 3 corners, the 244 touched ends within
  0.071 ns between both extractions, and the views with all 11 checks
  passed.

Release 2.0 stays buildable: the release run rebuilt its routed DEFs and
netlists of both levels byte for byte those of signoff-8 (``make
start-check``), and ``make finish`` on a clean clone of a21466f gave the
same four files (``runs/signoff.rst``).

What stays open:

* Flat timing at 180 MHz misses by 0.124 ns on ``u_reset_sync.stage2`` to
  ``s_left_tready`` (+0.028 ns in release 2.0): the ECO's new wires load
  the clock trunks, and the constraints' port reference register moved
  below a normalizer's clock gate. Three attempts did not close it without
  breaking the ECO's own paths (``runs/eco.rst``).
* Setup at 180 MHz is +0.007 ns, on a normalizer path that the ECO routed
  again, less than the +0.028 ns that release 2.0's review asked touched
  paths to keep.
* The ECO raises the top's global-route overflow, counted on equal terms,
  from 15 to 170 edges (``make eco-congestion``); the partition's is 2. The
  detailed routes are clean.
* Carried from release 2.0: the flow's own route check of the start reads
  -0.070 ns on the ``s_left_tready`` path, the reset release in test mode is
  timed by no sign-off mode, and eight surviving mutants are argued
  equivalent, not caught.

Release 2.0
-----------

Release 2.0 is commit a21466f. It adds the 180 MHz speed grade: one layout
of both levels, signed off at 155 MHz (6.451 ns) and at 180 MHz
(5.555 ns), with the same function, ports, memories and outline as release
1.2. ``make signoff`` ran once on a clean clone of it (run signoff-8,
204 minutes): both levels were rebuilt to GDS, all four sign-off runs
(``sme_part``, ``sme_part_180``, ``sme_top``, ``sme_top_180``) ended in
SIGNOFF PASS, and equivalence, the scan flush, the four-state reset check,
flat timing at both clocks with both budget tables, both rebudget tables
and the views of both grades all passed. The commit after it adds that
run's records to ``runs/`` and its figures to the README and the documents,
and changes no file that the build reads.

Changes since 1.2:

* The 180 MHz grade's sign-off configurations, with the locked limits of
  the grade, and its functional constraints at both levels. The shift mode
  and the top's port budgets are those of release 1.2 (specification,
  "Speed grades").
* Both levels are implemented at 5.555 ns. No RTL changed: implemented at
  the grade, synthesis and the flow's repair closed the normalizers'
  dividers and the partition's lanes and winner (``runs/grade_baseline.rst``,
  ``runs/grade_trials.rst``).
* The flow's wire values and final extraction are fitted to the sign-off's
  (``runs/correlation.rst``): its final report came from up to 0.446 ns
  optimistic to within 0.08 ns of the sign-off on the worst 100 paths.
* The outline is fixed: the partition's core width and the spine's 140 rows
  no longer follow the synthesized area, and the floorplan stops above
  0.76 of the partition's core or 0.72 of the spine. The die stays
  6.990 mm2.
* The output unit's registers are held in the spine's south-east corner
  beside the east pins, the row copy's second bus registers towards the
  east partitions west of the right staging pair, and the west pair's first
  result and credit registers beside their partition pins.
* The memories' clock branch leaves the register tree instead of the clock
  port, and the memory offsets aim at 1.15 ns at the top and 1.0 ns in the
  partition (1.172 and 0.935 ns at the slow corner in the flow's final
  report of signoff-8).
* The partition's input port buffers are kept through the repairs.
* The grade's partition budget table started from the 155 MHz table with
  only ``scan_in``'s functional row moved, and was rebudgeted once, from
  trial-g1, tightening 17 rows on the spine's side and loosening none. The
  155 MHz table's entries and constraints are byte for byte release 1.2's;
  its two files (``signoff/sme_part.toml``, ``constraints/sme_part_func.sdc``)
  differ from release 1.2's in one comment each, corrected in bbe972f.
* ``make signoff`` runs the four configurations, each level's two side by
  side, then flat timing at each clock with both tables, both rebudget
  tables and the views of both grades (``func``, ``func_180`` and
  ``shift`` models). CI runs ``lock`` and ``design`` of the grade's
  configurations and flat timing at both clocks, and the flow in CI is the
  grade's.
* The layout pictures show the memories and the cells by unit, with the
  supply grid left out (``make pictures``).

Sign-off of the release run:

* ``sme_part``: SIGNOFF PASS, 29 checks passed (setup +0.144 ns, hold
  +0.025 ns, static drop 0.15%, 60.3 mW).
* ``sme_part_180``: SIGNOFF PASS, 29 checks passed (setup +0.262 ns, hold
  +0.025 ns, static drop 0.18%, 70.0 mW).
* ``sme_top``: SIGNOFF PASS, 30 checks passed (setup +0.996 ns, hold
  +0.077 ns, static drop 0.20%, 6.990 mm2 at 1.377:1, 271.1 mW).
* ``sme_top_180``: SIGNOFF PASS, 30 checks passed (setup +0.100 ns, hold
  +0.077 ns, static drop 0.23%, 275.9 mW as recorded, 110.8 frames a
  second against the goal of 108).
* Own checks: equivalence 2 of 2, scan flush 10 of 10, four-state reset 11
  of 11, flat timing 828 passed at each clock with the ``rst_n`` group held
  in shift (setup +0.924 ns at 155 MHz and +0.028 ns at 180 MHz, hold
  +0.028 ns, with all 794 port budget checks within at each clock), both
  rebudget tables with no negative slack, views with every check passed.

Release 1.2 stays buildable: ``make`` on a clean clone of 8012575 gave
routed DEFs of both levels byte for byte those of signoff-6.

What stays open:

* The top's global route shows 24 gcell edges over the router's
  reserve-adjusted capacity, at the right staging pair's east end, against
  release 1.2's 8; three attempts gave 20, 377 and 632
  (``runs/grade_trials.rst``). The partition's shows 2. The detailed routes
  are clean.
* The flow's own route check reads -0.070 ns of setup at the top at
  5.555 ns on ``u_reset_sync.stage2`` to ``s_left_tready``, where the
  sign-off gives +0.131 ns on that output path and flat timing +0.028 ns.
* The design's description names the 155 MHz constraints as the flow's
  SDC, which both 180 MHz sign-off runs note.
* ``sme_top_180`` counts each partition with the power of the partition's
  155 MHz run (60.26 mW, not 69.98 mW), so its recorded 275.9 mW is
  38.9 mW low. The power, drop and levels checks run again on the release
  layouts with the 180 MHz partition run give 314.8 mW and the same drop.
  The configuration is corrected after the release.
* The reset release in test mode is timed by no sign-off mode.
* Eight surviving mutants are argued equivalent in the testbench notes, not
  caught by a test.

Release 1.2
-----------

Release 1.2 is commit 8012575. ``make signoff`` ran once on a clean clone of
it (run signoff-6, 179 minutes): both levels were rebuilt to GDS, both
whole sign-off runs ended in SIGNOFF PASS, and equivalence, the scan flush,
the four-state reset check, flat timing with the budget check, the rebudget
table and the views all passed. The commit after it adds that run's records
to ``runs/`` and its figures to the README and the documents, and changes
no file that the build reads.

Changes since 1.1:

* Each top scan chain ends in a tail of 4 spine flip-flops, taken from
  those nearest the partition's ``scan_out`` pin, instead of running from
  the partition straight to the top's port. No cell is added. The
  partition's shift-mode outside delay of ``scan_out`` falls from 21.7 ns to
  at most 1.7 ns, and the hold repair pads each pin's net to at least
  0.50 ns against the functional minimum of 0.2 ns. The floorplan check
  follows every chain through head, lockup latch, partition and tail.
* The shift clock is high from 0 to 15 ns of its 50 ns period at both
  levels, so the lockup latches open 15 ns after the edge and ``scan_in``
  arrives by 16.1 ns against 20 ns. The partition's shift constraints
  changed in that waveform alone, and its layout did not change.
* The specification states the tester rule that ``rst_n`` stays high from
  before ``scan_en`` rises until after it falls. The port rules assert it
  in every scan flush, ``scripts/scan_flush.py --reset-pulse`` shows it
  failing, and the top's shift constraints hold ``rst_n`` at 1. Flat timing
  names every port that case analysis holds and reports the shift-mode
  ``rst_n`` group as held.
* The top's repair after the clock tree times the partition by its real
  views instead of the budget model, which left ports failing there and
  made the repair resize the whole spine (``runs/setup_margin.rst``).
* The top's placer is kept out of a corner beside the right staging pair's
  upper memory, where the global route overflowed in every layout since the
  turned memories: 8 edges instead of 46.
* The three shift-mode rows left ``signoff/pending``. The budget table, the
  locked limits and the RTL did not change, and no instance has constraints
  of its own.

Sign-off of the release run:

* ``sme_part``: SIGNOFF PASS, 29 checks passed (setup +0.486 ns, hold
  +0.067 ns, static drop 0.09%).
* ``sme_top``: SIGNOFF PASS, 30 checks passed (setup +0.146 ns, hold
  +0.079 ns, static drop 0.16%, 6.990 mm2 at 1.377:1, 270.8 mW).
* Own checks: equivalence 2 of 2, scan flush 10 of 10, four-state reset 11
  of 11, flat timing 828 passed with the ``rst_n`` group held in shift
  (setup +0.148 ns, hold +0.070 ns, with all 794 port budget checks
  within), rebudget table with no negative slack, views with every check
  passed.

Releases 1.0 and 1.1 stay buildable: the build commits of signoff-4
(d28a4c2, the build of 1.0) and of 1.1 (0e2e841) were rebuilt on clean
clones for the comparison in ``runs/setup_margin.rst`` and gave their
recorded figures.

What stays open:

* The top's global route shows 8 gcell edges over the router's
  reserve-adjusted capacity, each by one track; the detailed route is clean.
* The top's setup margin is +0.146 ns, set by two long nets of the output
  unit (``runs/setup_margin.rst``).
* The reset release in test mode is timed by no sign-off mode.
* Eight surviving mutants are argued equivalent in the testbench notes, not
  caught by a test.

Release 1.1
-----------

Release 1.1 is commit 0e2e841. ``make signoff`` ran once on a clean clone of
it (run signoff-5, 93 minutes): both levels were rebuilt to GDS, both whole
sign-off runs ended in SIGNOFF PASS, and equivalence, the scan flush, the
four-state reset check, flat timing with the budget check, the rebudget
table and the views all passed. The commit after it adds that run's
records to ``runs/`` and its figures to the README and the documents. Of
the files that the build reads it changes only the wording of the pending
list's reasons, which now name signoff-5.

Changes since 1.0:

* The top's stages from the floorplan to routing time the partition by a
  budget model, written from the partition's views and its constraints by
  ``scripts/budget_model.py``, so that the spine is closed against the one
  budget table in all four placements. The finish, the sign-off, flat
  timing and the views keep the partition's real timing views. The seven
  port groups that the spine missed in 1.0 (by up to 1.283 ns, ``rst_n``
  and ``dsp_left_addr`` of ``u_part_se``) are within their budgets in every
  instance.
* ``make flat-timing`` compares every partition port's outside delay in
  every instance and both modes with its budget, and fails on a miss that
  ``signoff/pending`` does not list. ``FLAT_TIGHTEN`` shows it failing.
* The flat-timing script and the views' flat session share one loader.
* The routed check of CI times the partition by its real views.
* The port tables in ``runs/`` name their commit and relative paths.
* No RTL, constraint or sign-off configuration changed, and the pending
  list did. The partition's flow is unchanged, and its sign-off figures
  equal 1.0's.

Sign-off of the release run:

* ``sme_part``: SIGNOFF PASS, 29 checks passed (setup +0.486 ns, hold
  +0.067 ns, static drop 0.09%).
* ``sme_top``: SIGNOFF PASS, 30 checks passed (setup +0.130 ns, hold
  +0.077 ns, static drop 0.18%, 6.990 mm2 at 1.377:1, 270.3 mW).
* Own checks: equivalence 2 of 2, scan flush 10 of 10, four-state reset 11
  of 11, flat timing 832 of 832 (setup +0.129 ns, hold +0.069 ns, with 791
  of 796 port budget checks within and the other 5 pending), rebudget table
  with no negative slack, views with every check passed.

What stays open:

* The top's global route shows 46 gcell edges over the router's
  reserve-adjusted capacity (59 in 1.0); the detailed route is clean.
* The shift-mode budgets of ``scan_in``, ``scan_out`` and ``rst_n`` are
  missed by construction (integration notes, "Partition port budgets").
* Eight surviving mutants are argued equivalent in the testbench notes, not
  caught by a test.

Release 1.0
-----------

Release 1.0 is commit 2eb924c. ``make signoff`` ran on a clean clone of
d28a4c2 (run signoff-4): both levels were rebuilt to GDS and both whole
sign-off runs ended in SIGNOFF PASS, with equivalence, the scan flush and
the four-state reset check passing. Its flat-timing step failed on a fault
of the script (no partition input timed behind the new input diodes).
Commit 2eb924c fixes the script alone, and flat timing, the rebudget table
and the views were then run on the same build and passed. Between
d28a4c2 and 2eb924c no RTL, constraint, flow or sign-off file changed. The
README, ``runs/`` and the documents give the figures of that run.

It contains:

* the specification, the interface, the integration notes and the review
  tables (``doc/``);
* the bit-exact reference model with its tests and cases, and the RTL of
  both levels, frozen at a306bbf;
* the self-checking top-level testbench (11 runs) and the partition's own
  bench, with their notes on every surviving mutant;
* the constraints of both levels and modes, with the partition's rebudgeted
  port budgets;
* the flow of both levels from synthesis to GDS, the floorplan with turned
  memories, and the project's own checks;
* the hand-off views that ``make views`` builds: the merged GDS, the
  abstract LEF and the Liberty timing models of ``sme_top`` at three corners
  in both modes, both levels' routed netlists, SPEF at maximum and minimum
  RC, and the SDC as the sign-off read them.

Sign-off of the release run:

* ``sme_part``: SIGNOFF PASS, 29 checks passed (setup +0.486 ns, hold
  +0.067 ns, static drop 0.09%).
* ``sme_top``: SIGNOFF PASS, 30 checks passed (setup +0.324 ns, hold
  +0.073 ns, static drop 0.15%, 6.990 mm2 at 1.377:1).
* Own checks: equivalence 2 of 2, scan flush 10 of 10, four-state reset 11
  of 11, flat timing 36 of 36, rebudget table with no negative slack, views
  with every check passed.

What stays open:

* The top's global route shows 59 gcell edges over the router's
  reserve-adjusted capacity, none short of tracks; the detailed route is
  clean (``signoff/pending``).
* Seven partition port groups see outside delays above their budgets in the
  flat run, with positive slack (integration notes, "Partition port
  budgets").
* Eight surviving mutants are argued equivalent in the testbench notes, not
  caught by a test.
