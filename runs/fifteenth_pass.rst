.. ============================================================================
.. fifteenth_pass.rst
.. Run 46: the ECO stage mended and run from run 42's route database
.. ============================================================================

======================================================
Fifteenth pass: run 46, the ECO stage mended
======================================================

Run 44 (fourteenth pass, section 4.2) took run 42's route database through the ECO stage and missed setup by
0.156 ns on FIR MAC lane 1, left 9 single-width Metal5 segments on clock trunk nets, and spent 77 minutes in its
first check session. This pass traces the three to their causes on run 44's and run 42's databases, mends the ECO
stage (commit 990a544), and runs it again from run 42's route database (run 46).

1. Causes
---------

1.1 The setup path
~~~~~~~~~~~~~~~~~~

The path from u_core.u_hrg.u_fir.g_lane[1].g_mac.u_mac.digit_single[5]_reg to product_high[23]_reg has the same
cells on run 42's routed database and on run 44's final database. On the sign-off extraction its slack went from
-0.0527 to -0.1563 ns; the cells whose delays grew by 0.01 to 0.03 ns each (_61700_, _61709_, _62091_, _62099_,
_62102_, _62103_) are those whose inputs the ECO's repair_timing swapped. repair_timing times the nets of a cell
that it changes without their wires: the ECO session has the sign-off SPEF and no estimated parasitics, and the
tool says so (EST-0027, wire load models). On run 42's shift-session database with the sign-off SPEF, the same
repair gave these results:

=========================================  =========================  ==========================================
Parasitics of the changed nets             repair_timing's own WNS    Moves
=========================================  =========================  ==========================================
none (run 44's setting)                    +0.181 ns                  4 sizes, 7 pin swaps
placement estimate, then the SPEF          +0.146 ns                  3 sizes, 13 pin swaps
global-route estimate, then the SPEF       -0.213 ns (RSZ-0062)       4 sizes, 3 pin swaps
=========================================  =========================  ==========================================

The estimates of the whole design read +0.182 ns (placement) and -0.357 ns (global route) where the SPEF reads
-0.133 ns, so neither times a changed net as its routed wires do. A cell swapped to another master in place
(swapMaster) keeps its nets and their SPEF: after such swaps, reading the SPEF again gave the same slack to the
picosecond. A pin swap made in the session by reconnecting the pins loses the nets' parasitics: over a series of
swap-and-back trials the endpoint drifted from -0.053 to +0.63 ns. Pin swaps are therefore not timed on routed wires
in this session and are not used.

Sizing in place alone takes u_core.u_eq.y_re[3] from -0.133 to +0.121 ns (fanout2457 to sg13g2_buf_4) and FIR lane 1
from -0.053 to -0.046 ns (load_slew17099 to sg13g2_buf_4). The other cells on the lane's path are at the largest
drive that the kit has for their function (nand2_2, nor4_2, nand4_1, xor2_1, xnor2_1, o21ai_1, a221oi_1, a21oi_2)
or gain under 1 ps one size up (a21o_1). The paths launched from product_high[21] to [23] have 4.84 to 5.13 ns to
spare, and hold into them 0.26 to 0.29 ns; the clock tree stage clocks them through four sg13g2_buf_2 of useful skew
(clock_skew_2_1 to 2_4 for [21] and [23], clock_skew_3_1 to 3_4 for [22]). Trials on the last stage, in place:

=========================  ========================  ===================
clock_skew_2_4 as          product_high[23] setup    Worst hold, design
=========================  ========================  ===================
sg13g2_buf_2 (as built)    -0.046 ns                 +0.049 ns
sg13g2_buf_1               -0.028 ns                 +0.049 ns
sg13g2_dlygate4sd1_1       +0.072 ns                 +0.049 ns
sg13g2_dlygate4sd2_1       +0.147 ns                 +0.049 ns
=========================  ========================  ===================

1.2 The narrow trunk segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A wire names the layer rules of its non-default rule by id. In the ECO's database the clock tree stage created
clock_trunk's rules for Metal2 to Metal5 first (ids 1 to 4), then Metal1 (5), TopMetal1 (6) and TopMetal2 (7). A
scratch session reads the layout from DEF, which lists the rules in layer order, so there Metal1 is rule 1 and
Metal5 rule 5. The rerouted nets' wires were copied back with the scratch session's ids: on run 44's final database
core_clk_root_clock's Metal5 paths carry rule 5 (Metal1, 0.16 um), its Metal2 paths rule 2 (Metal3's) and its Metal4
paths rule 4 (Metal5's). Rules 1 to 4 all have a width of 0.4 um, so only Metal5 segments came out wrong (and Metal1
ones would have come out at 0.4 um), as the trunk check's 9 findings of 0.16 um on Metal5. The copy compared only wire length and shape count, which the
mismatch leaves equal.

1.3 The first check session
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 44's first check ran the router's checker in one box around each of 1,151 rerouted nets: 77 minutes, a median
of 3.9 s a box and at most 17.8 s. The cost is mostly per call, and the nets lie close together.

2. The mends (990a544)
----------------------

- Setup repair is ``size_setup_paths`` (``flow/eco_procs.tcl``): the cells on the worst path to each endpoint under
  0.10 ns are tried one drive larger in place, and the trial that gains the endpoint most is kept while the design's
  worst setup and hold slack do not fall (hold floor 0.03 ns).
- Where sizing leaves an endpoint under 0.10 ns, ``skew_setup_endpoints`` gives the last sg13g2_buf_2 of its
  register's useful-skew chain a delay cell in place, the shortest that reaches the target, if every path launched
  from the chain's registers keeps 1.5 ns (the clock tree stage's own floor), the design's worst setup and hold do
  not fall, and the clock pin slew stays under 0.15 ns at slow and fast. The stage's two nets are then routed again;
  any other clock net that changes still stops the stage.
- The scratch session's DEF lists each rule's layers in the ECO database's id order (``order_ndr_layers``), and
  every copied wire must have the scratch session's shapes exactly, vias by name. On run 42's shift-session database
  with every trunk net's wire copied back from a session that read its DEF: 36 of 1,716 trunk nets differ without
  the ordering (the check fails) and none with it.
- A check session merges overlapping boxes while the merged box stays within 150 x 150 um. On the layout of run
  44's first check: 110 boxes in 17 minutes, and the same 58 pairs as the 1,151 boxes of run 44.

3. Run 46
---------

Run 46 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean checkout of 990a544, with run 42's databases up to
the route stage and run 42's sign-off extraction of the routed database copied into its build folder and dated in
stage order, as for run 44; make started at the ECO stage's shift session (17:43). The shift session's database
equals run 42's and run 44's byte for byte (256 hold cells).

The functional session's repair, on the sign-off extraction of the routed database:

- sizing: fanout2457 to sg13g2_buf_4 (u_core.u_eq.y_re[3] from -0.133 to +0.121 ns) and load_slew17099 to
  sg13g2_buf_4 (FIR MAC lane 1 product_high[23] from -0.053 to -0.046 ns); no size gained product_high[23], [22] or
  [21] further;
- useful skew: clock_skew_2_4 to sg13g2_dlygate4sd2_1 (product_high[23] to +0.147 ns; the paths it launches keep
  4.62 ns; clock pin slew 0.083 ns at slow) and clock_skew_3_4 to sg13g2_dlygate4sd1_1 (product_high[22] to +0.109
  ns);
- worst setup +0.109 ns and hold +0.049 ns on its own timing, which is the sign-off extraction with the four cells'
  new masters; 4 resized cells, 8 changed nets, 4 of them the two skew stages' clock nets.

The reroute:

=======  ======  =====  ==================================================  =============
Session  Kind    Nets   Result                                              Time
=======  ======  =====  ==================================================  =============
1        route   1,163  190 violations after 10 iterations, 92 held nets    17:47 to 18:03
                        named
2        route   1,255  7 after 10 iterations, 7 held nets named            18:03 to 18:19
3        route   1,262  0 at the 6th iteration                              18:19 to 18:31
3        check   1,262  134 boxes, 1,455 markers, all within one net; no    18:31 to 18:45
                        pair
=======  ======  =====  ==================================================  =============

The reroute ended with 1,262 nets routed, 679 of them held nets routed again and 114 of those clock nets, and every
copied wire equal to the scratch session's shape by shape. No antenna was over the ratio. The ECO stage took 62
minutes against run 44's 4 hours 32 minutes. The final stage, the GDS, the views and the sign-off command's whole
run followed; ``make signoff`` ended at 19:47 with exit status 0.

The sign-off command's whole run on the final database (``build/signoff/ratingen``) ended SIGNOFF OPEN: 27 checks
pass, and the routing check is open on its top_layer item, the pending tool row, with the same 30 items as on every
run since run 20 (core_clk on TopMetal2 at 594.000 2909.000 um and 29 more).

=====================================  ==========================================================================
Item                                   Run 46, final database
=====================================  ==========================================================================
slack                                  60 of 60: setup +0.114 ns at the slow corner in the functional and MBIST
                                       modes (u_core.u_hrg.u_fir.g_lane[1].g_mac.u_mac.operand_sample[2]_reg to
                                       product_high[23]_reg; +0.147 ns on the ECO's own timing before the
                                       reroute), then +0.128 ns (u_core.u_eq.y_re[3]); shift mode +0.407 ns; hold
                                       +0.049 ns at the fast corner in every mode
routing                                4 of 5: no marker; the top_layer tool row
drc, lvs                               pass: 3 of 3 (591 rules), 23 of 23 (210,742 instances, 75,327 nets)
clocks, electrical, antenna            pass: 21 of 21, 28 of 28, 1 of 1
bench, coverage, mutants               pass: 16 of 16; 99.08% of lines, 97.79% of branches; 28 of 30 and 19 of 20
                                       (26 of 30 and 19 of 20 by the design's own bench alone)
gatesim, equiv, rtl, structure,        pass (gatesim 22 of 22, crossings 20 of 20); rtl: 81 of 34,365 compare
crossings                              points rest on 20,000 random cycles
placement, macros, grid, size,         pass
parasitics, corners, sdc,
constrained, exceptions, goals
power                                  58.59 mW at the typical corner (clock network 21.38 mW, sequential
                                       15.45 mW, SRAM macros 7.33 mW, pad cells 4.98 mW)
ir                                     pass: 0.572% drop at the workload's power
size, placement figures                1,428,943 um2 of standard cells, 64,397 cells, utilization 52.97%, die
                                       9,084,196 um2
=====================================  ==========================================================================

The own checks of ``make signoff`` pass: current density (0.662 of the allowed figure), tuner clock insertion
(2.122 ns), the trunk check (1,710 trunk nets, no narrow segment), the floorplan check, the shift simulation (64 bits
through 5,146 and 5,145 flip-flops) and the chain ends. The hand-over scripts ran on the same build: netlist March
C- through the TAP (pass, 4,634 s beside the other runs), pinout (52 of 52), views read-back (pass) and its self-test
(8 of 8 broken views caught), board timing, the EM and IR record (``runs/emir_release12.rst``) and its self-test,
corner power (73.65 mW at the fast corner), bank power and the own checks' self-tests. The final database is shown in
``layout.png``.

``make flow-additions`` failed on its first run on this build: two of its counts from the stage logs disagreed with
the databases. The clock tree stage's log gives 188 repair buffers in RSZ-0038 and 4 more in RSZ-0048 (the tree
builder's long-wire repair), which the script did not read, and the shift session's hold repair prints no count of
its 256 buffers in this OpenROAD. The script now reads both messages and takes the shift session's own count of new
and resized cells, and it names three kinds of cell that the clock tree stage adds (useful skew stages, scan chain
end clock buffers and host launch hold delays), which it had left unattributed. It was run again on the same build
with those changes, and passed with every count in agreement: 22,801 cells added to the synthesized netlist, 14,366
of them required by a limit, a timing check or a sign-off rule, 8,179 avoidable, and the ECO's 256 not judged.

4. Release bars
---------------

The release bars ran on run 46's build once ``make signoff`` had ended (``signoff run signoff/ratingen.toml --release
-D flow=build/flow --out build/signoff/release -j 8``, 19:48 to 20:41). They end SIGNOFF FAIL with 28 checks
passing, the record check 20 of 20 against the figures that run 46 wrote: the one failed check is routing, on its
top_layer item, since the release bars admit no open item, as on releases 1.0 and 1.1.

5. Not run and open
-------------------

- Run 46 is not a release run: it started at the ECO stage from run 42's route database, and no clean checkout has
  rebuilt the mended RTL through every stage in one run.
- The routed database still misses setup (-0.133 ns) and shift hold (-0.066 ns on 121 endpoints); only the ECO stage
  repairs them, and its shift hold repair's 256 cells make it route 679 held nets again, 114 of them clock nets.
- FIR MAC lane 1 lost 0.033 ns in the reroute (+0.147 ns on the ECO's timing, +0.114 ns at sign-off); the ECO's
  0.10 ns target covered it here, and no bound is known for a larger reroute.
- The functional session's trials are timed in the functional constraints with scan_en free, which time the scan
  path into a skewed register too; the shift mode itself is judged by sign-off only (+0.049 ns of hold on run 46).
- Pin swaps are not used, since the session cannot time them on routed wires. A check box limit of 250 um (47 boxes
  on run 44's first check) was computed and not run.
- The flow adds 8,179 avoidable cells, over release 1.2's target of 4,014.
- Two mutants survive every bench on this RTL and were not examined one by one.
- The lockstep check fails in 6 of 11 runs by the intended one-cycle shift of the thirteenth pass, section 3.
- The routing check's top_layer item stays a tool row in the pending list, with the same 30 items.
