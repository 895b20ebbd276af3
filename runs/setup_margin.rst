Top setup margin after the budget model
=======================================

The top's sign-off setup slack fell from +0.324 ns in signoff-4 (d28a4c2) to
+0.130 ns in signoff-5 (0e2e841). Both commits were built again from clean
clones and gave the recorded figures to the digit. Their synthesized netlists
and the partition's views are identical, so the loss lies in the top's
layout stages. The one change between them in those stages is the
partition's budget model, which signoff-5 used for placement, clock tree and
routing.

Worst paths
-----------

Sign-off, functional mode, slow corner (``timing/func/slow_1p08V_125C``):

========== ============================= ================================================
Run        Slack (ns)                    Worst paths
========== ============================= ================================================
signoff-4  +0.324, +0.378, +0.409,       ``u_norm_left.divisor[28,30]`` to the left
           +0.424, +0.432                dividers' ``rem_c`` registers
signoff-5  +0.130, +0.131, +0.153,       the same left dividers, and
           +0.166, +0.185                ``u_norm_right.square_3[68]`` to ``energy_4[23]``
                                         and ``[24]``
========== ============================= ================================================

The same start and end points were timed at each stage of both layouts with
the partition's real views (ns, signoff-4 / signoff-5):

=================================================== ============= ============= =============
Endpoint                                            Placement     Clock tree    Final
=================================================== ============= ============= =============
``u_norm_right.energy_4[23]``                       0.734 / 0.743 0.910 / 0.470 0.718 / 0.167
``u_norm_left.g_divider[1].u_divider.rem_c[13]``    0.821 / 0.705 0.683 / 0.458 0.433 / 0.159
``u_norm_left.g_divider[3].u_divider.rem_c[13]``    1.051 / 0.720 0.926 / 0.610 0.647 / 0.195
=================================================== ============= ============= =============

The loss is in the data path. On ``energy_4[23]`` at the final stage the
launch and capture latencies and the common path differ by at most 0.08 ns,
and the data delay is 5.15 ns against 5.65 ns. On the right normalizer the
paths are equal after placement and part after the clock tree stage. The
left dividers lose 0.1 to 0.3 ns at placement as well.

Cause
-----

The budget model's checks are 0.1 ns tighter than the budgets, and after the
tree three to five partition ports fail against it before the repair starts
(``u_part_sw/res_credit`` at -0.535 ns in signoff-5, -0.294 ns with the tail
stitch). Against the real views nothing fails at that point. A repair that
starts with failing ends sizes every cell of the design together for slack
and area, so the normalizers' paths, which meet, give up area to the ports.
In signoff-5 that repair resized 2,902 cells (884 down, against 927 and 436
in signoff-4), removed 460 buffers and inserted 499, and moved 6,784 cells by
71 mm in all (1.8 mm in signoff-4). On the ``energy_4[23]`` path the launch
flip-flop went from ``sg13g2_sdfrbp_2`` to ``_1`` on a 207 um net, and seven
gates went to size 1 without moving. The hold repair at global route resized
194 cells (17 in signoff-4), two of them on the left divider's worst path.

The clock skew, the local cell density, the model's pins pulling the
placement, synthesis and the partition's clock pin were compared and
differ by too little to explain the loss.

Attempts
--------

Three changes were tried on the repair, each on the placement of the tail
stitch (af32344), from the clock tree stage on. The first two were judged
at the flow's final report, the third at the sign-off command's timing as
well. Trial-d4 adds a placement change for the global route (see below).

======== ========================================== ====================== ======== ======== ========
Run      Change                                     Repair after the tree  Flow     Sign-off Overflow
                                                                           final    setup    (edges)
======== ========================================== ====================== ======== ======== ========
tail-1   none (tail stitch, budget model)           3 ends fail, 1,484     +0.180   +0.112   60
                                                    resized, 667 down
trial-d1 no cell made smaller in that repair        3 ends fail, 272       +0.070   not run  68
                                                    resized, 0 down
trial-d2 the failing ends first, by a repair of     first repair changed   +0.050   not run  58
         the cells on their paths alone             nothing, then as base
trial-d3 that repair against the real views         no end fails, 833      +0.420   +0.397   60
                                                    resized, 23 down
trial-d4 trial-d3, and the placer kept out of the   no end fails, 3,192    +0.500   +0.146   8
         right pair's north-east corner             resized, 463 down
======== ========================================== ====================== ======== ======== ========

In trial-d1 the loss moved to the repair at global route, which made 161
cells smaller, and the worst path became ``u_norm_right.square_3[70]`` to
``energy_4[23]``. In trial-d2 the failing ends could not be mended on their
own paths. Trial-d3 was kept (b2b2fb1): the clock tree stage now reads the
partition's real views, and placement and global route keep the budget
model, so the spine is still closed against the budget table. Its flat run
holds every budget in all four instances (828 checks passed, none failed),
the closest being ``dsp_left_data[23]`` of ``u_part_nw``, 0.063 ns above its
hold budget of 0.1 ns.

Global route of the same runs
-----------------------------

None of the three changes moved the global route's overflow, which stayed
at 58 to 68 edges, 40 to 47 of them in the 100 um square east of the right
pair's upper memory at its north-east corner (2400 to 2500 um, 1200 to
1300 um), on vertical edges, by one to three tracks. Most of the nets the
congestion report names there belong to the right normalizer, whose logic
lies in the band above the pair and east of it, so that its nets turn
north around the pair's east end between the mouth's corridor and the east
partitions' pins. The corridor itself holds no cells, and the cells east of
it took the tracks that those turns need. Trial-d4 keeps the global placer
out of a corner 120 um wide beside the corridor, from 90 um below the upper
memory's top edge to 30 um above it (f3f1896). The overflow fell to 8
edges, each one track over, spread over the corners of both pairs, and the
detailed route stays clean.

The new placement moved the worst setup path to the output unit
(``u_output.current[0]`` to ``u_output.m_tdata[24]``, +0.146 ns at
sign-off). It runs twice across the band below the right pair, from 1,960
to 2,520 um and back to 1,805 um, and two of its nets carry 224 fF on an
``sg13g2_inv_2`` and 204 fF on an ``sg13g2_buf_1`` at the sign-off's slow
extraction, where the flow's own extraction gave the path +0.500 ns. That
gap between the two extractions on long nets, not the budget model, now
limits the top's setup margin. Trial-d4 is the release layout, because the
overflow of trial-d3 stays above the 46 edges of signoff-5.

What the record does not show
-----------------------------

The repair's internal targets, and why the placement repair of signoff-5 did
about half of signoff-4's work, were inferred from its log and not traced.
The source of the 6% growth of placed wire length in the repair after the
tree was not isolated. Options that keep cells in place in that repair were
not tried. The tool's log lines of the runs are in ``tools/README.rst``.
