Sign-off runs
=============

Run signoff-7 is ``make signoff`` on a clean clone of commit 1c038ab, the
first layout of both levels at the 180 MHz grade. It rebuilt both levels to
GDS and ran the whole sign-off command on all four configurations, each
level's two side by side on seven cores each. It is not a release: the
flat timing of its layout, run in CI on the same commit, finds two
partition outputs over their budget (see below), which the layout of
bf9823f mends.

============= =============================== ================= ========= ======
Configuration Verdict                         Setup / hold (ns) Power     Drop
============= =============================== ================= ========= ======
sme_part      SIGNOFF PASS, 29 checks passed  +0.144 / +0.025   60.3 mW   0.15%
sme_part_180  SIGNOFF PASS, 29 checks passed  +0.262 / +0.025   70.0 mW   0.18%
sme_top       SIGNOFF PASS, 30 checks passed  +1.091 / +0.092   271.5 mW  0.15%
sme_top_180   SIGNOFF PASS, 30 checks passed  +0.195 / +0.092   276.4 mW  0.18%
============= =============================== ================= ========= ======

Every check passed in all four, DRC (about 8,600 s for each top, the long
pole) and LVS included. ``sme_top_180`` gives 110.8 frames a second against its
goal of at least 108.

Both grades of a level read one layout: the partition at 75.5%
utilization, the top at 6.990 mm2, no router violation in either.

The flat timing of 1c038ab's layout (CI of 1c038ab, ``make flat-timing-ci``
on the sign-off's extraction) failed at both grades:

.. code-block:: text

   FAIL flat-budget-func-setup-res_data[22]: outside 1.017 ns in u_part_nw against the budget 1.000 ns (0.017 ns above)
   FAIL flat-budget-func-setup-res_data[8]: outside 1.011 ns in u_part_nw against the budget 1.000 ns (0.011 ns above)
   826 passed, 2 failed, 2 held

The placer had pulled the west pair's first result registers towards the
output corner. Trial-g11 holds them beside their pins and passes 828 of 828
at each grade (``grade_trials.rst``).

The first release run, on 52540b6, was stopped after the partitions: both
configurations failed the port buffer check (six ``dsp_right_data`` inputs
drove registers directly), and ``sme_part_180`` also the power check
(``the workload test=workload runs clk at 6.451 ns, and the mode func signs
it off at 5.555 ns``). 1c038ab mended both.

Run signoff-6, below, is ``make signoff`` on a clean clone of commit 8012575 (RTL as
frozen at a306bbf), release 1.2: both levels rebuilt to GDS, then the whole
sign-off command on the partition and on the top, each with ``--record``
(figures in ``runs/signoff.csv``), and the project's own checks. It ran
179 minutes and ended with every step passed. The runs of earlier
releases (signoff-1, signoff-4, signoff-5) are in the history of this file,
and the runs before them in ``burn_down.rst``.

Partition
---------

``signoff run signoff/sme_part.toml --record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  bench        14 of 14 items passed, 28 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 67 s
   PASS  crossings    3 of 3 items passed, 80 s
   PASS  parasitics   3 of 3 items passed, 84 s
   PASS  electrical   19 of 19 items passed, 86 s
   PASS  corners      12 of 12 items passed, 87 s
   PASS  slack        42 of 42 items passed, 88 s
   PASS  macros       7 of 7 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  exceptions   3 of 3 items passed, 191 s
   PASS  clocks       10 of 10 items passed, 191 s
   PASS  constrained  19 of 19 items passed, 191 s
   PASS  sdc          20 of 20 items passed, 192 s
   PASS  gatesim      22 of 22 items passed, 276 s
   PASS  routing      6 of 6 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 370 s
   PASS  power        3 of 3 items passed, 399 s
   PASS  ir           2 of 2 items passed, 453 s
   PASS  rtl          7 of 7 items passed, 534 s
   PASS  lvs          10 of 10 items passed, 567 s
   PASS  drc          3 of 3 items passed, 1685 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition's layout is that of release 1.1. Only its shift constraints
changed, to the clock waveform that is high from 0 to 15 ns, and its
figures equal those of signoff-5. The shift mode's pulse width, clock
gating and memory checks pass at the new waveform (``slack`` and
``clocks``).

Top
---

``signoff run signoff/sme_top.toml --record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        14 of 14 items passed, 31 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  antenna      1 of 1 items passed, 143 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  crossings    3 of 3 items passed, 187 s
   PASS  parasitics   3 of 3 items passed, 193 s
   PASS  electrical   19 of 19 items passed, 194 s
   PASS  slack        42 of 42 items passed, 203 s
   PASS  corners      12 of 12 items passed, 209 s
   PASS  macros       11 of 11 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  gatesim      22 of 22 items passed, 348 s
   PASS  clocks       10 of 10 items passed, 374 s
   PASS  constrained  19 of 19 items passed, 375 s
   PASS  exceptions   3 of 3 items passed, 375 s
   PASS  sdc          20 of 20 items passed, 375 s
   PASS  power        3 of 3 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 521 s
   PASS  ir           2 of 2 items passed, 742 s
   PASS  routing      6 of 6 items passed, 766 s
   PASS  rtl          7 of 7 items passed, 900 s
   PASS  lvs          11 of 11 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 8126 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Against signoff-5 the top's setup slack rose from +0.130 to +0.146 ns and
its static drop fell from 0.18% to 0.16%. The worst setup path now lies in
the output unit (``u_output.current[0]`` to ``u_output.m_tdata[24]``), not
in the normalizers (``setup_margin.rst``). Shift-mode setup is +13.161 ns,
at the lockup latch of chain 4, which opens 15 ns after the edge.

Own checks
----------

.. code-block:: text

   equiv: 2 passed, 0 failed
   scan flush: 10 passed, 0 failed
   four-state reset: 11 passed, 0 failed
   flat timing: 828 passed, 0 failed, 2 held (func setup +0.148, hold +0.070; shift setup +13.161, hold +0.070 ns)
   partition ports against their budgets: 794 of 794 port checks within, worst instance
   rebudget table: 804 rows written to runs/rebudget.csv and .rst, 0 negative after
   views: signed 4, gds 8, pins 12, timing 6 sessions, top-views-check 8 passed, 0 failed
