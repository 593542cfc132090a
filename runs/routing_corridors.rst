.. ============================================================================
.. routing_corridors.rst
.. Clock tree of run 9 and its global-routing overflow
.. ============================================================================

=========================================
Clock tree and vertical routing corridors
=========================================

Run 9
-----

Run 9 started from the netlist with the dmap change (be7b5d5) and went through the new clock tree stage
(``flow/cts.tcl``) into global routing. The tree stage built core_clk and tnr_clk as H-trees of sg13g2_buf_16 with
leaf clusters of at most eight sinks, put 1,106 trunk nets on the double-width rule, and held the clock nets to
Metal2 to Metal4. Its figures at the slow corner, on placement parasitics, were:

================================  ==============================================
Figure                            Run 9, after the tree stage
================================  ==============================================
Setup WNS, TNS                    -0.309 ns, -0.849 ns
Hold, fast corner, after repair   -1.481 ns (host_tx boundary registers)
core_clk insertion                3.75 ns to a typical register
tnr_clk insertion                 3.394 ns latest, 2.666 ns mean, 1,778 sinks
Cells, utilization                67,654, 60.0%
================================  ==============================================

The remaining hold misses are on the host boundary registers (host_launch) and are not real. With both corners
loaded in one session, the generated clock's capture path at the fast corner took the slow corner's delays, as the
report shows (0.297 ns at the core_clk pin on the capture side against 0.091 ns on the launch side). The sign-off
times one corner at a time.

Global routing did not converge. After 19 of 50 congestion iterations, and 25 minutes, it still ran, so it was
stopped. Three short global routes with two iterations each were made on the same tree database to find the cause:

=================================  ===============  ===============  ===============
Figure                             Stock ratios     No trunk rule    Lower ratios
                                   (A)              (B)              (C)
=================================  ===============  ===============  ===============
Overflow, Metal2                   11,646           5,102            5,598
Overflow, Metal3                   2,969            1,096            2,586
Overflow, Metal4                   36,610           43,224           41,223
Overflow, total                    51,471           49,474           49,635
=================================  ===============  ===============  ===============

Taking the trunk rule away or lowering the layer adjustments (0.50, 0.35, 0.10, 0.10 against 0.65, 0.50, 0.15,
0.15) changed little. In trial B, 27,010 of the 28,085 overflowing gcell counts had a capacity of zero, and
the bins with most overflow all lay inside the macro bands (y near 900, 1,300 to 1,400 and 1,900 um). 2,122 nets,
clock branches among them, were routed vertically across a macro.

Cause
-----

The macros block Metal1 to Metal4, and Metal4 is the highest vertical signal layer, so a band of macros is a wall
to north-south wires. The bands ran from the west strip to the east edge of the core with 20 um between the macros,
which left the 605 um west strip as the only real vertical path between the channels. The H-tree of core_clk is
built by geometry and its branches cross the bands as well.

First fix, run 10
-----------------

The floorplan left 100 um between the macros of a band and sized the core for 53% of the finished layout rather than
of the synthesized netlist, since the tree and repair had taken the placed design to 60%. The cell area counts at
1.33 times its synthesized value (31% growth measured above), so the core grew from 2,193 um to 2,344 um and the die
from 2,874 um to 3,024 um. Each band was also moved by up to two rows so that the global-routing cell crossed by its
pin edge lies mostly outside the macro: in run 9 the pins of FFT2 and FFT3 had only 0.54 um of their 7.2 um gcell
outside, now 4.32 um. The net from the tnr_clk pad to its multiplexer carries no clock type and had missed the trunk
rule, and it is now taken from the pad.

Run 10 reached the tree with setup WNS -0.043 ns and 52% utilization, but global routing still overflowed. A short
route of two iterations gave 26,716 (21,161 on Metal4), and 23,300 of the vertical overflow again lay over macros. The
nets with pins on both sides of each band were counted on the tree database:

=============================  ============  ====================================
Band                           Nets across   Of them with every pin east of strip
=============================  ============  ====================================
D (EQ0, EQ1)                   691           688
C (FFT2, FFT3)                 857           788
B (FFT0, FFT1)                 520           449
=============================  ============  ====================================

A corridor of 100 um holds about 250 vertical tracks after the router's reserve, far short of 800 nets. Most of
those nets join buffers (the long-wire and fanout buffers of the repair), and the placement showed why so many
cross: wire length alone had put the FFT engine in the middle channel and channel D (297 and 168 of its 465 named
registers), not in channel B where its macros' pins face, and the MBIST controller, the TAP and the AGC sender in the
middle channel.

Unit regions, tried and dropped
-------------------------------

The placer's regions act as exclusive fences only: with inclusive regions over the channels it stopped with
GPL-0301 (3,911% utilization left for the top level). Most logic carries no unit name after flattening, so fences
would have had to hold every cell. The named registers of the misplaced units were therefore moved into their
channels after the first global placement and fixed, and a second placement from that start was to let the rest
follow. With the registers on the region edges the overflow stayed at 0.29 and the placer diverged (GPL-0305);
spreading them 40 um into the regions gave the same end. On a run in which the second placement ran to its end,
the crossings fell from 212 to 161 at band D and from 275 to 225 at band B but rose from 427 to 451 at band C, as
crx moved into the middle channel. The attempt was dropped.

Second fix, run 11
------------------

The corridors through bands B to E are now 250 um wide, about 730 vertical tracks on Metal2 and Metal4 after the
router's reserve, and band A, which nothing crosses, keeps 20 um between its macros. The west strip narrows from 674
to 524 um. The global router's layer reserves were lowered from 0.65, 0.50, 0.15 and 0.15 on Metal2 to Metal5 to
0.50, 0.40, 0.10 and 0.10, since Metal2 and Metal4 carry every corridor wire. A trial with 0.30, 0.30, 0.05 and 0.05
on the run 10 database gave 20,997 of overflow after two iterations against 26,716, so the reserves alone do not
remove the walls.

The tree and the global route of run 11 are described in the first pass record.
