.. ============================================================================
.. eighth_pass.rst
.. Run 25: the ECO reroute with every other net held, and its sign-off
.. ============================================================================

=========================================================================
Eighth pass: run 25, ECO reroute with held nets
=========================================================================

Run 25 continues run 24's clean-checkout clone. The clone was advanced to commit eb64144, which changes only the ECO
stage, its reroute script and two make rules; every input of the stages up to the route stage is unchanged, so make
reran the stages from the ECO's shift session on: ECO, final, GDS (streamed anew), views, and then the sign-off
command's whole run with ``--record`` and the project's own checks (``make signoff SIGNOFF_ARGS="--record -j 8"``,
MAKE_EXIT=0). OpenROAD 26Q2, signoff 1.6d, 15 cores.

1. Changes since run 24
-----------------------

- **ECO reroute with held nets** (f3775b0, eb64144). The ECO session writes the patched layout as DEF with the
  global routes as guides. A scratch session (``flow/eco_reroute.tcl``, route mode) reads the DEF, makes every other
  net with wires a special net whose wire shapes are special wires, and routes only the changed nets; their wires
  are copied back into the ECO database (same technology and cell views in both, so layers and vias agree). A check
  session (check mode) then reads the whole layout back from DEF with every net ordinary and runs the router's
  checker in a 5 um box around each rerouted net. Any held net that the router or the checker names in a violation
  with a rerouted net loses its wire and is routed in the next session, up to five sessions. Violations within one
  net are counted and not acted on.
- **Setup margin of the ECO repair** from 0.05 to 0.15 ns, since the repair is timed on the old wires of the nets it
  changes.
- **make**: the final DEF and the views' LEF rules have a recipe, so that a rerun final stage restreams the GDS in
  the same make run (on run 25's first attempt the GDS of 08:26 stayed in place after the final stage was rerun).

2. The reroute on run 24's database, step by step
-------------------------------------------------

All on run 24's routed database with its sign-off extraction (setup -0.106 ns before the ECO).

==========================================================  ==============================================
Variant                                                     Sign-off routing check and setup
==========================================================  ==============================================
Every other wire given back after an in-session route        1 short, 7 spacing; setup +0.043 ns (run 24)
(run 24's stage)
Held nets, route session only (f3775b0, margin 0.05)         session 1: 4 router violations against 3 held
                                                             nets, session 2 clean; sign-off: 3 Metal2
                                                             spacing violations; setup -0.003 ns
Held nets with the check session, margin 0.15 (eb64144)      4 route and 4 check sessions, 18 nets routed,
                                                             7 of them held nets routed again; sign-off:
                                                             no rule violation; setup +0.133 ns
==========================================================  ==============================================

The check session was seen to fail on a bad input: on the layout of the second variant it named the 3 pairs that
sign-off found (_19230_/_20007_, _20007_/net10312, net15271/u_core.carrier_valid) and a fourth
(net453/net6483). The router of the route session had reported none of them: it does not flag every spacing
violation between its new wires and the special wires of held nets. No clock net's wire changed in any variant with
held nets. The ECO stage took 8 minutes.

3. Run 25 judged
----------------

The sign-off command's whole run on run 25 ends **SIGNOFF OPEN**: 28 checks pass, routing is open on its top_layer
item alone (the tool row in ``signoff/pending``, tried again: the same 30 bond connections of the signal pads on
TopMetal2), and frozen, rebuilt, levels, faults and record are not applicable (record: 18 figures written to
``runs/signoff.csv`` by ``--record``, not compared). Figures from the run's report lines:

======================  ===============================================================
Check                   Run 25
======================  ===============================================================
slack                   60 of 60; setup +0.133 ns, hold +0.058 ns
routing                 4 of 5; no rule violation, open or short; top_layer open (tool)
drc                     3 of 3 (1,445 s)
lvs                     23 of 23 (1,646 s)
antenna                 1 of 1
electrical, clocks      28 of 28, 21 of 21
power, ir               5 of 5 (101.02 mW), 2 of 2
gatesim, mutants        20 of 20, 2 of 2
======================  ===============================================================

Own checks of ``make signoff`` on run 25's final database: current density 0.577 of the allowed figure (pass), tnr_clk
insertion 2.111 ns (pass), clock trunks 1,058 trunk nets on the rule and no clock wire over a macro (pass), floorplan
0 findings (pass), scan shift 64 bits through chains of 5,111 and 5,110 flip-flops (pass), chain ends (pass).

4. Not run on run 25
--------------------

The layout picture ``layout.png`` was drawn from run 25's final database (``make layout-image``). The netlist MBIST
simulation, the pinout, the EM and IR record, the views' read-back
(``make check-views``) and the board timing table were not run on run 25; their figures in the documents stay those
of runs 23 and 24. ``signoff run --release`` and the v1.0 tag were not done.
