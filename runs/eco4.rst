Reset delay ECO
===============

The reset delay ECO puts 16 delay cells (``sg13g2_dlygate4sd3_1``) between
``rst_n`` and the top's reset synchronizer on release 2.3's routed top, so
that the units behind ``s_left_tready``, ``s_right_tready`` and
``m_depth_tvalid`` enter reset only after their receivers can see the
handshakes low. It also adds a CI gate on the router's report of every
route that lays wires of the shipped top.

The fault
---------

Release 2.3 ANDs each handshake with ``rst_n``, so the port falls before
the first reset pin of the unit behind it. The DMA and the post-filter,
however, sample the port as late as its output delay (2.6 ns, 3.2 ns on
``m_depth_tvalid``) before their edge, which is the clock at the port
budgets' reference register, less the setup uncertainty of 0.2 ns. On the
sign-off's extraction of release 2.3 (signoff-12), ``make reset-ports
RESET_PORTS_VARIANT=eco3`` with the receiver's view as its verdict fails at
every corner and both grades. The table gives, after the fall of
``rst_n``, the receiver's last view of the handshake (the port's latest
fall plus its output delay) and the earliest time at which a register of
the unit is in reset at a receiver's edge (its reset pin's fall less its
late clock, plus the reference's early clock, less the uncertainty):

================== ======== ========== ============== ==========
Handshake          Corner   Last view  Unit in reset  Margin
================== ======== ========== ============== ==========
``s_left_tready``  slow     3.456 ns   2.575 ns       -0.881 ns
``s_right_tready`` slow     3.593 ns   2.912 ns       -0.681 ns
``m_depth_tvalid`` slow     4.586 ns   1.582 ns       -3.004 ns
``s_left_tready``  fast     2.977 ns   1.008 ns       -1.969 ns
``s_right_tready`` fast     3.035 ns   1.104 ns       -1.931 ns
``m_depth_tvalid`` fast     3.821 ns   0.579 ns       -3.242 ns
================== ======== ========== ============== ==========

The typical corner lies between (-1.566, -1.475 and -3.156 ns). The units
enter reset through the synchronizer's clear, which fell 0.49 to 1.20 ns
after ``rst_n``, and its buffer tree.

The change
----------

The units must enter reset later, at every corner, while the handshakes
keep falling with ``rst_n``. The patch ``eco/reset_delay.patch`` puts a
chain of delay cells between ``rst_n`` and the synchronizer's input in
``sme_top``. The synchronizer's own test-mode bypass is tied off, and a
mux in the top selects ``rst_n`` itself in test mode, which is what
release 2.3's netlist already does, so test mode is unchanged.

``scripts/eco_reset_delay.py`` takes the 16 cells from the patched RTL's
synthesis and puts them ahead of ``rebuffer7247``, the buffer on
``net13183`` that drives the synchronizer's two clears and nothing else.
``flow/cell_add_stage.tcl`` placed each cell on the nearest run of filler
wide enough for it, starting beside the trunk net's driver at (2703.8,
895.9) um. The chain runs from (2709.1, 873.2) to (2577.6, 907.2) um, over
about 135 um of rows beside the synchronizer, with 77 fillers taken out
and 6 one-site fillers put in. Routing the 17 changed nets with every
other net held ended with no router violation. The router also moved
short Metal2 and Metal3 pieces of 7 neighbouring nets, one of them a clock
leaf, that crossed the new cells' pins.

The paths from ``rst_n`` are bounded at 6.0 ns and have no hold check.
The paths through the delay cells are slow on purpose, so both functional
constraint files give them a bound of their own, 13 ns, only where the
cells exist. Release 2.3 and the layouts before it therefore rebuild byte
for byte (``make reset-gate-check``). The bound follows from the release:
after the shortest reset at 180 MHz, 16.7 ns, the handshake registers must
have cleared before ``rst_n`` reopens their gates, and at the slow corner
they clear about 4 ns after the synchronizer's clear.

The chain's length was chosen on the flow's extraction with the check's
first form, which took the unit's clock skew: 14 cells left 0.39 ns on
``m_depth_tvalid`` at the fast corner and 16 left 0.89 ns, with the slow
corner's clear 11.8 ns after ``rst_n``, within the bound. More cells would
eat into the release margin at the slow corner.

Trial delay-1
-------------

Trial delay-1 is ``make eco4`` on the work that became 4eee542, with the
sign-off command's groups that need no partition run (lock, design, size,
equiv, rtl, structure, crossings, frozen, placement, macros, grid,
routing, antenna, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals) of ``sme_top_eco4``, and separately
bench, mutants and coverage. Later commits change only the constraints'
comments, the checks and the documents, and ``make eco4`` gives the same
routed nets. On the sign-off's extraction of its layout ``make
reset-ports`` passed at every corner and both grades. The release column is
the margin by which each gate's register input has fallen before ``rst_n``
reaches the gate again after the shortest reset at 180 MHz, 3 periods:

================== ======== ========== ============== ========== ==========
Handshake          Corner   Last view  Unit in reset  Margin     Release
================== ======== ========== ============== ========== ==========
``s_left_tready``  slow     3.456 ns   12.119 ns      +8.663 ns  +1.251 ns
``s_right_tready`` slow     3.593 ns   12.455 ns      +8.862 ns  +1.366 ns
``m_depth_tvalid`` slow     4.586 ns   11.126 ns      +6.540 ns  +3.342 ns
``s_left_tready``  fast     2.977 ns   4.956 ns       +1.979 ns  +10.300 ns
``s_right_tready`` fast     3.035 ns   5.052 ns       +2.017 ns  +10.394 ns
``m_depth_tvalid`` fast     3.820 ns   4.526 ns       +0.706 ns  +11.191 ns
================== ======== ========== ============== ========== ==========

The typical corner lies between (+4.355, +4.446 and +2.766 ns). At 155
MHz the release margins are 2.69 ns larger. The synchronizer's clear falls
4.44 to 4.91 ns after ``rst_n`` at the fast corner and 10.63 to 11.75 ns at
the slow one, and rises 4.34 to 4.80 and 10.17 to 11.24 ns after its rise.
Its low time is therefore at most 1.58 ns shorter than that of ``rst_n``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 98 s
   PASS  constrained  19 of 19 items passed, 190 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  exceptions   3 of 3 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  crossings    3 of 3 items passed, 48 s
   FAIL  frozen       6 of 7 items passed, 131 s
           fail listed: 77 frozen.except names that match no change
   PASS  mutants      2 of 2 items passed, 463 s

The frozen check failed on the trial's own configuration, which listed
the 77 fillers as exceptions: the check does not count filler, so the list
matched nothing and was dropped. Its goals then read 16 cells added, none
removed, moved or resized, and 24 nets routed again, against a first
target of 17. The configurations now carry the 24 nets with their reason.
The flow's route check of the layout reads -0.030 ns at 5.555 ns on the
right normalizer's divider, as for release 2.3, and ``make
eco4-congestion`` counts 162 overflowing edges, as for release 2.3. Both
are in ``signoff/pending``. Mutants: 4 survivors, each of a kind that
``tb/README.rst`` argues.

A first layout that also moved the bypass mux onto the chain failed the
flow's route check by 1.55 ns. With ``test_mode`` free, as the flow times
it, the path through the chain and the bypass into the whole reset tree
took 14.2 ns against the bound of 13 ns. Keeping the bypass on the raw
reset, as test mode needs anyway, removed that path.

Minimum reset
-------------

The delay cells shift both edges of the synchronizer's clear. Its low
time can be up to 1.58 ns shorter than that of ``rst_n`` (slow corner),
less than a period, so a clear from a reset over 4 rising edges spans at
least 2 of them, and the synchronizer keeps the reset low over the next 2
edges after the clear rises. The synchronized reset therefore still spans
4 edges. The handshake registers, however, now clear up to 15.8 ns after
``rst_n`` falls, and the gates reopen as soon as it rises, so the minimum
also has a length in time, which the release margin above checks: 4 edges
give at least 16.7 ns at 180 MHz. The minimum stays 4 rising edges. The
edge count is argued, not simulated, since the bench's cell models have
no delay.

Checks in CI
------------

``make reset-ports`` fails on the receiver's view and on the release, at
every corner and both grades. On release 2.3's layout with signoff-12's
extraction it failed all six runs:

.. code-block:: text

   reset_ports: FAIL fast 6.451 ns m_depth_tvalid  low at 0.621 ns through _26919_/A, seen with its 3.2 ns output delay at 3.821 ns; ... receiver's margin -3.242 ns; ...
   reset-ports eco3: 0 of 6 corners and grades passed, 6 failed

With a minimum of 3 edges in place of 4 (``RESET_PORTS_LOW_EDGES=3``) it
failed the release at the slow corner at both grades:

.. code-block:: text

   reset_ports: FAIL slow 5.555 ns s_left_tready ... register input cleared at 15.837 ns, rst_n input back 0.423 ns after the rise, release margin -4.304 ns after a 11.110 ns reset
   reset-ports eco4: 4 of 6 corners and grades passed, 2 failed

``make router-reports`` reads the router's report of release 2.0's route,
of the range gate ECO's detailed route and of the handshake, reset gate
and reset delay ECOs' routes, and the router's check mode on each of
their final databases with the router's own count, which also covers the
range gate ECO's repair of its routed change, whose own routes leave no
report. All ten read 0 markers. With one marker put in place of the
handshake ECO's report (``make router-reports ROUTER_REPORT_eco2=FILE``) it
failed:

.. code-block:: text

   FAIL sme_top_eco4:routing:router_violations:eco2: 1 markers in /var/cache/eco4dev/demo/one_marker.rpt (Metal Spacing)
   Router reports of sme_top_eco4: 10 routes, 1 failed, 0 known misses let through

A report with a line of another form, a missing report, a report whose
count file disagrees, a pending row without a count and a count over the
row's each failed as well. The router's check mode itself found 17
markers on a copy of the range gate ECO's database with one buffer moved
by two sites.

Review
------

An independent review of the change gave eleven findings, rows M1 to M11
of the design review. Five of them changed the change. The check now
judges the release after the shortest reset (M1), takes each register's
clock against the receiver's reference and the setup uncertainty (M3) and
runs at both grades (M9). The 13 ns bound has a derived reason (M4), and
the router gate needs a count in every pending row and the router's own
count beside its check reports (M6).

Release run
-----------

The release run signoff-13 (``signoff.rst``) rebuilt this layout byte for
byte from e1e5ca7, passed the sign-off command at both grades with the
ECO's targets, and gave the reset ports check the figures of trial delay-1
to the last digit. The project's antenna probe with the stricter deck gave
no marker on the flow GDS of the same routed DEF. The CI dry runs, with an
empty ``HOME`` on clean clones, passed 14 of 14 steps: 4eee542 in 25
minutes alone and e1e5ca7 in 29 minutes beside the release run.

Not checked
-----------

* No simulation shows the order of the falls, since the cell models have
  no delay; only ``make reset-ports`` checks it.
* The bench's reset of the minimum length runs without the delay cells'
  delay, so the edge count of the synchronized reset is argued, not
  simulated.
