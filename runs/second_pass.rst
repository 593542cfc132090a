.. ============================================================================
.. second_pass.rst
.. Corridor blockages, tuner clock root and detailed routing
.. ============================================================================

===================================================
Second pass, corridor blockages and the tuner clock
===================================================

1. Corridor blockages, run 13
-----------------------------

The placement of run 11 filled the corridors between the macros of bands B to E with cells, as its layout picture
shows, and the global route then spent about 140 congestion iterations (1 h 40 min) moving the crossing wires through
them. Run 13 rebuilt the flow from synthesis at commit b6b3794, in which each corridor is a hard placement blockage over
its band's height and keep-out. Nothing else in the floorplan changed: die 3,024 um, core 2,343 um, corridors 250 um.
The global route ended without overflow at its first attempt:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Metal2          692356        231675           33.46%             0 /  0 /  0
   Metal4         1285457        175788           13.68%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8302161 um
   [INFO GRT-0303] Global routing runtime = 00:04:32

The router took the double-width rule off no trunk net (no GRT-0273), against two in runs 11 and 12.

=============================  ====================  ====================
Figure                         Run 11 (63c4242)      Run 13 (b6b3794)
=============================  ====================  ====================
Congestion iterations          about 140             23
Global route time              1 h 40 min            4 min 32 s
Wire length                    8,646,825 um          8,302,161 um
Trunk nets off the rule        2                     0
Setup WNS after the tree       -0.171 ns             -0.169 ns
Utilization after the tree     52.56%                52.66%
=============================  ====================  ====================

2. Repair on the global route
-----------------------------

The incremental route after repair in run 11 stopped with GRT-0183 on a trunk net, after legalization had moved the
clock buffers on it. The stage now locks every cell on a net with the double-width rule before the repair (3,179 in
run 13) and releases them after the incremental route, so the trunk nets keep their route. Run 13's repair and its
incremental route ran without error. On global-route parasitics, read in a session of their own:

=============================  =====================  ====================
Figure                         Before repair          After repair
=============================  =====================  ====================
Setup WNS, slow corner         -2.332 ns              -5.252 ns
Setup TNS                      -513.5 ns              -107.8 ns
Slew and capacitance misses    133                    82
=============================  =====================  ====================

The repair inserted 702 buffers and resized 999 cells for slew, and setup repair left 38 endpoints. TNS fell to a
fifth, but the worst path grew. On it a buffer of the repair (wire16552) sits at the foot of the band C corridor, on
the way from its driver in the middle channel to its loads in channel B, 340 um to the north beyond band C. The
incremental route after the repair found the corridor full and took the net west through the west strip and back,
so its 208 route guides span x 439 to 2,376 um:

.. code-block:: text

   Net net16552
    Wire capacitance: 0.730
   Driver pins
    wire16552/X output (sg13g2_buf_8) (1882, 1367)
   Load pins
    _52258_/B input (sg13g2_xnor2_1) 0.005-0.005 (2365, 1741)
   2.939    9.460 ^ _52258_/Y (sg13g2_xnor2_1)

A second electrical repair on the new routes was tried in run 14 (section 3). Antenna repair after the route inserted
284 diodes and 238 jumpers and ended with no violation.

3. Tuner clock insertion, run 14
--------------------------------

The own check of the tnr_clk insertion read 3.621 ns on run 13's tree, over the limit of 3.5 ns. Two cells that drove
long wires took most of it:

.. code-block:: text

     1    0.211    0.554    0.288    0.585 ^ u_pad_tnr_clk/p2c (sg13g2_IOPadIn)
     2    0.150    0.482    0.968    1.553 ^ u_core.u_tnr_clk_mux.u_cell/X (sg13g2_mux2_2)
     1    0.155    0.970    0.752    2.584 ^ u_core.u_tnr_rx.u_fifo.g_slot[2].u_gate.u_cell/GCLK (sg13g2_slgcp_1)

Placement had left the tnr_clk multiplexer about a millimetre from its pad, and it drove the wire to the tree's root.
The tree builder put the root buffer of each gated tree at the centre of its sinks, so each clock gate drove the wire
to it. The tree stage now fixes the multiplexer beside the pad with a pair of inverters after it, and moves each root
buffer that is a clock gate's only load beside the gate (151 of them). A single buffer after the multiplexer did not
serve, because the tree builder leaves a net alone that a buffer already drives (CTS-0105), and built no tnr_clk tree.
Run 14 repeated the tree stage on run 13's placement at commit 2512cc0:

=============================  ====================  ====================
Figure                         Run 13                Run 14
=============================  ====================  ====================
tnr_clk insertion, latest      3.621 ns              3.168 ns
tnr_clk insertion, mean        3.144 ns              2.683 ns
Setup WNS, TNS after the tree  -0.169, -0.267 ns     -0.171, -2.522 ns
Trunk nets on the rule         1,210                 1,219
=============================  ====================  ====================

The insertion figures are estimates on placement parasitics.

Run 14 then repeated the global route at commit 2512cc0, with a second electrical repair on the routes that the
first repair had changed. The route again ended without overflow (5 min 2 s), and antenna
repair inserted 234 diodes and 223 jumpers. Its timing was worse than run 13's, so run 13's database went on to
detailed routing:

=============================  ====================  ====================
Figure, global route           Run 13                Run 14
=============================  ====================  ====================
Setup WNS, slow corner         -5.252 ns             -5.753 ns
Setup TNS                      -107.8 ns             -377.6 ns
Hold WNS, fast corner          -1.671 ns             -2.684 ns
Slew and capacitance misses    82                    104
=============================  ====================  ====================

Run 13's setup misses lie mostly in the CORDIC stages of crx (63 endpoints, down to -5.252 ns), the read captures of
FFT1 to FFT3 (-1.728 ns) and the hrg MAC lanes (-1.041 ns). Run 14 has misses in more units, down to -5.753 ns in eq
and -5.278 ns in ofdm_buf. Their nets were not traced. The second repair round did not help, so it was taken out
again. Run 14's tree changes stay, since they meet the tuner clock target. The hold figures include the host_launch paths, which a session with
both corners mistimes.

4. Detailed routing of run 13
-----------------------------

Run 13's global route went into detailed routing on 8 threads with at most 30 iterations. The violations fell quickly
at first, slowly after the eighth iteration at 4 to 8 minutes an iteration, and rose twice when the router changed its
rip-up settings:

=========  ==========  =========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========  =========  ==========
0          36,292      9          190         18         97
1          9,610       10         183         19         60
2          8,429       11         125         20         57
3          1,000       12         115         21         42
4          506         13         111         22 to 24   41
5          327         14         106         25         175
6          270         15         100         26         7
7          239         16         87
8          226         17         396
=========  ==========  =========  ==========  =========  ==========

Of the 183 markers after iteration 10, 142 lay in two 100 um squares at the south mouth of the band C corridor (x
1,700 to 1,900 um, y 1,300 to 1,400 um), and 24 more at its north mouth. The route ended after 2 h 34 min with 7
violations and 6,879,772 um of wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7.
   Viol/Layer      Metal2 Metal3
   Metal Spacing        2      0
   Short                4      1
   [INFO DRT-0267] cpu time = 06:43:59, elapsed time = 02:33:54, memory = 4288.27 (MB), peak = 6409.44 (MB)

The stage then found 59 nets over the antenna ratio and stopped in the diode repair, which could not place its diodes,
because the fill cells had taken every free site:

.. code-block:: text

   ROUTE antenna round 1: 59 nets over the ratio
   [INFO DPL-0035]  ANTENNA_294
   [ERROR DPL-0036] Detailed placement failed.

The stage wrote its database only at its end, so the route was lost. It now writes the routed database before the
antenna check, and takes the fill cells out for the diodes and puts them back before the incremental route. No final
database, GDS or sign-off run was made in this pass.

5. Corridor mouths, tried and dropped
-------------------------------------

A band of the channel 100 um deep at each mouth of a corridor was held to 50% density with a partial placement
blockage, and the flow was run from run 13's netlist to the tree stage (build flowC). The placer honours the partial
blockage. The cell area density in each mouth band at global placement was:

===============================  ============  ============
Mouth band                       Run 13        Trial
===============================  ============  ============
Band B corridor, north           0.50          0.27
Band B corridor, south           0.50          0.28
Band C corridor, north           0.55          0.28
Band C corridor, south           0.46          0.30
Band D corridor, north           0.54          0.27
Band D corridor, south           0.59          0.30
Beside the band C south mouth    0.56, 0.58    0.54, 0.52
===============================  ============  ============

The placement as a whole came out worse, though:

================================  ====================  ====================
Figure, slow corner               Run 13                Trial
================================  ====================  ====================
Setup WNS, TNS after placement    -0.124, -0.128 ns     -1.301, -27.27 ns
Setup WNS, TNS after the tree     -0.169, -0.267 ns     -3.480, -956.5 ns
================================  ====================  ====================

The worst placed paths moved to the crx loop filter and to dmap, through chains of long-wire buffers, so the units
were spread further. The change was dropped before the global route.

6. Second corridor at band C, run 15
------------------------------------

The worst net of run 13's global route went round through the west strip because the band C corridor was full (section
2). Run 15 gives band C a second corridor of 150 um between FFT3 and the east edge of the core, which narrows the west
strip beside band C to 374 um, and ran from run 13's netlist through the global route with the tree stage of commit
2512cc0 (build flowD). The global route ended without overflow after 10 congestion iterations in 1 min 16 s. On
global-route parasitics after the repair, read in a session of their own:

=============================  ====================  ====================
Figure                         Run 13                Run 15
=============================  ====================  ====================
Setup WNS after placement      -0.124 ns             -0.259 ns
Setup WNS after the tree       -0.169 ns             -0.333 ns
Global route time              4 min 32 s            1 min 16 s
Wire length, global route      8,302,161 um          7,890,372 um
Setup WNS, global route        -5.252 ns             -1.249 ns
Setup TNS, global route        -107.8 ns             -100.4 ns
Hold WNS, global route         -1.671 ns             -1.452 ns
Slew and capacitance misses    82                    36
Utilization after the tree     52.66%                52.88%
tnr_clk insertion, latest      3.621 ns              3.199 ns
=============================  ====================  ====================

The worst paths are now those of the hrg MAC lanes alone (33 endpoints, down to -1.249 ns). Most of the remaining TNS
is many small misses on the tuner side (568 FIFO entry registers at up to -0.229 ns, 84 FIFO slot registers, 49 in
tnr_rx). The one traced is the scan enable, which the flow leaves free so that it is buffered and repaired, reaching
the SCE pin of a tuner register under the 8.398 ns bound of the core-to-tuner crossing:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_core.u_tnr_rx.u_fifo.g_entry[10].value[4]_reg
   Path Group: path delay
      8.398    8.398   max_delay
              -0.229   slack (VIOLATED)

The sign-off modes hold scan_en low by case analysis in func and time it against scan_clk in shift, so such a path
is timed only in the flow. Whether every tuner-side miss is of this kind was not checked. The tnr_clk insertion is
an estimate on placement parasitics.

7. What follows
---------------

Run 15's floorplan and tree are the flow now. Its global route is the start of the next pass: detailed routing (about
2.5 hours on 8 threads in run 13), antenna repair, final, GDS and the full sign-off run, with the setup misses of the
hrg MAC lanes going to an ECO stage on the routed database.
