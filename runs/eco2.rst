Handshake ECO
=============

The handshake ECO takes the reset tree off the three handshake output paths
of release 2.1's routed top, on the metal layers alone (specification,
"Handshake gates"). This record gives its one trial, the three port paths
before and after in the flow's extraction and the sign-off's, the layer
comparison, the global-route count and the bench's new check. Trial e2-1
was built with the stage of commit 4993eab on the start layout that ``make``
rebuilds from release 2.1, whose routed DEF and netlist equal signoff-9's
(``make range-check``, ``eco/range.sha256``). The release run signoff-10 of
the release commit 464b79d rebuilt the start and the ECO's layout byte for
byte e2-1's (``runs/signoff.rst``).

The change
----------

``scripts/eco_handshake.py`` traced each port back through its buffers and
inverters of release 2.1's final netlist to an ``sg13g2_and2`` gate, and
moved that gate's input on the reset tree onto the net of its other input:

================ ============ === ============ ========== ===========================================
Port             Gate         Pin From (reset) To         Register behind the other input
================ ============ === ============ ========== ===========================================
s_left_tready    ``_26915_``  A   net15617     net7637    ``u_input_left.ready_q``, through two inverters
s_right_tready   ``_26918_``  A   net11346     net7676    ``u_input_right.ready_q``, through two inverters
m_depth_tvalid   ``_26919_``  A   net15567     net14661   ``u_output.m_tvalid``, through one buffer
================ ============ === ============ ========== ===========================================

``load_slew16304`` (``sg13g2_buf_1``), the reset tree buffer that drove
only ``_26915_``, is left without a load and stays in place. The other two
reset nets keep their other loads. The equivalence checker proved the
written netlist equal to the RTL with both patches in 208 s and the
layout's final netlist in 191 s (e2-1).

The stage loaded release 2.1's ``6_final.odb``, routed it globally to have a
global routing state, moved the three pins, took the wires off the six
changed nets and held the wires of the other 41,270 signal nets. The
incremental global route and the detailed route of the six nets ended with
no violation in the first iteration:

.. code-block:: text

   ECO: nets_changed 6
   ECO: nets_held 41270
   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 1.11 s, cpu 6.20 s, peak 597 MB
   ECO: cells 163242
   ECO: changed_nets_unrouted 0

The sign-off's frozen check of e2-1 (``sme_top_eco2_180``, quick run of
lock, design, structure, frozen, electrical, slack, clocks, sdc and
constrained, all passed) found no change of ports, pins, pin order,
outline, clock tree, placement or base layers, with 0 cells added, removed,
moved or resized and 6 nets routed again. The ECO's targets are those
figures' limits: 0, 0, 0, 0 and 6, the six nets that the pin moves change.
No repair ran and no second trial was needed.

Port paths
----------

Setup slack of the three handshakes at the slow corner, from the layout
tool's timer on each extraction (``make eco2-ports``). Release 2.1's
figures in the sign-off's extraction come from signoff-9's sign-off runs,
read by the same script with ``PORT_PATHS_*`` set by hand. The flow's
extraction is the final report's ``6_final_slow.spef`` of each flow variant.

=============== ======= ================ ================ ================ ================
Port            Clock   Release 2.1,     Release 2.1,     ECO, flow        ECO, sign-off
                        flow             sign-off
=============== ======= ================ ================ ================ ================
s_left_tready   6.451   +0.787           +0.772           +1.772           +1.784
s_right_tready  6.451   +1.015           +1.007           +1.478           +1.484
m_depth_tvalid  6.451   +1.308           +1.302           +1.833           +1.839
s_left_tready   5.555   -0.109           -0.124           +0.876           +0.888
s_right_tready  5.555   +0.119           +0.111           +0.582           +0.588
m_depth_tvalid  5.555   +0.412           +0.406           +0.937           +0.943
=============== ======= ================ ================ ================ ================

Release 2.1's paths start at ``u_reset_sync.stage2`` and the ECO's at
``u_input_left.ready_q``, ``u_input_right.ready_q`` and
``u_output.m_tvalid``. Each handshake keeps more than the 0.2 ns asked for
at 5.555 ns in both extractions; ``make eco2-ports`` fails where one of the
ECO's keeps less, and it failed on release 2.1's layout with that floor
(s_left_tready -0.109 ns and s_right_tready +0.119 ns in the flow's
extraction). The worst slack of the clock group at 5.555 ns, on the right
normalizer's divider, reads -0.030 ns in the flow's extraction and +0.010 ns
in the sign-off's for the ECO (-0.110 and -0.120 ns for release 2.1, whose
worst was the handshake path).

The sign-off command's own port check counts the same paths from the late
arrival at its reference register, where flat timing and the layout tool's
timer take the early arrival and remove the pessimism common to both
clocks. On release 2.1's ``s_left_tready`` path that gave +0.093 ns against
flat timing's -0.124 ns, a gap of 0.217 ns, which ``runs/port_gap.rst``
accounts for term by term.

Layer comparison
----------------

``make eco2-layers`` reads both GDS files with KLayout and compares every
layer but the routing layers (Metal1 to TopMetal2 and the vias between
them) flat, shape for shape. On e2-1 all ten such layers of the GDS were
equal, Cont (6/0) with 41,894,471 shapes among them. With
``LAYER_MOVE=sg13g2_and2_2`` it compares release 2.1's GDS against a copy
with one ``sg13g2_and2_2`` moved 0.48 um, and fails:

.. code-block:: text

   layer_compare: 1/0: 18898465 and 18898465 shapes, 6 differ (41.9 s)
   layer_compare: 5/0: 15730701 and 15730701 shapes, 19 differ (8.1 s)
   layer_compare: 6/0: 41894471 and 41894471 shapes, 44 differ (8.6 s)
   layer_compare: 14/0: 4730962 and 4730962 shapes, 1 differ (8.2 s)
   FAIL layer_compare: 4 of 10 layers below Metal1 differ

Global route
------------

``make eco2-congestion`` routes each layout again globally from its
placement alone, with the flow's layers and reserves:

=============================== ===============
Layout                          Edges over
=============================== ===============
Release 2.0 (signoff-8's)       15
Release 2.1 (signoff-9's)       170
Handshake ECO (e2-1)            174
=============================== ===============

The count is the same with 4 and 8 threads. Between release 2.1 and the
ECO, 66 edges are over only in the first and 70 only in the second, all in
the band from x = 958 to 2,873 um and y = 914 to 1,282 um, 800 um and more
from the nearest moved pin (``_26919_`` at 1,535 by 455 um). The router's
solution of that band moves with any change of the netlist, and the ECO's
own route changed six nets. The figure stays listed as a miss in
``signoff/pending`` beside release 2.1's 170 (and release 2.0's 15, 24 in
the flow's own count). The detailed route is clean.

Bench
-----

The ECO's bench is the range gate's with one more check, in the patch: the
three handshakes must be low half a clock period after each fall of
``rst_n``, before the next clock edge. With the patched RTL it passes all
12 runs (``make eco2-signoff-ci``, e2-1). The sign-off's gate simulation
was run with ``files.synth`` set to a copy of the ECO's synthesized netlist
in which ``u_input_left.ready_q`` has its reset pin tied high, so that
``s_left_tready`` stays high in reset, and with the ``reset`` run alone.
The run failed on that netlist from every start and passed on the final
netlist (1 of 2 items):

.. code-block:: text

   FAIL  gatesim      1 of 2 items passed, 150 s
           fail synth/test=reset,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL
   ERROR cycle 0: an input tready is not low in reset
   ERROR cycle 1: a tvalid or tready is not low half a cycle after rst_n falls
   ERROR cycle 4: tready is high at edge 1 after the reset release

The configuration and netlist of that run were scratch copies under
``build/`` and are not committed.

Reset assertion
---------------

A review of the patch found that the handshakes now fall after the logic
behind them is in reset. ``make eco2-reset-ports`` times the fall of each
handshake after ``rst_n`` through the flip-flops' clears, at the slow
corner with the constraints' loads and derates, in the flow's extraction
(e2-1, whose layouts equal signoff-10's):

================ ============================ ================ ================ ==============
Port             Last reset pin of its unit   Release 2.1,     ECO, gate        ECO, port
                                              gate's reset     inputs
                                              input
================ ============================ ================ ================ ==============
s_left_tready    4.063 ns (``u_input_left``)  3.535 ns         5.220 ns         5.646 ns
s_right_tready   4.377 ns (``u_input_right``) 3.172 ns         5.108 ns         5.722 ns
m_depth_tvalid   3.712 ns (``u_output``)      2.332 ns         3.643 ns         4.008 ns
================ ============================ ================ ================ ==============

Release 2.1's ports fell through the AND gate's reset input, 0.4 ns or so
after it (the script gives a port's latest fall, which in release 2.1 came
through the register's input). The ECO's handshakes fall 1.3 to 1.9 ns
later and 0.3 to 1.6 ns after the last reset pin of their unit. A clock edge
in that window sees a ``tready`` high while the input unit is in reset; at
155 MHz that is a fall of ``rst_n`` from 4.06 to 5.65 ns before an edge on the
left. The interface document gives the delays, and the stream source
requirements have the source drop the traffic that a reset aborts. The
simulations have no delays, so no bench can see the window. It is listed as
open in the review table (K1).

Mutants
-------

The mutants check of both handshake ECO configurations in signoff-10 left
six survivors. Five are release 2.1's, argued equivalent in
``tb/README.rst`` ("Mutants"), under other numbers since the draw changes
with the design. The sixth, number 18, is new: it inverts ``test_mode`` in
the top's ``test_enable`` (line 105 of the patched ``sme_top.sv``), which
the earlier draws never picked. It is equivalent at the ports:

sme_top_eco2 18, ``test_mode`` inverted in the top's ``test_enable``
  The change is line 105 of ``sme_top.sv``, which becomes
  ``scan_en | ~test_mode``. The tool names the input net after
  ``u_part_ne.u_reset_sync.test_mode`` because the flattened netlist gives the
  port ``test_mode`` that name. Only the OR gate of line 105 is changed. The
  reset synchronizers and the partitions read ``test_mode`` as before, and each
  partition forms its own ``test_enable`` (line 83 of ``sme_part.sv``). The
  top's ``test_enable`` goes to two cells only, the ``SCE`` pins of
  ``u_norm_left.u_gate`` and ``u_norm_right.u_gate``. In the functional mode
  (``scan_en`` and ``test_mode`` both 0) the mutant holds ``SCE`` at 1, so
  both normalizers' ``gclk`` follow ``clk`` on every edge.

  #. The gate cell passes a rising edge of ``clk`` when ``GATE | SCE`` was 1
     in the low phase before it. ``GATE`` is ``in_valid | (|valid)``. Both
     terms are registers, which change only at rising edges and at the reset,
     and the reset clears both. The design therefore clocks the normalizer at
     every edge where a pixel enters or any of the 15 stages holds a valid
     pixel. The mutant adds the edges where ``in_valid`` and all of ``valid``
     are 0, and no others.
  #. At such an extra edge ``valid`` takes ``{valid[14:1], in_valid}``, which
     is 0 as before. ``texture_q`` takes ``texture_use``, which is
     ``texture_q`` itself while ``valid[10]`` is 0. Both therefore hold as they
     would behind a closed gate, and they are equal in the design and the
     mutant in every cycle.
  #. The other registers on ``gclk`` are data without reset or enable. They
     are the stage registers ``pixel_1`` to ``energy_4``, the root stages and
     ``norm_10``, ``numerator_11``, ``divisor``, the divider stages, the
     ``marks`` registers and the outputs ``out_data``, ``out_first`` and
     ``out_frame``. Each belongs to one pipeline position s, and its value is
     used for a pixel only while ``valid[s]`` is 1 (``out_valid`` is
     ``valid[15]``). A position becomes valid at the edge that loads it from
     position s - 1, and that edge has a valid pixel at s - 1 or at the
     input, so both designs clock it. While any position is valid the design's
     gate is open as well, so no extra edge falls inside a pixel's passage.
     Position 11 also reads ``texture_use``, which for a valid pixel at
     position 10 depends on that pixel's ``marks_10[0]``, ``texture_min`` of
     the input unit and ``texture_q``, all equal in both.
  #. Hence ``out_valid`` is equal in every cycle, and ``out_data``,
     ``out_first`` and ``out_frame`` are equal in every cycle with
     ``out_valid`` high. Where ``out_valid`` is low they differ, since the
     design holds the last pixel and the mutant shifts in copies of the input
     unit's held ``pix_data``.
  #. The only readers of the normalizers' outputs are the staging buffers.
     ``sme_staging`` counts and selects the memory address with ``wr_valid``,
     writes a bank only with ``wr_valid`` (the memory model takes ``A_DIN``
     only with ``A_MEN`` and ``A_WEN``), and loads ``frame``, ``conf_min`` and
     ``disp_min`` only with ``wr_valid`` and ``wr_first``. Nothing else in the
     top reads ``left_norm_*`` or ``right_norm_*``.
  #. So every register outside the normalizers, and every port of ``sme_top``,
     is the same in every cycle, resets included. A reset clears ``valid`` in
     both, and the data that it leaves behind are loaded again before they are
     valid. ``texture_q`` has no reset, but the first pixel after a reset is a
     row's first pixel, which takes ``texture_min`` at position 10 in both.
     The mutant shows only in the clock activity of the two normalizers, which
     is a power figure. In test mode the design opens these gates itself, and
     the mutant instead gates them with ``in_valid | (|valid)`` unless
     ``scan_en`` is 1. By the same argument with the roles exchanged, that
     changes no port either.

  No bench run can catch this mutant, because no port changes. It is the kind
  that the tool's rule for mutants "that show only when a clock gate's test
  pin rises" describes.

The argument was checked by simulation. The RTL of ``build/eco2/src/rtl`` was copied to a scratch folder twice. In the
second copy line 105 was changed to ``scan_en | ~test_mode`` and the module
names were given a suffix. A wrapper named ``sme_top``, with the top's ports,
held the design and the mutant. It drove the bench's ports from the design and
compared all 45 output bits (both ``tready``, ``m_depth_*`` and ``scan_out``)
with the mutant's at every rising and falling clock edge and at every change
of either side's outputs. The comparison used ``!==``, so that an unknown on
one side alone also counted. The bench ``build/eco2/src/tb/sme_tb.sv`` ran
unchanged against the wrapper.

#. The 12 runs of ``design_eco2.json`` ran in Verilator and in the four-state
   simulator, about 939,000 cycles in each. All passed, and no edge and no
   output change differed.
#. 44 more runs ran in Verilator, about 3.5 million cycles. They were random
   traffic with six other seeds, random traffic over the config_frames,
   edges, small_drops, shift126, shift128 and workload cases, the reset run
   with six other seeds (other reset beats), the edges, shift126,
   small_drops and shift128 runs with two other seeds each, the stall and
   back-pressure runs with other seeds and cases, and the range run with two
   other seeds. All passed with no difference.
#. The mutant was active in every run. In the workload run each of the
   mutant's normalizer clocks had 92,352 rising edges against 8,432 in the
   design.
#. With the divider's ``low_a[0]`` stuck at 1 in the second copy in place of
   this change, the same comparison flagged differences in the edges run, so
   it sees a change at the ports.
#. The 12 runs were also made in Verilator with random start values that
   differ between the two copies. The outputs differed only before the first
   rising edge, while the reset had not yet taken hold in both copies, and
   never after it.
   The bench's reset check fails some of these runs at cycle 0 for the design
   alone, as the comment on the handshakes in ``sme_top.sv`` expects for a
   simulation that starts in reset.

That last run is row K5 of the review table: from such a start the
handshake registers keep their start values up to the first clock edge, as
the interface document allows, while the bench judges them at that edge.

The wrapper and the two copies ran in a scratch folder and are not committed.
