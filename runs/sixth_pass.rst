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

The ECO stage on run 22's routed database, with the trunk rule's spacing at the technology's for the reroute and
every unchanged net given its wires back where their length or entry count had moved (commit cd3f745): the antenna
gate wire495 (buf_2 to buf_8) and the slew driver fanout1542 (buf_4 to buf_8; 0.319 ns on the ECO's timing against
0.595 ns) changed 4 nets; the router's passes read 753, 688, 688, 25, 9, 7, 7 and 0 markers; 1,178 nets got their
wires back; no clock net's wires differed after it, and the trunk nets kept 3,990 segments under the rule's width,
as routed (pin stubs). Sign-off on its final database, timing and layout groups:

- timing: parasitics, electrical, slack, clocks, corners, sdc, constrained and exceptions all pass (every net
  extracted, no SRAM input over its limit, no clock miss);
- layout: antenna, placement, grid and macros pass; routing found five spacing markers between clock wires and
  signal wires (net4571, net4256 and u_core.u_jtag_tap.fail_sync[8]) besides the top_layer tool row.

net4571's wire had moved by 0.84 um with the same length and entry count, so the test let it through and its old
place was taken by the restored clock wire. The ECO now gives every unchanged net its wires back (commit 0a61283).

6. Run 23
---------

Run 23 (flow folder flowE) took run 22's global route and ran the route stage with the antenna change of commit
8ce0935: from the third antenna round the gates of pins still over the ratio also take a larger drive, in the
routing session, where the router takes up the change as it does the diodes. Round 3 upsized wire495 (buf_2 to
buf_8), and round 4 found no net over the ratio; the stage ended with none (22:11 to 02:00).

The chain then ran on, as ``make`` runs it: the sign-off extraction of the routed database, the shift ECO session
(hold +0.059 ns met, nothing to repair) and the functional ECO session. That session found one miss, the SRAM input
of section 3, and upsized its driver fanout1542 (buf_4 to buf_8; 0.319 ns on the ECO's timing against 0.595 ns).
The router's passes over the two changed nets read 729, 688, 688, 27, 7, 6, 6 and 0 markers; the wires of all
69,493 other nets were given back (1,176 of them had changed in length or entry count), no clock net's wires
differed after it, the trunk nets kept their 3,990 narrow segments as routed, and no net was over the antenna ratio.
Final, GDS (with seal ring and fill) and the hand-off views followed (02:27 to 02:50).

The sign-off command's whole run on it (``signoff run signoff/ratingen.toml -D flow=build/flowE --out
build/signoff/ratingen --record``, the first part of ``make signoff``; the views were built by the same ``make``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        15 of 15 items passed, 26 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  grid         11 of 11 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  crossings    20 of 20 items passed, 153 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  electrical   28 of 28 items passed, 160 s
   PASS  slack        60 of 60 items passed, 163 s
   PASS  corners      15 of 15 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  macros       15 of 15 items passed, 213 s
   PASS  clocks       21 of 21 items passed, 226 s
   PASS  constrained  26 of 26 items passed, 226 s
   PASS  exceptions   3 of 3 items passed, 226 s
   PASS  sdc          34 of 34 items passed, 226 s
   PASS  gatesim      20 of 20 items passed, 257 s
   PASS  mutants      2 of 2 items passed, 318 s
   PASS  power        5 of 5 items passed, 532 s
   OPEN  routing      4 of 5 items passed, 602 s
   fail top_layer: 30 nets above Metal5: core_clk on TopMetal2 at 595.000 2918.000 um, host_clk on TopM ...
   PASS  ir           2 of 2 items passed, 664 s
   PASS  rtl          7 of 7 items passed, 824 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  lvs          23 of 23 items passed, 1413 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ratingen (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, fault

==========  =====================  ==================  ==================
Mode        Corner                 Setup (ns)          Hold (ns)
==========  =====================  ==================  ==================
func        slow, 1.08 V, 125 C    +0.076              +0.210
func        typical                +3.014              +0.116
func        fast, 1.32 V, -40 C    +4.009              +0.060
shift       slow, 1.08 V, 125 C    +1.092              +0.210
shift       typical                +4.022              +0.116
shift       fast, 1.32 V, -40 C    +5.635              +0.059
mbist       slow, 1.08 V, 125 C    +0.076              +0.210
mbist       typical                +3.014              +0.116
mbist       fast, 1.32 V, -40 C    +4.009              +0.060
==========  =====================  ==================  ==================

The verdict is SIGNOFF OPEN: 28 checks pass, the only open one is the routing check's top_layer item, whose pending
row is a fault of the command (the 30 signal pads' bond connections, drawn by the kit's pad cells on TopMetal2), and
frozen, rebuilt, levels, faults and record have nothing to judge. The run wrote its 18 main figures to
``runs/signoff.csv`` (``--record``), so the record check compares them from the next run on. The release bars
(``--release``) were not run, since an open item fails them.

The project's own checks of the finished layout (the second part of ``make signoff``) on run 23:

================================  ==========================================================================
Check                             Result
================================  ==========================================================================
current density                   pass: worst 0.577 of the allowed figure (Metal5 at the east VDD pad's
                                  connection, 5.81 mA); rows inside cell supply pins are listed, not held
tnr_clk insertion                 pass: 2.112 ns at the slow corner on the sign-off extraction (limit 3.5)
utilization                       pass: 52.90%, 68,624 standard cells, 0 findings
scan shift, final netlist         pass: 64 bits through chain 0 (5,111 flip-flops) and chain 1 (5,110)
chain ends                        pass: EQ2.dout[23] and dout[18], each with its offset
double-width trunks               fail: 867 core_clk and 191 tnr_clk trunk nets on the rule, none
                                  unrouted; 9 Metal5 shapes of the SRAM clock leaf nets
                                  clknet_1_0_1_core_clk_tap_c0_clock and clknet_1_1_1_core_clk_tap_c0_clock
                                  lie up to 0.5 um inside the ENV, DLY0 and DLY1 outlines along their pin
                                  edge. The same shapes stand in run 21 rebuilt and in run 22's route.
================================  ==========================================================================

Beyond the chain, ``make pinout`` (52 of 52 pads as planned), ``make layout-image`` and ``make emir-report``
(``runs/emir_run23.rst``) ran on run 23. ``make check-views`` read run 23's hand-off views back in OpenSTA,
OpenROAD and KLayout and passed.

7. Open items
-------------

- The double-width trunk check fails on the Metal5 shapes of section 6. The clock nets are held to Metal2 to
  Metal4 at global route, yet the detailed router ran the SRAM clock leaf of the top band along its pin edge on
  Metal5. DRC and sign-off's routing check find no violation there. A routing blockage over the macro outlines for
  clock nets, or a guide that keeps that leaf in the channel, is the next step.
- The ECO stage's reroute now keeps every unchanged net as routed, but the router still reads afresh the markers of
  section 4 on the trunk rule's nets and spends its passes on them (about 15 minutes for two nets).
- No stage holds SRAM input slew on the routed wires; the ECO stage mends it after the route.
- The netlist MBIST simulation (March C- on all 11 macros through the TAP) was last run on run 20's final netlist.
- The tap balance still undershoots the strip taps by 0.1 to 0.2 ns at placement, which the sign-off clocks check
  does not see on run 23.
