Sign-off runs
=============

Both levels were built from a clean worktree of commit 599f868 (RTL as
frozen at a306bbf) with ``make flow-ci`` and ``make finish``, and the whole
sign-off command ran on each, with ``--record``. The recorded figures are in
``runs/signoff.csv``.

Partition
---------

``signoff run signoff/sme_part.toml -j 6 --record`` took 16 minutes and
ended in SIGNOFF PASS. Its check lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  crossings    3 of 3 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  parasitics   3 of 3 items passed, 93 s
   PASS  electrical   19 of 19 items passed, 95 s
   PASS  corners      12 of 12 items passed, 95 s
   PASS  slack        42 of 42 items passed, 96 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  macros       7 of 7 items passed, 116 s
   PASS  placement    3 of 3 items passed, 139 s
   PASS  bench        14 of 14 items passed, 146 s
   PASS  constrained  19 of 19 items passed, 146 s
   PASS  clocks       10 of 10 items passed, 146 s
   PASS  exceptions   3 of 3 items passed, 146 s
   PASS  sdc          20 of 20 items passed, 147 s
   PASS  routing      6 of 6 items passed, 182 s
   PASS  lvs          10 of 10 items passed, 283 s
   PASS  rtl          7 of 7 items passed, 289 s
   PASS  power        3 of 3 items passed, 308 s
   PASS  ir           2 of 2 items passed, 359 s
   PASS  gatesim      22 of 22 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 633 s
   PASS  drc          3 of 3 items passed, 954 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Main figures: setup slack 0.572 ns (slow corner), hold slack 0.069 ns (fast
corner), 18,315 synthesized cells, 75.3% utilization, 59.7 mW on the
workload, static drop 0.12%, line coverage 98.9% and branch coverage 96.7%,
93% of the mutants caught (90% in control logic).

Before this run, the ``rtl`` check had failed on 402 of 3,532 registers,
paired with the wrong element of unpacked arrays (see the commit that
declares the partition's register arrays descending from 0).

Top
---

``signoff run signoff/sme_top.toml -j 8 --record``, started after the
partition's run had passed, took 62 minutes (the DRC deck on the 6.92 mm2
GDS took most of it) and ended in SIGNOFF PASS. Its check lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  bench        14 of 14 items passed, 14 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 81 s
   PASS  crossings    3 of 3 items passed, 82 s
   PASS  electrical   19 of 19 items passed, 83 s
   PASS  slack        48 of 48 items passed, 85 s
   PASS  corners      12 of 12 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  macros       11 of 11 items passed, 142 s
   PASS  exceptions   3 of 3 items passed, 143 s
   PASS  clocks       10 of 10 items passed, 143 s
   PASS  constrained  19 of 19 items passed, 143 s
   PASS  sdc          20 of 20 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  gatesim      22 of 22 items passed, 355 s
   PASS  power        3 of 3 items passed, 357 s
   PASS  routing      6 of 6 items passed, 406 s
   PASS  rtl          7 of 7 items passed, 433 s
   PASS  ir           2 of 2 items passed, 440 s
   PASS  lvs          11 of 11 items passed, 593 s
   PASS  mutants      2 of 2 items passed, 658 s
   PASS  drc          3 of 3 items passed, 3722 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Main figures: setup slack 0.144 ns (slow corner), hold slack 0.081 ns (fast
corner), 268.4 mW on the workload with each partition at its own run's
power, static drop 0.12%, line coverage 99.0% and branch coverage 98.1%,
90% of the mutants caught (90% in control logic). The rtl check rests 71 of 21,318 compare points (the normalizers'
sums of squares) on 20,000 random cycles, as it allows.

The first whole run of the top, on a layout that was rebuilt while it ran,
failed five checks, each mended before this run:

============ ============================================================ =================================================
Check        Failure                                                      Fix
============ ============================================================ =================================================
structure    8 latches not listed (the scan lockup latches)               listed under ``[[allow]]`` with their reason
equiv, rtl   8 partition ``scan_in`` pins differ (driven by the lockup     held at 0 in the functional comparison
             latches in the layout, by the ports in the RTL)
levels       the partition's run was older than its RTL                    the partition's run above, on the same RTL
record       no row in ``runs/signoff.csv``                               both runs with ``--record``
============ ============================================================ =================================================

A second attempt, started before the partition's run had finished, stopped
at lvs ("nothing shows that this macro is clean") and was ended. The run
above started after the partition's run had passed.

Clock arrival at the partitions' registers against the mean of all the
top's registers, from the flow's final report of the same build:

========== ==================== ====================
Instance   Slow corner (ns)     Fast corner (ns)
========== ==================== ====================
u_part_sw  -0.033               +0.015
u_part_nw  +0.009               +0.026
u_part_se  -0.005               +0.006
u_part_ne  -0.003               +0.007
========== ==================== ====================

The spine's registers arrive at 2.416 to 2.809 ns (spread 0.393 ns) at the
slow corner. The memories' branch is 0.796 ns ahead of the mean at the top
and 0.894 ns ahead inside the partition.

Not run: the density rules (``[decks] density`` is off), and the sign-off
command's own ``faults`` (no fault is listed).
