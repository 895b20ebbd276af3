First placement of both levels
==============================

Run place-1 (commit 8c60590) took both levels from synthesis to detailed
placement at full size, with scan flip-flops swapped in after the floorplan
and chains stitched after global placement.

The first trial placed the partition with the placer free to move every
cell. The read-capture flip-flops and bank multiplexers left the memory
channels, the read path from each memory pin crossed the channel mouth, and
the partition missed setup by 0.37 ns with 3,286 overflowing global-route
edges at the channel ends. The flow now places the capture flip-flops beside
their memory pins and the bank multiplexers in the middle of the channel,
fixed through both global placements, and releases them for legalization.

================================ ============ ============
Partition, slow corner           Free         Captures fixed
================================ ============ ============
Setup WNS                        -0.37 ns     +0.489 ns
Global-route overflow (edges)    3,286        129
================================ ============ ============

Report lines of the same stage in run route-1, after the RTL fixes of that
commit (partition, ``3_place_summary.txt``)::

    cells 21708
    utilization 0.7363
    setup_wns_ns 0.491
    memory_hold_slow_failing 132 of 450

Hold at the memory pins failed at both levels (-0.51 ns slow, -0.21 ns fast
at the partition), as expected before the memory clock branch is built. The
top's outline came out at 2886.72 x 2396.52 um (6.92 mm2, 1.20:1), because
the memory column fixes the partition's height (specification, "Floorplan").

Not checked in this run: clock trees, routing, the static drop and the
sign-off command beyond its early constraint checks.
