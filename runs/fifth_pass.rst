.. ============================================================================
.. fifth_pass.rst
.. Closure by class: run 20 sign-off, ECO stage, run 21
.. ============================================================================

=================================================
Fifth pass: closure by class, runs 20 and 21
=================================================

1. Sign-off of run 20
---------------------

Run 20 (commit 3db303b, from run 19's placement, both corners held in every repair) was signed off in groups of
checks, each with ``-D flow=build/flowB`` into a folder of its own, and the project's own checks were run on its final
database. DRC and LVS were not run on it. The table gives the worst setup and hold slack of each mode and corner.

==========  =====================  ==================  ==================
Mode        Corner                 Setup (ns)          Hold (ns)
==========  =====================  ==================  ==================
func        slow, 1.08 V, 125 C    -0.574 (12 miss)    +0.151
func        typical                +2.765              +0.090
func        fast, 1.32 V, -40 C    +4.036              +0.041
shift       slow, 1.08 V, 125 C    +1.076              -0.102 (3 miss)
shift       typical                +4.025              -0.068 (3 miss)
shift       fast, 1.32 V, -40 C    +5.634              -0.064 (3 miss)
mbist       slow, 1.08 V, 125 C    -0.574 (12 miss)    +0.151
mbist       typical                +2.765              +0.095
mbist       fast, 1.32 V, -40 C    +4.036              +0.049
==========  =====================  ==================  ==================

The command's own lines for the checks that failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.57415 ns (at least 0), u_core.u_ofdm_buf.job_init_reg/Q to
        u_core.u_eq.noise_work[9]_reg/D; 12 of 22243 endpoints miss, by 3.356 ns in all
   fail hold/shift/slow_1p08V_125C: -0.1022 ns (at least 0), u_core.u_tnr_rx.u_fifo.event_toggle[2]_reg/Q to
        u_core.u_tnr_rx.u_fifo.u_event_sync.stage1[2]_reg/D; 3 of 32294 endpoints miss, by 0.2394 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.FFT2.u_sram/A_MEN 0.623 ns (at most 0.5952)
   fail nets: 5 nets break an antenna rule: net1825 on Metal2 at wire1824/A (ratio 277.55, at most 200.00),
        net5991 on Metal2 at fanout5914/A (ratio 290.15, at most 200.00), net6433 on Metal2 at _78692_/B2
        (ratio 256.00, at most 200.00) and 2 more
   fail top_layer: 30 nets above Metal5: core_clk on TopMetal2 at 595.000 2918.000 um, ...

Every other group that was run passed: gatesim (20 of 20), size, structure, equiv, crossings, rtl, placement, grid,
macros, power (101.81 mW) and ir (VDD 0.966%, VSS 0.855%), corners, parasitics, clocks, sdc, constrained and
exceptions. The goals check of the function group reported no die area, since that figure comes from the layout
group, which ran apart (9,138,529 um2 there, within the 9,139,000 um2 goal).

The own checks on run 20's final database:

===============================  ==========================================  =====================================
Quantity                         Run 20                                      Source
===============================  ==========================================  =====================================
Current density, worst/allowed   0.583 (Metal1 rail, VSS), pass              scripts/check_current_density.py
tnr_clk insertion, slow          2.119 ns on the sign-off extraction, pass   scripts/check_tnr_insertion.tcl
Clock trunks                     867 core_clk and 235 tnr_clk trunk nets     scripts/check_clock_trunks.tcl
                                 on the rule, none unrouted, pass
Utilization                      52.63%, pass                                scripts/check_floorplan.py --final
Scan shift                       64 bits through 5,108 and 5,107, pass       scripts/check_scan_shift.sh
===============================  ==========================================  =====================================

The insertion check had timed the tree on placement estimates whenever the sign-off folder held no slow extraction.
It now fails in that case, and was seen to fail once on run 20's power folder, which holds none.

2. Setup in func and mbist
--------------------------

All 12 endpoints start at the OFDM buffer's job registers (job_init, job_mu_h) and end at the equalizer's work_re and
noise_work registers through the rounded shifts of the estimate update. The worst path, cell by cell at the slow
corner, spends 1.18 ns in five wire buffers from ofdm_buf to eq before its first gate, and its launch register sits on
the south strip tap behind 15 balance buffers (3.42 ns of clock latency against 2.9 ns at the capture). The job
settings hold from a job's dispatch to its end, and the equalizer's first update step comes six cycles after its
start, so the equalizer now registers the channel step (job_init and job_mu_h) and the noise step (job_mu_n) itself
(commit 57a738c). The bench, coverage (98.3% lines, 97.0% branches) and mutant checks pass on the change. This is an
RTL change after freeze, called for by the setup report of run 20's sign-off.

3. Shift-mode hold
------------------

The three endpoints are the core-side synchronizer of the tuner FIFO's event toggles. In shift, the toggles' registers
take scan_clk through the tuner clock multiplexer, and the shift stage had repaired hold to 0.05 ns on placement
parasitics, of which the routed tree took 0.15 ns. A margin of 0.2 ns at the shift stage was tried in run 21 and put
10,208 endpoints under it. The repair stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 10208 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3384 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The shift stage went back to 0.1 ns (471 buffers in run 21), and what the routed tree takes is left to the ECO stage's
shift session, which repairs hold on the sign-off extraction (section 6).

4. SRAM input slew
------------------

The pin-edge buffers of the placement stage (commit 8cc80e9) do not hold their place through the repairs. On run 21's
placement, 1,164 buffers were inserted, but of the 1,515 macro inputs driven by logic, 401 are driven from more than
60 um away, the worst FFT2's A_BIST_DIN[24] by a wire buffer 160 um from its pin on the mirrored macro's top edge.
The rule measured the driver's distance before the electrical repair, which then restrung the nets. The ECO stage
now repairs slew on the sign-off extraction of the routed database, where the macro's 0.595 ns pin limit is seen as
the wire runs.

5. Antennas
-----------

The route stage's loop ran three rounds of diodes and detailed routing and did not check the last one. On run 20 its
rounds found 62, 7 and 5 nets, and sign-off found the same 5. Each of them had up to four diodes beside the gate and
still read the same ratio:

.. code-block:: text

   == net1825
     ANTENNA_334 sg13g2_antennanp A at 2639520 1341900 PLACED
     ANTENNA_327 sg13g2_antennanp A at 2639520 1345680 PLACED
     ANTENNA_246 sg13g2_antennanp A at 2655360 1353240 PLACED
     ANTENNA_245 sg13g2_antennanp A at 2639520 1349460 PLACED
     wire1824 sg13g2_buf_2 A at 2639520 1357020 PLACED
     wire1825 sg13g2_buf_2 X at 2640480 1651860 PLACED
       Layer: Metal2   Partial area ratio:  277.55   Required ratio: 200.00 (Cumulative area) (VIOLATED)

The violation is a 295 um Metal2 run from wire1825 into wire1824. A connected diode of 2.0 um2 would lift the Metal2
limit far above 277, so the router joined the diodes to the net above that run. The route stage now checks once more
after its last round, and the ECO stage gives each gate that still breaks the ratio on the routed database the largest
drive of its family up to 8 (buf_2 to buf_8 raises the gate area from 0.213 to 0.725 um2, which puts net1825 at about
82).

6. ECO stage
------------

The ECO stage now runs between the route and final stages, in two sessions on the command's own extraction of the
routed database. Its run 15 form left 396 nets open, most of them clock nets: setup repair resized registers,
legalization moved them, and their clock nets lost their wires. The clock nets and their drivers are now held
(don't-touch), every resized register gets its master back before legalization, gate cloning is off, and a clock net
among the nets to reroute stops the stage. Holding the registers themselves was tried and made hold buffers at their
data pins fail (RSZ-3009).

Both modes in one session were tried first (``read_sdc -mode shift``, ``define_scene``). The functional scenes then
lost their timing (worst setup +1.076 ns against -0.574 ns at sign-off) and repair stopped on an assertion in the
parasitics estimator, so the shift mode has a session of its own ahead of the functional one. It places its hold
buffers and unroutes their nets, and the functional session reroutes them with its own changes.

The routed database read afresh gives the detailed router violations that were not there when its route stage ended.
One pass over run 20's routed database with nothing changed, with and without the fill cells, reported the same
2,656 spacing violations (2,401 on Metal2, 225 on Metal3, 27 on Metal4), where the route stage had ended with none and
the sign-off routing check found no rule broken. The first ECO form ran thirty passes and spent them on those (3,217
after the first pass, 2,724 after the second, over an hour). The global-route capacity of the route stage, now shared
by both stages, left the count the same. The ECO's router is therefore held to two passes, in which the changed nets
are routed, and the sign-off routing and DRC checks judge the result.

7. The routing top_layer row
----------------------------

The item lists 30 nets above Metal5. The sign-off command's own shape file of run 20 (``routing/shapes.tsv``) holds
34 ports, each a 70 um square on TopMetal2 at its bond pad's centre: the 30 signal ports and one of each supply
(VDD, VSS, IOVDD, IOVSS). The five positions that the item names (core_clk at 595, 2918, host_clk at 2918, 1512 and
host_data[0] to [2]) are those ports' centres, which the pinout of run 20 gives for the same pads. The 30 items are
therefore the bond connections of the 30 signal pads, which the kit's pad cells draw on TopMetal2. The own check
``scripts/check_floorplan.py --final`` finds every routed signal and clock wire of run 20 on Metal1 to Metal5 and their
vias (0 findings), so the row stays a tool row.

8. Run 20 with the ECO stage
----------------------------

The ECO stage was run on run 20's routed database (commit aa6435a for its scripts), and the final, GDS and view stages
and the sign-off groups were run again on its result. DRC and LVS were started and stopped once the routing check had
failed. The table compares the two sign-offs.

==================================  =============================  =============================
Item                                Run 20                         Run 20 with the ECO
==================================  =============================  =============================
Setup, func and mbist, slow         -0.574 ns (12 endpoints)       -0.573 ns (13 endpoints)
Hold, shift, slow / typ / fast      -0.102 / -0.068 / -0.064 ns    +0.143 / +0.089 / +0.052 ns
Hold, func and mbist, fast          +0.041 ns                      +0.052 ns
SRAM input slew                     1 pin, 0.623 ns                3 pins, up to 2.22 ns
Antennas                            5 nets                         none
Routing rules, shorts               none                           635 rule markers, 58 shorts
Power at the peak workload          101.81 mW                      101.74 mW
==================================  =============================  =============================

The ECO's own figures were setup -0.574 ns before and -0.188 ns after its repair, hold +0.055 ns after the shift
session (3 hold buffers) and 63 nets to reroute. Three of its results hold at sign-off: the shift-mode hold is met in
every corner, no net breaks an antenna ratio (two gates upsized from buf_2 to buf_8 and one diode round), and no clock
net was rerouted or left open. Three do not:

- Routing. 571 of the 635 markers of the sign-off routing check pair a clock net with a neighbour at the spacing of the
  plain rule, where the clock nets carry the double-spacing trunk rule (``Metal Spacing/Metal2: VSS and
  clknet_4_4__leaf_core_clk_gate_tap_c1_clock at 655.947 1844.640 um``). The router read afresh moves neighbours of the
  clock nets without the trunk rule's spacing, which is also what its 2,656 markers on the unchanged database were.
  Held to two passes, it left them. This is the fault that run 15 saw as open clock nets.
- Slew. The electrical repair split the fanout of net6433 (one of the antenna nets) with a buf_1 that drives loads
  900 um apart. Its new net had no extracted parasitics in the session, so the repair did not see the 311 fF that
  sign-off finds, nor the 2.22 ns that reaches EQ0's and EQ2's A_BIST_DIN[24].
- Setup. The repair's gain rested on the same missing parasitics of changed nets. Sign-off reads -0.573 ns. The cause
  of these paths is removed in the RTL of run 21 (section 2), which this database predates.

The rtl check failed on this run (51 registers of eq differ), since run 20 was synthesized before the equalizer change
of commit 57a738c and the check compares the netlist with the current RTL. The final stage reads the routed database
again, and the ECO is a target of its own (``make eco``) until its reroute keeps the trunk rule and a second round
times the changed nets on their own extraction.

9. Run 21
---------

Run 21 started from synthesis at commit 57a738c, with the equalizer change and every flow change since run 19 (macro
input buffers at the pin edge, shift hold margin 0.1 ns, clock fanout split, empty-tap removal, both-corner guard).

=====================  ==========================================================================================
Stage                  Result
=====================  ==========================================================================================
Floorplan              die 3,023 um square (9,138,529 um2, within the 9,139,000 um2 goal), 10,379 flip-flops
Placement              1,164 macro input buffers, 339 macro output buffers, worst setup +0.023 ns
Clock tree             tap latencies 3.453 to 3.713 ns after balance, worst setup -0.017 ns
Shift hold             0.1 ns margin, 471 buffers (the 0.2 ns trial stopped at RSZ-0060, section 3)
Global route           0 overflow; worst setup -0.757 ns before repair and -0.324 ns after (23 endpoints, worst
                       u_core.u_hrg.u_fir.g_lane[3].g_mac.u_mac.product_low[23]), no antenna violation
Detailed route         0 violations after about 3 h on 8 threads (16:50 to 19:48), the last tiles on one thread
Antenna rounds         24, then 2 nets; the check after the last round leaves 1 (net1095, ratio 263.55); 0 violations
Final                  written from the routed database at 20:47; not streamed to GDS
=====================  ==========================================================================================

The timing group of the sign-off command was run on run 21's final database. The table gives its worst setup and
hold slack of each mode and corner.

==========  =====================  ==================  ==================
Mode        Corner                 Setup (ns)          Hold (ns)
==========  =====================  ==================  ==================
func        slow, 1.08 V, 125 C    +0.069              +0.241
func        typical                +3.132              +0.132
func        fast, 1.32 V, -40 C    +4.009              +0.066
shift       slow, 1.08 V, 125 C    +1.110              +0.241
shift       typical                +4.058              +0.132
shift       fast, 1.32 V, -40 C    +5.658              +0.058
mbist       slow, 1.08 V, 125 C    +0.069              +0.241
mbist       typical                +3.132              +0.132
mbist       fast, 1.32 V, -40 C    +4.009              +0.066
==========  =====================  ==================  ==================

Setup and hold are met in every mode and corner, and the electrical check finds no SRAM input or other pin over its
limit. The equalizer change removed every failing endpoint of run 20, and the 0.1 ns shift margin held the tuner
FIFO's synchronizer paths. The clocks check failed on three items, which run 20 had passed:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/core_clk: 0.67728 ns (at most 0.5), u_core.EQ2.dout[23]_reg/CLK at 2.017,
        mean 2.694; 1 of 1 port registers over
   fail slew/func/typ_1p20V_25C: 151.39 ps (at most 150), u_core.u_hrg.u_fir.fir_out[2]_reg/CLK; 1 of 10380 pins over
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2865 ns (at most 1.2), u_core.u_host_tx.host_data_q[0]_reg/CLK
        at 1.391, mean 2.677; 5 of 10219 port registers over

The layout, power, logic, gatesim, DRC and LVS groups and the own checks were not run on run 21 in this pass.

10. Open items
--------------

- Run 21: the GDS stage and every sign-off group but timing, DRC and LVS included, and the own checks. Its clock
  port skew and one clock slew pin (section 9), and its one antenna net.
- ECO stage: a reroute that keeps the clock nets' double spacing, and a second round that times the nets it changed on
  their own extraction, before it returns to the chain.
- The SRAM input slew is held by no stage on the routed wires. The placement stage's pin-edge buffers do not survive
  the electrical repair (section 4).
- The tap balance still undershoots the strip taps by 0.1 to 0.2 ns, and the lost slow corner of run 19 is not
  explained.
