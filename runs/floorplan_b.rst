Turned memories (layout B)
==========================

The first floorplan stacked the partition's six memories in one west column
of three face-to-face pairs (R0 over MX). The column was 910 um tall, which
fixed the partition at 1432.32 x 922.32 um and the die at 1.20:1, against the
specification's window of 1.35 to 1.45. Layout B turns the memories by 90
degrees and stands the three pairs side by side (specification,
"Floorplan"). This record covers its trial on one partition and the top
built around it (runs trial-b1 to trial-b3). Layout A, the old column with
10 or 11-row channels, was not tried, because B routed.

Partition
---------

The first trial (trial-b1, commit 4117c22) placed the memories west to east
as right, winner and left pair, the west memory of each pair R90 and the east
one MXR90, with channels of 45.38 um. The pins then ran along the whole
spine edge, and the pin placer put the ``dsp`` pins above the channels of
their pairs.

=============================== ============ ============
Figure (flow, slow / fast)      trial-b1     trial-b2
=============================== ============ ============
Partition                       1540.32 x 858.06 um (74.4%)
Setup after the tree            +0.470       +0.540
Global route overflow (edges)   1            0
Setup after global route        +0.740       +0.870
Memory input setup (row copy)   3.19         3.29
Memory input hold, fast corner  +0.080       +0.110
Detailed route markers          0            0
Setup, hold after routing       +0.730, +0.070  +0.830, +0.060
=============================== ============ ============

The three risks of the layout were read in these runs:

* Pin access. The router reached every memory pin in R90 and MXR90 with no
  marker in either trial. It led the wires of 7 nets into block pins, which
  is its note for a pin reached off its preferred direction.
* Supply pins. The Metal5 straps are placed over every fourth supply bar of
  each net from the memory's abstract (34 a memory). The grid's
  connectivity check in the grid generator and the sign-off command's grid
  check found every supply pin of all six memories on the grid (runs/
  signoff.rst).
* Row copy. The write pins' setup against the memory clock, 0.92 to 0.98 ns
  ahead of the registers, kept 3.2 to 3.3 ns at the slow corner, with the
  copy's latency unchanged at 5 cycles.

The one overflowing edge of trial-b1 lay in the left pair's channel, where
``dsp_left_data`` ran down from pins above the channel beside logic that the
placer had pulled into it. Placing the pins above the logic area instead
(trial-b2, commit 2d7aa6a) left the channels to the capture registers and
the buses, and the overflow went to zero.

Top
---

The first top around the turned partition (trial-b1) overflowed the global
route on 573 edges, in the bands above and below both staging pairs and in
the strip between the west edge and the left pair. The congestion report
named ``u_dispatch.east_right_data``, ``west_right_data`` and
``east_left_data``: the dispatcher's buses ran under the staging pairs to
the ``dsp`` pins, which the partition then had above its channels, and so
above the staging pairs at the top. With the pins above the partition's logic
area and the left pair set in 60 um from the west edge (trial-b2), the
overflow fell to 84 edges, all at the right pair's east end.

The remaining hot spot lay beside the right pair's channel mouth, where the
normalizer of the right view sat and the buses that leave the channel turn
north and south. These changes went into trial-b3:

=================================================== ============
Change                                              Overflow
=================================================== ============
trial-b2 (spine utilization 0.70)                   84
Spine utilization 0.67, die 6.99 mm2 (bands 104 um) 40
TopMetal1 straps 20 um clear of each keep-out        37 to 39
A 30 um corridor free of logic beside every mouth   12 to 22
=================================================== ============

The global router stops when every edge over its adjusted capacity still
has free tracks, and reports no edge short of tracks in trial-b3. The count
above is of edges over the adjusted capacity (``global_route_overflow_edges``
in the stage summary), which is what the project's gate judges. Runs of the
same settings gave 12 and 22 edges, and other changes tried on top of these
(a per-pair channel height, a Metal2 and Metal3 reserve lowered over the
corridors) moved the hot spot to other corners of the right pair and gave 43
to 136 edges, so they were dropped. Both levels route in detail with no
marker in every trial.

The top measures 3102.72 x 2252.88 um, 6.990 mm2 and 1.377:1, within both
outline limits.

Floorplan check
---------------

The floorplan check (``scripts/check_floorplan.tcl``, run in every placement
stage) now holds the outline's limits and the pairs' orientations. On the
routed top of the first floorplan (599f868) it fails the window:

.. code-block:: text

   die 2886.72 x 2396.52 um, 6.918 mm2, aspect ratio 1.205
   PASS die-area: 6918082 um2, at most 7000000
   FAIL aspect-ratio: 1.205, from 1.35 to 1.45

Each memory's pin edge (south in R0) is taken through its orientation, at
the top composed with its partition instance's, and must face the other
memory of its pair, with bit 0 at the same end of both. On a placed partition
whose winner pair had its east memory turned to R90 instead of MXR90 it
fails:

.. code-block:: text

   pair *win*: u_winner.u_bank.g_bank\[0\].u_mem.u_macro pins east, u_winner.u_bank.g_bank\[1\].u_mem.u_macro pins east, bits rising north and north: NOT faced
   FAIL memory-pairs: 4 of 6 memories in face-to-face pairs

At the top it checks the partition's three pairs in each of the four
instances (12 lines, all faced in trial-b2 and later); the north instances'
memories come out with bits rising south, as MX composed with R90 and MXR90
gives.

Later runs
----------

The rebudget, the partition's input diodes and the hold mend moved cells
in the spine, and the count moved with them: 44 edges in trial-b4, 63 in
the runs after the diodes, and 59 in the release run (signoff-4, commit
d28a4c2), which the router reports as 61 edges over the adjusted capacity
by 83 tracks in all, all with free tracks. Two more changes were tried on
the hot spot at the right pair's north-east corner and dropped: the
corridors widened to 45 um (93 edges, the hot spot moved to the pair's
north-west corner) and the staging channels of 20 and 16 rows (43).

What stays open
---------------

The top's global route still has 59 edges over the adjusted capacity by up
to 6 tracks in the release run, around the corners of the right staging
pair, and stays on the pending list. The detailed route of the same database
is clean. The spine has no area left to widen its bands within 7 mm2.
