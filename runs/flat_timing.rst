Flat timing of both levels
==========================

``make flat-timing`` timed the routed top of commit 599f868 with its four
partition instances, each with the partition's own netlist and parasitics,
in both modes: setup at the slow corner and hold at the fast corner, one
corner a session. The parasitics are the flow's own extraction, one set for
both corners. This is the first flat run, which the rebudget of the
partition's ports starts from.

``make flat-timing`` has since changed its method, and the figures below are
not reproduced by it. It now reads both levels' sign-off runs, setup with
the slow corner's maximum-RC extraction and hold with the fast corner's
minimum-RC one, and the standard cells from the flow's platform, as the flow
and the sign-off command do. The top's port delays count from the mean clock
arrival at the spine's own registers, found with the partitions standing in
as macros as the sign-off command times the top, and no longer from the mean
over every register. On the sign-off layouts of 599f868 the new reference
moves the hold slack at the top's input ports by only 6 ps (at
``s_left_tdata[9]`` from 0.094 ns to 0.088 ns). The cell library moves it
far more: with the kit's later revision of the cells, the same run misses
hold by 0.088 ns at ``scan_in[1]``, and with the platform's it meets hold
with 0.080 ns to spare. The partition's per-port figures are in
``flat_ports.rst``.

=============== ================= =========== ====================
Mode, check     Worst slack (ns)  TNS (ns)    Failing endpoints
=============== ================= =========== ====================
func setup      +0.220            0           0
func hold       -0.024            -0.054      3
shift setup     +7.052            0           0
shift hold      -0.024            -0.078      8
=============== ================= =========== ====================

The worst setup paths lie inside the spine, in the normalizers' squares and
sums. The hold misses are at top input ports (``scan_in[1]``,
``s_left_tdata[9]`` and ``[27]``). Flat timing takes the port delays from
the mean clock arrival over every register of the block, the partitions'
included, and that mean lies later than the spine's own mean, which the
top's hold repair used. The sign-off run of the top, which times the
partitions by their Liberty views, passes hold. The misses are listed in
``signoff/pending``.

Worst slack of each partition port group over the four placements, in the
functional mode:

=============== ================ ============ ================ ============
Port group      Setup, slow (ns) Instance     Hold, fast (ns)  Instance
=============== ================ ============ ================ ============
``dsp_left``    1.430            u_part_se    0.292            u_part_nw
``dsp_right``   2.456            u_part_se    0.317            u_part_nw
``cmd``         2.749            u_part_se    0.425            u_part_nw
``sts``         3.859            u_part_sw    0.267            u_part_se
``res``         3.838            u_part_ne    0.157            u_part_sw
``res_credit``  2.359            u_part_sw    0.533            u_part_se
``rst_n``       1.754            u_part_se    1.096            u_part_nw
``scan``        0.857            u_part_nw    0.414            u_part_se
=============== ================ ============ ================ ============

Every partition port meets its budget in all four placements with at least
0.157 ns to spare. The rebudget has not been done yet.

Before the reset was bounded as an asynchronous input, this check also
failed the recovery of the top's reset synchronizer by 0.612 ns (rst_n timed
2.6 ns into the cycle, through a buffer tree).
