Reset gate ECO
==============

The reset gate ECO ANDs ``s_left_tready``, ``s_right_tready`` and
``m_depth_tvalid`` with ``rst_n`` on release 2.2's routed top, on the metal
layers alone (specification, "Handshake gates"). This record gives the
fault on release 2.2's layout, the trial reset-1, and the checks that CI
now runs on the top that ships. Trial reset-1 was built from the sources
of the release commit before it was made, on the start that ``make``
rebuilds from release 2.2: ``make eco2`` on a clean clone of 464b79d gave
the routed DEF and netlist of ``eco/handshake.sha256``, and the working
tree gave the same files (``make handshake-check``). The machine of this
trial was new, and its rebuilt release 2.0 and 2.1 layouts passed ``make
start-check`` and ``make range-check``.

The fault
---------

In release 2.2 the three handshakes come from their registers alone, which
the synchronized reset clears at the ends of its tree. ``make
eco2-reset-ports`` times, at each corner of the flow's extraction with the
constraints' loads and 5% derate, each handshake's latest fall after the
fall of ``rst_n`` against the earliest fall at any reset pin of the unit
behind it. It failed at all three corners:

================== ========== ============================ ====================== ==========
Handshake          Corner     Port low                     First reset pin        Margin
================== ========== ============================ ====================== ==========
``s_left_tready``  slow       5.636 ns                     3.021 ns               -2.625 ns
``s_right_tready`` slow       5.708 ns                     3.305 ns               -2.416 ns
``m_depth_tvalid`` slow       3.999 ns                     2.010 ns               -1.998 ns
``s_left_tready``  fast       2.332 ns                     1.310 ns               -1.027 ns
``s_right_tready`` fast       2.301 ns                     1.392 ns               -0.914 ns
``m_depth_tvalid`` fast       1.646 ns                     0.862 ns               -0.788 ns
================== ========== ============================ ====================== ==========

The typical corner lies between (margins -1.585, -1.457 and -1.214 ns).
The first reset pins are ``u_input_left.g_config.pending_disp[1]``,
``u_input_right.count[8]`` and ``u_output.res_credit[3]`` at every corner.
Release 2.1's gate took its reset term from the same tree, so it is not
known to meet the rule either, and it was not measured.

The change
----------

Every reset pin lies behind the synchronizer's clear and the tree, while
``rst_n`` reaches the spine's west edge first and runs east along the spine
in a trunk of six buffers to ``u_reset_sync``. Each handshake gate of
release 2.1 still stands beside its port, with the input that the handshake
ECO moved onto the register's net free to move again.
``scripts/eco_reset_gate.py`` follows the trunk from the port to the
synchronizer and moves that input onto the trunk net whose pins lie nearest
the gate:

================ ============ === ========== ========= ======================================
Port             Gate         Pin From       To        Trunk net, and its gate's distance
================ ============ === ========== ========= ======================================
s_left_tready    ``_26915_``  A   net7637    net15595  1,074 to 1,614 um along the spine, 22.7 um
s_right_tready   ``_26918_``  A   net7676    net15595  the same net, 415.8 um
m_depth_tvalid   ``_26919_``  A   net14661   net13183  beside the synchronizer, 374.2 um
================ ============ === ========== ========= ======================================

The stage (``flow/pin_move_stage.tcl``, shared with the handshake ECO)
loaded release 2.2's ``6_final.odb``, moved the three pins, took the wires
off the five changed nets, held the wires of the other 41,271 signal nets
and routed the five nets. It left no changed net unrouted and wrote an
empty router report:

.. code-block:: text

   start_cells 163242
   pin_moves 3
   nets_changed 5
   nets_held 41271
   cells 163242
   changed_nets_unrouted 0

Trial reset-1
-------------

The reset ports check on the ECO's layout, with the flow's extraction,
passed at all three corners (``make reset-ports`` with
``RESET_PORTS_SPEF_DIR`` on the flow's results). Each port now falls through
its gate's ``A`` input:

================== ================ ================ ================
Handshake          Slow             Typical          Fast
================== ================ ================ ================
``s_left_tready``  0.856 / 3.101 ns 0.550 / 1.984 ns 0.376 / 1.343 ns
``s_right_tready`` 0.996 / 3.385 ns 0.643 / 2.137 ns 0.435 / 1.426 ns
``m_depth_tvalid`` 1.387 / 2.090 ns 0.901 / 1.327 ns 0.619 / 0.896 ns
================== ================ ================ ================

Each cell gives the port's fall and the unit's first reset pin. The first
reset pins fall 0.03 to 0.08 ns later than in release 2.2, from the trunk's
added load.

The sign-off command, run by group on the trial's layout:

* ``frozen`` 7 of 7 against release 2.2's routed top: 0 cells added,
  removed, moved or resized, and 5 nets routed again.
* ``slack`` 42 of 42: setup +0.903 ns at 6.451 ns and +0.007 ns at
  5.555 ns, hold +0.077 ns, all as in release 2.2. ``electrical``,
  ``constrained``, ``sdc``, ``clocks``, ``exceptions`` and ``crossings``
  passed at both grades where run.
* ``equiv`` 6 of 6, ``rtl`` 7 of 7, ``bench`` 15 of 15 and ``coverage``
  3 of 3 on the RTL with all three patches.

The first configuration listed ``rst_n`` to the three ports as a crossing
of scheme ``other``. The command failed it, since its crossing search ends
at registers and no crossing matched the entry, and its ``reset`` scheme
passes with the gates in place, so the entry was taken out.

The flow's timer gives the paths from ``rst_n`` to the ports 2.51 ns
(``s_left_tready``) and 2.38 ns (``s_right_tready``) of the 3.4 ns that the
6.0 ns bound leaves after the output budget, at the slow corner.

The route checks of the shipped top (``make eco3-route-check``) passed 20
of 21 items and let through one known miss: setup at the slow corner of the
flow's extraction is -0.030 ns on the right normalizer's divider,
``low_a[4]`` to ``rem_b[6]``. Release 2.2's layout reads -0.032 ns on the
same path in the same check, and the sign-off's slack check of both
layouts gives +0.007 ns there. ``signoff/pending`` lists it with its figure.

Routed again globally from placement (``make eco3-congestion``), the
shipped top overflows 162 gcell edges, against 174 for release 2.2, 170
for release 2.1 and 15 for release 2.0.

Review
------

An independent review of the change (design review, rows L1 to L5) found
that the check's rule, the port's fall against the first reset pin, holds
the port and not its receiver. The DMA and the post-filter may sample a
handshake up to its output delay after it changes, and the units' first
reset pins fall sooner than that after the port:

================== ================= ================= =================
Handshake          Slow              Typical           Fast
================== ================= ================= =================
``s_left_tready``  0.355 ns          1.166 ns          1.633 ns
``s_right_tready`` 0.211 ns          1.106 ns          1.609 ns
``m_depth_tvalid`` 2.497 ns          2.774 ns          2.923 ns
================== ================= ================= =================

Each figure is the width of the window of ``rst_n`` falls in which a
receiver that takes the port with its whole output delay can see the
handshake high at an edge that finds its unit partly in reset (port's fall
plus output delay, less the first reset pin). ``make reset-ports`` now
prints this receiver's margin beside its verdict.

Trial reset-2 tried the cure that the review proposed: the synchronizer of
the top (a parameter of ``sme_reset_sync``, the partitions' instances
unchanged) also asserts on the clock, so that the spine's units enter reset
two edges after the fall. As a metal-only change the first stage's input
moved from its tie cell onto the trunk and both stages' clears onto that
tie net, eight nets in all. The reset ports check then passed with the
receiver's margin too, 3.05 to 5.42 ns at every corner, and the bench
passed 15 of 15. The four-state reset check failed: from an unknown start
the spine's synchronized reset stays unknown for two edges, and the
assertions of the staging and dispatch units and of the partitions, which
are disabled only by a low reset, fired on the unknown state:

.. code-block:: text

   ERROR: .../rtl/sme_staging.sv:93: staging write while the row is held or read
   ERROR: .../rtl/sme_dispatch.sv:291: copy or command to a partition before its first sts_idle
   11 passed, 1 failed

Mending that would change the partition's RTL, which the top's sign-off
must match to its own run, so the trial was dropped and L1 stays open. The
documents now require the DMA and the post-filter to take the same
``rst_n`` and ``rst_n`` to have no pulse shorter than its 4 edges (L3). The
gate input on ``rst_n`` stuck at 1 cannot be tested by scan, since in every
mode ``rst_n`` low also clears the register on the other input (L4). CI
runs the reset ports check on the flow's extraction (L5).

Checks in CI
------------

CI's gates now run on the shipped top, ``sme_top_eco3``, and on the
partition (``scripts/ci.sh``). Each new gate, or gate that now reads the
shipped top, was seen failing once on a broken input, in the working tree
of the release commit:

* ``make eco3-route-check``, with a copy of ``signoff/pending`` whose
  divider row reads -0.020 ns: ``FAIL flow-slack-sme_top_eco3-setup-func-slow:
  -0.030 ns, worse than the row's -0.020 ns``. With a router report of one
  marker: ``FAIL sme_top_eco3:routing:router_violations: 1 markers``. With
  no router report: ``FAIL sme_top_eco3:routing:router_violations: no
  report``.
* ``make reset-ports-flow``, on release 2.2's layout (``make
  eco2-reset-ports``): 0 of 3 corners passed, margins -0.79 to -2.63 ns.
* ``make eco3-four-state-reset``, with the patched ``sme_top.sv`` driving
  ``m_depth_tvalid`` unknown: ``FAIL sme_top m_depth_tvalid: unknown at 400
  of 400 edges``, 10 passed, 1 failed.
* ``make eco3-scan-flush``, with one spine scan flip-flop's scan input moved
  onto its data net in the ECO's netlist: ``FAIL sme_top chain 3: ... chain
  broken after 115 flops``, 9 passed, 1 failed.
* ``make eco3-equiv``, with ``_26919_/A`` tied to 0 in the ECO's written
  netlist: NOT-EQUIVALENT (exit 1).
* ``make eco-model``, with the patched model's confidence divided by 64
  instead of 128: 2 failed, 26 passed.
* ``make eco3-congestion``, with a copy of ``signoff/pending`` whose
  overflow row reads 150 edges: ``FAIL eco3-congestion: 162 gcell edges,
  pending at 150``.
* ``make flat-timing-ci``'s timing at 180 MHz on the shipped top's
  extraction, with ``rst_n``'s budgets 0.5 ns tighter (``FLAT_TIGHTEN``):
  ``FAIL flat-budget-func-hold-rst_n: outside 0.718 ns in u_part_ne against
  the budget 0.900 ns``, 827 passed, 1 failed.

The early run, lock, design, bench, mutants and coverage are the sign-off
command's own checks, which the project does not test. Before the gate was
moved, the equivalence checker proved release 2.2's layout netlist equal
to the RTL with the gate, since in logic without delays ``rst_n`` clears
the registers at once and the gate changes no function (row L2). The
equivalence proof therefore cannot show a missing gate; the frozen check's
five rerouted nets and the reset ports check do.

The CI dry run of the release commit e78c0d1, on a clean clone with an
empty HOME and beside the release run, passed 13 of 13 steps in 25.5
minutes: the sign-off groups 340 s, the flow 223 s, the three ECO stages
183 s, the scan flush 304 s, flat timing 165 s, the ECO's equivalence
177 s, the early runs 58 s and the rest under a minute each.
