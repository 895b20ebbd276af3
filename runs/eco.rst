Range gate ECO
==============

The range gate (``disp_min``) is built as an ECO on release 2.0's routed top
(specification, "Range gate"). This record gives the ECO's synthesis count
and targets, the trials of its layout stage with the paths and figures that
decided each next step, the global route's overflow, and the correlation of
the touched paths. Every trial ran on the start layout that ``make`` rebuilds
from release 2.0, whose routed DEFs and netlists equal signoff-8's
(``eco/start.sha256``). Trials eco-1 to eco-11 were built with uncommitted
changes on commit de908fc and the commits after it. Eco-12 is the stage of
bf2f081, which 1bdf67a and the release commit 57b9d4d rebuild byte for
byte by default (signoff-9's routed DEF and netlist equal eco-12's); eco-13 is
1bdf67a's stage with ``ECO_CLOCK_TREE=1``, and eco-14 is eco-13 with
``ECO_LEAF_CELL=sg13g2_buf_4``.

Synthesis and targets
---------------------

The patched spine synthesized with release 2.0's settings, the partition a
black box (``build/eco/synth``):

=================== ============== ============== ==========
Figure              Release 2.0    Range gate     Change
=================== ============== ============== ==========
Cells               33,006         33,401         +395
Registers           6,499          6,590          +91
Clock gates         2              2              0
=================== ============== ============== ==========

The first synthesis, with the compare after the word selection, had 33,345
cells. The count above is that of the patch as it stands, with the compare
ahead of the selection (eco-3), and the ECO's targets in both
configurations come from it: at most 990 cells added (2.5 times the
synthesis's 395, for the tie cell that the flow gives each flip-flop without
reset, the leaf buffers of the new sinks and the repair's buffers on the long
nets into the output corner), at most 10 removed, none moved, none resized,
at most 2,500 nets routed again, filler left out of every count. Trials
eco-1 and eco-2 came before the targets were written.

The ECO's figures in eco-12, from the frozen check of its quick sign-off
run, and in the release run signoff-9 (``runs/signoff.rst``), whose goals
check holds them to these targets at both grades:

===================== ============== ====== =========
Figure                Target         eco-12 signoff-9
===================== ============== ====== =========
Cells added           at most 990    772    772
Cells removed         at most 10     1      1
Cells moved           0              0      0
Cells resized         0              0      0
Nets routed again     at most 2,500  1,699  1,699
===================== ============== ====== =========

Trials
------

Slack is the sign-off's setup slack at 5.555 ns at the slow corner where a
quick sign-off run (``--only frozen,parasitics,slack,electrical,clocks``)
was made, else the flow's estimate after the ECO's global route.

======== ============================================== ============================================= ===========
Trial    Change                                         Result                                        Slack (ns)
======== ============================================== ============================================= ===========
eco-1    Target netlist without scan                    The netlist update turned every scan flop     n/a
                                                        back into a plain one (8,053 cells out,
                                                        6,939 in)
eco-1a   Target with the start's scan; compare after    440 cells in, 6 out; four clock buffers       -2.96 (flow)
         the selection                                  below the clock gates moved onto the
                                                        ungated tree; the row queue's write path
                                                        from ``cmd_next`` unrepaired
eco-2    Clock pins put back; repair on the changed     Repair taken back for the hold misses of      -1.92 (flow)
         nets with the budget models                    the budget models at the partitions'
                                                        outputs; the compare in series with the
                                                        selection misses by 1.9 ns
eco-3    Compare ahead of the selection (RTL); the      The changed paths repaired; the worst end     -0.09 (flow)
         partitions timed by their real views           is the start's ``s_left_tready`` path
eco-4    First detailed route and finish                Router clean in 13 s; 35 clock leaves over    -0.009
                                                        the fanout limit of 8 (up to 11), slew
                                                        156.75 ps at the typical corner
eco-5    12 new leaf buffers (``sg13g2_buf_4``) at      Clocks and electrical pass; the launch of     +0.012
         their flops' centre, each on a group leaf's    ``u_reset_sync.stage2`` 0.09 ns later
         parent with room
eco-6    Leaf buffers beside their sibling leaf         Leaf nets up to 488 um; slew 152.75 ps;       -0.039
                                                        the row queue's write path misses
eco-7    Repair margin 0.45 ns on the changed ends,     The flow estimates +0.11 ns, but the route    -0.259
         three rounds of repair and global route        leads a 171 fF net round the congestion
eco-8    Repair after detailed routing on the flow's    -0.26 ns to +0.21 ns on that path in the      +0.007
         extraction; new leaves ``sg13g2_buf_8``        flow's extraction; all five groups pass;
                                                        new sinks within the spine's range
eco-9    Start paths below 0.1 ns after the route       ``m_depth_tready`` to ``spare[29]`` loses     -0.010
         repaired too, ECO ends at 0.45 ns              its slack to buffers on the shared enable
eco-11   The same 0.1 ns on every repaired end          All five groups pass                          +0.007
eco-12   The same stage, committed (bf2f081)            All five groups pass at 5.555 ns, hold        +0.007
                                                        +0.077 ns; flat timing 827 of 828, -0.124 ns
                                                        on ``stage2`` to ``s_left_tready``
eco-13   The target carries the start's clock tree by   No clock pin of the start moves; 232 gates    -0.108
         name, and the start's clock nets are held      in, 1 out; the output unit's
         through the route                              ``row_read[0]`` to ``disp_min[5]`` misses,
                                                        and flat timing's ``s_left_tready`` path
                                                        gives -0.102 ns
eco-14   As eco-13, with ``sg13g2_buf_4`` leaf          The spine's mean arrival still 0.012 ns       -0.077
         buffers (half the input load on the            later; flat timing's ``s_left_tready``
         parents)                                       path -0.002 ns; ``row_read[0]`` to
                                                        ``disp_min[5]`` misses by 0.077 ns; slew
                                                        151.64 ps on the dispatcher's new leaf
eco-15   As eco-12, with ``sg13g2_buf_4`` for the       ``row_write[0]`` to ``row_disps[4][5]``       -0.156
         two runs of flops within 150 um of their       misses: the repair after the route did
         sibling leaf (``ECO_LEAF_CELL`` with two       not close it; flat timing's
         cells)                                         ``s_left_tready`` path -0.096 ns
======== ============================================== ============================================= ===========

In eco-12 the spine's mean clock arrival at the slow corner is 2.803 ns
against 2.790 ns in signoff-8, and 459 of the 828 leaves arrive over 5 ps
later. Along the path to the right normalizer's clock gate every trunk net
from level 11 down carries 1 to 2 fF more in the sign-off's extraction,
although eco-13 held every clock net's wires, so the extra load is the
coupling of the change's new wires beside the trunk; the gate's leaf
arrives 0.017 ns later and every register below the gate about 0.024 ns
later. The constraints count the top's ports from the register nearest to
the mean, which is now one below a normalizer's clock gate, and the output
path from the reset synchronizer to ``s_left_tready`` shares less of its
clock path with it: flat timing gives it -0.124 ns at 5.555 ns. The three
attempts on that path, eco-12, eco-13 and eco-14, gave -0.124, -0.102 and
-0.002 ns. Between eco-12 and eco-13/14 the output unit's path from the
row queue's read pointer through the slot multiplexer into the compare
register went from +0.15 ns in the flow's extraction to a miss, since the
multiplexer's cells land up to 300 um apart in the full output corner.
Trials that change only the clock leaves (eco-13 to eco-15) move the
changed paths' slack by up to 0.2 ns, because the route through the
congested band changes with them, and the repair after the route closed
them in eco-12 alone. The stage's default is eco-12's.

The path that decided eco-7 in the sign-off's timing, ``cmd_next`` to
``u_output.row_disps[5][3]``: the last inverter of the slot's write
multiplexer drives a flip-flop that the legalizer had to place 300 um away,
since the output corner has no free site, over a route that the congestion
leads round::

     1   24.5895    0.3903    0.4796    5.4132 v _53353_/Y (sg13g2_nand3_1)
     6  174.8751    0.2437    0.4024    5.8156 v fanout22535/X (sg13g2_buf_4)
     3   73.3962    0.4735    0.5315    6.3471 ^ _53354_/Y (sg13g2_inv_1)
     6   71.6524    0.2375    0.4516    6.7987 ^ rebuffer23302/X (sg13g2_buf_2)
     1    5.1103    0.1478    0.1799    6.9786 v _53759_/Y (sg13g2_a22oi_1)
     1  170.9958    1.0768    0.8288    7.8073 ^ eco22296/Y (sg13g2_inv_1)
                                        7.9009   data arrival time
                                       -0.2594   slack (VIOLATED)

The flow's estimate after the global route had given this path +0.11 ns,
and its extraction of the routed wires gave -0.26 ns, so the stage repairs
again after the detailed route, on that extraction.

Global route
------------

The flow's incremental route of an ECO counts only the edges that the
rerouted nets cross, against a capacity that the start's detailed wires
already use. To compare with the start on equal terms,
``flow/eco_congestion.tcl`` takes every detailed wire out of a copy and
routes the whole layout again globally with the flow's layers and reserves.

======================== ========================== =========================================
Layout                   Edges over capacity        Where
======================== ========================== =========================================
Start (release 2.0)      17                         The right staging pair's east end
eco-5, as committed      166 (160 vertical)         The band from 2400 to 2880 um by 950 to
                                                    1050 um beside the output corner
eco, new cells kept out  448                        The same band and around it
of that band
eco, two free sites      370                        The same
beside each new cell
Start, signoff-9         15                         936 to 1274 um high, up to 2534 um east
ECO'd top, signoff-9     170                        2369 to 2858 um by 958 to 1274 um, the
                                                    band beside the output corner
======================== ========================== =========================================

The last two rows are ``make eco-congestion`` on the release run's routed
layouts (the start rebuilt from release 2.0 and the ECO's, equal to
eco-12's), at 4 and at 8 threads alike; the rows above were measured during
the trials on the layouts that they name.

The new cells go where the legalizer finds free sites nearest to the logic
they join, and the output corner has none: the band beside it is where they
land, up to 275 um from their connections. Keeping them out of the band
(eco with ``ECO_KEEP_OUT="2420 955 2800 1045"``) moved 306 cells over 12
rows and up to 315 um, and spreading them (``ECO_PADDING=2``) moved 261;
both raised the overflow. The ECO therefore raises the top's global-route
overflow, which stays open (README, "Open"); no sign-off check judges it.
The detailed route is clean in every trial and in signoff-9.

Own checks on eco-12
--------------------

Run by hand on the layout of eco-12 and its quick sign-off run at 5.555 ns,
with the partition's runs of signoff-8 (the partition is release 2.0's):

* Scan flush of the ECO'd top (``make eco-scan-flush``): 10 of 10 chains
  pass at their new lengths. Chain 3 grows from 2587 to 2615 flip-flops and
  chain 5 from 2586 to 2649, the other six keep release 2.0's lengths::

     PASS sme_top chain 3: length expected 2615, seen 2615
     PASS sme_top chain 5: length expected 2649, seen 2649

* Clock range of the new sinks (``make eco-clock-range``): 3 of 3 corners
  pass, the 91 registers on the 12 new leaves lie from 2.799 to 2.840 ns
  against 2.705 to 2.994 ns for the spine's other registers at the slow
  corner. With the range narrowed by 0.1 ns (``ECO_RANGE_WIDEN=-0.1``) the
  check fails at every corner.
* ``scripts/eco_target.py`` stops on a synthesis netlist from which one
  start register was deleted::

     eco_target: 1 start registers missing from the new netlist, first \u_output.row_frames[3]

* Equivalence of the ECO's final netlist with the patched RTL
  (``make eco-equiv``): equivalent, proof in 181 s, on eco-4's layout and in
  CI on the committed stage.
* Flat timing on the extractions of the whole sign-off runs of eco-12
  (``trial-sme_top_eco`` and ``trial-sme_top_eco_180``, below): at
  6.451 ns 828 of 828 checks pass; at 5.555 ns the output path from
  ``u_reset_sync.stage2`` to ``s_left_tready`` misses by 0.124 ns (see
  eco-12 above) and stands as known on the pending list, the other 827
  pass. Every partition port holds its budget in all four instances at both
  clocks (794 of 794).

Correlation of the touched paths
--------------------------------

``make eco-paths`` times every end that the ECO's new cells reach (244 on
eco-12) at the slow corner and 5.555 ns, the partitions as their slow
timing view, once on the flow's final netlist and extraction and once on the
sign-off's (eco-12's quick run at 5.555 ns). The flow is 0.014 ns
pessimistic on the mean and 0.071 ns at the worst, and both put every
touched end at +0.153 ns or more:

====================================== ======== ======== ========
End                                    Flow     Sign-off Diff.
====================================== ======== ======== ========
u_output.disp_min[5]$_DFFE_PP0P_/D     +0.165   +0.170   -0.006
u_output.spare[7]$_DFFE_PP_/D          +0.153   +0.172   -0.019
u_output.spare[20]$_DFFE_PP_/D         +0.161   +0.172   -0.012
u_output.spare[8]$_DFFE_PP_/D          +0.158   +0.173   -0.015
u_dispatch.row_disp_min[5]$_DFFE_PP_/D +0.236   +0.218   +0.018
u_output.row_disps[1][6]$_DFFE_PP_/D   +0.233   +0.229   +0.004
u_output.spare[6]$_DFFE_PP_/D          +0.258   +0.271   -0.013
u_output.m_tdata[7]$_DFFE_PP0P_/D      +0.267   +0.286   -0.019
u_output.m_tdata[8]$_DFFE_PP0P_/D      +0.279   +0.297   -0.018
u_output.m_tdata[6]$_DFFE_PP0P_/D      +0.302   +0.317   -0.015
====================================== ======== ======== ========

Before the repair after detailed routing (eco-7), the flow's estimate
after the global route had been 0.37 ns optimistic on the row queue's write
path; on the routed wires the flow's extraction and the sign-off's agreed
to 0.001 ns there (-0.260 against -0.259 ns).

Whole sign-off of eco-12
------------------------

Both ECO configurations were run whole on eco-12's layout
(``trial-sme_top_eco`` and ``trial-sme_top_eco_180``, four cores each, by
hand and without ``--record``), with the partition's runs of signoff-8
copied in, since the partition is release 2.0's, while CI and the trials
above ran beside them. Of 34 checks each:

* Passed at both grades: lock, design, bench (15 of 15), coverage,
  mutants, gatesim (24 of 24, the ``range`` run on the synthesized and the
  final netlist), size, equiv, rtl, structure, crossings, frozen,
  placement, macros, grid, routing, antenna, corners, parasitics, slack,
  clocks, electrical, sdc, constrained, exceptions and goals (the ECO's
  targets among them). Power and drop passed at 155 MHz.
* Failed for the way the trial was run, which ``make signoff`` does not
  share: ``levels`` and the partition's part of ``lvs``, because the copied
  partition runs judged the partition's GDS under another path
  (``no run of its own has judged this GDS``); ``record``, because the
  ECO's configurations have no row in ``runs/signoff.csv`` until a run with
  ``--record``; power and drop at 180 MHz, on a workload name that the
  patched bench's runs no longer matched (since corrected). The power
  counts no partition power in either trial, for the same copied runs.
* DRC was not judged at either grade: KLayout's fourth run of the kit's
  extra rules was ended with signal 9 (``drc/extra4.log`` empty) in both,
  while both sign-off runs, a CI run and the ECO trials shared the
  machine's 48 GB. The GDS matched the database (no shape missing, no cell
  differing). Of the main deck's markers that were written, all 24,576
  (``metal1_pin_Offgrid``) lie inside the 28 memories, which the sign-off
  takes as black boxes, and none outside them.

The sign-off's figures: setup +0.903 ns at 6.451 ns and +0.007 ns at
5.555 ns, hold +0.077 ns at both, 8.2632 cycles a pixel, 33,393 synthesized
cells, 6.990 mm2; 28 of 34 checks passed at 155 MHz and 26 at 180 MHz.

Views of eco-12
---------------

``make eco-views`` built the ECO'd top's hand-off views from the two whole
sign-off runs of eco-12 and the partition's runs of signoff-8, marked
unsigned (``TOP_VIEWS_UNSIGNED=1``), since those runs did not end in
SIGNOFF PASS. All 11 checks of the views passed: the GDS and abstract
against the netlists, the pins, and each of the nine timing models (func,
func_180 and shift at three corners) against flat timing within 0.020 ns.
The models' insertion delay, without the clock port's driver, is 2.727,
1.763 and 1.236 ns at the slow, typical and fast corners, against 2.714,
1.756 and 1.232 ns in release 2.0.

Release run
-----------

Signoff-9, ``make signoff`` on a clean clone of 57b9d4d (release 2.1),
rebuilt the start, whose routed DEFs and netlists matched
``eco/start.sha256``, ran the stage to a layout byte for byte eco-12's, and
signed off both ECO configurations whole with ``--record``, side by side:
``sme_top_eco`` and ``sme_top_eco_180`` ended in
SIGNOFF PASS with 31 checks passed each, the frozen check, DRC (7,775 and
7,682 s), LVS, levels and the ECO's targets among them (``record`` not
applicable: the figures were written, not compared). Setup is
+0.903 ns at 6.451 ns and +0.007 ns at 5.555 ns, hold +0.077 ns, power
272.1 and 316.0 mW. The own checks on the ECO'd top gave the figures of
eco-12 above: scan flush 10 of 10 at the new lengths, clock range at 3 of 3
corners, the 244 touched ends, equivalence with the patched RTL, flat
timing 828 of 828 at 6.451 ns and the one known miss at 5.555 ns, and the
views with 11 of 11 checks passed. ``runs/signoff.rst`` holds the
excerpts.
