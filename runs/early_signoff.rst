.. ============================================================================
.. early_signoff.rst
.. Early sign-off of the constraints on the placed database
.. ============================================================================

==============================
Early sign-off of constraints
==============================

``signoff run signoff/ratingen.toml --early build/flow/gpl/ratingen.odb`` reads the three mode SDC files on the
globally placed database, with ideal clocks and no parasitics.

The first run failed in three checks. The four case-analysis lines of func.sdc and mbist.sdc had only the section
label above them, which the exceptions check does not take as a reason, and in the mbist mode the host outputs,
tnr_agc and the scan inputs had no delay. Each case analysis now has its own reason. In the mbist mode the registers
behind tnr_agc, host_clk, host_data and host_frame are held low by case analysis, as MBIST holds the tuner domain and
the host output in reset, and scan_in is held low in the func and mbist modes, where scan_en deselects every SCD pin.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   FAIL  sdc          20 of 34 items passed
   PASS  constrained  26 of 26 items passed
           note: timed by set_max_delay alone, with no port budget: jtag_trst_n, rst_n

Every item that still fails asks for a limit that the specification's limits file does not give yet. They are listed
below with the value that the SDC uses.

======================================  ============  ==================================================
Limit missing                           Modes         SDC value
======================================  ============  ==================================================
host_launch clock: period, uncertainty  func          67.184 ns, setup 2.016 ns, hold 0.05 ns
driver of every input                   all           sg13g2_buf_4
load of every output                    all           10 pF
jtag_tms, jtag_tdi input delay          func, mbist   0 to 40 ns against jtag_tck
jtag_tdo output delay                   func, mbist   0 to 40 ns against jtag_tck
scan_out output delay                   func, mbist   0 to 0 ns against core_clk
scan ports and every other port         shift         0 to 16 ns against scan_clk
======================================  ============  ==================================================

The 40 ns TAP budget and the 16 ns tester budget are 40% of their clock periods, chosen for the board and the tester,
and are not in the specification. Slack, clock latencies and the port budgets against the built tree are judged
only by the full run.
