Sign-off runs
=============

Run signoff-5 is ``make signoff`` on a clean clone of commit 0e2e841 (RTL as
frozen at a306bbf), with the top implemented against the partition's budget
model: both levels rebuilt to GDS, then the whole sign-off command on the
partition and on the top, each with ``--record`` (figures in
``runs/signoff.csv``), and the project's own checks. It ran 93 minutes and
ended with every step passed. signoff-4 (release 1.0) is in the history of
this file, and the runs before it in ``burn_down.rst``.

Partition
---------

``signoff run signoff/sme_part.toml --record -j 10``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 9 s
   PASS  bench        14 of 14 items passed, 29 s
   PASS  crossings    3 of 3 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  parasitics   3 of 3 items passed, 59 s
   PASS  corners      12 of 12 items passed, 61 s
   PASS  electrical   19 of 19 items passed, 61 s
   PASS  slack        42 of 42 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 67 s
   PASS  macros       7 of 7 items passed, 112 s
   PASS  constrained  19 of 19 items passed, 112 s
   PASS  clocks       10 of 10 items passed, 112 s
   PASS  exceptions   3 of 3 items passed, 113 s
   PASS  sdc          20 of 20 items passed, 119 s
   PASS  routing      6 of 6 items passed, 155 s
   PASS  gatesim      22 of 22 items passed, 173 s
   PASS  power        3 of 3 items passed, 194 s
   PASS  ir           2 of 2 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 244 s
   PASS  lvs          10 of 10 items passed, 257 s
   PASS  rtl          7 of 7 items passed, 263 s
   PASS  drc          3 of 3 items passed, 797 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

``signoff run signoff/sme_top.toml --record -j 10``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  bench        14 of 14 items passed, 15 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  placement    3 of 3 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  crossings    3 of 3 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   19 of 19 items passed, 140 s
   PASS  slack        48 of 48 items passed, 142 s
   PASS  corners      12 of 12 items passed, 142 s
   PASS  macros       11 of 11 items passed, 181 s
   PASS  exceptions   3 of 3 items passed, 245 s
   PASS  constrained  19 of 19 items passed, 246 s
   PASS  clocks       10 of 10 items passed, 246 s
   PASS  sdc          20 of 20 items passed, 246 s
   PASS  gatesim      22 of 22 items passed, 395 s
   PASS  power        3 of 3 items passed, 440 s
   PASS  routing      6 of 6 items passed, 450 s
   PASS  rtl          7 of 7 items passed, 473 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 541 s
   PASS  lvs          11 of 11 items passed, 633 s
   PASS  drc          3 of 3 items passed, 4181 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Against signoff-4 the top's setup slack fell from +0.324 to +0.130 ns, its
hold slack rose from +0.073 to +0.077 ns and its static drop from 0.15% to
0.18%. The worst setup paths of the flat run lie inside the normalizers
(``u_norm_left`` divider, +0.129 ns, and ``u_norm_right`` energy sum,
+0.130 ns), and none of the ten worst crosses a partition pin. Why the
spine's own paths lost slack was not traced further.

Own checks
----------

.. code-block:: text

   equiv: 2 passed, 0 failed
   scan flush: 10 passed, 0 failed
   four-state reset: 11 passed, 0 failed
   flat timing: 832 passed, 0 failed (func setup +0.129, hold +0.069; shift setup +6.928, hold +0.069 ns)
   partition ports against their budgets: 791 of 796 port checks within, worst instance (5 shift-mode misses pending)
   rebudget table: 804 rows written to runs/rebudget.csv and .rst, 0 negative after
   views: signed 4, gds 8, pins 12, timing 6 sessions, top-views-check 8 passed, 0 failed
