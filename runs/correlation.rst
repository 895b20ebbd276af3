Flow and sign-off parasitics
============================

The flow's slack on the release layouts did not agree with the sign-off's.
On the top, the output unit's path from ``u_output.current[0]`` to
``u_output.m_tdata[24]`` met by +0.146 ns at sign-off and by +0.592 ns in
the flow's final report, whose worst path (+0.500 ns, a right normalizer
divider) hid it. The path drives two long nets, ``net7881`` and ``net9136``
(224 fF and 204 fF of load at sign-off's slow corner). At the next speed grade
(5.555 ns) such a gap decides closure, so the flow's wire values were fitted
to the sign-off's extraction before closure ideas are judged at global
route.

Every figure below comes from the release layouts of commit 8012575 (both
levels, ``5_1_grt.odb`` and ``6_final.odb``) and, for sign-off, from the
release run signoff-6 of 8012575 (setup slack of ``timing/func/slow_1p08V_125C``
and the extraction ``parasitics/slow_1p08V_125C.spef``). Slack is setup at
the slow corner in functional mode, in ns.

Cause
-----

Three things set the flow apart, and a fourth is left.

* Vias. The platform's ``setRC.tcl`` gives every via 2 ohms, a tenth of the
  kit's 20 ohms (``Via1`` to ``Via4``). The layout tool writes the values of
  ``set_layer_rc`` into the technology of the database, and the final
  extraction reads its via resistance from there, so ``6_final.spef`` had
  2 ohm vias. Vias are 85% of the signal wires' resistance at sign-off, and
  the release extraction had 0.21 of the sign-off's resistance on the
  partition (0.41 on the long nets of its worst paths). The metal resistance
  comes from the rules file, whatever the database holds.
* Corners. Sign-off scales the capacitance of its nominal extraction by 1.12
  at the slow corner and 0.88 at the fast one (``*C_UNIT 1.12 PF`` and
  ``0.88 PF`` over the same file), with the resistance unchanged. The final
  report read the nominal extraction into both corners.
* Estimates. ``setRC.tcl`` gives Metal5 0.086 fF/um, half the fitted value,
  and 2 ohm vias, so the global-route estimate put the long nets at 0.83 of
  the sign-off's capacitance (``net9136``: 109 fF against 201 fF).
* Extraction engine. With the same rules and vias, the layout tool's
  extraction gives the short nets on the worst paths 16% more capacitance
  than the sign-off's, and the long nets the same to 1%. This is left, and
  it makes the flow slightly pessimistic.

The rules are the same file at both ends. The platform's ``rcx_patterns.rules``
is a link to its ``IHP_rcx_patterns.rules``, byte for byte the kit's file that
sign-off reads.

Fit
---

``scripts/fit_layer_rc.py`` reads the routed length of each layer and the
vias of each net from both levels' ``6_final.def`` (60,522 signal nets and
2,158 clock nets), and each net's capacitance and resistance from sign-off's
slow extraction. The capacitance of each layer is a non-negative least-squares
fit (6.4 fF rms error a net, 1.005 of the total). The resistance of each
layer is fitted to what is left after the vias at the kit's values. Fitted
freely, the vias come out at 20.1 ohms a cut. The wires of ``set_wire_rc``
(placement and clock tree) are fitted to whole nets of each kind through the
origin, vias included, which weights the long nets.

========= ========== ========= ============ ============ ==================
Layer     Routed um  Ohm/um    fF/um        setRC.tcl    setRC.tcl
                                            ohm/um       fF/um
========= ========== ========= ============ ============ ==================
Metal2    639,036    0.453     0.157        2.535        0.169
Metal3    1,108,832  0.446     0.190        1.543        0.183
Metal4    719,326    0.441     0.185        0.631        0.166
Metal5    1,053,730  0.441     0.170        0.684        0.086
signal    3,520,924  1.181     0.177        2.073        0.173
clock     214,080    2.635     0.126        2.486        0.145
========= ========== ========= ============ ============ ==================

Vias are set to the kit's values (20 ohms for ``Via1`` to ``Via4``, 4 ohms for
``TopVia1``, 2.2 ohms for ``TopVia2``). Metal1 carries no routed wire and keeps
the platform's values. The values are those of the slow corner and serve
every corner. Set by corner (``set_layer_rc -corner``), with the fast corner
at 0.88/1.12 of the capacitance, the global-route estimate gave the slow
corner 127 fF on ``net9136`` against 183 fF with the same values set for all
corners, so the file sets no corner.

The final report now sets the kit's via resistances in the database before
its extraction (``flow/final_extraction.tcl``, run before the stock report),
and ``flow/final_report.tcl`` writes ``6_final_slow.spef`` and
``6_final_fast.spef`` with the capacitance scaled as sign-off scales it and
reads each into its corner.

Results
-------

Each comparison takes sign-off's worst 100 setup endpoints of the level and
times the worst path to each in the flow's own session
(``scripts/rc_compare.py``, which runs ``scripts/rc_paths.tcl`` in the layout
tool with the level's settings and the partition's real timing views). The
difference is the flow's slack less sign-off's, so a positive one is the
flow being optimistic.

========= ================= ======== ======== ======== ======== ========== ===========
Level     Flow slack        Worst    Mean     Worst    Spread   Slack      Shared
                            (flow)   diff.    diff.             correl.    worst 100
========= ================= ======== ======== ======== ======== ========== ===========
sme_part  global, before    +0.478   -0.028   -0.096   0.050    0.46       89
sme_part  global, after     +0.234   -0.043   -0.336   0.110    0.54       50
sme_part  final, before     +0.464   -0.005   +0.069   0.023    0.90       97
sme_part  final, after      +0.401   -0.035   -0.102   0.034    0.86       72
sme_top   global, before    +0.399   +0.212   +1.385   0.393    -0.60      60
sme_top   global, after     +0.320   -0.021   +0.299   0.118    -0.04      68
sme_top   final, before     +0.501   +0.103   +0.446   0.148    -0.42      80
sme_top   final, after      +0.118   -0.057   -0.081   0.016    0.99       96
========= ================= ======== ======== ======== ======== ========== ===========

Sign-off's worst of these endpoints is +0.486 ns on the partition and
+0.146 ns on the top. "Shared" counts the flow's own worst 100 endpoints that
are among sign-off's. The per-endpoint slacks of both levels are in
``runs/correlation.csv``.

Nets on these paths, flow over sign-off (mean ratio, and correlation). Long
nets have 20 fF of wire or more at sign-off's slow corner.

========= ================= ============== ============== ============== ==============
Level     Flow parasitics   Long C         Long R         Short C        Short R
========= ================= ============== ============== ============== ==============
sme_part  global, before    0.83 (0.967)   0.75 (0.853)   1.15 (0.975)   0.35 (0.870)
sme_part  global, after     1.05 (0.972)   1.11 (0.933)   1.18 (0.981)   1.43 (0.926)
sme_part  final, before     0.89 (0.999)   0.41 (0.882)   1.04 (0.998)   0.15 (0.944)
sme_part  final, after      0.99 (0.999)   1.00 (1.000)   1.17 (0.998)   1.00 (1.000)
sme_top   global, before    0.84 (0.919)   0.66 (0.702)   1.11 (0.974)   0.31 (0.917)
sme_top   global, after     1.05 (0.996)   1.06 (0.771)   1.13 (0.980)   1.32 (0.948)
sme_top   final, before     0.89 (1.000)   0.32 (0.930)   1.04 (0.999)   0.14 (0.971)
sme_top   final, after      1.00 (1.000)   1.00 (1.000)   1.16 (0.999)   1.00 (1.000)
========= ================= ============== ============== ============== ==============

The output unit's path now reads +0.118 ns in the final report (sign-off
+0.146) and +0.329 ns at global route (+0.960 before, then from the input
``m_depth_tready``). Its net ``net9136`` (``rebuffer9144/X``), flow against
sign-off's 201.5 fF and 1,340 ohms:

================= =========== ==========
Flow parasitics   fF          Ohms
================= =========== ==========
global, before    109.4       667
global, after     182.5       529
final, before     180.5       433
final, after      202.2       1,333
================= =========== ==========

The final report on the top now gives::

   setup_wns_slow_ns 0.120
   hold_wns_slow_ns 0.200
   setup_wns_fast_ns 2.060
   hold_wns_fast_ns 0.070

Timed with sign-off's own extraction in the flow's session, the same 100
paths differ from sign-off by -0.001 ns on average on the top (-0.008 ns on
the partition, at most -0.013 ns). The constraints and the timer therefore
agree, and what is left in the final report is the extraction engine's
short-net capacitance.

At global route the top is no longer optimistic on average, but single paths
still read up to 0.3 ns better than sign-off, because the global routes of
some long nets are shorter and have fewer vias than the detailed routes. The
partition, whose paths are mostly short nets, now reads up to 0.34 ns worse
than sign-off there, because the estimate gives short nets 1.18 times the
capacitance and 1.43 times the resistance. Judge a closure idea at global
route by its effect on the top's long nets, and keep about 0.3 ns of doubt
on single paths.

Settings
--------

The layer values reach placement, clock tree, global route and the final
report through ``LAYER_PARASITICS_FILE``, which this flow's ``load.tcl`` and
``open.tcl`` read. The ``SET_RC_TCL`` variable is listed in the flow's
variables but read by no script. Each level's ``config.mk`` needs, under
Placement::

   export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

and under Finish, before ``POST_FINAL_REPORT_TCL``::

   export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_extraction.tcl

The Makefile must add ``layer_rc.tcl`` to ``PLACE_SCRIPTS`` and
``final_extraction.tcl`` to ``FINISH_SCRIPTS``, so that the stage signatures
cover them. ``RCX_RULES`` cannot be set from a design's ``config.mk``, because
the platform sets it with ``=`` after the design's settings.

What was run
------------

* The fit, on both levels' ``6_final.def`` and signoff-6's slow extraction.
* ``scripts/rc_compare.py`` on both levels, before and after, for the
  global-route estimate on ``5_1_grt.odb`` and for the final report.
* The final report (``do-6_report``) of both levels on the release
  ``6_1_fill.odb``, with the settings above, in a build folder of its own. It
  took 5 s and 10 s. Its ``6_final.spef`` now has 0.996 of the sign-off's total
  resistance on both levels.

The layout was not rebuilt. Placement, clock tree and routing with the new
values will repair against more wire on long nets and will change the
layouts, so these figures hold for the release layouts only. Hold at the fast
corner and the shift mode were not compared.

Left as they were
-----------------

* The stock report's metric (``finish__timing__setup__ws``) still reads the
  nominal extraction in both corners (+0.488 ns on the top). The stage summary
  of the final report has the scaled figures.
* The partition's timing views are made from the nominal ``6_final.spef`` at
  every corner, and the top's sign-off times the partition by them.
* The route checks source ``setRC.tcl`` before their own extraction, so they
  still have 2 ohm vias and the nominal capacitance at both corners.
* The detailed placement step of the stock flow sources ``setRC.tcl``
  whatever ``LAYER_PARASITICS_FILE`` names. No timing follows in that step.
* Synthesis reads the platform's ``setRC.tcl`` as before.
