Integration notes
=================

The engine is delivered as the hardened block ``sme_top``, which holds the
spine and four placed instances of the hardened partition ``sme_part``. This
document gives you what the chip top needs beyond the interface: the views,
the constraints and the partition's port budgets.

Views
-----

``make`` builds every view from a clean checkout. They are written under
``build/`` and are not kept in the repository.

======================= ==========================================================
View                    File
======================= ==========================================================
Netlist                 ``build/sme_top/results/ihp-sg13g2/sme_top/base/1_2_yosys.v`` (synthesized)
Partition abstract      ``build/sme_part/views/sme_part.lef``
Partition timing        ``build/sme_part/views/sme_part_{slow,typ,fast}.lib``
Constraints             ``constraints/sme_top_func.sdc``, ``constraints/sme_top_shift.sdc``
======================= ==========================================================

Constraints
-----------

Each level has one SDC file a mode. The functional mode runs ``clk`` at
6.451 ns with 0.2 ns of setup and 0.05 ns of hold uncertainty, and 5% on-chip
variation on cells and nets, early and late. The shift mode runs it at 50 ns
with ``scan_en`` and ``test_mode`` held high. Port delays count from the mean
clock arrival at the level's registers.

Top port budgets:

=================== ============== =============== ===========================================
Ports               Input (ns)     Output (ns)     Reason
=================== ============== =============== ===========================================
``s_*``             0 to 2.6       0 to 2.6        The DMA sits next to the block
``m_depth_*``       0 to 3.2       0 to 3.2        The post-filter is across the die
every port, shift   0 to 40%       0 to 40%        Scan shift at 20 MHz
=================== ============== =============== ===========================================

Partition port budgets
----------------------

One constraint set and one budget table hold for all four placed instances,
the mirrored north pair included. No instance has constraints of its own.
Every partition input is driven by a spine register and every output goes to
a spine register, so each budget splits one cycle between the partition and
the spine's wire.

=================== ============== =============== ===========================================
Ports               Input (ns)     Output (ns)     Reason
=================== ============== =============== ===========================================
``dsp_*``           0 to 2.2                       Row-copy register in the spine next to the pins
``cmd_*``           0 to 3.0                       The dispatcher can be 1.6 mm from an east partition
``res_credit``      0 to 3.0                       From the output unit, 1.6 mm from the west pair
``rst_n``           0 to 3.0                       From the top's reset synchronizer
``sts_*``                          0 to 3.0        To the dispatcher across the die
``res_*``                          0 to 3.0        To the output unit, 1.6 mm from the west pair
``scan_*``, test    0 to 2.6       0 to 2.6        Held in the functional mode
every port, shift   0 to 40%       0 to 40%        Scan shift at 20 MHz
=================== ============== =============== ===========================================

These budgets are the first table. They are revised once from the first flat
timing run of both levels, which records each port's worst slack over the
four placements before and after the revision.
