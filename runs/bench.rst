Testbench results
=================

Throughput
----------

The first workload run measured 8.528 cycles a pixel against the
specification's 8.4 (pass overhead 6.6% against 5%). A partition took 16,985
cycles a row when its scheduled copy was met, but one or two partitions a
round took about 17,450: their staged rows were not ready when
``sts_last_pass`` rose, so the dispatcher fell back to an idle copy after the
drain. The traces showed a second cause. The west pair's credit round trip
was 18 cycles against the 16-word result buffer, so every west drain stalled
62 cycles, and the east partitions drifted earlier each round.

The dispatcher now starts a scheduled copy late by an even delay of up to
256 cycles, and the output unit passes a word straight to its output stage
when the buffer is empty and credits a slot again in the cycle it frees,
which makes the west round trip 16 cycles.

=============================== =================== ====================
Workload                        cycles_per_pixel    pass_overhead_pct
=============================== =================== ====================
Before                          8.528               6.60
Late copy only                  8.263 (k up to 124)  3.29
Credit loop only                8.518               6.48
Both                            8.263               3.29
=============================== =================== ====================

Random start states
-------------------

Runs built with random register start states fired the bank and winner
assertions within a few cycles of reset. The registers behind the
partition's clock gate only took their reset at a clock edge, and the gate
was closed in reset. The partition's gate is now open while its reset is
low. Random-start runs of the 11 tests: 0 of 88 passed before, 176 of 176
after (seeds 1 to 16), and 11 of 11 from all ones.

Sign-off build of the testbench
-------------------------------

The sign-off command's bench check then failed six runs on the watchdog
(3,000,000 cycles), with the left source idle in 2,998,188 of them::

    ERROR cycle 3000000: inputs stalled: 1806 of 4097 left and 2050 of 4096 right beats accepted
    traffic: left idle 2998188 cycles, right idle 1 cycles, output words waited 0 cycles

The bench's generator functions took their state as an ``inout`` argument,
and Verilator 5.046 passed it in as zero, so every draw returned the same
value. A ten-line test shows this with any build options. With ``ref``
arguments every run passes in the sign-off build, in Verilator and in the
four-state simulator.
