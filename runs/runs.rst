Runs
====

Each row is one build of both levels at full size, from the commit named.
Slack is in ns, setup at the slow corner and hold at the fast corner, from the
flow's own reports (ideal clocks before the tree, the flow's extraction after
routing), and for signoff-1 from the sign-off command's own extraction. Overflow counts global-route edges. DRC counts the router's
markers. Area is the die.

=========== ======== ========= ========== ======= ======= ======== ========= ===== ==========
Run         Commit   Level     Stage      WNS     TNS     Hold     Overflow  DRC   Area mm2
=========== ======== ========= ========== ======= ======= ======== ========= ===== ==========
place-1     8c60590  sme_part  placement  +0.489  0       -0.58 *  129       n/a   1.322
place-1     8c60590  sme_top   placement  +0.491  0       -0.60 *  287       n/a   6.92
route-1     ea33fb7  sme_part  routed     +0.940  0       +0.060   0         0     1.321
route-1     ea33fb7  sme_top   routed     +0.680  0       +0.090   236       0     6.92
signoff-1   599f868  sme_part  sign-off   +0.572  0       +0.069   0         0     1.321
signoff-1   599f868  sme_top   sign-off   +0.144  0       +0.081   236       0     6.92
=========== ======== ========= ========== ======= ======= ======== ========= ===== ==========

\* Hold at the memory pins before the memory clock branch exists (slow corner).

Records
-------

* ``placement.rst``: the first placement of both levels and the channel
  capture placement (place-1).
* ``route.rst``: the memory clock branch, the partition's channel overflow
  and the first routed databases (route-1).
* ``bench.rst``: throughput, random start states and the sign-off build of
  the testbench.
* ``signoff.rst``: the whole sign-off runs of both levels (signoff-1).
* ``flat_timing.rst``: the first flat timing run of the top with its four
  partitions, and each partition port's worst slack over the placements.
