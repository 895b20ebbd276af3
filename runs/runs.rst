Runs
====

Each row is one build of both levels at full size, from the commit named.
Slack is in ns, setup at the slow corner and hold at the fast corner, from the
flow's own reports (ideal clocks before the tree, the flow's extraction after
routing), and for signoff-1 from the sign-off command's own extraction. Overflow counts global-route edges. DRC counts the router's
markers. Area is the die.

=========== ======== ========= ========== ======= ======= ======== ========= ===== ==========
Run         Commit   Level     Stage      WNS     TNS     Hold     Overflow  DRC   Area mm2
=========== ======== ========= ========== ======= ======= ======== ========= ===== ==========
place-1     8c60590  sme_part  placement  +0.489  0       -0.58 *  129       n/a   1.322
place-1     8c60590  sme_top   placement  +0.491  0       -0.60 *  287       n/a   6.92
route-1     ea33fb7  sme_part  routed     +0.940  0       +0.060   0         0     1.321
route-1     ea33fb7  sme_top   routed     +0.680  0       +0.090   236       0     6.92
signoff-1   599f868  sme_part  sign-off   +0.572  0       +0.069   0         0     1.321
signoff-1   599f868  sme_top   sign-off   +0.144  0       +0.081   236       0     6.92
trial-b1    4117c22  sme_part  routed     +0.730  0       +0.070   1         0     1.322
trial-b1    4117c22  sme_top   global     +0.430  0       +0.100   573       0     6.920
trial-b2    (work)   sme_part  routed     +0.830  0       +0.060   0         0     1.322
trial-b2    (work)   sme_top   global     +0.360  0       +0.040   84        0     6.920
trial-b3    2d7aa6a  sme_top   routed     +0.400  0       +0.070   12        0     6.990
trial-b4    97c9c34  sme_part  routed     +0.490  0       +0.080   0         0     1.322
trial-b4    97c9c34  sme_top   routed     +0.590  0       +0.070   44        0     6.990
signoff-2a  ed94684  sme_part  sign-off   +0.512  0       +0.002   0         0     1.322
signoff-2b  93b1664  sme_part  sign-off   +0.485  0       +0.055   0         0     1.322
signoff-4   d28a4c2  sme_part  sign-off   +0.486  0       +0.067   0         0     1.322
signoff-4   d28a4c2  sme_top   sign-off   +0.324  0       +0.073   59        0     6.990
trial-c1    (work)   sme_top   routed     +0.200  0       +0.080   99        0     6.990
trial-c2    6d5ad70  sme_top   routed     +0.160  0       +0.080   46        0     6.990
signoff-5   0e2e841  sme_part  sign-off   +0.486  0       +0.067   0         0     1.322
signoff-5   0e2e841  sme_top   sign-off   +0.130  0       +0.077   46        0     6.990
tail-1      af32344  sme_top   routed     +0.180  0       +0.070   60        0     6.990
trial-d1    (work)   sme_top   routed     +0.070  0       +0.070   68        0     6.990
trial-d2    (work)   sme_top   routed     +0.050  0       +0.070   58        0     6.990
trial-d3    b2b2fb1  sme_top   routed     +0.420  0       +0.070   60        0     6.990
trial-d4    f3f1896  sme_top   routed     +0.500  0       +0.060   8         0     6.990
signoff-6   8012575  sme_part  sign-off   +0.486  0       +0.067   0         0     1.322
signoff-6   8012575  sme_top   sign-off   +0.146  0       +0.079   8         0     6.990
trial-g1    76b3eea  sme_part  routed     -0.110  n/a     +0.020   1         n/a   1.322
trial-g1    76b3eea  sme_top   routed     -0.080  n/a     +0.080   16        n/a   6.990
trial-g2    (work)   sme_part  routed     -0.180  n/a     +0.030   0         n/a   1.322
trial-g2    (work)   sme_top   routed     +0.080  n/a     +0.070   47        n/a   6.990
trial-g4    (work)   sme_top   routed     +0.080  n/a     +0.080   20        n/a   6.990
trial-g5    (work)   sme_top   global     n/a     n/a     n/a      377       n/a   6.990
trial-g6    1503eaa  sme_part  routed     +0.280  n/a     +0.030   n/a       n/a   1.322
trial-g6    1503eaa  sme_top   routed     +0.140  n/a     +0.090   88        n/a   6.990
trial-g8    (work)   sme_top   routed     n/a     n/a     n/a      632       n/a   6.990
trial-g9    (work)   sme_top   routed     n/a     n/a     n/a      97        0     6.990
signoff-7   1c038ab  sme_part  sign-off   +0.262  0       +0.025   2         0     1.322
signoff-7   1c038ab  sme_top   sign-off   +0.195  0       +0.092   17        0     6.990
trial-g11   bf9823f  sme_top   sign-off   +0.100  0       +0.077   24        0     6.990
signoff-8   a21466f  sme_part  sign-off   +0.262  0       +0.025   2         0     1.322
signoff-8   a21466f  sme_top   sign-off   +0.100  0       +0.077   24        0     6.990
eco-12      bf2f081  sme_top   sign-off   +0.007  0       +0.077   n/a       n/a   6.990
signoff-9   57b9d4d  sme_part  sign-off   +0.262  0       +0.025   2         0     1.322
signoff-9   57b9d4d  sme_top   sign-off   +0.007  0       +0.077   170 **    0     6.990
e2-1        4993eab  sme_top   sign-off   +0.007  0       +0.077   174 **    0     6.990
signoff-10  464b79d  sme_part  sign-off   +0.262  0       +0.025   2         0     1.322
signoff-10  464b79d  sme_top   sign-off   +0.007  0       +0.077   174 **    0     6.990
reset-1     (work)   sme_top   sign-off   +0.007  0       +0.077   162 **    0     6.990
signoff-11  e78c0d1  sme_part  sign-off   +0.262  0       +0.025   2         0     1.322
signoff-11  e78c0d1  sme_top   sign-off   +0.007  0       +0.077   162 **    0     6.990
signoff-12  4ab4cc5  sme_part  sign-off   +0.262  0       +0.025   2         0     1.322
signoff-12  4ab4cc5  sme_top   sign-off   +0.007  0       +0.077   162 **    0     6.990
delay-1     (work)   sme_top   sign-off   +0.903  0       +0.077   162 **    0     6.990
signoff-13  e1e5ca7  sme_part  sign-off   +0.262  0       +0.025   2         0     1.322
signoff-13  e1e5ca7  sme_top   sign-off   +0.007  0       +0.077   162 **    0     6.990
=========== ======== ========= ========== ======= ======= ======== ========= ===== ==========

\* Hold at the memory pins before the memory clock branch exists (slow corner).

\** The ECO'd top routed again globally from its placement alone (``make
eco-congestion``), where release 2.0's top gives 15; the ECO's own
incremental route counts only the nets it reroutes.

e2-1 and signoff-10's top are the handshake ECO on signoff-9's top
(``eco2.rst``), with the sign-off's figures of ``sme_top_eco2_180`` at
5.555 ns; e2-1's come from its quick sign-off run, whose DRC was not judged,
and signoff-10 is the release run of release 2.2, whose layouts equal
e2-1's. The ECO's own route changed six nets and ended with no router
violation; its overflow is counted from placement as for signoff-9.

reset-1 is the reset gate ECO on release 2.2's top (``eco3.rst``), built
from the release commit's sources before the commit was made, with the
sign-off's figures of ``sme_top_eco3_180`` at 5.555 ns from its groups
run one by one; DRC was not judged. Its DRC column is the ECO's router
report. The ECO's own route changed five nets. signoff-11 and signoff-12 are
``make signoff`` on e78c0d1 and on the release commit 4ab4cc5 of release 2.3
(``signoff.rst``); signoff-11's sign-off runs all passed, and it stopped at
the handshake port path check, which 4ab4cc5 mends. Their routed DEFs and
netlists are byte for byte equal.

delay-1 is the reset delay ECO on release 2.3's top (``eco4.rst``), built
from the work that became 4eee542, with the sign-off's figures of
``sme_top_eco4`` at 6.451 ns from its groups that need no partition run;
DRC was not judged, and its DRC column is the ECO's router report. The
ECO's own route changed 17 nets and the router moved 7 more. signoff-13 is
``make signoff`` on the release commit e1e5ca7 of release 2.4
(``signoff.rst``), with ``sme_top_eco4_180``'s figures at 5.555 ns (+0.903
ns of setup at 155 MHz); its routed DEF and netlist equal delay-1's.

eco-12 and signoff-9's top are the range gate ECO on signoff-8's top
(``eco.rst``), with the sign-off's figures of ``sme_top_eco_180`` at
5.555 ns (+0.903 ns of setup at 155 MHz); eco-12's come from its quick
sign-off run, and its DRC was not judged. signoff-9 is the release run of
release 2.1, and its layouts equal eco-12's and, for the partition,
signoff-8's.

The trial runs of the turned-memory floorplan (trial-b1 to trial-b4) give the
flow's figures at the stage named; "global" is the global route, and
trial-b2 was not committed as built (its changes landed in 2d7aa6a with
trial-b3's). The top's overflow counts edges over the router's
reserve-adjusted capacity. trial-c1 and trial-c2 are the top against the partition's budget model on
the partition of signoff-4, with 0.3 and 0.1 ns of setup margin; trial-c1
was not committed as built (its margin changed before 6d5ad70).
tail-1 is the top with the scan tail stitch and the shift
constraints of release 1.2, and trial-d1 to trial-d4 its repair and
placement trials (``setup_margin.rst``); trial-d1 and trial-d2 were not
committed as built. Their figures are the flow's final report, which timed
trial-d3 at +0.420 ns and trial-d4 at +0.500 ns where the sign-off gave
+0.397 and +0.146 ns. trial-g1 to trial-g11 are the 180 MHz grade's trials
(``grade_trials.rst``), timed at 5.555 ns; their figures are the flow's
final report with the fitted extraction from trial-g2 on, and the
sign-off's figures are in that record, except trial-g11's, which are the
sign-off's timing groups. signoff-7 and signoff-8 give the sign-off's
figures of ``sme_part_180`` and ``sme_top_180`` at 5.555 ns (setup +0.144
and +0.996 ns at 155 MHz in signoff-8); signoff-8 is the release run of
release 2.0. trial-g6 was built with the settings
of 1503eaa before they were committed. signoff-2a and signoff-2b are the sign-off
command's whole runs of the partition in release runs of ``make signoff``;
the top runs of both were not carried to the end (``burn_down.rst``).

Records
-------

* ``placement.rst``: the first placement of both levels and the channel
  capture placement (place-1).
* ``route.rst``: the memory clock branch, the partition's channel overflow
  and the first routed databases (route-1).
* ``bench.rst``: throughput, random start states and the sign-off build of
  the testbench.
* ``signoff.rst``: the whole sign-off runs of all four configurations of
  the release run (signoff-8), and signoff-7's summary; signoff-1's,
  signoff-4's, signoff-5's and signoff-6's excerpts are in the history of
  that file.
* ``shift_budgets.rst``: the shift-mode budgets of ``scan_in``,
  ``scan_out`` and ``rst_n`` per instance before and after release 1.2,
  with the checks seen failing.
* ``setup_margin.rst``: why the top lost setup margin under the budget
  model, the repair and placement trials, and the global route's overflow
  (tail-1, trial-d1 to trial-d4).
* ``flat_timing.rst``: the first flat timing run of the top with its four
  partitions, and each partition port's worst slack over the placements.
* ``floorplan_b.rst``: the turned-memory floorplan on one partition and the
  top around it, with the floorplan check's failing cases (trial-b1 to
  trial-b3).
* ``budget_closure.rst``: the top implemented against the partition's
  budget model, with the seven port groups that signoff-4 missed before and
  after, per instance (trial-c1, trial-c2).
* ``flat_ports_before.rst``: every partition port's worst slack and outside
  delay over the four placements in the first flat run of that floorplan
  (trial-b3), from which the ports were rebudgeted.
* ``rebudget.rst``: each port's slack before (trial-b3) and after (signoff-8)
  the rebudget, written by ``make signoff``.
* ``burn_down.rst``: the sign-off findings of the new floorplan by class,
  and their fixes.
* ``ir_flow.rst``: the flow's own static-drop estimate, and why the design's
  figure is the sign-off command's.
* ``grade_baseline.rst``: the release 1.2 layouts timed at the 180 MHz
  grade, failing endpoints by class (run base-180).
* ``correlation.rst``: the flow's wire values and final extraction fitted to
  the sign-off's, worst 100 paths of both levels before and after.
* ``grade_trials.rst``: the 180 MHz grade's trials and the global route's
  overflow (trial-g1 to trial-g11, signoff-7, signoff-8).
* ``flat_ports_180_before.rst``: every partition port's worst slack and
  outside delay in the grade's first flat run (trial-g1), from which the
  grade's table was rebudgeted.
* ``flat_ports.rst`` and ``flat_ports_180.rst``: every partition port's
  worst slack and outside delay with its budget, at 155 and 180 MHz, in the
  release run (signoff-8), written by ``make signoff``.
* ``rebudget_180.rst``: each port's slack at 180 MHz before (trial-g1) and
  after (signoff-8) the grade's rebudget, written by ``make signoff``.
