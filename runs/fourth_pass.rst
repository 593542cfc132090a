.. ============================================================================
.. fourth_pass.rst
.. Clock tree by region, lockup latch, grid and fill, run 17
.. ============================================================================

=======================================================
Fourth pass, clock tree by region and the frozen RTL
=======================================================

1. Clock tree
-------------

Run 16 missed setup by 1.115 ns and hold by 1.05 ns at sign-off because the tree builder put the buffers of one
branch on both sides of band C. The clock layers (Metal2 to Metal4) may not cross a macro, so the branch was routed
round through a corridor and carried 0.785 pF. The clock stage now builds the tree by region. The core is cut into the
four channels between the bands and four slabs of the west strip beside them. A root buffer at the core_clk pad
drives a hub halfway down the strip, the hub a spine buffer level with each channel, and each spine buffer a tap at
the channel's west end and one in the strip. Every clock pin hangs on the tap of its region, clock gates on a gate
tap of their own, and the tree builder makes each region's tree alone (``clock_tree_synthesis -clk_nets``). One
gated clock (``u_core.be_clk``, 929 registers) spans the middle channel and channel D. Its gate is moved into the
strip between them and drives a buffer at the west end of each.

The regions' trees differ in depth, so the taps are balanced at the slow corner with chains of buffers ahead of the
earlier taps. The table gives the mean latency of each tap's ungated registers in run 20 (placement parasitics, slow
corner). The south slab of the strip holds no register and has no tap.

=======  ================  =============  ==================  ==============
Tap      Region            Before (ns)    Delay buffers       After (ns)
=======  ================  =============  ==================  ==============
c0       channel A         3.455          1                   3.515
c1       channel B         3.511          0                   3.507
c2       middle channel    3.436          1                   3.500
c3       channel D         3.021          5                   3.507
s0       strip, north      2.722          9                   3.622
s1       strip             2.073          16                  3.739
s2       strip             2.118          15                  3.674
=======  ================  =============  ==================  ==============

The first trial hung every clock gate on its region's tap. The gated registers then came 1.5 to 1.9 ns after the
ungated ones (channel D up to 5.34 ns), since each gate adds its own tree below the region's. On gate taps off the
spine they lie within 0.3 ns of their region (channel D 3.32 to 3.60 ns). The SRAM clock pins hang on the taps and
are clocked 0.8 to 1.0 ns ahead of the registers, which helps the read capture and the macros' input hold.

2. Scan chains
--------------

Run 15 missed shift-mode hold by 1.51 ns on 208 scan inputs of tuner registers. In shift mode they take scan_clk
through the tuner clock multiplexer at the west edge, over a nanosecond after the core registers ahead of them on the
chains. All 1,778 tuner registers now form one segment of chain 0 behind a lockup latch (sg13g2_dllrq_1, open while
the core clock is low). On the frozen RTL's placement with the earlier tree, no scan input misses shift hold (160 at
the fast corner before), the latch has 19.5 ns of hold to the first tuner register, and the scan shift simulation
passes both chains (5,108 and 5,107 flip-flops).

The tester drives scan_en against scan_clk at its pin, while the clock reaches the registers 1.6 to 3.6 ns later
through the tree. A shift-mode stage (``flow/shift_hold.tcl``) adds delay cells at the scan_en pad one at a time
until its hold clears at the fast corner. It took six, then repaired the remaining shift-mode hold paths with 77
buffers.

3. Power grid
-------------

Run 15's rails failed the current density check next to the supply pads (470 segments, worst 1.508 of the allowed
figure). The rails were joined to the ring and carried the pads' current into the core. The IR group of the sign-off
command was run on run 15's placement with several grids in place of its own, and the project's current density
check read the results.

===============================================================  ==============  ===========  ==========================
Grid                                                             Worst / limit   Rows over    Upright tracks blocked
===============================================================  ==============  ===========  ==========================
Run 15 (rails on the ring, TopMetal1 75.6 um, TopMetal2 4 um)    1.508           470          12.2%
Rails off the ring                                               1.228           5            12.2%
Rails off the ring, TopMetal1 37.8 um, TopMetal2 10 um           0.739           0            24.4%
===============================================================  ==============  ===========  ==========================

The last row is the grid of run 17, with the via stacks from the rails cut to two columns. Each stack then blocks
0.7 um of the upright Metal2 and Metal4 tracks under a strap instead of 4 um, which leaves fewer tracks blocked than
in run 15. Every cut stays under 0.53 of its own limit. The IR figures above are from run 15's currents and
placement, so the margin is an estimate for run 17.

4. SRAM outputs
---------------

Run 15 signed off SRAM data outputs at up to 134.6 fF against the macros' 64 fF (FFT2 A_DOUT[37]). Placement had put
some loads of the mirrored FFT2 and FFT3 behind the macro, and the repair on global-route parasitics could only place
its buffer at the macro's corner, 360 to 490 um from the pin. Every SRAM output with a load more than 100 um away now
gets a buffer at the nearest macro edge before the first repair, kept by later repairs. On the frozen RTL's placement
the worst data output load fell from 50.5 fF to 27.1 fF (362 buffers, 76 ps more on the buffered read paths).

5. Fill
-------

The fill step adds a gap fill on Metal1 to Metal5 after the fill units. The space left in tiles under 40% coverage
is cut into squares of 4.78 um on a 5.2 um pitch, trimmed so that every part is at least 1 um wide and 0.42 um from
the next. On run 15's stream the sign-off DRC group then found no marker (1,160 s).

=========  ==================  ======================  =====================
Layer      Global, before      Worst window, before    Limits (global/window)
=========  ==================  ======================  =====================
Metal2     32.8% to 40.7%      19.3% to 36.0%          35% / 25%
Metal3     42.5% to 50.3%      22.4% to 36.9%          35% / 25%
Metal5     42.1% to 50.9%      23.8% to 36.3%          35% / 25%
=========  ==================  ======================  =====================

The kit's rule file gives a minimum fill width of 2.0 um and spacing of 0.6 um (MFil_a1, MFil_b), while its own fill
macro draws 1.0 um squares 0.42 um apart, which the fill follows. The deck checks neither, so the figures were not
confirmed against the layout rules document.

6. Constraints and repair
-------------------------

The sdc check read run 15's port budgets, which counted from the mean register clock arrival, as helping. They now
count from the clock at the pin in every mode. The flow's own view times scan_en and scan_in from core_clk for setup
only and leaves their hold to the shift stage.

The global-route stage had timed ideal clocks since it was written: ``read_constraints`` set no propagated clocks
after the tree, so its setup and hold repair never saw the tree's skew. Every stage after the tree now times
propagated clocks.

The setup repair keeps margin for the sign-off extraction. On run 15's routed database the sign-off SPEF read its 301
worst setup endpoints 0.31 ns worse on average than placement parasitics, and the MAC lanes 0.5 ns worse. The tree
stage repairs to 0.2 ns and the global-route stage to 0.3 ns.

7. Runs 17 and 18
-----------------

Run 17 (commit 2071fc3) was the first run with the tree by region. It routed with no violation after two antenna
rounds, and its sign-off groups were run one by one. Their logs were on the machine that was replaced before they could
be recorded, so only the figures noted at the time are given here.

==================  ==============================================================================================
Check               Run 17
==================  ==============================================================================================
slack               setup -0.087 ns in func and mbist (one endpoint, ofdm_buf to eq), jtag_tdo output -0.702 ns,
                    hold -0.012 ns in every mode (two configuration register paths into hrg)
clocks              port skew in shift, host_frame_q 1.232 ns from the mean of the port registers (limit 1.2 ns)
electrical          FFT3 A_BIST_DIN[43] slew 0.634 ns (limit 0.595 ns), fanout 16 on one tuner clock branch
power, ir           100.21 mW; drop within the limit
others              parasitics, corners, constrained, exceptions, size, structure, equiv, crossings, gatesim,
                    placement, grid, macros and antenna passed; sdc and rtl failed only on their pending rows
==================  ==============================================================================================

The netlist readers of the first sign-off attempt stopped on run 17's final netlist, since 86 nets bore the name of a
cell (``core_clk_delay_c2_1``), and the 362 macro output buffers had no supply pins connected, because the final
stage's global_connect passed over cells marked don't-touch. The final stage now clears the marks and renames such
nets, and the clock and shift stages name their nets apart from their cells.

Run 18 (commit 40bcf70) fixed the TDO and tuner AGC output registers beside their pads before global placement and
clocked the scan chain ends from their region's tap. After its tree every setup endpoint was met at placement
parasitics (worst +0.037 ns), where run 17 had left jtag_tdo at -0.649 ns. Its empty south strip tap got a chain of
39 buffers, since the balance took the mean latency of no registers as zero. Run 18 was in detailed routing when the
machine was replaced, and no result of it was kept.

8. Run 19 and the lost corner
-----------------------------

Run 19 (commit fed95e5 with the fanout split and the 0.1 ns hold margin of e62ed10) was the first run on the
replaced machine, whose OpenROAD names corners as scenes. Both its clock stage and its global-route stage wrote their
databases and then stopped at their reports:

.. code-block:: text

   [ERROR STA-0134] slow is not the name of a scene.
   Error: cts.tcl, 625 STA-0134
   Error: grt.tcl, 92 STA-0134

The timer had lost the slow corner part way through the stage, while the fast one stayed. The tap balance of run 19
read latencies of 1.84 ns at the channel taps, and three reruns of the same clock stage on the same placement read
3.46 ns, the slow-corner figure. Run 19's balance and its setup repair therefore ran at the fast corner alone, and
its repair reports of no setup violation at either stage mean nothing. The reruns did not lose the corner. The first
divergence between the logs is in the tree builder's own wire repair (eight long clock wires buffered in run 19,
none in the reruns), whose wire lengths already differed in the second decimal, so the loss follows some
nondeterminism of the tool that was not found.

The stage reports no longer name a corner, and every repair and every database write now checks that the timer
still knows both corners, so that such a stage stops at once instead of writing a database repaired at one corner.
Run 19 was stopped in detailed routing, and run 20 started again from its placement.

9. Sign-off of run 19
---------------------

Run 19 was routed with no violation after three antenna rounds (1 h 45 min on 8 threads, shared with other runs),
and streamed with the seal ring and fill. Its clock and global-route stages had repaired setup at the fast corner
only, so its setup figure shows what the missing slow-corner repair costs, not what the flow reaches. The sign-off
command was run on it in groups (``--only``), each into a folder of its own, and the project's own checks were run
on its final database. The table gives the worst setup and hold slack of each mode and corner.

==========  =====================  ==================  ==================
Mode        Corner                 Setup (ns)          Hold (ns)
==========  =====================  ==================  ==================
func        slow, 1.08 V, 125 C    -0.559 (36 miss)    +0.229
func        typical                +2.827              +0.111
func        fast, 1.32 V, -40 C    +4.028              +0.057
shift       slow, 1.08 V, 125 C    +0.304              -0.009 (1 miss)
shift       typical                +3.595              -0.022 (3 miss)
shift       fast, 1.32 V, -40 C    +5.400              -0.038 (6 miss)
mbist       slow, 1.08 V, 125 C    -0.559 (36 miss)    +0.277
mbist       typical                +2.827              +0.153
mbist       fast, 1.32 V, -40 C    +4.028              +0.080
==========  =====================  ==================  ==================

The command's own lines for the checks that failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.55875 ns (at least 0), u_core.u_ofdm_buf.job_init_reg/Q to
        u_core.u_eq.work_re[13]_reg/D; 36 of 22243 endpoints miss, by 8.869 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.037602 ns (at least 0), u_core.u_tnr_rx.u_fifo.write_gray[1]_reg/Q to
        u_core.u_tnr_rx.u_fifo.u_write_sync.stage1[1]_reg/D; 6 of 32294 endpoints miss, by 0.1561 ns in all
   fail slew/func/slow_1p08V_125C: 21 pins over; worst u_core.FFT3.u_sram/A_BIST_DIN[34] 1.025 ns (at most 0.5952)
   fail nets: 1 nets break an antenna rule: net1027 on Metal2 at _80019_/B (ratio 250.54, at most 200.00)
   fail top_layer: 30 nets above Metal5: core_clk on TopMetal2 at 595.000 2918.000 um, ...

The diagnosis of each:

- Setup. The 36 endpoints are the equalizer's work registers behind the OFDM buffer's job control, a path that the
  clock stage's repair at the slow corner held in run 20's tree (worst +0.051 ns at placement parasitics). Run 19's
  repairs never saw the slow corner.
- Shift hold. In shift mode the tuner FIFO's write pointer and the core-side synchronizer behind it share scan_clk,
  and the pointer's register is clocked late through the tuner clock multiplexer. The shift stage repaired hold to
  0.05 ns at placement parasitics, which the extracted wires of these six paths took back. It now repairs to
  0.1 ns (commit 1f5b8b8), which has not yet been run.
- Slew. The repair had put the buffers of FFT3's BIST data inputs below the mirrored macro, so each wire runs round it
  to the pins on its top edge, up to 1.025 ns of slew where the macro allows 0.595 ns. The placement stage now gives
  every macro input whose driver lies over 100 um away a buffer of its own at its pin edge (1,170 buffers on run 20's
  placement). That change was tried on the placement stage only and has not yet been routed.
- Antenna. One Metal2 net into a standard cell input breaks the ratio that the route stage's own antenna check passed.
  It is left for the ECO stage.
- Top layer. The item counts the 30 signal pads' bond connections, which the kit's pads draw on TopMetal2. It was
  tried again on run 19 and reads the same, so it stays a tool row.

Every other check that was run passed, among them the clock checks (port skew and slew, which run 17 had missed in
shift), sdc, rtl, equiv, crossings, structure, gatesim (the MBIST run on all 11 macros included), placement, grid,
macros, power and ir. The rows of rtl, sdc, clocks, record and current_density were removed from the pending list,
since nothing failed under them.

===============================  ================================  ===================================
Quantity                         Run 19                            Source
===============================  ================================  ===================================
Power at the peak workload       101.77 mW                         power
Static IR drop                   0.962% (11.55 mV)                 ir
Current density, worst/allowed   0.661 (Metal1 rail, VSS)          scripts/check_current_density.py
Utilization                      52.35%                            scripts/check_floorplan.py --final
tnr_clk insertion, slow          2.370 ns                          scripts/check_tnr_insertion.tcl
Scan shift                       64 bits through 5,108 and 5,107   scripts/check_scan_shift.sh
Clock trunks                     1 trunk net without wire          scripts/check_clock_trunks.tcl
Standard cells placed            67,181                            placement
Wire length                      6.28 m                            routing
===============================  ================================  ===================================

The trunk net without wire is the output of the tap of the south strip slab, which holds no register. The clock stage
no longer builds such a tap. The current density passes with the grid of section 3 on run 19's own currents, where
run 15 was 1.49 times over.

The DRC and LVS groups ran on run 19's GDS side by side with the other groups and run 20's route:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2675 s
           fail pending/*: nothing fails under the pending row ratingen:drc: remove the row
           note: not counted: 751 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          23 of 23 items passed, 2423 s

The kit's deck finds no marker in the layout outside the kit's own cells, with the fill of section 5, so the drc row
was removed. Its extra rules are not run at this size.


10. Run 20
----------

Run 20 (commit 3db303b) started from run 19's placement. Its clock stage kept both corners, balanced the taps on
slow-corner latencies and met setup at placement parasitics (worst +0.051 ns). Its global route had no overflow, and
after repair its setup read -0.469 ns on global-route parasitics (41 endpoints, equalizer), which sign-off extraction
has read better than the global-route estimate so far. It was routed with no violation (three antenna rounds left 62,
7 and 5 nets over the ratio) and streamed to GDS with its views, but its sign-off was not run before this record, so
it is the next step.

11. Open items
--------------

- Setup and shift hold at sign-off, on a run whose repairs see both corners (run 20).
- The SRAM input slew, with the macro input buffers in the next run from placement.
- One antenna net, by the ECO stage once that stage keeps the clock nets whole.
- The top_layer item of the routing check, a tool row.
- The DRC and LVS of run 20's GDS.
- runs/signoff.csv holds the bench figures of fed95e5 only, on which the record check passes. The layout and timing
  figures are recorded with the first run whose repairs see both corners.
- The loss of the slow corner in run 19 was not explained. The check in every repair makes a stage stop on it.
