Clock trees and first routing
=============================

Run route-1 (commit ea33fb7) built the clock trees, repaired setup and hold
at both corners and routed both levels to GDS.

Memory clock branch
-------------------

The memory clock pins are taken off ``clk`` before the tree is built and hung
afterwards on a branch of their own from the clock port, with delay cells
until the branch is 0.9 +- 0.05 ns ahead of the registers at the slow
corner. At the fast corner the same branch is 0.36 to 0.39 ns ahead. Hold at
every memory pin then holds with margin.

========================== ================== ==================
Partition                  Placement          Routed
========================== ================== ==================
Memory clock offset        none               0.894 / 0.364 ns
Worst memory-pin hold      -0.51 / -0.21 ns   +0.34 / +0.13 ns
Failing memory pins        132 / 128 of 450   0 / 0 of 450
Hold cells                                    181
========================== ================== ==================

(slow / fast corner)

Channel overflow
----------------

After the tree the partition's global route still overflowed at 42 tracks,
all at the channel mouths, in the columns where the straps' via stacks take
horizontal tracks. Metal5 carries the channel buses and has no cell pins, so
its 15% routing reserve was removed. Overflow went to 0, and detailed routing
finished with no marker.

The top's global route shows 236 overflowing edges, mostly on Metal3 and
Metal5 beside the right staging pair. Detailed routing finished clean.

Results
-------

Report lines (partition, ``6_final_summary.txt``)::

    setup_wns_slow_ns 0.940
    hold_wns_fast_ns 0.060
    register_spread_slow_ns 0.158
    memory_offset_slow_ns 0.894

================= =============== ===============
                  Partition       Top
================= =============== ===============
Setup, slow       +0.940 ns       +0.680 ns
Hold, fast        +0.060 ns       +0.090 ns
Router markers    0               0
Static drop       0.42% / 0.59%   7.37% / 2.80%
================= =============== ===============

(static drop of VDD / VSS by the flow's own analysis)

The top's drop is far above its 1.0% share. Its worst spot is at the west end
of the right staging pair, where the nearest VDD strap falls inside the
memory's keep-out, so the rails there are fed from one end. Halving the
TopMetal1 strap pitch in the spine gave 0.97% / 1.98% but cost 0.39 ns of
setup and doubled the overflow, so it was not kept.

Not checked in this run: the sign-off command's own extraction, timing,
DRC, LVS and drop. The flow's extraction uses one RC corner for both.
