.. ============================================================================
.. twelfth_pass.rst
.. Scan chains by clock group, useful skew, and release 1.2's runs
.. ============================================================================

=====================================================================
Twelfth pass: scan chains by clock group, useful skew, release runs
=====================================================================

Run 33 (eleventh pass) routed the gated RTL but left its ECO stage without a final database, with 1,467 shift-mode
hold buffers, a setup miss in the MAC lanes and the chain ends off their clock budgets. This pass changes the flow at
those causes and builds release 1.2's candidates from clean checkouts. OpenROAD 26Q2, signoff 1.6d, 15 cores.

1. Changes
----------

============  =================================================================================================
Commit        Change
============  =================================================================================================
fc56cc0       Scan chains follow the clock groups (section 2). Each chain end takes its clock through a buffer of
              its own from the spine. The ECO reroute runs up to ten sessions. The growth factor of the outline
              is 1.37 (section 3), and the final utilization check holds release 1.2's 53% +-0.5.
b8fdb10       Shift hold repaired to 0.1 ns as before (section 2).
62c6663       The sign-off configuration's clock offset of the chain ends names run 37's chain ends.
c99d851       Useful skew in the clock tree stage (section 4).
466f5a6       Chains split at their quota, so both hold the same number of registers (section 7).
07a8e98       Two delay cells ahead of the data input of each register on host_launch (section 5.1).
f8edd7e       Diode repair on routed databases with the non-default rules taken off while it runs (section 7).
b27818d       Repeaters and fanout trees from sg13g2_buf_2 up in the default repair (section 7), withdrawn in 601b47a.
32f7eed       Two delay cells ahead of the scan input of each register on host_launch too (section 7).
============  =================================================================================================

2. Scan chains by clock group
-----------------------------

In release 1.2's gated netlist most registers sit behind a clock gate of their own bank, and a scan link between two
clock trees carries the skew between them at the fast corner. The links of run 33's routed database were traced from
each scan input back through its delay and buffer cells to the register that drives it, and classed by the clock
tree of each end:

==========================  ========  ======================  ==========================
Link, run 33                Links     Links with a cell       Cells on the links
==========================  ========  ======================  ==========================
same leaf net               1,857     5                       8
same tree, another leaf     2,903     38                      49
two clock trees             5,528     1,432                   1,748
==========================  ========  ======================  ==========================

The chains were stitched by place alone: bands of 40 um from north to south, each register dealt in turn to the
chain furthest behind its length. ``flow/chains.tcl`` now groups the registers by the net on their clock pin before
the tree (a clock gate's output, a clock multiplexer's, or the core clock, whose free registers are grouped further
by bands of 160 um), orders the groups by their centres along the same path, and within a group takes each time
the nearest register left. Runs of at most 64 registers of one group are dealt to the chain furthest behind, so the
chains differ by one run at most and both still end beside the scan pads. On run 33's placement the grouped order
left 377 links between two trees against 5,528, for 383,761 um of scan links against 277,594 um.

A first trial of the shift-mode hold repair at a margin of 0.15 ns, on run 33's placement and stitching (commit
fc56cc0), put 5,064 endpoints under the margin and stopped at the buffer limit with 3,181 buffers (RSZ-0060), so the
margin stays at 0.1 ns.

On run 37 (section 5) the gpl stage formed 326 clock groups, the chains hold 5,149 and 5,141 registers, and the
shift-mode hold repair inserted 512 buffers against 1,467 on run 33. The longer scan links took 1,137 repair buffers
in the placement stage against 725 on run 33.

3. Outline
----------

Run 33 grew the cells from 1,043,513 um2 (synthesized with the scan flip-flops' growth) to 1,451,505 um2 at the
route stage, a factor of 1.391, of which 1,467 shift hold buffers took 23,956 um2. Without the 1,300 or so shift
hold buffers that the grouped chains save, the factor comes to about 1.37, and the floorplan now counts the
synthesized cells at 1.37 times their area. The core side is 2,332.3 um and the die 3,013 um square (9,078,169 um2,
against release 1.1's 3,023 um); the narrowest channel is 326.5 um.

4. Useful skew
--------------

On run 37's global route the worst setup path ran from a MAC lane's ``digit_single`` register into its
``product_high`` register (-0.994 ns before and -0.972 ns after the stage's repair by sizing), both free registers of
one region. The launch clock arrived at 3.495 ns and the capture clock at 2.802 ns with the early derate: the trees
are about 3.5 ns deep at the slow corner, and the clock reconvergence credit covered only their common root (0.163
ns). The capture registers' own paths had 4.5 to 5.1 ns to spare, as had those of the equalizer's read data registers
behind the SRAM read paths.

The clock tree stage now takes each register whose incoming setup slack lies under 0.3 ns on placement parasitics,
whose own paths all keep 1.5 ns, and which has no path from or to a port, and clocks it through a chain of
sg13g2_buf_2 stages beside it, one chain for the chosen pins of each leaf net, with a stage for each 0.1 ns of the
shortfall and four at most (commit c99d851). Run 37's placement was taken through the new clock tree stage and the
global route as a trial (same placement, 3 threads), and run 38 repeated it from a clean checkout:

==============================================  ==========================  ==========================
Figure                                          Run 37                      Run 38 (useful skew)
==============================================  ==========================  ==========================
Registers on a delayed clock                    --                          106 on 58 leaf nets, 115
                                                                            buffers (equalizer read data
                                                                            64, MAC lanes 25, FFT 5,
                                                                            configuration 7, others 5)
Setup after the tree, placement parasitics      -0.059 ns                   +0.113 ns
Functional hold buffers of the tree stage       536                         546
Shift-mode hold buffers                         512                         529
Setup at global route before its repair         -0.993 ns, TNS -36.3 ns     -0.770 ns, TNS -21.0 ns
Setup at global route after its repair          -0.972 ns, TNS -16.8 ns     -0.539 ns, TNS -5.8 ns
==============================================  ==========================  ==========================

Global-route parasitics read these paths about 0.6 ns worse than the sign-off extraction (run 33: -0.891 ns at
global route, -0.232 ns at sign-off).

5. Run 37
---------

Run 37 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a new clone of commit b8fdb10 with an empty build folder,
started at 09:29. Its clock tree stage named the chain ends (``u_core.EQ0.read_q_reg`` and ``u_core.EQ2.read_q_reg``),
and the clone was advanced to commit 62c6663, which changes only the sign-off configuration's list of them, while
the global route ran; no flow stage reads that file.

==========================================  ======================  ======================
Figure                                      Run 33                  Run 37
==========================================  ======================  ======================
Die                                         2,996 um                3,013 um
Repair buffers, global placement            13,415                  13,383
Repair buffers, placement stage             669 and 56              1,137 and 77
Repair buffers, clock tree stage            176                     170
Functional hold buffers, clock tree stage   239                     536
Shift-mode hold buffers                     1,467                   512
Repair buffers, global route                387                     372
Hold buffers, global route                  8                       13
Setup at global route after repair          -0.813 ns               -0.972 ns
Standard cells, routed database             65,510                  64,051
Cell area, routed database                  1,451,505 um2           1,423,698 um2
Utilization, routed database                54.26%                  52.89%
==========================================  ======================  ======================

The global route had no overflow, and the detailed route ended with no violation. Five antenna rounds took the nets
over the ratio from 33 to 1. On the sign-off extraction of the routed database the ECO stage found setup at -0.400 ns
(the MAC lane of section 4, TNS -1.818 ns) and shift-mode hold at -0.017 ns on 125 endpoints, the link FIFO's slots
into the configuration packet words, whose slot registers sit behind their own clock gates and were clocked 0.34 ns
ahead of the packet registers at the fast corner. It repaired shift hold with 248 buffers and setup by resizing 11
cells (+0.054 ns on its own timing), which left 602 nets to reroute. The held-net reroute took five route sessions
(405, 17, 4, 1 and 0 router violations, growing to 813 nets as held nets named in violations were released).

The check session after the fifth, which runs the router's checker in a box around each rerouted net, took about 25
minutes for the 813 nets and found 1,241 markers in their boxes (741 within one net) and 54 pairs of a rerouted net
and a neighbour, so a sixth route session began with 102 nets. Run 37 was stopped there at 13:17, since its ECO, GDS
and whole sign-off run could not end within the session; it has no final database. The sign-off command's groups
other than DRC, LVS and the release bars then ran on its routed database (section 5.1).

The ECO's reroute grows with the number of nets it changes: run 25's 18 nets took 4 route and 4 check sessions,
run 33's 85 nets did not converge in five sessions, and run 37's 602 did not in five. Run 38 (section 6) met setup
and shift hold before the ECO on the sign-off extraction, which leaves the ECO little or nothing to change.

5.1 Sign-off on run 37's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ratingen.toml -D flow=build/flow_route --only placement,macros,grid,routing,antenna,power,ir,
corners,electrical,sdc,constrained,exceptions,goals,parasitics,slack,clocks,gatesim,size,equiv,rtl,structure,crossings
--out build/signoff/r37route -j 6``, with the routed database as the final database of a folder of its own (13:17 to
13:29):

============  =======  ===============================================================================
Group         Result   Figure
============  =======  ===============================================================================
power         pass     58.66 mW at the workload (clock network 21.48, sequential 15.43, combinational
                       9.36, SRAM macros 7.33 as an estimate, pads 5.06)
ir            pass     0.743% on VDD and 0.521% on VSS; 0.929% and 0.651% at 1.25 times
clocks        pass     21 of 21; clock slew at most 103.5 ps at typical, port skew within bounds with
                       the chain ends under their clock offset
slack         fail     setup -0.400 ns (func and mbist, slow, the MAC lane, 9 endpoints); functional hold
                       -0.592 ns at slow, -0.372 ns at typical and -0.266 ns at fast, ``nibble_q[0]``
                       into ``host_data_q[0]`` (host_launch); shift hold -0.017 ns (fast, 55 endpoints,
                       link FIFO slots into the configuration packet words); 54 of 60
antenna       fail     net7007 on Metal2 at ``_67360_/A1``, ratio 250.46 against 200
routing       open     4 of 5: the top_layer tool row, tried again, with the same 30 bond connections
goals         error    die area 9,078,169 um2 passes; the bench figures were not measured in this run
others        pass     size, gatesim (22 of 22), equiv, rtl, structure, crossings, placement, macros,
                       grid, corners, parasitics, electrical, sdc, constrained, exceptions
============  =======  ===============================================================================

``make emir-report`` on the same database and power group gives the worst current density at 0.758 of the allowed
figure (a Metal1 VDD rail at 1330.30, 2385.18 um), against 0.580 in release 1.1 and 0.766 on run 33, and the clock
network and flip-flops at 36.91 mW against release 1.2's target of 55 mW. The routed database holds 64,051 standard
cells (1,423,698 um2), under release 1.1's 1,445,705 um2, at 52.89% utilization. Its picture is
``layout_run37.png``.

The host_launch hold miss is on run 38 as well, and run 33 did not have it: the nibble registers feed the host data
registers and sit behind their own clock gate on a gate tap, whose clock comes 0.5 ns before that of the divider
register that clocks the host data registers. Since every stage leaves host_launch out of its hold repair (its two
corners in one session mix the divided clock's latency), commit 07a8e98 puts two delay cells ahead of each host data
register's input in the clock tree stage (10 cells on run 37's placement, about 0.67 ns each at the slow corner,
against 5.97 ns of setup on those paths).

6. Run 38
---------

Run 38 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a new clone of commit c99d851 with an empty build folder,
started at 10:43 beside run 37. It equals run 37 up to the clock tree stage, where the useful skew of section 4 went
in. Its detailed route ended with no violation, and the first antenna round stopped the route stage: the repair
inserted 90 diodes and then the incremental global route failed on a signal net (``GRT-0183 Net net480: heap
underflow during 3D maze routing``, after ``GRT-0273 Disabled NDR (to reduce congestion)`` on a tuner clock leaf).
The same repair with one iteration in place of three failed the same way on the detailed-routed database. So the run
has no routed database.

The sign-off command's parasitics, slack and clocks groups ran on its detailed-routed database before the antenna
rounds, set up as the final database of a folder of its own (``signoff run ... -D flow=build/flow_drt --only
parasitics,slack,clocks --out build/signoff/r38drt -j 4``). On the sign-off extraction, before any ECO:

=====================================  ===================================================================
Figure                                 Run 38, detailed-routed database
=====================================  ===================================================================
Setup, func and mbist, slow            met: +0.022 ns (the MAC lane of section 4), against -0.400 ns on
                                       run 37's routed database
Shift hold, fast                       met: +0.005 ns (link FIFO slot into a configuration packet word),
                                       against -0.017 ns (125 endpoints) on run 37
MBIST hold                             met: +0.041 ns
Functional hold                        missed: -0.634 ns at slow, -0.407 ns at typical, -0.295 ns at fast,
                                       host_tx ``nibble_q[0]`` into ``host_data_q[0]`` (6 endpoints)
Clocks                                 pass, 21 of 21: the chain ends on their own buffers, clock slew at
                                       most 104.9 ps at typical (run 33: 198 ps), port skew within bounds
=====================================  ===================================================================

The functional hold miss lies on host_launch, the divided clock of the host data registers, which no stage's hold
repair touches (the flow's sessions hold both corners, and with both loaded the divided clock's latency mixes them).
The nibble registers sit behind their clock gate on a gate tap, and their clock arrives 0.5 ns ahead of the
divider register's, whose output clocks the host data registers.

7. Run 39 and the changes after run 38
--------------------------------------

These changes followed runs 37 and 38:

- Chain balance (466f5a6). Run 37's gpl stage, dealing whole runs of a clock group, made chains of 5,149 and 5,141
  registers, which the floorplan check fails at more than one apart. A run that would take a chain past its quota
  is now split there; on run 33's placement both chains then hold 5,145 registers.
- Delay cells at the host data registers (07a8e98), section 5.1.
- Diode repair on routed databases with the non-default rules taken off while it runs (f8edd7e). With every rule
  taken off, the repair that failed on run 38's detailed-routed database placed its 90 diodes and finished its
  global route. The detailed route after it was not judged in that trial: a routed database read afresh shows the
  router thousands of markers on the trunk rule's nets (sixth pass, section 4), and the trial's session showed 3,789
  after its first pass, as did a session with the repair's failure caught and the gates upsized instead (3,904).
- Repeaters from sg13g2_buf_2 up in the default repair too (b27818d), since run 38's worst setup path ran through a
  fanout tree of four sg13g2_buf_1 (0.37 to 0.46 ns a stage). On run 37's synthesized netlist and floorplan, taken
  to the clock tree stage with 32f7eed, the gpl stage then inserted 14,216 buffers and resized 842 cells, against
  13,383 and 1,348, and setup after the tree fell from +0.113 ns to -0.370 ns (the FFT's product into
  ``twiddled[31]``). The change was withdrawn (601b47a) until that is read.
- Delay cells at the scan inputs of the registers on host_launch as well (32f7eed, after run 39 below): 20 cells on run
  37's placement in that trial.

Run 39 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a new clone of commit 07a8e98 with an empty build folder,
started at 12:51; the clone was advanced to f8edd7e, which changes only the route and ECO stages' diode repair,
during its global route. Its chains hold 5,145 registers each and end at the same two registers as run 37's
(``u_core.EQ0.read_q_reg`` and ``u_core.EQ2.read_q_reg``), and the clock tree stage placed the same useful skew as
run 38 (115 buffers on 58 leaf nets) and 10 delay cells at the host data registers. Global route ended at -0.558 ns
after its repair, with no overflow, and the detailed route with no violation at 13:59. The first antenna round (37
nets) then repaired with the rules taken off and put back, and its detailed route read 2,525, 433 and 385 markers in
its first passes, against 1,501, 220 and 159 in run 37's first round.

The sign-off command's parasitics, slack and clocks groups on its detailed-routed database, before the antenna
rounds and any ECO (``--out build/signoff/r39drt -j 6``):

=====================================  ===================================================================
Figure                                 Run 39, detailed-routed database
=====================================  ===================================================================
Setup, func and mbist, slow            -0.054 ns on one endpoint, a CORDIC stage (``stage_y[356]`` into
                                       ``g_stage[0].out_y[20]``)
Functional hold                        -0.358 ns at slow, -0.260 ns at typical, -0.213 ns at fast on one
                                       endpoint: the scan chain's FFT register ``lower_scaled[1]`` into
                                       ``host_frame_q``'s scan input, on host_launch
Shift hold, fast                       met: +0.002 ns
MBIST hold                             met: +0.038 ns
Clocks                                 pass, 21 of 21
=====================================  ===================================================================

The delay cells removed the misses at the host data registers' data inputs (-0.634 ns on run 38), and the one left
is at a scan input of the same registers, which the functional mode times as well. The clock tree stage now delays
the scan inputs of the registers on host_launch too (32f7eed), checked on run 37's placement to the clock tree stage
only (20 delay cells).

Run 39's antenna rounds went on with the rules taken off and put back in each: 37, 8, 3 and 1 nets over the ratio
in rounds 1 to 4, against 33, 8, 6, 3 and 1 on run 37, and the detailed routes after the repairs of rounds 1 to 3
each ended with no violation. The run was stopped at 14:34 in the fourth round's repair, for time, so it has no
routed database.

8. Open
-------

- Release 1.2 has no final database and no release run. Run 37's ECO reroute did not converge in five route
  sessions with 602 changed nets; a flow that meets timing before the ECO leaves it little to change (run 38).
- Functional hold into the host data registers (-0.592 ns on run 37): the delay cells of 07a8e98 removed it at the
  data inputs on run 39, and those of 32f7eed at the scan inputs have not reached a routed database yet.
- Setup -0.054 ns on one CORDIC endpoint of run 39's detailed-routed database, before any ECO.
- Shift hold from the link FIFO's slots into the configuration packet words (-0.017 ns, 55 endpoints on run 37; met
  at +0.005 ns on run 38): the slot registers' gated trees run ahead of the packet registers' at the fast corner,
  and the placement-stage repair to 0.1 ns leaves about 0.12 ns to the routed extraction.
- One net over the antenna ratio after the route stage's five rounds on run 37 (net7007, 250.46).
- The flow cell target: release 1.1's repair still inserts 13,383 buffers in global placement.
- A fanout tree of sg13g2_buf_1 on run 38's worst setup path (run 39's worst path has none); the repair without
  sg13g2_buf_1 worsened setup after the tree on the one trial and was withdrawn.
- The sign-off configuration names run 37's chain ends; the balanced chains of 466f5a6 may end elsewhere, and the
  chain-end check compares the two on each run.
- The routing check's top_layer item, a fault of the command (pending row), was tried again on run 37 with the same
  30 items.
