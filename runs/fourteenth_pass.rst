.. ============================================================================
.. fourteenth_pass.rst
.. Runs 42 and 43: the mended RTL through route and ECO
.. ============================================================================

=========================================================
Fourteenth pass: runs 42 and 43, release 1.2's layout
=========================================================

Run 42 takes the RTL of the thirteenth pass with the route stage without gate upsizing (b5518c1). It routed clean,
with every antenna cleared, and was stopped in the ECO stage's reroute, so it has no final database. OpenROAD 26Q2,
signoff 1.6d, 15 cores.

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

5. Not run and open
-------------------

- Neither run 42 nor run 43 has a final database, so the GDS, the hand-off views, the sign-off command's whole run,
  DRC, LVS, the release bars, the netlist March C-, the pinout, board timing, the EM and IR record, the bank power
  and the flow additions count did not run on the mended RTL.
- The ECO's reroute is slow, and most of the nets it routes come from the shift hold repair's 256 cells. The clock
  tree stage repairs shift hold to a margin of 0.1 ns everywhere, since 0.2 ns took too many buffers on earlier
  runs. A larger margin on the packet registers' inputs alone, or a shorter delay chain on gate tap s1, would leave
  the ECO little to place there. Neither has been tried. Releasing the held nets over the new cells (run 43) did
  not bring the reroute to a clean layout within three sessions, the third ending on one violation.
- The setup miss of 0.133 ns in ofdm_buf to eq is still repaired only by the ECO stage.
- The lockstep check fails in 6 of 11 runs by the intended one-cycle shift of the thirteenth pass, section 3.
