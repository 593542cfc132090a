.. ============================================================================
.. fourteenth_pass.rst
.. Runs 42 to 45: the mended RTL through route and ECO
.. ============================================================================

====================================================
Fourteenth pass: runs 42 to 45, release 1.2's layout
====================================================

Run 42 takes the RTL of the thirteenth pass with the route stage without gate upsizing (b5518c1). It routed clean,
with every antenna cleared, and was stopped in the ECO stage's reroute. Run 44 took its route database through the
ECO stage to a final database and GDS (section 4.2). OpenROAD 26Q2, signoff 1.6d, 15 cores.

1. How run 42 was made
----------------------

Between run 41's checkout (40f35f3) and c7bc852, the only input of a flow stage that changed is ``flow/route.tcl``.
Run 42 therefore copied run 41's databases up to global route into the build folder of a clean checkout of c7bc852,
dated in stage order, and ran ``make signoff SIGNOFF_ARGS="--record -j 8"`` there, which started at the route stage.
To show that those databases are the ones that the checkout builds, run 42c ran ``make grt`` in a second clean
checkout of c7bc852 with an empty build folder beside it. Its clock tree and global route databases equal run 41's
byte for byte, and so do the synthesized netlist and the floorplan, scan, power grid and global placement databases.
The detailed placement and the tree stage's first database differ as files (the placement's HPWL after optimization
is 4,434,343.5 um in run 41 and 4,434,343.8 um in run 42c), the databases after them are equal again, and every
report of the tree and global route stages is the same.

2. Route stage
--------------

The route stage of run 42 took 3 hours 14 minutes on 8 threads. Its first detailed route equals run 41's byte for
byte (0 violations after 22 iterations), so the sign-off figures of run 41's detailed-routed database (thirteenth
pass, section 5) are also run 42's before the antenna rounds. With the gates no longer upsized in the rounds, the
diodes alone cleared every net, and each round's detailed route ended clean.

=======  ===================  ==============
Round    Nets over the ratio  Diodes placed
=======  ===================  ==============
1        29                   49
2        4                    4
3        2 (_03671_, net556)  2
4        0                    --
=======  ===================  ==============

The third round's two nets, _03671_ into fanout7082 among them, took one diode each and passed in the fourth check.
The sign-off command's groups below ran on the route stage's database, and its antenna check passes::

   signoff run signoff/ratingen.toml -D flow=build/flow_r42route \
     --only parasitics,slack,clocks,electrical,antenna,routing --out build/signoff/r42route -j 4

=====================================  =========================================================================
Item                                   Run 42, routed database before the ECO
=====================================  =========================================================================
antenna                                pass, 1 of 1
electrical                             pass, 28 of 28
parasitics                             pass, 3 of 3
setup, func and mbist, slow            -0.133 ns on 6 endpoints (u_core.u_ofdm_buf.merge_delay[2]_reg to
                                       u_core.u_eq.y_re[3]_reg), 0.311 ns in all
hold, shift, fast                      -0.066 ns on 121 endpoints (link FIFO packet slots to
                                       u_core.u_cfg_regs.packet_data and packet_addr), 4.876 ns in all
hold, shift, slow and typical          -0.059 ns on 87 endpoints, -0.050 ns on 96 endpoints
hold, func and mbist                   met
=====================================  =========================================================================

The shift simulation passes on the routed database, 64 bits through chain 0 (5,146 flip-flops) and chain 1
(5,145), and the chain ends are those of the configuration's clock offsets (``scripts/check_chain_ends.py``).
``layout_run42.png`` shows the routed database (flow/image.py).

3. Shift hold at the packet registers
-------------------------------------

The shift hold misses are all of one kind. In the shift and capture modes scan_clk clocks both ends, the link FIFO's
slots through the tuner clock multiplexer and the configuration registers through the core clock's gate tap s1,
whose branch carries the nine delay buffers core_clk_delay_gate_s1_1 to _9. The worst path at the fast corner::

   u_core.u_tnr_rx.u_fifo.g_slot[1].data[24]_reg/CLK   1.1356 ns  (tnr_clk_mux branch)
   u_core.u_cfg_regs.packet_data[24]_reg/D             1.3685 ns  (Q, then one sg13g2_mux4_1)
   u_core.u_cfg_regs.packet_data[24]_reg/CLK           1.5323 ns  (gate tap s1 branch)
   slack                                              -0.0657 ns

The capture clock comes 0.40 ns after the launch clock, and the data path has 0.23 ns. The clock tree stage's
shift hold repair ended at +0.098 ns worst on placement parasitics, and these paths read about 0.16 ns worse on the
sign-off extraction of the routed database. In run 42 the ECO stage's shift session repaired them on that
extraction with 256 new or resized cells. The functional session then resized 4 cells and swapped 7 pins, which
took setup from -0.133 ns to +0.181 ns on the same extraction.

4. The ECO reroute
------------------

The ECO stage routes its changed nets in a scratch session in which every other net is held as a special net. Its
first session had 537 nets to route, and its router stopped after 30 iterations with 430 violations (322 shorts and
108 spacing, all on Metal2). 428 of them lie between a net being routed and a held net and 2 within one net, and 393
lie within 1 um of one of the shift session's 256 new cells, all sg13g2_dlygate4sd3_1 between x = 361 and 833 um and
y = 1,467 and 2,087 um. An example::

   violation type: Short
           srcs: net:u_core.link_pkt_data\[72\] net:u_core.u_tnr_rx.u_fifo.g_slot\[1\].data\[7\]
           bbox = (507.7400, 1668.5600) - (507.9400, 1668.9300) on Layer Metal2

The second session took the 196 held nets named there, among them branches of the configuration registers' and the
FIFO slots' clock trees, and routed 733 nets. It came down to 16 violations by its eighth iteration and held there,
with each stubborn-tile iteration taking about 6 minutes 40 seconds on 8 threads. The sessions are allowed up to
ten, each of up to 30 iterations.

Run 42 was stopped in that second session, at its 21st iteration with 16 violations. The ECO stage can start again
from the shift session's database.

4.1 Run 43: held nets over the new cells released
--------------------------------------------------

Run 43 is a trial of the ECO stage alone on run 42's shift session database, in a clean checkout of 8e1b5f5 with one
change to ``flow/eco_procs.tcl``: before the first session, every held net with a wire or via on Metal1 or Metal2
over a cell whose every signal net is to be routed (the new, resized and moved cells) is routed again too. Nets on
the trunk rule stay held. The repair before the reroute was run 42's to the cell (4 resized, 7 pin swaps, setup
+0.181 ns), and 530 held nets over 262 cells were released.

=======================================  ==================  ==================
Reroute                                  Run 42              Run 43
=======================================  ==================  ==================
Session 1, nets routed                   537                 1,067
Session 1, violations after 30           430                 171
Held nets named for session 2            196                 78
Session 2, nets routed                   733                 1,145
Session 2, violations                    16 (stopped at 21)  5 after 30
Stubborn-tile iteration, session 2       about 6 min 40 s    about 1 min
Session 3, nets routed, violations       --                  1,150, 1 after 30
=======================================  ==================  ==================

Session 2 of run 43 named 5 held nets (_01227_, _02538_, _32928_, net11823 and
u_core.u_cfg_regs.g_reg[44].shadow[10]), and session 3, which took 13 minutes, named one (net4619). Its fourth
session, with 1,151 nets, was stopped as it began, so neither run reached a clean reroute. The change is committed
with this record, since it leaves fewer violations after each session and the stubborn-tile iterations take a sixth
of the time. The next ECO run takes it.

4.2 Run 44: the ECO stage from run 42's route database
-------------------------------------------------------

Run 44 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean checkout of 7dfbb8a, with run 42's databases up
to the route stage and run 42's sign-off extraction of the routed database copied into its build folder and dated
in stage order; make started at the ECO stage's shift session (11:31). Its shift session database equals run 42's
byte for byte, and its functional session repaired as run 42's did (4 cells resized, 7 pin swaps, setup +0.181 ns
on its own timing). The reroute's first four route sessions repeated run 43's: 171, 5, 1 and 0 violations on 1,067
to 1,151 nets, the fourth clean at its seventh iteration (12:28).

=======  ========  =========  ========================  ===================================================
Session  Kind      Nets       Result                    Time
=======  ========  =========  ========================  ===================================================
1 to 4   route     1,067 to   171, 5, 1, 0 violations   11:33 to 12:28
                   1,151
4        check     1,151      58 pairs with a rerouted  12:28 to 13:45 (77 minutes, 3.3 s a box)
                              net; 3,759 markers,
                              2,171 within one net
5        route     109        14 after 24 iterations    13:45 to 14:08
6        route     121        3 after 26 iterations     14:08 to 14:21
7        route     124        0 at the 7th iteration    14:21 to 14:27
7        check     1,212      7 pairs; 2,466 markers,   14:27 to 15:51 (84 minutes)
                              2,238 within one net
8        route     14         1 after 10 iterations     15:51 to 15:57
9        route     15         0 at the 6th iteration    15:57 to 16:02
9        check     15 of      0 pairs; 53 markers, all  16:02 to 16:03
                   1,218      within one net
=======  ========  =========  ========================  ===================================================

The check session reads the layout back from DEF with every net as an ordinary net and runs the router's checker in a
box around each rerouted net. The route sessions ended clean while the checks found pairs, so the router of the
scratch session did not see some of the held nets' shapes. Of check 4's 58 pairs, one is a Metal3 short of 0.18 x 0.2
um between the rerouted net u_core.u_tnr_rx.u_fifo.g_slot[1].addr[5] and the held net
u_core.u_tnr_rx.u_fifo.g_slot[1].addr[6], which lies on a patch of the held net (``NEW Metal3 ( 605760 1764000 ) RECT
( -570 -100 0 100 )`` beside its Via2_YX). The scratch session makes each held net special from the shapes that
dbWirePathItr returns, and that iterator returns the wire's segments and vias but none of its patches: for
g_slot[1].addr[6] it gave seven segments on Metal2 to Metal4 and eight vias and left out its three patches. On
check 4's layout 106,257 patches on 46,034 nets were missing from the scratch session, so its router could cross them.
Check 4's markers, counted once each, are 301: 289 Metal2 spacing, 2 Metal3 and 1 Metal4 spacing, and 9 shorts (183
counted in every box that holds one), all 0.18 or 0.19 by 0.2 um on Metal3 like the one above; the other eight were
not traced to a patch one by one.

Three changes to ``flow/eco_reroute.tcl`` followed, each committed with its evidence:

- 7b2cb95: the scratch session reads the patches from the NETS section of its own DEF and holds them as special
  boxes. Run 44's session 7 nets routed again with them held (105,874 patches) ended clean after 6 iterations (430,
  116, 92, 9, 9 and 0 violations).
- 6df08a8: a check session runs the checker only in the boxes of the nets that the route session just taken into
  the layout routed, since every other rerouted net keeps the wires that an earlier check passed; the first check
  still covers every rerouted net. On check 4's layout, with _01027_ as the net with new wires, it named the pair
  that the whole check had named.
- cfb7e68: a scratch route session runs at most 10 router iterations. Of sessions 1 to 7, the two that ended clean
  reached 0 at their seventh iteration, and the five others went on to their 24th to 31st with at most 9 fewer
  violations than at their eighth, at up to 2.5 minutes an iteration.

A scratch session is a process of its own that reads ``flow/eco_reroute.tcl`` when it starts, so run 44's sessions
from the eighth on ran with the three changes, and its sessions 1 to 7 and check 7 without them. Its ECO database
is therefore not one that the committed flow makes.

From session 8 on the scratch sessions held 106,220 patches. Session 8 named one held net (net17566), session 9
ended clean at its sixth iteration, and check 9 ran over the 15 nets with new wires in about a minute and found no
pair. The reroute ended at 16:03 with 1,218 nets routed, 681 of them held nets routed again, among them 120 clock
nets; no antenna was over the ratio, and the final stage wrote its database at 16:05.

The make run was stopped once it had written the hand-off views and started the whole sign-off run, which could
not end within the session. The sign-off command's groups below ran on the final database instead::

   signoff run signoff/ratingen.toml -D flow=build/flow --only placement,macros,grid,routing,antenna,power,ir,
     corners,electrical,sdc,constrained,exceptions,goals,parasitics,slack,clocks,gatesim,size,equiv,rtl,structure,
     crossings --out build/signoff/r44final -j 6

It ended SIGNOFF FAIL (16:09 to 16:31): 19 groups pass, and routing, slack and goals fail; goals only for the two
bench figures, since the bench was not part of the run.

=====================================  ==========================================================================
Item                                   Run 44, final database
=====================================  ==========================================================================
slack                                  58 of 60: setup -0.156 ns at the slow corner in the functional and MBIST
                                       modes, 3 endpoints, 0.322 ns in all, u_core.u_hrg.u_fir.g_lane[1].g_mac.
                                       u_mac.digit_single[5]_reg to product_high[23]_reg (-0.053 ns on run 42's
                                       routed database); hold met in every mode, worst +0.049 ns at fast
routing                                3 of 5: 3 Metal2 spacing markers, each between a clock tree net that the
                                       reroute routed again and a neighbour
                                       (clknet_5_5__leaf_u_core.u_tnr_rx.u_fifo.g_slot[3].u_gate.gclk and
                                       u_core.tnr_clk_mux; clknet_5_8_0_core_clk_gate_tap_c1_clock and net1270 and
                                       u_core.u_cfg_regs.g_reg[2].shadow_clk), and the top_layer tool row
clocks, electrical, antenna            pass: 21 of 21, 28 of 28, 1 of 1
parasitics, corners, sdc, constrained  pass
gatesim, equiv, rtl, structure,        pass (gatesim 22 of 22, crossings 20 of 20)
crossings
placement, macros, grid, size          pass
power                                  58.59 mW at the typical corner (clock network 21.38 mW, sequential
                                       15.45 mW)
ir                                     pass: 0.572% drop at the workload's power, 0.715% scaled to 1.25 times
size, placement figures                1,428,936 um2 of standard cells, 64,397 cells, utilization 52.97%, die
                                       9,084,196 um2
=====================================  ==========================================================================

The project's own checks on the final database: the shift simulation passes (64 bits through 5,146 and 5,145
flip-flops), the chain ends pass, the floorplan check passes at 52.97% utilization, and the trunk check fails with
9 findings, each a Metal5 segment at the single width of 0.16 um on a trunk net that the reroute routed again
(core_clk_root_clock three times, clknet_1_0_0_u_core.tnr_clk_mux, clknet_0_u_core.u_cfg_regs.latch_clk and four
more). The ECO's own timing put the setup path above +0.181 ns after its sizing; the reroute gave 681 held nets new
wires, among them 120 clock nets and core_clk_root_clock, and on the sign-off extraction the path lost 0.10 ns
against the routed database. The three routing markers are between clock nets and their neighbours that the ECO's
checks did not name; why its checker missed them was not traced. The drc and lvs groups were started on the GDS
at 16:23 (``--only drc,lvs -j 2``) and stopped unfinished at 16:55 for time, so run 44 has no DRC or LVS result.

4.3 Run 45: the slot clocks delayed instead of hold cells (withdrawn)
----------------------------------------------------------------------

The 121 shift hold misses share one cause, the 0.40 ns by which gate tap s1's branch clocks the packet registers
after the tuner clock branch clocks the FIFO slots. Delaying the slots' clock by about 0.09 ns would mend them with
a few cells in place of 256, but the paths into the slots limit it. On run 42's sign-off extraction of the routed
database, at the fast corner:

==================================  ===================  ========================  ======================
Slot clock                          Shift hold, packet   Shift hold, slot inputs   Functional tnr_clk hold
                                    registers
==================================  ===================  ========================  ======================
As routed (root sg13g2_buf_16)      -0.066               +0.11                     +0.107
Root resized to sg13g2_buf_2        +0.012               +0.02                     +0.024
One sg13g2_buf_8 ahead of the root  -0.062               +0.10                     +0.099
Two                                 -0.023               +0.06                     +0.057
Three                               +0.014 (worst)       +0.01                     +0.014
==================================  ===================  ========================  ======================

The window between the two hold limits is 0.044 ns wide at the fast corner. A resized root slows the slew at the
next level to 0.37 ns at the slow corner, so run 45 took three sg13g2_buf_8 ahead of each slot tree's root, in a
trial of the ECO stage from run 42's route database (a clean checkout of 39ce118 with ``flow/eco_shift.tcl`` and
``flow/eco_procs.tcl`` changed, never committed). Its shift session met shift hold (+0.014 ns) with 12 cells and 16
nets to reroute. Its functional session, which reads the sign-off extraction of the routed database and so has no
parasitics on the new and changed slot clock nets, then found tuner clock hold at -0.021 ns into the slots (from
u_core.u_tnr_rx.pending_writes to the slots' addr and data registers), repaired it with 126 cells at a 0.05 ns
margin, and left 274 nets to reroute, as many as run 42. Run 45 was stopped in its first reroute session. A clock
fix of this kind needs the window widened first, for instance by hold slack on the paths into the slots, and was
withdrawn.

5. Not run and open
-------------------

- Run 44's final database misses setup by 0.156 ns on 3 endpoints and has 3 routing markers and 9 narrow trunk
  segments, and its ECO database mixes two versions of ``flow/eco_reroute.tcl``. The sign-off command's whole run,
  the release bars, the view read-back and the hand-over scripts (netlist March C-, pinout, board timing, EM and IR
  record, bank and corner power, flow additions) did not run on it, and its drc and lvs groups were stopped
  unfinished.
- The next layout is the ECO stage from run 42's route database with the committed flow. Its first check session
  still covers every rerouted net, about 77 minutes for 1,151 nets at 3.3 s a box, unless the nets are fewer.
- The ECO reroute routes clock nets of the trunk rule again when a violation names them, and run 44 shows that this
  can leave single-width Metal5 segments on them and spacing markers beside them. Holding those nets, or routing
  them with the rule's width on every layer, has not been tried.
- The ECO's setup repair holds a 0.15 ns margin for the reroute, and run 44's reroute of 1,218 nets took more than
  that from the MAC lane path (at least 0.337 ns: from +0.181 ns or more on the ECO's timing to -0.156 ns).
- Most of the ECO's nets come from the shift hold repair's 256 cells. The clock tree stage repairs shift hold to a
  margin of 0.1 ns everywhere. A larger margin on the packet registers' inputs alone, or a shorter delay chain on
  gate tap s1, would leave the ECO little to place there; neither has been tried. Delaying the slots' clock alone
  (run 45) meets a window of 0.044 ns and was withdrawn.
- The setup misses of the routed database (0.133 ns in ofdm_buf to eq, 0.053 ns in the MAC lane) are repaired only
  by the ECO stage.
- The lockstep check fails in 6 of 11 runs by the intended one-cycle shift of the thirteenth pass, section 3.
