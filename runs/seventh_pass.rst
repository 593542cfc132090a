.. ============================================================================
.. seventh_pass.rst
.. Run 24: clean-checkout make signoff, trunk clearance
.. ============================================================================

=========================================================================
Seventh pass: run 24 from a clean checkout
=========================================================================

Run 24 is the first ``make signoff`` from a clean checkout: a clone of the repository with an empty build folder,
from synthesis through route, the ECO stage, GDS, the hand-off views, the sign-off command's whole run and the
project's own checks. It ran on one machine of 15 cores, with the placement and tree stages on 4 threads and the
route and ECO stages on 8. Sign-off figures are those of ``signoff run`` (signoff 1.6d) on its own extraction.

1. Changes since run 23
-----------------------

- **Clock leaf over the top band's macros.** The double-width trunk check failed on runs 21 to 23 on 9 Metal5
  shapes of the SRAM clock leaf nets clknet_1_0_1_core_clk_tap_c0_clock and clknet_1_1_1_core_clk_tap_c0_clock,
  which run along the pin row of ENV, DLY0 and DLY1 up to 0.5 um inside their outlines. The global router holds
  clock nets to Metal2 to Metal4 only where they drive clock buffers, so a leaf net takes the signal layers, and its
  guide on run 22 held Metal5 in the gcell row that the macros' lower edge cuts (y 2476.8 to 2484.0 um, the
  outlines start at 2483.46 um). The SRAM abstracts keep Metal5 clear only away from the pin edge. The global route
  stage now puts a Metal5 routing obstruction on each macro outline, which the detailed router and the ECO stage's
  reroute also honour, and the final stage removes it before the layout is written. Metal5 resources at global
  route fell by 2,540 of 1,559,857 (0.16%), and run 23 had only 23 Metal5 signal shapes over macros, on 6 nets.
- **Timing model without the driving cell.** write_timing_model counts an input's driving cell into every arc from
  that input. The models are now written from the functional constraints less their set_driving_cell line, which
  had added 0.24 to 0.36 ns to the slow model's input arcs on run 23.
- **Bench.** The mbist run of the design's own bench now arms a stuck-at-1 cell (word 0x16B, bit 27) in the DLY
  macro model for one quick run of DLY0 and DLY1 and checks the fail flags and every first-fail log field, then a
  clean rerun. The model is the kit's behavioural core with the cell fault set through a package, named as the DLY
  macros' model in the sign-off configuration. By the own bench alone the mutant score rose from 25 to 26 of 30
  and from 17 to 19 of 20 in control logic.
- **Board timing.** ``make board-timing`` writes the integration notes' board timing table from the sign-off
  extraction, one corner a session.

The clone was made at commit 3ef0ff8 and advanced to f209f82 during the global route stage. The commits between
change only the bench, its DLY model, the sign-off configuration's macro model entry, the board timing script and
documents, none of which a flow stage reads. It was advanced twice more, to 2736790 and cfb6896, for the two ECO
stage changes of sections 2 and 3, each time before the ECO stage ran again. Every stage input up to the route is
the same at all four commits, so the layout is that of a clean run of cfb6896 at the pinned thread counts.

2. Run 24 through route and ECO
-------------------------------

Synthesis through the clock tree repeated run 21's stages: every report of the tree stage equals run 23's. The global
route had no overflow, Metal5 usage fell from 9.57% to 9.54%, and repair on global-route parasitics ended at
-0.324 ns as on run 22. The guide of the top band's SRAM clock leaf still holds Metal5 in the gcell row that the
macros' edge cuts, and the detailed router now keeps its wire below the outlines. The trunk check passed on the
database of the main detailed route already: 867 core_clk and 191 tnr_clk trunk nets on the rule, none unrouted,
no clock shape over a macro.

The detailed route's passes read 30,251, 7,544, 5,988, 517, 134, 55, 47, 17, 6, 6 and 0 violations. Five antenna
rounds followed (30, 7, 4, 3 and 2 nets over the ratio; rounds 3 to 5 upsized 4, 3 and 2 gates to buf_8), and the
stage ended with none (04:15 to 05:47).

The sign-off extraction of the routed database read setup -0.106 ns at u_core.u_ofdm_buf.port_enable[1]_reg/D
(slow corner), where run 23 had +0.076 ns. The path is wire-dominated: from the OFDM buffer's job control it runs
through 13 repeaters of the long-wire repair at its end, nine of them buf_1, which take 2.94 ns of the 10.66 ns
arrival. The
shift hold was met (+0.058 ns), so the shift ECO session changed nothing.

The ECO stage's setup repair then stopped with RSZ-0074: its buffering move builds a tree from global routes, and a
routed database read afresh holds them only in part (net u_core.u_eq.step[0]: route to 1 of 7 pins). The stage now
repairs setup by sizing and pin swaps only (commit 2736790), and ``make signoff`` was started again in the same
checkout, which reran only the ECO stage and what follows. The repair resized 3 cells up and swapped the pins of 2
(+0.093 ns on the ECO's own timing), and 10 nets were rerouted. The router's passes read 690, 668, 660, 22, 4, 4
and 0 markers, and it changed the wires of 1,197 other nets on the way. The stage then gave all 69,472 unchanged nets
their own wires back, as it had done on run 23.

3. Wires given back beside rerouted nets
----------------------------------------

The sign-off command's whole run on that database failed the routing check with 1 short and 7 spacing violations,
all of them between a rerouted net and a neighbour whose original wire had been given back:

.. code-block:: text

   Metal Spacing/Metal2: clknet_4_13__leaf_u_core.be_clk_c3_clock and net3290 at 1628.830 790.440 um
   Metal Spacing/Metal3: clknet_4_13__leaf_u_core.be_clk_c3_clock and net3290 at 1639.630 789.020 um
   Metal Spacing/Metal3: clknet_6_10_0_core_clk_tap_c1_clock_regs and net453 at 1668.028 1668.820 um
   Short/Metal2: net453 and net6538 at 1754.880 1672.440 um

The router had moved those neighbours to make room for the rerouted nets, so their original wires no longer fit.
On run 23 the two changed nets had found room without such a move. Every other check of that run that had finished
passed (setup, hold, clocks, electrical, power and ir among them), and the run was stopped before DRC and LVS.

Two ways of keeping the router's wires for such neighbours were tried, each through the ECO stage and the sign-off
command's routing and antenna checks alone (``--only routing,antenna``):

=================================================  ==========  =================================================
ECO reroute, wires of the unchanged nets           Nets kept   Routing check of the final database
=================================================  ==========  =================================================
all given back (run 23's stage, commit 2736790)    0           1 short, 7 spacing violations
router's wire kept where its box or the old one    113         43 short markers (16 shorts) and 222 spacing
lies within 5 um of a rerouted or kept net's box,              markers, between kept nets and given-back trunk
trunk nets always given back (cfb6896)                         nets
router's wire kept where a wire shape lies within  1,159       132 open nets, 556 spacing, 186 minimum-area
2 um of a rerouted or kept net's shape, trunk                  markers and 2 shorts, on the trunk nets
nets included (246a9cc)                                        (1,025 of the kept nets)
=================================================  ==========  =================================================

The router had changed 1,197 unchanged nets while it routed the 10 changed ones, most of them trunk nets, whose
markers it reads afresh in a routed database (sixth pass record, section 4). The box test stopped at the trunk nets,
which were given back beside neighbours that the router had moved around them. With the trunk nets in the shape
test, the kept set grew over almost every net that the router had changed, and the router's own trunk wires are
open or below the minimum area in 132 nets, as on run 22. The antenna round after that reroute also put a diode on
core_clk_root_clock. Neither way is kept: commit 2695a98 gives every unchanged net its own wires back again, which
is run 24's first ECO attempt and the best of the three.

The conflict is not in the choice of wires but in the reroute itself: the router moves trunk nets that it should
treat as fixed. The way out is to route the changed nets against the others held fixed, for instance as special
nets in a scratch session, and to splice the new wires in. It was not tried in this pass.

4. Run 24 judged
----------------

With commit 2695a98 the ECO stage rebuilt its first attempt's database exactly, as the netlist and the routing
check's items show. The sign-off command judged it in two parts, side by side: every check but DRC and LVS
(``--only`` with the rest, 08:22 to 08:40), and DRC and LVS once the GDS was streamed again (to 08:54). The layout
is not signed off. DRC and LVS find exactly the routing check's markers and its short, and nothing else. The summary lines were:

.. code-block:: text

   PASS  lock, design, size, structure, placement, antenna, crossings, equiv, bench, coverage, grid,
         parasitics, electrical, corners, slack, macros, gatesim, constrained, clocks, sdc, exceptions,
         power, ir, mutants, rtl, goals
   FAIL  routing      2 of 7 items passed, 453 s
         fail rules/Metal_Spacing/Metal2: 3, rules/Metal_Spacing/Metal3: 4, rules/Short/Metal2: 1
         fail shorts: 1 shorts: net453 to net6538 on Metal2 at 1754.880 1672.440 um
         fail top_layer: 30 nets above Metal5 (the tool row of the pending list)
   FAIL  record       18 of 19 items passed
         fail excepted_endpoints: 13536, recorded as 13534 (within 0.02)
   SIGNOFF FAIL ratingen (not signed off): 26 passed; failed: routing, record; not run: drc, lvs

   FAIL  drc          3 of 7 items passed, 1228 s
         fail rule/M2.b: 3, rule/M2.e: 1, rule/M3.b: 2, rule/M3.e: 2, at (1628.83, 790.44) and (1668.03, 1668.82)
   FAIL  lvs          22 of 23 items passed, 1680 s
         fail shorts: 1 shorts: net6538 [_77658_/A1 (1755.36, 1668.87)] with net453 [wire452/A (1754.16, 1672.65)]

==========  =====================  ==================  ==================
Mode        Corner                 Setup (ns)          Hold (ns)
==========  =====================  ==================  ==================
func        slow, 1.08 V, 125 C    +0.043              +0.238
func        typical                +3.017              +0.130
func        fast, 1.32 V, -40 C    +4.009              +0.062
shift       slow, 1.08 V, 125 C    +1.172              +0.238
shift       typical                +4.082              +0.130
shift       fast, 1.32 V, -40 C    +5.662              +0.058
mbist       slow, 1.08 V, 125 C    +0.043              +0.238
mbist       typical                +3.017              +0.130
mbist       fast, 1.32 V, -40 C    +4.009              +0.062
==========  =====================  ==================  ==================

Power is 101.02 mW (clock network 41.27 mW, SRAM macros 7.31 mW as an estimate) and the static drop 0.962% on VDD,
both as on run 23. The record check compares with run 23's recorded figures, and only the count of excepted
endpoints moved (13,536 against 13,534). The mutant score of the design's own bench alone
is 26 of 30 and 19 of 20.

The project's own checks of the finished layout (``make signoff-checks``) all pass on run 24:

================================  ==========================================================================
Check                             Result
================================  ==========================================================================
current density                   pass: worst 0.577 of the allowed figure
tnr_clk insertion                 pass: 2.111 ns at the slow corner on the sign-off extraction (limit 3.5)
utilization                       pass: 52.90%, 0 findings
scan shift, final netlist         pass: 64 bits through chain 0 (5,111 flip-flops) and chain 1 (5,110)
chain ends                        pass: EQ2.dout[23] and dout[18], each with its offset
double-width trunks               pass: 867 core_clk and 191 tnr_clk trunk nets on the rule, none unrouted,
                                  no clock wire over a macro
================================  ==========================================================================

The full memory test on the final netlist passed, clean and with a stuck bit in FFT2 (``runs/mbist_netlist.rst``,
section 6). Run 23 remains the reference database of the README, since its whole sign-off run ends SIGNOFF OPEN
with only the tool row, where run 24 fails the routing check on its ECO reroute.

5. Open items
-------------

- The ECO reroute (section 3): the changed nets must be routed against the others held fixed.
- No stage before the ECO holds the last setup path or SRAM input slew on routed wires. The route of run 24 left a
  wire-dominated path of -0.106 ns that only the ECO mends.
- The release bars were not run to their end: ``signoff run --release`` was started on run 24's first ECO database
  and stopped when that database failed the routing check.
- Pinout, EM and IR record and layout picture stay those of run 23.
