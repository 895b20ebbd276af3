Releases
========

Release 1.2
-----------

Release 1.2 is commit 8012575. ``make signoff`` ran once on a clean clone of
it (run signoff-6, 179 minutes): both levels were rebuilt to GDS, both
whole sign-off runs ended in SIGNOFF PASS, and equivalence, the scan flush,
the four-state reset check, flat timing with the budget check, the rebudget
table and the views all passed. The commit after it adds that run's records
to ``runs/`` and its figures to the README and the documents, and changes
no file that the build reads.

Changes since 1.1:

* Each top scan chain ends in a tail of 4 spine flip-flops, taken from
  those nearest the partition's ``scan_out`` pin, instead of running from
  the partition straight to the top's port. No cell is added. The
  partition's shift-mode outside delay of ``scan_out`` falls from 21.7 ns to
  at most 1.7 ns, and the hold repair pads each pin's net to at least
  0.50 ns against the functional minimum of 0.2 ns. The floorplan check
  follows every chain through head, lockup latch, partition and tail.
* The shift clock is high from 0 to 15 ns of its 50 ns period at both
  levels, so the lockup latches open 15 ns after the edge and ``scan_in``
  arrives by 16.1 ns against 20 ns. The partition's shift constraints
  changed in that waveform alone, and its layout did not change.
* The specification states the tester rule that ``rst_n`` stays high from
  before ``scan_en`` rises until after it falls. The port rules assert it
  in every scan flush, ``scripts/scan_flush.py --reset-pulse`` shows it
  failing, and the top's shift constraints hold ``rst_n`` at 1. Flat timing
  names every port that case analysis holds and reports the shift-mode
  ``rst_n`` group as held.
* The top's repair after the clock tree times the partition by its real
  views instead of the budget model, which left ports failing there and
  made the repair resize the whole spine (``runs/setup_margin.rst``).
* The top's placer is kept out of a corner beside the right staging pair's
  upper memory, where the global route overflowed in every layout since the
  turned memories: 8 edges instead of 46.
* The three shift-mode rows left ``signoff/pending``. The budget table, the
  locked limits and the RTL did not change, and no instance has constraints
  of its own.

Sign-off of the release run:

* ``sme_part``: SIGNOFF PASS, 29 checks passed (setup +0.486 ns, hold
  +0.067 ns, static drop 0.09%).
* ``sme_top``: SIGNOFF PASS, 30 checks passed (setup +0.146 ns, hold
  +0.079 ns, static drop 0.16%, 6.990 mm2 at 1.377:1, 270.8 mW).
* Own checks: equivalence 2 of 2, scan flush 10 of 10, four-state reset 11
  of 11, flat timing 828 passed with the ``rst_n`` group held in shift
  (setup +0.148 ns, hold +0.070 ns, with all 794 port budget checks
  within), rebudget table with no negative slack, views with every check
  passed.

Releases 1.0 and 1.1 stay buildable: the build commits of signoff-4
(d28a4c2, the build of 1.0) and of 1.1 (0e2e841) were rebuilt on clean
clones for the comparison in ``runs/setup_margin.rst`` and gave their
recorded figures.

What stays open:

* The top's global route shows 8 gcell edges over the router's
  reserve-adjusted capacity, each by one track; the detailed route is clean.
* The top's setup margin is +0.146 ns, set by two long nets of the output
  unit (``runs/setup_margin.rst``).
* The reset release in test mode is timed by no sign-off mode.
* Eight surviving mutants are argued equivalent in the testbench notes, not
  caught by a test.

Release 1.1
-----------

Release 1.1 is commit 0e2e841. ``make signoff`` ran once on a clean clone of
it (run signoff-5, 93 minutes): both levels were rebuilt to GDS, both whole
sign-off runs ended in SIGNOFF PASS, and equivalence, the scan flush, the
four-state reset check, flat timing with the budget check, the rebudget
table and the views all passed. The commit after it adds that run's
records to ``runs/`` and its figures to the README and the documents. Of
the files that the build reads it changes only the wording of the pending
list's reasons, which now name signoff-5.

Changes since 1.0:

* The top's stages from the floorplan to routing time the partition by a
  budget model, written from the partition's views and its constraints by
  ``scripts/budget_model.py``, so that the spine is closed against the one
  budget table in all four placements. The finish, the sign-off, flat
  timing and the views keep the partition's real timing views. The seven
  port groups that the spine missed in 1.0 (by up to 1.283 ns, ``rst_n``
  and ``dsp_left_addr`` of ``u_part_se``) are within their budgets in every
  instance.
* ``make flat-timing`` compares every partition port's outside delay in
  every instance and both modes with its budget, and fails on a miss that
  ``signoff/pending`` does not list. ``FLAT_TIGHTEN`` shows it failing.
* The flat-timing script and the views' flat session share one loader.
* The routed check of CI times the partition by its real views.
* The port tables in ``runs/`` name their commit and relative paths.
* No RTL, constraint or sign-off configuration changed, and the pending
  list did. The partition's flow is unchanged, and its sign-off figures
  equal 1.0's.

Sign-off of the release run:

* ``sme_part``: SIGNOFF PASS, 29 checks passed (setup +0.486 ns, hold
  +0.067 ns, static drop 0.09%).
* ``sme_top``: SIGNOFF PASS, 30 checks passed (setup +0.130 ns, hold
  +0.077 ns, static drop 0.18%, 6.990 mm2 at 1.377:1, 270.3 mW).
* Own checks: equivalence 2 of 2, scan flush 10 of 10, four-state reset 11
  of 11, flat timing 832 of 832 (setup +0.129 ns, hold +0.069 ns, with 791
  of 796 port budget checks within and the other 5 pending), rebudget table
  with no negative slack, views with every check passed.

What stays open:

* The top's global route shows 46 gcell edges over the router's
  reserve-adjusted capacity (59 in 1.0); the detailed route is clean.
* The shift-mode budgets of ``scan_in``, ``scan_out`` and ``rst_n`` are
  missed by construction (integration notes, "Partition port budgets").
* Eight surviving mutants are argued equivalent in the testbench notes, not
  caught by a test.

Release 1.0
-----------

Release 1.0 is commit 2eb924c. ``make signoff`` ran on a clean clone of
d28a4c2 (run signoff-4): both levels were rebuilt to GDS and both whole
sign-off runs ended in SIGNOFF PASS, with equivalence, the scan flush and
the four-state reset check passing. Its flat-timing step failed on a fault
of the script (no partition input timed behind the new input diodes).
Commit 2eb924c fixes the script alone, and flat timing, the rebudget table
and the views were then run on the same build and passed. Between
d28a4c2 and 2eb924c no RTL, constraint, flow or sign-off file changed. The
README, ``runs/`` and the documents give the figures of that run.

It contains:

* the specification, the interface, the integration notes and the review
  tables (``doc/``);
* the bit-exact reference model with its tests and cases, and the RTL of
  both levels, frozen at a306bbf;
* the self-checking top-level testbench (11 runs) and the partition's own
  bench, with their notes on every surviving mutant;
* the constraints of both levels and modes, with the partition's rebudgeted
  port budgets;
* the flow of both levels from synthesis to GDS, the floorplan with turned
  memories, and the project's own checks;
* the hand-off views that ``make views`` builds: the merged GDS, the
  abstract LEF and the Liberty timing models of ``sme_top`` at three corners
  in both modes, both levels' routed netlists, SPEF at maximum and minimum
  RC, and the SDC as the sign-off read them.

Sign-off of the release run:

* ``sme_part``: SIGNOFF PASS, 29 checks passed (setup +0.486 ns, hold
  +0.067 ns, static drop 0.09%).
* ``sme_top``: SIGNOFF PASS, 30 checks passed (setup +0.324 ns, hold
  +0.073 ns, static drop 0.15%, 6.990 mm2 at 1.377:1).
* Own checks: equivalence 2 of 2, scan flush 10 of 10, four-state reset 11
  of 11, flat timing 36 of 36, rebudget table with no negative slack, views
  with every check passed.

What stays open:

* The top's global route shows 59 gcell edges over the router's
  reserve-adjusted capacity, none short of tracks; the detailed route is
  clean (``signoff/pending``).
* Seven partition port groups see outside delays above their budgets in the
  flat run, with positive slack (integration notes, "Partition port
  budgets").
* Eight surviving mutants are argued equivalent in the testbench notes, not
  caught by a test.
