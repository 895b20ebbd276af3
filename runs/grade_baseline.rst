Release 1.2 at the 180 MHz grade
================================

The release layouts of both levels (run signoff-6 of commit 8012575) were
timed at 5.555 ns with the grade's constraints before any change, so that
every later change of the RTL or the floorplan has a measured reason. The
sign-off command ran its ``slack`` and ``clocks`` groups on the
configurations ``sme_part_180`` and ``sme_top_180`` (run base-180), and
``scripts/flat_timing.py --grade 180`` timed the top flat on the extraction
of that run.

=============================== ============= ============ ==================================
Session                         sme_part      sme_top      Flat top, four partitions
=============================== ============= ============ ==================================
Setup, func, slow               -0.410 ns,    -0.750 ns,   -0.748 ns
                                199 ends      822 ends
Setup, func, typical            -0.044 ns     passed       not timed
Hold, func, fast                +0.067 ns     +0.079 ns    passed
Top port output setup           n/a           -0.129 ns    n/a
Partition view's minimum period n/a           -0.432 ns    n/a
Partition port budgets          n/a           n/a          794 of 794 within the grade's table
Clocks group                    passed        passed       n/a
=============================== ============= ============ ==================================

Hold and the shift mode do not depend on the functional period, apart from
the ``scan_in`` row that the grade's table moves, and they pass. The top's
minimum-period miss is the partition's timing view, which carries the
partition's own worst path, so it closes with the partition.

Failing endpoints by class
--------------------------

``scripts/path_classes.tcl`` lists every endpoint of the slow functional
session below zero, and ``scripts/path_classes.py`` sorts them by the class
of their start and end points. The top is timed with the partitions as
macros, as the sign-off times it.

======== ============================== ========= ========== ===========================================================
Level    Class                          Endpoints Worst (ns) Worst path
======== ============================== ========= ========== ===========================================================
sme_part lanes and winner               107       -0.410     ``g_lane[2].u_lane.delayed[2][1]`` to ``u_winner.st_b[2][16]``
sme_part row-copy stages (port)         64        -0.384     ``dsp_left_data[21]`` to ``u_rowbuf.left_write_data[21]``
sme_part drain                          28        -0.199     ``u_drain.div_remainder[3][0]`` to ``u_drain.div_remainder[4][10]``
sme_top  output unit                    66        -0.750     ``u_output.current[0]`` to ``u_output.m_tdata[24]``
sme_top  normalizers, divider           684       -0.466     ``u_norm_left.divisor[15]`` to ``u_norm_left.g_divider[3].u_divider.rem_b[2]``
sme_top  normalizers, energy sum        6         -0.281     ``u_norm_right.square_3[67]`` to ``u_norm_right.energy_4[23]``
sme_top  ports                          33        -0.230     ``m_depth_tready`` to ``u_output.m_tdata[10]``
sme_top  normalizers, numerators        21        -0.229     ``u_norm_right.u_isqrt.root[3]`` to ``u_norm_right.numerator_11[132]``
sme_top  memory read and inputs         4         -0.149     ``u_norm_left.valid[15]`` to the left staging memory's ``A_MEN``
sme_top  normalizers, squares           9         -0.076     ``u_norm_left.mag_2[2]`` to ``u_norm_left.square_3[21]``
sme_top  row-copy stages                2         -0.047     ``u_dispatch.east_left_data[55]`` to ``u_part_se/dsp_left_data[55]``
======== ============================== ========= ========== ===========================================================

The classes and their causes:

* Normalizers. The divider takes two quotient bits a stage, and its
  ``divisor`` register drives all eight dividers of a normalizer. The
  eight-square sum and the numerator stage behind the root follow. Their
  latency is free, so these are RTL changes.
* Partition lanes and winner. The lanes' delayed scores and the bank's
  captured record meet in the winner's first compare stage, and the pass
  control's ``lane_last`` fans out to every lane. The drain's divider steps
  follow. These are RTL changes within the winner's odd distance and the
  pass overhead.
* Output unit. Its worst path runs twice across the band below the right
  staging pair, and ``m_depth_tready`` reaches the load enables of the
  output and spare registers (about 70 flip-flops) from the east edge.
  These are placement matters: the unit's logic, its output and spare
  registers and the enable tree belong beside the east pins.
* Row copy. The partition's ``dsp_left_data`` budget of 4.8 ns leaves the
  row buffer's write register 0.755 ns at 5.555 ns, which its input path does
  not meet, and in the flat run the stage from ``u_dispatch.east_left_data``
  into ``u_part_se`` misses by 0.022 ns. The stage must be shortened at the
  spine, and the grade's rebudget then tightens the row.
* Memory inputs. The staging memories' enables from the normalizers'
  valid bits miss by up to 0.149 ns, with the memory clock 0.866 ns early.

Flat timing
-----------

The flat run passed 826 checks and failed 2: setup of the design
(-0.748 ns, the output unit) and the ``dsp_left`` group (-0.022 ns,
``u_dispatch.east_left_data[55]`` to ``u_part_se/u_rowbuf.left_write_data[55]``).
Every partition port lies within the grade's starting table in all four
instances. The closest rows are ``dsp_left_addr[7]`` of ``u_part_se``, 0.018 ns
inside its 2.5 ns maximum, and ``dsp_left_data[47]`` of ``u_part_sw``, 0.069 ns
inside its 0.1 ns minimum.

What was not run
----------------

Only the timing groups ran. The endpoint lists are of the slow functional
session of each level, not of the typical corner, and the flat run's own
paths were not sorted by class.
