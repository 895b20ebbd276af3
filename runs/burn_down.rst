Sign-off of the turned-memory floorplan by class
=================================================

The whole sign-off command ran on the partition of the turned-memory
floorplan twice before the release run: a trial on the routed partition of
trial-b2 (commit 2d7aa6a), and the release run signoff-2a on a clean clone of
ed94684, after the rebudget, whose top run was stopped when the partition's
shift-mode hold was found thin. This record sorts what each run
found by class, with the fix that followed. The release run of the fixed
commit is recorded in ``signoff.rst``.

====================== ================================ ===================================
Class                  Finding                          Decision
====================== ================================ ===================================
Setup                  trial-b2: +0.797 ns, every       None needed. After the rebudget
                       mode and corner                  the partition's row copy has
                                                        4.8 ns outside and closes at
                                                        +0.512 ns (signoff-2a).
Hold                   signoff-2a: +0.002 ns at         Fixed at its cause, see below.
                       ``scan_in[1]`` and +0.035 ns at
                       ``dsp_left_data`` in the shift
                       mode, fast corner
Electrical             trial-b2 and signoff-2a: 19 of   None needed.
                       19 items pass
Congestion, router     partition: no global-route       Top: open, ``floorplan_b.rst``.
markers                overflow and no marker from
                       trial-b2 on; top: 12 to 44
                       edges over the adjusted capacity,
                       no marker
Antennas               trial-b2 and signoff-2a: pass    None needed.
Grid and static drop   trial-b2: 0.10% (1.23 mV);       None needed. The grid check finds
                       signoff-2a: 0.09% (1.13 mV), of  every memory supply pin on the
                       2.0%                             Metal5 straps.
DRC                    trial-b2 and signoff-2a: pass    None needed.
LVS                    trial-b2 and signoff-2a: pass    None needed.
Goals                  die area 1.322 mm2 against       None needed.
                       1.494 mm2 at most: pass
Record                 trial-b2: setup 0.797 ns         The layout changed on purpose.
                       against 0.572 ns recorded        ``make signoff`` now records the
                       (FAIL)                           figures of its runs.
====================== ================================ ===================================

Shift-mode hold after the rebudget
----------------------------------

The rebudget gave the partition's inputs hold budgets above 0 in the
functional mode (for example 0.10 ns on ``dsp_left_data`` and 3.15 ns on
``scan_in``, through the top's lockup latch). The flow repairs hold against
the functional file alone, while the shift mode keeps a hold budget of 0.0
on every port (40% of its period for setup). signoff-2a then found:

.. code-block:: text

   shift/fast_1p32V_m40C/hold.rpt 0.0021 Startpoint: scan_in[1] (input port clocked by clk) Endpoint: u_drain.res_data[0]$_DFF_P_
   shift/fast_1p32V_m40C/hold.rpt 0.0351 Startpoint: dsp_left_data[11] (input port clocked by clk) Endpoint: u_rowbuf.left_write_data[11]$_DFF_P_

Both passed, but with none of the 0.1 ns margin that the flow's repair
keeps. The flow's variant of the functional file now takes the shift mode's
hold budget of 0.0 for every port, so the repair covers both modes, while
the sign-off reads the rebudgeted values (commit 93b1664). The partition's
slack check after the fix:

================================= ============ ============
Hold slack, fast corner (ns)      signoff-2a   after fix
================================= ============ ============
Functional mode                   +0.059       +0.055
Shift mode                        +0.002       +0.055
Hold cells                        (not kept)   169
================================= ============ ============

What was not run
----------------

The top's sign-off of ed94684 was stopped after its first checks (lock to
crossings passed) when the partition changed, so the top's classes come
from the release run alone.
