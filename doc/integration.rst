Integrating the stereo matching engine
======================================

The stereo matching engine is delivered as the hardened block ``sme_top``.
It holds the spine, with the stream inputs, the two normalizers, the staging
buffers, the dispatcher and the output unit, and four placed instances of the
hardened partition ``sme_part``: ``u_part_sw`` and ``u_part_se`` in R0 along
the south edge, ``u_part_nw`` and ``u_part_ne`` in MX along the north edge.
The block runs at 155 MHz or, in its faster speed grade, at 180 MHz, in
IHP SG13G2, from one layout, and holds 28 memories, 4 in the spine and 6 in
each partition. Its ports and protocols are given in the
interface document, and its floorplan and power plan in the specification.

Each figure in this guide names the run it comes from:

=========== ========= ============================================================
Run         Commit    Content
=========== ========= ============================================================
signoff-13  e1e5ca7   ``make signoff`` on a clean clone (release 2.4): release
                      2.0's levels and the range gate, handshake and reset
                      gate ECOs rebuilt byte for byte, the reset delay ECO
                      on that top, and the sign-off of ``sme_part``,
                      ``sme_part_180``, ``sme_top_eco4`` and
                      ``sme_top_eco4_180``, which all ended in SIGNOFF PASS
                      (29, 29, 31 and 31 checks passed), with every own
                      check on the reset delay ECO's top passed at both
                      clocks.
signoff-12  4ab4cc5   ``make signoff`` on a clean clone (release 2.3): release
                      2.0's levels and the range gate and handshake ECOs
                      rebuilt byte for byte, the reset gate ECO on that top,
                      and the sign-off of ``sme_part``, ``sme_part_180``,
                      ``sme_top_eco3`` and ``sme_top_eco3_180``, which all
                      ended in SIGNOFF PASS (29, 29, 31 and 31 checks
                      passed), with every own check on the reset gate ECO's
                      top passed at both clocks.
signoff-10  464b79d   ``make signoff`` on a clean clone (release 2.2): release
                      2.0's levels and the range gate ECO rebuilt byte for byte,
                      the handshake ECO on that top, and the sign-off of
                      ``sme_part``, ``sme_part_180``, ``sme_top_eco2`` and
                      ``sme_top_eco2_180``, which all ended in SIGNOFF PASS
                      (29, 29, 31 and 31 checks passed), with every own check
                      on the handshake ECO's top passed at both clocks.
signoff-9   57b9d4d   ``make signoff`` on a clean clone (release 2.1): release
                      2.0's levels rebuilt byte for byte, the range gate ECO on
                      its top, and the sign-off of ``sme_part``,
                      ``sme_part_180``, ``sme_top_eco`` and ``sme_top_eco_180``,
                      which all ended in SIGNOFF PASS (29, 29, 31 and 31
                      checks passed), with every own check on the ECO'd top at both clocks;
                      flat timing at 180 MHz has one known miss (see Flat
                      timing).
trial-g1    76b3eea   The first layout implemented at the 180 MHz grade. Its
                      flat run is the one from which the grade's partition
                      budgets were derived.
signoff-8   a21466f   ``make signoff`` on a clean clone (release 2.0), both
                      levels implemented at the 180 MHz grade. All four
                      sign-off runs (``sme_part``, ``sme_part_180``,
                      ``sme_top``, ``sme_top_180``) ended in SIGNOFF PASS
                      (29, 29, 30 and 30 checks passed), and every own check
                      passed at both clocks, both budget tables included.
trial-g11   bf9823f   The grade's layout with the west result registers held
                      beside their pins; its routed DEFs equal signoff-8's.
signoff-6   8012575   ``make signoff`` on a clean clone (release 1.2), with the
                      scan tail, the shift clock high for 15 ns, ``rst_n`` held
                      in shift, the repair after the top's tree against the
                      partition's real views and the right pair's corner kept
                      free of cells. Both levels' sign-off ended in SIGNOFF
                      PASS (29 and 30 checks passed), and every own check
                      passed, the budget check included.
signoff-5   0e2e841   ``make signoff`` on a clean clone, with the top implemented
                      against the partition's budget model. Both levels' sign-off
                      ended in SIGNOFF PASS (29 and 30 checks passed), and every
                      own check passed: equivalence, the scan flush, the
                      four-state reset check, flat timing with the budget check,
                      the rebudget table and the views.
trial-c2    6d5ad70   The first top against the budget model that was kept, on
                      the partition of signoff-4; its layouts equal signoff-5's
signoff-4   d28a4c2   ``make signoff`` on a clean clone. Both levels' sign-off
                      ended in SIGNOFF PASS (29 checks passed for the partition,
                      30 for the top), and equivalence, the scan flush and the
                      four-state reset check passed. Flat timing then failed on
                      a script fault (no partition input timed); with the fix
                      (2eb924c) flat timing, the rebudget table and the views
                      were run again on the same build and passed.
trial-b4    97c9c34   The first flat run after the rebudget, on the layouts of
                      that commit
trial-b3    40807e1   The first flat run of the turned-memory floorplan, built
                      with uncommitted changes on that commit, from which the
                      partition's port budgets were derived
signoff-1   599f868   The sign-off of the first floorplan. The flat-timing
                      script was developed on its layouts, and the views'
                      checks were first run on them.
=========== ========= ============================================================

Outline and pins
----------------

=============================== ==============================================
Item (signoff-9)                Value
=============================== ==============================================
Outline                         3102.72 x 2252.88 um, 6.990 mm2
Aspect ratio                    1.377:1, width to height
Partitions                      1540.32 x 858.06 um each, at (0.96, 3.78) and
                                (1561.44, 3.78) in R0, and at (0.96, 1391.04)
                                and (1561.44, 1391.04) in MX
Channel between partitions      20.16 um, between the west and east pairs
Spine                           From 861.84 to 1391.04 um, 529.20 um tall
=============================== ==============================================

Positions are in um from the block's south-west corner. Signals use Metal1
to Metal5 inside the block. The abstract blocks every layer from Metal1 to
TopMetal2 over the whole outline, so no wire of the chip can cross the
block.

The 193 signal pins lie on Metal3, each 0.72 um deep and 0.20 um wide, on
the west and east edges within the spine's height. The west edge has no pin
beside the left staging pair, between 965.58 and 1287.30 um. Take each pin's
position from the abstract.

====== ============================================================ ===== ===============================
Edge   Ports                                                        Pins  Height (um)
====== ============================================================ ===== ===============================
West   ``s_left_*`` and ``s_right_*`` with both ``tready`` outputs, 157   862.26 to 965.58 (33 pins) and
       ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,       1287.30 to 1390.62 (124 pins)
       ``scan_out``
East   ``m_depth_*``                                                36    862.26 to 913.50
====== ============================================================ ===== ===============================

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at the kit's core voltage of
1.2 V. Its supply pins are the TopMetal2 straps of its grid, 30 of each net
and 4.0 um wide. They run east-west over the whole width and end 0.96 um
inside the west and east edges. Each net's straps are 75.6 um apart, and
each ``VSS`` strap lies 37.8 um south of a ``VDD`` strap (``VDD`` centres
from 51.58 to 2243.98 um, ``VSS`` centres from 13.78 to 2206.18 um).

Inside the block the TopMetal2 straps join the spine's TopMetal1 straps and
the TopMetal1 straps of each partition, which are the partition's supply
pins. A partition has 21 ``VDD`` and 23 ``VSS`` straps, 2.2 um wide and
running north-south, which feed the Metal5 straps over its memories and its
Metal1 rails (specification, "Power"). None of these needs a connection from
the chip.

Your grid must feed every TopMetal2 strap of both nets. TopMetal2 is the
kit's top metal, so join the straps on TopMetal2 at the west edge, the east
edge or both.

The specification allows a static drop of 3% on each rail and gives all of
it to the block, 2.0% inside a partition from the partition's TopMetal1 pins
and 1.0% at the top from the block's TopMetal2 pins. The sign-off's ``ir``
check solves each level alone, from ideal supplies at all of its own pins,
at the typical corner and the power of the workload at each grade's clock.
At the top each partition counts with the power of its own sign-off run. A
cell in a partition sees the top's drop at the partition's pins plus the
partition's own, so the sum bounds the block's drop.

=========== ======= ================= ================= ===================
Level       Limit   ``VDD``           ``VSS``           Run
=========== ======= ================= ================= ===================
Partition   2.0%    0.151% (1.81 mV)  0.118% (1.42 mV)  signoff-9, 155 MHz
Top         1.0%    0.199% (2.38 mV)  0.166% (1.99 mV)  signoff-9, 155 MHz
Sum         3.0%    0.35%             0.28%
Partition   2.0%    0.175% (2.10 mV)  0.137% (1.65 mV)  signoff-9, 180 MHz
Top         1.0%    0.231% (2.77 mV)  0.193% (2.31 mV)  signoff-9, 180 MHz
Sum         3.0%    0.41%             0.33%
=========== ======= ================= ================= ===================

The partition's figures equal signoff-8's, on the same layout. The ECO'd
top's worst drop lies in the output corner (``u_output.buffer[3][0]`` at
180 MHz); its drops are up to 0.002% (``VDD``) and 0.017% (``VSS``)
above release 2.0's top.

By the limits nothing of the 3% remains for the chip, and your grid would
have to hold the straps at the nominal voltage. By the measured drops the
block uses at most 0.41% of each rail, at 180 MHz, which leaves about 2.6%
for your grid up to the TopMetal2 straps. If you take that share, check
your grid with the block's current: about 227 mA at 155 MHz, from the
272.1 mW that the top's ``power`` check of signoff-9 solved for, and about
263 mA at 180 MHz, from 316.0 mW. Each top run counts each partition with
the power of the partition run of its own grade (60.26 and 69.98 mW).

Clock
-----

``clk`` is the block's only clock. It runs at 6.451 ns (155 MHz) or
5.555 ns (180 MHz) in the functional mode and at 50 ns (20 MHz) in the shift mode, high for the
first 15 ns of each period there, and it enters on the west edge. The block's own tree runs from the ``clk`` pin to the spine's
registers, on to each partition's ``clk`` pin and the partition's registers,
and on a branch of its own to the memories.

The insertion delay is the mean clock arrival at the spine's own registers.
These are the flip-flops of the top outside the partitions and the
memories, clock gates left out, each taken midway between its early and
late arrival. The sign-off measures it at every corner with the partitions
as their timing views. It also measures the skew at the port registers,
which is the largest distance of a register at a port from that mean and
may be at most 0.5 ns.

======== ========== =============== ========== ========== ==========
Corner   Insertion  Spine           Spine port Partition  Partition
         delay (ns) registers (ns)  register   registers  port
                                    skew (ns)  (ns)       register
                                                          skew (ns)
======== ========== =============== ========== ========== ==========
slow     2.803      2.705 to 2.994  0.110      1.524      0.065
typ      1.806      1.733 to 1.911  0.047      0.947      0.056
fast     1.260      1.207 to 1.322  0.029      0.624      0.055
======== ========== =============== ========== ========== ==========

All figures come from the functional mode in signoff-9, release 2.1, and
are the same at both clocks: both grades' sign-off runs read one layout and
gave the same arrivals. Release 2.0's top (signoff-8) had 2.790, 1.799 and
1.257 ns of insertion delay and 0.106, 0.044 and 0.033 ns of port skew. The
top's come from its sign-off, which times the partitions as their timing
views. The range of the spine's registers, each register taken midway
between its early and late arrival, comes from ``make eco-clock-range`` on
the flat top of the same runs with the functional constraints as the
sign-off reads them: the range of release 2.0's registers, within which the
91 new ones lie (2.799 to 2.840 ns at the slow corner). The partition's come
from its own sign-off, as the mean arrival at its registers from its
``clk`` pin. The skews are those of each level's ``clocks`` check.

The constraints drive ``clk`` with an ``sg13g2_buf_4`` like every input,
and the slew of that driver counts into these insertion delays. The timing
models are written without the driver (see Views) and give 2.727, 1.763 and
1.236 ns at the slow, typical and fast corners in signoff-9 (2.714, 1.756
and 1.232 ns in signoff-8); with your own driver on ``clk``, take the
model's figure and your timer's slew.

Balance the block in your tree by the insertion delay, so that the spine's
registers line up with yours. The top's port budgets count from this mean
arrival (see Constraints), and so do the sign-off, ``make flat-timing`` and
the timing model (specification, "Levels"). An input that your register
launches at the same edge then has the budget of its port, less your own
clock skew to that register, to reach the pin.

The memories are clocked from their own branch, which runs about 1.2 ns
ahead of the registers' mean at the slow corner so that their inputs meet
hold (specification, "Clock offset of the memories"). Do not balance the
block by the memories' clock pins. The flow's final report of signoff-8
(release 2.0's layout) gives these offsets between mean arrivals, each
midway between early and late. The ECO kept the memories' branch (the
frozen check of signoff-9); these offsets were not measured on the ECO'd
top.

=================================================== ============= =============
Figure (signoff-8, flow's final report)             Slow (ns)     Fast (ns)
=================================================== ============= =============
Top's memories ahead of the spine's registers       1.172         0.505
A partition's memories ahead of its registers       0.935         0.368
A partition's registers after the spine's registers 0.135 to      0.024 to
                                                    0.215         0.078
=================================================== ============= =============

Range gate (release 2.1)
------------------------

Release 2.1 adds ``disp_min`` to the configuration beat, bits 22:16, reset
value 0 (interface document, "Configuration beats"). A depth word whose
disparity's integer part is below ``disp_min`` of its row's frame reaches
you with ``valid`` cleared and its other bits unchanged. With ``disp_min``
at 0 every word is release 2.0's. Before release 2.1 these bits were
reserved and ignored, so a source that wrote them as anything but zero sees
a different ``valid`` from release 2.1 on: if your DMA drives release 2.0's
traffic, have it write bits 22:16 as zero.

The range gate is an ECO on release 2.0's layout. The outline, pins, pin
order, partitions, memories and every start cell stay where they are, and
the top's ports do not change. Release 2.1's views (``make views`` reads the
ECO's sign-off runs, see Views) replace release 2.0's. For your chip:

* The ECO adds 91 scan flip-flops to the spine's chains 3 and 5 (see Test
  mode and scan), so the tester's patterns for release 2.0 do not fit.
* The ECO's 12 new clock leaf buffers and its new wires beside the clock
  trunks move the spine's mean clock arrival, the insertion delay, by
  0.012, 0.007 and 0.004 ns at the slow, typical and fast corners (see
  Clock).
* Take release 2.1's timing models, whose insertion delay includes that
  move. The port budgets, the constraints and the partition are release
  2.0's.

Reset
-----

``rst_n`` is active low. Assert it asynchronously and hold it low over at
least 4 rising edges of ``clk`` (interface document, "Reset"). The block
releases it through the two-stage synchronizer ``sme_reset_sync`` at the
top and again through one in each partition, so the release may come at any
time in the functional mode. At the top ``rst_n`` reaches the synchronizer
through 16 delay cells, so that its clear falls 4.4 to 11.7 ns after
``rst_n`` falls and rises 4.3 to 11.2 ns after it rises (signoff-13,
fast to slow corner). Inside
the block every path from ``rst_n`` must arrive within 6.0 ns
(``set_max_delay 6.0 -ignore_clock_latency``), or within 13 ns through the
delay cells, and has no removal check. Besides the synchronizer, ``rst_n``
reaches the three handshake outputs through their AND gates, whose output
budgets leave 3.4 ns of the 6.0 ns on ``s_left_tready`` and
``s_right_tready`` and 2.8 ns on ``m_depth_tvalid``. On release the gates'
register inputs stay low until two edges after the delayed clear rises, so
no output moves with the rise of ``rst_n``. In the functional mode your
chip need not time ``rst_n`` against ``clk``.

The streams must behave as follows around a reset (interface document,
"Reset" and "Stream source requirements"):

* While ``rst_n`` is low, ``s_left_tready``, ``s_right_tready`` and
  ``m_depth_tvalid`` are low. Each falls at the port at least its output
  delay before any reset pin of the unit behind it, so your DMA and
  post-filter, sampling within their budgets, see it low at every edge at
  which that unit is in reset. The DMA must abort both input streams.
* Keep ``rst_n`` free of low pulses shorter than 4 rising edges of ``clk``.
  The handshake gates pass any pulse to the ports, and one too short to
  reset the engine can make the DMA send a beat twice. One that ends before
  the delayed reset has cleared the handshake registers, up to 15.8 ns at
  the slow corner, reopens a handshake while its unit enters reset, and a
  beat taken then is lost.
* After the release the DMA must restart both views at the first beat of
  the same frame. Each view discards beats until its first beat with
  ``tuser[0]``.
* ``s_left_tready`` and ``s_right_tready`` rise no earlier than the third
  rising edge of ``clk`` after the release. A beat offered before then is
  held, not lost.
* A reset discards every row in progress, the pending and active
  configurations and every depth word not yet sent, so the post-filter can
  see a row cut short. No row from before the reset is sent after it.
* The configuration returns to zero, so send the configuration beats again
  before the first frame start.

With ``test_mode`` high, ``rst_n`` passes the synchronizers' bypass to every
register, and the test port timing rule below applies to it.

Test mode and scan
------------------

Every flip-flop is a mux-D scan flip-flop. ``test_mode`` opens every clock
gate and bypasses the reset synchronizers, and ``scan_en`` selects shift.
Hold both low in the functional mode.

========= =========== ============= ======================================
Mode      ``scan_en`` ``test_mode`` Clock
========= =========== ============= ======================================
``func``  0           0             155 MHz, period 6.451 ns, or 180 MHz,
                                        period 5.555 ns
``shift`` 1           1             20 MHz, period 50 ns, high for 15 ns
========= =========== ============= ======================================

The top has 8 chains. Chain k runs from ``scan_in[k]`` through a head of
spine flip-flops and a lockup latch, which is open while ``clk`` is low,
into one of a partition's 2 chains, and from the partition's ``scan_out``
through a tail of 4 spine flip-flops to ``scan_out[k]``. The tail is taken
from the spine flip-flops nearest the partition's ``scan_out`` pin, so that
pin drives a flip-flop beside it and not the port across the die. Each
partition chain holds 1774 flip-flops. The lengths come from the scan flush's
trace of the release run of release 2.1 (signoff-9), and ``make
eco-scan-flush`` shifted every chain of the ECO'd top at these lengths. The
range gate's 91 flip-flops lie in the heads of chains 3 and 5 (28 and 63);
release 2.0's lengths were 2587 and 2586 there.

======= ====== ==================== ====== ====================
Chain   Head   Partition chain      Tail   Length (flip-flops)
======= ====== ==================== ====== ====================
0       808    ``u_part_sw`` 0      4      2586
1       808    ``u_part_sw`` 1      4      2586
2       808    ``u_part_nw`` 0      4      2586
3       837    ``u_part_nw`` 1      4      2615
4       808    ``u_part_se`` 0      4      2586
5       871    ``u_part_se`` 1      4      2649
6       808    ``u_part_ne`` 0      4      2586
7       810    ``u_part_ne`` 1      4      2588
======= ====== ==================== ====== ====================

A load of the longest chain takes 2649 shift cycles, 132.5 us at 20 MHz. The
shift clock is high from 0 to 15 ns of each 50 ns period, so the lockup
latches open 15 ns after the rising edge. Your tester must drive ``clk`` with
this waveform, because a 50% duty cycle opens the latches at 25 ns and the
partitions' ``scan_in`` then arrives after its shift budget of 20 ns. In the
shift mode the constraints give every input and output a delay of 0 to
20 ns (40% of the period) from the mean clock arrival at the spine's
registers, drive the inputs with an ``sg13g2_buf_4`` and load the outputs
with 10 fF. ``rst_n`` is held at 1 in this mode (see below).

Test port timing
~~~~~~~~~~~~~~~~

The layout flow times paths from ``scan_en``, ``test_mode`` and ``rst_n``
over 7 periods of the functional clock. This is sound only if your tester
keeps these rules (specification, "Test port timing"):

* After every change of ``scan_en`` or ``test_mode``, the next rising edge
  of ``clk`` comes no sooner than 45.157 ns (7 x 6.451 ns) later.
* The same holds for every change of ``rst_n`` while ``test_mode`` is high.
* A change comes after the rising edge it follows has reached the spine's
  registers, that is no sooner than the insertion delay after that edge at
  the ``clk`` pin.
* ``rst_n`` is high from before ``scan_en`` rises until after it falls.

With the 50 ns shift clock a change must therefore fall between the
insertion delay and 4.84 ns after a rising edge at the ``clk`` pin (from
2.80 to 4.84 ns at the slow corner, signoff-9), or the clock must be held until
45.157 ns have passed. The testbench module ``sme_port_rules``
(``tb/sme_port_rules.sv``) checks the first, second and fourth rules in
simulation, in every scan flush. Your tester program must keep all four
itself.

The shift mode's constraints hold ``rst_n`` at 1 by case analysis, which the
fourth rule makes sound, so no reset path is timed in shift. The reset
release in test mode (``test_mode`` high, ``scan_en`` low) lies in neither
mode, because the functional mode holds ``test_mode`` at 0, and no sign-off
mode times it. Only the layout flow's multicycle path of 7 periods covers it.
The scan flush releases ``rst_n`` 50 ns before a rising edge, gives that edge
with ``scan_en`` low, and raises ``scan_en`` 50 ns before the first shift
edge, so two rising edges and 105 ns lie between the release and the first
shift edge. Leave at least as much on your tester.

Reset gate ECO (release 2.3)
----------------------------

Release 2.3 gates ``s_left_tready``, ``s_right_tready`` and
``m_depth_tvalid`` with ``rst_n`` itself, as a metal-only ECO on release
2.2's layout: one input of each of the three AND gates moves onto the
buffered ``rst_n`` net, no cell is added, removed, moved or resized, and
five nets are routed again. The function at every clock edge, the ports,
pins, scan chains and the clock tree are release 2.2's. For your chip:

* The three handshakes fall ahead of every reset pin of the units behind
  them at every corner (interface document, "Reset"), so no clock edge in
  reset sees one of them high.
* Each of the three outputs now has an arc from ``rst_n`` as well as from
  ``clk``. It is asynchronous, and only its falling edge moves the output.
* Take release 2.3's views (see Views).

Reset delay ECO (release 2.4)
-----------------------------

Release 2.4 puts 16 delay cells between ``rst_n`` and the top's reset
synchronizer, as an ECO on release 2.3's layout: the cells are placed on
filler beside the reset's trunk, no other cell is added, removed, moved or
resized, and 24 nets are routed again. The function at every clock edge,
the ports, pins, scan chains and the clock tree are release 2.3's. For
your chip:

* Each handshake now falls at the port at least its output delay before
  the units behind it enter reset (interface document, "Reset"), so your
  DMA and post-filter need not share ``rst_n`` with the block.
* The synchronizer's clear falls 4.4 to 11.7 ns after ``rst_n`` falls, and
  the block's registers enter reset after it. After ``rst_n`` rises the
  block releases up to 11.2 ns later than release 2.3, which is
  at most two more clock edges at 155 MHz and three at 180 MHz. The
  minimum reset stays 4 rising edges.
* Test mode takes ``rst_n`` past the delay cells, as before.
* Take release 2.4's views (see Views).

Views
-----

You take ``sme_top`` as a hardened block. ``make views`` builds its hand-off
views from the routed top that the sign-off passed, into
``build/sme_top/views``. It reads four sign-off runs (``build/signoff/NAME``
for ``sme_top``, ``sme_part``, ``sme_top_180`` and ``sme_part_180``) and the
top's flow results. For release 2.4, ``make signoff`` ends with ``make
eco4-views``, the same target on the reset delay ECO's top: it reads the
runs of ``sme_top_eco4`` and ``sme_top_eco4_180`` in place of the top's two
and the flow variant ``eco4``, and the views below are built that way. It stops unless every run ended in SIGNOFF PASS, the flow's GDS
and DEF are the files that both top runs read, and the runs of both grades
exported the same netlists. The views are built beside the folder and
replace it only once every check below has passed. On the layouts of
signoff-6 a run took about three minutes on four threads.

The partition's own abstract and timing views (``sme_part.lef`` and
``sme_part_{slow,typ,fast}.lib``), which the top's flow and ``make
flat-timing`` read, are built by ``make part-views`` into
``build/sme_part/views`` from the flow's routed and extracted partition.

=============================== ==============================================================
File                            Content
=============================== ==============================================================
``sme_top.gds``                 The flow's final GDS of the top, with the partition's and the
                                memories' layouts merged in
``sme_top.lef``                 The abstract, with the outline, the signal pins on Metal3,
                                ``VDD`` and ``VSS`` on TopMetal2, and obstructions over the
                                whole block on Metal1 to TopMetal2
``sme_top*_CORNER.lib``         Timing models, one for each mode and corner (see below)
``sme_top.v``, ``sme_part.v``   Routed netlists of both levels, as the sign-off exported them
``*_max.spef``, ``*_min.spef``  Parasitics of each level at maximum RC (slow corner) and
                                minimum RC (fast corner), as the sign-off extracted them
``sdc/LEVEL_MODE.sdc``          The constraints of every mode of both levels, named as in
                                ``constraints/`` (``sme_top_180_func.sdc`` for 180 MHz)
``sdc/LEVEL_MODE_CORNER.sdc``   The same constraints as the sign-off's timer held them at
                                each corner, with the port reference resolved to a register
``SHA256SUMS``                  Checksums of every file
=============================== ==============================================================

The committed constraints source the sign-off's own Tcl file for the port
reference (``at_mean_arrival``). Where you don't have it, use the files of
each corner.

Both speed grades share one layout, so the functional mode has a model of
each grade and the shift mode one for both. Each model is timed from the
sign-off runs of its grade:

============ ============ ============================ ========================== ============================
Mode         ``clk``      Constraints                  Sign-off runs              Models
============ ============ ============================ ========================== ============================
``func``     6.451 ns     ``sme_top_func.sdc``         ``sme_top_eco4``,          ``sme_top_CORNER.lib``
                                                       ``sme_part``
``func_180`` 5.555 ns     ``sme_top_180_func.sdc``     ``sme_top_eco4_180``,      ``sme_top_180_CORNER.lib``
                                                       ``sme_part_180``
``shift``    50 ns        ``sme_top_shift.sdc``        ``sme_top_eco4``,          ``sme_top_shift_CORNER.lib``
                                                       ``sme_part``
============ ============ ============================ ========================== ============================

There is one model for each mode at each corner:

======== ========================== ======================== =============
Corner   Standard cells             Memories                 Extraction
======== ========================== ======================== =============
slow     ``slow_1p08V_125C``        ``slow_1p08V_125C``      maximum RC
typ      ``typ_1p20V_25C``          ``typ_1p20V_25C``        nominal
fast     ``fast_1p32V_m40C``        ``fast_1p32V_m55C``      minimum RC
======== ========================== ======================== =============

The kit's extraction rules are nominal only, so the sign-off takes maximum
and minimum RC as the nominal capacitance times 1.12 and 0.88.

Timing model
~~~~~~~~~~~~

Each model is written by the layout tool from the flat top in a session of
its own. The session links the top's routed netlist with the partition's
netlist under each of the four instances, reads each level's extraction of
that corner (the partition's by ``read_spef -path`` under each instance),
and reads the mode's constraints without ``set_driving_cell``, timed through
the built tree.

A model holds, for the rising edge of ``clk``:

* setup and hold of every input, by input edge and slew and clock slew,
* the latest and earliest clock to output of every output, by clock slew
  and load,
* the pin capacitance of every port and the insertion delay of ``clk``.

``scan_en`` and ``test_mode`` have no arcs, because each mode holds them
constant. For the same reason ``rst_n`` has none in the shift mode. In the
functional modes ``rst_n`` has a combinational arc to each of the three
handshakes, ``s_left_tready``, ``s_right_tready`` and ``m_depth_tvalid``,
besides their arcs from ``clk``. The
setup and hold tables already hold the 5% on-chip variation of the block's
constraints. The clock-to-output tables are nominal, and your
timer's own early and late cell derates of 5% give the figures of flat
timing. No table holds clock uncertainty.

The writer's arcs count from the clock edge and not from the period, so the
models of ``func`` and ``func_180`` hold the same tables. In signoff-6,
signoff-8 and signoff-9 they differed only in their names and comments. Take the model of your grade all
the same, because its library comment names the mode, the corner and the
period that it was checked at (``func_180 at slow, clk period 5.555 ns``).

The model times the release of ``rst_n`` as a recovery check against
``clk``. The block's own constraints treat the reset as asynchronous and
bound it by ``set_max_delay 6.0 -ignore_clock_latency`` instead, which no
Liberty arc can carry. If your chip treats its reset the same way, replace
the model's check by such a bound at the chip top.

The model's arcs count from the ``clk`` pin. Its insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``) is the mean arrival at
the spine's registers, computed in the same session at every clock slew of
the table. The writer's own tables, which give the earliest and the latest
register of the whole block with the partitions' registers and the
memories, are replaced. An input that arrives ``d`` ns after that mean
arrival has a setup slack of the period less the uncertainty, the setup
value, the insertion delay and ``d``.

Checks
~~~~~~

``make views`` runs every check on the new views, and ``make
top-views-check`` runs them again on the folder. Each check prints its
progress and ends in PASS or FAIL with a nonzero exit. A missing file, a
line that a reader can't parse or a tool session that fails counts as a
failure.

=================== ===========================================================================
Check               It fails unless
=================== ===========================================================================
signed              All four sign-off runs ended in SIGNOFF PASS, the flow's ``6_final.gds``
                    and ``6_final.def`` have the checksums that each run's ``report.json``
                    records for them, and each level's ``layout/final.v`` is the same in
                    both grades' runs
gds                 The GDS has the one top cell ``sme_top``, places the partition and the
                    memory as often as the netlists do (4 and 4 in the top, 6 memories in the
                    partition), every master that either level places holds shapes, the memory
                    cell holds its subcells, the outline equals the abstract's, and the abstract
                    blocks every routing layer that holds shapes in the GDS
pins                ``VDD`` and ``VSS`` lie on TopMetal2, every signal pin touches the west or
                    east edge, and the signal pins match the netlist's ports and every
                    model's pins in name and direction
timing              Each model agrees with flat timing of the same layout, and was written at
                    the ``clk`` period of flat timing and of the sign-off, as below
=================== ===========================================================================

The timing check runs two sessions of the layout tool for each corner and
mode, one on the flat layout with the netlists, parasitics and constraints
that the model was written from (the 180 MHz runs for ``func_180``), and
one on the model alone, placed in a shell module. Both read the same constraints. Because the model holds no
port delay, uncertainty or exception, both sessions then give every port a
zero delay on a virtual clock of its own, set the uncertainty to zero and
lift the setup bound of ``rst_n``. For every input and input edge the check
compares the worst setup and hold against ``clk``. For every output and
output edge it compares the latest and earliest clock to output, and for
every path from an input to an output the delay. It also compares the
model's insertion delay with the mean arrival at the spine's registers, and
that mean with the arrival at the register that the sign-off's constraints
chose as their reference at this corner. Because both grades' models hold
the same figures, the check also compares the period in the model's comment
with the period of ``clk`` in flat timing and in the sign-off's constraints
of that corner. Each port's figures stand in
``build/checks/top_views/compare_MODE_CORNER.csv``.

The tolerance is 0.02 ns. A difference between the model and flat timing is
an error that your timing can't see, so it must stay well inside the hold
uncertainty of 0.05 ns, the smallest margin that the constraints keep. The
model interpolates its clock-to-output tables between load points, which
left up to 7.7 ps in signoff-1, and 0.02 ns is more than twice that. In
signoff-1 a model of the fast corner was off from slow flat timing by up to
3.1 ns, so a model of the wrong corner fails.

The views of signoff-9, the release run of release 2.1, were built from
its four sign-off runs, which all ended in SIGNOFF PASS, and passed every
check within the tolerance (11 of 11). The worst differences below, model
less flat, were measured on its layouts; signoff-8's differed from these by
at most 0.1 ps:

============ ========= ============ ============ ================ ================
Mode         Corner    Setup (ps)   Hold (ps)    Clock to output, Clock to output,
                                                 late (ps)        early (ps)
============ ========= ============ ============ ================ ================
func         slow      0.0          0.0          +9.4             -3.3
func         typ       0.0          0.0          +5.0             -1.9
func         fast      0.0          0.0          +3.2             -1.4
func_180     slow      0.0          0.0          +9.4             -3.3
func_180     typ       0.0          0.0          +5.0             -1.9
func_180     fast      0.0          0.0          +3.2             -1.4
shift        slow      0.0          0.0          +6.6             -2.3
shift        typ       0.0          0.0          +2.9             -1.1
shift        fast      0.0          0.0          +1.2             -1.2
============ ========= ============ ============ ================ ================

The insertion delays equalled the spine's mean arrival, and the sign-off's
reference register arrived within 0.1 ps of it at every corner. At the slow
corner that register is now ``u_norm_right.pixel_1[54]``, below the right
normalizer's clock gate (see Flat timing).

The checks were also seen to fail on wrong inputs, in runs on signoff-1
that have not been repeated since. The fast models of signoff-1, compared
at every corner (``make top-views-check VIEWS_MODEL_CORNER=fast``), missed at the slow corner by up to 1.02 ns in
setup, 1.25 ns in hold, 3.14 ns in clock to output and 1.40 ns in insertion
delay. An abstract with ``s_left_tready`` turned into an input and
``scan_in[3]`` renamed ``scan_in[9]`` failed the pins check. Sign-off runs
that had ended in SIGNOFF FAIL stopped the views at the signed check.

On signoff-6 the 155 MHz models, compared in the ``func_180`` checks (``make
top-views-check VIEWS_MODEL_MODE=func``), agreed with flat timing at 180 MHz
in every port figure and failed on the period alone:

.. code-block:: text

   FAIL model written at clk period 6.451 ns, flat timing at 5.555 ns, the sign-off at 5.555 ns
   views timing func_180 slow: 9 passed, 1 failed

``TOP_VIEWS_UNSIGNED=1`` builds the views from runs that did not end in
SIGNOFF PASS or layouts that the sign-off did not read, for trials, and
marks the folder with a file ``UNSIGNED``. Each such run or file is then
reported as ``UNSIGNED`` instead of failing.

Limits of the model
~~~~~~~~~~~~~~~~~~~

The comparison drives every input with an ideal edge, as the model is
written. The top's input wires are long, and the model lumps each into its
pin capacitance, so a real driver sees more load than the wire's resistance
lets it see in flat timing. In signoff-1 (a median of 0.21 pF at the slow
corner, and 0.46 pF at ``s_right_tdata[2]``), with the ``sg13g2_buf_4`` that
the constraints put on every input, the model's setup came out pessimistic
and its hold optimistic by up to these amounts, at the ports with the
longest wires. Inputs under 0.1 pF stayed within 0.02 ns at the slow corner.

======== ============ ============
Corner   Setup (ns)   Hold (ns)
======== ============ ============
slow     +0.162       -0.146
typ      +0.118       -0.107
fast     +0.077       -0.069
======== ============ ============

Time the hold of the ``s_*`` inputs at your chip top flat with the
delivered netlists and parasitics, or keep that margin.

Constraints
-----------

Each level has one SDC file for each mode in ``constraints/``, and the
180 MHz grade a functional file of its own (``sme_top_180_func.sdc`` and
``sme_part_180_func.sdc``). The functional mode runs ``clk`` at 6.451 ns, or
5.555 ns in the 180 MHz grade, with 0.2 ns of setup and 0.05 ns of hold
uncertainty and 5% on-chip variation on cells and nets, early and late. The
top's port budgets below are the same in both grades.
Every input is driven by an ``sg13g2_buf_4``, and the outputs carry 10 fF
(20 fF on ``m_depth_*``). The shift mode is described under Test mode and
scan. Port delays count from the mean clock arrival at the level's own
registers.

The top's port budgets, which your chip must meet, are these:

=================== ============== =============== ===========================================
Ports               Input (ns)     Output (ns)     Reason
=================== ============== =============== ===========================================
``s_*``             0 to 2.6       0 to 2.6        The DMA sits next to the block
``m_depth_*``       0 to 3.2       0 to 3.2        The post-filter is across the die
``scan_*``,         0 to 2.6       0 to 2.6        Held in the functional mode
``test_mode``
every port, shift   0 to 40%       0 to 40%        Scan shift at 20 MHz
=================== ============== =============== ===========================================

An input budget gives the earliest and latest arrival at the pin after the
mean clock arrival at the spine's registers, so an input must not change
before the edge has reached them. An output budget is the time that your
logic may take from the pin to its capturing register, setup included.
``rst_n`` has no budget (see Reset).

Partition port budgets
----------------------

One constraint set, ``constraints/sme_part_func.sdc`` and
``constraints/sme_part_shift.sdc``, and one budget table, the
``[[timing.port]]`` entries of ``signoff/sme_part.toml``, hold for all four
placed instances, the mirrored north pair included. No instance has
constraints of its own. Every partition input is driven by a spine register
and every output goes to one, so each budget splits one cycle between the
partition and the spine. The partition's port delays count from the mean
clock arrival at the partition's own registers, in each instance.

The flow reads the functional file with ``FLOW_SCAN_FREE`` at 1. It then
takes a hold budget of 0.0 ns at every port, which is the shift mode's, so
that it repairs hold for both modes. The sign-off and the partition's
views read the budgets below.

Each functional budget is the worst outside delay over the four placements
in trial-b3, plus 0.3 ns for setup and less 0.1 ns for hold, rounded
outwards to the next 0.1 ns for setup and the next 0.05 ns for hold. The
outside delay of an input is its arrival at the partition pin, and that of
an output is the time from the pin to the capturing edge less the clock
uncertainty. Both count from the partition's reference register in that
instance. The table of trial-b3 is ``runs/flat_ports_before.csv``.

The margins have these reasons. When the flat-timing script was developed
on the layouts of signoff-1, the partition timed alone with each budget
equal to the outside delay that the flat run measured came out up to
0.25 ns more optimistic in setup than the flat run, at
``dsp_left_data[48]`` (1.452 against 1.205 ns), because the long top wires
give its inputs a slower slew than the ``sg13g2_buf_4`` of its constraints.
In hold it came out up to 0.034 ns more optimistic, at ``res_data[26]``
(0.271 against 0.237 ns). The 0.3 ns and 0.1 ns exceed both. The
spread between the four placements needs no margin, because each budget
takes the worst of them.

=================== ============== ========== ============== ==========
Port                Outside,       Maximum    Outside,       Minimum
                    setup (ns)     (ns)       hold (ns)      (ns)
=================== ============== ========== ============== ==========
``dsp_left_data``   4.415          4.8        0.219          0.10
``dsp_left_addr``   2.174          2.5        0.214          0.10
``dsp_left_valid``  1.606          2.0        0.180          0.05
``dsp_right_data``  3.519          3.9        0.292          0.15
``dsp_right_addr``  3.474          3.8        0.219          0.10
``dsp_right_valid`` 2.115          2.5        0.448          0.30
``cmd_conf_min``    2.240          2.6        0.394          0.25
``cmd_valid``       1.632          2.0        0.162          0.05
``res_credit``      1.690          2.0        0.212          0.10
``rst_n``           3.357          3.7        0.514          0.40
``scan_in``         4.254          4.6        3.295          3.15
``sts_idle``        0.918          1.3        0.201          0.10
``sts_last_pass``   1.193          1.5        0.269          0.15
``res_data``        0.636          1.0        0.170          0.05
``res_valid``       0.583          0.9        0.219          0.10
``res_last``        0.518          0.9        0.194          0.05
``scan_out``        3.928          4.3        0.326          0.20
=================== ============== ========== ============== ==========

The outside delays are trial-b3's. ``scan_in`` comes from the top's lockup
latches, which open half a period after the edge, and ``scan_out`` then left
through the top's own ``scan_out`` ports, so both have large budgets. Since
release 1.2 a tail of spine flip-flops beside the pin takes ``scan_out``.
``scan_en`` and ``test_mode`` keep 0 to 2.6 ns, because the functional mode
holds them. In the shift mode every port has 0 to 40% of the period. The
partition's sign-off of signoff-8 and of signoff-9 passes against these
budgets with +0.144 ns of setup (functional mode, slow corner, at ``dsp_left_data[27]``)
and +0.025 ns of hold (both modes, fast corner).

``make signoff`` writes ``runs/rebudget.rst`` and ``runs/rebudget.csv``
(``make rebudget-table``). They give the worst slack of every port over the
four instances before the rebudget (trial-b3) and in the flat run of the
release run (signoff-9, on the ECO'd top), setup at the slow corner and hold
at the fast one, and the .csv also holds the shift mode and the outside
delays. No port has a negative slack after the rebudget. The worst slack of
each port group in the functional mode (signoff-6 of release 1.2 is in this
file's history):

=============== ============ ============ ============ ============ ============ ============
Group           Setup (ns),  Setup (ns),  Setup (ns),  Hold (ns),   Hold (ns),   Hold (ns),
                trial-b3     signoff-8    signoff-9    trial-b3     signoff-8    signoff-9
=============== ============ ============ ============ ============ ============ ============
``dsp_left``    0.774        2.922        2.903        0.301        0.383        0.383
``dsp_right``   1.147        2.369        2.363        0.360        0.414        0.415
``cmd``         2.924        2.919        2.745        0.310        0.427        0.427
``sts``         3.054        2.834        2.844        0.320        0.436        0.441
``res``         3.987        3.969        3.970        0.223        0.320        0.319
``res_credit``  2.427        2.172        2.097        0.393        0.587        0.599
``rst_n``       2.043        2.697        2.646        0.602        0.947        0.962
``scan``        0.871        1.169        1.168        0.388        0.607        0.603
=============== ============ ============ ============ ============ ============ ============

Signoff-8's layout is implemented at 5.555 ns, so at 6.451 ns its spine
keeps far more setup slack on the row copy than release 1.2's. The ECO
moved no group by more than 0.174 ns (``cmd`` setup).

The 180 MHz grade's budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 180 MHz grade has its own constraint set,
``constraints/sme_part_180_func.sdc`` with the shared
``constraints/sme_part_shift.sdc``, and its own table in
``signoff/sme_part_180.toml``, again one for all four instances. It started
as the table above with only ``scan_in``'s functional row moved by the
0.448 ns by which the lockup latches open earlier at 5.555 ns (maximum
4.2 ns, minimum 2.70 ns). It was rebudgeted once, from the grade's first
flat run (trial-g1, ``runs/flat_ports_180_before.csv``), by the rule above,
but a row only took the new value where that is tighter on the spine's
side: a smaller maximum or a larger minimum. A spine that meets this table
therefore meets the 155 MHz table as well, and the one layout is held to
both.

=================== ============ ========== ========== ============ ========== ==========
Port                Outside,     Maximum,   Maximum,   Outside,     Minimum,   Minimum,
                    setup (ns),  155 MHz    180 MHz    hold (ns),   155 MHz    180 MHz
                    trial-g1     (ns)       (ns)       trial-g1     (ns)       (ns)
=================== ============ ========== ========== ============ ========== ==========
``dsp_left_data``   2.353        4.8        2.7        0.190        0.10       0.10
``dsp_left_addr``   2.553        2.5        2.5        0.182        0.10       0.10
``dsp_left_valid``  1.681        2.0        2.0        0.205        0.05       0.10
``dsp_right_data``  3.820        3.9        3.9        0.234        0.15       0.15
``dsp_right_addr``  2.984        3.8        3.3        0.207        0.10       0.10
``dsp_right_valid`` 1.807        2.5        2.2        0.416        0.30       0.30
``cmd_conf_min``    2.299        2.6        2.6        0.488        0.25       0.35
``cmd_valid``       1.584        2.0        1.9        0.218        0.05       0.10
``res_credit``      1.677        2.0        2.0        0.283        0.10       0.15
``rst_n``           3.020        3.7        3.4        0.501        0.40       0.40
``scan_in``         3.788        4.2        4.1        2.919        2.70       2.80
``sts_idle``        1.261        1.3        1.3        0.405        0.10       0.30
``sts_last_pass``   1.195        1.5        1.5        0.375        0.15       0.25
``res_data``        0.926        1.0        1.0        0.219        0.05       0.10
``res_valid``       0.765        0.9        0.9        0.267        0.10       0.15
``res_last``        0.697        0.9        0.9        0.258        0.05       0.15
``scan_out``        1.309        4.3        1.7        0.466        0.20       0.35
=================== ============ ========== ========== ============ ========== ==========

The 155 MHz column of ``scan_in`` is the grade's starting row. In trial-g1
the spine missed ``dsp_left_addr`` by 0.053 ns in ``u_part_se``, because the
relay then held the address registers as well. The row was not loosened;
from trial-g2 on the relay holds the data registers alone and the address
keeps its own placement. ``make signoff`` writes ``runs/rebudget_180.rst``
and ``.csv`` with each port's worst slack before (trial-g1) and after, at
5.555 ns. No port has a negative slack after the rebudget. The worst slack
of each port group in the functional mode:

=============== ============ ============ ============ ============ ============ ============
Group           Setup (ns),  Setup (ns),  Setup (ns),  Hold (ns),   Hold (ns),   Hold (ns),
                trial-g1     signoff-8    signoff-9    trial-g1     signoff-8    signoff-9
=============== ============ ============ ============ ============ ============ ============
``dsp_left``    1.485        2.026        2.007        0.258        0.383        0.383
``dsp_right``   0.650        1.473        1.467        0.337        0.414        0.415
``cmd``         1.681        2.023        1.849        0.470        0.427        0.427
``sts``         2.285        1.938        1.948        0.479        0.436        0.441
``res``         2.796        3.073        3.074        0.352        0.320        0.319
``res_credit``  1.226        1.276        1.201        0.573        0.587        0.599
``rst_n``       1.059        1.801        1.750        0.746        0.947        0.962
``scan``        0.598        0.721        0.720        0.524        0.607        0.603
=============== ============ ============ ============ ============ ============ ============

The partition's sign-off at the grade (``sme_part_180``) passes against
this table with +0.262 ns of setup and +0.025 ns of hold, in signoff-8 and
signoff-9 alike.

How the spine is held to the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow times the partition by a budget model in placement and
global and detailed routing, and by the partition's real timing views in
the clock tree stage and from the finish on. The repair after the tree
reads the real views because the budget model's ports fail there before
routing, and a repair that starts with failing ends resizes every cell of
the spine and took about 0.2 ns from the normalizers' paths in signoff-5
(``runs/setup_margin.rst``). The repair at global route closes those ports
against the budget model again.
The real views carry the partition's own paths behind each pin, so a top
closed against them sees the slack that the partition leaves behind each
budget and can spend it. In signoff-4, built that way, the spine missed
seven budgets by up to 1.283 ns while flat timing passed, and a partition
implemented again within its own budgets could then have failed the block.

The budget model ``build/sme_part/views/sme_part_budget_CORNER.lib`` is
written for each corner by ``scripts/budget_model.py`` in the partition's
views stage. It keeps the real view's pins, loads, limits, clock pin and
clock insertion delay, and replaces every other arc:

=========== ================================= ==========================================
Pin         Arc                               Value
=========== ================================= ==========================================
input       setup check                       T - U\ :sub:`setup` - L\ :sub:`late` - max + M
input       hold check                        L\ :sub:`early` + min - U\ :sub:`hold`
output      late clock-to-output              (L\ :sub:`early` + T - U\ :sub:`setup` - max + M) / 1.05
output      early clock-to-output             (L\ :sub:`late` + U\ :sub:`hold` - min) / 0.95
=========== ================================= ==========================================

T is the period, U the clock uncertainty, max and min the port's budgets,
and L\ :sub:`early` and L\ :sub:`late` the clock latency of the partition's
reference register from its clock pin at that corner, early and late. The
top's own uncertainty and the 5% derates apply to these arcs as to any
cell, so they are taken out of the values, and each check or arrival then
puts the partition pin at its budget against the reference register of that
instance. The model does not see the on-chip variation of the partition's
own clock path, which flat timing includes. M is 0.1 ns
(``BUDGET_SETUP_MARGIN`` in the ``Makefile``), because the sign-off's slow
extraction gives the long nets across the spine 12% more capacitance than
the flow's. The model's budgets and latencies are read from the partition's
constraints as the timer writes them back in the views session of each
corner (``sme_part_CORNER_budgets.sdc``, ``sme_part_CORNER.reference``), so
no budget is typed again. The constraints hold the figures of the budget
table, which the sign-off's constraint check compares with them. All four instances take the same model, and no
instance has constraints of its own.

The model times the functional mode, which the flow implements. Its hold
checks take the functional budgets, not the shift mode's 0.0 ns, so that
the spine also meets the functional minimums. The shift mode's budgets are
checked by flat timing alone.

Flat timing compares every partition port's outside delay in every
instance with its budget, in both modes: setup against the maximum at the
slow corner, and hold against the minimum at the fast corner. A port
outside its budget fails ``make flat-timing`` unless ``signoff/pending``
lists it with its figure (keys ``flat-budget-MODE-CHECK-PORT``), and
``FLAT_TIGHTEN="PORT=NS"`` makes a budget tighter for one run to show the
check failing. In signoff-9, on the ECO'd top, every functional budget of
both tables holds in all four instances, at each table's clock, as in
signoff-8. The closest are ``res_data[11]`` of ``u_part_sw``, 0.103 ns
inside its setup budget of 1.0 ns in both tables, ``dsp_left_addr[2]`` of
``u_part_nw``, 0.069 ns above its hold budget of 0.1 ns in the 155 MHz
table, and ``cmd_conf_min[1]`` of ``u_part_sw``, 0.053 ns above its hold
budget of 0.35 ns in the 180 MHz table (0.044 ns in signoff-8; ``runs/budget_closure.rst`` gives the seven groups that signoff-4
missed, before and after). The three shift-mode ports that signoff-5 missed
meet their budgets or are held since release 1.2 (``runs/shift_budgets.rst``;
signoff-9: ``scan_in`` 15.9 ns, ``scan_out`` 1.6 ns, ``rst_n`` held at 1):

============ ============ =============== =============== =========================================
Port         Budget (ns)  signoff-5 (ns)  signoff-6 (ns)  Change
============ ============ =============== =============== =========================================
``scan_in``  20.0         25.8            16.1            The shift clock is high for 15 ns, so the
                                                          lockup latches open 15 ns after the edge
``scan_out`` 20.0         21.7            1.7             A tail of spine flip-flops beside the pin
                                                          takes the chain, not the top's port
``rst_n``    20.0         23.9            held at 1       The tester keeps ``rst_n`` high across
                                                          shift, and the top's shift constraints
                                                          hold it at 1
============ ============ =============== =============== =========================================

In signoff-5 ``scan_out`` ran straight to the top's ``scan_out`` port, whose
own shift budget is 20 ns, so the partition saw 20 ns plus the spine's wire.
The first tail flip-flop sits beside the pin, and the top's hold repair pads
that net to the functional minimum of 0.2 ns with margin (0.552 ns in
``u_part_se``, the lowest instance, in signoff-8; 0.502 ns in signoff-6). The budget table was not changed for
any of the three.

Flat timing
-----------

``make flat-timing`` times the routed top with its four partition instances,
each with the partition's own routed netlist and extraction, from both
levels' sign-off runs (``FLAT_TOP_RUN`` and ``FLAT_PART_RUN``, by default
``build/signoff/sme_top`` and ``build/signoff/sme_part``). It runs four
sessions, each mode with setup at the slow corner and maximum RC and with
hold at the fast corner and minimum RC. Each session first times the
partition alone and the spine with the partitions as macros, to find both
levels' clock references, and then the flat block. A negative slack fails
unless ``signoff/pending`` lists it, and so does a partition port that no
case analysis holds and that is not timed in every instance, and so does a
partition port whose outside delay lies outside its budget in any instance
(see How the spine is held to the budgets). The run prints
each session's worst paths and the worst path through each partition port
group, and writes these files:

============================================= ===============================================
File                                          Content
============================================= ===============================================
``build/checks/flat_timing/MODE_CORNER_STEP`` The log (``.log``) and path report (``.rpt``)
                                              of each step (``part``, ``spine``, ``flat``)
``build/checks/flat_timing/MODE_CORNER.sdc``  The top's constraints as the spine session
                                              resolved them
``build/checks/flat_timing/*.budgets``        The partition's constraints of each mode and
                                              corner as its own session wrote them back
``build/checks/flat_timing/port_slack.csv``   The worst slack of each partition port group
                                              in each mode and check, with its path
``runs/flat_ports.csv``, ``.rst``             Every partition port's worst slack and outside
                                              delay over the four instances, with its budget
============================================= ===============================================

These lines come from the flat timing of signoff-13 at 180 MHz, on the
reset delay ECO's top, one block for each mode and corner. At 155 MHz the
functional setup is +0.902 ns on the same path and the rest equals these
lines:

.. code-block:: text

   func slow setup: worst slack 0.006 ns, TNS 0.000 ns, 0 failing endpoints
   func fast hold: worst slack 0.028 ns, TNS 0.000 ns, 0 failing endpoints
   shift slow setup: worst slack 13.388 ns, TNS 0.000 ns, 0 failing endpoints
   shift fast hold: worst slack 0.028 ns, TNS 0.000 ns, 0 failing endpoints

The worst functional setup path is inside the right normalizer's divider
(``u_norm_right.g_divider[4].u_divider.low_a[4]`` to ``rem_b[6]``), which
the range gate routed again. Each handshake's output path starts at its
own register, and every output keeps its whole budget at both grades. The
layout tool's timer on the sign-off's extraction gives the three handshakes
+0.953, +0.619 and +0.943 ns at 5.555 ns from ``clk`` (``make
eco4-ports``, signoff-13). Their paths from ``rst_n`` are bounded by the
6.0 ns of the reset, less the output delay, and keep at least +1.38 ns, and
the paths through the delay cells keep +1.34 ns of their 13 ns at the
synchronizer's clears. The
sign-off's own port check counts from the late arrival at its reference
register, with no pessimism removed, and reads such paths higher than flat
timing does (0.217 ns on release 2.1's path, ``runs/port_gap.rst``). The
worst hold is inside each partition, at the row buffer's write data into
its memory, which the partition's own sign-off gives +0.025 ns.

The whole block meets setup and hold in both modes, and every partition
port has a path with positive slack, except ``rst_n`` in the shift mode,
which case analysis holds at 1 in all four instances:

.. code-block:: text

   held by case analysis in shift setup, in all four instances: rst_n 1, scan_en 1, test_mode 1
   HELD flat-timing-setup-shift-rst_n: every port of the group held by case analysis in all four instances
   828 passed, 0 failed, 2 held

In signoff-4 the step first failed on a fault of the script: the timer gave
a partition input pin no slack once a diode without timing arcs shared its
net (``pin_diode_*``), so all 644 input rows failed. The script takes such a
pin's slack from the worst path through it since commit 2eb924c.

Not run or not checked
----------------------

* The views of signoff-9 were built from its four sign-off runs and passed
  every check (``make eco-views``: signed 10, GDS 8, pins 15 and the timing
  comparison of ``func``, ``func_180`` and ``shift`` at three corners,
  within 0.02 ns). The wrong-corner and bad-abstract failing cases quoted
  in Views were run on signoff-1 and not repeated; the wrong-grade case on
  signoff-6.
* Flat timing checks setup at the slow corner and hold at the fast corner
  only. The typical corner is timed by the sign-off alone, with the
  partitions as their timing views.
* ``rst_n`` is held at 1 in the shift mode, on the tester rule of Test port
  timing, so the reset release in test mode is timed by no sign-off mode,
  only by the layout flow's multicycle path. The 15 ns high phase of the
  shift clock is a rule for your tester, which no bench here runs.
* The budget model's setup margin was carried to flat timing at 0.1 and
  0.3 ns only (``runs/budget_closure.rst``).
* No crosstalk, dynamic drop or current density was analysed, and no view
  holds crosstalk. The drop above is static, from ideal supplies at each
  level's own pins.
* The DRC deck's density rules were not run, and DRC and LVS treat the
  memories as black boxes.
* The routed netlists are proven equal to the RTL with ``scan_en`` and
  ``test_mode`` at 0 only, by ``make equiv`` and, for the ECO'd top against
  the patched RTL, ``make eco-equiv`` in signoff-9. The figures that
  follow are signoff-8's. The sign-off's
  own comparison with the RTL leaves 67 of the top's 21318 and 265 of the
  partition's 12372 compare points to 64 random runs of 20000 cycles in
  signoff-8. The scan chains
  are only shifted, in the simulator, by ``make scan-flush``. No test
  patterns were generated and no fault coverage was measured.
* The test port rule is checked in simulation on its setup side only. Its
  hold side, the removal at the top's registers in test mode (left untimed
  by ``set_false_path -hold``) and the tester program are not checked.
* The views' checks do not compare pin capacitances, and the effect of the
  long input wires on a real driver was measured in signoff-1 only.
* The top's global route of signoff-8 has 24 gcell edges over the
  router's reserve-adjusted capacity (31 tracks), at the east end of the
  right staging pair, none short of tracks in the router's last pass (8 in
  signoff-6), and the partition's has 2. Both stay on ``signoff/pending``.
  Routed again globally from the placement alone, release 2.0's top has 15
  such edges and the ECO'd top 170, in the band beside the output corner
  (``make eco-congestion`` on signoff-9's layouts). The detailed routes
  have no marker.
* The sign-off's antenna check and the kit's deck can miss antennas on nets
  across a partition's edge. A stricter copy of the kit's antenna deck,
  with the diode exemption taken out, was run by hand on signoff-8's and on
  signoff-9's top GDS and found none; it is not part of ``make signoff``.
* Flat timing at 180 MHz misses on ``s_left_tready`` by 0.124 ns (see Flat
  timing), and the ECO'd top's worst register path at 180 MHz keeps
  +0.007 ns.
