Closing the 180 MHz grade
=========================

The release layouts missed the grade by 0.750 ns at the top and 0.410 ns in
the partition (runs/grade_baseline.rst). The trials below closed both levels
without a change of the RTL. Each was built by ``make finish`` in the main
build folder, and its sign-off figures come from ``signoff run --only slack``
of the grade's configurations on that build, its flat figures from
``make flat-timing`` on the same runs at each grade.

What changed
------------

========= ============================================================================
Trial     Change
========= ============================================================================
trial-g1  The flow reads the grade's constraints. The outline is fixed (the first
          run at the grade had widened the die to 7.036 mm2). The output unit's
          registers are held in the spine's south-east corner, east of the right
          pair's corridor, and the row copy's second bus registers towards the
          east partitions west of the right pair (76b3eea).
trial-g2  The flow's wire values and final extraction fitted to the sign-off's
          (runs/correlation.rst, 0ff9e51). The memories' branch leaves the
          register tree instead of the clock port. The relay holds the data
          registers alone.
trial-g4  The grade's table rebudgeted from trial-g1 (7eed891), the partition
          implemented against it. The output corner starts east of the south-east
          partition's row-copy pins. The top's memory offset aims at 1.0 ns.
trial-g5  trial-g4 with the placer also kept out of the corner below the right
          pair's lower memory, east of the corridor. Stopped at global route.
trial-g6  trial-g4 with the memory offsets aimed higher, to 1.15 ns at the top
          and 1.0 ns in the partition, because the routed layouts ended about
          0.15 ns and 0.07 ns below the aims.
trial-g7  trial-g6 at a placement density of 0.70. The placer raised it to the
          same 0.81 as before, and the layout did not change.
trial-g8  trial-g6 with the output corner 200 um tall and its columns 1.5
          register widths apart, to leave the right normalizer more of the
          east area. Stopped after routing.
trial-g9  trial-g6 with the top's offset aimed at 1.0 ns. Not timed by the
          sign-off.
signoff-7 ``make signoff`` on a clean clone of 1c038ab: trial-g6 with the
          partition's input port buffers kept through the repairs and the
          grade's power workload at 5.555 ns.
trial-g11 signoff-7's layout with the west pair's first result and credit
          registers held beside their partition pins (bf9823f).
signoff-8 ``make signoff`` on a clean clone of a21466f, release 2.0: the layouts
          of trial-g11, rebuilt (the routed DEFs of both levels are byte for
          byte trial-g11's).
========= ============================================================================

Figures
-------

Setup at the slow corner and hold at the fast corner, in ns, from the
sign-off of ``sme_part_180`` and ``sme_top_180``. The overflow is the top's
global route, in gcell edges over the router's reserve-adjusted capacity.

========= ========== ========== ========== ========== ============== ============ ========
Trial     Partition  Partition  Top setup  Top hold   Flat checks,   Memory       Overflow
          setup      hold                             both grades    offset, top
========= ========== ========== ========== ========== ============== ============ ========
release   -0.410     +0.067     -0.750     +0.079     826 of 828     0.866        8
trial-g1  -0.101     +0.028     -0.086     +0.050     826 of 828     0.850        16
trial-g2  +0.237     +0.015     +0.074     +0.071     828 of 828     0.873        47
trial-g4  +0.233     +0.010     +0.058     +0.083     not run        0.864        20
trial-g5  not run    not run    not run    not run    not run        not run      377
trial-g6  +0.298     +0.029     +0.163     +0.094     828 of 828     1.062        88
trial-g8  not run    not run    not run    not run    not run        not run      632
trial-g9  not run    not run    not run    not run    not run        0.985        97
signoff-7 +0.262     +0.025     +0.195     +0.092     826 of 828     1.085        17
trial-g11 +0.262     +0.025     +0.100     +0.077     828 of 828     1.172        24
signoff-8 +0.262     +0.025     +0.100     +0.077     828 of 828     1.172        24
========= ========== ========== ========== ========== ============== ============ ========

The release row is the release layout timed at the grade (run base-180). Its
flat run and trial-g1's timed the 180 MHz grade alone.

Cause and effect
----------------

Trial-g1 took the top from -0.750 to -0.086 ns. Implemented at 5.555 ns,
synthesis and the flow's repair closed the normalizers' dividers and the
partition's lanes and winner, the classes that had failed on the release
layout, to within 0.07 ns. The output unit's worst path, which had crossed
the band below the right pair twice, now lay inside the south-east corner,
and ``dsp_left_data``'s worst outside delay fell from 4.358 to 2.353 ns. What
was left was ``m_depth_tready`` to the spare registers, whose path carried
a hold buffer and a slow enable gate, and the partition's ``dsp_left_data``
port path against the 155 MHz budget of 4.8 ns.

Trial-g2 brought the flow's estimates within about 0.06 ns of the sign-off
on the top, so the repair worked on the paths that the sign-off fails, and
both levels passed. Its worst path became the staging read, at an offset of
0.873 ns. The partition's worst hold, at a row buffer's data input, fell to
0.015 ns, because the estimates now take the slow corner's wire values at
every corner while the sign-off's fast corner has 12% less capacitance.

Trial-g4 held the grade's rebudgeted table and moved the output corner off
the south-east partition's row-copy pins. The read stayed the worst path
(+0.058 ns), because the routed memory offset ended at 0.864 ns, 0.14 ns
below its aim. Trial-g6 aimed the offsets higher: the top's read capture
gained about 0.2 ns and the partition's memory input hold 0.02 ns. The
memory inputs keep more than 1 ns of setup at the top.

The global route's overflow moved with every placement and clock tree (16
to 97 edges), always at the right pair's east end, above all in the band
below it. The congestion report names the right normalizer's nets in most
of those edges: the output corner took part of the east area where the
normalizer stood in release 1.2, and its logic spread into the band, which
also carries the west pair's result bus on to the output corner and the row
copy's bus to the south-east partition. Three attempts were made on it.
Moving the corner off the south-east partition's row-copy pins (trial-g4)
gave 20 edges. Keeping the placer out of the south corner beside the pair
as well (trial-g5) pushed more of the normalizer into the band and gave
377. A denser output corner (trial-g8) gave 632, with every overflowing edge
in the band. Trial-g4 and trial-g6 differ only in the clock tree stage and
gave 20 and 88 edges, so the figure follows small changes of the repair's
buffers. The detailed route of trial-g9 ended without a violation; those
of the other trials were not counted. The layout keeps trial-g6's settings
for their timing margin, and the overflow stays open.

The partition of trial-g6 lost the input buffers of six ``dsp_right_data``
ports in the repairs after the tree, which the sign-off's port buffer check
refused in the first release run (on 52540b6, stopped after the partition).
The clock tree stage now marks every input port's buffer untouchable before
its repair (``KEEP_PORT_BUFFERS``). Signoff-7's flat timing, run in CI on the
same layout, then found ``res_data[22]`` and ``res_data[8]`` of ``u_part_nw``
0.017 and 0.011 ns over their 1.0 ns output budget at both grades. The
placer had pulled the west pair's first result registers up to 600 um east,
towards the output corner. Trial-g11 holds them beside their pins, and its
closest budget is ``res_data[11]`` of ``u_part_sw``, 0.103 ns inside. The
partition's layout is signoff-7's, so its figures in the table are that
run's.

What was not run
----------------

The trials ran the sign-off's timing groups only, not DRC, LVS, the grid or
the drop; signoff-7 and signoff-8 are the whole runs. The flat checks of trial-g4 were
not run.
