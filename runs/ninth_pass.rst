.. ============================================================================
.. ninth_pass.rst
.. Run 25 hand-over, release bars, and run 26 from a clean checkout
.. ============================================================================

=========================================================================
Ninth pass: hand-over on run 25, release bars, run 26
=========================================================================

The hand-over scripts ran on run 25's final database (commit eb64144), in the clean checkout of that run, and the
sign-off command ran its release bars on it. Run 26 is a new ``make signoff`` from a clean checkout of commit
0d62f73, whose flow inputs equal those of eb64144. OpenROAD 26Q2, signoff 1.6d, 15 cores.

1. Hand-over on run 25
----------------------

Every script of the hand-over ran on run 25 through the make targets listed below with their results.

=====================================  ============================================================================
Target                                 Result on run 25
=====================================  ============================================================================
``make check-mbist-netlist``           pass: clean run 3,295 s, fault run 2,924 s side by side, logs equal to run
                                       24's apart from the wall time (memory test record, section 7)
``make check-mbist-netlist-selftest``  pass: FFT2 alone with the expected address off by one (328 s) and with the
                                       fault expected but not injected (300 s), both fail on the log
``make pinout``                        pass: 52 of 52 pads match the pad plan, pinout document and picture
                                       rewritten
``make emir-report``                   pass: VDD 1.202% and VSS 1.046% at 1.25 times the power, current density
                                       0.577 of the allowed figure (EM and IR record of run 25)
``make check-views``                   pass: netlist 68,699 instances, 3 timing models of 34 pins and 41 arcs,
                                       69,482 nets in each SPEF, 3 SDC files equal to the project's in clocks,
                                       slacks and unconstrained endpoints, LEF and GDS 3,023 um square
``make check-views-selftest``          pass: all 8 broken views fail the check
``make board-timing``                  functional and shift mode tables written (integration notes, sections 4 and
                                       6)
=====================================  ============================================================================

``make board-timing`` now also writes the shift mode's port table (commit b176749). It was seen to fail on a folder
without the sign-off extraction and on an unknown mode. On run 25 the least shift-mode margins are +0.401 ns of hold
on scan_in and scan_en (fast corner) and +12.393 ns of setup on the outputs other than scan_out (slow corner),
against run 20's +0.411 ns and +13.17 ns that the integration notes gave until now.

The functional board timing changed by 0.25 ns at most against run 23 (setup of jtag_tms and jtag_tdi, +54.383 ns
against +54.131 ns). The least hold of a port, on jtag_tms and jtag_tdi, fell from +0.178 to +0.145 ns, and the least
setup, on jtag_tdo, rose from +0.564 to +0.568 ns. The power rose from 101.01 to 101.02 mW, and the clock-to-output
times of the timing models stay within 2 ps of run 23's.

2. The top_layer tool row, tried again
--------------------------------------

The sign-off command's closing notes were revised, and they ask for every ``tool:`` row to be tried again. The
routing check ran alone on run 25 (``signoff run --only routing``, 488 s) and again in the release run. Both found
the same 30 items as before:

.. code-block:: text

   fail top_layer: 30 nets above Metal5: core_clk on TopMetal2 at 595.000 2918.000 um, host_clk on TopMetal2 at
   2918.000 1512.000 um, host_data[0] on TopMetal2 at 2918.000 1145.000 um, ... and 25 more

Each item is a signal pad's 70 um bond pad, which the kit's pad cell connects on TopMetal2. The row stays in the
pending list with its reason.

3. Release bars on run 25
-------------------------

``signoff run signoff/ratingen.toml -D flow=build/flow --release`` on run 25 (2,439 s at -j 4) ends:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 902 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ratingen (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars admit no open item, so the top_layer row fails there. Every other check passes, the record among
them: the 18 main figures of ``runs/signoff.csv`` are met within their tolerance.

4. Run 26 from a clean checkout
-------------------------------

Run 26 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a new clone of commit 0d62f73 with an empty build
folder, from synthesis through route, the ECO stage, GDS, the hand-off views, the sign-off command's whole run and
the project's own checks. It started at 15:10 and ended with MAKE_EXIT=0 after 3 hours and 8 minutes, beside the
hand-over jobs of section 1 on the same machine. The stages took:

==========================================  ============
Stages                                      Wall time
==========================================  ============
synthesis to the clock tree and shift hold  10 min
global route with its repair                29 min
route with five antenna rounds              90 min
ECO stage (4 route and 4 check sessions)    10 min
final, GDS with seal ring and fill, views   10 min
sign-off command, whole run (-j 8)          about 32 min
own checks                                  5 min
==========================================  ============

The flow repeats exactly at its pinned thread counts. The routed database, the ECO database and the final database
and DEF of run 26 are identical to run 25's byte for byte (MD5), and so are the netlist, LEF, timing models and SDC
views. The SPEF views differ only in their date line. The GDS files differ in their bytes but are equal in KLayout's
layout comparison (524 cells each), since the fill is written in another order and the records carry their time.
The sign-off command's report gives the same 115 figures as run 25's, except the RTL simulation's wall time
(18.2 s against 15.0 s), and ``--record`` left ``runs/signoff.csv`` unchanged.

The sign-off command's whole run on run 26 ends as run 25's did:

.. code-block:: text

   OPEN  routing      4 of 5 items passed, 707 s
   PASS  drc          3 of 3 items passed, 1652 s
   PASS  lvs          23 of 23 items passed, 1873 s
   SIGNOFF OPEN ratingen (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff`` passes on run 26's final database:

.. code-block:: text

   CURRENT_DENSITY PASS: worst 0.577 of 0.35 x the LEF limit at 1.25 x the solved current
   TNR_INSERTION PASS: 2.111 ns within 3.500 ns
   CLOCK_TRUNKS PASS: 1058 trunk nets on clock_trunk, no clock wire over a macro
   FLOORPLAN PASS: 0 findings in build/flow/final/ratingen.odb
   SCAN PASS: 64 bits through chain 0 (5111 flip-flops) and chain 1 (5110 flip-flops)
   CHAIN_ENDS PASS: 2 chain ends, each with its offset: u_core.EQ2.dout[23]_reg, u_core.EQ2.dout[18]_reg

Because the final database is the same file, the hand-over results of section 1 and the release bars of section 3
hold for run 26 as they stand. They were not run a second time.

5. Not run
----------

The hand-over targets and ``signoff run --release`` were not run on run 26's build, whose final database equals run
25's. The commits after 0d62f73 change the board timing script and its make target, run records and documents. No
flow stage, constraint, sign-off configuration or own check of ``make signoff`` changed.
