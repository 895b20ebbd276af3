Port reference gap on s_left_tready
===================================

The top's port delays count from a reference register, the spine register
whose clock arrives nearest to the spine's mean clock arrival
(``at_mean_arrival`` in ``constraints/sme_top_180_func.sdc``, line 39, from
the sign-off command's SDC procedures in ``/opt/signoff/sdc.tcl``). In the
release run signoff-9 of 57b9d4d, at the 5.555 ns clock, the output path
from ``u_reset_sync.stage2`` to ``s_left_tready`` has -0.124 ns of setup
slack in the flat timing check and +0.093 ns in the port check of the
sign-off run ``sme_top_eco_180``. Both are setup at the slow corner
(``slow_1p08V_125C``) in the functional mode. This record accounts for the
0.217 ns between them.

File names below are relative to the run's build folder. Flat timing files
are in ``checks/flat_timing_180/`` and sign-off files in
``signoff/sme_top_eco_180/timing/func/slow_1p08V_125C/`` unless a longer
path is given.

Cause
-----

Both checks take the mean at the slow corner over the spine's own
registers, with the partitions as macros, and count each register at the
midpoint of its early and late clock arrival, derates included. The
registers counted differ a little. The flat check's spine session runs in
the layout tool, which links the netlist from Liberty alone. The SRAM's
Liberty file does not mark it as a macro, so the four SRAM clock pins
(about 1.63 ns) are counted, and the eight scan lockup latches are left out
because only rising-edge flip-flops count. The sign-off reads the database,
leaves the partitions and the SRAMs out as block masters, and counts the
lockup latches at their own active edge, which is the falling one. With a
per-register difference of 0.4 ps on average between the two timers, the
flat mean is 2.801848 ns over 6,594 clock pins and the sign-off mean is
2.802936 ns over 6,598.

The nearest register is therefore ``u_norm_left.g_divider[2].u_divider.rem_b[10]``
in the flat check and ``u_norm_right.pixel_1[54]`` at sign-off. At sign-off
the two lie 0.16 ps apart, so the choice is a near tie. In either timer
the two registers' arrivals, early and late, lie within 0.6 ps of each
other, but the launch
register shares more clock path with ``pixel_1[54]``, below the right
normalizer's clock gate, than with ``rem_b[10]``, below the left one's. The
common path pessimism removed is 0.093 ns against the former and 0.065 ns
against the latter. Timed by the layout tool against ``pixel_1[54]``, the
path gives -0.095 ns, which is 0.029 ns of the gap.

The other 0.187 ns comes from the side of the reference pin's arrival that
each timer takes. The layout tool starts the output's required time from
the early arrival at the reference (derate 0.95) and adds back the
pessimism common to the launch clock. The sign-off's timer, OpenROAD's
OpenSTA, takes the late arrival (derate 1.05), the same side as the launch,
so no pessimism is removed. Both take the launch clock late at
``u_reset_sync.stage2`` (2.955 ns), 0.2 ns of setup uncertainty and the
constraints' 2.6 ns output delay. Note that the flat check's log prints the
reference's late arrival (``2.942 ns from the edge``), while its path uses
the early one. The usual setup convention times the capture clock early,
as the flat check does.

The partitions' representation plays no part. The launch register, the
reference registers and the whole data path lie in the spine, and the
layout tool gives the same clock arrivals to 6 digits and the same slack
to 4 digits with the partitions as their Liberty views as with their
netlists and extraction. The two timers read the spine alike within about
1 ps. The reason that release 2.1's row ``flat-timing-setup-func`` of
``signoff/pending`` gave (the reference falling below a normalizer's clock
gate) covers only the 0.029 ns of the reference choice.

Slack terms
-----------

Figures to 6 digits come from the re-runs described below, each of which
reproduced the run's slack. The run's own files give them to 3 digits.

.. list-table::
   :header-rows: 1

   * - Term
     - Flat timing (ns)
     - Read from
     - Sign-off (ns)
     - Read from
   * - Capture edge
     - 5.555000
     - ``func_slow.sdc``:10
     - 5.555000
     - ``effective.sdc``:8
   * - Clock at reference pin
     - +2.661759, early at ``rem_b[10]``
     - ``func_slow.misses``:54, ``flat_path.log``:213
     - +2.943082, late at ``pixel_1[54]``
     - ``signoff_path.log``:204
   * - Common path pessimism removed
     - +0.064758
     - ``func_slow.misses``:56, ``flat_path.log``:215
     - 0.000000
     - ``signoff_path.log``:206
   * - Setup uncertainty
     - -0.200000
     - ``func_slow.sdc``:11
     - -0.200000
     - ``effective.sdc``:9
   * - Output delay
     - -2.600000
     - ``func_slow.sdc``:377
     - -2.600000
     - ``effective.sdc``:375
   * - Required time
     - 5.481517
     - ``func_slow.misses``:58, ``flat_path.log``:216
     - 5.698082
     - ``signoff_path.log``:207
   * - Launch clock at ``stage2``, late
     - 2.955356
     - ``func_slow.misses``:11, ``flat_path.log``:95
     - 2.955407
     - ``signoff_path.log``:82
   * - Clock to output and data path
     - 2.649665
     - difference of the rows around it
     - 2.649231
     - difference of the rows around it
   * - Data arrival
     - 5.605021
     - ``func_slow.misses``:51, ``flat_path.log``:134
     - 5.604638
     - ``signoff_path.log``:121
   * - Slack
     - -0.123506
     - ``func_slow.misses``:64, ``func_slow_flat.log``:16
     - +0.093444
     - ``signoff/sme_top_eco_180/report.json``:1435, ``sta.tsv``:3376

The gap splits as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Slack (ns)
     - Change (ns)
     - Read from
   * - Flat timing, ``rem_b[10]``, early capture with pessimism removed
     - -0.123506
     -
     - ``flat_path.log``:222
   * - Reference ``pixel_1[54]`` instead
     - -0.094697
     - +0.028809
     - ``flat_pixel.log``:226
   * - Late capture, no pessimism removed (2.942515 - 2.662275 - 0.093049)
     - +0.092494
     - +0.187191
     - ``flat_pixel.log``:13 and 219, computed
   * - Sign-off timer's reading of the spine (reference +0.000567, data
       arrival +0.000383)
     - +0.093444
     - +0.000950
     - ``signoff_path.log``:121, 216
   * - Gap
     -
     - +0.216950
     -

The mean and the reference on each side:

.. list-table::
   :header-rows: 1

   * - Item
     - Flat timing, spine session
     - Sign-off
   * - Netlist
     - ``layout/final.v`` linked from Liberty, partitions as
       ``sme_part/views/sme_part_slow.lib``
     - ``layout/final.odb``, same partition view
   * - Clock pins in the mean
     - 6,590 flip-flops and 4 SRAM ``A_CLK``
     - 6,590 flip-flops and 8 lockup latches (``GATE_N``, falling edge)
   * - Left out
     - partitions (Liberty macro), lockup latches, clock gates
     - partitions and SRAMs (block masters), clock gates
   * - Mean (ns)
     - 2.801848 (``spine_sinks.log``:11, 2.802 in ``func_slow_spine.log``:10)
     - 2.802936 (``signoff/sme_top_eco_180/report.json``:1776, ``sta.tsv``:58452)
   * - Reference pin
     - ``rem_b[10]$_DFF_P_/CLK`` (``func_slow_spine.log``:10, ``func_slow.sdc``:377)
     - ``pixel_1[54]$_DFF_P_/CLK`` (``sta.tsv``:58451, ``effective.sdc``:375)
   * - Reference early and late (ns)
     - 2.661757 and 2.941942 (``spine_sinks.log``:13)
     - 2.662789 and 2.943083 (``signoff_path.log``:216)

Against the sign-off's own figures, leaving out the lockup latches moves
the mean +0.04 ps, the layout tool's latencies -0.42 ps and the SRAMs
-0.71 ps, 1.09 ps in all.

The capture side of each path report:

.. code-block:: text

   checks/flat_timing_180/func_slow.misses
                        2.662    8.217   clock network delay (propagated)
                       -0.200    8.017   clock uncertainty
                        0.065    8.082   clock reconvergence pessimism
                                 8.082 ^ u_norm_left.g_divider[2].u_divider.rem_b[10]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
                       -2.600    5.482   output external delay

   signoff_path.log (sign-off inputs, OpenROAD)
                0.064577    0.000970    8.498082 ^ u_norm_right.pixel_1[54]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
                           -0.200000    8.298082   clock uncertainty
                            0.000000    8.298082   clock reconvergence pessimism
                           -2.600000    5.698082   output external delay

Re-runs
-------

The re-runs ran in a scratch folder outside the build, with 4 threads, and
their logs are not kept.

* ``signoff_path.log``: OpenROAD 26Q2 on the sign-off session's inputs
  (``layout/final.odb``, ``parasitics/slow_1p08V_125C.spef`` read before and
  after the constraints, the same three Liberty files, the constraints of
  57b9d4d, propagated clock, on-chip variation), then ``report_checks -to
  s_left_tready``. It gives +0.093444 ns and picks ``pixel_1[54]``.
* ``spine_sinks.log``: the layout tool on the flat check's spine session
  inputs, listing every register that the mean counts.
* ``flat_path.log``: the layout tool on the flat load of
  ``flow/flat_load.tcl`` with ``checks/flat_timing_180/func_slow.sdc``. It
  gives -0.123506 ns.
* ``flat_pixel.log``: the same with the reference pin changed to
  ``pixel_1[54]``.

Not read or checked
-------------------

The sign-off run keeps no path report of this output, because ``setup.rpt``
holds only the five worst paths of each path group and this one is not
among them. The sign-off's capture
clock, pessimism and data arrival therefore come from the re-run, not from
the run itself. The sign-off command's own session wrappers were not used
in it. The timers' sources were not read, so the side that each takes at a
reference pin is known from their reports alone. The per-register
difference of up to 1 ps between the two timers was not traced. Only this
path was compared, for setup at the slow corner in the functional mode at
5.555 ns. The other outputs, hold and the 155 MHz grade were not looked at.
