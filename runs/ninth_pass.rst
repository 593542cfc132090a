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
