Sign-off runs
=============

Run signoff-8 is ``make signoff`` on a clean clone of commit a21466f,
release 2.0 (RTL as frozen at a306bbf). It rebuilt both levels to GDS, ran
the whole sign-off command on all four configurations, each level's two
side by side on seven cores each and each with ``--record`` (figures in
``runs/signoff.csv``), and then the project's own checks at both clocks. It
ran 204 minutes, from 07:37 to 11:01, and ended with every step passed.
The layouts are those of trial-g11: the top's and the partition's routed
DEFs are byte for byte those of trial-g11, and the partition's those of
signoff-7.

============= =============================== ================= ========= ======
Configuration Verdict                         Setup / hold (ns) Power     Drop
============= =============================== ================= ========= ======
sme_part      SIGNOFF PASS, 29 checks passed  +0.144 / +0.025   60.3 mW   0.15%
sme_part_180  SIGNOFF PASS, 29 checks passed  +0.262 / +0.025   70.0 mW   0.18%
sme_top       SIGNOFF PASS, 30 checks passed  +0.996 / +0.077   271.1 mW  0.20%
sme_top_180   SIGNOFF PASS, 30 checks passed  +0.100 / +0.077   275.9 mW  0.23%
============= =============================== ================= ========= ======

Setup is the functional mode's at the slow corner and hold the worst of
both modes at the fast corner; the drop is the larger of ``VDD`` and
``VSS``. The power of ``sme_top_180`` counts the partitions at their
155 MHz power, and is 314.8 mW with their 180 MHz power (see below). ``sme_top_180`` gives 110.8 frames a second against its goal of
at least 108, at 8.263 cycles a pixel. Its closest output path is
``u_reset_sync.stage2`` to ``s_left_tready``, +0.131 ns at the slow corner
against the 2.6 ns budget of the port.

Partition, 155 MHz
------------------

``signoff run signoff/sme_part.toml --record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  crossings    3 of 3 items passed, 84 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  antenna      1 of 1 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  macros       7 of 7 items passed, 217 s
   PASS  placement    3 of 3 items passed, 218 s
   PASS  parasitics   3 of 3 items passed, 225 s
   PASS  electrical   19 of 19 items passed, 226 s
   PASS  slack        42 of 42 items passed, 227 s
   PASS  corners      12 of 12 items passed, 227 s
   PASS  bench        14 of 14 items passed, 240 s
   PASS  exceptions   3 of 3 items passed, 399 s
   PASS  constrained  19 of 19 items passed, 400 s
   PASS  clocks       10 of 10 items passed, 400 s
   PASS  sdc          20 of 20 items passed, 400 s
   PASS  routing      6 of 6 items passed, 602 s
   PASS  power        3 of 3 items passed, 654 s
   PASS  lvs          10 of 10 items passed, 665 s
   PASS  rtl          7 of 7 items passed, 703 s
   PASS  gatesim      22 of 22 items passed, 710 s
   PASS  ir           2 of 2 items passed, 791 s
   PASS  mutants      2 of 2 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1912 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Partition, 180 MHz
------------------

``signoff run signoff/sme_part_180.toml --record``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  crossings    3 of 3 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  bench        14 of 14 items passed, 190 s
   PASS  electrical   19 of 19 items passed, 190 s
   PASS  corners      12 of 12 items passed, 191 s
   PASS  slack        42 of 42 items passed, 192 s
   PASS  placement    3 of 3 items passed, 217 s
   PASS  exceptions   3 of 3 items passed, 345 s
   PASS  clocks       10 of 10 items passed, 346 s
   PASS  constrained  19 of 19 items passed, 346 s
   PASS  sdc          20 of 20 items passed, 350 s
   PASS  grid         7 of 7 items passed, 374 s
   PASS  antenna      1 of 1 items passed, 381 s
   PASS  routing      6 of 6 items passed, 385 s
   PASS  macros       7 of 7 items passed, 394 s
   PASS  power        3 of 3 items passed, 533 s
   PASS  lvs          10 of 10 items passed, 659 s
   PASS  ir           2 of 2 items passed, 685 s
   PASS  gatesim      22 of 22 items passed, 704 s
   PASS  rtl          7 of 7 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 887 s
   PASS  drc          3 of 3 items passed, 1879 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_part_180: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both grades read one partition layout. The 180 MHz run's worst setup path
lies in a lane (``u_pass.lane_first`` to ``g_lane[1].u_lane.partial[18]``);
at 155 MHz the worst is the ``dsp_left_data`` input against its budget of
4.8 ns. The worst hold, +0.025 ns at the fast corner, is a row buffer's
write data into its memory.

Top, 155 MHz
------------

``signoff run signoff/sme_top.toml --record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  bench        14 of 14 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 165 s
   PASS  grid         7 of 7 items passed, 200 s
   PASS  crossings    3 of 3 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  electrical   19 of 19 items passed, 283 s
   PASS  parasitics   3 of 3 items passed, 284 s
   PASS  slack        42 of 42 items passed, 304 s
   PASS  corners      12 of 12 items passed, 306 s
   PASS  macros       11 of 11 items passed, 480 s
   PASS  exceptions   3 of 3 items passed, 578 s
   PASS  constrained  19 of 19 items passed, 578 s
   PASS  clocks       10 of 10 items passed, 578 s
   PASS  sdc          20 of 20 items passed, 579 s
   PASS  routing      6 of 6 items passed, 774 s
   PASS  gatesim      22 of 22 items passed, 820 s
   PASS  power        3 of 3 items passed, 824 s
   PASS  rtl          7 of 7 items passed, 987 s
   PASS  ir           2 of 2 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1232 s
   PASS  lvs          11 of 11 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 8663 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Top, 180 MHz
------------

``signoff run signoff/sme_top_180.toml --record``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        14 of 14 items passed, 37 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  placement    3 of 3 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  crossings    3 of 3 items passed, 101 s
   PASS  antenna      1 of 1 items passed, 151 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 228 s
   PASS  slack        42 of 42 items passed, 231 s
   PASS  corners      12 of 12 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  macros       11 of 11 items passed, 254 s
   PASS  constrained  19 of 19 items passed, 380 s
   PASS  exceptions   3 of 3 items passed, 380 s
   PASS  clocks       10 of 10 items passed, 380 s
   PASS  sdc          20 of 20 items passed, 438 s
   PASS  power        3 of 3 items passed, 567 s
   PASS  gatesim      22 of 22 items passed, 703 s
   PASS  routing      6 of 6 items passed, 777 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  rtl          7 of 7 items passed, 958 s
   PASS  mutants      2 of 2 items passed, 1135 s
   PASS  lvs          11 of 11 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 8946 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_top_180: 30 passed; not applicable: frozen, rebuilt, faults, record

At 180 MHz the worst register path is in the left normalizer's divider
(``u_norm_left.divisor[28]`` to ``g_divider[1].u_divider.rem_c[11]``,
+0.100 ns), and the worst hold is a scan data input of the dispatcher
(+0.077 ns, fast corner). Both 180 MHz runs note that the design's
description (``design.json`` and the partition's) names the 155 MHz
constraints as the flow's SDC, while the flow implements the 180 MHz
grade's. It is a note, not a failed item; the description was not changed
for this release.

Both top runs counted each partition with the 60.26 mW of the 155 MHz
partition run (``note: each sme_part counts with the 60.26 mW of its own
run``), because the configuration of ``sme_top_180`` names no partition
run, and the sign-off then takes ``build/signoff/sme_part``. The recorded
275.9 mW of ``sme_top_180`` is therefore 38.9 mW low. The ``power``,
``ir`` and ``levels`` checks, run again on this run's layouts with the
configuration naming ``build/signoff/sme_part_180/report.json``
(``--only power,ir,levels``, not a sign-off):

.. code-block:: text

   PASS  power        3 of 3 items passed, 160 s
           note: each sme_part counts with the 69.98 mW of its own run
   PASS  ir           2 of 2 items passed, 284 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=314.77

The drop stayed 0.229% and 0.176%.

Own checks
----------

.. code-block:: text

   equiv: 2 passed, 0 failed
   scan flush: 10 passed, 0 failed
   four-state reset: 11 passed, 0 failed
   flat timing, 155 MHz: 828 passed, 0 failed, 2 held (func setup +0.924, hold +0.028; shift setup +13.387, hold +0.028 ns)
   flat timing, 180 MHz: 828 passed, 0 failed, 2 held (func setup +0.028, hold +0.028; shift setup +13.387, hold +0.028 ns)
   partition ports against their budgets: 794 of 794 port checks within at each clock, worst instance
   rebudget table: 804 rows written to runs/rebudget.csv and .rst, 0 negative after
   rebudget table, 180 MHz: 808 rows written to runs/rebudget_180.csv and .rst, 0 negative after
   views: signed 10, gds 8, pins 15, timing 9 sessions, top-views-check 11 passed, 0 failed

The flat timing's worst setup path at 180 MHz is the same output path,
``u_reset_sync.stage2`` to ``s_left_tready``, at +0.028 ns. The closest
partition budgets are ``res_data[11]`` of ``u_part_sw``, 0.103 ns inside
its 1.0 ns output budget at both clocks, and in hold ``dsp_left_addr[2]``
of ``u_part_nw`` (0.069 ns above 0.10 ns, 155 MHz table) and
``cmd_conf_min[1]`` of ``u_part_sw`` (0.044 ns above 0.35 ns, 180 MHz
table). The flat worst hold, +0.028 ns, is the partition's row buffer path
above in all four instances.

The project's own antenna probe, the kit's antenna deck with its diode
exemption taken out as the sign-off command's notes describe, run by hand
on the top's merged GDS of this run (``drc/checked.gds`` of
``sme_top_180``, 26 minutes on one thread), gave no marker. The same deck
on a copy of that GDS with the drawing of ``sg13g2_antennanp`` removed gave
1,210 markers on Metal3 to TopMetal2, so the probe sees a missing diode. It
is not part of ``make signoff``.

Signoff-7
---------

Run signoff-7 was ``make signoff`` on a clean clone of commit 1c038ab, the
first layout of both levels at the 180 MHz grade. It rebuilt both levels to
GDS and ran the whole sign-off command on all four configurations, each
level's two side by side on seven cores each. It is not a release: the
flat timing of its layout, run in CI on the same commit, found two
partition outputs over their budget (see below), which the layout of
bf9823f mended.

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

Run signoff-6 is ``make signoff`` on a clean clone of commit 8012575,
release 1.2: both levels SIGNOFF PASS at 155 MHz (partition +0.486 /
+0.067 ns, top +0.146 / +0.079 ns) and every own check passed. Its
excerpts, and those of signoff-1, signoff-4 and signoff-5, are in the
history of this file, and the runs before them in ``burn_down.rst``.
