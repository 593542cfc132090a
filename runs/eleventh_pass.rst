.. ============================================================================
.. eleventh_pass.rst
.. Flow runs of release 1.2 on the gated RTL
.. ============================================================================

==========================================
Eleventh pass: the flow on the gated RTL
==========================================

1. Runs
-------

The gated RTL of commit 819d394 synthesizes to 41,474 cells (872,797 um2). Its flow runs are listed below. Each run
but the first took the same synthesized netlist, and each ran to the stage named and was judged there. Setup and
hold are the flow's own figures at the slow and fast corners on placement or global-route parasitics, after the
stage's repair.

========  =====================================================  ==============  =========================================
Run       Flow                                                   Reached         Result
========  =====================================================  ==============  =========================================
28        release 1.1's flow (0.5 ns repair), the chain-end      clock tree      13,415 repair buffers in global
          rule of commit bbc9af9                                                 placement; setup -0.115 ns at placement;
                                                                                 2,040 functional hold buffers
29        repair to the kit's limits, no sg13g2_buf_1, no        global route    7,219 repair buffers; setup -0.443 ns at
          dummy loads                                                            placement, -1.477 ns after the tree,
                                                                                 -1.476 ns at global route (TNS -37.1 ns);
                                                                                 no overflow; 1,940 and 896 hold buffers
30        as run 29, with buffering in the setup repair          clock tree      setup -0.784 ns after the tree, on a
                                                                                 chain of 22 rebuffer cells
31        commit bbc9af9 (release 1.1's repair)                  clock tree      setup -1.003 ns and TNS -78.2 ns after
                                                                                 the tree between gated banks; 2,004
                                                                                 functional hold buffers
32        run 31's placement, gate taps balanced                 clock tree      setup -0.176 ns; 239 functional hold
                                                                                 buffers
33        commit 70a09cb: run 31's placement, gate taps          final           section 4
          balanced, chain ends on the spine
34        repair to the kit's limits, slow drivers upsized,      clock tree      section 3
          commit 70a09cb's tree
35        commit bb53684 with ``FLOW_REPAIR=drivers``, the       global route    section 3
          resizer's ``replace_cell``
36        run 35's tree, commit d12763a's global route stage     global route    section 3
========  =====================================================  ==============  =========================================

2. Gated trees
--------------

Run 31 ran release 1.1's flow on the gated RTL. After the clock tree its worst setup paths ran between gated banks,
such as the AGC's second stage into a station's gain word (-1.003 ns), and 2,004 hold buffers went in, against 823
in release 1.1. The tap balance measured only the registers of the free trees below each region's tap, and the
region's gate tap hung on the spine without the balance buffers, so the registers behind the gates ran up to 1.4 ns
ahead of the free registers beside them. The tap balance now treats each gate tap as a tap of its own, measured at
the registers behind its gates. On run 31's placement (run 32) every tap and gate tap came within 0.39 ns of each
other at the slow corner, the worst setup rose to -0.176 ns, and the functional hold repair took 239 buffers.

The balance raised the taps' latency by about 0.5 ns. The chain ends, which hang on their region's tap for the
scan_out timing, then missed by 1.48 ns, so they now hang on the spine net ahead of the tap's balance buffers.

The shift-mode hold repair grew to 1,467 buffers (464 in release 1.1, 896 in run 29). The balance chains are set at
the slow corner, and the scan chains link registers of every tree of a region, so the spread of the chains' delay at
the fast corner shows up on those links. That is open.

3. Electrical repair
--------------------

Release 1.1 held every net to a 0.5 ns transition, which asked for 7,782 repeaters that no limit of the kit requires
(power record of release 1.1, section 5). Three attempts replaced it.

The first (run 29) repaired to the kit's Liberty limits alone, with repeaters and fanout trees from sg13g2_buf_2 up.
Global placement took 7,219 buffers instead of 13,415, and the global route had no overflow at the smaller outline,
but setup fell to -1.477 ns after the tree. The worst paths began at a flip-flop or single-strength gate that drove
a long wire unbuffered: a MAC lane's operand register into its multiplier (0.94 ns of clock to output at 0.915 ns of
slew), and the scan chain's last register into its scan_out pad.

The second (run 30) let the setup repair buffer those nets. It strung chains of 22 ``rebuffer`` cells of
sg13g2_buf_2 into the FFT's twiddle path and ended at -0.784 ns, so the setup repair stays without buffering.

The third keeps the repair at the kit's limits and fixes the slow nets at their drivers (``FLOW_REPAIR=drivers``).
After each electrical repair every driver whose net still has a load over 0.5 ns takes the next larger drive of its
family, in passes, and no buffer is added for it. In run 34 global placement took 7,251 buffers and 1,660 larger
drivers, the placement stage 82 buffers and 167 larger drivers, and setup at placement came to -0.070 ns against
-0.115 ns with the 0.5 ns limit. After the tree setup stood at -0.377 ns (a MAC lane's multiplier), but the tree
stage's hold repair inserted no buffer and ended at -0.812 ns on a tuner input register, while a fresh session on
the same database found 132 hold endpoints and closed them with one buffer. Run 35 repeated the run with the
resizer's own ``replace_cell`` in place of the database's master swap and gave the same figures, so the stale
slacks come from elsewhere in that stage and are open. At global route run 35 had no overflow and stood at -1.411 ns
(the CIC's scale control into its top bits) against run 33's -0.813 ns, and its hold repair stopped on the
host_launch registers' two-corner miss (-2.74 ns at ``host_frame_q``), which the global route stage now leaves
alone as the other stages do. Run 36 repeated run 35's global route stage with that change: hold closed (+0.064 ns,
8 buffers) and setup stayed at -1.411 ns.

The cell target is therefore not met by a closed run yet. The repair of the kit's limits with larger drivers cuts
the repeaters of global placement by 6,164 and meets placement timing better than the 0.5 ns limit did, and its
open points are the tree stage's hold repair, the setup at global route and the shift-mode hold buffers.

4. Run 33 to the routed database
--------------------------------

Run 33 took run 31's placement through commit 70a09cb's clock tree (gate taps balanced, chain ends on the spine),
the global route, the detailed route and the ECO stage, with release 1.1's 0.5 ns repair. The die is 2,996 um
square (8,976,016 um2) against 3,023 um. The global route had no overflow, and the detailed route ended with no
violation and no antenna over the ratio. The repairs inserted these cells:

========================  =========================  ========================
Stage                     Repair buffers             Hold buffers
========================  =========================  ========================
global placement          13,415                     --
placement                 669 and 56                 --
clock tree                176                        239 (functional)
shift hold                --                         1,467 (shift)
global route              387                        8
ECO                       none kept                  30 (shift), none kept
========================  =========================  ========================

The routed database holds 65,510 standard cells (1,451,505 um2) against release 1.1's 68,396 (1,444,371 um2) at the
same stage. The repair buffers fell with the netlist, but 3,341 hold cells (``sg13g2_dlygate4sd3_1``) against 1,335
took back the area, so the cell area target is missed on this run. Utilization is 54.26% on the routed database
(``scripts/check_floorplan.py --final``), because the growth factor of 1.33 did not count the extra hold cells.

On the sign-off extraction of the routed database the ECO stage found a setup miss of -0.232 ns (6 endpoints, a MAC
lane's multiplier, whose capture register is clocked 0.35 ns before its launch register in the same region) and a
shift-mode hold miss of -0.030 ns (8 endpoints). It repaired setup to +0.043 ns by resizing 9 cells and shift hold
with 30 buffers, but its held-net reroute found no clean layout in five sessions (three pairs of a rerouted net and
a neighbour kept markers, 367 markers in the rerouted nets' boxes) and stopped, so the run has no final database:

.. code-block:: text

   ECO before: setup WNS -0.232 ns, TNS -0.820 ns, hold WNS 0.053 ns
   ECO repaired: setup WNS 0.043 ns, TNS 0.000 ns, hold WNS 0.053 ns
   ECO reroute check: 212 rerouted nets, 367 markers in their boxes (355 within one net), 3 pairs with a rerouted net
   Error: eco.tcl, 149 ECO reroute route: no clean layout after five sessions

The sign-off command then ran on the routed database itself, set up as the final database of a build folder of its
own (``signoff run ... -D flow=build/flowF2``, two runs with their own ``--out``, -j 6 each):

============  =======  ===============================================================================
Group         Result   Figure
============  =======  ===============================================================================
power         pass     59.03 mW at the workload (clock network 21.66, sequential 15.52, combinational
                       9.46, SRAM macros 7.33 as an estimate, pads 5.06)
ir            pass     0.525% on VDD and 0.528% on VSS; 0.657% and 0.660% at 1.25 times
parasitics    pass     3 of 3
corners       pass     15 of 15
electrical    pass     28 of 28
slack         fail     setup -0.232 ns (func and mbist, slow), hold -0.018 ns (func and mbist, fast,
                       2 endpoints in the CORDIC), shift hold -0.030 ns (fast, 8 endpoints); 55 of 60
clocks        fail     the chain ends on the spine arrive 1.97 ns ahead of the core_clk port registers'
                       mean (at most 0.5 ns), and EQ3's ``read_q_reg`` sees 198 ps of clock slew at
                       typical (at most 150 ps); 17 of 27
size          pass     41,441 synthesized cells
gatesim       pass     22 of 22, the synthesized and the routed netlist
equiv         pass     6 of 6
rtl           pass     7 of 7
structure     pass     7 of 7
crossings     pass     20 of 20
============  =======  ===============================================================================

The own current density check gives 0.766 of the allowed figure at worst (a Metal1 rail segment in the middle of the
core, ``make emir-report``), against 0.580 in release 1.1, under the limit. Power fell from 101.61 mW to 59.03 mW,
and the clock network and the flip-flops together from 78.78 mW to 37.18 mW, both under release 1.2's targets of 80
and 55 mW. The layout picture of the routed database is ``layout_run33.png``. DRC, LVS and the rest of the command
did not run on this database.

5. Open
-------

- The ECO stage's held-net reroute on run 33 did not converge, so release 1.2 has no final database yet.
- The chain ends on the spine break the port skew and clock slew limits. They need a clock point between the spine
  and the tap, within 0.5 ns of the registers' mean, and a strong driver on the scan_out net.
- A fanout tree of five sg13g2_buf_1 from release 1.1's repair lies on a missed path from ofdm_buf's
  ``merge_delay`` into the FFT operands (-0.087 ns).
- The MAC lane's capture register runs 0.35 ns ahead of its launch register in one region: the tap balance evens the
  taps' means, not the trees below them.
- Shift-mode hold took 1,467 buffers. The balance chains are set at the slow corner; their spread at the fast corner
  falls on the scan links between trees.
- The cell target: release 1.1's repair still inserts 13,415 buffers in global placement on the gated netlist. The
  driver repair (runs 34 to 36) cuts that by 6,164 and is open at the clock tree stage's hold repair and at global
  route setup (-1.411 ns).
