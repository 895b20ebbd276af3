The spine closed against the partition's port budgets
======================================================

In the flat run of signoff-4 (release 1.0) the spine missed seven of the
partition's functional budgets, by up to 1.283 ns, while the flat slack of
every path stayed positive. The top had been placed, repaired and routed
against the partition's real timing views, so its tools saw the slack that
the partition leaves behind each budget and spent it. The partition could
then not be implemented again within its own budgets without failing the
block.

The top's stages from the floorplan to routing now time the partition by a
budget model (``scripts/budget_model.py``, made in the partition's views
stage). Each input pin of the model has a setup and a hold check, and each
output an early and a late clock-to-output delay, that put the pin exactly
at its budget against the partition's reference register. The budgets come
from the partition's constraints as the timer writes them back, so none is
typed a second time. The finish, the sign-off, flat timing and the block's
views keep the real timing views. The method is described in the
integration notes, "Partition port budgets".

Runs
----

Both trials are the top's flow on the partition of signoff-4, each from
synthesis to detailed routing, with flat timing on the sign-off command's
extraction of the routed top.

=========== ======================================= ========= ======== ========= ============
Run         Model                                   Overflow  WNS      Flat      Budgets
                                                    (edges)   (ns)     setup     missed
                                                                       (ns)      (func)
=========== ======================================= ========= ======== ========= ============
signoff-4   real timing views                       59        +0.400   +0.323    7 groups
trial-c1    budget model, setup 0.3 ns tighter      99        +0.200   +0.164    none
trial-c2    budget model, setup 0.1 ns tighter      46        +0.160   +0.129    none
signoff-5   as trial-c2, from a clean clone         46        +0.160   +0.129    none
=========== ======================================= ========= ======== ========= ============

signoff-5 is the release run of 0e2e841, whose layouts and flat figures
equal trial-c2's.

WNS is the flow's final report with the real views, setup at the slow
corner. The model's setup side is tighter than the budgets because the
sign-off's slow extraction gives the long nets across the spine 12% more
capacitance than the flow's. On the layout of signoff-4 the model read the
seven misses 0.02 to 0.27 ns smaller than flat timing did, the most at
``dsp_left_addr[7]`` of ``u_part_se``, whose net ran 1.3 mm on two
``sg13g2_inv_1``. With the repaired nets the difference is below 0.1 ns:
in trial-c2 the tightest port, ``scan_out[1]``, is 0.028 ns inside its
budget in flat timing. The margin of 0.3 ns (trial-c1) took the top's
global route from 59 to 99 overflowing edges, because the repair of the
spine's own paths around the right staging pair worked harder. Margins of
0.15 and 0.2 ns, tried at global route only, gave 127 and 84 edges, and no
margin gave 49. The margin of 0.1 ns (trial-c2) is kept.

Seven groups before and after
-----------------------------

The outside delay in ns of each group's worst bit, functional mode, setup at
the slow corner, in every instance. signoff-4 is the release run of 1.0,
signoff-5 the top with the budget model (trial-c2 gave the same figures).

=================== ======== ============== ============== ============== ==============
Port                Budget   ``u_part_sw``  ``u_part_nw``  ``u_part_se``  ``u_part_ne``
=================== ======== ============== ============== ============== ==============
``rst_n``           3.7      3.429, 1.518   2.701, 1.561   4.812, 1.767   3.815, 3.154
``dsp_left_addr``   2.5      1.768, 1.656   1.184, 1.040   3.783, 1.854   3.709, 1.783
``res_credit``      2.0      2.486, 1.299   1.415, 0.994   1.139, 1.097   1.092, 1.019
``dsp_left_valid``  2.0      2.102, 1.486   1.496, 0.984   2.400, 1.266   1.759, 1.030
``cmd_valid``       2.0      2.180, 0.958   0.881, 0.878   1.154, 1.083   0.768, 1.010
``scan_out``        4.3      3.467, 4.272   3.898, 4.256   3.815, 3.909   4.336, 3.809
``dsp_right_addr``  3.8      2.293, 2.214   1.410, 1.296   3.802, 2.681   3.694, 2.596
=================== ======== ============== ============== ============== ==============

Each cell gives signoff-4, then signoff-5. ``scan_out`` moved closer to its
budget in the west instances (4.272 and 4.256 ns), because its nets to the
top's ``scan_out`` ports were made longer to serve the others, and stays
inside it.

Causes and what moved
---------------------

The paths below are from the routed top of signoff-4 with the budget model
(slow corner, the flow's extraction), with each cell's position in um.

``rst_n``. The top's reset synchronizer sat in the middle of the spine and
drove all four partitions and the spine's registers on one serial chain of
25 buffers and the test-mode mux, which reached ``u_part_se`` last, from
the spine's east end:

.. code-block:: text

   2.706 ^ u_reset_sync.stage2$_DFF_PN0_/CLK          @(1373,1157)
   3.091 ^ u_reset_sync.stage2$_DFF_PN0_/Q            @(1373,1157)
   3.638 ^ _26751_/X (sg13g2_mux2_2)                  @(1382,930)
   5.374 ^ rebuffer11404/X (sg13g2_buf_8)             @(2316,1319)
   7.220 ^ rebuffer11422/X (sg13g2_buf_8)             @(2595,1187)
   7.405 ^ fanout15244/X (sg13g2_buf_2)               @(2614,987)
   7.406 ^ u_part_se/rst_n (sme_part)

With the budget model the repair gives each partition's reset its own
branch after the test-mode mux, four ``sg13g2_inv_8`` across the spine to
``u_part_se``, and the synchronizer moved to the south-west (1047, 964).
The outside delay of ``u_part_se`` fell from 4.812 to 1.767 ns.

``dsp_left_addr`` and ``dsp_right_addr``. The dispatcher's registers for
the east pair (``u_dispatch.east_left_addr``, ``east_right_addr``) sit
beside the left staging pair, which feeds them, about 1.3 mm from the east
instances' pins. One net serves both east instances, and it ran on
single-strength inverters:

.. code-block:: text

   2.763 ^ u_dispatch.east_left_addr[7]$_DFFE_PP_/CLK  @(1136,1281)
   3.931 ^ u_dispatch.east_left_addr[7]$_DFFE_PP_/Q    @(1136,1281)  0.187 pF
   4.957 v rebuffer7338/Y (sg13g2_inv_1)               @(1982,1289)
   6.092 ^ rebuffer7339/Y (sg13g2_inv_1)               @(2384,1293)  4 loads
   6.114 ^ u_part_se/dsp_left_addr[7] (sme_part)

Now the register drives a nearby ``sg13g2_inv_2`` and an ``sg13g2_inv_4``
that splits to both east instances at (1732, 1312); the register stays in
place, because the staging pair's read data also binds it. The shared net
itself stays, since one register serves both instances of a column by the
RTL, and both now meet the budget, so no RTL change was made.

``res_credit``, ``dsp_left_valid`` and ``cmd_valid``. Each is one register
of the output unit or the dispatcher that drives several instances, and
each ran on one or two small buffers across the spine (``res_credit`` from
(2120, 1304) to ``u_part_sw`` at the west edge through two
``sg13g2_inv_2``, 1.3 ns of wire). The repair now drives each from a
strong first stage with repeaters every 280 um (``res_credit``: six
``sg13g2_inv_4``).

``scan_out``. The path from ``u_part_ne``'s ``scan_out[1]`` to the top's
``scan_out`` port ran on two ``sg13g2_buf_2`` across the spine, 0.036 ns
over the budget. It now runs on ``sg13g2_inv_16`` and ``sg13g2_inv_8``
repeaters, with two hold buffers in front of the port. (An earlier version
of this record had the path end at a lockup latch. The latches stand only
ahead of the partitions' ``scan_in``; since release 1.2 a tail of spine
flip-flops beside the pin takes ``scan_out``, ``shift_budgets.rst``.)

The budget check
----------------

``make flat-timing`` in signoff-5 compares 796 port checks (201 ports, both
modes, setup and hold, worst instance) with the budgets: 791 lie within and
the 5 shift-mode misses of ``scan_in``, ``scan_out`` and ``rst_n`` are let
through by the pending list. The closest functional ports:

.. code-block:: text

   func hold: closest within, dsp_right_data[8] in u_part_nw, 0.077 ns inside 0.150 ns
   func setup: closest within, scan_out[1] in u_part_sw, 0.028 ns inside 4.300 ns
   832 passed, 0 failed

The same check on the layouts of signoff-5 with
``FLAT_TIGHTEN="rst_n=0.5"``, which makes that port's budgets 0.5 ns tighter
than the constraints (3.2 ns setup, 0.9 ns hold), fails as it should. Its
setup stays 0.046 ns inside the tighter budget:

.. code-block:: text

   TIGHTENED: the budgets of rst_n are 0.500 ns tighter in this run than the constraints give
   FAIL flat-budget-func-hold-rst_n: outside 0.489 ns in u_part_sw against the budget 0.900 ns (0.411 ns below)
   831 passed, 1 failed

A run on trial-c2 with ``res_valid`` tightened as well failed on it in both
checks.

Global route
------------

The overflow of signoff-5 (as trial-c2) is at the same place as in signoff-4, the
north-east corner of the right staging pair's upper memory, with 22 of its
46 edges in the 50 um square at (2400, 1250). The congestion report names
the right normalizer's dividers, the output unit's buffers and the
dispatcher's ``right_data_2`` registers, whose logic lies partly in the
band above the pair and partly east of it, so that their nets turn into the
corridor beside the channel mouth. Its count stays on the pending list,
below signoff-4's 59.

Not checked
-----------

The margin's three settings between 0.1 and 0.3 ns that were only routed
globally were not carried to flat timing. The shift mode's budgets of
``scan_in``, ``scan_out`` and ``rst_n`` were missed in this run and were
met or held in release 1.2 (``shift_budgets.rst``).
