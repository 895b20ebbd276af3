Sign-off runs
=============

Run signoff-4 is ``make signoff`` on a clean clone of commit d28a4c2 (RTL as
frozen at a306bbf): both levels rebuilt to GDS, then the whole sign-off
command on the partition and on the top, each with ``--record`` (figures in
``runs/signoff.csv``). Its flat-timing step failed on a script fault, fixed
in 2eb924c, after which flat timing, the rebudget table and the views were
run again on the same build and passed (``burn_down.rst``,
``doc/releases.rst``). The runs before it are in ``burn_down.rst``.

Partition
---------

``signoff run signoff/sme_part.toml --record -j 10``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 13 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  crossings    3 of 3 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 47 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  bench        14 of 14 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 53 s
   PASS  parasitics   3 of 3 items passed, 56 s
   PASS  corners      12 of 12 items passed, 57 s
   PASS  electrical   19 of 19 items passed, 57 s
   PASS  slack        42 of 42 items passed, 58 s
   PASS  macros       7 of 7 items passed, 58 s
   PASS  constrained  19 of 19 items passed, 100 s
   PASS  exceptions   3 of 3 items passed, 100 s
   PASS  clocks       10 of 10 items passed, 100 s
   PASS  sdc          20 of 20 items passed, 101 s
   PASS  routing      6 of 6 items passed, 189 s
   PASS  gatesim      22 of 22 items passed, 210 s
   PASS  power        3 of 3 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 260 s
   PASS  ir           2 of 2 items passed, 260 s
   PASS  rtl          7 of 7 items passed, 284 s
   PASS  lvs          10 of 10 items passed, 327 s
   PASS  drc          3 of 3 items passed, 915 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

``signoff run signoff/sme_top.toml --record -j 10``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 7 s
   PASS  bench        14 of 14 items passed, 13 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 41 s
   PASS  parasitics   3 of 3 items passed, 92 s
   PASS  electrical   19 of 19 items passed, 94 s
   PASS  corners      12 of 12 items passed, 97 s
   PASS  slack        48 of 48 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  exceptions   3 of 3 items passed, 168 s
   PASS  constrained  19 of 19 items passed, 168 s
   PASS  clocks       10 of 10 items passed, 168 s
   PASS  sdc          20 of 20 items passed, 168 s
   PASS  macros       11 of 11 items passed, 221 s
   PASS  gatesim      22 of 22 items passed, 365 s
   PASS  power        3 of 3 items passed, 380 s
   PASS  routing      6 of 6 items passed, 437 s
   PASS  rtl          7 of 7 items passed, 465 s
   PASS  ir           2 of 2 items passed, 483 s
   PASS  mutants      2 of 2 items passed, 537 s
   PASS  lvs          11 of 11 items passed, 655 s
   PASS  drc          3 of 3 items passed, 4104 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks
----------

.. code-block:: text

   equiv: 2 passed, 0 failed
   scan flush: 10 passed, 0 failed
   four-state reset: 11 passed, 0 failed
   flat timing: 36 passed, 0 failed (func setup +0.323, hold +0.069; shift setup +7.302, hold +0.069 ns)
   rebudget table: 804 rows, 0 negative after
   views: signed 4, gds 8, pins 12, timing 6 sessions, every check passed
