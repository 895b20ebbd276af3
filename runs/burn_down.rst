Sign-off of the turned-memory floorplan by class
=================================================

The whole sign-off command ran on the turned-memory floorplan in a trial of
the partition and in three release runs of ``make signoff`` on clean clones
before the last one. Each release run stopped, or was stopped, at a finding,
which was fixed at its cause before the next. This record sorts the findings
by class. The last release run is recorded in ``signoff.rst``.

=========== ======== ===================================================================
Run         Commit   Extent and verdict
=========== ======== ===================================================================
trial-b2    2d7aa6a  partition, whole run: every check passes but ``record`` (figures
                     moved with the new layout)
signoff-2a  ed94684  partition SIGNOFF PASS, hold +0.002 ns in the shift mode; the top
                     was stopped after its first checks
signoff-2b  93b1664  partition SIGNOFF PASS; top: every check passes but ``antenna``
                     (drc not finished when this record was written)
signoff-3   c576de4  partition SIGNOFF PASS; top: ``slack`` fails by 0.0002 ns of hold,
                     ``antenna``, ``lvs`` and the rest pass; stopped before ``drc``
=========== ======== ===================================================================

====================== ================================ ===================================
Class                  Finding                          Decision
====================== ================================ ===================================
Setup                  every run passes; the partition  None needed.
                       +0.797 ns before the rebudget,
                       +0.461 to +0.512 after it
Hold                   signoff-2a: partition +0.002 ns  Fixed at the cause each time, see
                       in shift; signoff-3: top         below.
                       -0.0002 ns from ``scan_in[0]``
Electrical             every run: all items pass        None needed.
Congestion, router     partition: no global-route       Top: open, ``floorplan_b.rst``.
markers                overflow and no marker from
                       trial-b2 on; top: 12 to 63
                       edges over the adjusted
                       capacity, no marker
Antennas               signoff-2b: top, five nets into  Fixed at the cause, see below.
                       partition inputs, ratio up to
                       485 against 200
Grid and static drop   partition 0.09 to 0.10% of       None needed. The grid check finds
                       2.0%; top passes                 every memory supply pin on the
                                                        Metal5 straps.
DRC                    partition: every run passes      The top's DRC comes from the last
                                                        release run.
LVS                    partition every run, top in      None needed.
                       signoff-2b and signoff-3: pass
Goals                  die areas and aspect ratio       None needed.
                       within their limits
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

Antennas at the partition inputs
--------------------------------

In signoff-2b the top's antenna check failed on five nets into partition
inputs:

.. code-block:: text

   fail nets: 5 nets break an antenna rule: net7319 on Metal4 at u_part_se/dsp_left_valid (ratio 337.02, at most 200.00), net7373 on Metal4 at u_part_ne/dsp_left_data[23] (ratio 485.24, at most 200.00), ...

The partition's abstract gives each input the Metal4 behind the pin (51 um2
for ``dsp_left_valid``) and the gate it reaches, and the top's wire adds to
that. The flow puts a diode beside each partition input at the top, but the
router joined those diodes only through Metal5, so at the Metal4 step the
gate had no diode. The flow's own antenna check counted them and found
nothing. The partition now has a diode behind each of its 163 signal inputs,
and its abstract gives every input a diffusion area, which the top's check
counts on every layer (commit c576de4). The top's antenna check then passes.

Hold from the top's input ports
-------------------------------

In signoff-3 the top failed hold at the fast corner by 0.0002 ns:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.000203 ns (at least 0), scan_in[0] to u_norm_left.u_isqrt.payload_out[93]$_DFF_P_/SCD; 1 of 13935 endpoints miss

The flop lies behind the left normalizer's clock gate, so its clock comes
late, and the port's wire to it is long (122 fF). The repair kept its 0.1 ns
of margin on the global route's estimate, but after detailed routing the
flow read +0.04 ns on that path and the sign-off's minimum-RC extraction
0.04 ns less. The miss was fixed at the input paths' own margin, not by
moving the ports' reference: after the repair, a delay cell goes in front of
each endpoint of an input port whose hold slack is below 0.2 ns, where setup
has 1 ns to spare (33 cells at the top, 89 in the partition, commit
d28a4c2).

=============================== ============== ==============
Sign-off slack check (ns)       signoff-3      after fix
=============================== ============== ==============
Top, hold                       -0.0002        +0.073
Top, setup                      (pass)         +0.324
Partition, hold                 +0.053         +0.067
Partition, setup                +0.461         +0.486
=============================== ============== ==============

What was not run
----------------

The top's DRC ran to the end only in the last release run; signoff-2b's had
not finished when its findings were acted on, and signoff-3 was stopped
before it.
