Static drop in the flow's final report
======================================

The final report stage of each level (``6_report``) estimates the static
drop of VDD and VSS on the routed grid, so that you see at every build
whether the grid still holds. The estimate is not the design's figure. The
design's static-drop figure is the sign-off command's ``ir`` check, from the
sign-off run that ``runs/signoff.rst`` names by its commit (599f868, run
signoff-1).

How the estimate is made
------------------------

The stock report's own analysis is turned off by empty
``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` in each level's
``config.mk``. After the stage summary, ``flow/final_report.tcl`` solves each
net of ``DROP_NETS_VOLTAGES`` (VDD at 1.2 V, VSS at 0 V) at the slow corner
as follows:

=============== ================================================================
Setting         Value
=============== ================================================================
Sources         The level's supply pins, which are its top straps: TopMetal1
                at the partition, TopMetal2 at the top (``DROP_SOURCE_LAYER``)
Resistances     The kit's sheet and via resistances of its high-resistance
                corner, from its Magic extraction rules
                ``ihp-sg13g2-extract.tech`` (variants hrhc and hrlc), which
                ``sg13g2_tech.lef`` also gives
Activity        0.2 transitions a clock period on every net but the clocks,
                duty 0.5 (``DROP_ACTIVITY``)
=============== ================================================================

The report stops with an error if a supply net has pins on any other layer
than ``DROP_SOURCE_LAYER``. You find the result in ``6_drop.rpt`` and as
``drop_estimate_VDD_pct`` and ``drop_estimate_VSS_pct`` at the end of
``6_final_summary.txt``. The partitions carry no power in their timing
views, so at the top the estimate covers the spine's current alone. Their
current enters at their TopMetal1 pins, right under the TopMetal2 straps.

Cause
-----

Run route-1 (commit ea33fb7) reported 7.37% on VDD at the top, and the same
stock analysis gives 9.81% on signoff-1's top, where the sign-off command's
``ir`` check gives 0.12%. Two settings of the stock analysis made the
difference.

The solver takes the layer resistances that ``set_layer_rc`` gives its
corner, and the platform's ``setRC.tcl`` sets them to fits for signal wires.
Per square and per cut they come to the following. Note that the saved
databases hold these fits as their layer resistances too, because the
layout tool writes ``set_layer_rc`` into the technology.

=============== ============================ ===================
Layer           ``setRC.tcl`` (ohm)          Kit (ohm)
=============== ============================ ===================
Metal1          1.367                        0.135
Metal2          0.507                        0.103
Metal3          0.309                        0.103
Metal4          0.126                        0.103
Metal5          0.137                        0.103
Via1 to Via4    2.0                          20.0
TopVia1         0.4                          4.0
TopVia2         0.22                         2.2
=============== ============================ ===================

With no activity set, the inputs get 0.1 transitions a clock period and the
rest is propagated through the logic. At the top this settles at nearly the
same power for any input activity above zero (269 mW at 0.05 and 296 mW
at 0.2 on the current top), about ten times the spine's power on the workload, which
is some 30 mW (268.4 mW less four partitions at 59.7 mW, from
``runs/signoff.rst``).

The sources were not a cause. The stock call names no sources, but the
solver feeds a net at its pins whatever source type it is given. The
source types BUMPS, STRAPS and FULL all gave 0.80% on the current top.

Each cause alone, on signoff-1's top (drop of VDD / VSS):

=============== ============== ========= ===============
Resistances     Activity       Power     Drop
=============== ============== ========= ===============
``setRC.tcl``   propagated     315 mW    9.81% / 2.95%
kit             propagated     315 mW    2.28% / 1.45%
``setRC.tcl``   0.2            82.6 mW   0.63% / 0.28%
kit             0.2            82.6 mW   0.22% / 0.17%
=============== ============== ========= ===============

Results
-------

The final report stage ran on copies of three layouts: signoff-1's
partition and top, read from the DEF in the sign-off command's layout
folder, and the current build of the top, which has 161 TopMetal1 straps
along its spine. Drop of VDD / VSS:

============================= ================= ================= =============
Layout                        Stock report      Final report      Sign-off ir
============================= ================= ================= =============
route-1, top                  7.37% / 2.80%     not run           not run
signoff-1, partition          0.42% / 0.59%     0.08% / 0.10%     0.11% / 0.12%
signoff-1, top                9.81% / 2.95%     0.22% / 0.17%     0.12% / 0.12%
current build, top            0.80% / 0.80%     0.13% / 0.14%     not run
============================= ================= ================= =============

``6_drop.rpt`` of signoff-1's top::

    net     supply_v   power_w   drop_mv  drop_pct  sources
    VDD         1.20  8.26e-02      2.59      0.22       31
    VSS         0.00  8.26e-02      2.00      0.17       32
    Left out: u_part_ne, whose timing views carry no power.
    Left out: u_part_nw, whose timing views carry no power.
    Left out: u_part_se, whose timing views carry no power.
    Left out: u_part_sw, whose timing views carry no power.

With a source layer of TopMetal1 on the top, the stage stopped as it
should, with the error "VDD has pins on {TopMetal2}, not on TopMetal1
alone".

Not checked
-----------

* The stage ran with the stock Makefile on copies, with the new settings
  in a copy of each ``config.mk``. ``make finish`` of the project has not
  run with them.
* Route-1's layout is no longer kept, so its 7.37% was not solved again.
* The copies of signoff-1's layouts were timed with the functional
  constraints instead of the flow's own, so their timing lines are not
  comparable with the flow's.
* The activity of 0.2 is a stated assumption. It gives the spine about
  three times its power on the workload, and the partition about its own
  (60.1 mW against 59.7 mW). The power is the slow corner's, and the
  sign-off check takes the typical corner's.
* Current density is not judged.
