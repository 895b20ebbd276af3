Shift-mode budgets at the partition boundary
============================================

Release 1.1 (signoff-5) left three shift-mode rows of the partition's budget
table missed in all four instances: ``scan_in``, ``scan_out`` and ``rst_n``,
each against 20 ns (40% of the 50 ns period). Release 1.2 (signoff-6) meets
the first two and holds the third, with the budget table unchanged. The
figures below are the outside delays of the flat runs of both releases
(``make flat-timing``, shift mode, slow corner, worst bit of each bus),
read from ``build/checks/flat_timing/shift_slow.ports``.

========== ========== ================ ================
Port       Instance   signoff-5 (ns)   signoff-6 (ns)
========== ========== ================ ================
scan_in    u_part_sw  25.633           15.812
scan_in    u_part_nw  25.788           15.821
scan_in    u_part_se  25.587           16.066
scan_in    u_part_ne  25.608           15.789
scan_out   u_part_sw  21.672           1.178
scan_out   u_part_nw  21.656           1.405
scan_out   u_part_se  21.309           1.688
scan_out   u_part_ne  21.209           1.184
rst_n      u_part_sw  22.292           held at 1
rst_n      u_part_nw  22.335           held at 1
rst_n      u_part_se  22.633           held at 1
rst_n      u_part_ne  23.928           held at 1
========== ========== ================ ================

Causes
------

``scan_out`` was the one whose stated cause was wrong. The release 1.1 notes
had it captured by the top's lockup latches, but the stitch joined each
partition chain's end straight to the top's ``scan_out[k]`` port on the west
edge, whose own shift budget is 20 ns outside. The partition therefore saw
20 ns plus the spine's wire, 1.0 to 1.7 ns::

   shift slow setup:   scan         23.139  u_part_nw: scan_lockup_2/Q -> u_part_nw/u_winner.st_last_pass[1]$_DFF_PP0_/SCD
   shift fast hold:    scan          0.464  u_part_se: u_part_se/u_drain.res_data[23]$_DFF_P_/Q -> scan_out[4]

``scan_in`` is launched by the lockup latch, which opens when ``clk`` falls.
At 50% duty that is 25 ns after the edge. ``rst_n`` runs in test mode from
the top's port, whose shift budget is 20 ns, through the synchronizer's
bypass, so two 40% shares lay on one path::

   shift slow setup:      21.050  rst_n -> u_part_ne/u_part_gate.u_cell/GATE (crosses top to u_part_ne)

What moved
----------

* The stitch splits each top chain into a head before the lockup latch and
  a tail of 4 spine flip-flops after the partition, taken from the spine's
  own flip-flops nearest the partition's ``scan_out`` pin (af32344). No cell
  is added. The first tail flip-flop of one of
  ``u_part_sw``'s chains is ``u_output.west_data[10]``. The hold repair pads each pin's net to the
  functional minimum of 0.2 ns with margin, the lowest being 0.502 ns in
  ``u_part_ne``. The functional setup outside delay of ``scan_out`` fell
  from 4.272 ns (0.028 ns inside 4.3 ns) to at most 1.7 ns.
* The shift clock is high from 0 to 15 ns at both levels (c647327). The
  latches open at 15 ns, ``scan_in`` arrives by 16.07 ns and keeps 15.09 ns
  of hold at the fast corner. The functional figures of ``scan_in`` did not
  move (3.31 to 3.48 ns for hold, against 3.15 ns).
* The top's shift constraints hold ``rst_n`` at 1, on the tester rule that
  ``rst_n`` is high from before ``scan_en`` rises until after it falls
  (c647327). The port rules assert the rule in every scan flush (e30f67a),
  and the flat check reports the four pins and the ``rst_n`` group as held
  (ed2e6c3).

Checks seen failing
-------------------

The floorplan check, run on the placed top of signoff-5, whose chains have
no tail::

   chain 0: head 812 flops, lockup latch yes, into u_part_sw chain 0 yes, tail 0 flops, to scan_out[0] yes
   FAIL scan-chains: 8 chains, each through a head, a lockup latch, a partition and a tail

The scan flush of the partition with ``scripts/scan_flush.py --reset-pulse``,
which pulses ``rst_n`` low during shift::

   [385000] %Error: sme_port_rules.sv:64: Assertion failed in scan_flush.dut.u_port_rules: scan_flush.dut.u_port_rules: rst_n changed to 0 at 385.000 ns while scan_en was high
   0 passed, 1 failed

Not checked
-----------

The reset release in test mode lies in neither sign-off mode and is timed
only by the layout flow's multicycle path. The tester's waveform of 15 ns
high is a rule for the tester program, which no bench here runs.
