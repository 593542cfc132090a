.. ============================================================================
.. sixth_pass.rst
.. Closure by class: run 21 rebuilt, runs 22 and 23, the ECO stage in the chain
.. ============================================================================

=========================================================================
Sixth pass: clock misses, antennas and the ECO stage, runs 21 to 23
=========================================================================

Every run of this pass ran on one machine of 15 cores, with the placement and tree stages on 4 threads and the
route and ECO stages on 8, two flows side by side. Sign-off figures are those of ``signoff run`` (signoff 1.6d) on
its own extraction, run with ``-D flow=FOLDER`` on the flow folder named.

1. Run 21 rebuilt
-----------------

The build folders of the earlier session were gone, so run 21 was rebuilt from synthesis at commit 74d7da4, whose
flow inputs are run 21's (flow folder flowC). At the pinned thread counts it repeated run 21 to the digit: global
route 0 overflow and -0.324 ns after repair, detailed route 0 violations, antenna rounds 24, 6 and 2 nets with 1 net
left (net1095 at wire1094/A, Metal2 ratio 263.55), and sign-off timing setup +0.069232 ns and hold +0.058156 ns.

Its groups, each in a folder of its own:

================  =====================================================================================
Group             Result on run 21 rebuilt
================  =====================================================================================
timing            slack, electrical, sdc, corners, parasitics, constrained and exceptions pass. clocks
                  misses clock slew 151.39 ps at typical (u_core.u_hrg.u_fir.fir_out[2]_reg/CLK, limit
                  150 ps) and scan_clk port skew 1.2865 ns (u_core.u_host_tx.host_data_q[0]_reg at 1.391
                  ns against a mean of 2.677 ns, limit 1.2 ns). The core_clk port skew of run 21 (0.677 ns,
                  u_core.EQ2.dout[23]_reg) is gone: it was a chain end, clocked early by design, that the
                  configuration's offset list did not name (section 2).
layout            placement, grid and macros pass; antenna fails on net1095 (263.55); routing fails only
                  on the top_layer item, the 30 signal pads' bond connections on TopMetal2 (tool row)
logic             size, structure, equiv, crossings and rtl pass (rtl: 78 of 34,278 compare points rest
                  on 20,000 random cycles, as the command notes); frozen is not applicable
drc               pass, 3 of 3 items, 1,324 s; 751 markers inside black boxes where a bond pad meets its
                  I/O cell are not counted, and the kit's extra rules are not run at this size
lvs               pass, 23 of 23 items, 1,508 s
================  =====================================================================================

2. Causes of run 21's clock misses
----------------------------------

- **core_clk port skew.** The clock tree stage moves the register at the end of each scan chain up to its region's
  tap (about 0.9 ns early), so that the chain end meets the scan_out pad's 5 ns into 10 pF. The sign-off
  configuration excuses those registers by name under an offset entry, but the chain stitching picks them by place,
  and run 21's chain ends were EQ2.dout[18] and dout[23] where the list still named run 20's dout[18] and dout[20].
  The list now names run 21's, and ``make check-chain-ends`` compares it with the clock tree log and fails on any
  difference (its self-test drops a name and is caught).
- **Clock slew at u_core.u_hrg.u_fir.fir_out[2]_reg.** The pocket between the ENV macro's top edge and the core's
  (78 um by 785 um) lies in no channel, so its registers fall to the west strip's tree, whose leaf buffer drove this
  register from 800 um away: 238 ps at the slow corner on placement parasitics, against 164 ps and less on every
  other register pin. The tree stage now gives any register clock pin over 180 ps a buffer of its own beside it.
- **scan_clk port skew.** In the test modes the host data registers take scan_clk through the launch clock
  multiplexer, whose scan input hangs on the spine, ahead of the region taps and their trees: their mean arrival was
  1.895 ns against 3.293 ns for all registers (placement parasitics). The shift stage now puts a chain of buf_8
  ahead of the multiplexer's scan input until the two means meet: 14 buffers, 3.326 ns against 3.322 ns. The
  functional and MBIST modes select the other input.

3. Run 22
---------

Run 22 (flow folder flowD) took run 21's placement and rebuilt the tree with both clock fixes, commit a42d511. Global
route: 0 overflow, -0.324 ns after repair. Detailed route: 0 violations (22:11 to 00:05 with five antenna rounds).
The antenna rounds took 31 nets to 5, 2, 1 and 1: the last one, net496 into wire495/A (a buf_2, Metal2 ratio 223 to
230), kept its diodes joined above its long Metal2 run through rounds 3 to 5.

The sign-off timing group on the routed database (the ECO stage's source folder) passed clocks (21 of 21) and slack
(setup +0.076 ns, hold +0.059 ns), and failed electrical on one SRAM input:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.EQ1.u_sram/A_BIST_DIN[51] 0.6204 ns (at most 0.5952)

Its driver, fanout1542 (buf_4), drives 880 um of wire to the SRAM pin, two wire buffers and another macro's input
buffer. No stage holds SRAM input slew on the routed wires (section 7).

4. The ECO stage in the chain
-----------------------------

The final stage now reads the ECO stage's database, and the ECO stage changes the routed database only where the
sign-off extraction shows a miss: shift hold, an antenna, setup, hold, or a slew, capacitance or fanout limit counted
as sign-off counts them (pads' outside pins left to sign-off's table range, antenna diodes no load). On run 21's
global-route database the electrical count is 0; with a 0.3 ns transition limit set as a bad input it is 23,172.
OpenSTA's own fanout count stopped this OpenROAD (a segmentation fault in CheckFanouts), so fanout is counted on the
database. Each repair runs only for its own kind of miss. A slew miss first upsizes the pin's driver, which changes
no net, so every net keeps the sign-off extraction; run 20's ECO split such a net instead and its new net, without
parasitics, left EQ0 A_BIST_DIN[24] at 2.22 ns.

Why the reroute broke run 20's clock spacing: a routed database read afresh shows the router 2,613 spacing markers
with nothing changed (run 21 rebuilt: Metal2 2,380, Metal3 189, Metal4 41, Metal5 3). 2,606 of them lie on nets of
the trunk rule and 2,021 of those within a single net, where the route stage ended with none and sign-off's checker,
which holds such nets to the technology's spacing, finds none. The router chases them over the whole die. Three
remedies were tried on run 22's ECO (wire495 buf_2 to buf_8 for the antenna, fanout1542 buf_4 to buf_8 for the slew,
4 nets to reroute):

==========================================  ==================================================================
Remedy                                      Result
==========================================  ==================================================================
Rule taken off every net for the reroute    677 single-net markers left, cleared in three passes (run 21
                                            rebuilt), but the router rewrote 1,060 trunk nets at single width:
                                            14,224 trunk wire segments under the rule's width, against 3,990
                                            in the routed database. Not kept.
Rule's spacing at the technology's, width   753, 688, 688, 25, 9, 7, 7, 7, 7 and 0 markers in ten passes;
kept                                        antennas 0; sign-off timing then met slack, clocks and
                                            electrical, but its extraction found 145 of 69,495 nets with open
                                            or partial wires (core_clk_root_clock, the hub, the spines and
                                            more): the router had touched 1,051 clock nets. Not kept alone.
The same, and every net that the ECO did    see section 5
not change given its own wires back
==========================================  ==================================================================

5. Run 22 with the ECO
----------------------

RUN22_ECO

6. Run 23
---------

Run 23 (flow folder flowE) took run 22's global route and ran the route stage with the antenna change of commit
8ce0935: from the third antenna round the gates of pins still over the ratio also take a larger drive, in the
routing session, where the router takes up the change as it does the diodes. Round 3 upsized wire495 (buf_2 to
buf_8), and round 4 found no net over the ratio; the stage ended with none (22:11 to 02:00).

RUN23

7. Open items
-------------

OPEN
