.. ============================================================================
.. third_pass.rst
.. Detailed route, first sign-off run, ECO stage and RTL freeze
.. ============================================================================

=============================================================
Third pass, detailed route, first sign-off run and RTL freeze
=============================================================

1. Detailed route of run 15
---------------------------

Run 15 (commit b8af0c7, the second band C corridor) was routed from its repaired global-route database with 8 threads.
The detailed route took 30 min and ended with no violation. The corridors leave the router little to fight over, where
run 13 needed 2 h 34 min and kept 7 violations. The antenna loop of the route stage then ran on a routed database for
the first time:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:39:45, elapsed time = 00:30:17, memory = 4045.16 (MB), peak = 4747.93 (MB)
   ROUTE antenna round 1: 62 nets over the ratio
   ROUTE antenna round 2: 2 nets over the ratio
   ROUTE antenna round 3: 1 nets over the ratio

Each round takes the fill cells out, places the diodes, puts the fill back and routes again (about 10 min a round).
The third round's diode cleared the last net, and the sign-off antenna check passes on the routed database. The
whole stage took 58 min.

2. GDS
------

The stream stage stopped on the first routed database:

.. code-block:: text

   ERROR: via Via1_XY is defined neither in the DEF nor in a LEF
   ERROR: 627573 vias in the layout, 73072 in the DEF

The stage's own via count read the LEF's VIA keyword in capitals only, and the kit's technology LEF writes "Via". It
now reads it in either case. The fill step then reported Metal2 under its global minimum:

================  ==========  ===============  ==================
Metal2            Global      800 um windows   Limits
================  ==========  ===============  ==================
Before            26.9%       19.3% to 37.4%   35% to 60%
After             32.8%       19.3% to 42.4%   35% to 60%
================  ==========  ===============  ==================

The routed core leaves Metal2 gaps of 1 to 2 um between wires and via pads, narrower than the fill units and their
spacing. The I/O fillers and corner cells (12% of the die) carried no fill at all, because they were on the list of
cells kept free of fill. They hold almost no Metal1 to Metal5, so they now get metal fill, which gave the "after" row.
A pass of 1 um squares into the gaps raised Metal2 to 30.3% with the fillers still excluded, but took 22 min for
Metal2 alone with the kit's fill_region, and a tiled version was slower still, so it was not kept. The fill step now
writes the GDS with a warning when a density is out of range, so that the kit's deck judges it and LVS can run.

3. First sign-off run
---------------------

The first whole run covered run 15's routed database (final stage, GDS as above) in every mode, in groups that each
had their own output folder, all with the configuration of this commit. The groups of the functional checks ran on
the RTL of commit 4bd09c3, one change after run 15's synthesis (section 6).

==========================  =======  ============================================================================
Check                       Result   Diagnosis
==========================  =======  ============================================================================
lock, design, bench         pass
coverage, mutants           pass     98.3% lines, 96.9% branches; mutants 83.3% by the design's own bench alone
gatesim                     pass     20 of 20 items, synthesized and final netlists
size, structure, equiv      pass     47,504 cells synthesized
crossings                   fail     no [[crossing]] entry yet; 14 entries written since, and the check passes
rtl                         fail     108 registers differ: the MAC accumulators (netlist of the earlier RTL) and
                                     the partial-word ring of hrg_fir, whose flops synthesis named one entry off
placement, grid, macros     pass     utilization 53.3% (own check)
antenna                     pass
routing                     fail     top_layer: the 30 signal pads' bond connections on TopMetal2
power, ir                   pass     111.5 mW at the peak workload; drop 1.080% on VDD, 1.104% on VSS (limit 1.6%)
corners, parasitics         pass
slack                       fail     setup -0.849 ns (hrg MAC lanes, 31 endpoints); hold -1.51 ns in shift at the
                                     slow corner (208 endpoints); hold -0.007 ns in func at the fast corner
clocks                      fail     6 leaf pins over 150 ps of clock slew at the typical corner
electrical                  fail     macro pins: FFT2 data outputs up to 134.6 fF (64 fF), FFT3 clock 0.756 ns
sdc                         fail     port budgets counted from the mean register arrival read as helping
constrained, exceptions     pass
drc                         fail     Metal2 density (M2.j, M2Fil.h), M3Fil.h and M5Fil.h windows, fill off the grid
lvs                         pass     23 of 23 items (25 min)
record                      fail     runs/signoff.csv not yet written
==========================  =======  ============================================================================

The shift-mode hold misses all end at the tuner flops. In the shift mode the tuner flops take scan_clk through the
tuner clock multiplexer at the tuner clock pad, so they are clocked late against the core flops ahead of them in the
chains. The flow's hold repair times the functional mode only, where those links cross between unrelated clocks.

4. ECO stage
------------

A new stage (flow/eco.tcl, make eco) repairs the routed database and routes only what changed. The flow's own extraction read
run 15's worst setup path as +0.991 ns where sign-off reads -0.849 ns, so the stage times the database with the
sign-off extraction (the SPEF that ``signoff run --only parasitics`` writes for the routed database). It repairs the
functional mode with both corners loaded (electrical, setup and hold repair, with host_launch hold left out, since a
two-corner session mistimes it). Unchanged cells are locked while new and resized ones are legalized, and every net
whose pins changed loses its wires before the incremental route. The shift-mode row and the second figures below are
from a second pass that was tried and taken out (see the end of this section).

=============================  ====================  ====================
Figure on the sign-off SPEF    Before                After repair, own
=============================  ====================  ====================
Func setup WNS, slow corner    -0.849 ns             +0.051 ns
Func hold WNS                  -0.007 ns             +0.035 ns
Shift hold WNS, slow corner    -1.510 ns             +0.031 ns
New or resized cells           --                    245 and 350
Nets rerouted                  --                    552 and 559
=============================  ====================  ====================

The functional pass routed clean in six iterations (7,066 violations down to 0) and left 29 antenna nets, so the stage
now ends with the route stage's antenna loop. In the rerun with that loop (12 threads) the detailed route after the first round
of diodes stopped with DRT-0352 (input route guides are congested), because the incremental global route of the
stage allows congestion, and the stage ended without its database:

.. code-block:: text

   ECO antenna round 1: 29 nets over the ratio
   [ERROR DRT-0352] Input route guides are congested.

The stage now writes the routed database before the antenna loop. The repaired figures above are the ECO session's
own, on the sign-off SPEF with estimates for the changed nets. Sign-off of that routed database (before the antenna
loop and fill, timing and layout groups only) shows that the stage broke the clock tree:

.. code-block:: text

   fail opens: 396 of 80210 signal nets open: clknet_8_19_0_core_clk_core_regs (clkload14/A on Metal1 at 1069.428 1672.445 um does not reach clkbuf_leaf_26_core_clk_core_regs/A), ...
   fail rules/Min_Area/Metal3: 353 in violations.txt: clknet_0_u_core.be_clk at 1508.640 840.000 um, ...
   fail setup/func/slow_1p08V_125C: -1.5323 ns (at least 0), u_core.u_ofdm_buf.job_station[2]_reg/Q to u_core.u_fft.lower_operand[41]_reg/D; 100 of 22242 endpoints miss

Almost all open nets are clock nets on the double-width rule, which the repair did not change, and the shift pass's
DRT-0206 named the same kind of net. The incremental global and detailed route of the stage therefore damages wires of
nets that it should leave alone, most likely those with the non-default rule. Until that is found, the final stage
reads the routed database again and the ECO is a make target of its own (``make eco``), outside the chain to GDS.

A second pass in the shift mode at the slow corner repaired the chains' hold on the sign-off SPEF (-1.510 ns to
+0.031 ns with 350 new or resized cells), but its incremental route stopped twice in the fourth iteration with
DRT-0206 (checkConnectivity) on 258 nets, most of them clock nets that the pass had not touched, also with the clock
nets and their drivers held as do-not-touch. The shift pass was taken out of the stage, and the shift-mode hold
misses stay open. A chain order that keeps the tuner flops together behind a lockup latch would remove them at the
source.

5. Run 16, the carry-save MAC
-----------------------------

Run 16 rebuilt the flow from synthesis at commit 4bd09c3, whose MAC lanes accumulate through one row of full adders
(section 6). After the tree setup was met (+0.001 ns on placement parasitics), and the MAC lanes read -0.776 ns at
global route against -1.249 ns in run 15. The worst paths of run 16 are elsewhere, and sign-off of its routed
database (before any ECO) reads setup -1.115 ns and functional hold -1.05 ns at every corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.115 ns (at least 0), u_core.u_crx.u_loop.s4_station[1]_reg/Q to u_core.u_crx.u_loop.phase[71]_reg/D; 96 of 22243 endpoints miss
   fail hold/func/fast_1p32V_m40C: -1.0468 ns (at least 0), u_core.u_crx.u_loop.s4_station[0]_reg/Q to u_core.u_crx.u_loop.phase[2]_reg/D; 324 of 21949 endpoints miss

The clock path of the late flops shows the cause. A level-8 buffer of the core clock tree (clkbuf_8_150_0) stands
south of band C and its four leaf buffers 300 um north of it, beyond the band's macros. The clock may not cross a
macro, so the global route takes the net round through a corridor, and it carries 0.785 pF:

.. code-block:: text

     4    0.785    0.090    0.154    3.835 ^ clkbuf_8_150_0_core_clk_core_regs/X (sg13g2_buf_16)
     8    0.039    0.113    1.640    5.475 ^ clkbuf_leaf_719_core_clk_core_regs/X (sg13g2_buf_16)

The tree builder places its buffers on the straight line between levels and balances on placement estimates, so a
branch that crosses a band is about 1.5 ns later at global route than it planned. Run 15 had such crossings as well,
with less effect on its paths. The fix is a tree that follows the architecture: a spine down the west strip with one
subtree for each channel, so that no clock net has to cross a band. That is the next change to the clock stage.

6. RTL changes and freeze
-------------------------

Two RTL changes followed from this pass:

- The MAC lane of the envelope FIR (hrg_mac, stage B) added the two partial products and then accumulated, two carry
  chains in series, the core's longest path at global route. It now reduces both partial products and the
  accumulator to a sum and a carry word by one row of full adders, so that one carry chain remains. A SAT proof
  against the two-adder form and a Verilator bench of the lane (every sample against every coefficient byte, 3.5
  million accumulations) are in ``make check-mac-csa``, which fails on a copy whose carry word is not shifted
  (commit 4bd09c3).
- The partial-word ring of hrg_fir was an unpacked array, which synthesis turned into a memory whose flops were named
  one entry off the RTL, so the sign-off rtl check paired them wrongly (96 registers differ, 48 without partner). It
  is now a packed array, with the same behaviour. On a synthesis of this RTL (the netlist of the floorplan stage, before
  scan) the rtl check passes all 7 items, with 76 of 34,260 compare points resting on 20,000 random cycles.

RTL freeze is declared at commit 06872dd. The bench, coverage (98.3% of lines, 96.9% of branches) and mutant checks
pass on it. After it, an RTL change needs a reason from a report, a review or a
failing test. At 53% utilization the synthesis of the frozen RTL gives a core of 2,342.5 um and a die of 3,023 um square, so
die_area_um2 = 9,138,529 (the sign-off figure on run 16's layout, of the same size, is 9.1385e+06). That outline can
join the locked limits as a goal.

7. Not run or not met
---------------------

- The kit's DRC deck on run 15's GDS (20 min) found no rule broken by the routed layout itself. It fails on density:
  Metal2 globally (32.8% against 35%) and in 10 windows of 800 um, Metal3 and Metal5 in 2 windows each (25%). Its
  Offgrid markers came from fill units placed from diagonal edges of the corner cells, which the fill step now drops.
  Raising Metal2 needs either more Metal2 in the routing (the global route reserves half of its Metal2 capacity) or a
  faster fill of the narrow gaps, and is open.
- Mutants: 25 of 30 by the design's own bench alone (26 needed at a release). A probe of the survivors found that
  three of them (hrg_fir lane_used, crx_loop load_pending, tnr_rx payload_byte) change no output under any input
  that the specification allows, and one (ENV A_MEN stuck at 1) only writes partial words that no lane reads. They
  stay as survivors.
- Own checks on run 15's final database: scan shift passes through both chains (after a unit delay on the flops'
  outputs in the simulation, since zero-delay Icarus ordered one clock edge's events through the tree in delta
  cycles and lost 68 of 128 bits); tuner clock insertion 3.223 ns (limit 3.5, placement estimate); utilization
  53.31%; current density fails on 470 Metal1 rail segments in the north-west of the core (up to 1.49 times the
  allowed 0.28 of the LEF limit); the trunk check finds one leaf net on Metal5 over ENV and DLY0.
