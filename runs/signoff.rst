Sign-off runs
=============

Run signoff-12 is ``make signoff`` on a clean clone of commit 4ab4cc5,
release 2.3: the reset gate ECO on release 2.2's layout. It rebuilt release
2.0's levels to GDS and the range gate and handshake ECOs on that top, whose
routed DEFs and netlists ``make start-check``, ``make range-check`` and
``make handshake-check`` found byte for byte signoff-8's, signoff-9's and
release 2.2's, ran the reset gate ECO (``make eco3``), ran the whole
sign-off command on the partition's two configurations side by side and
then on the reset gate ECO's two, on seven cores each and each with
``--record`` (figures in ``runs/signoff.csv``), and then the project's own
checks on the new top at both clocks. The run took 119 minutes, from
14:56 to 16:56, and ended with every step passed. The reset gate ECO's
layout is that of trial reset-1 (``runs/eco3.rst``).

A first run, signoff-11 of e78c0d1, ran from 13:00 to 14:50. All four
sign-off runs ended in SIGNOFF PASS with the figures below, and every own
check passed up to the handshake port paths, which stopped: with ``rst_n``
gating the three ports, each has a second worst path, from ``rst_n`` in its
own path group, and the check found two where it took one. 4ab4cc5 times
each handshake's output budget from ``clk``; on signoff-11's layouts the
three paths then kept +0.953, +0.619 and +0.943 ns at 5.555 ns, and the
checks that had not run (the global-route count, the range gate's clock
range and the views) passed there by hand.

================ =============================== ================= ========= ======
Configuration    Verdict                         Setup / hold (ns) Power     Drop
================ =============================== ================= ========= ======
sme_part         SIGNOFF PASS, 29 checks passed  +0.144 / +0.025   60.3 mW   0.15%
sme_part_180     SIGNOFF PASS, 29 checks passed  +0.262 / +0.025   70.0 mW   0.18%
sme_top_eco3     SIGNOFF PASS, 31 checks passed  +0.903 / +0.077   272.1 mW  0.20%
sme_top_eco3_180 SIGNOFF PASS, 31 checks passed  +0.007 / +0.077   316.0 mW  0.23%
================ =============================== ================= ========= ======

Setup is the functional mode's at the slow corner and hold the worst of
both modes at the fast corner; the drop is the larger of ``VDD`` and
``VSS``. The partition's figures equal signoff-10's, on the same layout,
and the top's equal signoff-10's to the digits given. ``sme_top_eco3_180``
gives 110.8 frames a second against its goal of at least 108, at 8.2632
cycles a pixel.

Reset gate ECO's top
--------------------

``signoff run signoff/sme_top_eco3.toml --record`` and
``sme_top_eco3_180.toml`` passed every group. The frozen check compares the
top with release 2.2's routed top and finds no change of ports, pins, pin
order, outline, clock tree, placement or base layers, with no exception,
and the goals check holds the ECO's own targets:

.. code-block:: text

   goals cells_added      0 (at most 0)
   goals cells_removed    0 (at most 0)
   goals cells_moved      0 (at most 0)
   goals cells_resized    0 (at most 0)
   goals nets_rerouted    5 (at most 5)

``crossings`` passes with the one ``reset`` entry of ``rst_n``, whose search
ends at registers and so takes no account of the three gates. Coverage is
99.2% of lines and 98.2% of branches. Both mutants checks leave five
survivors (90% of all mutants caught, 90% of the control ones), each one of
those argued in ``tb/README.rst`` under another number:

.. code-block:: text

   note: survivor 13 (all): rtl/sme_part_rowbuf.sv:30: u_part_sw.u_rowbuf.right_write is never reset
   note: survivor 16 (all): rtl/sme_part.sv:83: u_part_ne.u_reset_sync.test_mode inverted in 'scan_en | test_mode', ...
   note: survivor 18 (all): rtl/sme_clock_gate.sv:10: u_part_sw.g_lane_gate[0].u_gate.test_enable stuck at 1 at pin SCE ...
   note: survivor 92 (control): rtl/sme_part.sv:87: '~rst_sync_n' stuck at 1 in 'part_enable | ~rst_sync_n', ...
   note: survivor 109 (control): .../eco3/src/rtl/sme_dispatch.sv:143: 'pending[target]' stuck at 0 in '!pending[target]', ...

These are ``tb/README.rst``'s sme_top 14 (``right_write`` never reset),
sme_top 17 (``test_mode`` inverted in ``u_part_ne``'s ``test_enable``),
sme_top 18 and 92 (the partition's clock gate always open) and sme_top 108
(``pending[target]`` in ``idle_start``). The draw no longer picks
signoff-10's survivor 18 in the top's own ``test_enable``.

Own checks on the reset gate ECO's top
--------------------------------------

.. code-block:: text

   start-check: the rebuilt start equals release 2.0's layouts (signoff-8)
   range-check: the rebuilt range gate layout equals release 2.1's (signoff-9)
   handshake-check: the rebuilt handshake ECO layout equals release 2.2's
   equiv: 2 passed, 0 failed
   eco3-equiv: 2 passed, 0 failed
   PASS layer_compare: 10 layers below Metal1 equal
   scan flush: 10 passed, 0 failed
   four-state reset: 11 passed, 0 failed
   reset-ports eco3: 3 of 3 corners passed, 0 failed
   Route checks of sme_top_eco3: 21 checks, 0 failed, 1 known misses let through
   flat timing, 155 MHz: 828 passed, 0 failed, 2 held
   flat timing, 180 MHz: 828 passed, 0 failed, 2 held
   eco3_signoff_180 at sme_top_180_func, floor 0.2 ns
   port_paths: s_left_tready   from u_input_left.ready_q$_DFF_PP0_/Q         +0.953 ns
   port_paths: s_right_tready  from u_input_right.ready_q$_DFF_PP0_/Q        +0.619 ns
   port_paths: m_depth_tvalid  from u_output.m_tvalid$_DFFE_PP0P_/Q          +0.943 ns
   eco3-ports: 4 passed, 0 failed
   eco3-congestion eco3: global_route_overflow_edges 162
   KNOWN eco3-congestion: 162 gcell edges, pending at 162
   eco-clock-range: 3 passed, 0 failed
   top-views-check: 11 passed, 0 failed

The reset ports check on the sign-off's extraction, each handshake's fall
after ``rst_n`` against the first reset pin of the unit behind it, and the
margin of a receiver that uses the port's whole output delay (review row
L1, open):

================== ====== ========= =============== ======== ==================
Handshake          Corner Port low  First reset pin Margin   Receiver's margin
================== ====== ========= =============== ======== ==================
``s_left_tready``  slow   0.856 ns  3.097 ns        2.241 ns -0.689 ns
``s_right_tready`` slow   0.993 ns  3.378 ns        2.385 ns -0.501 ns
``m_depth_tvalid`` slow   1.386 ns  2.080 ns        0.694 ns -2.869 ns
``s_left_tready``  fast   0.377 ns  1.344 ns        0.967 ns -1.779 ns
``s_right_tready`` fast   0.435 ns  1.425 ns        0.991 ns -1.741 ns
``m_depth_tvalid`` fast   0.621 ns  0.894 ns        0.274 ns -3.088 ns
================== ====== ========= =============== ======== ==================

The typical corner lies between (margins 1.433, 1.493 and 0.421 ns). The
flat timing lines are each clock's summary, condensed: functional setup
+0.903 and +0.007 ns on the right normalizer's divider, hold +0.028 ns,
shift setup +13.388 ns. The route checks let through the divider's -0.030 ns
in the flow's extraction, which ``signoff/pending`` lists. The views'
insertion delays are 2.727, 1.763 and 1.236 ns at the slow, typical and
fast corners, release 2.2's. The rebudget tables are rewritten by the run,
with no negative slack after.

Antenna probe of release 2.3
----------------------------

The project's antenna probe, the kit's antenna deck with its diode
exemption taken out as the sign-off command's notes describe, ran by hand
on the reset gate ECO's flow GDS of signoff-11 (``6_final.gds`` of the flow
variant ``eco3``, from the routed DEF and netlist that signoff-12 rebuilt
byte for byte), beside the release run, in 25 minutes on one thread, and
gave no marker. It is not part of ``make
signoff``.

Signoff-10
----------

Run signoff-10 is ``make signoff`` on a clean clone of commit 464b79d,
release 2.2: the handshake ECO on release 2.1's layout. It rebuilt release
2.0's levels to GDS and the range gate ECO on that top, whose routed DEFs
and netlists ``make start-check`` and ``make range-check`` found byte for
byte signoff-8's and signoff-9's, ran the handshake ECO (``make eco2``),
ran the whole sign-off command on the partition's two configurations side
by side and then on the handshake ECO's two, on seven cores each and each
with ``--record`` (figures in ``runs/signoff.csv``), and then the project's
own checks on the new top at both clocks. The run took 187 minutes, from
00:59 to 04:05, and ended with every step passed. Beside it ran, by hand, the
rebuild of release 2.1 from its own commit and the antenna probe, both
below. The handshake ECO's layout is that of trial e2-1: its routed DEF and
netlist are byte for byte e2-1's (``runs/eco2.rst``).

A first run of 4993eab, started at 23:29, was stopped at 00:58: both top
runs failed their design group, since ``make eco2`` had built neither the
patched sources that the ECO's design description names nor their
synthesis. 464b79d makes ``make eco2`` build both.

================ =============================== ================= ========= ======
Configuration    Verdict                         Setup / hold (ns) Power     Drop
================ =============================== ================= ========= ======
sme_part         SIGNOFF PASS, 29 checks passed  +0.144 / +0.025   60.3 mW   0.15%
sme_part_180     SIGNOFF PASS, 29 checks passed  +0.262 / +0.025   70.0 mW   0.18%
sme_top_eco2     SIGNOFF PASS, 31 checks passed  +0.903 / +0.077   272.1 mW  0.20%
sme_top_eco2_180 SIGNOFF PASS, 31 checks passed  +0.007 / +0.077   316.0 mW  0.23%
================ =============================== ================= ========= ======

Setup is the functional mode's at the slow corner and hold the worst of
both modes at the fast corner; the drop is the larger of ``VDD`` and
``VSS``. The partition's figures equal signoff-8's and signoff-9's, on the
same layout, and the top's equal signoff-9's to the digits given.
``sme_top_eco2_180`` gives 110.8 frames a second against its goal of at
least 108, at 8.2632 cycles a pixel.

Partition, 155 MHz
------------------

``signoff run signoff/sme_part.toml --record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  placement    3 of 3 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  crossings    3 of 3 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 137 s
   PASS  electrical   19 of 19 items passed, 137 s
   PASS  slack        42 of 42 items passed, 139 s
   PASS  corners      12 of 12 items passed, 139 s
   PASS  bench        14 of 14 items passed, 203 s
   PASS  macros       7 of 7 items passed, 298 s
   PASS  routing      6 of 6 items passed, 352 s
   PASS  exceptions   3 of 3 items passed, 464 s
   PASS  clocks       10 of 10 items passed, 464 s
   PASS  constrained  19 of 19 items passed, 464 s
   PASS  sdc          20 of 20 items passed, 465 s
   PASS  power        3 of 3 items passed, 547 s
   PASS  rtl          7 of 7 items passed, 602 s
   PASS  lvs          10 of 10 items passed, 645 s
   PASS  gatesim      22 of 22 items passed, 650 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  mutants      2 of 2 items passed, 814 s
   PASS  drc          3 of 3 items passed, 1820 s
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
   PASS  structure    6 of 6 items passed, 19 s
   PASS  crossings    3 of 3 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  placement    3 of 3 items passed, 88 s
   PASS  antenna      1 of 1 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  bench        14 of 14 items passed, 200 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  slack        42 of 42 items passed, 202 s
   PASS  corners      12 of 12 items passed, 202 s
   PASS  grid         7 of 7 items passed, 249 s
   PASS  exceptions   3 of 3 items passed, 326 s
   PASS  constrained  19 of 19 items passed, 326 s
   PASS  clocks       10 of 10 items passed, 327 s
   PASS  sdc          20 of 20 items passed, 332 s
   PASS  power        3 of 3 items passed, 402 s
   PASS  macros       7 of 7 items passed, 441 s
   PASS  ir           2 of 2 items passed, 512 s
   PASS  rtl          7 of 7 items passed, 533 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  gatesim      22 of 22 items passed, 680 s
   PASS  lvs          10 of 10 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 850 s
   PASS  drc          3 of 3 items passed, 1850 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_part_180: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Handshake ECO's top, 155 MHz
----------------------------

``signoff run signoff/sme_top_eco2.toml --record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  bench        15 of 15 items passed, 49 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  placement    3 of 3 items passed, 122 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  crossings    3 of 3 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  electrical   19 of 19 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  slack        42 of 42 items passed, 184 s
   PASS  corners      12 of 12 items passed, 187 s
   PASS  macros       11 of 11 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 255 s
   PASS  constrained  19 of 19 items passed, 308 s
   PASS  exceptions   3 of 3 items passed, 309 s
   PASS  clocks       10 of 10 items passed, 309 s
   PASS  sdc          20 of 20 items passed, 310 s
   PASS  frozen       7 of 7 items passed, 393 s
   PASS  routing      6 of 6 items passed, 599 s
   PASS  power        3 of 3 items passed, 628 s
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  rtl          7 of 7 items passed, 776 s
   PASS  ir           2 of 2 items passed, 823 s
   PASS  mutants      2 of 2 items passed, 1110 s
   PASS  lvs          11 of 11 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 7394 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_top_eco2: 31 passed; not applicable: rebuilt, faults, record

Handshake ECO's top, 180 MHz
----------------------------

``signoff run signoff/sme_top_eco2_180.toml --record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  bench        15 of 15 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  placement    3 of 3 items passed, 116 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  crossings    3 of 3 items passed, 142 s
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        42 of 42 items passed, 159 s
   PASS  corners      12 of 12 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  macros       11 of 11 items passed, 202 s
   PASS  clocks       10 of 10 items passed, 257 s
   PASS  constrained  19 of 19 items passed, 258 s
   PASS  exceptions   3 of 3 items passed, 260 s
   PASS  sdc          20 of 20 items passed, 262 s
   PASS  frozen       7 of 7 items passed, 316 s
   PASS  power        3 of 3 items passed, 482 s
   PASS  routing      6 of 6 items passed, 631 s
   PASS  gatesim      24 of 24 items passed, 635 s
   PASS  ir           2 of 2 items passed, 786 s
   PASS  rtl          7 of 7 items passed, 794 s
   PASS  lvs          11 of 11 items passed, 1139 s
   PASS  mutants      2 of 2 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 7114 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_top_eco2_180: 31 passed; not applicable: rebuilt, faults, record

The frozen check compares the top with release 2.1's routed top
(``[frozen]`` of both configurations) and finds no change of ports, pins,
pin order, outline, clock tree, placement or base layers, with no
exception listed, and the goals check holds the ECO's own targets:

.. code-block:: text

   goals cells_added      0 (at most 0)
   goals cells_removed    0 (at most 0)
   goals cells_moved      0 (at most 0)
   goals cells_resized    0 (at most 0)
   goals nets_rerouted    6 (at most 6)

The worst register path at both grades is still the right normalizer's
divider (+0.903 ns at 6.451 ns, +0.007 ns at 5.555 ns). Both mutants checks
leave six survivors (86.7% of all mutants caught, 90% of the control ones):
the five of signoff-9, argued in ``tb/README.rst``, and number 18, which
inverts ``test_mode`` in the top's ``test_enable`` and is argued equivalent
in ``runs/eco2.rst`` ("Mutants"):

.. code-block:: text

   note: survivor 13 (all): rtl/sme_part_rowbuf.sv:30: u_part_sw.u_rowbuf.right_write is never reset
   note: survivor 16 (all): rtl/sme_part.sv:83: u_part_ne.u_reset_sync.test_mode inverted in 'scan_en | test_mode', ...
   note: survivor 17 (all): rtl/sme_clock_gate.sv:10: u_part_sw.g_lane_gate[0].u_gate.test_enable stuck at 1 at pin SCE ...
   note: survivor 18 (all): .../eco2/src/rtl/sme_top.sv:105: u_part_ne.u_reset_sync.test_mode inverted in 'scan_en | test_mode', in the logic of u_norm_left.u_gate.test_enable
   note: survivor 92 (control): rtl/sme_part.sv:87: '~rst_sync_n' stuck at 1 in 'part_enable | ~rst_sync_n', ...
   note: survivor 109 (control): .../eco2/src/rtl/sme_dispatch.sv:143: 'pending[target]' stuck at 0 in '!pending[target]', ...

Own checks
----------

.. code-block:: text

   start-check: the rebuilt start equals release 2.0's layouts (signoff-8)
   range-check: the rebuilt range gate layout equals release 2.1's (signoff-9)
   equiv sme_part: EQUIVALENT, proof 21 s, 27 s in all
   equiv sme_top: EQUIVALENT, proof 197 s, 208 s in all
   equiv: 2 passed, 0 failed
   equiv sme_top (written netlist): EQUIVALENT, proof 160 s, 168 s in all
   equiv sme_top (6_final.v of eco2): EQUIVALENT, proof 161 s, 169 s in all
   eco2-equiv: 2 passed, 0 failed
   SBY  3:51:07 [rules] DONE (PASS, rc=0)
   PASS layer_compare: 10 layers below Metal1 equal
   PASS sme_top chain 3: length expected 2615, seen 2615
   PASS sme_top chain 5: length expected 2649, seen 2649
   scan flush: 10 passed, 0 failed
   four-state reset: 11 passed, 0 failed
   flat timing, 155 MHz: 828 passed, 0 failed, 2 held (func setup +0.903, hold +0.028; shift setup +13.388, hold +0.028 ns)
   flat timing, 180 MHz: 828 passed, 0 failed, 2 held (func setup +0.007, hold +0.028; shift setup +13.388, hold +0.028 ns)
   partition ports against their budgets: 794 of 794 port checks within at each clock, worst instance
   eco2_signoff_180 at sme_top_180_func, floor 0.2 ns
   port_paths: s_left_tready   from u_input_left.ready_q$_DFF_PP0_/Q         +0.888 ns
   port_paths: s_right_tready  from u_input_right.ready_q$_DFF_PP0_/Q        +0.588 ns
   port_paths: m_depth_tvalid  from u_output.m_tvalid$_DFFE_PP0P_/Q          +0.943 ns
   eco2-ports: 6 passed, 0 failed
   eco2-congestion base: global_route_overflow_edges 15
   eco2-congestion eco: global_route_overflow_edges 170
   eco2-congestion eco2: global_route_overflow_edges 174
   eco-clock-range: 3 passed, 0 failed
   views signed: 10 passed, 0 failed
   top-views-check: 11 passed, 0 failed

The flat timing lines are each clock's summary, condensed; the equivalence
lines of the ECO are labelled here, the run prints them as ``equiv
sme_top``. Flat timing's worst setup at both clocks is now the right
normalizer's divider (+0.903 and +0.007 ns); the handshake that missed in
signoff-9 keeps +0.888 ns at 5.555 ns (``runs/eco2.rst``, "Port paths").
The views' insertion delays are 2.727, 1.763 and 1.236 ns at the slow,
typical and fast corners, release 2.1's. The rebudget tables are rewritten
by the run (``runs/rebudget.rst``, ``runs/rebudget_180.rst``), with no
negative slack after.

Release 2.1 from its own commit
-------------------------------

``make eco`` on a clean clone of 57b9d4d, release 2.1, run beside the
release run with the same thread count, gave the range gate top's routed
DEF and netlist of ``eco/range.sha256`` (signoff-9's) and release 2.0's
routed DEFs and netlists of ``eco/start.sha256`` (signoff-8's):

.. code-block:: text

   build/sme_top/results/ihp-sg13g2/sme_top/eco/6_final.def: OK
   build/sme_top/results/ihp-sg13g2/sme_top/eco/6_final.v: OK
   build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.def: OK
   build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.v: OK
   build/sme_top/results/ihp-sg13g2/sme_top/base/6_final.def: OK
   build/sme_top/results/ihp-sg13g2/sme_top/base/6_final.v: OK

Antenna probe
-------------

The project's antenna probe, the kit's antenna deck with its diode
exemption taken out as the sign-off command's notes describe, ran by hand
on the handshake ECO's flow GDS of this run (``6_final.gds`` of the flow
variant ``eco2``, 25 minutes on one thread) and gave no marker, as on
signoff-9's GDS. It is not part of ``make signoff``.

Signoff-9
---------

Run signoff-9 is ``make signoff`` on a clean clone of commit 57b9d4d,
release 2.1: the range gate ECO on release 2.0's layout. It rebuilt release
2.0's levels to GDS, whose routed DEFs and netlists ``make start-check``
found byte for byte signoff-8's, ran the ECO stage (``make eco``) on that
top, ran the whole sign-off command on the partition's two configurations
side by side and then on the ECO'd top's two, on seven cores each and each
with ``--record`` (figures in ``runs/signoff.csv``), and then the project's
own checks on the ECO'd top at both clocks. The run took 185 minutes, from
18:13 to 21:18, and ended with every step passed; flat timing at 5.555 ns
passed with one miss that ``signoff/pending`` lists (below). Beside the
top's pair ran, by hand, the antenna probe (one thread, 24 minutes) and the
rebuild of release 2.0 from its own commit (eight threads, 4 minutes), both
below. The ECO's layout is that of trial eco-12: its routed DEF and netlist
are byte for byte eco-12's (``runs/eco.rst``).

=============== =============================== ================= ========= ======
Configuration   Verdict                         Setup / hold (ns) Power     Drop
=============== =============================== ================= ========= ======
sme_part        SIGNOFF PASS, 29 checks passed  +0.144 / +0.025   60.3 mW   0.15%
sme_part_180    SIGNOFF PASS, 29 checks passed  +0.262 / +0.025   70.0 mW   0.18%
sme_top_eco     SIGNOFF PASS, 31 checks passed  +0.903 / +0.077   272.1 mW  0.20%
sme_top_eco_180 SIGNOFF PASS, 31 checks passed  +0.007 / +0.077   316.0 mW  0.23%
=============== =============================== ================= ========= ======

Setup is the functional mode's at the slow corner and hold the worst of
both modes at the fast corner; the drop is the larger of ``VDD`` and
``VSS``. The partition's figures equal signoff-8's, on the same layout. Each
top run counts each partition with the power of the partition run of its
own grade (``note: each sme_part counts with the 69.98 mW of its own run``
at 180 MHz). ``sme_top_eco_180`` gives 110.8 frames a second against its
goal of at least 108, at 8.2632 cycles a pixel.

Partition, 155 MHz
~~~~~~~~~~~~~~~~~~

``signoff run signoff/sme_part.toml --record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  placement    3 of 3 items passed, 63 s
   PASS  crossings    3 of 3 items passed, 74 s
   PASS  bench        14 of 14 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   19 of 19 items passed, 145 s
   PASS  slack        42 of 42 items passed, 146 s
   PASS  corners      12 of 12 items passed, 146 s
   PASS  exceptions   3 of 3 items passed, 313 s
   PASS  constrained  19 of 19 items passed, 313 s
   PASS  clocks       10 of 10 items passed, 314 s
   PASS  sdc          20 of 20 items passed, 320 s
   PASS  routing      6 of 6 items passed, 334 s
   PASS  macros       7 of 7 items passed, 340 s
   PASS  power        3 of 3 items passed, 382 s
   PASS  ir           2 of 2 items passed, 499 s
   PASS  gatesim      22 of 22 items passed, 502 s
   PASS  rtl          7 of 7 items passed, 610 s
   PASS  lvs          10 of 10 items passed, 666 s
   PASS  mutants      2 of 2 items passed, 756 s
   PASS  drc          3 of 3 items passed, 1597 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Partition, 180 MHz
~~~~~~~~~~~~~~~~~~

``signoff run signoff/sme_part_180.toml --record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 20 s
   PASS  crossings    3 of 3 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  antenna      1 of 1 items passed, 115 s
   PASS  placement    3 of 3 items passed, 136 s
   PASS  bench        14 of 14 items passed, 170 s
   PASS  parasitics   3 of 3 items passed, 171 s
   PASS  electrical   19 of 19 items passed, 172 s
   PASS  slack        42 of 42 items passed, 172 s
   PASS  corners      12 of 12 items passed, 172 s
   PASS  grid         7 of 7 items passed, 189 s
   PASS  macros       7 of 7 items passed, 288 s
   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  clocks       10 of 10 items passed, 312 s
   PASS  constrained  19 of 19 items passed, 312 s
   PASS  sdc          20 of 20 items passed, 314 s
   PASS  routing      6 of 6 items passed, 378 s
   PASS  power        3 of 3 items passed, 419 s
   PASS  ir           2 of 2 items passed, 468 s
   PASS  lvs          10 of 10 items passed, 513 s
   PASS  gatesim      22 of 22 items passed, 524 s
   PASS  rtl          7 of 7 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  drc          3 of 3 items passed, 1632 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_part_180: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both grades read release 2.0's partition layout and give signoff-8's
figures. The 180 MHz run's worst setup path lies in a lane
(``u_pass.lane_first`` to ``g_lane[1].u_lane.partial[18]``); at 155 MHz the
worst is the ``dsp_left_data`` input against its budget of 4.8 ns. The
worst hold, +0.025 ns at the fast corner, is a row buffer's write data into
its memory.

ECO'd top, 155 MHz
~~~~~~~~~~~~~~~~~~

``signoff run signoff/sme_top_eco.toml --record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  bench        15 of 15 items passed, 81 s
   PASS  placement    3 of 3 items passed, 193 s
   PASS  antenna      1 of 1 items passed, 193 s
   PASS  crossings    3 of 3 items passed, 206 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 261 s
   PASS  electrical   19 of 19 items passed, 263 s
   PASS  slack        42 of 42 items passed, 267 s
   PASS  corners      12 of 12 items passed, 270 s
   PASS  constrained  19 of 19 items passed, 410 s
   PASS  exceptions   3 of 3 items passed, 410 s
   PASS  frozen       7 of 7 items passed, 412 s
   PASS  clocks       10 of 10 items passed, 412 s
   PASS  sdc          20 of 20 items passed, 413 s
   PASS  macros       11 of 11 items passed, 486 s
   PASS  routing      6 of 6 items passed, 756 s
   PASS  power        3 of 3 items passed, 763 s
   PASS  gatesim      24 of 24 items passed, 766 s
   PASS  ir           2 of 2 items passed, 920 s
   PASS  rtl          7 of 7 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 1179 s
   PASS  lvs          11 of 11 items passed, 1265 s
   PASS  drc          3 of 3 items passed, 7775 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_top_eco: 31 passed; not applicable: rebuilt, faults, record

ECO'd top, 180 MHz
~~~~~~~~~~~~~~~~~~

``signoff run signoff/sme_top_eco_180.toml --record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  bench        15 of 15 items passed, 55 s
   PASS  placement    3 of 3 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   19 of 19 items passed, 206 s
   PASS  grid         7 of 7 items passed, 210 s
   PASS  crossings    3 of 3 items passed, 211 s
   PASS  slack        42 of 42 items passed, 211 s
   PASS  corners      12 of 12 items passed, 215 s
   PASS  antenna      1 of 1 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 251 s
   PASS  macros       11 of 11 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  exceptions   3 of 3 items passed, 344 s
   PASS  constrained  19 of 19 items passed, 348 s
   PASS  clocks       10 of 10 items passed, 348 s
   PASS  sdc          20 of 20 items passed, 358 s
   PASS  frozen       7 of 7 items passed, 418 s
   PASS  routing      6 of 6 items passed, 697 s
   PASS  gatesim      24 of 24 items passed, 712 s
   PASS  power        3 of 3 items passed, 779 s
   PASS  rtl          7 of 7 items passed, 929 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  mutants      2 of 2 items passed, 1133 s
   PASS  lvs          11 of 11 items passed, 1259 s
   PASS  drc          3 of 3 items passed, 7682 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_top_eco_180: 31 passed; not applicable: rebuilt, faults, record

The frozen check compares the ECO'd top with release 2.0's routed top
(``[frozen]`` of both configurations): ports, pins, pin order, outline,
clock tree and placement show no change outside the listed exceptions
(``note: clock_tree: frozen.except allows 103 changes``, the 91 new
flip-flops and their 12 leaf buffers; ``placement: frozen.except allows 1
changes``), and the goals check holds the ECO's own targets:

.. code-block:: text

   goals cells_added      772 (at most 990)
   goals cells_removed    1 (at most 10)
   goals cells_moved      0 (at most 0)
   goals cells_resized    0 (at most 0)
   goals nets_rerouted    1699 (at most 2500)

The worst register path at both grades is in the right normalizer's
divider (``u_norm_right.g_divider[4].u_divider.low_a[4]`` to
``rem_b[6]``: +0.903 ns at 6.451 ns and +0.007 ns at 5.555 ns), which the
ECO did not change but whose wires it routed again; release 2.0's worst at
5.555 ns was +0.100 ns, in the left normalizer's divider. The closest
output is ``u_reset_sync.stage2`` to ``s_left_tready``, +0.093 ns at
5.555 ns against the port's 2.6 ns budget (+0.131 ns in signoff-8). The
worst hold is unchanged, a scan data input of the dispatcher (+0.077 ns,
fast corner). The worst drop is in the output corner
(``u_output.buffer[3][0]``, 2.77 mV on ``VDD`` at 180 MHz).

The 155 MHz run notes that the design's description names the 180 MHz
constraints as the flow's SDC (``note: the design's flow.sdc names
constraints/sme_top_180_func.sdc, which the main [[mode]] does not list``),
which is the grade that the flow implements. Both top runs' mutants checks
leave the five survivors that release 2.0's top left, each argued in
``tb/README.rst`` ("Mutants"; the dispatcher's ``idle_start`` mutant there
is number 108, here 109):

.. code-block:: text

   note: survivor 14 (all): rtl/sme_part_rowbuf.sv:30: u_part_sw.u_rowbuf.right_write is never reset
   note: survivor 17 (all): rtl/sme_part.sv:83: u_part_ne.u_reset_sync.test_mode inverted in 'scan_en | test_mode', ...
   note: survivor 18 (all): rtl/sme_clock_gate.sv:10: u_part_sw.g_lane_gate[0].u_gate.test_enable stuck at 1 at pin SCE ...
   note: survivor 92 (control): rtl/sme_part.sv:87: '~rst_sync_n' stuck at 1 in 'part_enable | ~rst_sync_n', ...
   note: survivor 109 (control): .../eco/src/rtl/sme_dispatch.sv:143: 'pending[target]' stuck at 0 in '!pending[target]', ...

Own checks
~~~~~~~~~~

.. code-block:: text

   start-check: the rebuilt start equals release 2.0's layouts (signoff-8)
   equiv sme_part: EQUIVALENT, proof 21 s, 26 s in all
   equiv sme_top: EQUIVALENT, proof 207 s, 217 s in all
   equiv: 2 passed, 0 failed
   equiv sme_top (the ECO's 6_final.v against the patched RTL): EQUIVALENT, proof 166 s, 177 s in all
   SBY 21:05:01 [rules] summary: successful proof by k-induction.
   SBY 21:05:01 [rules] DONE (PASS, rc=0)
   PASS sme_top chain 3: length expected 2615, seen 2615
   PASS sme_top chain 5: length expected 2649, seen 2649
   scan flush: 10 passed, 0 failed
   four-state reset: 11 passed, 0 failed
   flat timing, 155 MHz: 828 passed, 0 failed, 2 held (func setup +0.772, hold +0.028; shift setup +13.388, hold +0.028 ns)
   flat timing, 180 MHz: 828 passed, 0 failed, 2 held (func setup -0.124 KNOWN, hold +0.028; shift setup +13.388, hold +0.028 ns)
   KNOWN flat-timing-setup-func: -0.124 (pending: -0.124 ns at 5.555 ns on u_reset_sync.stage2 to s_left_tready in trial eco-12 ...)
   partition ports against their budgets: 794 of 794 port checks within at each clock, worst instance
   rebudget table: 804 rows written to runs/rebudget.csv and .rst, 0 negative after
   rebudget table, 180 MHz: 808 rows written to runs/rebudget_180.csv and .rst, 0 negative after
   PASS eco_clock/slow: 91 registers from 2.799 to 2.840 ns, within 2.705 to 2.994 ns
   PASS eco_clock/typ: 91 registers from 1.795 to 1.829 ns, within 1.733 to 1.911 ns
   PASS eco_clock/fast: 91 registers from 1.245 to 1.283 ns, within 1.207 to 1.322 ns
   eco-clock-range: 3 passed, 0 failed
   244 ends; flow less sign-off: mean -0.014 ns, worst -0.071 ns; worst slack flow +0.153 ns, sign-off +0.170 ns
   views signed: 10 passed, 0 failed
   views gds: 8 passed, 0 failed
   views pins: 15 passed, 0 failed
   top-views-check: 11 passed, 0 failed

The flat timing lines are the summary of each clock's run, condensed as in
signoff-8's record; the equivalence line of the ECO is labelled here, the
run prints it as ``equiv sme_top``. The ECO's touched ends (``make
eco-paths``) equal eco-12's, as does the layout.

The flat timing's one miss at 5.555 ns is the output path from
``u_reset_sync.stage2`` to ``s_left_tready``, -0.124 ns against +0.028 ns
in signoff-8, which ``signoff/pending`` lists with its cause
(``flat-timing-setup-func``, ``runs/eco.rst``); the sign-off's own check of
that path, with the partitions as their views, gives +0.093 ns. At
6.451 ns the same path is the worst, +0.772 ns (+0.924 ns in signoff-8).
The partition budgets' closest are ``res_data[11]`` of ``u_part_sw``,
0.103 ns inside its 1.0 ns output budget at both clocks, and in hold
``dsp_left_addr[2]`` of ``u_part_nw`` (0.069 ns above 0.10 ns, 155 MHz
table) and ``cmd_conf_min[1]`` of ``u_part_sw`` (0.053 ns above 0.35 ns,
180 MHz table; 0.044 ns in signoff-8). The flat worst hold, +0.028 ns, is
the partition's row buffer path in all four instances, as in signoff-8.

The project's own antenna probe, the kit's antenna deck with its diode
exemption taken out as the sign-off command's notes describe, run by hand
on the ECO'd top's merged GDS of this run (``drc/checked.gds`` of
``sme_top_eco_180``, 24 minutes on one thread), gave no marker. It was seen
to fail on signoff-8's GDS with the drawing of ``sg13g2_antennanp`` removed
(1,210 markers, below). It is not part of ``make signoff``.

Release 2.0 from its own commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make finish`` on a clean clone of a21466f, release 2.0, with the same
thread count, gave routed DEFs and netlists of both levels that match
``eco/start.sha256``, signoff-8's hashes:

.. code-block:: text

   build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.def: OK
   build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.v: OK
   build/sme_top/results/ihp-sg13g2/sme_top/base/6_final.def: OK
   build/sme_top/results/ihp-sg13g2/sme_top/base/6_final.v: OK

Signoff-8
---------

Run signoff-8 was ``make signoff`` on a clean clone of commit a21466f,
release 2.0 (RTL as frozen at a306bbf): both levels rebuilt to GDS, the
whole sign-off command on all four configurations, each level's two side
by side, and the project's own checks at both clocks, in 204 minutes, every
step passed.

============= =============================== ================= ========= ======
Configuration Verdict                         Setup / hold (ns) Power     Drop
============= =============================== ================= ========= ======
sme_part      SIGNOFF PASS, 29 checks passed  +0.144 / +0.025   60.3 mW   0.15%
sme_part_180  SIGNOFF PASS, 29 checks passed  +0.262 / +0.025   70.0 mW   0.18%
sme_top       SIGNOFF PASS, 30 checks passed  +0.996 / +0.077   271.1 mW  0.20%
sme_top_180   SIGNOFF PASS, 30 checks passed  +0.100 / +0.077   275.9 mW  0.23%
============= =============================== ================= ========= ======

The power of ``sme_top_180`` counted the partitions at their 155 MHz power;
the ``power``, ``ir`` and ``levels`` checks run again on its layouts with
the partition's 180 MHz run (``--only power,ir,levels``, not a sign-off)
gave 314.77 mW and the same drop. Its own checks: equivalence 2 of 2, scan
flush 10 of 10, four-state reset 11 of 11, flat timing 828 of 828 at each
clock (180 MHz: setup +0.028 ns on ``u_reset_sync.stage2`` to
``s_left_tready``, hold +0.028 ns), 794 of 794 partition budget checks
within at each clock, both rebudget tables with no negative slack, and the
views with every check passed. Its excerpts are in the history of this
file.

The project's antenna probe on signoff-8's top GDS (``drc/checked.gds`` of
``sme_top_180``, 26 minutes on one thread) gave no marker, and on a copy of
that GDS with the drawing of ``sg13g2_antennanp`` removed gave 1,210
markers on Metal3 to TopMetal2, so the probe sees a missing diode.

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
